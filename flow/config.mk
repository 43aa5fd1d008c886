# DESIGN
export DESIGN_NAME = mousehole_fec
export DESIGN_NICKNAME = mousehole_fec
export PLATFORM = asap7

export MOUSEHOLE_ROOT := $(realpath $(dir $(DESIGN_CONFIG))/..)
export VERILOG_FILES = $(shell $(PYTHON_EXE) $(MOUSEHOLE_ROOT)/flow/design_files.py $(MOUSEHOLE_ROOT))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(MOUSEHOLE_ROOT)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# MACROS
# The schedule, history and event log macros, typical views only.
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES AND CORNERS
# LVT gives the flops, clock buffers and the synthesized logic. SLVT is
# left to the resizer, which swaps it in on critical paths only.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_SCRIPT = $(MOUSEHOLE_ROOT)/flow/synth.tcl
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_MEMORY_MAX_BITS = 8192

# FLOORPLAN
# The die, the bands and the macro sites come from flow/floorplan.py, which
# writes them into the build folder after synthesis.
export MOUSEHOLE_FLOORPLAN = $(WORK_HOME)/floorplan/floorplan.tcl
-include $(WORK_HOME)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(MOUSEHOLE_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(MOUSEHOLE_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MOUSEHOLE_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(MOUSEHOLE_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(MOUSEHOLE_ROOT)/flow/check_supply.tcl
export REMOVE_ABC_BUFFERS = 1

# PLACEMENT
# The standard cells fill about a third of the area that the macros leave.
# At a local density of 0.58 the receive trees overflowed global routing.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(MOUSEHOLE_ROOT)/flow/domain_fences.tcl
export POST_GLOBAL_PLACE_TCL = $(MOUSEHOLE_ROOT)/flow/global_place_finish.tcl
export DONT_BUFFER_PORTS = 1

# REPAIR MARGINS
# On the routed block, setup was 56.6 ps worse than at global routing and
# 3,568 pins broke the slew limit that repair had met on estimated wires,
# so repair aims past the limits by these margins.
export SETUP_SLACK_MARGIN = 50
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# TRIAL CLOCK TREE
export PRE_CTS_TCL = $(MOUSEHOLE_ROOT)/flow/cts_setup.tcl
export POST_CTS_TCL = $(MOUSEHOLE_ROOT)/flow/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(MOUSEHOLE_ROOT)/flow/layer_rc.tcl
