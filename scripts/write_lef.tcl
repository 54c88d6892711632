# Abstract LEF of a routed database

read_db $::env(ODB_FILE)
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
puts "write lef: wrote $::env(LEF_FILE)"
