# ============================================================================
# image.tcl : outline boxes of a stage, for image.py to draw
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set stage $::env(ISQ_STAGE)
read_db $out_dir/$stage.odb
set block [ord::get_db_block]

proc box_line {kind box} {
  set scale [$::block getDbUnitsPerMicron]
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $scale}] \
    [expr {double([$box yMin]) / $scale}] [expr {double([$box xMax]) / $scale}] [expr {double([$box yMax]) / $scale}]]
}

file mkdir $out_dir/reports
set out [open $out_dir/reports/${stage}_boxes.txt w]
puts $out [box_line DIE [$block getDieArea]]
puts $out [box_line CORE [$block getCoreArea]]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set name [[$inst getMaster] getName]
  switch -regexp -- $name {
    {^fakeregfile}           { set kind MACRO }
    {^TAPCELL}               { set kind TAP }
    {^ICG}                   { set kind CLOCK_GATE }
    {^(SDFH|DFF|ASYNC_DFF)}  { set kind REGISTER }
    default                  { set kind LOGIC }
  }
  puts $out [box_line $kind [$inst getBBox]]
}
foreach blockage [$block getBlockages] { puts $out [box_line BLOCKAGE [$blockage getBBox]] }
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] { puts $out [box_line PIN [$bpin getBBox]] }
}
close $out
