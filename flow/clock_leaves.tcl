# CLOCK LEAVES OVER THE SLEW LIMIT
# Lists every driver of a register or macro clock pin whose routed slew at tt
# is over leaf_limit, for the ECO to size up. The limit sits 3 ps under the
# specification's 150 ps for the difference between this extraction and
# sign-off's.
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set leaf_limit 0.147

read_db $::env(ECO_INPUT)
read_liberty $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(SRAM_LIB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules.nom.calibre
write_spef $::env(ECO_DIR)/leaves_nom.spef
read_spef $::env(ECO_DIR)/leaves_nom.spef

set block [ord::get_db_block]
set worst [dict create]
set pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
    incr pins
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $leaf_limit} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set name [[$driver getInst] getName]
      if {![dict exists $worst $name] || [dict get $worst $name] < $slew} { dict set worst $name $slew }
    }
  }
}
if {$pins == 0} { utl::error FLW 86 "No clock pin of a register or macro was found." }

set out [open $::env(ECO_DIR)/clock_leaves.txt w]
dict for {name slew} $worst {
  puts $out [format "%s %.4f" $name $slew]
}
close $out
puts [format "clock leaves: %d clock pins, %d drivers over %.3f ns at tt" $pins [dict size $worst] $leaf_limit]
