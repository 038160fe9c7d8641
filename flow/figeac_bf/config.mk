export PLATFORM = ihp-sg13g2
export DESIGN_NAME = figeac_bf
export DESIGN_NICKNAME = figeac_bf

export FIGEAC_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
SRAM_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLICE_VIEWS = $(WORK_HOME)/views

# synthesis; bf_slice is read from its timing view alone, so the slice RTL stays out
TOP_RTL ?= $(sort $(wildcard $(FIGEAC_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(FIGEAC_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(FIGEAC_ROOT)/flow/figeac_bf/figeac_bf.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_MEMORY_MAX_BITS = 16384
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 11428

# memories and the hardened slice
TOP_SRAMS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(TOP_SRAMS),$(SRAM_REF)/lef/$(m).lef) $(SLICE_VIEWS)/bf_slice.lef
# the slice's layout is its final (ECO) GDS
export ADDITIONAL_GDS = $(foreach m,$(TOP_SRAMS),$(SRAM_REF)/gds/$(m).gds) \
  $(WORK_HOME)/results/ihp-sg13g2/bf_slice/eco/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(TOP_SRAMS),$(SRAM_REF)/lib/$(m)_slow_1p08V_125C.lib) $(SLICE_VIEWS)/bf_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(TOP_SRAMS),$(SRAM_REF)/lib/$(m)_fast_1p32V_m55C.lib) $(SLICE_VIEWS)/bf_slice_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(TOP_SRAMS),$(SRAM_REF)/lib/$(m)_typ_1p20V_25C.lib) $(SLICE_VIEWS)/bf_slice_typ.lib
# the slang reader takes every cell of ADDITIONAL_LIBS as a black box; synthesis maps at the
# slow corner, and every stage after it repairs both corners
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow typ fast
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan: an L whose notch (x > NOTCH_X W, y > NOTCH_Y H) is blocked on every layer
include $(FIGEAC_ROOT)/flow/outline.mk
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(TOP_MARGIN) $(TOP_MARGIN) $(shell echo "$(TOP_WIDTH) - $(TOP_MARGIN)" | bc) $(shell echo "$(TOP_HEIGHT) - $(TOP_MARGIN)" | bc)
export NOTCH_X = 0.6
export NOTCH_Y = 0.55
export CORRIDOR_WIDTH
export CHANNEL_WIDTH
export SLICE_SUPPLY_LAYER = TopMetal1
export MOUTH_DEPTH = 120
export PIN_PITCH = 5
export CORRIDOR_PIN_START = 10
export CORRIDOR_PIN_PITCH = 0.72
export FOOTPRINT_TCL = $(FIGEAC_ROOT)/flow/figeac_bf/floorplan.tcl
# the platform adds its pad views whenever FOOTPRINT_TCL is set; this block has no pads
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(FIGEAC_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(FIGEAC_ROOT)/flow/common/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export TAPCELL_TCL = $(FIGEAC_ROOT)/flow/common/rows.tcl
export MACRO_ROWS_HALO_X = 10
export MACRO_ROWS_HALO_Y = 10
export POST_FLOORPLAN_TCL = $(FIGEAC_ROOT)/flow/common/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(FIGEAC_ROOT)/flow/figeac_bf/keepouts.tcl
export PDN_TCL = $(FIGEAC_ROOT)/flow/figeac_bf/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
export PLACE_DENSITY = 0.60
# placement is not timing-driven because the scan chains exist only after it
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FIGEAC_ROOT)/flow/figeac_bf/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FIGEAC_ROOT)/flow/common/place_repair.tcl
# global placement leaves about a hundred cells over the macros; one of them lay 220 um inside u_slice0,
# beyond the legalizer's default search
export DETAIL_PLACEMENT_ARGS = -max_displacement 500
export SCAN_CHAINS = clk:0,1,2,3 pclk:4
# margins against the routed parasitics, as in the slice
export SETUP_SLACK_MARGIN = 0.15
export HOLD_SLACK_MARGIN = 0.12
export TNS_END_PERCENT = 100
export SLEW_MARGIN = 25
export CAP_MARGIN = 40

# clock tree; a tree of sg13g2_buf_8 a buffer every 200 um, with slice chains of sg13g2_buf_8, took 40%
# off the tree's power at the tree stage, but run C9's flat clock report read 5.333 ns of insertion
# (limit 5.1) and 1.012 ns of skew (limit 0.7), so the top keeps the stock cell
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
# the tree builder takes the top's registers and the 256x16 SRAM; frame_buf's SRAM is tapped about
# 1.5 ns ahead of the registers that take its read data, and the four slice clock pins get chains of
# their own from the port, balanced against the slice's insertion (plan, section Clocking)
export EARLY_CLOCK_MASTERS = RM_IHPSG13_1P_2048x64_c2_bm_bist
export EARLY_CLOCK_OFFSET = 1.5
export BLOCK_CLOCK_MASTERS = bf_slice
export BLOCK_CLOCK_PORT = clk
export BLOCK_CLOCK_STEP = 500
export BLOCK_CLOCK_BUFFER = sg13g2_buf_16
export BLOCK_INSERTION_FILE = $(SLICE_VIEWS)/bf_slice_clock_slow.txt
# the retiming registers of the slice scan chains sit at the channel mouths beside the clock port,
# far from the other top registers: chains of their own, at the top registers' mean arrival
export GROUP_CLOCK_REGISTERS = slice_scan_in*DFF* slice_scan_out_q*DFF*
export PRE_CTS_TCL = $(FIGEAC_ROOT)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(FIGEAC_ROOT)/flow/common/post_cts.tcl

export FLOW_SDC = $(SDC_FILE)

# global route, routing and the final report: the technology LEF's via resistance (via_rc.tcl)
# for the repairs and the extraction; antenna diodes at the edges of the slices and of the top's
# SRAMs after the global route's timing repair (post_grt.tcl, block_antennas.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(FIGEAC_ROOT)/flow/common/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FIGEAC_ROOT)/flow/common/post_grt.tcl
export ANTENNA_BLOCK_MASTERS = bf_slice $(TOP_SRAMS)
# antenna repair at global route, detailed route and the ECO inserts diodes from 90% of the rule's
# ratio (antenna_margin.tcl), so that the kit's rule holds with headroom in sign-off's check
export ANTENNA_RATIO_MARGIN = 10
export PRE_DETAIL_ROUTE_TCL = $(FIGEAC_ROOT)/flow/common/antenna_margin.tcl
export PRE_FINAL_REPORT_TCL = $(FIGEAC_ROOT)/flow/common/via_rc.tcl
# the stock metrics reports take minutes a stage; sign-off and the project's scripts report instead
export SKIP_REPORT_METRICS = 1

# timing ECO on sign-off's extraction (eco.tcl) without the skew trim: the top's registers are balanced
# against the slices by clock_balance.tcl, and a trim towards the latest top register breaks that
# balance (first ECO of run T1: 2,088 trim buffers, hold -0.33 ns on slice-to-beam paths and 346
# clock pins over the slew limit); a target beyond any arrival trims nothing
export ECO_SKEW_TARGET = 100
# instead, the top's own balance of gated branches, slice pins and register groups on sign-off's
# extraction, by delay cells at the heads of those branches (clock_eco.tcl)
export ECO_CLOCK_TCL = $(FIGEAC_ROOT)/flow/figeac_bf/clock_eco.tcl
