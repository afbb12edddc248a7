# CHOSHI-RFD build

BUILD ?= build
PYTHON ?= python3

.PHONY: all
all: bench

# Give unchanged sources their last run's dates back
RESTAMP := $(shell $(PYTHON) scripts/restamp.py $(BUILD) >&2)

include $(sort $(wildcard mk/*.mk))
