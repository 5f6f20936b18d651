# Extracted SPEF reading

# Read an extracted SPEF through a copy that names nets as the database does
#
# The flow's extraction writes "*DIVIDER |" and drops the escape of a "\/" inside a name (the
# clkbuf_* and clknet_* of the trees behind clock gates). Read as written, the reader either finds
# no net with a "/" or misses those trees, so the copy takes "/" as divider and restores the escapes.
proc read_extracted_spef {spef folder tag} {
  set escaped [dict create]
  foreach object [concat [[ord::get_db_block] getNets] [[ord::get_db_block] getInsts]] {
    set name [$object getName]
    if {[string first "\\/" $name] >= 0} { dict set escaped [string map {\\ {}} $name] 1 }
  }
  set copy [file join $folder parasitics.spef]
  puts "$tag: copying $spef with \"/\" as divider"
  set source [open $spef]
  set target [open $copy w]
  set divider ""
  set in_map 0
  set restored 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} { set line "*DIVIDER /" }
    if {$line eq "*NAME_MAP"} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*\d+) (.*)$} $line -> index name]} {
      if {[dict exists $escaped [string map {\\ {}} $name]]} {
        set line "$index [string map {/ \\/} $name]"
        incr restored
      }
    } elseif {$in_map && $line ne ""} {
      puts $target $line
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if {$divider ni {| /}} {
    file delete $copy
    fail "$spef has divider '$divider', not | or /"
  }
  puts "$tag: restored the escaped \"/\" in $restored of [dict size $escaped] names, reading the copy"
  read_spef $copy
  file delete $copy
}
