set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BRANCH SINKS
# Register and SRAM clock pins below a net, through the tree's inverters.
proc branch_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match *dlclkp* [$master getName]])} {
        lappend sinks $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return $sinks
}

proc arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc branch_range {root} {
  set arrivals {}
  foreach iterm [branch_sinks [[$root findITerm Y] getNet]] { lappend arrivals [arrival $iterm] }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

# An inverter pair goes in front of a tree's first inverter.
proc insert_pair {block root master name offset} {
  set input [$root findITerm A]
  set source [$input getNet]
  lassign [$root getLocation] x y
  set cells {}
  set driven $source
  foreach stage {0 1} {
    set inverter [odb::dbInst_create $block $master ${name}_$stage]
    [$inverter findITerm A] connect $driven
    set driven [odb::dbNet_create $block ${name}_${stage}_clock]
    $driven setSigType CLOCK
    [$inverter findITerm Y] connect $driven
    $inverter setLocation [expr {$x + 14000 + 12000 * $offset + 6000 * $stage}] $y
    $inverter setPlacementStatus PLACED
    lappend cells $inverter
  }
  $root setDoNotTouch 0
  $input disconnect
  $input connect $driven
  $root setDoNotTouch 1
  return $cells
}

proc remove_pair {root cells} {
  set input [$root findITerm A]
  set source [[[lindex $cells 0] findITerm A] getNet]
  $root setDoNotTouch 0
  $input disconnect
  foreach inverter $cells {
    set output [[$inverter findITerm Y] getNet]
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $output
  }
  $input connect $source
  $root setDoNotTouch 1
}

# LEAF SIZING
# A leaf cluster of a few registers, or one near its parent, is faster than
# one of twenty at the end of a long hop, which is much of the spread within
# a branch. Each leaf inverter is made smaller while its registers stay
# within size_margin of the latest sink of core_clk and their clock-pin slew
# stays under leaf_slew at ss on placement wires, which kept the routed
# leaves under 150 ps at tt (worst 147.9 ps, 0.258 ns at ss). Timing
# after a swap keeps the old pin places and reads up to 0.05 ns early, so the
# leaves are sized against a ceiling lowered by guard and, with the wires
# estimated again, any leaf over the ceiling gets its clkinv_8 back.
set size_margin 0.02
set guard 0.05
set leaf_slew 0.25
set leaf_master [$db findMaster sky130_fd_sc_hd__clkinv_8]
set smaller_leaves [list [$db findMaster sky130_fd_sc_hd__clkinv_4] [$db findMaster sky130_fd_sc_hd__clkinv_2] \
  [$db findMaster sky130_fd_sc_hd__clkinv_1]]

proc leaf_timing {driver} {
  set latest 0.0
  set slew 0.0
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return [list $latest $slew]
}

set ceiling 0.0
foreach {region name} $::clock_tree_roots {
  lassign [branch_range [$block findInst $name]] early late count
  set ceiling [expr {max($ceiling, $late)}]
}
set ceiling [expr {$ceiling - $size_margin}]

set leaves {}
foreach inst [$block getInsts] {
  if {[string match clock_tree_* [$inst getName]] && [$inst getMaster] eq $leaf_master} { lappend leaves $inst }
}
foreach inst $leaves {
  $inst setDoNotTouch 0
  set kept $leaf_master
  foreach master $smaller_leaves {
    $inst swapMaster $master
    lassign [leaf_timing $inst] latest slew
    if {$latest > $ceiling - $guard || $slew > $leaf_slew} break
    set kept $master
  }
  if {$kept ne [$inst getMaster]} { $inst swapMaster $kept }
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
set smaller 0
set restored 0
foreach inst $leaves {
  if {[$inst getMaster] eq $leaf_master} continue
  lassign [leaf_timing $inst] latest slew
  if {$latest <= $ceiling && $slew <= $leaf_slew} {
    incr smaller
    continue
  }
  $inst setDoNotTouch 0
  $inst swapMaster $leaf_master
  $inst setDoNotTouch 1
  incr restored
}
estimate_parasitics -placement
puts [format "leaf sizing: %d of %d leaves smaller, %d given back, ceiling %.3f ns" \
  $smaller [llength $leaves] $restored $ceiling]

# LEAF PAIRS
# A leaf that is still more than pad_step ahead of the ceiling gets a
# clkinv_2 pair in front of it, which delays its registers by about that much
# without touching its neighbours. A pair that pushes its registers over the
# ceiling, once the wires are estimated again, is taken out.
set pad_step 0.22
set pad_master [$db findMaster sky130_fd_sc_hd__clkinv_2]
set padded {}
foreach inst $leaves {
  lassign [leaf_timing $inst] latest slew
  if {$latest >= $ceiling - $pad_step} continue
  lappend padded $inst [insert_pair $block $inst $pad_master "[$inst getName]_delay" 0]
}
estimate_parasitics -placement
set removed 0
set pad_cells {}
foreach {inst cells} $padded {
  lassign [leaf_timing $inst] latest slew
  if {$latest <= $ceiling} {
    set pad_cells [concat $pad_cells $cells]
    continue
  }
  remove_pair $inst $cells
  incr removed
}
estimate_parasitics -placement
puts [format "leaf pairs: %d leaves delayed, %d pairs taken out again" \
  [expr {[llength $padded] / 2 - $removed}] $removed]

# BRANCH BALANCE
# Every branch has the same depth of the same inverters, so what differs is
# the gate (the ungated branch has none) and the wires. Each branch but the
# latest gets inverter pairs in front of its tree for as long as its latest
# sink stays at or below the latest branch's natural latency, which is never
# raised. A clkinv_16 pair is tried first, then a clkinv_4 pair.
set pair_masters [list [$db findMaster sky130_fd_sc_hd__clkinv_16] [$db findMaster sky130_fd_sc_hd__clkinv_4]]
set roots [dict create]
foreach {region name} $::clock_tree_roots {
  dict set roots $region [$block findInst $name]
}

set latest_region ""
set latest 0.0
dict for {region root} $roots {
  lassign [branch_range $root] early late count
  puts [format "branch %-10s %5d sinks, %.3f to %.3f ns before balance" $region $count $early $late]
  if {$late > $latest} {
    set latest $late
    set latest_region $region
  }
}

set balance_cells {}
dict for {region root} $roots {
  if {$region eq $latest_region} continue
  set added 0
  set master_index 0
  while {$master_index < [llength $pair_masters] && $added < 12} {
    set master [lindex $pair_masters $master_index]
    set cells [insert_pair $block $root $master clock_balance_${region}_$added $added]
    estimate_parasitics -placement
    lassign [branch_range $root] early late
    if {$late > $latest} {
      remove_pair $root $cells
      estimate_parasitics -placement
      incr master_index
      continue
    }
    set balance_cells [concat $balance_cells $cells]
    incr added
  }

  # The finer step is a smaller first inverter, which drives the tree's
  # longest wire.
  $root setDoNotTouch 0
  set kept [$root getMaster]
  foreach size {8 4} {
    $root swapMaster [$db findMaster sky130_fd_sc_hd__clkinv_$size]
    lassign [branch_range $root] early late
    if {$late > $latest} break
    set kept [$root getMaster]
  }
  $root swapMaster $kept
  $root setDoNotTouch 1
  lassign [branch_range $root] early late count
  puts [format "branch %-10s %2d pairs added, first inverter [$kept getName], %.3f to %.3f ns" $region $added $early $late]
}
global_connect
foreach inst [concat $pad_cells $balance_cells] { $inst setDoNotTouch 1 }

# SPREAD LEAVES OF THE TREE BUILDER
# The tree builder's sink clustering leaves a few stragglers in one cluster:
# on the receive side, one clkbuf_16 leaf drove seven capture flops and a
# dummy load spread over 465 um, and its flops saw 154.7 ps at tt against
# the 150 ps limit. A leaf of the rx_clk, FIFO entry or ring_clk trees whose
# worst sink slew at ss, on placement wires, is over split_slew is split in
# two along its longer side: the far half gets a copy of the leaf on the same
# input net, and each leaf stands at the centre of its half. The estimate
# read 0.21 ns on that leaf and 0.25 ns once routed, so split_slew leaves
# room for the routed wire.
set split_slew 0.17
proc sink_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $slew
}
proc place_at_centre {inst iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}
set split_count 0
foreach round {1 2 3} {
  set split_leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {[sink_slew $net] > $split_slew} { lappend split_leaves $inst }
  }
  if {[llength $split_leaves] == 0} break
  foreach inst $split_leaves {
    set net [[$inst findITerm X] getNet]
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
    if {[llength $sinks] < 2} continue
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sinks [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sinks] / 2}]
    set near {}
    foreach item [lrange $sinks 0 [expr {$half - 1}]] { lappend near [lindex $item 0] }
    set far {}
    foreach item [lrange $sinks $half end] { lappend far [lindex $item 0] }
    set name "[$inst getName]_split_$round"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_clock]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at_centre $inst $near
    place_at_centre $copy $far
    incr split_count
  }
  global_connect
  estimate_parasitics -placement
}
set worst_leaf 0.0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set worst_leaf [expr {max($worst_leaf, [sink_slew [[$inst findITerm X] getNet]])}]
}
puts [format "tree builder leaves: %d split, worst sink slew %.3f ns at ss" $split_count $worst_leaf]

# TIMING REPAIR
# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again before setup and hold are repaired.
# Setup is repaired here to 0.4 ns inside the clock: on release 1.1's first
# layout the global route's parasitics made the same paths 1.1 to 1.45 ns
# slower than the placement estimates (chains of small gates in the generator,
# the counter lanes and the checker), and the repair after global routing,
# which works on those parasitics, had then to close all of it.
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set flow_setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) 0.4
repair_timing_helper
set ::env(SETUP_SLACK_MARGIN) $flow_setup_margin

detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
