set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $::env(SRAM_LIB)
set eco_dir $::env(ECO_DIR)
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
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
}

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

# Cell masters and places, and the pins of every signal net, so the nets that
# the repair touches can be found afterwards.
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

# PARASITICS
# OpenRCX rewrites every wire it extracts. It joins the router's segments into
# long paths with turns and drops the patch rectangles, and the detailed router
# reads a turn onto a point with an extension as one diagonal segment
# (DRT-1010). A copy of each wire is kept and put back after extraction.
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
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
}

proc misses {} {
  expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]
        + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# OPEN NETS
# The incremental detailed route once rerouted rx_clk, which the ECO had not
# changed, and left its port unconnected without a message; only the
# extraction showed it (RCX-0114, the port missing from the net's connections
# in the SPEF). A net is open when the extracted connections of its wire number
# fewer than its pins.
proc db_net {name} {
  global block
  # The SPEF escapes every special character; the database keeps only the
  # escapes of brackets and slashes.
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
      set db [db_net $net]
      if {$db eq "NULL"} {
        close $f
        utl::error FLW 82 "Net $net of $spef is not in the database."
      }
      set pins [expr {[llength [$db getITerms]] + [llength [$db getBTerms]]}]
      incr checked
      if {$count < $pins} { lappend open $db }
    }
  }
  close $f
  if {$checked == 0} { utl::error FLW 83 "No net read from $spef." }
  puts "ECO: $checked extracted nets checked, [llength $open] open"
  return $open
}

# BEST PASS
# A pass can end worse than the one before it: one resized cell and its
# rerouted nets once took a frame-state path from -0.01 to -0.06 ns. Each pass
# that ends with fewer misses, or as many with better setup slack, is written
# with its fill, and the best one is the result.
set best_pass 0
set best_score {}
proc keep_if_best {pass} {
  global best_pass best_score eco_dir
  set score [list [misses] [expr {-[worst_slack -max]}]]
  if {$best_pass > 0 && ([lindex $score 0] > [lindex $best_score 0]
      || ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] >= [lindex $best_score 1]))} {
    puts "ECO: pass $pass is not better than pass $best_pass"
    return
  }
  filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
  global_connect
  check_placement
  write_db $eco_dir/best.odb
  remove_fillers
  set best_pass $pass
  set best_score $score
  puts "ECO: pass $pass kept"
}

extract_keeping_wires before
step "extraction"
figures "before"
puts "ECO before: antenna nets [check_antennas -report_file $eco_dir/antennas_before.rpt]"

# CLOCK LEAVES
# The drivers of clock pins over the slew limit at tt, a corner that the ECO
# does not time, are listed by flow/clock_leaves.tcl. The first pass gives
# each the next larger size.
set clock_leaves {}
set leaf_file [open $eco_dir/clock_leaves.txt]
foreach line [split [read $leaf_file] \n] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\S+) ([0-9.]+)$} $line -> name slew]} {
    utl::error FLW 87 "Unparsed line in clock_leaves.txt: $line"
  }
  lappend clock_leaves $name
}
close $leaf_file
puts "ECO before: clock leaves over the limit at tt [llength $clock_leaves]"

# A routed database without a miss is passed on as it was read. The passes
# below repair towards a margin, and on the layout of 3e8e5de (+0.10 ns, no
# miss) the incremental global route of the 64 nets that they changed stopped
# on congestion (GRT-0116).
if {[misses] == 0 && [check_antennas] == 0 && [llength $clock_leaves] == 0} {
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
  step "no miss, unchanged copy"
  exit
}

# REPAIR
# Nets that the repair creates or changes get placement estimates, and every
# other net keeps its extracted parasitics.
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
remove_fillers
set_routing_layers -signal met1-met4 -clock met3-met4
source flow/route_setup.tcl
est::set_parasitics_src placement

# PASSES
# A pass repairs, legalizes and routes again what it changed, and is extracted
# again. The nets that it changes are repaired on placement estimates, which
# have no detours and no coupling, and routed they came out 0.08 to 0.19 ns
# slower than estimated when a pass changed 150 to 550 nets (repairs to
# +0.061, +0.118 and +0.168 ns read -0.13, -0.04 and +0.09 ns routed). The
# setup repair therefore aims 0.25 ns inside the limit, and the passes go on
# while a miss remains and the last pass changed something, at most three.
set setup_margin 0.25
set passes 3
for {set pass 1} {$pass <= $passes} {incr pass} {
  if {$pass > 1 && [misses] == 0} {
    step "no miss before pass $pass"
    break
  }
  set cells_before [cell_state $block]
  set pins_before [net_pins $block]
  global_route -start_incremental

  # MACRO PIN ANTENNAS
  # A long met4 wire into an SRAM input stays over the side-area ratio however
  # many diodes the rounds add (one net of the base carries 55). Each such pin
  # gets a buffer of its own just outside the macro's halo, which leaves it a
  # short wire. The buffer is kept out of the timing repair.
  # Only the first pass reads the base antenna report.
  set antenna_buffers {}
  if {$pass == 1} {
    set report [open $eco_dir/antennas_before.rpt]
    set macro_pins {}
    foreach line [split [read $report] \n] {
      if {[regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> inst_name pin_name]
          && [[[$block findInst $inst_name] getMaster] isBlock]} {
        lappend macro_pins $inst_name $pin_name
      }
    }
    close $report
    set dbu [$block getDbUnitsPerMicron]
    set offset [expr {10 * $dbu}]
    set antenna_buffers {}
    foreach {inst_name pin_name} $macro_pins {
      set macro [$block findInst $inst_name]
      set pin_box [[$macro findITerm $pin_name] getBBox]
      set outline [$macro getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set edges [lsort -integer -index 0 [list \
        [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $offset}] $y] \
        [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $offset}] $y] \
        [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $offset}]] \
        [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $offset}]]]]
      lassign [lindex $edges 0] distance x y
      set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -buffer_name eco_antenna \
        -load_pins [get_pins $inst_name/$pin_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
      set buffer [sta::sta_to_db_inst $buffer]
      $buffer setDoNotTouch 1
      lappend antenna_buffers $buffer
      puts "ECO: [$buffer getName] drives $inst_name/$pin_name"
    }
  }

  # TIMING
  # Slew and load are repaired only 5% inside the limits. With 20% it resized
  # 20 cells and changed 47 nets for two SRAM outputs over their load, and the
  # incremental detailed route then found no access point on a resized flop's
  # pin (DRT-1231). A slew or load miss that a pass leaves is repaired by the
  # next pass.
  # The setup repair only resizes cells and swaps pins. Its buffering, cloning
  # and buffer removal build trees from the incremental global route, which
  # has no complete route for some nets (RSZ-0074 stopped four tries), and a
  # clone once doubled the load of a weak driver beyond its limits.
  if {$pass == 1} {
    foreach name $clock_leaves {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { utl::error FLW 88 "Clock leaf $name is not in the database." }
      set master [[$inst getMaster] getName]
      if {![regexp {^(sky130_fd_sc_hd__clk(inv|buf)_)(1|2|4|8)$} $master -> family kind size]} {
        utl::error FLW 89 "Clock leaf $name is a $master, which has no larger size here."
      }
      set larger [[ord::get_db] findMaster $family[expr {2 * $size}]]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $larger
      $inst setDoNotTouch $kept
      puts "ECO: clock leaf $name from $master to [$larger getName]"
    }
  }
  repair_design -slew_margin 5 -cap_margin 5
  # Setup is repaired towards the margin only in a pass that has a setup miss.
  if {[sta::endpoint_violation_count max] > 0} {
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap
  }
  repair_timing -hold -hold_margin 0.03
  foreach buffer $antenna_buffers {
    $buffer setDoNotTouch 0
  }
  step "repair"

  # LEGALIZATION
  # Only the cells that the repair added or resized are placed again. Every
  # other placed cell is locked for the legalizer and unlocked afterwards.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }

  # A new cell that abuts a routed cell can cover the pin access point that the
  # router stored for it, and the incremental detailed route then stops on that
  # pin (DRT-1231). New cells keep one site clear on each side.
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  step "legalization"

  # CHANGED NETS
  # A net keeps its wires unless its pins changed or a cell on it was resized or
  # moved.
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
  puts "ECO: [llength $changed] nets changed"

  if {[llength $changed] == 0 && [check_antennas] == 0 && $pass > 1} {
    step "pass $pass changed nothing"
    break
  }
  if {[llength $changed] == 0 && [check_antennas] == 0} {
    # Nothing to repair, so the routed database is passed on as it was read.
    file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
    write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
    step "unchanged copy"
    exit
  }

  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # Congestion is left to the detailed router, whose violations are checked
  # below. The incremental route starts from gcells that the detailed wires
  # already fill, and on the layout of 3e8e5de it stopped on GRT-0116 for 64
  # changed nets.
  global_route -end_incremental -allow_congestion
  step "global routing"

  # DETAILED ROUTING
  # Should a pin still have no access point, the nets of the cell named in the
  # message and of every cell within 5 um of a new or changed cell lose their
  # wires and the route is run again, up to twice.
  set route_args [list -output_drc $eco_dir/eco_drc.rpt -verbose 1]
  set touched {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      lappend touched [[$block findInst $name] getBBox]
    }
  }
  set reach [expr {5 * [$block getDbUnitsPerMicron]}]
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} break
    if {$attempt >= 2 || ![string match *DRT-1231* $message]} { error $message }
    set neighbours 0
    global_route -start_incremental
    if {[regexp {Pin (\S+)/[^/\s]+ does not have access point} $message -> failing]} {
      # The database keeps the escapes of bus indices in cell names.
      set found [$block findInst $failing]
      if {$found eq "NULL"} { set found [$block findInst [string map {\\ {}} $failing]] }
      set failing $found
      if {$failing ne "NULL"} {
        foreach iterm [$failing getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
        incr neighbours
      }
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      foreach near $touched {
        if {[$box xMax] < [$near xMin] - $reach || [$box xMin] > [$near xMax] + $reach} continue
        if {[$box yMax] < [$near yMin] - $reach || [$box yMin] > [$near yMax] + $reach} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
        incr neighbours
        break
      }
    }
    global_route -end_incremental -allow_congestion
    puts "ECO: a pin without access point, the nets of $neighbours cells are routed again"
  }
  step "detailed routing"

  # ANTENNAS
  # Repair rounds as in the flow's own route stage.
  set antenna_round 0
  while {[check_antennas] > 0 && $antenna_round < 5} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_round
  }
  set antennas [check_antennas]
  set violations [drt::detailed_route_num_drvs]
  step "antenna rounds ($antenna_round)"
  puts "ECO after: antenna nets $antennas, routing violations $violations"
  if {$antennas > 0 || $violations > 0} {
    utl::error FLW 80 "ECO left $antennas antenna nets and $violations routing violations."
  }

  # CONNECTIONS
  # Each open net is routed again from a new global route: one of its pins is
  # disconnected and connected again, which marks it for the global router, and
  # its wires are removed. At most two tries.
  for {set try 0} {1} {incr try} {
    extract_keeping_wires pass$pass
    set open [open_nets $eco_dir/pass${pass}_max.spef]
    if {[llength $open] == 0} break
    if {$try >= 2} {
      utl::error FLW 84 "ECO left [llength $open] open nets: [lmap net $open {$net getName}]"
    }
    global_route -start_incremental
    foreach net $open {
      puts "ECO: [$net getName] is open and is routed again"
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_args
    set violations [drt::detailed_route_num_drvs]
    if {$violations > 0 || [check_antennas] > 0} {
      utl::error FLW 85 "ECO rerouting of open nets left $violations routing violations or antennas."
    }
  }
  step "connections"
  est::set_parasitics_src placement
  figures "after pass $pass"
  keep_if_best $pass
}

# RESULT
# The pass with the fewest misses, and of those the best setup slack, is the
# result.
file copy -force $eco_dir/best.odb $::env(ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
if {![file exists $::env(ECO_OUTPUT)]} {
  utl::error FLW 81 "ECO database $::env(ECO_OUTPUT) was not written."
}
puts "ECO result: pass $best_pass with [lindex $best_score 0] misses,\
  worst setup slack [format %.3f [expr {-[lindex $best_score 1]}]] ns"
step "database written"

# Every pass was extracted and checked for open nets before it was kept, so
# the result needs no extraction of its own.
step "done"
