set role $::env(ROLE)
set corner $::env(CORNER)
set work $::env(READBACK_DIR)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform $::env(FLOW_HOME)/platforms/sky130hd
set clocks {core_clk rx_clk ring_clk}

# PORT TIMING
# The ports are timed against one clock at a time, every input with a zero
# input delay and every output with a zero output delay, so that each port's
# slack reads the block's own setup, hold or clock-to-output time there.
# Delays against two clocks at once would time a port from one clock into
# the other.
proc measure_ports {file} {
  global clocks
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} { lappend inputs $port }
  }
  set channel [open $file w]
  foreach clock $clocks {
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock [all_outputs]
    foreach {ports side} [list $inputs from [all_outputs] to] {
      foreach port $ports {
        set name [get_full_name $port]
        foreach check {max min} {
          if {$side eq "from"} {
            set paths [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $check -group_path_count 1]
          } else {
            set paths [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $check -group_path_count 1]
          }
          foreach path $paths {
            puts $channel [format "%s %s %s %.4f" $name $clock $check [get_property $path slack]]
          }
        }
      }
    }
    unset_input_delay -clock [get_clocks $clock] $inputs
    unset_output_delay -clock [get_clocks $clock] [all_outputs]
  }
  close $channel
}

# FLAT TIMING
# The final database with this corner's SPEF and the model's own constraints.
# write_timing_model sets the SDC's derates aside, so the ports are timed
# once without them, as the model is, and once with them, which gives what
# the derates cost at each port.
if {$role eq "flat"} {
  # The three clocks share no period, which the timer notes on every crossing.
  suppress_message STA 1010
  read_db $::env(FINAL_ODB)
  read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
  read_liberty $::env(SRAM_VIEW)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  set derates {}
  foreach command {set_driving_cell set_case_analysis set_input_delay set_output_delay set_timing_derate} {
    rename $command ${command}_from_sdc
    proc $command {args} {}
  }
  proc set_timing_derate {args} { lappend ::derates $args }
  read_sdc constraints/func.sdc
  foreach command {set_input_delay set_output_delay set_timing_derate} {
    rename $command ""
    rename ${command}_from_sdc $command
  }
  set_propagated_clock [all_clocks]
  measure_ports $work/flat_$corner.txt

  if {![llength $derates]} {
    error "no derates in the constraints"
  }
  foreach derate $derates { set_timing_derate {*}$derate }
  measure_ports $work/derated_$corner.txt
  exit
}

# CHIP VIEW
# A fresh session loads what chip integration loads: the kit's technology
# and cell LEF, the SRAM's LEF and Liberty as the kit ships them, and the
# block's abstract and model, under a top level that holds one block.
if {$role eq "model"} {
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef $::env(SRAM_LEF)
  read_lef $::env(BLOCK_LEF)
  read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
  read_liberty $::env(SRAM_KIT_LIB)
  read_liberty $::env(MODEL)
  read_verilog $work/chip_top.v
  link_design chip_top

  set block_master [[ord::get_db] findMaster wadebridge_bert]
  set sram_master [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
  if {$block_master eq "NULL" || ![$block_master isBlock]} {
    error "wadebridge_bert is not a block in the abstract"
  }
  if {$sram_master eq "NULL"} {
    error "the SRAM LEF did not load"
  }
  set model_cell [get_lib_cells -quiet */wadebridge_bert]
  if {[llength $model_cell] != 1} {
    error "the model's cell wadebridge_bert is not loaded once"
  }
  puts "READBACK LOADED wadebridge_bert as [[lindex [[ord::get_db_block] getInsts] 0] getName]"

  set channel [open $::env(CONSTRAINTS)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_load|set_propagated_clock) } $line]} {
      eval $line
    }
  }
  close $channel
  if {[llength [all_clocks]] != [llength $clocks]} {
    error "clocks of the resolved constraints: [lmap clock [all_clocks] {get_name $clock}]"
  }
  measure_ports $work/model_$corner.txt
  exit
}

error "unknown role $role"
