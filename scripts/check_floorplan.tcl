# TARGETS
set utilization_target 46.0
# Two points either way is 0.1 mm2 of cells, about a fifth of the 0.55 mm2
# estimate that sized the outline. A larger miss means the outline must be
# derived again from the measured area.
set utilization_tolerance 2.0
set box_side 2661.12
set macro_gap 25.0
set trunk_gap 60.0
set edge_gap 40.0
set trunk_offset 250.0
set trunk_offset_tolerance 50.0
set bus_reach 700.0
set shortest_row 14.0
set synchronizer_pattern {stage_(first|second)}
set port_edges {
  core_* south
  rx_* notch_lower
  tx_* notch_inner
  ring_* west
  test_mode west
  scan_* west
}

# SETTINGS
set settings {}
set settings_file [open $::env(FLOW_SETTINGS)]
foreach line [split [read $settings_file] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $settings_file
lassign [dict get $settings MACRO_PLACE_HALO] macro_halo

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report_item {passed name detail} {
  upvar failures failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  upvar dbu dbu
  return [expr {$value / double($dbu)}]
}

proc polygon_points {polygon} {
  set points [$polygon getPoints]
  set result {}
  for {set i 0} {$i < [$points size]} {incr i} {
    lappend result [list [[$points get $i] getX] [[$points get $i] getY]]
  }
  return $result
}

proc polygon_area {points} {
  set area 0.0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    set area [expr {$area + double($x1) * $y2 - double($x2) * $y1}]
  }
  return [expr {abs($area) / 2.0}]
}

proc overlaps {box left bottom right top} {
  return [expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}]
}

# OUTLINE
set die_box [$block getDieArea]
set die_width [microns [$die_box xMax]]
set die_height [microns [$die_box yMax]]
set die_points [polygon_points [$block getDieAreaPolygon]]
set notch_x $die_width
set notch_y $die_height
foreach point $die_points {
  lassign $point x y
  if {$x > [$die_box xMin] && $x < [$die_box xMax] && $y > [$die_box yMin] && $y < [$die_box yMax]} {
    set notch_x [microns $x]
    set notch_y [microns $y]
  }
}
set notch_share [expr {($die_width - $notch_x) * ($die_height - $notch_y) / ($die_width * $die_height)}]
report_item [expr {abs($die_width - $box_side) <= 0.01 * $box_side && abs($die_height - $box_side) <= 0.01 * $box_side
  && abs($notch_share - 0.25) <= 0.01}] outline \
  [format "%.1f x %.1f um box, notch corner at (%.1f, %.1f), notch %.1f%% of the box" \
    $die_width $die_height $notch_x $notch_y [expr {100 * $notch_share}]]

# UTILIZATION
set core_area [expr {[polygon_area [polygon_points [$block getCoreAreaPolygon]]] / double($dbu) / $dbu}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report_item [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
  [format "%.1f%% over the L core of %.0f um2 (cells and taps %.0f um2, macros %.0f um2), target %.0f +/- %.0f" \
    $utilization $core_area $cell_area $macro_area $utilization_target $utilization_tolerance]

# KEEP-OUTS
set notch_left [expr {round($notch_x * $dbu)}]
set notch_bottom [expr {round($notch_y * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [overlaps $box $notch_left $notch_bottom [$die_box xMax] [$die_box yMax]]} {
    lappend intruders [$inst getName]
    continue
  }
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[overlaps $box [expr {[$macro_box xMin] - $halo}] [expr {[$macro_box yMin] - $halo}] \
        [expr {[$macro_box xMax] + $halo}] [expr {[$macro_box yMax] + $halo}]]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
report_item [expr {[llength $intruders] == 0}] keep_outs \
  "[llength $intruders] of [llength $cells] cells unplaced, in the notch or within $macro_halo um of a macro [lrange $intruders 0 4]"

# PIN SIDES
proc pin_edge {box} {
  upvar dbu dbu die_box die_box notch_x notch_x notch_y notch_y
  set notch_left [expr {round($notch_x * $dbu)}]
  set notch_bottom [expr {round($notch_y * $dbu)}]
  if {[$box xMin] == [$die_box xMin]} { return west }
  if {[$box yMin] == [$die_box yMin]} { return south }
  if {[$box xMax] == [$die_box xMax]} { return east }
  if {[$box yMax] == [$die_box yMax]} { return north }
  if {[$box yMax] == $notch_bottom && [$box xMin] >= $notch_left} { return notch_lower }
  if {[$box xMax] == $notch_left && [$box yMin] >= $notch_bottom} { return notch_inner }
  return inside
}

set middles [dict create south [expr {$die_width / 2}] west [expr {$die_height / 2}] \
  notch_lower [expr {($notch_x + $die_width) / 2}] notch_inner [expr {($notch_y + $die_height) / 2}]]
set misplaced {}
set buses {}
set positions {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr signal_ports
  set name [$bterm getName]
  set expected ""
  foreach {pattern edge} $port_edges {
    if {[string match $pattern $name]} { set expected $edge; break }
  }
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $boxes] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex $boxes 0]
  set edge [pin_edge $box]
  if {$edge ne $expected} {
    lappend misplaced "$name on $edge"
    continue
  }
  set position [microns [expr {$edge in {south notch_lower} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
  dict set positions $name $position
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict set buses $base $bit $position
    if {abs($position - [dict get $middles $edge]) > $bus_reach} {
      lappend misplaced "$name [format %.0f [expr {abs($position - [dict get $middles $edge])}]] um from the middle of $edge"
    }
  }
}
dict for {base bits} $buses {
  set order [lmap bit [lsort -integer [dict keys $bits]] {dict get $bits $bit}]
  if {$order ne [lsort -real -increasing $order] && $order ne [lsort -real -decreasing $order]} {
    lappend misplaced "$base out of bit order"
  }
}

set trunk_macros [dict create]
foreach macro $macros {
  if {[regexp {u_sram_(count_errors|check_expected)[./]u_macro$} [$macro getName] -> role]} {
    dict set trunk_macros $role [$macro getBBox]
  }
}
if {[dict size $trunk_macros] == 2} {
  set trunk_left [microns [[dict get $trunk_macros count_errors] xMax]]
  set trunk_right [microns [[dict get $trunk_macros check_expected] xMin]]
  foreach name {core_clk core_rst_n} {
    if {![dict exists $positions $name] || [dict get $positions $name] < $trunk_left || [dict get $positions $name] > $trunk_right} {
      lappend misplaced "$name outside the trunk channel"
    }
  }
} else {
  lappend misplaced "trunk channel macros not found"
}
report_item [expr {[llength $misplaced] == 0}] pin_sides \
  "$signal_ports signal ports, [dict size $buses] buses in bit order within $bus_reach um of their edge's middle [lrange $misplaced 0 5]"

# MACROS
set faults {}
set boxes {}
foreach macro $macros {
  set name [$macro getName]
  if {[$macro getOrient] ni {R0 MX}} { lappend faults "$name turned [$macro getOrient]" }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name [$macro getPlacementStatus]" }
  set box [$macro getBBox]
  lappend boxes [list $name [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
if {[llength $macros] != 9} { lappend faults "[llength $macros] macros, 9 planned" }

set narrowest $die_width
foreach first $boxes {
  lassign $first name left bottom right top
  foreach second $boxes {
    lassign $second other other_left other_bottom other_right other_top
    if {$name eq $other} continue
    set across [expr {$other_left - $right}]
    set along [expr {$other_bottom - $top}]
    if {$other_bottom < $top && $other_top > $bottom && $other_left >= $left} {
      set gap $across
    } elseif {$other_left < $right && $other_right > $left && $other_bottom >= $bottom} {
      set gap $along
    } else {
      continue
    }
    set narrowest [expr {min($narrowest, $gap)}]
    set trunk [expr {[string match *count_errors* $name] && [string match *check_expected* $other]}]
    if {$gap < ($trunk ? $trunk_gap : $macro_gap)} {
      lappend faults [format "%.1f um between %s and %s" $gap $name $other]
    }
  }
  set core_clearance [expr {min($left - [microns [[$block getCoreArea] xMin]], $bottom - [microns [[$block getCoreArea] yMin]],
    [microns [[$block getCoreArea] xMax]] - $right, [microns [[$block getCoreArea] yMax]] - $top)}]
  if {$right > $notch_x - $edge_gap && $top > $notch_y - $edge_gap} {
    set core_clearance [expr {min($core_clearance, max($notch_x - $right, $notch_y - $top))}]
  }
  if {$core_clearance < $edge_gap} {
    lappend faults [format "%s %.1f um from the core edge" $name $core_clearance]
  }
}
if {[dict size $trunk_macros] == 2} {
  set trunk_width [expr {$trunk_right - $trunk_left}]
  set trunk_centre [expr {$notch_x - ($trunk_left + $trunk_right) / 2}]
  if {abs($trunk_centre - $trunk_offset) > $trunk_offset_tolerance} {
    lappend faults [format "trunk channel %.0f um west of the notch corner" $trunk_centre]
  }
} else {
  set trunk_width 0
  set trunk_centre 0
}

set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [expr {[$box xMax] - [$box xMin]}]] < $shortest_row} { incr short_rows }
}
if {$short_rows > 0} { lappend faults "$short_rows rows under $shortest_row um" }

report_item [expr {[llength $faults] == 0}] macros \
  [format "%d macros R0 or MX, narrowest channel %.1f um, trunk %.1f um wide %.0f um west of the notch corner %s" \
    [llength $macros] $narrowest $trunk_width $trunk_centre [lrange $faults 0 5]]

# SCAN CHAINS
# Each chain is traced from its scan_in port through buffers to the first
# SCD, from each Q to the next SCD, and on to its scan_out port.
proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
}

proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set input "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# The next link from a net: the scan flops and scan_out ports that it reaches
# through buffers and the scan_en gates.
proc next_links {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found $inst
      } elseif {[is_buffer $inst] || ([string match scan_*_gate_* [$inst getName]] && $pin eq "A")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $found
}

set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk rx_clk rx_clk ring_clk}
set chained [dict create]
set faults {}
set lengths {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] missing"
    continue
  }
  set links [next_links [$port getNet]]
  set length 0
  set clocks {}
  set synchronizers 0
  while {[llength $links] == 1 && [lindex $links 0] ne "scan_out\[$chain\]" && $length <= 1101} {
    set flop [lindex $links 0]
    if {[dict exists $chained $flop]} {
      lappend faults "chain $chain meets [$flop getName] twice"
      break
    }
    dict set chained $flop $chain
    incr length
    if {[regexp $synchronizer_pattern [$flop getName]]} { incr synchronizers }
    set clock [clock_port [[$flop findITerm CLK] getNet]]
    if {$clock ni $clocks} { lappend clocks $clock }
    set output [[$flop findITerm Q] getNet]
    set links [expr {$output eq "NULL" ? {} : [next_links $output]}]
  }
  if {$links ne [list "scan_out\[$chain\]"]} {
    lappend faults "chain $chain stops after $length flops at [llength $links] links"
  }
  if {$length > 1100} { lappend faults "chain $chain holds over 1100 flops" }
  if {$clocks ne [list [lindex $chain_clocks $chain]]} { lappend faults "chain $chain on clocks $clocks" }
  if {$synchronizers > 0} { lappend faults "chain $chain holds $synchronizers synchronizer flops" }
  dict lappend lengths [lindex $chain_clocks $chain] $length
}

set unchained 0
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained $inst]} { incr unchained }
}
if {$unchained > 0} { lappend faults "$unchained scan flops on no chain" }
set summary {}
dict for {clock counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$spread > 2} { lappend faults "$clock chains differ by $spread flops" }
  lappend summary "$clock [join $counts /]"
}
report_item [expr {[llength $faults] == 0}] scan_chains \
  "[dict size $chained] flops on [llength $chain_clocks] chains ([join $summary {, }]) [lrange $faults 0 5]"

# ROUTING LAYERS
set top_name [dict get $settings MAX_ROUTING_LAYER]
set top_layer [$tech findLayer $top_name]
set faults {}
if {$top_name ne "met4"} { lappend faults "MAX_ROUTING_LAYER is $top_name" }
if {[dict get $settings MIN_ROUTING_LAYER] ne "met1"} { lappend faults "MIN_ROUTING_LAYER is [dict get $settings MIN_ROUTING_LAYER]" }
set block_top [$block getMaxRoutingLayer]
if {$block_top > 0 && $block_top != [$top_layer getRoutingLevel]} { lappend faults "database top routing level $block_top" }
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        lappend faults "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
report_item [expr {[llength $faults] == 0}] routing_layers \
  "signals on met1 to $top_name, no signal pin above it [lrange $faults 0 4]"

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures items"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
