# Floorplan, power grid and placement

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 4
OPENROAD ?= openroad

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BUILD_DIR ?= build/pnr
REPORT_DIR ?= $(BUILD_DIR)/reports
LOG_DIR ?= $(BUILD_DIR)/logs

# Synthesis results
SYNTH_RESULTS ?= build/synth/results/ihp-sg13g2/dulnain/base
NETLIST ?= $(firstword $(wildcard $(SYNTH_RESULTS)/1_synth.v $(SYNTH_RESULTS)/1_2_yosys.v) \
             $(SYNTH_RESULTS)/1_synth.v)
PNR_SDC ?= constraints/dulnain_func.sdc
SCAN_SCRIPT ?= flow/scan.tcl

# Pad ring
IO_LENGTH = 180
IO_WIDTH = 80
IO_BONDPAD_SIZE = 70
IO_SEALRING_OFFSET = 70
IO_FILLER_CELLS = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
                  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200

# Floorplan
# The core is sized from the cell area, with the scan allowance, of the netlist
# synthesized at RTL freeze. It is held here so that the outline stays at 2,422 um
# whatever later netlists measure.
CELL_AREA_UM2 ?= 655052

# Routing
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal5

# Placement
PLACE_DENSITY ?= 0.60
PLACE_TIMING_DRIVEN ?= 1
# Boxes for the lane 0 receive registers, in um: lane, lower left x and y, upper right x
# and y. Each is its port's side of the core, from the core edge to 10 um short of the
# middle of the spine between the strips (1,210.8 um), and from the core's lower edge
# (362.9 um) to the lower edge of the port's lane 1 replay buffer SRAM (827.8 um).
RX_SQUEEZE_BOXES ?= a0 360 362 1200 827 b0 1220 362 2061 827

# Spare cells
# Groups sit on a grid of SPARE_PITCH um and beside the SPI registers and each lane's
# start unit, SPARE_GROUPS in all. Each stays SPARE_CLEARANCE um clear of the receive pads
# (SPARE_RX_MARGIN um around each lane's receive group) and of the macro halos with
# SPARE_PIN_MARGIN um more on the pin edge. Every cell of a group lies within SPARE_REACH um
# of its point, and every logic cell within SPARE_DISTANCE um of a group.
# SPARE_RX_MARGIN is the capture flops' 100 um reach from their pads, so a group and the
# cells that it displaces stay clear of every place where a capture flop may sit.
SPARE_PITCH ?= 280
SPARE_GROUPS ?= 42
SPARE_RX_MARGIN ?= 100
SPARE_PIN_MARGIN ?= 30
SPARE_CLEARANCE ?= 10
SPARE_REACH ?= 20
SPARE_DISTANCE ?= 250

STAGE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) BUILD_DIR=$(BUILD_DIR) \
  REPORT_DIR=$(REPORT_DIR) NETLIST=$(NETLIST) SDC_FILE=$(PNR_SDC) SCAN_SCRIPT=$(SCAN_SCRIPT) \
  IO_LENGTH=$(IO_LENGTH) IO_WIDTH=$(IO_WIDTH) IO_BONDPAD_SIZE=$(IO_BONDPAD_SIZE) \
  IO_SEALRING_OFFSET=$(IO_SEALRING_OFFSET) IO_FILLER_CELLS="$(IO_FILLER_CELLS)" \
  CELL_AREA_UM2=$(CELL_AREA_UM2) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) PLACE_DENSITY=$(PLACE_DENSITY) \
  PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) RX_SQUEEZE_BOXES="$(RX_SQUEEZE_BOXES)" \
  SPARE_PITCH=$(SPARE_PITCH) SPARE_GROUPS=$(SPARE_GROUPS) SPARE_RX_MARGIN=$(SPARE_RX_MARGIN) \
  SPARE_PIN_MARGIN=$(SPARE_PIN_MARGIN) SPARE_CLEARANCE=$(SPARE_CLEARANCE) QT_QPA_PLATFORM=offscreen

# Run one stage in OpenROAD with its log, run time and peak memory
# The pipe through tee hides OpenROAD's exit status, so the stage fails on the
# status that time records, or on a missing database.
define run_stage
	@mkdir -p $(BUILD_DIR) $(REPORT_DIR) $(LOG_DIR)
	@rm -f $(BUILD_DIR)/$(1).odb
	@echo "pnr: $(1) from flow/$(2).tcl, log in $(LOG_DIR)/$(1).log"
	@env $(STAGE_ENV) PLACE_STEP=$(3) \
	  /usr/bin/time -f "$(1): %e s elapsed, %M kB peak" -o $(LOG_DIR)/$(1).time \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/$(2).tcl 2>&1 | tee $(LOG_DIR)/$(1).log
	@cat $(LOG_DIR)/$(1).time
	@if grep -q "non-zero status\|terminated by signal" $(LOG_DIR)/$(1).time; then \
	  rm -f $(BUILD_DIR)/$(1).odb; exit 1; fi
	@test -f $(BUILD_DIR)/$(1).odb
endef

.PHONY: pnr floorplan pdn place_global place check_floorplan check_floorplan_bad check_floorplan_spares_bad \
  clean_pnr

pnr: $(BUILD_DIR)/5_place.odb

floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place_global: $(BUILD_DIR)/4_place_global.odb
place: $(BUILD_DIR)/5_place.odb

$(BUILD_DIR)/2_floorplan.odb: $(NETLIST) flow/floorplan.tcl flow/libs.tcl $(SCAN_SCRIPT)
	$(call run_stage,2_floorplan,floorplan)

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl
	$(call run_stage,3_pdn,pdn)

$(BUILD_DIR)/4_place_global.odb: $(BUILD_DIR)/3_pdn.odb flow/place.tcl flow/spares.tcl flow/libs.tcl flow/rc.tcl \
  flow/repair.tcl $(PNR_SDC) $(SCAN_SCRIPT)
	$(call run_stage,4_place_global,place,global)

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/4_place_global.odb
	$(call run_stage,5_place,place,detail)

# Hold the placed design and the settings to the floorplan and scan targets
CHECK_PLACED ?= $(BUILD_DIR)/5_place.odb
check_floorplan:
	$(OPENROAD) -python -exit scripts/check_floorplan.py --placed $(CHECK_PLACED) \
	  --floorplan $(BUILD_DIR)/2_floorplan.odb --settings flow/pnr.mk

# Show the check failing on settings with a wrong signal layer
check_floorplan_bad:
	@mkdir -p $(LOG_DIR)
	! $(OPENROAD) -python -exit scripts/check_floorplan.py --placed $(CHECK_PLACED) \
	  --floorplan $(BUILD_DIR)/2_floorplan.odb --settings flow/pnr.mk \
	  --settings tests/cases/check_floorplan_wrong_layer.mk > $(LOG_DIR)/check_floorplan_bad.log 2>&1
	grep "FAIL routing layers" $(LOG_DIR)/check_floorplan_bad.log

# Show it failing on settings that expect another spare group count, and on a spare
# distance below the one that the grid leaves
check_floorplan_spares_bad:
	@mkdir -p $(LOG_DIR)
	! $(OPENROAD) -python -exit scripts/check_floorplan.py --placed $(CHECK_PLACED) \
	  --floorplan $(BUILD_DIR)/2_floorplan.odb --settings flow/pnr.mk \
	  --settings tests/cases/check_floorplan_spare_count.mk > $(LOG_DIR)/check_floorplan_spares_bad.log 2>&1
	grep "FAIL spare count" $(LOG_DIR)/check_floorplan_spares_bad.log
	echo "SPARE_DISTANCE := 150" > $(LOG_DIR)/spare_distance_150.mk
	! $(OPENROAD) -python -exit scripts/check_floorplan.py --placed $(CHECK_PLACED) --spares-only \
	  --settings flow/pnr.mk --settings $(LOG_DIR)/spare_distance_150.mk \
	  > $(LOG_DIR)/check_floorplan_spares_distance_bad.log 2>&1
	grep "FAIL spare distance" $(LOG_DIR)/check_floorplan_spares_distance_bad.log

clean_pnr:
	rm -rf $(BUILD_DIR)/*.odb $(LOG_DIR) $(REPORT_DIR)
