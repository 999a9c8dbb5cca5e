set view $::env(VIEW)
set out $::env(VIEWS_DIR)
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# OUTLINE
# The die polygon cut into rectangles along its vertices' heights, with
# rectangles of equal span in adjacent slabs merged. Coordinates in DBU.
proc outline_points {} {
  set points {}
  set vector [[ord::get_db_block] getDieAreaPolygon]
  set vertices [$vector getPoints]
  for {set index 0} {$index < [$vertices size]} {incr index} {
    set point [$vertices get $index]
    lappend points [list [$point getX] [$point getY]]
  }
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  return $points
}

proc outline_rectangles {points} {
  set edges {}
  set heights {}
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
    lappend heights $y0
    if {$x0 == $x1 && $y0 != $y1} {
      lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    } elseif {$y0 != $y1} {
      error "die polygon has a diagonal edge"
    }
  }
  set heights [lsort -integer -unique $heights]
  set open {}
  set rectangles {}
  foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings {}
    foreach edge $edges {
      lassign $edge x low high
      if {$low < $middle && $middle < $high} { lappend crossings $x }
    }
    set crossings [lsort -integer $crossings]
    set spans {}
    foreach {left right} $crossings { lappend spans [list $left $right] }
    set still_open {}
    foreach item $open {
      lassign $item left right start
      if {[list $left $right] in $spans} {
        lappend still_open $item
      } else {
        lappend rectangles [list $left $start $right $bottom]
      }
    }
    foreach span $spans {
      if {[lsearch -exact [lmap item $still_open {lrange $item 0 1}] $span] < 0} {
        lappend still_open [list {*}$span $bottom]
      }
    }
    set open $still_open
  }
  foreach item $open {
    lassign $item left right start
    lappend rectangles [list $left $start $right [lindex $heights end]]
  }
  return $rectangles
}

# ABSTRACT AND NETLIST
if {$view eq "abstract"} {
  set raw $out/wadebridge_bert.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw
  set channel [open $raw]
  set text [read $channel]
  close $channel
  file delete $raw

  # write_abstract_lef obstructs the whole bounding box on every layer it
  # finds, so the notch and all of met5 come out blocked. The obstructions
  # are written again over the L only, and met5 keeps just the supply pins,
  # leaving the chip's straps free to run between them.
  set points [outline_points]
  set rectangles [outline_rectangles $points]
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obstruction_span]} {
    error "no OBS section in the abstract"
  }
  set layers [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$obstruction_span]]
  set layers [lmap {match name} $layers {set name}]
  if {"met4" ni $layers} {
    error "abstract obstructs only: $layers"
  }
  set obstruction "\n  OBS\n"
  foreach layer $layers {
    if {$layer eq "met5"} continue
    append obstruction "    LAYER $layer ;\n"
    foreach rectangle $rectangles {
      append obstruction "      RECT [join [lmap value $rectangle {microns $value}] { }] ;\n"
    }
  }
  append obstruction "  END\n"
  set text [string replace $text {*}$obstruction_span $obstruction]

  # The L can be mirrored either way, but rows stay horizontal.
  if {![regsub {(\n  CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
    error "no CLASS BLOCK line in the abstract"
  }

  set channel [open $out/wadebridge_bert.lef w]
  puts -nonewline $channel $text
  close $channel

  # Every signal pin must lie inside the L and touch one of its edges.
  set misplaced {}
  set count [llength $points]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $corners x0 y0 x1 y1
        set inside 0
        foreach rectangle $rectangles {
          lassign $rectangle left bottom right top
          if {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} { set inside 1 }
        }
        set touches 0
        for {set index 0} {$index < $count} {incr index} {
          lassign [lindex $points $index] ex0 ey0
          lassign [lindex $points [expr {($index + 1) % $count}]] ex1 ey1
          if {$ex0 == $ex1 && ($x0 == $ex0 || $x1 == $ex0)
              && $y1 > min($ey0, $ey1) && $y0 < max($ey0, $ey1)} { set touches 1 }
          if {$ey0 == $ey1 && ($y0 == $ey0 || $y1 == $ey0)
              && $x1 > min($ex0, $ex1) && $x0 < max($ex0, $ex1)} { set touches 1 }
        }
        if {!$inside || !$touches} {
          lappend misplaced "[$bterm getName] at [lmap value $corners {microns $value}]"
        }
      }
    }
  }

  # Cells with no signal pin (taps, fill, decaps) stay out of both netlists.
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
      }
      if {$signals == 0} { lappend physical_only [$master getName] }
    }
  }
  write_verilog -remove_cells $physical_only $out/wadebridge_bert.v
  write_verilog -include_pwr_gnd -remove_cells $physical_only $out/wadebridge_bert_pg.v

  if {[llength $misplaced]} {
    puts [join $misplaced "\n"]
    error "[llength $misplaced] pin shapes are not on the edges of the L"
  }
  exit
}

# PARASITICS
# Extracted here with the kit's OpenRCX rules, maximum for ss, nominal for tt
# and minimum for ff, which are sign-off's corners. Sign-off's own SPEF is not
# taken because make signoff runs this target while sign-off is still going;
# on one database the two are the same line for line. The flow's RC settings
# leave via3 and via4 at 0.38 and 0.006 ohms in the database, so every cut
# gets back the kit's resistance (Magic technology file, extract section).
if {$view eq "parasitics"} {
  set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
  foreach {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  define_process_corner -ext_model_index 0 X
  foreach {corner extreme} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
    extract_parasitics -ext_model_file $rules.$extreme.calibre
    write_spef $out/wadebridge_bert_$corner.spef
  }
  exit
}

# SCAN CHAINS
# The stitch order written beside the placed database is checked link by link
# against the final netlist, through the buffers and the scan_en gates that
# the flow put on the chain, before it is handed off.
proc chain_source {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} { return [list flop [$inst getName]] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return [list cell [$inst getName]] }
    set net [$input getNet]
  }
  return {}
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

if {$view eq "chains"} {
  set chains {}
  set channel [open $::env(SCAN_CHAINS)]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[scan $line "%d %s %d %s" chain clock position name] != 4} {
      error "unread line in $::env(SCAN_CHAINS): $line"
    }
    dict lappend chains $chain [list $clock $position $name]
  }
  close $channel
  if {![dict size $chains]} { error "no chains in $::env(SCAN_CHAINS)" }

  set errors {}
  set summary {}
  set order {}
  foreach chain [lsort -integer [dict keys $chains]] {
    set links [dict get $chains $chain]
    set clock [lindex $links 0 0]
    set previous [list port "scan_in\[$chain\]"]
    set expected 0
    foreach link $links {
      lassign $link link_clock position name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend errors "chain $chain: $name is not in the database"
        break
      }
      if {$link_clock ne $clock || $position != $expected} {
        lappend errors "chain $chain: $name out of order"
      }
      set source [chain_source [$inst findITerm SCD]]
      if {$source ne $previous} {
        lappend errors "chain $chain position $position: scan input from {$source}, expected {$previous}"
      }
      set previous [list flop $name]
      lappend order [list $chain $position [plain_name $name]]
      incr expected
    }
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$out_bterm eq "NULL"} {
      lappend errors "chain $chain: no port scan_out\[$chain\]"
    } else {
      set driver NULL
      foreach iterm [[$out_bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      set last [expr {$driver eq "NULL" ? {} : [chain_source [[$driver getInst] findITerm A]]}]
      if {$last ne $previous} {
        lappend errors "chain $chain: scan_out\[$chain\] driven from {$last}, expected {$previous}"
      }
    }
    lappend summary [list $chain $clock "scan_in\[$chain\]" "scan_out\[$chain\]" [llength $links]]
  }
  if {[llength $errors]} {
    puts [join [lrange $errors 0 19] "\n"]
    error "[llength $errors] scan chain links differ from the final database"
  }

  set channel [open $out/wadebridge_bert_scan_chains.txt w]
  puts $channel "# chain clock scan_in scan_out length"
  foreach row $summary { puts $channel "chain [join $row { }]" }
  puts $channel "# chain position instance (position 0 is next to scan_in)"
  foreach row $order { puts $channel [join $row { }] }
  close $channel
  exit
}

foreach library $::env(VIEW_LIBS) { read_liberty $library }
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1

# CONSTRAINTS PER MODE
# Each mode's constraints are written out resolved, with the clock arrivals
# of this layout in place of the procedures that found them.
if {$view eq "sdc"} {
  read_sdc constraints/$::env(MODE).sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/wadebridge_bert_$::env(MODE).sdc
  exit
}

# TIMING MODEL PER CORNER
# The model is written from the functional constraints with no driving cell on
# the inputs, because the model would otherwise count the clock port's driver
# into every arc and the chip's own driver a second time. The mode's case
# analysis is left out too, so that test_mode, scan_en and the scan ports get
# their arcs beside the functional ones. Only this corner's libraries are
# loaded, so every arc is this corner's.
if {$view eq "timing"} {
  set corner $::env(CORNER)
  set model $out/wadebridge_bert_$corner.lib
  foreach command {set_driving_cell set_case_analysis} {
    rename $command ${command}_unused
    proc $command {args} {}
  }
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name wadebridge_bert_$corner -cell_name wadebridge_bert $model

  # write_timing_model lists VDD and VSS as plain inputs. They are made
  # supply pins at the corner's voltage, so that a netlist without supplies
  # leaves no input of the model unconnected.
  set channel [open $model]
  set text [read $channel]
  close $channel
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
    error "no nominal voltage in $model"
  }
  set supplies 0
  foreach {name type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    incr supplies [regsub $pattern $text "pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : $name;\n    }" text]
  }
  if {$supplies != 2} {
    error "supply pins not found in $model"
  }
  regsub {(\n *nom_voltage[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
  set channel [open $model w]
  puts -nonewline $channel $text
  close $channel
  exit
}

error "unknown view $view"
