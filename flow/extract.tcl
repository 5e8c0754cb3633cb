# Ledsham-DMAP parasitic extraction

source [file join [file dirname [info script]] common.tcl]

# Extract a routed database in a session of its own
# Extraction drops the router's patches from the wires in memory, so a session that goes on to
# route must not extract first.
read_db $::env(EXTRACT_ODB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "Wrote $::env(EXTRACT_SPEF)"
