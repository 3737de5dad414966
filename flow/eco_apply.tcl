# Extraction of one routed cbf database, in a session of its own
# extract_parasitics drops the router's patch wires from the database it runs on, and a database
# written after it failed the minimum area rule in 15,682 places. The ECO round therefore
# extracts here and reads the SPEF.
source [file dirname [info script]]/common.tcl

read_db $::env(CBF_ECO_DB)
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs SS] {
  read_liberty $lib
}
set_parasitics

# ASAP7 has one set of extraction rules, so every corner takes the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(CBF_ECO_SPEF)
puts "eco: [file tail $::env(CBF_ECO_DB)] extracted to [file tail $::env(CBF_ECO_SPEF)]"
