# views of both levels for chip integration, in build/handoff; each view is made again only when
# the content of its inputs (results, sign-off's outputs, scripts) changes
HANDOFF := $(FLOW_ROOT)/build/handoff
HANDOFF_STAMPS := $(HANDOFF)/stamps
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_SIGNOFF := $(FLOW_ROOT)/build/signoff
HANDOFF_VIEWS ?= $(FLOW_BUILD)/views
HANDOFF_SCRIPTS := $(FLOW_ROOT)/scripts/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_SPEF = $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(if $(filter slow,$(2)),slow_1p08V_125C,fast_1p32V_m40C).spef

HANDOFF_SLICE_FILES := $(addprefix $(HANDOFF)/bf_slice/bf_slice,.gds .lef .v .pg.v _budgets.txt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF)/figeac_bf/figeac_bf,.gds .lef .v .pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff handoff-files handoff-inputs handoff-bad integration-tables

# the final stages first, then the views; sign-off's run is not started here, because it takes hours:
# its outputs must exist and be of the same databases (handoff-inputs)
handoff: bf_slice-eco figeac_bf-eco bf_slice-views
	$(MAKE) --no-print-directory handoff-files

handoff-files: $(HANDOFF_SLICE_FILES) $(HANDOFF_TOP_FILES)
	cd $(HANDOFF) && sha256sum bf_slice/* figeac_bf/* > MANIFEST
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST) files in $(HANDOFF)"

handoff-inputs:
	python3 $(HANDOFF_SCRIPTS)/check_inputs.py --report $(HANDOFF_SIGNOFF)/bf_slice/report.json \
	  --report $(HANDOFF_SIGNOFF)/figeac_bf/report.json \
	  $(foreach level,bf_slice figeac_bf,$(FLOW_RESULTS)/$(level)/eco/6_final.odb $(FLOW_RESULTS)/$(level)/eco/6_final.gds \
	    $(HANDOFF_SIGNOFF)/$(level)/layout/final.v $(HANDOFF_SIGNOFF)/$(level)/layout/final.odb \
	    $(call HANDOFF_SPEF,$(level),slow) $(call HANDOFF_SPEF,$(level),fast)) \
	  $(HANDOFF_VIEWS)/bf_slice.lef $(HANDOFF_VIEWS)/bf_slice_slow.lib $(HANDOFF_VIEWS)/bf_slice_fast.lib

# $(1) output, $(2) input files, $(3) further words to hash; inputs go through check_inputs.py
# first, so that a missing one is named before anything is hashed
define handoff_hash
$(HANDOFF_STAMPS)/$(notdir $(1)).hash: flow-force | handoff-inputs
	@python3 $(HANDOFF_SCRIPTS)/check_inputs.py $(2)
	$$(call hash_inputs,$(2),$(3))
endef

# $(1) level, $(2) corner
define handoff_spef
$(eval $(call handoff_hash,$(HANDOFF)/$(1)/$(1)_$(2).spef,$(call HANDOFF_SPEF,$(1),$(2))))
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(HANDOFF_STAMPS)/$(1)_$(2).spef.hash
	mkdir -p $$(@D)
	cp $(call HANDOFF_SPEF,$(1),$(2)) $$@
endef

# the constraints of one mode as read on the final layout at the slow corner; $(1) level, $(2) its
# ORFS call, $(3) mode
define handoff_sdc
$(eval $(call handoff_hash,$(HANDOFF)/$(1)/$(1)_$(3).sdc,$(HANDOFF_SIGNOFF)/$(1)/layout/final.odb \
  $(call HANDOFF_SPEF,$(1),slow) $(FLOW_ROOT)/flow/$(1)/$(1).sdc /opt/signoff/sdc.tcl $(HANDOFF_SCRIPTS)/constraints.tcl))
$(HANDOFF)/$(1)/$(1)_$(3).sdc: $(HANDOFF_STAMPS)/$(1)_$(3).sdc.hash
	$(2) FLOW_VARIANT=eco run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/constraints.tcl RUN_LOG_NAME_STEM=handoff_sdc_$(3) \
	  CORNERS=slow HANDOFF_ODB=$(HANDOFF_SIGNOFF)/$(1)/layout/final.odb HANDOFF_SPEF=$(call HANDOFF_SPEF,$(1),slow) \
	  HANDOFF_MODE=$(3) HANDOFF_SDC=$$@.new
	mv $$@.new $$@
endef

# $(1) level, $(2) its ORFS call
define handoff_level
$(eval $(call handoff_hash,$(HANDOFF)/$(1)/$(1).gds,$(FLOW_RESULTS)/$(1)/eco/6_final.gds \
  $(if $(filter figeac_bf,$(1)),$(FLOW_RESULTS)/bf_slice/eco/6_final.gds) $(HANDOFF_SCRIPTS)/gds_merged.py))
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_STAMPS)/$(1).gds.hash
	mkdir -p $$(@D)
	$$$${PYTHON_EXE:?PYTHON_EXE is not set} $(HANDOFF_SCRIPTS)/gds_merged.py $(FLOW_RESULTS)/$(1)/eco/6_final.gds --top $(1) \
	  $(if $(filter figeac_bf,$(1)),--block bf_slice=$(FLOW_RESULTS)/bf_slice/eco/6_final.gds --instances 4)
	cp $(FLOW_RESULTS)/$(1)/eco/6_final.gds $$@.new
	mv $$@.new $$@

$(eval $(call handoff_hash,$(HANDOFF)/$(1)/$(1).v,$(HANDOFF_SIGNOFF)/$(1)/layout/final.v))
$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_STAMPS)/$(1).v.hash
	mkdir -p $$(@D)
	cp $(HANDOFF_SIGNOFF)/$(1)/layout/final.v $$@

$(eval $(call handoff_hash,$(HANDOFF)/$(1)/$(1).pg.v,$(HANDOFF_SIGNOFF)/$(1)/layout/final.odb \
  $(HANDOFF_SCRIPTS)/supply_netlist.tcl))
$(HANDOFF)/$(1)/$(1).pg.v: $(HANDOFF_STAMPS)/$(1).pg.v.hash
	$(2) FLOW_VARIANT=eco run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/supply_netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist \
	  HANDOFF_ODB=$(HANDOFF_SIGNOFF)/$(1)/layout/final.odb HANDOFF_NETLIST=$$@.new
	mv $$@.new $$@

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(1),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(1),$(2),$(mode))))
endef

$(eval $(call handoff_level,bf_slice,$(SLICE_ORFS)))
$(eval $(call handoff_level,figeac_bf,$(TOP_ORFS)))

# bf_slice: the views that the top was built on, each checked before it is copied

$(eval $(call handoff_hash,$(HANDOFF)/bf_slice/bf_slice.lef,$(HANDOFF_VIEWS)/bf_slice.lef \
  $(HANDOFF_SIGNOFF)/bf_slice/layout/final.v $(HANDOFF_SCRIPTS)/lef_antenna.py))
$(HANDOFF)/bf_slice/bf_slice.lef: $(HANDOFF_STAMPS)/bf_slice.lef.hash
	mkdir -p $(@D)
	python3 $(HANDOFF_SCRIPTS)/lef_antenna.py $(HANDOFF_VIEWS)/bf_slice.lef $(HANDOFF_SIGNOFF)/bf_slice/layout/final.v --top bf_slice
	cp $(HANDOFF_VIEWS)/bf_slice.lef $@

define handoff_slice_lib
$(eval $(call handoff_hash,$(HANDOFF)/bf_slice/bf_slice_$(1).lib,$(HANDOFF_VIEWS)/bf_slice_$(1).lib))
$(HANDOFF)/bf_slice/bf_slice_$(1).lib: $(HANDOFF_STAMPS)/bf_slice_$(1).lib.hash
	mkdir -p $$(@D)
	grep -q '^library (bf_slice_$(1))' $(HANDOFF_VIEWS)/bf_slice_$(1).lib || \
	  { echo "handoff: $(HANDOFF_VIEWS)/bf_slice_$(1).lib is not the $(1) view"; exit 1; }
	cp $(HANDOFF_VIEWS)/bf_slice_$(1).lib $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_slice_lib,$(corner))))

$(eval $(call handoff_hash,$(HANDOFF)/bf_slice/bf_slice_budgets.txt,$(HANDOFF)/bf_slice/bf_slice_func.sdc \
  $(HANDOFF_SCRIPTS)/budgets.py))
$(HANDOFF_STAMPS)/bf_slice_budgets.txt.hash: $(HANDOFF)/bf_slice/bf_slice_func.sdc
$(HANDOFF)/bf_slice/bf_slice_budgets.txt: $(HANDOFF_STAMPS)/bf_slice_budgets.txt.hash
	python3 $(HANDOFF_SCRIPTS)/budgets.py $(HANDOFF)/bf_slice/bf_slice_func.sdc > $@.new
	mv $@.new $@

# figeac_bf: its own abstract and timing views

$(eval $(call handoff_hash,$(HANDOFF)/figeac_bf/figeac_bf.lef,$(FLOW_RESULTS)/figeac_bf/eco/6_final.odb \
  $(HANDOFF_VIEWS)/bf_slice.lef $(HANDOFF_SIGNOFF)/figeac_bf/layout/final.v $(HANDOFF_SCRIPTS)/abstract.tcl \
  $(FLOW_ROOT)/flow/common/lef_antennas.tcl \
  $(HANDOFF_SCRIPTS)/lef_antenna.py))
$(HANDOFF)/figeac_bf/figeac_bf.lef: $(HANDOFF_STAMPS)/figeac_bf.lef.hash
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=handoff_abstract \
	  HANDOFF_ODB=$(FLOW_RESULTS)/figeac_bf/eco/6_final.odb HANDOFF_LEF=$@.new HANDOFF_SUPPLY_LAYER=TopMetal2
	python3 $(HANDOFF_SCRIPTS)/lef_antenna.py $@.new $(HANDOFF_SIGNOFF)/figeac_bf/layout/final.v --top figeac_bf
	mv $@.new $@

# one corner a session: with several corners loaded, the fast view gets the slow delays
define handoff_top_lib
$(eval $(call handoff_hash,$(HANDOFF)/figeac_bf/figeac_bf_$(1).lib,$(HANDOFF_SIGNOFF)/figeac_bf/layout/final.odb \
  $(call HANDOFF_SPEF,figeac_bf,$(1)) $(HANDOFF_VIEWS)/bf_slice_$(1).lib $(FLOW_ROOT)/flow/figeac_bf/figeac_bf.sdc \
  /opt/signoff/sdc.tcl $(HANDOFF_SCRIPTS)/timing_view.tcl))
$(HANDOFF)/figeac_bf/figeac_bf_$(1).lib: $(HANDOFF_STAMPS)/figeac_bf_$(1).lib.hash
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/timing_view.tcl RUN_LOG_NAME_STEM=handoff_view_$(1) \
	  CORNERS=$(1) HANDOFF_ODB=$(HANDOFF_SIGNOFF)/figeac_bf/layout/final.odb \
	  HANDOFF_SPEF=$(call HANDOFF_SPEF,figeac_bf,$(1)) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_LIB=$$@.new
	mv $$@.new $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_lib,$(corner))))

# the slice abstract's antenna check on a LEF that lacks ANTENNAGATEAREA on one input
handoff-bad:
	$(call expect_failure,python3 $(HANDOFF_SCRIPTS)/lef_antenna.py tests/cases/handoff/slice_without_antenna.lef \
	  tests/cases/handoff/slice_ports.v --top bf_slice,handoff_bad,FAIL .*input bin_valid has no ANTENNAGATEAREA)

# tables of doc/integration.rst, from the hand-off views, sign-off's reports and two flat sta runs
# (clock latency and the clock report) on sign-off's extraction of both levels
HANDOFF_FLAT := MODES=func CORNERS="$(HANDOFF_CORNERS)" \
  TOP_SPEF_SLOW=$(call HANDOFF_SPEF,figeac_bf,slow) TOP_SPEF_FAST=$(call HANDOFF_SPEF,figeac_bf,fast) \
  SLICE_SPEF_SLOW=$(call HANDOFF_SPEF,bf_slice,slow) SLICE_SPEF_FAST=$(call HANDOFF_SPEF,bf_slice,fast)
HANDOFF_FLAT_INPUTS := $(HANDOFF_SIGNOFF)/figeac_bf/layout/final.v $(HANDOFF_SIGNOFF)/bf_slice/layout/final.v \
  $(foreach level,bf_slice figeac_bf,$(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_SPEF,$(level),$(corner)))) \
  $(FLOW_ROOT)/flow/figeac_bf/figeac_bf.sdc $(FLOW_ROOT)/scripts/flat_design.tcl

$(eval $(call handoff_hash,$(HANDOFF_WORK)/clock_latency.txt,$(HANDOFF_FLAT_INPUTS) $(HANDOFF_SCRIPTS)/clock_latency.tcl))
$(HANDOFF_WORK)/clock_latency.txt: $(HANDOFF_STAMPS)/clock_latency.txt.hash
	mkdir -p $(@D)
	$(HANDOFF_FLAT) FLAT_WORK=$(HANDOFF_WORK)/clock_latency sta -no_init -no_splash -exit \
	  $(HANDOFF_SCRIPTS)/clock_latency.tcl > $@.new
	mv $@.new $@

$(eval $(call handoff_hash,$(HANDOFF_WORK)/clock_report.txt,$(HANDOFF_FLAT_INPUTS) $(FLOW_ROOT)/scripts/clock_report.tcl))
$(HANDOFF_WORK)/clock_report.txt: $(HANDOFF_STAMPS)/clock_report.txt.hash
	mkdir -p $(@D)
	$(HANDOFF_FLAT) FLAT_WORK=$(HANDOFF_WORK)/clock_report sta -no_init -no_splash -exit \
	  $(FLOW_ROOT)/scripts/clock_report.tcl > $@.new
	mv $@.new $@

integration-tables: $(HANDOFF)/figeac_bf/figeac_bf.lef $(HANDOFF)/bf_slice/bf_slice_func.sdc \
    $(HANDOFF)/figeac_bf/figeac_bf.v $(HANDOFF)/bf_slice/bf_slice.v \
    $(HANDOFF_WORK)/clock_latency.txt $(HANDOFF_WORK)/clock_report.txt
	python3 $(HANDOFF_SCRIPTS)/integration_tables.py --lef $(HANDOFF)/figeac_bf/figeac_bf.lef \
	  --slice-sdc $(HANDOFF)/bf_slice/bf_slice_func.sdc --latency $(HANDOFF_WORK)/clock_latency.txt \
	  --clock-report $(HANDOFF_WORK)/clock_report.txt --slice-report $(HANDOFF_SIGNOFF)/bf_slice/report.json \
	  --top-report $(HANDOFF_SIGNOFF)/figeac_bf/report.json --top-netlist $(HANDOFF)/figeac_bf/figeac_bf.v \
	  --slice-netlist $(HANDOFF)/bf_slice/bf_slice.v --out $(FLOW_ROOT)/doc/generated
