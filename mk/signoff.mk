# Full sign-off of both levels

# The lane's views for the top are written from its routed database, one
# corner a session, with the extracted parasitics of that database.
LANE_FINAL_ODB := $(LANE_RESULTS)/6_final.odb
TOP_FINAL_ODB := $(TOP_RESULTS)/6_final.odb
LANE_FINAL_VIEWS := $(LANE_VIEWS)/rfd_lane_slow.lib
SIGNOFF_OUT := $(abspath $(BUILD))/signoff

.PHONY: signoff signoff-lane signoff-top views-lane own-checks check-routed-lane check-routed-top \
	check-routed-bad check-sram-lane check-sram-bad

signoff: signoff-lane signoff-top own-checks

# Each level's run writes its figures to runs/signoff.csv (--record), on
# SIGNOFF_JOBS cores
SIGNOFF_JOBS ?= 12
SIGNOFF_RUN_ARGS ?= -j $(SIGNOFF_JOBS) --record

views-lane: $(LANE_FINAL_ODB)
	$(MAKE) abstract-lane ABSTRACT_SOURCE=6_final

signoff-lane: $(LANE_FINAL_ODB)
	$(SIGNOFF) run signoff/rfd_lane.toml $(SIGNOFF_RUN_ARGS)

signoff-top: views-lane
	$(MAKE) final-top
	$(MAKE) bumps-top
	$(SIGNOFF) run signoff/rfd_top.toml $(SIGNOFF_RUN_ARGS)

$(LANE_FINAL_ODB):
	$(MAKE) final-lane

# Own checks of the routed levels
CHECK_ROUTED = openroad -no_init -exit -threads 1 flow/check_routed.tcl
check-routed-lane:
	CHECK_LEVEL=lane CHECK_ODB=$(LANE_FINAL_ODB) $(CHECK_ROUTED)

check-routed-top:
	CHECK_LEVEL=top CHECK_ODB=$(TOP_FINAL_ODB) $(CHECK_ROUTED)

# Run the routed check with a 1% SLVT limit, which must fail on that item
check-routed-bad:
	@mkdir -p $(FLOW_BUILD)/check
	@if CHECK_LEVEL=lane CHECK_ODB=$(LANE_FINAL_ODB) CHECK_SLVT_MAX=0.01 CHECK_PENDING=/dev/null $(CHECK_ROUTED) \
		>$(FLOW_BUILD)/check/routed_bad.log 2>&1; then \
		echo "check-routed-bad: the check passed a 1% SLVT limit"; exit 1; \
	elif grep "FAIL check_routed_lane_slvt:" $(FLOW_BUILD)/check/routed_bad.log; then \
		echo "check-routed-bad: the check failed on the SLVT share, as it must"; \
	else \
		cat $(FLOW_BUILD)/check/routed_bad.log; echo "check-routed-bad: the check failed, but not on the SLVT share"; exit 1; \
	fi

# Hold the SRAM paths of the routed lane to 60 ps in func at the slow corner
CHECK_SRAM = CHECK_ODB=$(LANE_FINAL_ODB) CHECK_SPEF=$(LANE_RESULTS)/6_final.spef \
	CHECK_SDC=constraints/rfd_lane.sdc $(ORFS_LANE) run RUN_SCRIPT=$(CURDIR)/flow/check_sram_paths.tcl
check-sram-lane:
	$(CHECK_SRAM) RUN_LOG_NAME_STEM=check_sram

# Ask for 400 ps, which no SRAM path has, and expect the check to fail
check-sram-bad:
	@if $(CHECK_SRAM) RUN_LOG_NAME_STEM=check_sram_bad CHECK_SRAM_SLACK=400 >$(FLOW_BUILD)/check_sram_bad.log 2>&1; then \
		echo "check-sram-bad: the check passed a 400 ps limit"; exit 1; \
	elif grep "^check: FAIL" $(FLOW_BUILD)/check_sram_bad.log | head -3; then \
		echo "check-sram-bad: the check failed, as it must"; \
	else \
		tail -20 $(FLOW_BUILD)/check_sram_bad.log; echo "check-sram-bad: no failed SRAM side named"; exit 1; \
	fi

# Every own check runs, whatever an earlier one gave; the target fails at the
# end and names each check that failed.
OWN_CHECKS := reset-check reset-check-bad coverage check-routed-lane check-routed-top check-routed-bad flat-timing \
	flat-timing-bad check-sram-lane check-sram-bad scan-shift-lane scan-shift-top
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: all $(words $(OWN_CHECKS)) passed"

# Time both levels flat, in every mode at both corners
FLAT_LANE_OUT ?= $(SIGNOFF_OUT)/rfd_lane
FLAT_TOP_OUT ?= $(SIGNOFF_OUT)/rfd_top
FLAT = FLAT_LANE_OUT=$(FLAT_LANE_OUT) FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_WORK=$(FLOW_BUILD)/flat sta -no_splash -exit flow/flat_timing.tcl
# The six runs go FLAT_JOBS at a time (each takes about 10 minutes on the
# top of runs 19); each run's exit status is kept apart and read after all.
FLAT_JOBS ?= 3
.PHONY: flat-timing flat-timing-bad
flat-timing:
	@mkdir -p $(FLOW_BUILD)/flat; rm -f $(FLOW_BUILD)/flat/*.status; running=0; \
	for mode in func mbist shift; do for corner in slow fast; do \
	  echo "flat-timing: $$mode $$corner started"; \
	  ( FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/rfd_top.sdc $(FLAT) \
	    >$(FLOW_BUILD)/flat/$$mode.$$corner.log 2>&1; echo $$? >$(FLOW_BUILD)/flat/$$mode.$$corner.status ) & \
	  running=$$((running + 1)); \
	  if [ $$running -ge $(FLAT_JOBS) ]; then wait; running=0; fi; \
	done; done; wait; failed=""; \
	for mode in func mbist shift; do for corner in slow fast; do \
	  grep "^flat: " $(FLOW_BUILD)/flat/$$mode.$$corner.log; \
	  if [ "$$(cat $(FLOW_BUILD)/flat/$$mode.$$corner.status 2>/dev/null)" != 0 ]; then failed="$$failed $$mode/$$corner"; fi; \
	done; done; \
	if [ -n "$$failed" ]; then echo "flat-timing: failed in$$failed"; exit 1; fi

# Time func with the core clock at 600 ps, which must fail setup
flat-timing-bad:
	@mkdir -p $(FLOW_BUILD)/flat
	@sed 's/-period 1000 -waveform {0 500}/-period 600 -waveform {0 300}/' constraints/rfd_top.sdc >$(FLOW_BUILD)/flat/fast_clock.sdc
	@if FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=$(FLOW_BUILD)/flat/fast_clock.sdc $(FLAT) >$(FLOW_BUILD)/flat/bad.log 2>&1; then \
	  echo "flat-timing-bad: the check passed a 600 ps core clock"; exit 1; \
	elif grep "^flat: FAIL func slow setup" $(FLOW_BUILD)/flat/bad.log; then \
	  echo "flat-timing-bad: the check failed on setup, as it must"; \
	else \
	  tail -5 $(FLOW_BUILD)/flat/bad.log; echo "flat-timing-bad: the check failed, but not on setup"; exit 1; \
	fi
