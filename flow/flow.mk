FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD := $(FLOW_ROOT)/build/flow
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2
NUM_CORES ?= 4

include $(FLOW_ROOT)/flow/outline.mk

SLICE_RTL ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(FLOW_ROOT)/rtl/slice/*.sv))
TOP_RTL ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(FLOW_ROOT)/rtl/top/*.sv))

FLOW_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) \
  FIGEAC_ROOT=$(FLOW_ROOT) SLICE_RTL="$(SLICE_RTL)" TOP_RTL="$(TOP_RTL)"
SLICE_ORFS = $(FLOW_ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/bf_slice/config.mk
TOP_ORFS = $(FLOW_ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/figeac_bf/config.mk

COMMON_TCL = $(addprefix $(FLOW_ROOT)/flow/common/,macros.tcl scan.tcl scan_swap.tcl tracks.tcl fastroute.tcl rows.tcl)
SLICE_SETUP = $(FLOW_ROOT)/flow/outline.mk $(FLOW_ROOT)/flow/bf_slice/config.mk $(FLOW_ROOT)/flow/bf_slice/bf_slice.sdc
TOP_SETUP = $(FLOW_ROOT)/flow/outline.mk $(FLOW_ROOT)/flow/figeac_bf/config.mk $(FLOW_ROOT)/flow/figeac_bf/figeac_bf.sdc

# a stage reruns when the content of its inputs changes: each .hash file is rewritten only when
# the hash of its inputs (files, file lists and upstream hashes) differs, so make sees a new date
# only then
define hash_inputs
@mkdir -p $(@D)
@set -o pipefail; { echo '$(strip $(2))'; cat $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# the route stage of a level in steps, each with a stamp of its own, so that make resumes a stopped
# run at the first step that did not finish and never reruns one that did: clock tree, global
# route (with its repairs and antenna diodes), detailed route and fill cells, then density fill,
# final report and GDS. A step's stamp is newer than the stage's hash and the step before it only
# once the step has finished; a changed hash reruns every step. $(1) level, $(2) its ORFS call.
define route_steps
$$(FLOW_STAMPS)/$(1)-route-cts: $$(FLOW_STAMPS)/$(1)-route.hash $$(FLOW_STAMPS)/$(1)-place
	$(2) do-cts
	touch $$@

$$(FLOW_STAMPS)/$(1)-route-grt: $$(FLOW_STAMPS)/$(1)-route-cts
	$(2) do-5_1_grt
	touch $$@

$$(FLOW_STAMPS)/$(1)-route-drt: $$(FLOW_STAMPS)/$(1)-route-grt
	$(2) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $$@

$$(FLOW_STAMPS)/$(1)-route: $$(FLOW_STAMPS)/$(1)-route-drt
	$(2) do-finish do-gds
	touch $$@
endef

.PHONY: flow-force bf_slice-route bf_slice-synth bf_slice-floorplan bf_slice-place bf_slice-views \
  figeac_bf-synth figeac_bf-floorplan figeac_bf-place figeac_bf-grt figeac_bf-route bf_slice-eco figeac_bf-eco \
  ci-flow ci-flow-bad check-floorplan check-floorplan-bf_slice check-floorplan-figeac_bf check-floorplan-bad \
  bf_slice-early figeac_bf-early
flow-force:

# bf_slice

$(FLOW_STAMPS)/bf_slice-synth.hash: flow-force
	$(call hash_inputs,$(SLICE_RTL) $(SLICE_SETUP),$(SLICE_RTL))

$(FLOW_STAMPS)/bf_slice-synth: $(FLOW_STAMPS)/bf_slice-synth.hash
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth
	touch $@

$(FLOW_STAMPS)/bf_slice-floorplan.hash: $(FLOW_STAMPS)/bf_slice-synth.hash flow-force
	$(call hash_inputs,$< $(SLICE_SETUP) $(COMMON_TCL) $(addprefix $(FLOW_ROOT)/flow/bf_slice/,floorplan.tcl pdn.tcl),$(SLICE_WIDTH) $(SLICE_HEIGHT))

$(FLOW_STAMPS)/bf_slice-floorplan: $(FLOW_STAMPS)/bf_slice-floorplan.hash $(FLOW_STAMPS)/bf_slice-synth
	$(SLICE_ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/bf_slice-place.hash: $(FLOW_STAMPS)/bf_slice-floorplan.hash flow-force
	$(call hash_inputs,$< $(addprefix $(FLOW_ROOT)/flow/common/,scan_stitch.tcl place_repair.tcl via_rc.tcl))

$(FLOW_STAMPS)/bf_slice-place: $(FLOW_STAMPS)/bf_slice-place.hash $(FLOW_STAMPS)/bf_slice-floorplan
	$(SLICE_ORFS) do-place
	touch $@

# clock tree (early SRAM taps and the fanout split of post_cts.tcl), antenna diodes at the SRAMs'
# edges, routing and GDS of the slice
$(FLOW_STAMPS)/bf_slice-route.hash: $(FLOW_STAMPS)/bf_slice-place.hash flow-force
	$(call hash_inputs,$< $(addprefix $(FLOW_ROOT)/flow/common/,pre_cts.tcl clock_taps.tcl post_cts.tcl pre_grt.tcl \
	  post_grt.tcl via_rc.tcl block_antennas.tcl antenna_margin.tcl))

$(eval $(call route_steps,bf_slice,$(SLICE_ORFS)))

# timing ECO of a routed level (eco.tcl) on sign-off's own extraction of it, as the flow variant eco,
# whose final report and GDS are the level's results, in three steps with stamps as the route stage's
# (extraction, the ECO edit and its routing, final report and GDS); $(1) level, $(2) its ORFS call, $(3) the files
# of the level's own ECO work that eco.tcl sources (ECO_CLOCK_TCL in its configuration)
define eco_stage
$$(FLOW_STAMPS)/$(1)-eco.hash: $$(FLOW_STAMPS)/$(1)-route.hash flow-force
	$$(call hash_inputs,$$< $$(addprefix $$(FLOW_ROOT)/flow/common/,eco.tcl clock_taps.tcl via_rc.tcl \
	  antenna_margin.tcl) $(3))

$$(FLOW_STAMPS)/$(1)-eco-extract: $$(FLOW_STAMPS)/$(1)-eco.hash $$(FLOW_STAMPS)/$(1)-route
	signoff run signoff/$(1).toml --only parasitics -D routed=base --out $$(FLOW_BUILD)/eco_extraction/$(1)
	touch $$@

$$(FLOW_STAMPS)/$(1)-eco-edit: $$(FLOW_STAMPS)/$(1)-eco-extract
	mkdir -p $$(FLOW_RESULTS)/$(1)/eco
	$(2) FLOW_VARIANT=eco run RUN_SCRIPT=$$(FLOW_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$$(FLOW_RESULTS)/$(1)/base/6_final.odb ECO_SPEF_DIR=$$(FLOW_BUILD)/eco_extraction/$(1)/parasitics
	touch $$@

$$(FLOW_STAMPS)/$(1)-eco: $$(FLOW_STAMPS)/$(1)-eco-edit
	$(2) FLOW_VARIANT=eco do-6_report do-gds
	touch $$@

$(1)-eco: $$(FLOW_STAMPS)/$(1)-eco
endef

$(eval $(call eco_stage,bf_slice,$(SLICE_ORFS)))

# timing views and abstract of the slice for the top, one corner a session, so that no view takes
# another corner's clock-to-output: from the routed slice and its extraction (SLICE_VIEW_SOURCE =
# routed, the default), or from the placed slice where the slice is not routed (placed, in CI)
SLICE_VIEW_SOURCE ?= routed
ifeq ($(SLICE_VIEW_SOURCE),placed)
SLICE_VIEW_STAGE = place
SLICE_VIEW_DB = 3_place
SLICE_VIEW_VARIANT = base
else
SLICE_VIEW_STAGE = eco
SLICE_VIEW_DB = 6_final
SLICE_VIEW_VARIANT = eco
endif

$(FLOW_STAMPS)/bf_slice-views.hash: $(FLOW_STAMPS)/bf_slice-$(SLICE_VIEW_STAGE).hash flow-force
	$(call hash_inputs,$< $(addprefix $(FLOW_ROOT)/flow/common/,abstract.tcl lef_antennas.tcl),$(SLICE_VIEW_SOURCE))

# the routed slice's views read sign-off's extraction of the final slice, one corner a session:
# maximum RC at slow, minimum at fast, as sign-off and the flat timing see the slice
$(FLOW_STAMPS)/bf_slice-views: $(FLOW_STAMPS)/bf_slice-views.hash $(FLOW_STAMPS)/bf_slice-$(SLICE_VIEW_STAGE)
ifneq ($(SLICE_VIEW_SOURCE),placed)
	signoff run signoff/bf_slice.toml --only parasitics --out $(FLOW_BUILD)/views_extraction
endif
	for corner in slow fast typ; do \
	  $(SLICE_ORFS) FLOW_VARIANT=$(SLICE_VIEW_VARIANT) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner ABSTRACT_SPEF_DIR=$(FLOW_BUILD)/views_extraction/parasitics \
	    CORNERS=$$corner ABSTRACT_DIR=$(FLOW_BUILD)/views ABSTRACT_SOURCE=$(SLICE_VIEW_DB) || exit 1; \
	done
	touch $@

bf_slice-route: $(FLOW_STAMPS)/bf_slice-route
bf_slice-synth: $(FLOW_STAMPS)/bf_slice-synth
bf_slice-floorplan: $(FLOW_STAMPS)/bf_slice-floorplan
bf_slice-place: $(FLOW_STAMPS)/bf_slice-place
bf_slice-views: $(FLOW_STAMPS)/bf_slice-views

# figeac_bf, on the timing views and abstract of the slice

$(FLOW_STAMPS)/figeac_bf-synth.hash: $(FLOW_STAMPS)/bf_slice-views.hash flow-force
	$(call hash_inputs,$< $(TOP_RTL) $(TOP_SETUP),$(TOP_RTL))

$(FLOW_STAMPS)/figeac_bf-synth: $(FLOW_STAMPS)/figeac_bf-synth.hash $(FLOW_STAMPS)/bf_slice-views
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	touch $@

$(FLOW_STAMPS)/figeac_bf-floorplan.hash: $(FLOW_STAMPS)/figeac_bf-synth.hash flow-force
	$(call hash_inputs,$< $(TOP_SETUP) $(COMMON_TCL) \
	  $(addprefix $(FLOW_ROOT)/flow/figeac_bf/,floorplan.tcl keepouts.tcl pdn.tcl),$(TOP_WIDTH) $(TOP_HEIGHT))

$(FLOW_STAMPS)/figeac_bf-floorplan: $(FLOW_STAMPS)/figeac_bf-floorplan.hash $(FLOW_STAMPS)/figeac_bf-synth
	$(TOP_ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/figeac_bf-place.hash: $(FLOW_STAMPS)/figeac_bf-floorplan.hash flow-force
	$(call hash_inputs,$< $(addprefix $(FLOW_ROOT)/flow/common/,scan_stitch.tcl place_repair.tcl via_rc.tcl) \
	  $(FLOW_ROOT)/flow/figeac_bf/global_place.tcl)

$(FLOW_STAMPS)/figeac_bf-place: $(FLOW_STAMPS)/figeac_bf-place.hash $(FLOW_STAMPS)/figeac_bf-floorplan
	$(TOP_ORFS) do-place
	touch $@

$(FLOW_STAMPS)/figeac_bf-grt.hash: $(FLOW_STAMPS)/figeac_bf-place.hash flow-force
	$(call hash_inputs,$< $(FLOW_ROOT)/flow/common/route_placed.tcl)

$(FLOW_STAMPS)/figeac_bf-grt: $(FLOW_STAMPS)/figeac_bf-grt.hash $(FLOW_STAMPS)/figeac_bf-place
	$(TOP_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/route_placed.tcl RUN_LOG_NAME_STEM=3_grt
	touch $@

# clock tree (slice chains, early frame_buf tap), antenna diodes at the edges of the slices and
# SRAMs, routing and GDS of the top
$(FLOW_STAMPS)/figeac_bf-route.hash: $(FLOW_STAMPS)/figeac_bf-place.hash flow-force
	$(call hash_inputs,$< $(addprefix $(FLOW_ROOT)/flow/common/,pre_cts.tcl clock_taps.tcl clock_balance.tcl \
	  post_cts.tcl pre_grt.tcl post_grt.tcl via_rc.tcl block_antennas.tcl antenna_margin.tcl))

$(eval $(call route_steps,figeac_bf,$(TOP_ORFS)))

figeac_bf-route: $(FLOW_STAMPS)/figeac_bf-route
$(eval $(call eco_stage,figeac_bf,$(TOP_ORFS),$(FLOW_ROOT)/flow/figeac_bf/clock_eco.tcl $(FLOW_ROOT)/flow/common/clock_balance.tcl \
  $(FLOW_ROOT)/flow/common/eco_parasitics.tcl $(FLOW_ROOT)/flow/common/spef_merge.py))
# the top's ECO ends with a step of its own for antenna faults that the ECO's repair leaves
# (eco_antenna.tcl), on the ECO variant's routed database, ahead of its final report and GDS
$(FLOW_STAMPS)/figeac_bf-eco-antenna.hash: $(FLOW_STAMPS)/figeac_bf-eco.hash flow-force
	$(call hash_inputs,$< $(FLOW_ROOT)/flow/common/eco_antenna.tcl)

$(FLOW_STAMPS)/figeac_bf-eco-antenna: $(FLOW_STAMPS)/figeac_bf-eco-antenna.hash $(FLOW_STAMPS)/figeac_bf-eco-edit
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_antenna.tcl RUN_LOG_NAME_STEM=6_0_eco_antenna
	touch $@

$(FLOW_STAMPS)/figeac_bf-eco: $(FLOW_STAMPS)/figeac_bf-eco-antenna

figeac_bf-synth: $(FLOW_STAMPS)/figeac_bf-synth
figeac_bf-floorplan: $(FLOW_STAMPS)/figeac_bf-floorplan
figeac_bf-place: $(FLOW_STAMPS)/figeac_bf-place
figeac_bf-grt: $(FLOW_STAMPS)/figeac_bf-grt

# checks

ci-flow: bf_slice-place
	$(SLICE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	$(SLICE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

check-floorplan-bf_slice: bf_slice-place
	$(SLICE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

check-floorplan-figeac_bf: figeac_bf-place
	$(TOP_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

check-floorplan: check-floorplan-bf_slice check-floorplan-figeac_bf

# the CI checks on the placed slice with constraints that name a missing port must fail on them
ci-flow-bad: bf_slice-place
	@if $(SLICE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_bad \
	    FLOW_SDC=$(FLOW_ROOT)/tests/cases/ci_checks/unmatched_port.sdc > $(FLOW_BUILD)/ci_checks_bad.log 2>&1; then \
	  echo "ci checks passed constraints that name a missing port"; exit 1; \
	fi
	@grep -q "FAIL sdc" $(FLOW_BUILD)/ci_checks_bad.log || { echo "ci checks failed for another reason"; exit 1; }
	@echo "ci checks fail on the missing port, as they must"

# the same check on the placed slice with a wrong routing setting must fail, and on that setting
check-floorplan-bad: bf_slice-place
	@if $(SLICE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	    $$(cat $(FLOW_ROOT)/tests/cases/check_floorplan/slice_top_layer.args) > $(FLOW_BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a wrong setting"; exit 1; \
	fi
	@grep -q "FAIL routing" $(FLOW_BUILD)/check_floorplan_bad.log || { echo "check_floorplan failed for another reason"; exit 1; }
	@echo "check_floorplan fails on the wrong setting, as it must"

bf_slice-early: bf_slice-place
	signoff run signoff/bf_slice.toml --early $(FLOW_RESULTS)/bf_slice/base/3_place.odb

figeac_bf-early: figeac_bf-place
	signoff run signoff/figeac_bf.toml --early $(FLOW_RESULTS)/figeac_bf/base/3_place.odb
