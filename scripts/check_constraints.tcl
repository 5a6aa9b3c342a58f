# ============================================================================
# check_constraints.tcl : every endpoint constrained, every SDC name matched
# ============================================================================
source $::env(ISQ_ROOT)/flow/settings.tcl
set odb  $::env(ISQ_CHECK_ODB)
set sdc  $::env(ISQ_CHECK_SDC)
set mode $::env(ISQ_CHECK_MODE)
open_stage $odb

# Markers let run_check.sh fail on any warning while the SDC is read, such
# as a name that matches nothing.
puts "SDC BEGIN $sdc"
read_sdc $sdc
puts "SDC END"
if {$mode eq "shift"} { puts "released [release_clock_gates] clock gates" }

set failures {}

# ---- check_setup -----------------------------------------------------------
set setup_report [file join $out_dir reports check_setup_$mode.txt]
file mkdir [file dirname $setup_report]
check_setup -verbose > $setup_report
set file [open $setup_report]
set setup_text [read $file]
close $file

# STA-1521 on the released SE pins is expected in shift, because they
# disagree with test_mode on purpose.
if {$mode eq "shift"} {
  set setup_text [regsub -all -line {^\[WARNING STA-1521\] .* on pin \S+/SE\.$} $setup_text ""]
}
if {[string trim $setup_text] ne ""} {
  puts $setup_text
  lappend failures "check_setup reports problems ($setup_report)"
}

# ---- unconstrained paths ---------------------------------------------------
set unconstrained [find_timing_paths -path_delay max -unconstrained -group_path_count 10]
set open_ends 0
foreach path $unconstrained {
  if {[$path is_unconstrained]} {
    incr open_ends
    puts "unconstrained: [get_full_name [$path pin]]"
  }
}
if {$open_ends} { lappend failures "$open_ends unconstrained endpoints (first ten shown)" }

# ---- verdict ---------------------------------------------------------------
foreach failure $failures { puts "CHECK FAIL constraints $mode: $failure" }
if {![llength $failures]} { puts "CHECK PASS constraints $mode" }
