read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(SHAPES) w]

# OUTLINE
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [expr {[$point getX] / $dbu}] [expr {[$point getY] / $dbu}]
}
puts $out "outline $outline"

# INSTANCES
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[string match clock_trunk_* [$inst getName]] || [string match u_gate_*.u_cell [$inst getName]]} {
    puts $out "clock [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]"
  } elseif {[$master isBlock]} {
    puts $out "macro [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
  } elseif {[$master getType] eq "CORE" && [$inst isPlaced]} {
    puts $out "cell [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]"
  }
}

# PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]"
  }
}
close $out
