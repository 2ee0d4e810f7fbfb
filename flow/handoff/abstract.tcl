# Abstract of a routed level

source flow/handoff/corner.tcl
set database $::env(HANDOFF_DB)
require_inputs $database
read_db $database

# Close every used layer over the die
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_ABSTRACT)
puts "handoff: wrote $::env(HANDOFF_ABSTRACT) from $database"
