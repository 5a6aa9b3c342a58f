# ============================================================================
# eco_congested.tcl : test input for the ECO round's incremental global route
# ============================================================================
# Sourced before flow/eco.tcl by scripts/demo_eco_grt.sh, never by the flow.
# A new process starts its incremental global route on a grid that holds no
# route (a routed database's nets are not loaded into it), so the round's
# rerouted nets alone meet no congestion. Here, just before the round's
# -start_incremental, M2 to M7 are blocked over the signal pins of one
# register file, the one with the worst hold endpoint of the clean rebuild
# (wmask_in[27]), plus 1 um: every rerouted net into those pins then leaves
# overflow that no rerouting can remove, and the incremental route ends
# congested.
set demo_macro {u_rtt.g_bank[0].g_copy[1].u_ram.u_macro}
rename global_route ::demo_global_route
proc global_route {args} {
  if {"-start_incremental" in $args && ![info exists ::demo_blocked]} {
    set ::demo_blocked 1
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    # The database keeps the brackets of names escaped
    set inst NULL
    foreach candidate [$block getInsts] {
      if {[string map {\\ ""} [$candidate getName]] eq $::demo_macro} { set inst $candidate; break }
    }
    if {$inst eq "NULL"} { error "demo: no instance $::demo_macro" }
    set box ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
      set b [$iterm getBBox]
      set edges [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      if {$box eq ""} { set box $edges; continue }
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                    [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
    lassign $box x1 y1 x2 y2
    foreach name {M2 M3 M4 M5 M6 M7} {
      odb::dbObstruction_create $block [$tech findLayer $name] [expr {$x1 - 1000}] [expr {$y1 - 1000}] \
        [expr {$x2 + 1000}] [expr {$y2 + 1000}]
    }
    puts [format "demo: M2 to M7 blocked over (%.2f %.2f) to (%.2f %.2f) um, the signal pins of %s" \
      [expr {($x1 - 1000) / 1000.0}] [expr {($y1 - 1000) / 1000.0}] [expr {($x2 + 1000) / 1000.0}] \
      [expr {($y2 + 1000) / 1000.0}] $::demo_macro]
  }
  uplevel 1 [list ::demo_global_route {*}$args]
}
