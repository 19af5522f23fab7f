# Clock trees, routing and the finished layout

CLOCK_DB ?= $(BUILD_DIR)/6_cts.odb

.PHONY: cts route_global route eco finish clock_report clock_report_bad

cts: $(BUILD_DIR)/6_cts.odb
route_global: $(BUILD_DIR)/7_route_global.odb
route: $(BUILD_DIR)/8_route.odb
finish: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/5_place.odb flow/cts.tcl flow/corners.tcl flow/rc.tcl flow/repair.tcl flow/txd_window.tcl $(PNR_SDC)
	$(call run_stage,6_cts,cts)

$(BUILD_DIR)/7_route_global.odb: export ROUTE_STEP = global
$(BUILD_DIR)/7_route_global.odb: $(BUILD_DIR)/6_cts.odb flow/route.tcl flow/rc.tcl flow/repair.tcl
	$(call run_stage,7_route_global,route)

$(BUILD_DIR)/8_1_route_detail.odb: export ROUTE_STEP = detail
$(BUILD_DIR)/8_1_route_detail.odb: $(BUILD_DIR)/7_route_global.odb
	$(call run_stage,8_1_route_detail,route)

$(BUILD_DIR)/8_2_antenna.odb: export ROUTE_STEP = antenna
$(BUILD_DIR)/8_2_antenna.odb: $(BUILD_DIR)/8_1_route_detail.odb
	$(call run_stage,8_2_antenna,route)

# The routed database goes to the finish stage as the antenna stage left it
$(BUILD_DIR)/8_route.odb: $(BUILD_DIR)/8_2_antenna.odb
	cp $< $@

# Repair on the extracted wires, outside the chain: its detailed route breaks the
# connectivity of a core trunk net (DRT-0206) and does not finish
eco: $(BUILD_DIR)/8_3_eco.odb

$(BUILD_DIR)/8_3_eco.odb: export ROUTE_STEP = eco
$(BUILD_DIR)/8_3_eco.odb: $(BUILD_DIR)/8_2_antenna.odb flow/scale_spef.py flow/extract.tcl
	$(call run_stage,8_3_eco,route)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/8_route.odb flow/finish.tcl flow/stream.py flow/fill.py
	$(call run_stage,final,finish)

# Report insertion, skew and hold buffers of every clock at both corners
clock_report:
	env $(STAGE_ENV) python3 scripts/clock_report.py $(CLOCK_DB)

# Show the report failing on a core insertion target that no tree meets
clock_report_bad:
	@mkdir -p $(LOG_DIR)
	! env $(STAGE_ENV) python3 scripts/clock_report.py $(CLOCK_DB) --core-insertion 1.0 \
	  > $(LOG_DIR)/clock_report_bad.log 2>&1
	grep "FAIL core_clk insertion" $(LOG_DIR)/clock_report_bad.log
