SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CORES ?= 8

-include model/model.mk
-include flow/flow.mk
-include scripts/scripts.mk

.PHONY: ci lock-bench figeac_bf-early-synth

# groups that need only the sources, both levels, mutants included
lock-bench:
	signoff run signoff/bf_slice.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/bf_slice.ci
	signoff run signoff/figeac_bf.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/figeac_bf.ci

# the top is not placed in CI, so its early check reads the synthesized netlist
figeac_bf-early-synth: figeac_bf-synth
	signoff run signoff/figeac_bf.toml --early $(FLOW_RESULTS)/figeac_bf/base/1_2_yosys.v --out build/signoff/figeac_bf.early

ci: model-test model-test-bad lock-bench fourstate-rtl fourstate-bad ci-flow ci-flow-bad check-floorplan-bad \
    bf_slice-early figeac_bf-early-synth
