set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $::env(SRAM_LIB)
set eco_dir $::env(ECO_DIR)
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set prefix eco_insert_
set start [clock seconds]

proc step {name} {
  puts "ECO: $name at [expr {[clock seconds] - $::start}] s"
}

proc figures {name} {
  puts "ECO figures $name:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "ECO $name: setup endpoints [sta::endpoint_violation_count max],\
    hold endpoints [sta::endpoint_violation_count min],\
    slew pins [sta::max_slew_violation_count],\
    load pins [sta::max_capacitance_violation_count]"
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
}

proc misses {} {
  expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]
        + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# DESIGN AND TIMING
read_db $::env(ECO_INPUT)
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $sram_lib
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PLAN)

# PARASITICS
# OpenRCX rewrites every wire that it extracts, and the detailed router then
# reads some of them back as diagonal segments (DRT-1010), so a copy of each
# wire is put back after extraction.
proc extract {name} {
  global rules eco_dir
  define_process_corner -ext_model_index 0 X
  foreach {corner extreme} {slow max fast min} {
    extract_parasitics -ext_model_file $rules.$extreme.calibre
    write_spef $eco_dir/${name}_$extreme.spef
  }
  foreach {corner extreme} {slow max fast min} {
    read_spef -corner $corner $eco_dir/${name}_$extreme.spef
  }
}

proc extract_keeping_wires {name} {
  global block
  set kept {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend kept $net $copy
  }
  extract $name
  foreach {net copy} $kept {
    $net destroyParasitics
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
  }
  eco_wire_rc
}

# Routed, the new nets of the first full run came out at 1.37 times their
# placement estimates in all (1.23 in the median, 1.7 at the 90th percentile,
# up to 2 for nets over 200 um), since they detour round the frozen routing.
# Nets that are estimated in the ECO take 1.4 times the flow's signal wire
# RC, and repair keeps 20% inside the limits for the spread.
proc eco_wire_rc {} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  set_wire_rc -signal -resistance [expr {8.929e-04 * 1.4}] -capacitance [expr {1.72375e-04 * 1.4}]
}

# OPEN NETS
# A net is open when the extracted connections of its wire number fewer than
# its pins. The SPEF escapes every special character, and the database keeps
# only the escapes of brackets and slashes.
proc db_net {name} {
  global block
  regsub -all {\\([^][/])} $name {\1} kept
  set net [$block findNet $kept]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
  return $net
}

proc open_nets {spef} {
  set f [open $spef]
  set names [dict create]
  set open {}
  set checked 0
  set net ""
  set state none
  while {[gets $f line] >= 0} {
    if {$line eq "*NAME_MAP"} { set state map; continue }
    if {$line eq "*PORTS"} { set state none; continue }
    if {$state eq "map" && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names $index $name
      continue
    }
    if {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
      set net [dict get $names $index]
      set state conn_wait
      set count 0
      continue
    }
    if {$state eq "conn_wait" && $line eq "*CONN"} { set state conn; continue }
    if {$state eq "conn"} {
      if {[regexp {^\*[PI] } $line]} { incr count; continue }
      set state none
      set found [db_net $net]
      if {$found eq "NULL"} {
        close $f
        utl::error FLW 92 "Net $net of $spef is not in the database."
      }
      set pins [expr {[llength [$found getITerms]] + [llength [$found getBTerms]]}]
      incr checked
      if {$count < $pins} { lappend open $found }
    }
  }
  close $f
  if {$checked == 0} { utl::error FLW 93 "No net read from $spef." }
  # A net that has no wire at all has no entry in the SPEF.
  global block
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL" && [lsearch -exact $open $net] < 0} { lappend open $net }
  }
  puts "ECO: $checked extracted nets checked, [llength $open] open"
  return $open
}

extract_keeping_wires before
step "extraction"
figures "before"

set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
remove_fillers
set_routing_layers -signal met1-met4 -clock met3-met4
source flow/route_setup.tcl
set cells_before [cell_state $block]
set pins_before [net_pins $block]

# INCREMENTAL ROUTE
# Every edit below is made while the global router runs incrementally, so
# that it routes each net that an edit touches. The router stops in its
# dirty-net update on a net destroyed in that time (signal 11 in
# updateDirtyRoutes), so dead logic is only cut loose here and destroyed once
# the incremental route has ended. With every edit made before the
# incremental route began instead, it routed none of the new nets.
global_route -start_incremental

# CONE COPY
# Cone boundaries are found in the database by name: a register's or macro's
# output pin, and an input port. Where a port or a macro output drives only a
# buffer, the buffer's output is taken, so that the port keeps its buffer and
# the macro pin its single load.
proc plain {name} {
  regsub -all {[^A-Za-z0-9_]+} $name _ plain
  return [string trim $plain _]
}

proc driven_net {iterm} {
  global block prefix
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${prefix}[plain [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc past_buffer {net} {
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {__buf_} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} { return [$output getNet] }
    }
  }
  return $net
}

# The database keeps bus indices in instance names escaped.
proc db_name {name} {
  regsub -all {([][])} [string map {\\ {}} $name] {\\\1} escaped
  return $escaped
}

proc lookup_inst {name} {
  global block
  return [$block findInst [db_name $name]]
}

proc find_inst {name} {
  set inst [lookup_inst $name]
  if {$inst eq "NULL"} { utl::error FLW 90 "Instance $name is not in the database." }
  return $inst
}

set new_cells {}
set reused 0
set memo [dict create]
proc materialize {net} {
  global block db prefix eco_nets eco_cells memo new_cells reused
  if {[dict exists $memo $net]} { return [dict get $memo $net] }
  set source [dict get $eco_nets $net]
  switch [lindex $source 0] {
    port {
      set result [past_buffer [[$block findBTerm [lindex $source 1]] getNet]]
    }
    register {
      set result [driven_net [[find_inst [lindex $source 1]] findITerm [lindex $source 2]]]
    }
    macro {
      set result [past_buffer [driven_net [[find_inst [lindex $source 1]] findITerm [lindex $source 2]]]]
    }
    constant {
      set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] "${prefix}tie_[dict size $memo]"]
      lappend new_cells $tie
      set result [odb::dbNet_create $block "${prefix}tie_[dict size $memo]_net"]
      [$tie findITerm [expr {[lindex $source 1] ? "HI" : "LO"}]] connect $result
    }
    logic {
      lassign $source kind instance pin old_net old_instance old_pin
      set result "NULL"
      if {$old_instance ne ""} {
        set twin [lookup_inst $old_instance]
        if {$twin ne "NULL" && [$twin findITerm $old_pin] ne "NULL"} {
          set result [[$twin findITerm $old_pin] getNet]
          if {$result ne "NULL"} { incr reused }
        }
      }
      if {$result eq "NULL"} {
        lassign [dict get $eco_cells $instance] master pins
        set cell [odb::dbInst_create $block [$db findMaster $master] "${prefix}[plain $instance]"]
        lappend new_cells $cell
        dict for {cell_pin cell_net} $pins {
          if {$cell_net eq $net} {
            set result [odb::dbNet_create $block "${prefix}[plain $net]"]
            [$cell findITerm $cell_pin] connect $result
          }
        }
        dict set memo $net $result
        dict for {cell_pin cell_net} $pins {
          if {$cell_net eq $net} continue
          set iterm [$cell findITerm $cell_pin]
          if {[$iterm isOutputSignal]} continue
          $iterm connect [materialize $cell_net]
        }
      }
    }
  }
  dict set memo $net $result
  return $result
}

# Added registers are created first, since the new cones read them.
set added_flops {}
foreach entry $eco_added {
  lassign $entry name master pins clock siblings anchors
  set flop [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  lappend added_flops $flop
  lappend new_cells $flop
}
set old_nets {}
foreach entry $eco_targets {
  lassign $entry name pin net
  set iterm [[find_inst $name] findITerm $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [materialize $net]
}
foreach entry $eco_added flop $added_flops {
  lassign $entry name master pins clock siblings anchors
  dict for {pin net} $pins {
    if {$pin eq "CLK" || [[$flop findITerm $pin] isOutputSignal]} continue
    [$flop findITerm $pin] connect [materialize $net]
  }
}
global_connect
puts "ECO: [llength $eco_targets] register pins rewired, [llength $added_flops] registers added,\
  [llength $new_cells] cells created, $reused nets taken from the database"

# DEAD LOGIC
# Each replaced net goes with the cells that drove only it, back to the
# registers, ports and macros. Their inputs on live nets are disconnected now,
# and the cells and their own nets are destroyed after the incremental route.
set dead_cells {}
set dead_nets {}
proc sweep {net} {
  global dead_cells dead_nets
  if {$net eq "NULL" || [lsearch -exact $dead_nets $net] >= 0} return
  if {[llength [$net getBTerms]] > 0} return
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    if {[lsearch -exact $dead_cells [$iterm getInst]] < 0} return
  }
  lappend dead_nets $net
  if {$driver eq "NULL"} return
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || [$driver isDoNotTouch]} {
    set dead_nets [lrange $dead_nets 0 end-1]
    return
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isOutputSignal]} {
          set dead_nets [lrange $dead_nets 0 end-1]
          return
        }
      }
    }
  }
  lappend dead_cells $driver
  foreach iterm [$driver getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { sweep [$iterm getNet] }
  }
}
foreach net [lsort -unique $old_nets] { sweep $net }
foreach cell $dead_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $dead_nets $net] < 0} { $iterm disconnect }
  }
}
puts "ECO: [llength $dead_cells] cells removed"
foreach cell $dead_cells { puts "ECO: removed [$cell getName] ([[$cell getMaster] getName])" }
step "cone copy"

# PLACEMENT
# A new flop starts at the centre of the registers of its own clock that its
# logic reads or feeds, so that it sits among them and beside their clock
# leaves. Each new logic cell starts at the centre of the placed cells that it
# connects to,
# taken again until every new cell is placed and at least twice, so that
# chains of new cells settle between their ends. Every
# other cell is locked for the legalizer, which then puts the new cells in the
# nearest free sites.
proc neighbours_centre {cell} {
  global new_cells
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $cell || [$inst getPlacementStatus] eq "NONE"} continue
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} { return {} }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
               [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
foreach entry $eco_added flop $added_flops {
  lassign $entry name master pins clock siblings anchors
  set xs {}
  set ys {}
  foreach anchor $anchors {
    lassign [[find_inst $anchor] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} continue
  $flop setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $flop setPlacementStatus PLACED
}
set logic_cells [lmap cell $new_cells {
  if {[lsearch -exact $added_flops $cell] >= 0 && [$cell getPlacementStatus] ne "NONE"} continue
  set cell
}]
for {set round 0} {$round < 30} {incr round} {
  set unplaced 0
  foreach cell $logic_cells {
    if {[$cell getPlacementStatus] eq "NONE"} { incr unplaced }
  }
  if {$unplaced == 0 && $round >= 2} break
  foreach cell $logic_cells {
    set centre [neighbours_centre $cell]
    if {$centre eq {}} continue
    $cell setLocation {*}$centre
    $cell setPlacementStatus PLACED
  }
}
foreach cell $new_cells {
  if {[$cell getPlacementStatus] eq "NONE"} {
    utl::error FLW 91 "New cell [$cell getName] connects to no placed cell."
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $new_cells $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# A new cell that abuts a routed cell can cover the pin access point that the
# router stored for it (DRT-1231), so new cells keep one site clear each side.
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach cell $new_cells {
  puts "ECO: placed [$cell getName] ([[$cell getMaster] getName]) at [lmap v [$cell getLocation] {expr {$v / double($dbu)}}]"
}
step "placement"

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# TAPS
# A net that the new cones take from release 1.0 often drives a tree of
# buffers (the core reset, repair buffers), and its root can be far from the
# new loads. Each new cell's input is moved to the net of that buffer tree
# whose driver lies nearest to it. Only buffers of release 1.0 belong to a
# tree: a new buffer of the cone once took its own output as its input, and
# the dead cells' buffers are about to go. In the first trials, 12 new flops on the
# reset tree's root took its slew to 1.9 ns after routing.
proc buffer_tree {net} {
  global new_cells dead_cells
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[lsearch -exact $new_cells $inst] >= 0 || [lsearch -exact $dead_cells $inst] >= 0} continue
      if {![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} { lappend nets $output }
    }
  }
  return $nets
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}
set taps 0
foreach cell $new_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || [lsearch -exact $new_cells $driver] >= 0} continue
    set tree [buffer_tree $net]
    if {[llength $tree] < 2} continue
    set best {}
    foreach candidate $tree {
      set gap [distance $cell [net_driver $candidate]]
      if {$best eq {} || $gap < [lindex $best 0]} { set best [list $gap $candidate] }
    }
    if {[lindex $best 1] ne $net} {
      $iterm disconnect
      $iterm connect [lindex $best 1]
      incr taps
    }
  }
}
puts "ECO: $taps new inputs moved to a nearer buffer of their net's tree"
step "taps"

# CLOCKS
# Each added flop hangs on a leaf of its own region's tree, among the leaves
# of the registers that share its clock in the synthesized netlist. A new
# flop raises its leaf's slew by about (0.04 ns + 2.5 ps/um of distance to
# the leaf's nearest sink) over the driver's size, as fitted to the run at
# ee00f1d (a clkinv_2 leaf rose 0.03 to 0.14 ns at ss, a clkinv_4 leaf 0.01
# to 0.05 ns, for flops 5 to 92 um away). Of the leaves with a sink within
# 100 um, the flop takes the one whose slew at ss is predicted lowest with it,
# counting the flops already added. The nearest leaf took a clkinv_2 leaf to
# 182 ps at tt with four new flops in the first run, and one flop each on the
# nearest free leaves still took a clkinv_2 leaf to 172 ps.
proc leaf_slew {leaf} {
  set driver [net_driver $leaf]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[$driver getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} { utl::error FLW 100 "No clock pin [$driver getName] in the timing graph." }
      return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  utl::error FLW 101 "Leaf [$leaf getName] has no driver."
}
proc leaf_size {leaf} {
  if {![regexp {_(\d+)$} [[[net_driver $leaf] getMaster] getName] -> size]} { return 1 }
  return $size
}
set leaf_added [dict create]
foreach entry $eco_added flop $added_flops {
  lassign $entry name master pins clock siblings anchors
  set gaps [dict create]
  foreach sibling $siblings {
    set inst [lookup_inst $sibling]
    if {$inst eq "NULL"} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} continue
    set gap [expr {[distance $flop $inst] / double($dbu)}]
    if {![dict exists $gaps $leaf] || $gap < [dict get $gaps $leaf]} { dict set gaps $leaf $gap }
  }
  if {[dict size $gaps] == 0} { utl::error FLW 94 "No clock leaf found for $name." }
  set reach [expr {max(100.0, [tcl::mathfunc::min {*}[dict values $gaps]])}]
  set best {}
  dict for {leaf gap} $gaps {
    if {$gap > $reach} continue
    set before [expr {[leaf_slew $leaf] + ([dict exists $leaf_added $leaf] ? [dict get $leaf_added $leaf] : 0.0)}]
    set rise [expr {(0.04 + 0.0025 * $gap) / [leaf_size $leaf]}]
    if {$best eq {} || $before + $rise < [lindex $best 0]} { set best [list [expr {$before + $rise}] $leaf $gap $rise] }
  }
  lassign $best predicted leaf gap rise
  [$flop findITerm CLK] connect $leaf
  dict set leaf_added $leaf [expr {$predicted - [leaf_slew $leaf]}]
  puts "ECO: $name on leaf [$leaf getName] ([[[net_driver $leaf] getMaster] getName]), [format %.1f $gap] um, predicted slew [format %.3f $predicted] ns at ss"
}
step "clocks"

# SCAN
# Each added flop joins the chain of its clock port whose flop lies nearest,
# right after that flop, and the chain list is written again.
set chain_file [open $::env(SCAN_CHAINS)]
set chains [dict create]
foreach line [split [string trim [read $chain_file]] \n] {
  lassign $line chain port index name
  dict lappend chains $chain [list $port [string map {\\ {}} $name]]
}
close $chain_file
foreach flop $added_flops {
  set best {}
  dict for {chain members} $chains {
    set count [llength $members]
    for {set index 0} {$index < $count - 1} {incr index} {
      lassign [lindex $members $index] port name
      if {$port ne "core_clk"} continue
      set gap [distance $flop [find_inst $name]]
      if {$best eq {} || $gap < [lindex $best 0]} { set best [list $gap $chain $index] }
    }
  }
  lassign $best gap chain index
  set members [dict get $chains $chain]
  set previous [find_inst [lindex $members $index 1]]
  set following [find_inst [lindex $members [expr {$index + 1}] 1]]
  set link [[$following findITerm SCD] getNet]
  [$flop findITerm SCD] connect $link
  [$flop findITerm SCE] connect [[$previous findITerm SCE] getNet]
  [$following findITerm SCD] disconnect
  [$following findITerm SCD] connect [driven_net [$flop findITerm Q]]
  dict set chains $chain [linsert $members [expr {$index + 1}] [list core_clk [$flop getName]]]
  puts "ECO: [$flop getName] joins chain $chain after [$previous getName]"
}

# CHAIN BALANCE
# The chains of a clock are cut from one walk of its flops, so each chain's
# last flop lies beside the next chain's first. After the insertions the walk
# is cut again into chains that differ by at most one flop, and the chains
# that take the extra flop are chosen so that the fewest flops change chain.
# Only short links change at a moved cut: the new first flop takes the
# chain's scan-in net, the scan-out path moves its input to the new last flop,
# and a flop with a new neighbour before it takes that flop's output.
proc chain_targets {counts} {
  set n [llength $counts]
  set base [expr {[tcl::mathop::+ {*}$counts] / $n}]
  set extra [expr {[tcl::mathop::+ {*}$counts] % $n}]
  set cost [dict create -1,0 0]
  set prefix 0
  for {set k 0} {$k < $n} {incr k} {
    incr prefix [lindex $counts $k]
    for {set e 0} {$e <= min($k + 1, $extra)} {incr e} {
      foreach step {0 1} {
        set key [expr {$k - 1}],[expr {$e - $step}]
        if {![dict exists $cost $key]} continue
        set total [expr {[dict get $cost $key] + abs($prefix - $base * ($k + 1) - $e)}]
        if {![dict exists $cost $k,$e] || $total < [dict get $cost $k,$e]} {
          dict set cost $k,$e $total
          dict set from $k,$e $step
        }
      }
    }
  }
  set targets {}
  set e $extra
  for {set k [expr {$n - 1}]} {$k >= 0} {incr k -1} {
    set step [dict get $from $k,$e]
    set targets [linsert $targets 0 [expr {$base + $step}]]
    incr e [expr {-$step}]
  }
  return [list $targets [dict get $cost [expr {$n - 1}],$extra]]
}

proc scan_out_head {chain last} {
  set iterm [[find_inst scan_out_gate_$chain] findITerm A]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq $last} { return $iterm }
    if {$driver eq "NULL" || ![regexp {__(buf|clkbuf)_\d+$} [[$driver getMaster] getName]]} break
    set iterm [$driver findITerm A]
  }
  utl::error FLW 102 "The scan-out path of chain $chain does not lead back to [$last getName]."
}

set ports {}
dict for {chain members} $chains {
  set port [lindex $members 0 0]
  if {$port ni $ports} { lappend ports $port }
}
set relinked 0
foreach port $ports {
  set order {}
  set walk {}
  set counts {}
  dict for {chain members} $chains {
    if {[lindex $members 0 0] ne $port} continue
    lappend order $chain
    lappend counts [llength $members]
    foreach member $members { lappend walk [lindex $member 1] }
  }
  lassign [chain_targets $counts] targets moved
  if {$targets eq $counts} continue
  puts "ECO: $port chains of $counts flops cut again to $targets, $moved flops change chain"

  set previous_of [dict create]
  set in_net [dict create]
  set out_head [dict create]
  foreach chain $order {
    set members [dict get $chains $chain]
    set last ""
    foreach member $members {
      dict set previous_of [lindex $member 1] $last
      set last [lindex $member 1]
    }
    dict set in_net $chain [[[find_inst [lindex $members 0 1]] findITerm SCD] getNet]
    dict set out_head $chain [scan_out_head $chain [find_inst $last]]
  }

  set first 0
  foreach chain $order target $targets {
    set names [lrange $walk $first [expr {$first + $target - 1}]]
    incr first $target
    set last ""
    foreach name $names {
      if {[dict get $previous_of $name] ne $last || $last eq ""} {
        set data [[find_inst $name] findITerm SCD]
        set source [expr {$last eq "" ? [dict get $in_net $chain] : [driven_net [[find_inst $last] findITerm Q]]}]
        if {[$data getNet] ne $source} {
          $data disconnect
          $data connect $source
          incr relinked
        }
      }
      set last $name
    }
    # A moved scan-out path takes a buffer beside its new last flop: on the
    # flop's own output it took that net to 2.2 ns of slew, and every
    # functional path from the flop with it.
    set head [dict get $out_head $chain]
    set tail [find_inst $last]
    if {[net_driver [$head getNet]] ne $tail} {
      set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] "${prefix}scan_out_$chain"]
      [$buffer findITerm A] connect [driven_net [$tail findITerm Q]]
      set output [odb::dbNet_create $block "${prefix}scan_out_${chain}_net"]
      [$buffer findITerm X] connect $output
      $head disconnect
      $head connect $output
      $buffer setLocation {*}[$tail getLocation]
      $buffer setPlacementStatus PLACED
      lappend new_cells $buffer
      incr relinked
    }
    dict set chains $chain [lmap name $names {list $port $name}]
  }
}
puts "ECO: $relinked scan pins moved to balance the chains"

set chain_file [open $eco_dir/scan_chains.txt w]
dict for {chain members} $chains {
  set index 0
  foreach member $members {
    lassign $member port name
    puts $chain_file "$chain $port $index [db_name $name]"
    incr index
  }
}
close $chain_file
step "scan"

# TIMING REPAIR
# The copied cones arrive unsized, and new loads on a register's output slow
# its old paths (tx_enable of channel 3 took channel 10's next_stream to
# -0.10 ns in the first trial). Nets with new pins are estimated from
# placement, and every other net keeps its extraction. Every cell of release
# 1.0 is held, so repair can only size the new cells and add buffers.
est::set_parasitics_src placement

# An old net that gained new loads gets one buffer in front of them, so that
# the old loads keep their timing and repair never has to split a net whose
# other loads are held (RSZ-3006). The buffer goes beside the net's old pin
# nearest to the new loads, where the net's route already passes: placed among
# the new loads, its stub took an old select net from 3 fF to 28 fF and
# channel 5's beats_left to -0.54 ns.
set isolated 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || [lsearch -exact $new_cells $driver] >= 0} continue
  set new_loads {}
  set old_pins [list $driver]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[lsearch -exact $new_cells [$iterm getInst]] >= 0} {
      if {[[$iterm getMTerm] getName] ni {SCD SCE} && ![string match ${prefix}scan_out_* [[$iterm getInst] getName]]} {
        lappend new_loads $iterm
      }
    } else {
      lappend old_pins [$iterm getInst]
    }
  }
  if {[llength $new_loads] == 0 || [llength $old_pins] == 1} continue
  set xs {}
  set ys {}
  foreach iterm $new_loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best {}
  foreach inst $old_pins {
    lassign [$inst getLocation] old_x old_y
    set gap [expr {abs($old_x - $x) + abs($old_y - $y)}]
    if {$best eq {} || $gap < [lindex $best 0]} { set best [list $gap $old_x $old_y] }
  }
  set x [expr {double([lindex $best 1]) / $dbu}]
  set y [expr {double([lindex $best 2]) / $dbu}]
  set pins {}
  foreach iterm $new_loads {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} { utl::error FLW 98 "No pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] in the timing graph." }
    lappend pins $pin
  }
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 \
    -buffer_name ${prefix}isolation -load_pins $pins -location [list $x $y]]]
  lappend new_cells $buffer
  incr isolated
}
puts "ECO: $isolated old nets give their new loads a buffer of their own"

set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0 || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}

# repair_design stopped at once on an old net near its slew limit whose loads
# are held (RSZ-3006), and so repaired nothing, so nets that release 1.0's
# cells drive are held as well while it runs. The timing repair that follows
# buffers old nets in front of their new loads, which a held net refuses
# (ODB-0373), so it runs with only the cells held.
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
  set driver [net_driver $net]
  if {$driver ne "NULL" && [lsearch -exact $new_cells $driver] >= 0} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "ECO: [llength $held] cells and [llength $held_nets] nets of release 1.0 held for repair"

# A reused decode net went from within its limits to 2.05 ns of slew after
# routing, so slew and load are repaired 20% inside their limits.
if {[catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
  utl::error FLW 99 "ECO repair_design stopped: $message"
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
figures "cone copy, placement estimates"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
# Buffering moves here put 31 buffers in series behind one held inverter
# (rebuffer15478 to 15508), so the timing repair only sizes and swaps pins,
# and the buffering is repair_design's, on the wires' slew and load.
repair_timing -setup -setup_margin 0.1 -sequence sizeup,swap
repair_timing -hold -hold_margin 0.03
foreach inst $held {
  $inst setDoNotTouch 0
}
figures "repair, placement estimates"
report_checks -path_delay max -fields {slew cap fanout} -digits 3

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step "timing repair"

# PORT CLOCK WIRES
# Every incremental route so far has left rx_clk's port unconnected, on a net
# that no ECO touched. Its wire is printed before and after the route.
proc port_wire {name} {
  global block
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    puts "ECO: $name has no wire"
  } else {
    puts "ECO: $name wire [$wire length] dbu in [$wire count] shapes"
  }
}
foreach name {rx_clk ring_clk} { port_wire $name }

# ROUTING
# A net is routed again when its pins changed or a cell on it was placed.
set cells_after [cell_state $block]
set pins_after [net_pins $block]
set changed {}
dict for {name pins} $pins_after {
  set net [$block findNet $name]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend changed $net
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [[$iterm getInst] getName]
    if {![dict exists $cells_before $inst] || [dict get $cells_before $inst] ne [dict get $cells_after $inst]} {
      lappend changed $net
      break
    }
  }
}
puts "ECO: [llength $changed] nets changed: [lmap net $changed {$net getName}]"

foreach net $changed {
  if {[lsearch -exact $dead_nets $net] < 0 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
foreach cell $dead_cells {
  odb::dbInst_destroy $cell
}
foreach net $dead_nets {
  odb::dbNet_destroy $net
}
step "global routing"

set route_args [list -output_drc $eco_dir/eco_drc.rpt -verbose 1]

# DETAILED ROUTE AND CHECKS
# Detailed routing with the flow's antenna rounds, then extraction, and each
# open net is routed again from a new global route, at most twice.
proc finish_route {tag} {
  global route_args eco_dir
  detailed_route {*}$route_args
  foreach name {rx_clk ring_clk} { port_wire $name }
  step "detailed routing ($tag)"
  set antenna_round 0
  while {[check_antennas] > 0 && $antenna_round < 5} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_round
  }
  set antennas [check_antennas]
  set violations [drt::detailed_route_num_drvs]
  step "antenna rounds ($antenna_round)"
  if {$antennas > 0 || $violations > 0} {
    utl::error FLW 95 "ECO left $antennas antenna nets and $violations routing violations."
  }
  for {set try 0} {1} {incr try} {
    extract_keeping_wires after
    set open [open_nets $eco_dir/after_max.spef]
    if {[llength $open] == 0} break
    if {$try >= 2} {
      utl::error FLW 96 "ECO left [llength $open] open nets: [lmap net $open {$net getName}]"
    }
    global_route -start_incremental
    foreach net $open {
      puts "ECO: [$net getName] is open and is routed again"
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
    if {[drt::detailed_route_num_drvs] > 0 || [check_antennas] > 0} {
      utl::error FLW 97 "ECO rerouting of open nets left routing violations or antennas."
    }
  }
  step "connections ($tag)"
  figures "after $tag"
}
finish_route "first route"

# REPAIR AFTER ROUTING
# Placement estimates of the new nets came out short: routed, x1 cells of the
# cones drove up to 0.08 pF and setup fell to -2.0 ns where the estimates had
# read -0.00 ns. Each further pass repairs on the extraction, with the cells
# of release 1.0 held, legalizes what changed and routes it again, at most
# twice while a miss remains.
for {set pass 2} {$pass <= 3 && [misses] > 0} {incr pass} {
  # The drivers of slew and load misses are read from the extraction, before
  # any estimate replaces it. repair_design stopped at once on this database
  # after routing (ORD-2018), so a new cell that drives such a miss gets the
  # next larger size of its cell unless the timing repair has resized it.
  set drivers {}
  foreach line [split [with_output_to_variable report_check_types -max_slew -max_capacitance -violators] \n] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "NULL" && [lsearch -exact $new_cells $driver] >= 0 && [lsearch -exact $drivers $driver] < 0} {
      lappend drivers $driver [[$driver getMaster] getName]
    }
  }
  set cells_pass [cell_state $block]
  set pins_pass [net_pins $block]
  global_route -start_incremental
  est::set_parasitics_src placement
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  # Buffering moves build their trees from the incremental global route,
  # which has no complete route for some nets here (RSZ-0074 stopped the
  # first such pass), so after routing the repair only resizes and swaps pins.
  if {[catch {repair_timing -setup -setup_margin 0.1 -sequence sizeup,swap} message]} {
    puts "ECO: repair_timing stopped: $message"
  }
  if {[catch {repair_timing -hold -hold_margin 0.03 -sequence sizeup,swap} message]} {
    puts "ECO: hold repair stopped: $message"
  }
  set upsized 0
  foreach {driver before} $drivers {
    if {[[$driver getMaster] getName] ne $before || ![regexp {^(.*_)(\d+)$} $before -> stem size]} continue
    foreach larger {2 4 8 12 16} {
      if {$larger <= $size} continue
      set master [$db findMaster $stem$larger]
      if {$master ne "NULL"} {
        $driver swapMaster $master
        incr upsized
        break
      }
    }
  }
  puts "ECO: pass $pass upsized $upsized drivers of slew or load misses"
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_pass $name]} continue
    if {[lindex [dict get $cells_pass $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set cells_now [cell_state $block]
  set changed_pass {}
  dict for {name pins} [net_pins $block] {
    set net [$block findNet $name]
    if {![dict exists $pins_pass $name] || [dict get $pins_pass $name] ne $pins} {
      lappend changed_pass $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [[$iterm getInst] getName]
      if {![dict exists $cells_pass $inst] || [dict get $cells_pass $inst] ne [dict get $cells_now $inst]} {
        lappend changed_pass $net
        break
      }
    }
  }
  puts "ECO: pass $pass changed [llength $changed_pass] nets"
  foreach net $changed_pass {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  finish_route "pass $pass"
}

# RESULT
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
step "done"
