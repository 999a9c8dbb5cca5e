set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop's domain is the clock port reached by tracing its clock net back
# through buffers, inverters and clock gates.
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

set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} { error "scan flop [$inst getName] has no clock port" }
  dict lappend domains $port $inst
}

# CHAIN COUNT
# Chains are numbered core_clk first, then rx_clk, then ring_clk, each domain
# taking as few chains as keep every chain at 1,100 flops or fewer. Full scan
# takes nine core_clk chains, two rx_clk chains and one ring_clk chain.
set chain_limit 1100
set scan_ports 0
while {[$block findBTerm "scan_in\[$scan_ports\]"] ne "NULL"} { incr scan_ports }
set plan {}
set total 0
foreach port {core_clk rx_clk ring_clk} {
  if {![dict exists $domains $port]} continue
  set count [expr {int(ceil([llength [dict get $domains $port]] / double($chain_limit)))}]
  lappend plan $port $count
  incr total $count
}
if {[dict size $domains] != [llength $plan] / 2} {
  error "scan flops on unexpected clocks: [dict keys $domains]"
}
if {$total != $scan_ports} {
  error "the scan flops need $total chains and the block has $scan_ports scan ports"
}

# ORDER
# Flops are walked in horizontal strips, west to east and back, and each
# domain's walk is cut into equal chains, so a chain covers one band.
set strip_height [expr {40.0 * $dbu}]
proc walk_key {inst strip_height} {
  lassign [$inst getLocation] x y
  set strip [expr {int($y / $strip_height)}]
  set along [expr {$strip % 2 ? -$x : $x}]
  return [list $strip $along]
}

proc by_walk {first second} {
  lassign $first strip_first along_first
  lassign $second strip_second along_second
  if {$strip_first != $strip_second} { return [expr {$strip_first - $strip_second}] }
  return [expr {$along_first < $along_second ? -1 : ($along_first > $along_second)}]
}

# END CELLS
# The chain ends are gated by scan_en, so scan_in reaches no flop and scan_out
# stays at 0 in functional operation.
set enable_driver [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_enable [[$enable_driver findITerm X] getNet]
proc place_beside {block inst pin_name offset} {
  set dbu [$block getDbUnitsPerMicron]
  set core_left [[$block getCoreArea] xMin]
  lassign [[$block findBTerm $pin_name] getFirstPinLocation] found x y
  $inst setLocation [expr {$core_left + round($offset * $dbu)}] $y
  $inst setPlacementStatus PLACED
}

proc flop_output {block inst} {
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_q"]
  }
  return [$output getNet]
}

set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
set gate_master [$db findMaster sky130_fd_sc_hd__and2_1]

# STITCHING
set chain_list [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach {port count} $plan {
  set keyed {}
  foreach inst [dict get $domains $port] {
    lappend keyed [concat [walk_key $inst $strip_height] [list $inst]]
  }
  set walk {}
  foreach item [lsort -command by_walk $keyed] { lappend walk [lindex $item 2] }
  set size [llength $walk]

  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $size / $count}]
    set last [expr {($part + 1) * $size / $count - 1}]
    set flops [lrange $walk $first $last]

    # scan input
    set in_name "scan_in\[$chain\]"
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$in_buffer findITerm A] connect [[$block findBTerm $in_name] getNet]
    set in_gate [odb::dbInst_create $block $gate_master "scan_in_gate_$chain"]
    [$in_buffer findITerm X] connect [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$in_gate findITerm A] connect [[$in_buffer findITerm X] getNet]
    [$in_gate findITerm B] connect $scan_enable
    set previous [odb::dbNet_create $block "scan_in_gated_$chain"]
    [$in_gate findITerm X] connect $previous
    place_beside $block $in_buffer $in_name 2.0
    place_beside $block $in_gate $in_name 8.0

    # links
    set position 0
    foreach inst $flops {
      set data [$inst findITerm SCD]
      $data disconnect
      $data connect $previous
      set previous [flop_output $block $inst]
      puts $chain_list "$chain $port $position [$inst getName]"
      incr position
    }

    # scan output
    set out_name "scan_out\[$chain\]"
    set out_net [[$block findBTerm $out_name] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
    }
    set out_gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$out_gate findITerm A] connect $previous
    [$out_gate findITerm B] connect $scan_enable
    [$out_gate findITerm X] connect [odb::dbNet_create $block "scan_out_gated_$chain"]
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$out_buffer findITerm A] connect [[$out_gate findITerm X] getNet]
    [$out_buffer findITerm X] connect $out_net
    place_beside $block $out_gate $out_name 8.0
    place_beside $block $out_buffer $out_name 2.0

    puts "scan chain $chain: $port, [llength $flops] flops"
    incr chain
  }
}
close $chain_list
