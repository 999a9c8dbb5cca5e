export DESIGN_NAME = wadebridge_bert
export PLATFORM = sky130hd

# SOURCES
FILE_LIST ?= rtl/files.f
FILE_LIST_ENTRIES := $(shell sed -e 's|//.*||' -e 's|#.*||' -e '/^[[:space:]]*[-+]/d' $(FILE_LIST))
export VERILOG_FILES = $(foreach file,$(FILE_LIST_ENTRIES),$(if $(wildcard $(file)),$(file),$(dir $(FILE_LIST))$(file)))
export SDC_FILE = constraints/func.sdc

# SRAM VIEWS
SRAM_NAME = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIB = $(WORK_HOME)/views/$(SRAM_NAME)_TT_1p8V_25C.lib
SRAM_LEF = $(WORK_HOME)/views/$(SRAM_NAME).lef
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_LIB)

# The kit's view limits the address and mask pins to 0.04 ns, which no cell
# meets at ss and which stops repair_design. The flow reads a copy without that
# line, and the SDC holds every pin, these included, to its own limit.
$(SRAM_LIB): $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
	mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# The kit's LEF gives its pins no antenna area, so the router would not see the
# gates that the nets reach. The flow reads a copy that gives each input pin
# the gate area that its net reaches in the kit's netlist of the macro.
$(SRAM_LEF): $(SRAM_DIR)/lef/$(SRAM_NAME).lef $(SRAM_DIR)/spice/$(SRAM_NAME).spice scripts/sram_antenna_lef.py
	mkdir -p $(dir $@)
	python3 scripts/sram_antenna_lef.py --lef $< --spice $(word 2,$^) --output $@

# CORNERS
STANDARD_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STANDARD_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(STANDARD_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)

# SYNTHESIS
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# FLOORPLAN
# L outline frozen with the RTL: a 2661.12 um box less the northeast quarter,
# where the mapper sits. The core edges lie on the site width (0.46 um) and
# the row pitch (2.72 um).
export DIE_AREA = 0 0 2661.12 0 2661.12 1330.56 1330.56 1330.56 1330.56 2661.12 0 2661.12
export CORE_AREA = 10.12 10.88 2651.00 10.88 2651.00 1319.68 1320.44 1319.68 1320.44 2650.24 10.12 2650.24
export FOOTPRINT_TCL = flow/pins.tcl
export POST_FLOORPLAN_TCL = flow/scan.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_PLACE_HALO = 5.0 5.0
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# PLACEMENT
export PLACE_DENSITY = 0.45
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export PRE_RESIZE_TCL = flow/port_buffers.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = flow/padding.tcl
export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl

# CLOCK TREE
# The trunk and the regional gates are placed by script ahead of the tree
# builder, and setup and hold are repaired once the tree has been balanced.
export PRE_CTS_TCL = flow/clock_trunk.tcl
export POST_CTS_TCL = flow/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# ROUTING
# Repairs after global routing aim 30% inside the slew and load limits,
# because antenna diodes and detailed wires add load afterwards.
export PRE_GLOBAL_ROUTE_TCL = flow/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = flow/route_repair.tcl
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS = 1

# FINAL
export PRE_FINAL_REPORT_TCL = flow/final_setup.tcl
