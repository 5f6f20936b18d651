# Layout and density pictures of the placed design

read_db $::env(CBN_ODB)
set out $::env(CBN_IMAGES)
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set resolution [expr {$width / 2400.0}]

# Draw cells, macros, pins and blockages without the supply wires
save_image -resolution $resolution \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} -display_option {{Misc/Scale bar} true} \
  $out/layout.png
puts "place_images: wrote $out/layout.png"

# Draw the supply grid with the macros
save_image -resolution $resolution \
  -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} \
  $out/grid.png
puts "place_images: wrote $out/grid.png"

# Draw placement density, with its grid written out as numbers too
gui::set_heatmap Placement ShowLegend 1
gui::dump_heatmap Placement $out/density.csv
save_image -resolution $resolution \
  -display_option {{Nets/Signal} false} -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} -display_option {{Heat Maps/Placement Density} true} \
  $out/density.png
puts "place_images: wrote $out/density.png"
