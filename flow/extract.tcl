# Extraction at the sign-off spread

# Extract the routed wires once with the kit's pattern rules, then write one SPEF a corner with the
# capacitance scaled to that corner's spread; returns the file of each corner
proc cbn_extract_corners {rules folder tag spreads} {
  if {![file readable $rules]} {
    error "extraction rules $rules not found"
  }
  file mkdir $folder
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules

  # Scale the nominal file's capacitance unit for each corner
  set nominal $folder/.${tag}_nominal.spef
  write_spef $nominal
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  file delete $nominal
  if {[string first "*C_UNIT 1 PF" $text] < 0} {
    error "the extracted SPEF has no '*C_UNIT 1 PF' line to scale"
  }
  set files [dict create]
  foreach {corner scale} $spreads {
    set path $folder/${tag}_${corner}.spef
    set handle [open $path w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $handle
    dict set files $corner $path
  }
  return $files
}

# Print the worst endpoints of each corner, the worst slacks and the total negative slack
proc cbn_report_worst {prefix count} {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      puts "$prefix, worst $check endpoints at $corner"
      if {[catch {report_checks -path_delay $delay -scenes $corner -group_path_count $count -format end -digits 3} \
             message]} {
        puts "$prefix, the $check report at $corner stopped: $message"
      }
    }
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}
