# ============================================================================
# scan_swap.tcl : replace plain flops with scan flops, chains unstitched
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
open_stage $out_dir/2_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ---- synchronisers ---------------------------------------------------------
# Both stages of each isq_sync2 stay plain, because a scan mux would give the
# synchroniser a second fan-in, which the crossing check forbids. The second
# stage is found through the inverter after the first stage's QN.
proc flop_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[string match INV* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[flop_loads $out] }
    }
  }
  return $found
}

set keep_plain {}
foreach inst [$block getInsts] {
  if {![regexp {\.stage1\$} [$inst getName]]} continue
  lappend keep_plain $inst {*}[flop_loads [[$inst findITerm QN] getNet]]
}

# ---- swap ------------------------------------------------------------------
# Each SI takes its own flop's QN until the chains are stitched, which leaves
# no pin floating and gives shift timing one short hop a flop.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {$inst in $keep_plain} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for $name" }

  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
connect_supplies

# ---- record ----------------------------------------------------------------
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} { incr plain }
}
puts "scan_swap: $swapped flops swapped, $kept synchroniser stages kept, $plain plain flops remain"
file mkdir $out_dir/reports
set report [open $out_dir/reports/scan_swap.txt w]
puts $report "swapped_flops      $swapped"
puts $report "synchroniser_flops $kept"
puts $report "plain_flops        $plain"
close $report
save_stage 2_scan
