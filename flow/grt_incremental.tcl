# ============================================================================
# grt_incremental.tcl : end of an incremental global route, overflow kept
# ============================================================================
# While overflow is left, FastRoute adds the nets that cross the congested
# gcells to the dirty nets and routes again, and then stops with an error
# (GRT-0116, or GRT-0232 when the congestion is high) before it writes the
# routes to the database. The routes it holds are then written by an
# incremental route with no dirty nets and congestion allowed, which prints
# the usage table again. The proc returns the total overflow of the last
# usage table, which the caller records; overflow does not stop the flow.
proc end_incremental_route {log written_log args} {
  file delete -force $written_log
  set overflow_log $log
  if {[catch {tee -file $log [list global_route -end_incremental {*}$args -verbose]} message]} {
    puts "global_route: the incremental route stopped with $message, overflow left"
    global_route -start_incremental
    tee -file $written_log {global_route -end_incremental -allow_congestion -verbose}
    set overflow_log $written_log
  }
  if {![grt::have_routes]} { error "global_route: no global route in the database after the incremental route" }
  set file [open $overflow_log]
  set text [read $file]
  close $file
  set overflow ""
  foreach line [split $text "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s+/\s+\d+\s+/\s+(\d+)} $line -> total]} { set overflow $total }
  }
  if {$overflow eq ""} { error "global_route: no usage table in $overflow_log" }
  puts "global_route: total overflow $overflow after the incremental route"
  if {$overflow > 0} {
    puts "global_route: MISS overflow $overflow after the incremental route, against 0 (usage table in $overflow_log)"
  }
  return $overflow
}
