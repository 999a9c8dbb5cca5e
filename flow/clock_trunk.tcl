source flow/padding.tcl
source flow/plan.tcl
set db [ord::get_db]

proc place_at {block inst x y} {
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# HUB
# The hub sits southwest of the notch's corner, between the checker, the
# generator and the configuration logic.
set core_notch_x [expr {$notch_x - 10.12}]
set core_notch_y [expr {$notch_y - 10.88}]
set hub_x [expr {$core_notch_x - 60.0}]
set hub_y [expr {$core_notch_y - 60.0}]

# CORE CLOCK SINKS
set core_net [[$block findBTerm core_clk] getNet]
set gate_names {u_gate_checker u_gate_generator u_gate_macro u_gate_config}
set gates {}
foreach name $gate_names { lappend gates [$block findInst $name.u_cell] }
set ungated_sinks {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal] || [$iterm isClocked]} {
    if {[$iterm getInst] ni $gates} { lappend ungated_sinks $iterm }
  }
}

# TRUNK
# Placed inverters run north from the pin through the trunk channel, then east
# to the hub, one every trunk_pitch um. A clkinv_16 stage costs about 0.14 ns
# at ss against 0.3 ns for clkbuf_16, so four inverters put the gates' clock
# pins at the planned 1.2 ns. The count must stay even.
set trunk_master [$db findMaster sky130_fd_sc_hd__clkinv_16]
set trunk_pitch 450.0
lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
set pin_x [expr {$pin_x / double($dbu)}]
set north_length [expr {$hub_y - $core_bottom}]
set trunk_length [expr {$north_length + abs($hub_x - $pin_x)}]
set stages [expr {2 * int(ceil($trunk_length / $trunk_pitch / 2.0))}]
set driven $core_net
set trunk_cells {}
foreach iterm [$core_net getITerms] { $iterm disconnect }
for {set stage 0} {$stage < $stages} {incr stage} {
  set distance [expr {$trunk_length * ($stage + 1) / $stages}]
  if {$distance <= $north_length} {
    set x $pin_x
    set y [expr {$core_bottom + $distance}]
  } else {
    set x [expr {$pin_x + ($distance - $north_length) * ($hub_x > $pin_x ? 1 : -1)}]
    set y $hub_y
  }
  set inverter [odb::dbInst_create $block $trunk_master "clock_trunk_$stage"]
  [$inverter findITerm A] connect $driven
  set driven [odb::dbNet_create $block "core_clk_trunk_$stage"]
  [$inverter findITerm Y] connect $driven
  place_at $block $inverter $x $y
  lappend trunk_cells $inverter
}
set hub_net $driven
$hub_net setSigType CLOCK

# REGIONAL GATES
# The four gates stand in a column at the hub, each with its enable register
# beside it on the ungated branch.
set row 0
foreach gate $gates {
  [$gate findITerm CLK] connect $hub_net
  place_at $block $gate [expr {$hub_x + 8.0}] [expr {$hub_y - 10.0 - 8.0 * $row}]
  set enable_net [[$gate findITerm GATE] getNet]
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      place_at $block [$iterm getInst] [expr {$hub_x + 20.0}] [expr {$hub_y - 10.0 - 8.0 * $row}]
    }
  }
  incr row
}

# UNGATED BRANCH
# One buffer at the hub drives the fifth branch, the registers that stay on the
# free-running clock. Its tree is balanced to the gated leaves after the build.
set ungated_root [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] clock_ungated_root]
[$ungated_root findITerm A] connect $hub_net
set ungated_net [odb::dbNet_create $block core_clk_ungated]
[$ungated_root findITerm X] connect $ungated_net
$ungated_net setSigType CLOCK
foreach iterm $ungated_sinks { $iterm connect $ungated_net }
place_at $block $ungated_root [expr {$hub_x - 12.0}] $hub_y
lappend trunk_cells $ungated_root

# The trunk is kept from repair, and a later global_connect skips cells that
# are kept, so their supplies are joined here.
global_connect
foreach inst $trunk_cells { $inst setDoNotTouch 1 }

# The tree builder moves these drivers, so their places are kept for
# flow/clock_repair.tcl.
set ::clock_hub_places {}
foreach inst [concat $gates [list $ungated_root]] {
  lappend ::clock_hub_places [$inst getName] {*}[$inst getLocation]
}

# FIFO ENTRY CLOCKS
# The entry gates' nets get plain names, so the tree builder can be given them.
set fifo_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^u_elastic_fifo\.ENTRY\\?\[([0-9]+)\\?\]\.u_clock_gate\.u_cell$} [$inst getName] -> entry]} continue
  set net [[$inst findITerm GCLK] getNet]
  $net rename fifo_entry_clock_$entry
  lappend fifo_nets fifo_entry_clock_$entry
}
if {[llength $fifo_nets] != 6} { error "found [llength $fifo_nets] FIFO entry gates, expected 6" }

# TREE NETS
# The tree builder makes one tree per listed net and leaves the trunk alone.
# Its own sink clusters keep the leaves' slew near 0.1 ns at ss, where larger
# clusters of 40 saved no level and broke the 150 ps clock slew limit at tt.
# Long wires, such as the SRAM clock nets across the die, get a buffer every
# 400 um, since one clkbuf_16 otherwise drove 1.08 pF there.
set gated_nets {}
foreach gate $gates { lappend gated_nets [[[$gate findITerm GCLK] getNet] getName] }
set tree_nets [concat $gated_nets core_clk_ungated rx_clk $fifo_nets ring_clk]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 -distance_between_buffers 400 -clk_nets [join $tree_nets " "]]
puts "clock trunk: $stages stages, hub at ($hub_x, $hub_y), [llength $ungated_sinks] ungated sinks"
puts "clock tree nets: $tree_nets"

