# CHOSHI-RFD build

BUILD ?= build
PYTHON ?= python3

.PHONY: all
all: bench

include $(sort $(wildcard mk/*.mk))
