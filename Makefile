# Oilbird-CTM build

SHELL := /bin/bash
.DELETE_ON_ERROR:

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        := build

RTL_FILES  := $(filter-out rtl/macros/%,$(wildcard rtl/*.v))
MACRO_RTL  := $(wildcard rtl/macros/*.v)

export PLATFORM_DIR

.PHONY: all model bench ci-floorplan-check FORCE
all: part-place

include tools/tools.mk
include flow/partition.mk
-include flow/top.mk

# Protocol models, outside CI: each must finish within five minutes
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	model/murphi/run.sh

bench:
	@echo "bench: no testbench is wired in yet" >&2; exit 1

ci-floorplan-check: part-check

FORCE:
