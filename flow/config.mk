export DESIGN_NAME = txd
export DESIGN_NICKNAME = txd
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export TXD_FLOW_DIR = $(PROJECT_DIR)/flow

# LIBRARIES
# LVT comes first and gives flops, clock buffers, taps and fill. RVT is loaded only for the clock gate cell
# that the RTL instantiates and the port driver that the constraints name, and is barred from any other use.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# The platform sets this list after the design's settings, so it is overridden here. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R \
                                 *DFF*_ASAP7_75t_SL DHL*_SL DLL*_SL

# CONSTRAINTS AND WIRES
export SDC_FILE = $(PROJECT_DIR)/constraints/txd_func.sdc
export TXD_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/rc.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FLOORPLAN
# The core is 4,592 sites by 568 rows (247.968 um by 153.36 um), inset by 2.16 um on every side, eight rows, so
# that macro rows and the M4 tracks of the SRAM pins line up. That gives 46% starting utilization with scan flops
# in, and a die of 252.288 um by 157.68 um, 1.6:1 (doc/floorplan.rst).
export DIE_AREA = 0 0 252.288 157.68
export CORE_AREA = 2.16 2.16 250.128 155.52
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
# Scan flip-flops replace the plain ones right after the floorplan, so that placement sees their real size.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Chains are stitched by location once global placement has put the flip-flops down, ahead of repair.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_report.tcl

# CLOCK TREE
# Large LVT buffers on the M5 wire model (flow/rc.tcl) keep the insertion delay short. The router's own options
# for the tree, such as its skew limit, come from tools/tools.mk. Timing repair waits for the SRAM branch and for
# the constraints read again with the tree built, both in POST_CTS_TCL.
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L $(PNR_CTS_ARGS)
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# ROUTING
# Signals use M2 to M7 and clocks M4 to M7 (the platform's MIN_CLK_ROUTING_LAYER), M8 and M9 carry only the grid.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_post.tcl
# The last hold misses that extraction shows are repaired on the routed layout, in POST_DETAIL_ROUTE_TCL.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_post.tcl

# FINAL REPORT
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_post.tcl
