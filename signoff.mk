# Sign-off of the routed level and the project's own checks, included by the Makefile

FULL_OUT = $(SIGNOFF_OUT)/full
FULL_JOBS ?= 8
FINAL_ODB = $(RESULTS)/6_final.odb
OWN_DIR = $(CURDIR)/build/own

.PHONY: signoff signoff-run own-checks power-sources power-sources-check final-timing \
  clock-report clock-report-fault flat-sta flat-sta-fault image-routed eco eco-dry eco-signoff

# Build the level from its sources to GDS, then judge it. Every step runs, and the
# target fails at the end if any of them failed.
signoff:
	$(MAKE) finish
	$(MAKE) final-timing
	failed=""; \
	for step in power-sources-check signoff-run own-checks; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAILED in$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# The sign-off command on the routed, filled and streamed level, both modes
signoff-run:
	signoff run signoff/vpc.toml -j $(FULL_JOBS) --out $(FULL_OUT)

# The project's own scripts, for the targets that the command does not judge
own-checks:
	failed=""; \
	for step in "check-floorplan CHECK_CHAINS=required" check-floorplan-faults \
	  "check-targets VT_ODB=$(FINAL_ODB) BENCH_RUNS=$(FULL_OUT)" "check-targets-bad VT_ODB=$(FINAL_ODB) BENCH_RUNS=$(FULL_OUT)" \
	  scan-shift scan-shift-fault clock-report clock-report-fault flat-sta flat-sta-fault; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed [$$step]"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAILED in $$failed"; exit 1; fi; \
	echo "own checks: every script passed, and each failed on its bad input"

# Bump feed points for static IR, from the routed grid
power-sources:
	mkdir -p $(OWN_DIR)
	openroad -no_init -no_splash -python -exit scripts/bump_sources.py -- --odb $(FINAL_ODB) --out signoff/vpc.power.toml

# The committed feed points must match the grid that was built
power-sources-check:
	mkdir -p $(OWN_DIR)
	openroad -no_init -no_splash -python -exit scripts/bump_sources.py -- --odb $(FINAL_ODB) --out $(OWN_DIR)/vpc.power.toml
	diff -q signoff/vpc.power.toml $(OWN_DIR)/vpc.power.toml || \
	  { echo "power sources: FAIL, signoff/vpc.power.toml is not from this grid; run make power-sources"; exit 1; }

# The flow's own timing of the routed level, both modes at both corners
final-timing:
	VPC_MODE=func $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_final.tcl RUN_LOG_NAME_STEM=report_final_func
	VPC_MODE=shift $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_final.tcl RUN_LOG_NAME_STEM=report_final_shift

# Insertion delay, port register skew and register-file clock lead, one corner a session
CLOCK_REPORT = VPC_ODB=6_final.odb VPC_ODB_SDC=6_final.sdc VPC_SPEF=$(RESULTS)/6_final.spef \
  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl

clock-report:
	$(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_slow CORNERS=slow
	$(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_fast CORNERS=fast

# One port register clocked through four extra buffers must fail the port skew limit
clock-report-fault:
	mkdir -p $(OWN_DIR)
	VPC_FAULT=1 $(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_fault CORNERS=slow > $(OWN_DIR)/clock_fault.log 2>&1; \
	  status=$$?; grep -E "clock_report: fault|^ports " $(OWN_DIR)/clock_fault.log; \
	  if [ $$status = 0 ] || ! grep -q "^ports clk .* FAIL " $(OWN_DIR)/clock_fault.log; then \
	    echo "clock report: MISSED, the delayed port register passed"; exit 1; fi; \
	  echo "clock report: caught the delayed port register"

# Flat timing in sta from the sign-off run's netlist and parasitics, held to its slack
FLAT_DIR = $(OWN_DIR)/flat_sta
flat_libs = $(shell $(ORFS) print-$(1)_LIB_FILES 2>/dev/null | sed -n 's/^$(1)_LIB_FILES: //p')
FLAT_STA = python3 scripts/flat_sta.py --run $(FULL_OUT) \
  --slow-libs "$(call flat_libs,SLOW)" --fast-libs "$(call flat_libs,FAST)"

flat-sta:
	$(FLAT_STA) --work $(FLAT_DIR)/run

# Parasitics with all nets but the first taken out must fail: the other nets are
# unannotated. (A file with no net at all is refused by the SPEF reader.)
flat-sta-fault:
	rm -rf $(FLAT_DIR)/empty_spef && mkdir -p $(FLAT_DIR)/empty_spef
	for spef in $(FULL_OUT)/parasitics/*.spef; do \
	  awk '/^\*D_NET/ { nets++ } nets <= 1 { print } nets == 1 && /^\*END/ { exit }' $$spef \
	    > $(FLAT_DIR)/empty_spef/$$(basename $$spef) || exit 1; \
	done
	$(FLAT_STA) --work $(FLAT_DIR)/fault --spef-dir $(FLAT_DIR)/empty_spef > $(FLAT_DIR)/fault.log 2>&1; \
	  status=$$?; tail -4 $(FLAT_DIR)/fault.log; \
	  if [ $$status = 0 ] || ! grep -q "unannotated drivers" $(FLAT_DIR)/fault.log; then \
	    echo "flat sta: MISSED, parasitics without nets passed"; exit 1; fi; \
	  echo "flat sta: caught the parasitics without nets"

# Routed layout picture from the GDS, signal layers M2 to M7 only
image-routed:
	klayout -zz -r scripts/gds_image.py -rd gds=$(RESULTS)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd image=$(REPORTS)/vpc_routed.png -rd width=1200

# ECO round on the routed level (flow/lib/eco.tcl), against the parasitics of the
# sign-off run, into a variant of its own; then the flow's fill, final netlist, SPEF
# and GDS for that variant
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_RESULTS = $(BUILD_DIR)/results/asap7/vpc/$(ECO_VARIANT)
ECO_SPEF_DIR ?= $(FULL_OUT)/parasitics
ECO_ORFS = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS))
ECO_OUT = $(SIGNOFF_OUT)/eco
# Margins of the round, in ps. On run F1 a hold margin of 15 ps put in 3,300
# buffers where sign-off saw 4 endpoints under 0.
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 5
ECO_ENV = VPC_ECO_ODB=$(RESULTS)/5_route.odb VPC_ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) \
  VPC_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) VPC_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

eco:
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	$(ECO_ENV) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=eco
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) gds

# The edits and legalization alone, on the database of this variant, without routing
eco-dry:
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	VPC_ECO_DRY=1 $(ECO_ENV) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=eco_dry

# The sign-off command on the ECO's result
eco-signoff:
	signoff run signoff/vpc.toml -D variant=$(ECO_VARIANT) -j $(FULL_JOBS) --out $(ECO_OUT)
