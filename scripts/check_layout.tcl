# ============================================================================
# check_layout.tcl : legal macros and cells, every supply pin connected
# ============================================================================
source $::env(ISQ_ROOT)/flow/settings.tcl
set odb   $::env(ISQ_CHECK_ODB)
set scope $::env(ISQ_CHECK_SCOPE)
read_db $odb

set block [ord::get_db_block]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set core  [$block getCoreArea]
set failures {}

# Macro pins on M4 tracks
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pin_pitch  [[[ord::get_db_tech] findLayer M4] getPitchY]

# ---- macros ----------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { lappend failures "no macros in $odb" }
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    lappend failures "$name is not placed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || [$box yMin] % $pin_pitch} {
    lappend failures "$name is off the site grid in x or the M4 track grid in y"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set side [$other getBBox]
    if {[$box xMin] < [$side xMax] && [$side xMin] < [$box xMax] &&
        [$box yMin] < [$side yMax] && [$side yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# ---- supplies --------------------------------------------------------------
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      if {$floating < 10} { puts "supply: [$inst getName]/[[$iterm getMTerm] getName] not on $want" }
      incr floating
    }
  }
}
if {$floating} { lappend failures "$floating supply pins not on their net" }

# ---- cells -----------------------------------------------------------------
# Movable cells are dropped from this copy once their supplies are checked,
# because only fixed cells can be judged before legalisation.
set placed 0
if {$scope eq "fixed"} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      odb::dbInst_destroy $inst
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { incr placed }
}

# Grid check after legal rows
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# ---- verdict ---------------------------------------------------------------
puts "layout: [llength $macros] macros, $placed placed cells"
foreach failure $failures { puts "CHECK FAIL layout [file tail $odb]: $failure" }
if {![llength $failures]} { puts "CHECK PASS layout [file tail $odb]" }
