set view $::env(VIEW)
set out $::env(VIEWS_DIR)
read_db $::env(FINAL_ODB)

# ABSTRACT AND NETLIST
# Cells with no signal pin (taps, fill, decaps) stay out of the netlist.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/wadebridge_bert.lef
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
  exit
}

foreach library $::env(VIEW_LIBS) { read_liberty $library }
read_spef $::env(FINAL_SPEF)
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
# into every arc and the chip's own driver a second time.
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
write_timing_model -library_name wadebridge_bert_$::env(CORNER) $out/wadebridge_bert_$::env(CORNER).lib
