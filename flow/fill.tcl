# ============================================================================
# fill.tcl : filler cells in the gaps of the routed rows
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
open_stage $out_dir/5_2_route.odb

# Fillers only, because decaps placed after routing can break spacing to the
# wires already there. The SLVT fillers serve the gaps beside SLVT cells,
# because the placer matches the implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement -verbose

# Filler count
set block [ord::get_db_block]
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} { incr fillers }
}
file mkdir $out_dir/reports
set file [open $out_dir/reports/5_3_fill_summary.txt w]
puts $file [format "%-24s %12d" filler_cells $fillers]
close $file
puts "fill: $fillers filler cells"
save_stage 5_3_fill
