# Checks run on every landing: make ci

SIGNOFF_CORES ?= 8

.PHONY: ci bench mutants xcheck
ci: bench mutants xcheck lane-place lane-check lane-early binner-early

bench:
	signoff run signoff/binner.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_binner_bench
	signoff run signoff/lane.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_lane_bench

mutants: bench
	signoff run signoff/binner.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_binner_mutants
	signoff run signoff/lane.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_lane_mutants

xcheck:
	sh tests/reset_xcheck/run.sh
	sh tests/reset_xcheck/bad_input.sh
