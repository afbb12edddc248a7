# Hand-off views and scan map

HANDOFF ?= $(abspath $(BUILD))/handoff
TOP_VIEWS ?= $(FLOW_BUILD)/views/rfd_top/$(FLOW_VARIANT)
HANDOFF_LEVELS := rfd_lane rfd_top
HANDOFF_MODES := func mbist shift

# Corners by view name and by sign-off's extraction
HANDOFF_CORNERS := slow:SS typical:TT fast:FF
handoff_view = $(firstword $(subst :, ,$1))
handoff_extract = $(lastword $(subst :, ,$1))

# Name each file in the hand-off and give its source
# SIGNOFF_OUT comes from signoff.mk, which is read after this file, so these
# lists are expanded only where they are used.
HANDOFF_FILES = rfd_top.gds=$(TOP_RESULTS)/6_final.gds \
	rfd_lane.v=$(LANE_RESULTS)/6_final.v rfd_top.v=$(TOP_RESULTS)/6_final.v \
	rfd_lane.lef=$(LANE_VIEWS)/rfd_lane.lef rfd_top.lef=$(TOP_VIEWS)/rfd_top.lef \
	$(foreach corner,$(HANDOFF_CORNERS),\
	  rfd_lane_$(call handoff_view,$(corner)).lib=$(LANE_VIEWS)/rfd_lane_$(call handoff_view,$(corner)).lib \
	  rfd_top_$(call handoff_view,$(corner)).lib=$(TOP_VIEWS)/rfd_top_$(call handoff_view,$(corner)).lib) \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(level)_$(call handoff_view,$(corner)).spef=$(SIGNOFF_OUT)/$(level)/parasitics/$(call handoff_extract,$(corner)).spef)) \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	  $(level)_$(mode).sdc=$(SIGNOFF_OUT)/$(level)/timing/$(mode)/SS/effective.sdc))

# List every input but the top's views, which views-top writes
HANDOFF_INPUTS = $(TOP_RESULTS)/6_final.odb \
	$(filter-out $(TOP_VIEWS)/%,$(foreach pair,$(HANDOFF_FILES),$(lastword $(subst =, ,$(pair)))))

# Pair each result with the database it must not be older than
HANDOFF_AGES = \
	$(foreach file,$(filter $(SIGNOFF_OUT)/rfd_lane/% $(LANE_VIEWS)/%.lib,$(HANDOFF_INPUTS)),$(file):$(LANE_RESULTS)/6_final.odb) \
	$(foreach file,$(filter $(SIGNOFF_OUT)/rfd_top/%,$(HANDOFF_INPUTS)),$(file):$(TOP_RESULTS)/6_final.odb) \
	$(TOP_RESULTS)/6_final.gds:$(LANE_RESULTS)/6_final.gds

.PHONY: handoff handoff-inputs views-top scan-map

# Check every input before any session runs
# The lane's LEF keeps its date when a new abstract matches it, so only its
# Liberty views are held to the lane's database.
handoff-inputs:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: FAIL missing or empty $$file"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then echo "handoff: FAIL inputs missing, nothing written"; exit 1; fi
	@stale=0; \
	for pair in $(HANDOFF_AGES); do \
	  result=$${pair%%:*}; database=$${pair#*:}; \
	  if [ $$result -ot $$database ]; then echo "handoff: FAIL $$result is older than $$database"; stale=1; fi; \
	done; \
	if [ $$stale = 1 ]; then echo "handoff: FAIL results older than their databases, nothing written"; exit 1; fi
	@echo "handoff: $(words $(HANDOFF_INPUTS)) inputs found, none older than its database"

# Write the top's views, one corner a session
# The old views are removed first, so that a failed session leaves none to
# be handed off.
views-top: handoff-inputs
	rm -f $(TOP_VIEWS)/rfd_top.lef $(TOP_VIEWS)/rfd_top_*.lib
	@mkdir -p $(TOP_VIEWS)
	for corner in $(HANDOFF_CORNERS); do \
	  view=$${corner%%:*}; extract=$${corner#*:}; \
	  $(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/lib/top_views.tcl RUN_LOG_NAME_STEM=top_views_$$view \
	    VIEW_CORNER=$$view VIEW_SPEF=$(SIGNOFF_OUT)/rfd_top/parasitics/$$extract.spef RFD_VIEWS=$(TOP_VIEWS) || exit 1; \
	done

# Collect the views and write the manifest
# The files go to a new folder, which replaces the old one only once the
# manifest is written, so the hand-off folder never holds a partial set.
handoff: views-top
	@missing=0; \
	for pair in $(HANDOFF_FILES); do \
	  source=$${pair#*=}; \
	  if [ ! -s $$source ]; then echo "handoff: FAIL missing or empty $$source"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then echo "handoff: FAIL views missing, nothing written"; exit 1; fi
	@rm -rf $(HANDOFF).new
	@mkdir -p $(HANDOFF).new
	@for pair in $(HANDOFF_FILES); do \
	  name=$${pair%%=*}; source=$${pair#*=}; \
	  echo "handoff: $$name from $$source"; \
	  cp $$source $(HANDOFF).new/$$name || exit 1; \
	done
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF).new $(HANDOFF_FILES)
	@rm -rf $(HANDOFF)
	@mv $(HANDOFF).new $(HANDOFF)
	@echo "handoff: written to $(HANDOFF)"

# Map the scan chains from the scan shift checks' traces
scan-map:
	$(PYTHON) scripts/scan_map.py --lane $(SCAN_LANE) --top $(SCAN_TOP) --liberty $(SCAN_LIBERTY) \
		--output doc/scan_map.rst
