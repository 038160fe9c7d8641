SHELL := /bin/bash
export TMPDIR := /tmp

LEVELS := bf_slice figeac_bf

-include model/model.mk
-include flow/flow.mk
-include scripts/scripts.mk

.PHONY: ci lock-bench early-checks

# sign-off groups that need only the sources, both levels
lock-bench:
	signoff run signoff/bf_slice.toml --only lock,design,bench --out build/signoff/bf_slice.ci
	signoff run signoff/figeac_bf.toml --only lock,design,bench --out build/signoff/figeac_bf.ci

ci: model-test lock-bench
