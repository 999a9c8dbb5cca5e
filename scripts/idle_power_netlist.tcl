read_db $::env(FINAL_ODB)

# NETLIST EDIT
# A case file can change the netlist in memory before it is written. The database itself is never written.
if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} {
  source $::env(NETLIST_EDIT)
}

# NAME CLASHES
# A net named like an instance is renamed in memory, because Verilog keeps both in one namespace and
# the clock buffers that the flow inserts take the name of the net they drive. Power reads pins by
# instance name, so the net names do not matter there.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL" && [llength [$net getBTerms]] == 0} {
    set suffix 0
    while {[$block findNet "${name}_net$suffix"] ne "NULL"} {
      incr suffix
    }
    $net rename "${name}_net$suffix"
  }
}

# PHYSICAL-ONLY CELLS
# Taps, fill and decaps have no signal pins and no simulation model, so they stay out of the netlist.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[lsearch {POWER GROUND} [$mterm getSigType]] < 0} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $::env(NETLIST)
