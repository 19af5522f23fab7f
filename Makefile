# Dulnain-SFR build

SHELL := /bin/bash
NUM_CORES ?= 4
export NUM_CORES
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

SIGNOFF_CONFIG := signoff/dulnain.toml

include flow/synth.mk
include flow/pnr.mk
include flow/route.mk
include flow/signoff.mk
include flow/views.mk
include flow/pads.mk
include flow/checks.mk

.PHONY: all unit bench edge model function early check-floorplan ci clean

all: place

# Unit benches
unit:
	tests/unit/run_codec.sh
	tests/unit/run_primitives.sh
	tests/unit/run_clock_ctrl.sh
	tests/unit/run_spi_regs.sh
	tests/unit/run_lane.sh
	tests/unit/run_port.sh
	tests/unit/run_link_partner.sh

# Top-level bench outside signoff
bench:
	tests/run_bench.sh

# Edge-case bench outside signoff, every run including the long credit runs
edge:
	BENCH_JOBS=$(NUM_CORES) tests/run_edge_bench.sh

# Protocol model checks, outside CI
model:
	model/murphi/run.sh

# Lock, design, bench, mutants and coverage through signoff
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

# Constraints and taps on the placed database
early: $(BUILD_DIR)/4_place_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/4_place_global.odb --out build/signoff/early

# Floorplan and scan targets on the placed database
check-floorplan: $(BUILD_DIR)/4_place_global.odb
	$(MAKE) check_floorplan CHECK_PLACED=$(BUILD_DIR)/4_place_global.odb

# Continuous integration
ci:
	python3 -m pytest -q model
	$(MAKE) function
	$(MAKE) edge
	$(MAKE) place_global
	$(MAKE) check-floorplan
	$(MAKE) early
	$(MAKE) kit_rules_bad

clean:
	rm -rf build/*
