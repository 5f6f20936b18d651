# Before global placement

# restore the pins and fence the APB slave
source [file join [file dirname [info script]] pins_fixed.tcl]
source [file join [file dirname [info script]] apb_region.tcl]
