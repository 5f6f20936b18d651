# Legalize the global placement for the checks of continuous integration

read_db $::env(CBN_ODB_IN)
detailed_placement
global_connect
write_db $::env(CBN_ODB)
puts "legalize: wrote $::env(CBN_ODB)"
