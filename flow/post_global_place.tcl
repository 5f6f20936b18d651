# After global placement

# move the SRAM read registers and the APB slave
source [file join [file dirname [info script]] place_sram.tcl]
source [file join [file dirname [info script]] apb_place.tcl]
