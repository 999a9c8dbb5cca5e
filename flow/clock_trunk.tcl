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
# to the hub, at most trunk_pitch um apart. A clkinv_16 stage costs about
# 0.19 ns at ss against 0.3 ns for clkbuf_16, so four inverters put the gates'
# clock pins at the planned 1.0 ns. The count must stay even.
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
# The four gates stand in a column at the hub, each with its enable registers
# beside it on the ungated branch. The checker and macro enables pass through
# an OR with the receive wake, so the walk follows up to three levels of logic
# back to the registers. A register that opens two gates stays beside the first.
set row 0
set placed_registers {}
foreach gate $gates {
  [$gate findITerm CLK] connect $hub_net
  set y [expr {$hub_y - 10.0 - 8.0 * $row}]
  place_at $block $gate [expr {$hub_x + 8.0}] $y
  set nets [list [[$gate findITerm GATE] getNet]]
  set registers 0
  for {set level 0} {$level < 4 && [llength $nets] > 0} {incr level} {
    set inputs {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] isSequential]} {
          if {$driver in $placed_registers} continue
          place_at $block $driver [expr {$hub_x + 20.0}] [expr {$y - 2.72 * $registers}]
          lappend placed_registers $driver
          incr registers
        } elseif {$level < 3} {
          place_at $block $driver [expr {$hub_x + 16.5}] $y
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
          }
        }
      }
    }
    set nets $inputs
  }
  puts "clock trunk: [$gate getName] with $registers enable registers beside it"
  incr row
}

# REGIONAL TREES
# Each of the five core_clk branches (four gates and the ungated registers)
# gets a tree of clkinv_16 with clkinv_8 at the leaves, built here rather than
# by the tree builder, because an inverter stage costs about 0.2 ns at ss
# against 0.45 ns for a loaded clkbuf_16. Every branch has tree_depth
# inverters from its root to each sink, an even count so the leaves see the
# true clock. Because every branch uses the same cells and depth, their
# latencies differ mainly by their wires, and flow/clock_repair.tcl balances
# what remains with inverter pairs.
set tree_depth 6
set ::clock_tree_master [$db findMaster sky130_fd_sc_hd__clkinv_16]
set ::clock_leaf_master [$db findMaster sky130_fd_sc_hd__clkinv_8]
set ::clock_tree_cells {}

proc sink_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc span {items} {
  set xs {}
  set ys {}
  foreach item $items {
    lassign [lindex $item 1] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc compare_axis {axis first second} {
  set a [lindex $first 1 $axis]
  set b [lindex $second 1 $axis]
  return [expr {$a < $b ? -1 : ($a > $b)}]
}

# Groups of equal count, cut across the longer side of their bounding box.
proc split_items {items count} {
  if {$count <= 1 || [llength $items] <= 1} { return [list $items] }
  lassign [span $items] width height
  set sorted [lsort -command [list compare_axis [expr {$width >= $height ? 0 : 1}]] $items]
  set first_count [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * $first_count / double($count))}]
  set cut [expr {max(1, min([llength $sorted] - 1, $cut))}]
  return [concat [split_items [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_items [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

proc centre {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    lassign [lindex $item 1] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $items])}] [expr {round($sum_y / [llength $items])}]]
}

# LEAF CLUSTERS
# Sinks are halved by location until a cluster holds at most leaf_size
# registers within leaf_span of each other, so sparse regions get more
# leaves rather than longer leaf wires. Each SRAM clock pin is a cluster of
# its own and gets its own driver.
set ::clock_leaf_size 20
set ::clock_leaf_span [expr {100.0 * $dbu}]

proc leaf_clusters {sinks} {
  lassign [span $sinks] width height
  set first [lindex $sinks 0 0]
  set size [expr {[[[$first getInst] getMaster] isBlock] ? 1 : $::clock_leaf_size}]
  if {[llength $sinks] <= $size && $width + $height <= $::clock_leaf_span} {
    return [list [list $sinks [centre $sinks]]]
  }
  set clusters {}
  foreach half [split_items $sinks 2] { set clusters [concat $clusters [leaf_clusters $half]] }
  return $clusters
}

# A driver whose place falls on a macro goes to the nearest point just
# outside that macro's halo, beyond the row of SRAM input drivers.
set ::clock_macro_boxes {}
set halo [expr {round(12.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::clock_macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc clear_of_macros {x y master} {
  set width [$master getWidth]
  set height [$master getHeight]
  foreach box $::clock_macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x + $width <= $x_min || $x >= $x_max || $y + $height <= $y_min || $y >= $y_max} continue
    set moves [list [list [expr {$x + $width - $x_min}] [expr {$x_min - $width}] $y] \
      [list [expr {$x_max - $x}] $x_max $y] \
      [list [expr {$y + $height - $y_min}] $x [expr {$y_min - $height}]] \
      [list [expr {$y_max - $y}] $x $y_max]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# DRIVERS
# One driver for a set of leaf clusters, and below it the drivers of its
# parts, split at each level into as many parts as leave equal fanouts down
# to one cluster a leaf. A driver stands at an equal share of the way from
# its parent to the centre of its part, so a long way to a far group is cut
# into equal hops instead of one long wire at the top.
proc build_tree {block input clusters levels name place} {
  set master [expr {$levels == 1 ? $::clock_leaf_master : $::clock_tree_master}]
  set driver [odb::dbInst_create $block $master $name]
  [$driver findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$driver findITerm Y] connect $output
  lassign [clear_of_macros {*}$place $master] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  lappend ::clock_tree_cells $driver
  if {$levels == 1} {
    if {[llength $clusters] != 1} { error "leaf driver $name has [llength $clusters] clusters" }
    foreach sink [lindex $clusters 0 0] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output
    }
    return
  }
  set groups [expr {int(ceil(pow([llength $clusters], 1.0 / ($levels - 1)) - 1e-9))}]
  set part 0
  foreach group [split_items $clusters $groups] {
    lassign [centre $group] centre_x centre_y
    set share [expr {1.0 / ($levels - 1)}]
    set child_x [expr {round($x + ($centre_x - $x) * $share)}]
    set child_y [expr {round($y + ($centre_y - $y) * $share)}]
    build_tree $block $output $group [expr {$levels - 1}] ${name}_$part [list $child_x $child_y]
    incr part
  }
}

# Sinks are register and SRAM clock pins only, so no other cell can hide
# below a tree.
proc tree_sinks {iterms} {
  set sinks {}
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![$master isSequential]} {
      error "clock tree sink [[$iterm getInst] getName] ([$master getName]) is no register"
    }
    lappend sinks [list $iterm [sink_place $iterm]]
  }
  return $sinks
}

set roots [list ungated $hub_net $ungated_sinks]
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  lappend roots [string map {u_gate_ ""} [lindex [split [$gate getName] .] 0]] $net [$net getITerms]
}

# The first inverter of each tree stands beside its gate, so the gate drives
# a short wire and the tree's first stage drives the long one.
set ::clock_tree_roots {}
set row 0
foreach {region input iterms} $roots {
  set sinks [tree_sinks $iterms]
  set clusters [leaf_clusters $sinks]
  set place [list [expr {round(($hub_x + 32.0) * $dbu)}] [expr {round(($hub_y - 10.0 - 8.0 * $row) * $dbu)}]]
  build_tree $block $input $clusters $tree_depth clock_tree_$region $place
  lappend ::clock_tree_roots $region clock_tree_$region
  puts "clock tree $region: [llength $sinks] sinks in [llength $clusters] leaf clusters"
  incr row
}

# The trunk and the trees are kept from repair, and a later global_connect
# skips cells that are kept, so their supplies are joined here.
global_connect
foreach inst [concat $trunk_cells $::clock_tree_cells] { $inst setDoNotTouch 1 }
puts "clock trees: [llength $::clock_tree_cells] inverters"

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
# The tree builder makes the rx_clk trees, one for the free-running registers
# and one for each FIFO entry gate, and the ring_clk tree. Its own sink
# clusters keep the leaves' slew near 0.1 ns at ss.
set tree_nets [concat rx_clk $fifo_nets ring_clk]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 -distance_between_buffers 400 -clk_nets [join $tree_nets " "]]
puts "clock trunk: $stages stages, hub at ($hub_x, $hub_y), [llength $ungated_sinks] ungated sinks"
puts "clock tree nets: $tree_nets"

