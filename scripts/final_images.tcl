# Layout pictures of the routed design

read_db $::env(CBN_ODB)
set out $::env(CBN_IMAGES)
file mkdir $out
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set resolution [expr {$width / 2400.0}]

# Draw the routed block with its signal wires
save_image -resolution $resolution -display_option {{Misc/Scale bar} true} $out/routed.png
puts "final_images: wrote $out/routed.png"

# Draw the clock nets alone over the cells
save_image -resolution $resolution \
  -display_option {{Nets/Signal} false} -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} -display_option {{Misc/Scale bar} true} \
  $out/clock.png
puts "final_images: wrote $out/clock.png"

# Draw routing congestion from the global route
gui::set_heatmap Routing ShowLegend 1
save_image -resolution $resolution \
  -display_option {{Nets/Signal} false} -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} -display_option {{Heat Maps/Routing Congestion} true} \
  $out/congestion.png
puts "final_images: wrote $out/congestion.png"
