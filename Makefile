SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CORES ?= 8

-include model/model.mk
-include flow/flow.mk
-include scripts/scripts.mk
-include scripts/handoff.mk

.PHONY: ci ci-checks lock-bench figeac_bf-early-synth signoff

# the whole sign-off: both levels routed to GDS, the slice's run, then the top's, then the project's
# own checks on the final netlists and layouts, timed flat on sign-off's extraction of each level.
# Each level's run needs only that level's stages, so with make -j2 the slice's run goes on beside
# the top's flow, while ORFS and the own checks still run one step at a time. SLICE_SIGNOFF_CORES
# keeps the two within the machine's cores, and SIGNOFF_ARGS passes --record, which writes the
# runs' figures to runs/signoff.csv. The top's run waits for the slice's, whose report its levels and
# power checks read (run C9: the top's flow ended first, and levels failed on a slice not yet judged).
SIGNOFF_SPEF = build/signoff/$(1)/parasitics/$(2).spef
SLICE_SIGNOFF_CORES ?= $(SIGNOFF_CORES)
.PHONY: signoff-bf_slice signoff-figeac_bf
signoff-bf_slice: bf_slice-eco
	signoff run signoff/bf_slice.toml -j $(SLICE_SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-figeac_bf: figeac_bf-eco power-sources signoff-bf_slice
	signoff run signoff/figeac_bf.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff: signoff-bf_slice signoff-figeac_bf
	$(MAKE) -j1 check-floorplan
	$(MAKE) -j1 own-checks \
	  TOP_SPEF_SLOW=$(call SIGNOFF_SPEF,figeac_bf,slow_1p08V_125C) TOP_SPEF_FAST=$(call SIGNOFF_SPEF,figeac_bf,fast_1p32V_m40C) \
	  SLICE_SPEF_SLOW=$(call SIGNOFF_SPEF,bf_slice,slow_1p08V_125C) SLICE_SPEF_FAST=$(call SIGNOFF_SPEF,bf_slice,fast_1p32V_m40C)

# groups that need only the sources, both levels, coverage and mutants included
lock-bench:
	signoff run signoff/bf_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/bf_slice.ci
	signoff run signoff/figeac_bf.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/figeac_bf.ci

# the top is not placed in CI, so its early check reads the synthesized netlist
figeac_bf-early-synth: figeac_bf-synth
	signoff run signoff/figeac_bf.toml --early $(FLOW_RESULTS)/figeac_bf/base/1_2_yosys.v --out build/signoff/figeac_bf.early

# CI does not route the slice: the top is synthesized on the views of the placed slice
ci:
	$(MAKE) ci-checks SLICE_VIEW_SOURCE=placed

ci-checks: model-test model-test-bad lock-bench fourstate-rtl fourstate-bad cdc-resets cdc-resets-bad status-strobes status-strobes-bad antenna-strict-bad spef-merge-test spef-merge-bad ci-flow ci-flow-bad check-floorplan-bad power-tally-bad \
    bf_slice-early figeac_bf-early-synth
