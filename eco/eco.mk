# Revision B

REV_B_DIR ?= build/rev_b
REV_B_CONFIG := signoff/dulnain_b.toml
REV_B_RTL = $(addprefix $(REV_B_DIR)/,$(sort $(wildcard rtl/*.sv)))
REV_B_SYNTH_DIR = $(abspath $(REV_B_DIR)/synth)
REV_B_SYNTH_RESULTS = $(REV_B_SYNTH_DIR)/results/ihp-sg13g2/dulnain/base
REV_B_SYNTH_REPORTS = $(REV_B_SYNTH_DIR)/reports/ihp-sg13g2/dulnain/base
REV_B_CHIP_TESTS = workload errors lanes resets spi reseq routing link_reset abandon race reset_values \
  start_disabled
REV_B_EDGE_TESTS = registers frames replay lanes release interrupt tx_reset core_release test_reset \
  alternate_form scan_enable

.PHONY: rev_b_rtl rev_b_tb rev_b_bench rev_b_bench_bad rev_b_synth function_b

rev_b_rtl: $(REV_B_DIR)/rtl.stamp
rev_b_tb: $(REV_B_DIR)/tb.stamp

# Patch copies of the frozen RTL and benches
# Each copy is made afresh, so that a changed patch never meets an old copy.
$(REV_B_DIR)/rtl.stamp: $(wildcard rtl/*.sv) eco/rev_b.patch
	rm -rf $(REV_B_DIR)/rtl
	mkdir -p $(REV_B_DIR)/rtl
	cp rtl/*.sv $(REV_B_DIR)/rtl/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(REV_B_DIR) < eco/rev_b.patch
	touch $@

$(REV_B_DIR)/tb.stamp: $(wildcard tb/*.sv) eco/rev_b_tb.patch
	rm -rf $(REV_B_DIR)/tb
	mkdir -p $(REV_B_DIR)/tb
	cp tb/*.sv $(REV_B_DIR)/tb/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(REV_B_DIR) < eco/rev_b_tb.patch
	touch $@

# Run both benches on the patched copies
# The bench scripts find rtl/ and tb/ beside their own folder, so they run from a copy in the revision's folder.
rev_b_bench: rev_b_rtl rev_b_tb
	mkdir -p $(REV_B_DIR)/tests
	cp tests/run_bench.sh tests/run_edge_bench.sh $(REV_B_DIR)/tests/
	@chip=0; edge=0; \
	BENCH_BUILD=bench BENCH_JOBS=$(NUM_CORES) $(REV_B_DIR)/tests/run_bench.sh $(REV_B_CHIP_TESTS) || chip=1; \
	BENCH_BUILD=edge_bench BENCH_JOBS=$(NUM_CORES) $(REV_B_DIR)/tests/run_edge_bench.sh $(REV_B_EDGE_TESTS) || edge=1; \
	if [ $$chip -ne 0 ] || [ $$edge -ne 0 ]; then echo "rev_b_bench: FAIL"; exit 1; fi; \
	echo "rev_b_bench: PASS"

# Show the revision's own tests failing on the unpatched RTL
rev_b_bench_bad: rev_b_tb
	mkdir -p $(REV_B_DIR)/tests
	cp tests/run_bench.sh $(REV_B_DIR)/tests/
	! BENCH_BUILD=bench_bad BENCH_RTL=$(abspath rtl) BENCH_JOBS=$(NUM_CORES) $(REV_B_DIR)/tests/run_bench.sh \
	  reset_values start_disabled > $(REV_B_DIR)/bench_bad.log 2>&1
	grep "FAIL id_version_2" $(REV_B_DIR)/bench_bad/reset_values.log
	grep -m1 "FAIL disabled_after_reset:" $(REV_B_DIR)/bench_bad/start_disabled.log

# Synthesis of the patched RTL, the reference for equivalence of the revision's final netlist
rev_b_synth: $(REV_B_SYNTH_RESULTS)/1_synth.v

$(REV_B_SYNTH_RESULTS)/1_synth.v: $(REV_B_DIR)/rtl.stamp flow/config.mk flow/synth.tcl constraints/dulnain_func.sdc
	rm -f $(REV_B_SYNTH_RESULTS)/1_2_yosys.v $(REV_B_SYNTH_RESULTS)/1_synth.odb
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(REV_B_SYNTH_DIR) \
	  NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(REV_B_RTL))" synth
	cp $(REV_B_SYNTH_RESULTS)/1_2_yosys.v $@
	cat $(REV_B_SYNTH_REPORTS)/synth_cells.txt

# Describe the revision to signoff from the release's description
$(REV_B_DIR)/design.json: design.json eco/design_b.py
	mkdir -p $(REV_B_DIR)
	python3 eco/design_b.py design.json $(REV_B_DIR) $@ reset_values start_disabled

# Design and bench checks of the revision, in CI
function_b: rev_b_rtl rev_b_tb $(REV_B_DIR)/design.json
	signoff run $(REV_B_CONFIG) --only design,bench --out build/signoff/function_b

# Layout of the revision in the metal layers, on the release's final database
# The start database and its extraction are fixed when this file is read, because
# BUILD_DIR points into the revision's folder while these targets run.
REV_B_PNR = $(REV_B_DIR)/pnr
REV_B_START_DB := $(BUILD_DIR)/final.odb
REV_B_START_SPEF := $(BUILD_DIR)/8_final
REV_B_REGISTERS = u_core.u_spi_regs.lane_enable*

.PHONY: eco_b

eco_b: $(REV_B_PNR)/final.gds

$(REV_B_PNR)/8_eco_b.odb: private BUILD_DIR = $(REV_B_PNR)
$(REV_B_PNR)/8_eco_b.odb: private SIGNOFF_CONFIG = $(REV_B_CONFIG)
$(REV_B_PNR)/8_eco_b.odb: export ECO_START_DB = $(REV_B_START_DB)
$(REV_B_PNR)/8_eco_b.odb: export ECO_START_SPEF = $(REV_B_START_SPEF)
$(REV_B_PNR)/8_eco_b.odb: export ECO_NETLIST = $(REV_B_SYNTH_RESULTS)/1_synth.v
$(REV_B_PNR)/8_eco_b.odb: export ECO_OLD_RTL = rtl/spi_regs.sv
$(REV_B_PNR)/8_eco_b.odb: export ECO_NEW_RTL = $(REV_B_DIR)/rtl/spi_regs.sv
$(REV_B_PNR)/8_eco_b.odb: export ECO_REGISTERS = $(REV_B_REGISTERS)
$(REV_B_PNR)/8_eco_b.odb: $(REV_B_START_DB) $(REV_B_SYNTH_RESULTS)/1_synth.v $(REV_B_DIR)/rtl.stamp \
  $(REV_B_DIR)/design.json flow/eco_b.tcl flow/eco.tcl flow/extract.tcl flow/scale_spef.py flow/corners.tcl \
  flow/rc.tcl
	$(call run_stage,8_eco_b,eco_b)
	$(call check_routing,8_eco_b)

# Fill and stream the revision as the release's finish stage does
$(REV_B_PNR)/final.gds: private BUILD_DIR = $(REV_B_PNR)
$(REV_B_PNR)/final.gds: export FILL_MARGIN := $(FILL_MARGIN)
$(REV_B_PNR)/final.gds: $(REV_B_PNR)/8_eco_b.odb flow/finish.tcl flow/stream.py flow/fill.py
	cp $< $(REV_B_PNR)/8_route.odb
	$(call run_stage,final,finish)

# Hold every net outside the ECO's list to the release's wires, vias and pins
# The ECO writes the nets that it changed into its own folder. The check joins
# revision B's checks in make signoff.
REV_B_CHANGED_NETS = $(REV_B_PNR)/8_eco_b_changed_nets.txt
REV_B_CHECK_VARS += CHECKS_LAYOUT="$(CHECKS_LAYOUT) unchanged_nets"
UNCHANGED_NETS = env $(CHECK_ENV) $(OPENROAD) -python -no_init -threads 1 -exit scripts/unchanged_nets.py

.PHONY: unchanged_nets unchanged_nets_bad

unchanged_nets:
	$(UNCHANGED_NETS) $(REV_B_START_DB) $(REV_B_PNR)/final.odb $(REV_B_CHANGED_NETS)

# Show it failing on a copy of the revision with a trunk wire removed and a signal wire cut and moved
unchanged_nets_bad:
	@mkdir -p $(REV_B_CHECK_DIR)
	$(UNCHANGED_NETS) $(REV_B_START_DB) $(REV_B_PNR)/final.odb $(REV_B_CHANGED_NETS) \
	  --damage $(REV_B_CHECK_DIR)/unchanged_nets_bad.odb
	! $(UNCHANGED_NETS) $(REV_B_START_DB) $(REV_B_CHECK_DIR)/unchanged_nets_bad.odb $(REV_B_CHANGED_NETS) \
	  > $(REV_B_CHECK_DIR)/unchanged_nets_bad.log 2>&1
	grep "FAIL net core_clk_trunk_4:" $(REV_B_CHECK_DIR)/unchanged_nets_bad.log
	grep "FAIL 2 nets outside the ECO's list" $(REV_B_CHECK_DIR)/unchanged_nets_bad.log
