# ============================================================================
# port_budgets.tcl : port path slack and update times by budget reading
# ============================================================================
source $::env(ISQ_ROOT)/flow/settings.tcl
source $flow_dir/tree_budgets.tcl
set odb    $::env(ISQ_BUDGET_ODB)
set prefix $::env(ISQ_BUDGET_REPORT)
# Budget readings (ISQ_BUDGET_READ):
#   repair      as the repair stages read the budgets
#   written     the SDC with its reference pins, both corners in one mode
#   written_ss  the SDC at the slow corner alone, as sign-off times it
#   written_ff  the SDC at the fast corner alone, as sign-off times it
set reading $::env(ISQ_BUDGET_READ)
if {$reading ni {repair written written_ss written_ff}} { error "port_budgets: bad ISQ_BUDGET_READ $reading" }

set log [open $prefix.txt w]
set mark [clock milliseconds]
proc lap {step} {
  global log mark
  set now [clock milliseconds]
  puts $log [format "%-26s %9.1f s" $step [expr {($now - $mark) / 1000.0}]]
  flush $log
  set mark $now
}

# ---- load ------------------------------------------------------------------
set scenes {ss ff}
if {$reading eq "written"} {
  open_stage $odb
} else {
  open_stage_by_corner $odb
}
estimate_parasitics -placement
lap load

switch $reading {
  repair {
    puts $log "budgets [read_sdc_on_tree $sdc_func]"
  }
  written {
    set ::clock_tree_built 1
    read_sdc $sdc_func
  }
  default {
    set scenes [string range $reading end-1 end]
    set ::clock_tree_built 1
    sta::set_cmd_scene $scenes
    read_sdc $sdc_func
  }
}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] { puts $log "reference $key" }
}
lap read
sta::worst_slack_cmd max
lap "first update"
sta::delays_invalid
sta::worst_slack_cmd max
lap "full update"

# ---- slack -----------------------------------------------------------------
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk ring_clk}} { lappend inputs $port }
}
set ends [open $prefix.ends.tsv w]
foreach scene $scenes {
  set handle [sta::find_scene $scene]
  foreach side {max min} {
    set failing [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 -group_path_count 1000000 \
                   -endpoint_path_count 1]
    puts $log [format "%-3s %-4s wns %9.2f ps  tns %11.1f ps  failing %6d" $scene $side \
                 [sta::time_sta_ui [sta::worst_slack_scene $handle $side]] \
                 [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle $side]] [llength $failing]]
    foreach {direction key ports} [list in -from $inputs out -to [all_outputs]] {
      set paths [find_timing_paths -path_delay $side -scenes $scene $key $ports -group_path_count 1000000 \
                   -endpoint_path_count 1]
      foreach path $paths {
        puts $ends [join [list $scene $side $direction [get_full_name [get_property $path startpoint]] \
                            [get_full_name [get_property $path endpoint]] [get_property $path slack]] "\t"]
      }
      report_checks -path_delay $side -scenes $scene $key $ports -group_path_count 3 -endpoint_path_count 1 \
        -digits 2 > $prefix.$scene.$side.$direction.rpt
    }
  }
}
close $ends
lap slack

# ---- incremental updates ---------------------------------------------------
# Repair-like resize of one buffer
set net [[[ord::get_db_block] findBTerm {disp_s0_op[0]}] getNet]
set buffer [[[lindex [$net getITerms] 0] getInst] getName]
foreach master {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L} {
  if {![replace_cell $buffer $master]} { error "port_budgets: cannot make $buffer a $master" }
  sta::worst_slack_cmd min
  lap "move $master"
}

close $log
