# Clock leaves of a routed database at one corner.
#
# Writes one row per clock-tree leaf (a clock net whose loads include a
# register's clock pin): the leaf, its driver and the driver's cell, the
# number of register sinks, the largest clock-pin slew of its sinks and the
# latest and earliest clock arrival at them. A second table gives each sink
# with its location, slew and arrivals. scripts/leaf_fit.py compares two such tables of the same
# corner, before and after an ECO, to fit how much later a leaf clocks its
# sinks for each register that the ECO hangs on it.
#
# Inputs (environment): DATABASE, CORNER (a Liberty corner of the cell
# library, such as ss_100C_1v60), RULES (max, nom or min: the OpenRCX rules
# the database is extracted with), SRAM_LIB, OUT (the leaf table; the sink
# table goes to OUT with .sinks added). Every input must be there, and the
# run fails when no leaf is found or a sink has no arrival.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  utl::error FLW 110 "clock_leaves: $name is not set."
}

set database [setting DATABASE]
set corner [setting CORNER]
set rules [setting RULES]
set out [setting OUT]
set pdk [setting PDK_ROOT]
set standard_lib $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_lib [setting SRAM_LIB]
set rule_file $pdk/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
foreach file [list $database $standard_lib $sram_lib $rule_file constraints/func.sdc] {
  if {![file isfile $file]} { utl::error FLW 111 "clock_leaves: no file $file." }
}

read_db $database
read_liberty $standard_lib
read_liberty $sram_lib
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rule_file
# The extraction reaches the timer only through a SPEF.
write_spef $out.spef
read_spef $out.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    utl::error FLW 112 "clock_leaves: no $what."
  }
  return $value
}

set leaves [open $out w]
set sinks [open $out.sinks w]
puts $leaves "leaf\tdriver\tcell\tsinks\tslew\tlate\tearly"
puts $sinks "leaf\tsink\tx\ty\tslew\tlate\tearly"
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driver ""
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    if {![[[$iterm getInst] getMaster] isSequential]} continue
    lappend registers [$iterm getInst]
  }
  if {$driver eq "" || [llength $registers] == 0} continue
  set slew 0.0
  set late -1e9
  set early 1e9
  foreach inst $registers {
    set pin [get_pins "[$inst getName]/CLK"]
    set pin_slew [expr {max([number [get_property $pin slew_max_rise] "slew at [$inst getName]"],
                            [number [get_property $pin slew_max_fall] "slew at [$inst getName]"])}]
    set pin_late [number [get_property $pin arrival_max_rise] "arrival at [$inst getName]"]
    set pin_early [number [get_property $pin arrival_min_rise] "arrival at [$inst getName]"]
    set slew [expr {max($slew, $pin_slew)}]
    set late [expr {max($late, $pin_late)}]
    set early [expr {min($early, $pin_early)}]
    lassign [$inst getLocation] x y
    puts $sinks [format "%s\t%s\t%.3f\t%.3f\t%.4f\t%.4f\t%.4f" [$net getName] [$inst getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $pin_slew $pin_late $pin_early]
  }
  puts $leaves [format "%s\t%s\t%s\t%d\t%.4f\t%.4f\t%.4f" [$net getName] [$driver getName] \
    [[$driver getMaster] getName] [llength $registers] $slew $late $early]
  incr count
}
close $leaves
close $sinks
if {$count == 0} { utl::error FLW 113 "clock_leaves: no clock leaf in $database." }
puts "clock_leaves: $count leaves at $corner written to $out"
