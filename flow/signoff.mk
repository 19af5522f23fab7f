# Sign-off and the project's own checks

SIGNOFF_NAME ?= dulnain
SIGNOFF_OUT ?= build/signoff/dulnain
SIGNOFF_DB ?= $(BUILD_DIR)/final.odb
SIGNOFF_GDS ?= $(BUILD_DIR)/final.gds
CHECK_DIR ?= build/checks
RUN_NAME ?=
SIGNOFF_FLAGS ?=
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) QT_QPA_PLATFORM=offscreen
# The first list needs only the layout; the second reads the bench log and the activity
# of the whole sign-off run
CHECKS_LAYOUT = scan_shift reset_xsim edge_gatesim clock_report utilization top_layer views_set spares capture_table
CHECKS_AFTER_RUN = pad_sheet current_density pad_check power_groups
CHECKS = signoff_run $(CHECKS_LAYOUT) $(CHECKS_AFTER_RUN)

# Revision B's checks
# The revision's layout, sign-off run, patched RTL and parasitics take the release's place,
# and the reports that the release commits go to the check folder. Its pad check reads the
# release's pad sheet, because a change in the metal layers leaves the pads, and so the
# board, as they were.
REV_B_CHECK_DIR ?= build/checks_b
REV_B_CHECK_VARS = SIGNOFF_NAME=dulnain_b SIGNOFF_CONFIG=$(REV_B_CONFIG) SIGNOFF_OUT=build/signoff/dulnain_b \
  SIGNOFF_DB=$(REV_B_PNR)/final.odb SIGNOFF_GDS=$(REV_B_PNR)/final.gds CHECK_DIR=$(REV_B_CHECK_DIR) \
  RESET_XSIM_RTL=$(REV_B_DIR)/rtl CLOCK_RST=$(REV_B_CHECK_DIR)/clocks.rst PAD_SHEET=$(REV_B_CHECK_DIR)/pads.rst \
  PAD_SHEET_WORK=$(REV_B_CHECK_DIR)/pad_sheet DENSITY_SPEF=$(REV_B_PNR)/8_eco_b_CORNER.spef \
  VIEWS_DIR=$(REV_B_PNR)/views SPARES_USED=$(REV_B_PNR)/8_eco_b_spares.txt \
  POWER_GROUPS_SPEF=$(REV_B_PNR)/8_eco_b_nominal.spef POWER_GROUPS_DIR=$(REV_B_CHECK_DIR)

.PHONY: signoff signoff_checks signoff_checks_b signoff_run scan_shift scan_shift_bad reset_xsim reset_xsim_bad \
  current_density current_density_bad pad_check pad_check_bad utilization utilization_bad

# Build the release to GDS and revision B on it, then check both, every check even after a failing one
# The release's checks run in the background while the ECO and revision B's checks follow
# each other, so that the two sign-off runs overlap. The release is checked even when the
# ECO fails, and revision B then stands failed.
signoff:
	$(MAKE) synth place cts route_global route finish
	@rm -f $(CHECK_DIR)/verdict $(REV_B_CHECK_DIR)/verdict; mkdir -p $(CHECK_DIR) $(REV_B_CHECK_DIR); \
	echo "signoff: the release's checks in the background, log in $(CHECK_DIR)/signoff_checks.log"; \
	$(MAKE) --no-print-directory signoff_checks > $(CHECK_DIR)/signoff_checks.log 2>&1 & release=$$!; \
	eco=0; \
	$(MAKE) eco_b || eco=1; \
	if [ $$eco -eq 0 ]; then \
	  $(MAKE) --no-print-directory signoff_checks_b; \
	else \
	  echo "FAIL eco_b" > $(REV_B_CHECK_DIR)/verdict; \
	fi; \
	wait $$release; \
	echo "signoff: the release's checks"; cat $(CHECK_DIR)/signoff_checks.log; \
	failed=0; \
	for design in "$(SIGNOFF_NAME) $(CHECK_DIR)" "dulnain_b $(REV_B_CHECK_DIR)"; do \
	  set -- $$design; \
	  verdict=$$(cat $$2/verdict 2>/dev/null || echo "FAIL, no verdict in $$2"); \
	  echo "signoff: $$1 $$verdict"; \
	  case "$$verdict" in PASS*) ;; *) failed=1 ;; esac; \
	done; \
	if [ $$failed -ne 0 ]; then echo "signoff: FAIL"; exit 1; fi; \
	echo "signoff: PASS every check"

# Revision B's checks on its ECO database, with its patched copies made first
signoff_checks_b:
	$(MAKE) --no-print-directory rev_b_rtl rev_b_tb $(REV_B_DIR)/design.json
	$(MAKE) --no-print-directory signoff_checks $(REV_B_CHECK_VARS)

# The whole sign-off run goes on in the background while the checks that need only the
# layout run in turn; the rest follow it
define run_checks
	for check in $(1); do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check CLOCK_DB=$(SIGNOFF_DB) \
	    VIEWS_DB=$(SIGNOFF_DB) VIEWS_GDS=$(SIGNOFF_GDS) CLOCK_RUN="$(RUN_NAME)" PAD_SHEET_RUN="$(RUN_NAME)" \
	    || failed="$$failed $$check"; \
	done
endef

signoff_checks:
	@mkdir -p $(CHECK_DIR); rm -f $(CHECK_DIR)/verdict; failed=""; \
	echo "signoff: signoff_run in the background, log in $(CHECK_DIR)/signoff_run.log"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff_run \
	  > $(CHECK_DIR)/signoff_run.log 2>&1 & run=$$!; \
	$(call run_checks,$(CHECKS_LAYOUT)); \
	wait $$run || failed="$$failed signoff_run"; \
	echo "signoff: signoff_run"; cat $(CHECK_DIR)/signoff_run.log; \
	$(call run_checks,$(CHECKS_AFTER_RUN)); \
	if [ -n "$$failed" ]; then verdict="FAIL$$failed"; else verdict="PASS every check"; fi; \
	echo "$$verdict" > $(CHECK_DIR)/verdict; \
	echo "signoff: $(SIGNOFF_NAME) $$verdict"; \
	[ -z "$$failed" ]

# Whole sign-off run
signoff_run:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Flush the four scan chains through the final netlist
scan_shift:
	python3 scripts/scan_shift.py $(SIGNOFF_DB) --work $(CHECK_DIR)/scan_shift

# Show it failing with the outputs of chains 1 and 2 exchanged
scan_shift_bad:
	@mkdir -p $(CHECK_DIR)
	! python3 scripts/scan_shift.py $(SIGNOFF_DB) --work $(CHECK_DIR)/scan_shift_bad --swap-outputs \
	  > $(CHECK_DIR)/scan_shift_bad.log 2>&1
	grep "FAIL chain 1" $(CHECK_DIR)/scan_shift_bad.log

# Unknown output pad pins after reset, on the RTL and the final netlist
RESET_XSIM_RTL ?= rtl

reset_xsim:
	python3 scripts/reset_xsim.py --rtl $(RESET_XSIM_RTL) --db $(SIGNOFF_DB) --work $(CHECK_DIR)/reset_xsim

# Show it failing on RTL with the reset of one transmit clock divider removed
reset_xsim_bad:
	@mkdir -p $(CHECK_DIR)
	! python3 scripts/reset_xsim.py --work $(CHECK_DIR)/reset_xsim_bad \
	  --rtl-patch tests/cases/reset_xsim_no_reset.patch > $(CHECK_DIR)/reset_xsim_bad.log 2>&1
	grep "FAIL RTL: a_txclk" $(CHECK_DIR)/reset_xsim_bad.log

# Edge-case bench on the final netlist, from all ones and three random starts
# The bench files and tests are those of the sign-off configuration.
.PHONY: edge_gatesim edge_gatesim_bad
edge_gatesim:
	python3 scripts/edge_gatesim.py $(SIGNOFF_DB) --config $(SIGNOFF_CONFIG) --work $(CHECK_DIR)/edge_gatesim \
	  --jobs 4

# Show it failing with the irq pad driven low
edge_gatesim_bad:
	@mkdir -p $(CHECK_DIR)
	! python3 scripts/edge_gatesim.py $(SIGNOFF_DB) --work $(CHECK_DIR)/edge_gatesim_bad --tie-low irq \
	  --tests interrupt --seeds seed1 --jobs 4 > $(CHECK_DIR)/edge_gatesim_bad.log 2>&1
	grep "FAIL interrupt seed1" $(CHECK_DIR)/edge_gatesim_bad.log
	grep "FAIL irq_enabled" $(CHECK_DIR)/edge_gatesim_bad.log

# Supply current density from OpenROAD's power grid analysis
# The currents come from the sign-off workload's pin activities, so signoff_run must come first.
DENSITY_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
DENSITY_SPEF ?= $(BUILD_DIR)/8_final_CORNER.spef
DENSITY_CORNERS ?= fast slow
DENSITY_RUN = env $(CHECK_ENV) $(OPENROAD) -python -no_init -threads 1 -exit scripts/current_density.py $(SIGNOFF_DB) \
  --activity $(DENSITY_ACTIVITY)

current_density:
	@failed=""; \
	for corner in $(DENSITY_CORNERS); do \
	  $(DENSITY_RUN) --corner $$corner --spef $(subst CORNER,$$corner,$(DENSITY_SPEF)) \
	    --work $(CHECK_DIR)/current_density || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "current_density: FAIL at$$failed"; exit 1; fi

# Show it failing with every limit cut to a hundredth
current_density_bad:
	@mkdir -p $(CHECK_DIR)
	! $(DENSITY_RUN) --corner fast --spef $(subst CORNER,fast,$(DENSITY_SPEF)) \
	  --work $(CHECK_DIR)/current_density_bad --scale 0.01 > $(CHECK_DIR)/current_density_bad.log 2>&1
	grep "FAIL .* over its limit" $(CHECK_DIR)/current_density_bad.log

# Pad ring against the pad list
pad_check:
	env $(CHECK_ENV) $(OPENROAD) -python -no_init -threads 1 -exit scripts/pad_check.py $(SIGNOFF_DB) \
	  --gds $(SIGNOFF_GDS) --sheet doc/pads.rst

# Show it failing on a pad list with two receive data pads exchanged
pad_check_bad:
	@mkdir -p $(CHECK_DIR)
	! env $(CHECK_ENV) $(OPENROAD) -python -no_init -threads 1 -exit scripts/pad_check.py $(SIGNOFF_DB) \
	  --gds $(SIGNOFF_GDS) --swap "a0_rxd[0]" "a1_rxd[0]" > $(CHECK_DIR)/pad_check_bad.log 2>&1
	grep "FAIL pads west" $(CHECK_DIR)/pad_check_bad.log

# Utilization at the floorplan and the final layout
utilization:
	$(OPENROAD) -python -no_init -threads 1 -exit scripts/utilization.py $(BUILD_DIR)/2_floorplan.odb \
	  $(BUILD_DIR)/5_place.odb $(SIGNOFF_DB)

# Show it failing against a 40% target
utilization_bad:
	@mkdir -p $(CHECK_DIR)
	! $(OPENROAD) -python -no_init -threads 1 -exit scripts/utilization.py $(BUILD_DIR)/2_floorplan.odb \
	  --target 40 > $(CHECK_DIR)/utilization_bad.log 2>&1
	grep "FAIL starting utilization" $(CHECK_DIR)/utilization_bad.log
