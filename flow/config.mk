export DESIGN_NAME = wdu
export DESIGN_NICKNAME = wdu
export PLATFORM = asap7
export NUM_CORES = 8

# synthesis
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/wdu.v
export SDC_FILE = constraints/wdu_func.sdc
export ASAP7_USE_VT = LVT RVT
export CORNER = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# floorplan
# starting utilization: cells after the scan swap, taps and macros over the core. outline.tcl turns it into
# DIE_AREA and CORE_AREA, with the height set by the tallest macro column. FROZEN_DIE_AREA is the outline frozen with
# the RTL, which later netlists keep.
export CORE_UTILIZATION = 48
export FROZEN_DIE_AREA = 183.384 214.920
export CORE_MARGIN = 2
export PRE_FLOORPLAN_TCL = flow/pre_floorplan.tcl
export FOOTPRINT_TCL = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_band.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl
# a density below the default leaves the router room beside the macro pin edges
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export OR_SEED = 1

# the platform gives M8 and M9 no resistance, which stops the drop analysis of the final report
export PRE_FINAL_REPORT_TCL = flow/layer_rc.tcl

# timing corners, slow for setup and fast for hold, with the macros' views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# clock tree, then repair against the constraints read again on the built tree
export PRE_CTS_TCL = flow/pre_cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = constraints/wdu_func.sdc
# repair margins, derived in the specification's timing budgets. Setup repair aims 30 ps past the uncertainty,
# since with less the faster grade's SLVT pass swaps several times as many cells. Hold repair keeps 5 ps on
# estimated wires, global route repairs only misses (its margin is set where the Makefile runs that stage), and the
# misses left after routing, hold and setup, are repaired on the extracted layout with 5 ps kept for the difference
# from sign-off's extraction.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 5
export POST_DETAIL_ROUTE_TCL = flow/routed_repair.tcl
export ROUTED_HOLD_MARGIN = 5
export ROUTED_SETUP_MARGIN = 5
