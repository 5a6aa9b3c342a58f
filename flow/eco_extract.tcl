# ============================================================================
# eco_extract.tcl : parasitics of the routed database for the ECO round
# ============================================================================
# Extraction runs alone, because it rewrites the routed wires of the
# database that it runs on, and that database is not saved.
source [file join [file dirname [info script]] settings.tcl]
open_stage $out_dir/5_3_fill.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/5_4_eco_before.spef
puts "saved $out_dir/5_4_eco_before.spef"
