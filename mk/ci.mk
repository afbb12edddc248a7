# CI and sign-off targets

SIGNOFF ?= signoff

CI_STEPS ?= signoff-lock model-test vectors-check \
	unit-walker unit-front unit-lane unit-backend unit-top \
	function-lane function-top mutants-top reset-check reset-check-bad coverage \
	ci-lane-gpl ci-check-floorplan ci-check-floorplan-bad early-lane early-top

.PHONY: ci ci-check-floorplan-bad signoff-lock function-lane function-top mutants-top early-lane early-top

ci:
	CI_STEPS="$(CI_STEPS)" scripts/ci_steps.sh

signoff-lock:
	$(SIGNOFF) lock

# Check design.json and the bench at each level
function-lane:
	$(SIGNOFF) run signoff/rfd_lane.toml --only lock,design,bench

function-top:
	$(SIGNOFF) run signoff/rfd_top.toml --only lock,design,bench

mutants-top:
	$(SIGNOFF) run signoff/rfd_top.toml --only mutants

# Plant the bad setting on the lane that CI placed
ci-check-floorplan-bad:
	$(MAKE) --no-print-directory check-floorplan-bad CHECK_LANE_ODB=$(LANE_GLOBAL_ODB)
