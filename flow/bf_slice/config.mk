export PLATFORM = ihp-sg13g2
export DESIGN_NAME = bf_slice
export DESIGN_NICKNAME = bf_slice

export FIGEAC_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
SRAM_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# synthesis
SLICE_RTL ?= $(sort $(wildcard $(FIGEAC_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(FIGEAC_ROOT)/rtl/slice/*.sv))
export VERILOG_FILES = $(SLICE_RTL)
export SDC_FILE = $(FIGEAC_ROOT)/flow/bf_slice/bf_slice.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_MEMORY_MAX_BITS = 16384
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 11428

# memories
SLICE_SRAMS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SLICE_SRAMS),$(SRAM_REF)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SLICE_SRAMS),$(SRAM_REF)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SLICE_SRAMS),$(SRAM_REF)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SLICE_SRAMS),$(SRAM_REF)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SLICE_SRAMS),$(SRAM_REF)/lib/$(m)_typ_1p20V_25C.lib)
# the slang reader takes every cell of ADDITIONAL_LIBS as a black box; synthesis maps at the
# slow corner, and every stage after it repairs all three sign-off corners (run R1 missed hold at
# the typical corner, which the flow did not time)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow typ fast
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
include $(FIGEAC_ROOT)/flow/outline.mk
SLICE_MARGIN = 7.56
export DIE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = $(SLICE_MARGIN) $(SLICE_MARGIN) $(shell echo "$(SLICE_WIDTH) - $(SLICE_MARGIN)" | bc) $(shell echo "$(SLICE_HEIGHT) - $(SLICE_MARGIN)" | bc)
export FOOTPRINT_TCL = $(FIGEAC_ROOT)/flow/bf_slice/floorplan.tcl
export SRAM_GAP = 20
export PIN_PITCH = 6
export PIN_START = 100
# the platform adds its pad views whenever FOOTPRINT_TCL is set; this block has no pads
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(FIGEAC_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(FIGEAC_ROOT)/flow/common/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export TAPCELL_TCL = $(FIGEAC_ROOT)/flow/common/rows.tcl
export MACRO_ROWS_HALO_X = 10
export MACRO_ROWS_HALO_Y = 10
export POST_FLOORPLAN_TCL = $(FIGEAC_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL = $(FIGEAC_ROOT)/flow/bf_slice/pdn.tcl
export SUPPLY_PIN_LAYER = TopMetal1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PIN_LAYER_V = Metal4

# placement
export PLACE_DENSITY = 0.60
# placement is not timing-driven because the scan chains exist only after it
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FIGEAC_ROOT)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FIGEAC_ROOT)/flow/common/place_repair.tcl
export SCAN_CHAINS = clk:0,1,2,3
# margins against the routed parasitics: run R1 met setup and hold in the flow and missed them by
# 0.12 and 0.06 ns at sign-off, and its slew and SRAM output loads ended up to 17% and 51% over
export SETUP_SLACK_MARGIN = 0.15
export HOLD_SLACK_MARGIN = 0.12
export TNS_END_PERCENT = 100
export SLEW_MARGIN = 25
export CAP_MARGIN = 40

# clock tree
export CTS_CLUSTER_SIZE = 8
# from these the tree builder takes sg13g2_buf_8 throughout, for 40% less tree power on the workload
# than the stock sg13g2_buf_16 tree; a buffer every 150 um in place of 100 took 0.26 ns off the worst
# register clock at the tree stage (plan, section Power on the workload)
export CTS_BUF_DISTANCE = 150
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
# the two 2048x64 SRAMs leave the tree builder and are tapped from the tree about 1.5 ns ahead
# of the registers that take their read data (plan, section Clocking)
export EARLY_CLOCK_MASTERS = RM_IHPSG13_1P_2048x64_c2_bm_bist
export EARLY_CLOCK_OFFSET = 1.5
export PRE_CTS_TCL = $(FIGEAC_ROOT)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(FIGEAC_ROOT)/flow/common/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)

# global route, routing and the final report: the technology LEF's via resistance (via_rc.tcl)
# for the repairs and the extraction; antenna diodes at the SRAMs' edges after the global route's
# timing repair (post_grt.tcl, block_antennas.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(FIGEAC_ROOT)/flow/common/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FIGEAC_ROOT)/flow/common/post_grt.tcl
export ANTENNA_BLOCK_MASTERS = $(SLICE_SRAMS)
# antenna repair at global route, detailed route and the ECO inserts diodes from 90% of the rule's
# ratio (antenna_margin.tcl), so that the kit's rule holds with headroom in sign-off's check
export ANTENNA_RATIO_MARGIN = 10
export PRE_DETAIL_ROUTE_TCL = $(FIGEAC_ROOT)/flow/common/antenna_margin.tcl
export PRE_FINAL_REPORT_TCL = $(FIGEAC_ROOT)/flow/common/via_rc.tcl
# the stock metrics reports take minutes a stage; sign-off and the project's scripts report instead
export SKIP_REPORT_METRICS = 1

# timing ECO on sign-off's extraction (eco.tcl): registers more than this ahead of the latest get a
# buffer on their clock pin, so that the skew stays inside the 0.5 ns of the plan with some margin
export ECO_SKEW_TARGET = 0.44
