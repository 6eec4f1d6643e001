export PLATFORM = sky130hd
export PROJECT_DIR
export DESIGN_NAME = xcorr_corr
export DESIGN_NICKNAME = xcorr_corr

include $(PROJECT_DIR)/flow/sources.mk
RTL_DIR ?= $(PROJECT_DIR)
export VERILOG_FILES = $(addprefix $(RTL_DIR)/,$(CORR_RTL))
export SDC_FILE = $(PROJECT_DIR)/constraints/xcorr_corr.func.sdc
export XCORR_SDC = $(SDC_FILE)
export XCORR_TEST_FREE = 1

# corners
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib
override export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export ABC_CLOCK_PERIOD_IN_PS = 13333

# floorplan
export XCORR_UTILIZATION = 0.50
export XCORR_ASPECT = 1.25
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/xcorr_corr/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/xcorr_corr/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/lib/scan_replace.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/xcorr_corr/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/xcorr_corr/scan.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/lib/padding.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/lib/supplies.tcl
export PLACE_DENSITY = 0.62

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/lib/padding.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/xcorr_corr/clock.tcl
export HOLD_SLACK_MARGIN = 0.03

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/xcorr_corr/route.tcl
export SKIP_REPORT_METRICS = 1
