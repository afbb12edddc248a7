# CI and sign-off targets

SIGNOFF ?= signoff

# The steps run in five groups side by side (scripts/ci_steps.sh); a step
# that reads another's results follows it in its group. Each sign-off run
# writes to a folder of its own, since a run empties its folder.
CI_GROUPS ?= signoff-lock,model-test,vectors-check,ci-lane-gpl,ci-check-floorplan,ci-check-floorplan-bad,early-lane ; \
	mutants-top ; \
	coverage ; \
	unit-walker,unit-front,unit-lane,unit-backend,unit-top ; \
	function-lane,function-top,reset-check,reset-check-bad,early-top
CI_SIGNOFF_OUT := $(BUILD)/signoff-ci

.PHONY: ci ci-check-floorplan-bad signoff-lock function-lane function-top mutants-top early-lane early-top

ci:
	CI_GROUPS="$(CI_GROUPS)" scripts/ci_steps.sh

signoff-lock:
	$(SIGNOFF) lock

# Check design.json and the bench at each level
function-lane:
	$(SIGNOFF) run signoff/rfd_lane.toml --only lock,design,bench --out $(CI_SIGNOFF_OUT)/function-lane

function-top:
	$(SIGNOFF) run signoff/rfd_top.toml --only lock,design,bench --out $(CI_SIGNOFF_OUT)/function-top

mutants-top:
	$(SIGNOFF) run signoff/rfd_top.toml --only mutants --out $(CI_SIGNOFF_OUT)/mutants-top

# Plant the bad setting on the lane that CI placed
ci-check-floorplan-bad:
	$(MAKE) --no-print-directory check-floorplan-bad CHECK_LANE_ODB=$(LANE_GLOBAL_ODB)
