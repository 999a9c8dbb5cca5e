# TARGETS
set target_corner ss_100C_1v60
set insertion_targets {core_clk 3.5 rx_clk 3.0}
set skew_targets {core_clk 0.6 rx_clk 0.5}
set trunk_latency 1.0
set trunk_tolerance 0.25
set regional_gates {u_gate_checker.u_cell u_gate_generator.u_cell u_gate_macro.u_cell u_gate_config.u_cell}
set fifo_gate_count 6
set gate_cell_pattern sky130_fd_sc_hd__*dlclkp_*

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# REPORT
set report_file [setting REPORT]
if {$report_file eq ""} {
  puts "Error: REPORT names no report file"
  exit 1
}
file delete -force $report_file
set lines {}
set failures {}

proc simple_table {header rows} {
  set widths {}
  foreach title $header {
    lappend widths [string length $title]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set table [list $rule]
  foreach row [concat [list $header] [list RULE] $rows] {
    if {$row eq "RULE"} {
      lappend table $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend table [string trimright [join $cells "  "]]
  }
  lappend table $rule ""
  return $table
}

proc bullet_list {intro names} {
  set items [list $intro ""]
  foreach name [lrange $names 0 19] {
    lappend items "- $name"
  }
  if {[llength $names] > 20} {
    lappend items "- and [expr {[llength $names] - 20}] more"
  }
  lappend items ""
  return $items
}

proc finish {} {
  global lines failures report_file
  if {[llength $failures]} {
    set verdict "CLOCK REPORT FAIL: [join $failures {, }]"
  } else {
    set verdict "CLOCK REPORT PASS"
  }
  set text [join [concat $lines [list $verdict]] "\n"]
  set channel [open $report_file w]
  puts $channel $text
  close $channel
  puts $text
  exit [expr {[llength $failures] ? 1 : 0}]
}

# INPUTS
set corner [setting CORNER]
set database [setting DATABASE]
set spef [setting SPEF]
set estimate [expr {[setting ESTIMATE_PARASITICS 0] eq "1"}]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set standard_lib [setting PDK_ROOT]/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_lib [setting SRAM_LIB \
  [setting PDK_ROOT]/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
set constraints constraints/func.sdc
set rc_settings $flow_home/platforms/sky130hd/setRC.tcl

set title "Clock report at $corner"
lappend lines $title [string repeat = [string length $title]] ""

set inputs [list database $database "cell Liberty" $standard_lib "SRAM Liberty" $sram_lib constraints $constraints]
if {$estimate} {
  lappend inputs "RC settings" $rc_settings
} else {
  lappend inputs parasitics $spef
}
set input_rows {}
if {$corner eq ""} {
  lappend failures "no corner"
}
foreach {role file} $inputs {
  lappend input_rows [list $role $file]
  if {$file eq "" || ![file isfile $file]} {
    lappend failures "missing $role"
  }
}
lappend lines {*}[simple_table {input file} $input_rows]
if {[llength $failures]} {
  finish
}

# LOAD
read_db $database
read_liberty $standard_lib
read_liberty $sram_lib
read_sdc $constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

if {$estimate} {
  source $rc_settings
  estimate_parasitics -placement
  lappend lines "Parasitics are estimated from placement, so these figures only track the tree while it is built." ""
} else {
  read_spef $spef
}

# ANNOTATION
# Outputs that drive nothing (CTS dummy loads, unused SRAM outputs) are never
# routed and have no parasitics, so they are left out. Every other driver must
# be annotated. The report indents drivers by one space and, under a partly
# annotated driver, its missing loads by two.
if {!$estimate} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set section ""
  set missing {}
  set parsed 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      incr parsed
      continue
    }
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    set loaded 1
    if {$pin ne "NULL"} {
      set loaded 0
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        if {[[$connected next] is_load]} {
          set loaded 1
        }
      }
      $connected finish
    }
    if {$loaded} {
      lappend missing "$name ($section)"
    }
  }
  if {$parsed != 2} {
    lappend failures "annotation report not read"
  } elseif {[llength $missing]} {
    lappend failures "unannotated drivers ([llength $missing])"
    lappend lines {*}[bullet_list "Loaded drivers without parasitics in the SPEF ([llength $missing]):" $missing]
  } else {
    lappend lines "Every loaded driver is annotated from the SPEF." ""
  }
}

# CLOCK SOURCES
set port_clocks {}
set edge_times {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach source [get_property $clock sources] {
    dict set port_clocks [get_full_name $source] $name
  }
  lassign [$clock waveform] rise fall
  dict set edge_times $name rise [sta::time_sta_ui $rise]
  dict set edge_times $name fall [sta::time_sta_ui $fall]
}

# TREE TRACE
set cell_kinds {}
set traces {}

proc cell_kind {master} {
  global cell_kinds gate_cell_pattern
  if {![dict exists $cell_kinds $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set kind other
    if {[string match $gate_cell_pattern $master]} {
      set kind gate
    } elseif {$cell ne "" && [$cell is_buffer]} {
      set kind buffer
    } elseif {$cell ne "" && [$cell is_inverter]} {
      set kind inverter
    }
    dict set cell_kinds $master $kind
  }
  return [dict get $cell_kinds $master]
}

# Each net resolves to {port gate inversions stop}: the clock port at the root,
# the nearest clock gate above it, the inverters passed and, for a net that
# reaches no port, the pin where the trace stopped.
proc trace_net {net} {
  global traces
  if {$net eq "NULL"} {
    return [list "" "" 0 "unconnected pin"]
  }
  set name [$net getName]
  if {[dict exists $traces $name]} {
    return [dict get $traces $name]
  }
  dict set traces $name [list "" "" 0 "loop at $name"]
  set trace [list "" "" 0 "$name has no driver"]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set trace [list [$bterm getName] "" 0 ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set kind [cell_kind [[$inst getMaster] getName]]
    if {$kind eq "gate"} {
      lassign [trace_net [[$inst findITerm CLK] getNet]] port gate inversions stop
      set trace [list $port [$inst getName] $inversions $stop]
    } elseif {$kind in {buffer inverter}} {
      set input NULL
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          set input $other
        }
      }
      set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      lassign [trace_net $upstream] port gate inversions stop
      if {$kind eq "inverter"} {
        set inversions [expr {1 - $inversions}]
      }
      set trace [list $port $gate $inversions $stop]
    } else {
      set trace [list "" "" 0 [$iterm getName]]
    }
  }
  dict set traces $name $trace
  return $trace
}

# Latency of a clock pin from its clock edge at the port, late and early.
# A pin behind an odd number of inverters is reached from the other edge.
proc pin_latency {pin clock inversions} {
  global edge_times
  set pin_edge [expr {[string match *_N [get_name $pin]] ? "fall" : "rise"}]
  set port_edge [expr {($pin_edge eq "rise") == ($inversions == 0) ? "rise" : "fall"}]
  set offset [dict get $edge_times $clock $port_edge]
  set latency {}
  foreach side {max min} {
    set arrival [get_property $pin arrival_${side}_$pin_edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      return {}
    }
    lappend latency [expr {$arrival - $offset}]
  }
  return $latency
}

# SINKS
set sinks {}
set sink_iterms {}
set unclassified {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  dict set sink_iterms [$iterm getName] 1
  lassign [trace_net [$iterm getNet]] port gate inversions stop
  if {$port eq ""} {
    lappend unclassified "$name (stops at $stop)"
    continue
  }
  if {![dict exists $port_clocks $port]} {
    lappend unclocked "$name (traced to port $port, which has no clock)"
    continue
  }
  set clock [dict get $port_clocks $port]
  set timed_clocks [lmap timed [get_property $pin clocks] {get_name $timed}]
  set latency [pin_latency $pin $clock $inversions]
  if {$timed_clocks ne [list $clock] || ![llength $latency]} {
    lappend unclocked "$name (traced to $clock, timed by [expr {[llength $timed_clocks] ? [join $timed_clocks /] : "no clock"}])"
    continue
  }
  set macro [[[$iterm getInst] getMaster] isBlock]
  lappend sinks [list $name $clock $gate $macro {*}$latency]
}

set untimed_macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match clk* [[$iterm getMTerm] getName]] && ![dict exists $sink_iterms [$iterm getName]]} {
      lappend untimed_macro_pins [$iterm getName]
    }
  }
}

foreach {label names} [list "unclassified sinks" $unclassified "unclocked sinks" $unclocked \
                         "SRAM clock pins that are not register clocks" $untimed_macro_pins] {
  if {[llength $names]} {
    lappend failures "$label ([llength $names])"
    lappend lines {*}[bullet_list "Left out of the figures below as $label ([llength $names]):" $names]
  }
}

# GATES
set gates {}
foreach inst [$block getInsts] {
  if {[cell_kind [[$inst getMaster] getName]] ne "gate"} continue
  set name [$inst getName]
  set pin [get_pins $name/CLK]
  lassign [trace_net [[$inst findITerm CLK] getNet]] port upstream inversions stop
  set clock [expr {[dict exists $port_clocks $port] ? [dict get $port_clocks $port] : ""}]
  set latency [expr {$clock eq "" ? {} : [pin_latency $pin $clock $inversions]}]
  regsub {\.u_cell$} [get_full_name [get_cells $name]] "" label
  dict set gates $name [list $label $clock $latency]
}

# INSERTION AND SKEW
proc summary {members} {
  set flops 0
  set macro_pins 0
  set latest -1e30
  set earliest 1e30
  set early 1e30
  set latest_sink ""
  foreach sink $members {
    lassign $sink name clock gate macro late early_arrival
    if {$macro} {
      incr macro_pins
    } else {
      incr flops
    }
    if {$late > $latest} {
      set latest $late
      set latest_sink $name
    }
    set earliest [expr {min($earliest, $late)}]
    set early [expr {min($early, $early_arrival)}]
  }
  return [list $flops $macro_pins $latest $earliest [expr {$latest - $earliest}] $early $latest_sink]
}

set sink_rows {}
foreach clock [dict keys $edge_times] {
  set members [lsearch -all -inline -index 1 -exact $sinks $clock]
  if {![llength $members]} {
    lappend failures "$clock has no sinks"
    continue
  }
  set gated [lsearch -all -inline -index 2 -not -exact $members ""]
  set groups [list all $members]
  if {[llength $gated]} {
    lappend groups ungated [lsearch -all -inline -index 2 -exact $members ""]
  }
  if {$clock eq "rx_clk"} {
    lappend groups "fifo entries" $gated
  }
  foreach gate [lsort -dictionary [dict keys $gates]] {
    lassign [dict get $gates $gate] label gate_clock
    if {$gate_clock eq $clock} {
      lappend groups $label [lsearch -all -inline -index 2 -exact $gated $gate]
    }
  }

  foreach {region group} $groups {
    if {![llength $group]} {
      if {$region ne "ungated"} {
        lappend failures "$clock $region has no sinks"
      }
      continue
    }
    lassign [summary $group] flops macro_pins latest earliest skew early latest_sink
    set result ""
    if {$region eq "all"} {
      set result info
      if {[dict exists $insertion_targets $clock]} {
        set result pass
        if {$latest > [dict get $insertion_targets $clock]} {
          set result FAIL
          lappend failures "$clock insertion"
        }
        if {$skew > [dict get $skew_targets $clock]} {
          set result FAIL
          lappend failures "$clock skew"
        }
      }
    }
    lappend sink_rows [list $clock $region $flops $macro_pins [format %.3f $latest] [format %.3f $earliest] \
      [format %.3f $skew] [format %.3f $early] $result $latest_sink]
  }
}

lappend lines "Insertion and skew" "------------------" ""
lappend lines "Latencies are in ns from the clock edge at the port, timed with propagated clocks and the derates of $constraints."
lappend lines "Insertion is the latest arrival at a flip-flop or SRAM clock pin at the late condition."
lappend lines "Skew is the insertion less the earliest arrival at the same condition."
lappend lines "The early column gives the earliest arrival at the early condition, for hold budgets."
lappend lines "Each sink is placed in a region by tracing its clock net back through buffers and inverters to a gate or a port."
lappend lines "Each whole clock is judged at every corner against these targets:" ""
foreach {clock limit} $insertion_targets {
  lappend lines [format "- %s: insertion at most %.1f ns, skew at most %.1f ns" $clock $limit [dict get $skew_targets $clock]]
}
lappend lines ""
lappend lines {*}[simple_table {clock region flops "SRAM pins" "insertion (ns)" "earliest (ns)" "skew (ns)" "early (ns)" result "latest sink"} $sink_rows]

# REGIONAL GATES
set gate_rows {}
set judged [expr {$corner eq $target_corner}]
foreach name $regional_gates {
  if {![dict exists $gates $name]} {
    lappend failures "$name missing"
    lappend gate_rows [list $name - - - - FAIL]
    continue
  }
  lassign [dict get $gates $name] label clock latency
  if {$clock ne "core_clk" || ![llength $latency]} {
    lappend failures "$label not on core_clk"
    lappend gate_rows [list $label - - - - FAIL]
    continue
  }
  lassign $latency late early
  set result info
  if {$judged} {
    set result pass
    if {abs($late - $trunk_latency) > $trunk_tolerance} {
      set result FAIL
      lappend failures "$label latency"
    }
  }
  lappend gate_rows [list $label [format %.3f $late] [format %.3f $early] [format %.2f $trunk_latency] \
    [format "%.2f to %.2f" [expr {$trunk_latency - $trunk_tolerance}] [expr {$trunk_latency + $trunk_tolerance}]] $result]
}

lappend lines "Regional gates" "--------------" ""
lappend lines "The late latency at each regional gate's CLK pin must lie within $trunk_tolerance ns of the planned trunk latency."
if {$judged} {
  lappend lines "The target is stated at $corner, so the gates are judged here."
} else {
  lappend lines "The target is stated at $target_corner, so the gates are judged only there and given here for information."
}
lappend lines ""
lappend lines {*}[simple_table {gate "late (ns)" "early (ns)" "plan (ns)" "window (ns)" result} $gate_rows]

set fifo_gates [dict filter $gates script {name gate} {expr {[lindex $gate 1] eq "rx_clk"}}]
if {[dict size $fifo_gates] != $fifo_gate_count} {
  lappend failures "[dict size $fifo_gates] of $fifo_gate_count FIFO entry gates on rx_clk"
}

# OTHER LOADS
# Loads on the tree that are neither sinks nor tree cells do not count in the
# figures. They are listed, since a clock used as data is seldom intended.
set other_loads {}
dict for {name trace} $traces {
  if {[lindex $trace 0] eq ""} continue
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isInputSignal] || [dict exists $sink_iterms [$iterm getName]]} continue
    set kind [cell_kind [[[$iterm getInst] getMaster] getName]]
    if {$kind in {buffer inverter} || ($kind eq "gate" && [[$iterm getMTerm] getName] eq "CLK")} continue
    lappend other_loads [get_full_name [get_pins [$iterm getName]]]
  }
}
if {[llength $other_loads]} {
  lappend lines {*}[bullet_list "Pins on the clock trees that are neither sinks nor tree cells ([llength $other_loads]):" $other_loads]
}

finish
