export DESIGN_NAME = vru
export DESIGN_NICKNAME = vru
export PLATFORM = asap7

VRU_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VRU_ROOT := $(abspath $(VRU_FLOW)/..)

# inputs
export VERILOG_FILES = $(sort $(wildcard $(VRU_ROOT)/rtl/*.sv))
export SDC_FILE = $(VRU_ROOT)/constraints/vru_flow.sdc
export VRU_SDC = $(SDC_FILE)

# kit: slow corner for synthesis, both corners for repair, every Vt
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
VRU_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(VRU_MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(VRU_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(VRU_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# floorplan: 2:1 die; the core is 2.16 um (eight rows) inside it, so that its corner lies on the
# rows, the sites and the M4 and M5 tracks at once
export DIE_AREA = 0 0 270.54 135.27
export CORE_AREA = 2.16 2.16 268.38 133.11
export FOOTPRINT_TCL = $(VRU_FLOW)/pins.tcl
export VRU_PIN_ORDER = $(VRU_FLOW)/pin_order.txt
export PRE_FLOORPLAN_TCL = $(VRU_FLOW)/spare_keep.tcl
export POST_FLOORPLAN_TCL = $(VRU_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(VRU_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 1.5 1.5
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(VRU_FLOW)/pdn.tcl
export REMOVE_ABC_BUFFERS = 0

# layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(VRU_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(VRU_FLOW)/fastroute.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(VRU_FLOW)/scan_stitch.tcl
export VRU_SCAN_CHAINS = 16
export VRU_LINK_SCAN_CHAINS = 1
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 0

# clock tree
# the tree is built of LVT buffers, like the chains that hang the SRAMs at their offsets, so that both
# change alike between corners; no wide-wire rule, so that both are priced alike before routing; the
# skew bound keeps the tree balanced, since the offsets are set by script and not by the tree
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -max_skew 30 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
export PRE_CTS_TCL = $(VRU_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(VRU_FLOW)/cts_post.tcl
export VRU_SKEW_SCHEDULE = $(VRU_FLOW)/skew_schedule.csv
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# reports
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(VRU_FLOW)/final_report_pre.tcl
