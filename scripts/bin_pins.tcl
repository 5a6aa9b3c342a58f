# ============================================================================
# bin_pins.tcl : input pins and cell area per 10 um bin
# ============================================================================
# Usage: ISQ_BIN_ODB=database [ISQ_BIN_OUT=list] openroad -exit scripts/bin_pins.tcl
if {![info exists ::env(ISQ_BIN_ODB)]} { error "bin_pins: set ISQ_BIN_ODB to a placed database" }
read_db $::env(ISQ_BIN_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bin   [expr {10 * $dbu}]

# ---- count -----------------------------------------------------------------
set pins [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
  set inputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} { incr inputs }
  }
  dict incr pins $key $inputs
  if {![dict exists $area $key]} { dict set area $key 0.0 }
  dict set area $key [expr {[dict get $area $key] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {![dict size $pins]} { error "bin_pins: no placed cells in $::env(ISQ_BIN_ODB)" }

# ---- report ----------------------------------------------------------------
set rows {}
dict for {key count} $pins { lappend rows [list $key [expr {$count / 100.0}] [dict get $area $key]] }
set rows [lsort -real -decreasing -index 1 $rows]
puts "bins with the most input pins (column row, 10 um bins from the die origin)"
foreach row [lrange $rows 0 11] {
  puts [format "  %-8s %6.2f pins/um2 %6.1f%% cell area" [lindex $row 0] [lindex $row 1] [lindex $row 2]]
}
foreach limit {12 13 14} {
  set count 0
  foreach row $rows { if {[lindex $row 1] >= $limit} { incr count } }
  puts [format "bins at %d pins/um2 or more: %d of %d" $limit $count [llength $rows]]
}
set south {}
foreach row $rows { if {[lindex [lindex $row 0] 1] < 6} { lappend south [lindex $row 1] } }
puts [format "south band below y = 60 um: %d bins, mean %.2f pins/um2" [llength $south] \
  [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$south]] / [llength $south]}]]

# ---- bin list --------------------------------------------------------------
if {[info exists ::env(ISQ_BIN_OUT)]} {
  set file [open $::env(ISQ_BIN_OUT) w]
  dict for {key count} $pins {
    puts $file [format "%d %d %.2f %.1f" {*}$key [expr {$count / 100.0}] [dict get $area $key]]
  }
  close $file
}
