set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HUB
# The tree builder moves each listed net's driver to the middle of its sinks,
# which takes the regional gates and the ungated root away from the hub. They
# go back to the places that flow/clock_trunk.tcl gave them, beside their
# enable registers, before the branches are measured.
foreach {name x y} $::clock_hub_places {
  set inst [$block findInst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# BRANCH SINKS
# Register and SRAM clock pins below a net, through the tree's buffers.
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

proc branch_range {net} {
  set arrivals {}
  foreach iterm [branch_sinks $net] { lappend arrivals [arrival $iterm] }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

# A clock buffer goes between a net's driver and the given loads.
proc insert_clock_buffer {block net loads master name} {
  set tree [odb::dbNet_create $block ${name}_clock]
  $tree setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tree
  }
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tree
  lassign [[lindex $loads 0] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc remove_clock_buffer {buffer} {
  set net [[$buffer findITerm A] getNet]
  set tree [[$buffer findITerm X] getNet]
  odb::dbInst_destroy $buffer
  foreach iterm [$tree getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $tree
}

proc root_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# BRANCH BALANCE
# The tree builder balances each listed net alone, so the four gated trees and
# the ungated branch of core_clk end at different latencies. Every branch but
# the latest gets clkbuf_8 stages at its root for as long as its latest sink
# stays within balance_margin of the latest branch's. The SRAM clock pins of
# the macro branch, which spread over the whole die, are then padded one by one
# up to the earliest arrival of the other branches.
set balance_margin 0.03
set coarse_master [$db findMaster sky130_fd_sc_hd__clkbuf_8]
set pad_master [$db findMaster sky130_fd_sc_hd__clkbuf_2]
set branches [dict create]
foreach name {u_gate_checker u_gate_generator u_gate_macro u_gate_config} {
  dict set branches $name [[[$block findInst $name.u_cell] findITerm GCLK] getNet]
}
dict set branches ungated [$block findNet core_clk_ungated]

set latest_name ""
set latest 0.0
dict for {name net} $branches {
  lassign [branch_range $net] early late count
  puts [format "branch %-16s %5d sinks, %.3f to %.3f ns before balance" $name $count $early $late]
  if {$late > $latest} {
    set latest $late
    set latest_name $name
  }
}

# A stage that would overshoot is taken out again, and one clkbuf_2 is tried
# in its place.
set floor $latest
dict for {name net} $branches {
  set added 0
  set master $coarse_master
  while {$name ne $latest_name && $added < 12} {
    set buffer [insert_clock_buffer $block $net [root_loads $net] $master "clock_balance_${name}_$added"]
    estimate_parasitics -placement
    lassign [branch_range $net] early late
    if {$late > $latest + $balance_margin} {
      remove_clock_buffer $buffer
      estimate_parasitics -placement
      if {$master eq $pad_master} break
      set master $pad_master
      continue
    }
    incr added
  }
  lassign [branch_range $net] early late count
  if {$name ne "u_gate_macro"} { set floor [expr {min($floor, $early)}] }
  puts [format "branch %-16s %2d buffers added, %.3f to %.3f ns" $name $added $early $late]
}

# Padding one pin speeds up the others on its net, so the pins are visited
# until none is early. A pad that would overshoot is taken out again.
set padded 0
for {set pass 0} {$pass < 4} {incr pass} {
  set changed 0
  foreach iterm [branch_sinks [dict get $branches u_gate_macro]] {
    if {[arrival $iterm] >= $floor - $balance_margin} continue
    set name [string map {. _ [ _ ] _} "clock_pad_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_$padded"]
    set buffer [insert_clock_buffer $block [$iterm getNet] [list $iterm] $pad_master $name]
    estimate_parasitics -placement
    if {[arrival $iterm] > $latest + $balance_margin} {
      remove_clock_buffer $buffer
      estimate_parasitics -placement
      continue
    }
    incr padded
    set changed 1
  }
  if {!$changed} break
}
lassign [branch_range [dict get $branches u_gate_macro]] early late
puts [format "macro clock pins padded with %d buffers to %.3f to %.3f ns, floor %.3f ns" $padded $early $late $floor]

# TIMING REPAIR
# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again before setup and hold are repaired.
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper

detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
