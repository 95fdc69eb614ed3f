# Checks run on every landing: make ci

SIGNOFF_CORES ?= 8

.PHONY: ci bench mutants xcheck crossing lane-scan scan-bad-inputs gds-antenna-cases
ci: bench mutants xcheck crossing lane-place lane-check lane-scan lane-early binner-early scan-bad-inputs gds-antenna-cases

bench:
	signoff run signoff/binner.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_binner_bench
	signoff run signoff/lane.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_lane_bench

mutants: bench
	signoff run signoff/binner.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_binner_mutants
	signoff run signoff/lane.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_lane_mutants

xcheck:
	sh tests/reset_xcheck/run.sh
	sh tests/reset_xcheck/bad_input.sh

# Resets that fall at every phase of a self-test and of a crossing write
crossing:
	sh tests/reset_crossing/run.sh
	sh tests/reset_crossing/bad_input.sh

# Scan targets and the shift through every chain of the placed lane
lane-scan: lane-place
	CHECK_DB=$(call results,lane)/3_place.odb openroad -exit -no_splash -no_init scripts/check_scan.tcl
	sh tests/scan_shift/run.sh lane

# The scan shift test and the skew script, each on a broken input
scan-bad-inputs: lane-scan lane-cts
	sh tests/scan_shift/bad_input.sh
	sh tests/clock_skew/bad_input.sh

# The GDS antenna check on small layouts of known verdict, bad ones among them
gds-antenna-cases:
	sh tests/gds_antenna/run.sh
