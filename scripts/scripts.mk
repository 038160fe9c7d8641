# the project's own sign-off scripts; each NAME-bad target feeds its script a bad input from
# tests/cases and passes only when the script fails on it for the expected reason
SCRIPTS_RESULTS ?= build/flow/results/ihp-sg13g2
SLICE_FINAL ?= $(SCRIPTS_RESULTS)/bf_slice/eco/6_final.v
TOP_FINAL ?= $(SCRIPTS_RESULTS)/figeac_bf/eco/6_final.v
TOP_GDS ?= $(SCRIPTS_RESULTS)/figeac_bf/eco/6_final.gds
SCRIPTS_BUILD := build/scripts
# flat timing and the clock report read the netlists that sign-off exports from the final databases,
# which keep the antenna diodes that 6_final.v leaves out (flat_design.tcl)
FLAT_TOP_NETLIST ?= build/signoff/figeac_bf/layout/final.v
FLAT_SLICE_NETLIST ?= build/signoff/bf_slice/layout/final.v
STA_RUN := TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) sta -no_init -no_splash -exit

# $(1) command, $(2) log name, $(3) text the failure must show
define expect_failure
	@mkdir -p $(SCRIPTS_BUILD)
	@if $(1) > $(SCRIPTS_BUILD)/$(2).log 2>&1; then \
	  cat $(SCRIPTS_BUILD)/$(2).log; echo "$(2): the check passed a bad input"; exit 1; \
	fi
	@grep -q "$(3)" $(SCRIPTS_BUILD)/$(2).log || { \
	  cat $(SCRIPTS_BUILD)/$(2).log; echo "$(2): the check failed for another reason"; exit 1; }
	@echo "$(2): the check fails on the bad input, as it must"
endef

SLICE_REPORT ?= build/signoff/bf_slice/report.json
TOP_REPORT ?= build/signoff/figeac_bf/report.json

.PHONY: report-figures report-figures-bad fourstate fourstate-rtl fourstate-netlist fourstate-bad scan-shift scan-shift-bad \
  flat-timing flat-timing-bad clock-report clock-report-bad tm2-spacing tm2-spacing-bad power-sources \
  power-sources-bad power-tally power-tally-bad cdc-resets cdc-resets-bad status-strobes status-strobes-bad own-checks \
  spef-merge-test spef-merge-bad

# four-state reset check
fourstate: fourstate-rtl fourstate-netlist

fourstate-rtl:
	scripts/fourstate_sim --top bf_slice
	scripts/fourstate_sim --top figeac_bf

fourstate-netlist:
	scripts/fourstate_sim --top bf_slice --netlist $(SLICE_FINAL)
	scripts/fourstate_sim --top figeac_bf --netlist $(TOP_FINAL) --netlist $(SLICE_FINAL)

fourstate-bad:
	$(call expect_failure,scripts/fourstate_sim --top bf_slice --netlist tests/cases/fourstate_sim/unreset_slice.v,fourstate_bad,X or Z after reset)

# a reset of one domain alone in every phase of a crossing's transfer
cdc-resets:
	scripts/cdc_resets

cdc-resets-bad:
	$(call expect_failure,scripts/cdc_resets --cdc tests/cases/cdc_resets/cdc_reload.sv --side status --work $(SCRIPTS_BUILD)/cdc_resets/bad_status,cdc_resets_bad_status,status_hold_still)
	$(call expect_failure,scripts/cdc_resets --cdc tests/cases/cdc_resets/cdc_reload.sv --side config --work $(SCRIPTS_BUILD)/cdc_resets/bad_config,cdc_resets_bad_config,config_hold_still)

# byte strobes of STATUS writes at the top's ports; the bad inputs are apb_regs with the strobes of the two
# STATUS bytes exchanged, one line at a time, made from rtl/top/apb_regs.sv by sed
STROBE_WORK := $(SCRIPTS_BUILD)/status_strobes
status-strobes:
	scripts/status_strobes

# the ECO's parasitics merge (flow/common/spef_merge.py) on its cases, and on an estimate cut off
# inside a net, which it must refuse
spef-merge-test:
	scripts/spef_merge_test

spef-merge-bad:
	$(call expect_failure,python3 flow/common/spef_merge.py tests/cases/spef_merge/extracted.spef tests/cases/spef_merge/truncated.spef $(SCRIPTS_BUILD)/spef_merge_truncated.spef,spef_merge_bad,net without \*END)

status-strobes-bad:
	@mkdir -p $(STROBE_WORK)
	sed 's/^\(  assign status_clear\[3:0\] = .*\)pstrb\[0\]/\1pstrb[1]/' rtl/top/apb_regs.sv > $(STROBE_WORK)/apb_regs_low.sv
	sed 's/^\(  assign status_clear\[6:4\] = .*\)pstrb\[1\]/\1pstrb[0]/' rtl/top/apb_regs.sv > $(STROBE_WORK)/apb_regs_high.sv
	@for side in low high; do \
	  test "$$(diff rtl/top/apb_regs.sv $(STROBE_WORK)/apb_regs_$$side.sv | grep -c '^>')" = 1 || { \
	    echo "status-strobes-bad: the $$side byte's strobe was not exchanged in one line of rtl/top/apb_regs.sv"; exit 1; }; \
	done
	$(call expect_failure,scripts/status_strobes --apb-regs $(STROBE_WORK)/apb_regs_low.sv --work $(STROBE_WORK)/bad_low,status_strobes_bad_low,byte 0 (STFT_FRAMING): STATUS .* a bit cleared without its byte's strobe)
	$(call expect_failure,scripts/status_strobes --apb-regs $(STROBE_WORK)/apb_regs_high.sv --work $(STROBE_WORK)/bad_high,status_strobes_bad_high,byte 1 (slice flags): STATUS .* a bit cleared without its byte's strobe)

# scan shift through every chain
scan-shift:
	scripts/scan_shift --top bf_slice $(SLICE_FINAL)
	scripts/scan_shift --top figeac_bf $(TOP_FINAL) $(SLICE_FINAL)

scan-shift-bad:
	$(call expect_failure,scripts/scan_shift --top bf_slice tests/cases/scan_shift/gate_without_test_enable.v --work $(SCRIPTS_BUILD)/scan_shift/bad,scan_shift_bad,did not arrive at every scan_out)

# flat timing and clock tree over both levels
flat-timing:
	$(STA_RUN) scripts/flat_timing.tcl

flat-timing-bad:
	$(call expect_failure,MODES=func CORNERS=slow FLAT_WORK=$(SCRIPTS_BUILD)/flat_timing_bad SLICE_SPEF_SLOW=tests/cases/flat_timing/clock_net_only.spef $(STA_RUN) scripts/flat_timing.tcl,flat_timing_bad,unannotated and)

clock-report:
	$(STA_RUN) scripts/clock_report.tcl

clock-report-bad:
	$(call expect_failure,MODES=func CORNERS=slow FLAT_WORK=$(SCRIPTS_BUILD)/clock_report_bad CLOCK_LIMITS="$$(cat tests/cases/clock_report/tight.limits)" $(STA_RUN) scripts/clock_report.tcl,clock_report_bad,FAIL .*u_slice0 skew over)

# TM2.bR on the top's layout
tm2-spacing:
	$${PYTHON_EXE:?PYTHON_EXE is not set} scripts/tm2_spacing.py $(TOP_GDS)

tm2-spacing-bad:
	@mkdir -p $(SCRIPTS_BUILD)
	$${PYTHON_EXE:?PYTHON_EXE is not set} scripts/tm2_spacing.py --write-gds tests/cases/tm2_spacing/good.txt $(SCRIPTS_BUILD)/tm2_good.gds
	$${PYTHON_EXE} scripts/tm2_spacing.py --write-gds tests/cases/tm2_spacing/bad.txt $(SCRIPTS_BUILD)/tm2_bad.gds
	$${PYTHON_EXE} scripts/tm2_spacing.py $(SCRIPTS_BUILD)/tm2_good.gds
	$(call expect_failure,$${PYTHON_EXE} scripts/tm2_spacing.py $(SCRIPTS_BUILD)/tm2_bad.gds,tm2_spacing_bad,3 TM2.bR violations)

# strict antenna check of both levels' final GDS (scripts/antenna_strict.py): the kit's antenna deck with a
# driver or diode counted only from the metal that joins it, over the wires and gates inside the SRAMs and
# slices; the bad input is one gate on a long Metal2 wire without a diode, the good one the same with a diode
SLICE_GDS ?= $(SCRIPTS_RESULTS)/bf_slice/eco/6_final.gds
ANTENNA_THREADS ?= 4
ANTENNA_WORK := $(SCRIPTS_BUILD)/antenna_strict
.PHONY: antenna-strict antenna-strict-bf_slice antenna-strict-figeac_bf antenna-strict-bad
antenna-strict: antenna-strict-bf_slice antenna-strict-figeac_bf

antenna-strict-bf_slice:
	python3 scripts/antenna_strict.py check $(SLICE_GDS) bf_slice --work $(ANTENNA_WORK)/bf_slice --threads $(ANTENNA_THREADS)

antenna-strict-figeac_bf:
	python3 scripts/antenna_strict.py check $(TOP_GDS) figeac_bf --work $(ANTENNA_WORK)/figeac_bf --threads $(ANTENNA_THREADS)

antenna-strict-bad:
	@mkdir -p $(ANTENNA_WORK)
	$${PYTHON_EXE:-python3} scripts/antenna_strict.py write-case tests/cases/antenna_strict/diode_wire.txt $(ANTENNA_WORK)/diode_wire.gds
	$${PYTHON_EXE:-python3} scripts/antenna_strict.py write-case tests/cases/antenna_strict/bare_wire.txt $(ANTENNA_WORK)/bare_wire.gds
	python3 scripts/antenna_strict.py check $(ANTENNA_WORK)/diode_wire.gds antenna_case --work $(ANTENNA_WORK)/diode_wire --threads 1
	$(call expect_failure,python3 scripts/antenna_strict.py check $(ANTENNA_WORK)/bare_wire.gds antenna_case --work $(ANTENNA_WORK)/bare_wire --threads 1,antenna_strict_bad,Ant.b_Metal2: 2 markers, worst sum_m1_m2 331)

# feed points of the top's supply for sign-off's IR check: the committed signoff/figeac_bf.sources.toml
# must be what scripts/power_sources.tcl finds in the routed top; the routed top without its special
# wires (tests/cases/power_sources/strip_straps.tcl), a database without straps, must fail
POWER_SOURCES := signoff/figeac_bf.sources.toml
POWER_RUN := openroad -exit -no_init -no_splash -threads 1
power-sources: figeac_bf-eco
	@mkdir -p $(SCRIPTS_BUILD)
	POWER_ODB=$(SCRIPTS_RESULTS)/figeac_bf/eco/6_final.odb POWER_OUT=$(SCRIPTS_BUILD)/figeac_bf.sources.toml \
	  $(POWER_RUN) scripts/power_sources.tcl
	@diff -u $(POWER_SOURCES) $(SCRIPTS_BUILD)/figeac_bf.sources.toml || { echo "power-sources: $(POWER_SOURCES)" \
	  "differs from the routed top's straps: commit $(SCRIPTS_BUILD)/figeac_bf.sources.toml in its place"; exit 1; }
	@echo "power-sources: $(POWER_SOURCES) is the routed top's"

power-sources-bad:
	@mkdir -p $(SCRIPTS_BUILD)
	POWER_ODB=$(SCRIPTS_RESULTS)/figeac_bf/eco/6_final.odb STRIPPED_ODB=$(SCRIPTS_BUILD)/no_straps.odb \
	  $(POWER_RUN) tests/cases/power_sources/strip_straps.tcl
	$(call expect_failure,POWER_ODB=$(SCRIPTS_BUILD)/no_straps.odb POWER_OUT=$(SCRIPTS_BUILD)/bad.sources.toml $(POWER_RUN) scripts/power_sources.tcl,power_sources_bad,VDD has no strap on TopMetal2)
	rm -f $(SCRIPTS_BUILD)/no_straps.odb

# power on the workload by class, unit and clock gate, from the whole sign-off runs of both levels
# (scripts/power_tally.py); POWER_TALLY_RUN names the run in the tables' file name under runs/
POWER_TALLY_SIGNOFF ?= build/signoff
power-tally:
	@test -n "$(POWER_TALLY_RUN)" || { echo "power-tally: give POWER_TALLY_RUN, the run's name"; exit 1; }
	@mkdir -p $(SCRIPTS_BUILD)
	python3 scripts/power_tally.py bf_slice $(POWER_TALLY_SIGNOFF)/bf_slice --out $(SCRIPTS_BUILD)/power_bf_slice.rst
	python3 scripts/power_tally.py figeac_bf $(POWER_TALLY_SIGNOFF)/figeac_bf --out $(SCRIPTS_BUILD)/power_figeac_bf.rst
	{ echo "Power on the workload, run $(POWER_TALLY_RUN)"; echo "=================================="; echo; \
	  echo "Generated by \`\`make power-tally POWER_TALLY_RUN=$(POWER_TALLY_RUN)\`\` (scripts/power_tally.py) from the"; \
	  echo "whole sign-off runs of both levels; do not edit."; echo; \
	  cat $(SCRIPTS_BUILD)/power_bf_slice.rst; echo; cat $(SCRIPTS_BUILD)/power_figeac_bf.rst; } \
	  > runs/power_$(POWER_TALLY_RUN).rst

power-tally-bad:
	@mkdir -p $(SCRIPTS_BUILD)
	python3 scripts/power_tally.py tiny tests/cases/power_tally/good --out $(SCRIPTS_BUILD)/power_good.rst
	$(call expect_failure,python3 scripts/power_tally.py tiny tests/cases/power_tally/missing_row --out $(SCRIPTS_BUILD)/power_bad.rst,power_tally_bad,netlist instances without a power row)

# IR split and slice utilization from the whole sign-off runs of both levels
report-figures:
	python3 scripts/report_figures.py $(SLICE_REPORT) $(TOP_REPORT)

report-figures-bad:
	$(call expect_failure,python3 scripts/report_figures.py tests/cases/report_figures/slice_over.json tests/cases/report_figures/top_good.json,report_figures_bad,FAIL bf_slice ir_drop_pct)

own-checks: fourstate fourstate-bad cdc-resets cdc-resets-bad status-strobes status-strobes-bad antenna-strict antenna-strict-bad scan-shift scan-shift-bad flat-timing flat-timing-bad clock-report \
  clock-report-bad tm2-spacing tm2-spacing-bad power-sources-bad report-figures report-figures-bad

# pictures of the routed levels for runs/ (generated; PICTURE_RUN is the run's name in runs/index.rst)
.PHONY: pictures
pictures:
	@test -n "$(PICTURE_RUN)" || { echo "pictures: give PICTURE_RUN, the run's name"; exit 1; }
	$${PYTHON_EXE:?PYTHON_EXE is not set} scripts/gds_picture.py $(SCRIPTS_RESULTS)/bf_slice/eco/6_final.gds \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp runs/bf_slice_$(PICTURE_RUN)_routed.png 1200
	$${PYTHON_EXE} scripts/gds_picture.py $(TOP_GDS) $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  runs/figeac_bf_$(PICTURE_RUN)_routed.png 1600
