# ============================================================================
# final.tcl : final database, netlist, DEF and extracted timing
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_summary.tcl
source $flow_dir/scan_chains.tcl
open_stage $out_dir/5_4_eco.odb
connect_supplies
file mkdir $out_dir/reports
set block [ord::get_db_block]

# ---- views -----------------------------------------------------------------
# The views are written before extraction, which drops the router's patches.
save_stage 6_final
write_def $out_dir/6_final.def
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $physical} { lappend physical $master }
}
write_verilog -remove_cells $physical $out_dir/6_final.v

# ---- scan chains -----------------------------------------------------------
# Chains against the stitch file
set chain_clocks {clk clk clk clk clk clk clk ring_clk}
write_scan_chains $out_dir/reports/6_final_scan_chains.txt $chain_clocks
proc chain_lines {path} {
  set file [open $path]
  set lines [lsearch -all -inline -not [split [read $file] "\n"] {#*}]
  close $file
  return $lines
}
if {[chain_lines $out_dir/reports/6_final_scan_chains.txt] ne [chain_lines $out_dir/reports/scan_chains.txt]} {
  error "final: traced scan chains differ from reports/scan_chains.txt"
}
puts "final: scan chains match reports/scan_chains.txt"

# ---- extracted timing ------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {ss ff} { read_spef -corner $corner $out_dir/6_final.spef }
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

clock_summary $out_dir/reports/6_final_clocks.txt
set skew_file $out_dir/reports/6_final_skew.rpt
report_clock_skew -setup -digits 1 > $skew_file
report_clock_skew -hold -digits 1 >> $skew_file
write_summary 6_final
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $out_dir/reports/6_final_setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $out_dir/reports/6_final_hold_paths.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
