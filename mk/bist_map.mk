# MBIST map

BIST_MAP := doc/bist_map.rst
BIST_MAP_NETLISTS ?= $(BUILD)/flow/rfd_top/results/asap7/rfd_top/base/1_2_yosys.v \
	$(BUILD)/flow/rfd_lane/results/asap7/rfd_lane/base/1_2_yosys.v
BIST_MAP_LANES ?=
BIST_MAP_ARGS = $(if $(BIST_MAP_LANES),--lanes $(BIST_MAP_LANES))

.PHONY: bist-map bist-map-check bist-map-bad

# Write the map from the RTL
bist-map:
	$(PYTHON) scripts/bist_map.py $(BIST_MAP_ARGS) --output $(BIST_MAP)

# Check the map against the RTL and the synthesized netlists
bist-map-check:
	$(PYTHON) scripts/bist_map_check.py $(BIST_MAP_ARGS) --map $(BIST_MAP) $(BIST_MAP_NETLISTS)

# Plant a wrong entry in copies of the map, and pass only when the check fails on each
bist-map-bad:
	$(PYTHON) scripts/bist_map_check.py $(BIST_MAP_ARGS) --map $(BIST_MAP) --plant-wrong-entry \
	  --work $(BUILD)/bist_map $(BIST_MAP_NETLISTS)
