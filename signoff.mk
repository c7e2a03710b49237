# Sign-off of the routed level and the project's own checks, included by the Makefile

FULL_OUT = $(SIGNOFF_OUT)/full
FULL_JOBS ?= 8
# The variant that the own checks judge: the routed level, or its repair round
JUDGED_VARIANT ?= $(FLOW_VARIANT)
JUDGED_OUT ?= $(FULL_OUT)
JUDGED_RESULTS = $(BUILD_DIR)/results/asap7/vpc/$(JUDGED_VARIANT)
JUDGED_ORFS = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(JUDGED_VARIANT),$(ORFS))
FINAL_ODB = $(JUDGED_RESULTS)/6_final.odb
# The repair round keeps the chains' order and writes no list of them
JUDGED_CHAINS = $(firstword $(wildcard $(BUILD_DIR)/reports/asap7/vpc/$(JUDGED_VARIANT)/scan_chains.txt) $(REPORTS)/scan_chains.txt)
OWN_DIR = $(CURDIR)/build/own

# Keys of the long steps by content (scripts/step_key.py), so that a make signoff
# stopped part way, or run again in a new checkout over the same build folder, goes
# on from the first step whose inputs changed. $(call keyed,STAMP,INPUTS,TEXTS,
# OUTPUTS,TARGET) makes TARGET and then records the key, unless STAMP holds the key
# of the same inputs and texts and every output is there. A step that fails records
# nothing, so it runs again.
STEP_KEY = python3 scripts/step_key.py
STAMPS = $(CURDIR)/build/stamps
keyed = if $(STEP_KEY) check $(1) --in $(2) --text $(3) --out $(4); then :; \
  else rm -f $(1); $(MAKE) --no-print-directory $(5) && $(STEP_KEY) record $(1) --in $(2) --text $(3); fi
# The command's version, asked once and only where a key needs it
SIGNOFF_VERSION = $(eval SIGNOFF_VERSION := $(shell signoff --version 2>&1 | head -1))$(SIGNOFF_VERSION)
# What every sign-off run reads besides the layout: sources, bench, constraints and
# configuration. runs/signoff.csv is left out: --record writes it, and the record
# check compares the run with the copy that the run itself wrote.
SIGNOFF_IN = design.json rtl tb model tests constraints doc/specification.rst signoff flow/vpc/config.mk
# What the own checks read besides the layout and the sign-off run
OWN_IN = design.json rtl tb model tests constraints signoff flow scripts eco Makefile $(wildcard *.mk)

.PHONY: signoff signoff-frozen signoff-eco release release-frozen release-eco release-frozen-do release-eco-do signoff-run-do own-checks-do eco-own-checks eco-own-checks-do vt-round vt-signoff signoff-run own-checks power-sources power-sources-check final-timing \
  clock-report clock-report-fault flat-sta flat-sta-fault image-routed image-final repair repair-dry repair-signoff

# Both levels from their sources: the frozen level to GDS and its sign-off, the
# late change as a round on it, then the views of both. Every step runs, and the
# target fails at the end if any of them failed.
signoff:
	failed=""; \
	$(MAKE) --no-print-directory signoff-frozen || failed="$$failed signoff-frozen"; \
	$(MAKE) --no-print-directory signoff-eco || failed="$$failed signoff-eco"; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	$(MAKE) --no-print-directory views VIEWS_VARIANT=$(ECO_VARIANT) || failed="$$failed views-eco"; \
	$(MAKE) --no-print-directory image-final || failed="$$failed image-final"; \
	$(MAKE) --no-print-directory image-final IMAGE_VARIANT=$(ECO_VARIANT) || failed="$$failed image-final-eco"; \
	if [ -z "$$failed" ] && ! grep -q '[^[:space:]]' signoff/pending; then \
	  $(MAKE) --no-print-directory release || failed="$$failed release"; \
	fi; \
	if [ -n "$$failed" ]; then echo "make signoff: FAILED in$$failed"; exit 1; fi; \
	echo "make signoff: both levels and their views, every step passed"

# Build the frozen level from its sources to GDS, then judge it. Where the sign-off
# run finds setup, hold, slew or load misses, the repair round on the routed
# database follows, and its result is judged and checked instead.
signoff-frozen:
	$(MAKE) finish
	$(MAKE) final-timing
	failed=""; variant=$(FLOW_VARIANT); out=$(FULL_OUT); \
	$(MAKE) --no-print-directory signoff-run; \
	if python3 scripts/needs_repair.py $(FULL_OUT)/report.json; then \
	  variant=$(REPAIR_VARIANT); out=$(REPAIR_OUT); \
	  if $(MAKE) --no-print-directory repair; then \
	    $(MAKE) --no-print-directory repair-signoff || failed="$$failed repair-signoff"; \
	  else \
	    failed="$$failed repair"; \
	  fi; \
	elif ! grep -q '"verdict": "PASS"' $(FULL_OUT)/report.json; then \
	  failed="$$failed signoff-run"; \
	fi; \
	for step in power-sources-check own-checks; do \
	  $(MAKE) --no-print-directory $$step JUDGED_VARIANT=$$variant JUDGED_OUT=$$out || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff-frozen: FAILED in$$failed"; exit 1; fi; \
	echo "make signoff-frozen: every step passed"

# The late change's bench runs and goals, for the latency check
ECO_BENCH_TARGETS = BENCH_DESIGN=eco/design.json BENCH_LIMITS=signoff/vpc_eco.limits.toml

# The late change on the signed-off level, its sign-off (with Vt swaps in place and a
# second sign-off run where the first finds setup, hold, slew or load misses: the
# late change takes no repair round, which would add cells and wires), the SRAM
# placement against the frozen level, and the own checks that judge a routed database.
# A second sign-off run follows only swaps that ran, since a run empties its folder and
# a failed run keeps no key: after E13S, whose swaps stopped, the same run began again.
signoff-eco:
	$(MAKE) --no-print-directory eco
	failed=""; \
	$(MAKE) --no-print-directory eco-signoff; \
	if python3 scripts/needs_repair.py $(ECO_OUT)/report.json; then \
	  if $(MAKE) --no-print-directory eco-vt; then \
	    $(MAKE) --no-print-directory eco-signoff; \
	  else \
	    failed="$$failed eco-vt"; \
	  fi; \
	fi; \
	grep -q '"verdict": "PASS"' $(ECO_OUT)/report.json || failed="$$failed eco-signoff"; \
	$(MAKE) --no-print-directory eco-own-checks || failed="$$failed eco-own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff-eco: FAILED in$$failed"; exit 1; fi; \
	echo "make signoff-eco: every step passed"

# The own checks that judge the late change's routed database
eco-own-checks:
	@$(call keyed,$(STAMPS)/own-checks-$(ECO_VARIANT),$(OWN_IN) $(FROZEN_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb \
	  $(ECO_RESULTS)/6_final.spef $(ECO_OUT)/report.json,'$(ECO_VARIANT) $(ECO_OUT)',,eco-own-checks-do)

eco-own-checks-do:
	failed=""; \
	for step in eco-macros eco-macros-bad \
	  "check-targets VT_ODB=$(ECO_RESULTS)/6_final.odb BENCH_RUNS=$(ECO_OUT) $(ECO_BENCH_TARGETS)" \
	  "check-targets-bad VT_ODB=$(ECO_RESULTS)/6_final.odb BENCH_RUNS=$(ECO_OUT) $(ECO_BENCH_TARGETS)" \
	  scan-shift scan-shift-fault clock-report clock-report-fault flat-sta flat-sta-fault; do \
	  $(MAKE) --no-print-directory $$step JUDGED_VARIANT=$(ECO_VARIANT) JUDGED_OUT=$(ECO_OUT) || failed="$$failed [$$step]"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of the late change: FAILED in$$failed"; exit 1; fi; \
	echo "own checks of the late change: every script passed, and each failed on its bad input"

# The release bars on both levels, once nothing is pending. A release run compares its
# figures with runs/signoff.csv, which the sign-off runs wrote with --record (the command
# refuses --release and --record together). The two runs are separate targets, each kept
# by its key, so that they can run apart.
release: release-frozen release-eco

release-frozen:
	@$(call keyed,$(SIGNOFF_OUT)/release.key,$(SIGNOFF_IN) $(RESULTS)/1_2_yosys.v $(FROZEN_RESULTS)/6_final.odb \
	  $(FROZEN_RESULTS)/6_final.gds,'vpc $(FROZEN_VARIANT)' '$(SIGNOFF_VERSION)' 'jobs $(FULL_JOBS)',\
	  $(SIGNOFF_OUT)/release/report.json,release-frozen-do)

release-eco:
	@$(call keyed,$(SIGNOFF_OUT)/release_eco.key,$(SIGNOFF_IN) eco $(ECO_SRC_READ) $(ECO_RESULTS)/1_2_yosys.v \
	  $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds $(FROZEN_RESULTS)/6_final.odb,\
	  'vpc_eco $(FROZEN_VARIANT)' '$(SIGNOFF_VERSION)' 'jobs $(FULL_JOBS)',$(SIGNOFF_OUT)/release_eco/report.json,release-eco-do)

release-frozen-do:
	signoff run signoff/vpc.toml -D variant=$(FROZEN_VARIANT) --release -j $(FULL_JOBS) --out $(SIGNOFF_OUT)/release

release-eco-do:
	signoff run signoff/vpc_eco.toml -D frozen=$(FROZEN_VARIANT) --release -j $(FULL_JOBS) --out $(SIGNOFF_OUT)/release_eco

# The sign-off command on the routed, filled and streamed level, both modes
# Each run's database is recorded by content beside its folder, for the views.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run (its record check
# compares the main figures with that file, within 2%).
SIGNOFF_FLAGS ?=

signoff-run:
	@$(call keyed,$(FULL_OUT).key,$(SIGNOFF_IN) $(RESULTS)/1_2_yosys.v $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds,\
	  'vpc $(FLOW_VARIANT)' '$(SIGNOFF_VERSION)' 'flags $(SIGNOFF_FLAGS)' 'jobs $(FULL_JOBS)',$(FULL_OUT)/report.json,signoff-run-do)

signoff-run-do:
	mkdir -p $(SIGNOFF_OUT) && sha256sum $(RESULTS)/6_final.odb > $(FULL_OUT).odb.sha256
	signoff run signoff/vpc.toml $(SIGNOFF_FLAGS) -j $(FULL_JOBS) --out $(FULL_OUT)

# The project's own scripts, for the targets that the command does not judge
own-checks:
	@$(call keyed,$(STAMPS)/own-checks-$(JUDGED_VARIANT),$(OWN_IN) $(FINAL_ODB) $(JUDGED_RESULTS)/6_final.spef \
	  $(JUDGED_CHAINS) $(JUDGED_OUT)/report.json,'$(JUDGED_VARIANT) $(JUDGED_OUT)',,\
	  own-checks-do JUDGED_VARIANT=$(JUDGED_VARIANT) JUDGED_OUT=$(JUDGED_OUT))

own-checks-do:
	failed=""; \
	for step in "check-floorplan CHECK_CHAINS=required" check-floorplan-faults \
	  "check-targets VT_ODB=$(FINAL_ODB) BENCH_RUNS=$(JUDGED_OUT)" "check-targets-bad VT_ODB=$(FINAL_ODB) BENCH_RUNS=$(JUDGED_OUT)" \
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
CLOCK_REPORT = VPC_ODB=6_final.odb VPC_ODB_SDC=6_final.sdc VPC_SPEF=$(JUDGED_RESULTS)/6_final.spef \
  $(JUDGED_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl

clock-report:
	$(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_slow CORNERS=slow
	$(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_fast CORNERS=fast

# One port register clocked through four extra buffers must fail the port skew limit,
# and one register-file read clock taken past its gate must fail the port-gate check
clock-report-fault:
	mkdir -p $(OWN_DIR)
	VPC_FAULT=1 $(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_fault CORNERS=slow > $(OWN_DIR)/clock_fault.log 2>&1; \
	  status=$$?; grep -E "clock_report: fault|^ports " $(OWN_DIR)/clock_fault.log; \
	  if [ $$status = 0 ] || ! grep -q "^ports clk .* FAIL " $(OWN_DIR)/clock_fault.log; then \
	    echo "clock report: MISSED, the delayed port register passed"; exit 1; fi; \
	  echo "clock report: caught the delayed port register"
	VPC_GATE_FAULT=1 $(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_gate_fault CORNERS=slow > $(OWN_DIR)/clock_gate_fault.log 2>&1; \
	  status=$$?; grep -E "clock_report: fault|register-file clock pins|not behind" $(OWN_DIR)/clock_gate_fault.log; \
	  if [ $$status = 0 ] || ! grep -q "rclk is not behind a gate enabled by ren_in" $(OWN_DIR)/clock_gate_fault.log; then \
	    echo "clock report: MISSED, the ungated read clock passed"; exit 1; fi; \
	  echo "clock report: caught the ungated read clock"

# Flat timing in sta from the sign-off run's netlist and parasitics, held to its slack
FLAT_DIR = $(OWN_DIR)/flat_sta
flat_libs = $(shell $(ORFS) print-$(1)_LIB_FILES 2>/dev/null | sed -n 's/^$(1)_LIB_FILES: //p')
FLAT_STA = python3 scripts/flat_sta.py --run $(JUDGED_OUT) \
  --slow-libs "$(call flat_libs,SLOW)" --fast-libs "$(call flat_libs,FAST)"

flat-sta:
	$(FLAT_STA) --work $(FLAT_DIR)/run

# Parasitics with all nets but the first taken out must fail: the other nets are
# unannotated. (A file with no net at all is refused by the SPEF reader.)
flat-sta-fault:
	rm -rf $(FLAT_DIR)/empty_spef && mkdir -p $(FLAT_DIR)/empty_spef
	for spef in $(JUDGED_OUT)/parasitics/*.spef; do \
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

# Picture of a finished level's cells by unit, lanes told apart, macros outlined:
# IMAGE_VARIANT (the signed-off frozen variant by default) to its reports folder
IMAGE_VARIANT ?= $(FROZEN_VARIANT)
IMAGE_REPORTS = $(BUILD_DIR)/reports/asap7/vpc/$(IMAGE_VARIANT)
image-final:
	VPC_BOXES_STAGE=6_final $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(IMAGE_VARIANT),$(ORFS)) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/layout_boxes.tcl RUN_LOG_NAME_STEM=layout_boxes_final
	klayout -zz -r scripts/layout_image.py -rd boxes=$(IMAGE_REPORTS)/layout_boxes_6_final.csv -rd image=$(IMAGE_REPORTS)/vpc_final.png

# Repair round on the routed level (flow/lib/repair.tcl), against the parasitics of
# the sign-off run, into a variant of its own; then the flow's fill, final netlist,
# SPEF and GDS for that variant
REPAIR_VARIANT = $(FLOW_VARIANT)_repair
REPAIR_RESULTS = $(BUILD_DIR)/results/asap7/vpc/$(REPAIR_VARIANT)
REPAIR_SPEF_DIR ?= $(FULL_OUT)/parasitics
REPAIR_ORFS = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(REPAIR_VARIANT),$(ORFS))
REPAIR_OUT = $(SIGNOFF_OUT)/repair
# Margins of the round, in ps. On run F1 a hold margin of 15 ps put in 3,300
# buffers where sign-off saw 4 endpoints under 0.
REPAIR_SETUP_MARGIN ?= 10
REPAIR_HOLD_MARGIN ?= 5
REPAIR_ENV = VPC_REPAIR_ODB=$(RESULTS)/5_route.odb VPC_REPAIR_SPEF_DIR=$(abspath $(REPAIR_SPEF_DIR)) \
  VPC_REPAIR_SETUP_MARGIN=$(REPAIR_SETUP_MARGIN) VPC_REPAIR_HOLD_MARGIN=$(REPAIR_HOLD_MARGIN)

repair:
	rm -rf $(REPAIR_RESULTS) && mkdir -p $(REPAIR_RESULTS)
	$(REPAIR_ENV) $(REPAIR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/repair.tcl RUN_LOG_NAME_STEM=repair
	$(REPAIR_ORFS) SKIP_INCREMENTAL_REPAIR=1 do-route
	$(REPAIR_ORFS) do-finish
	$(REPAIR_ORFS) do-gds

# Threshold-voltage round: Vt swaps of the same footprint on the routed level,
# against the sign-off run's parasitics, with no cell moved and no wire changed
VT_VARIANT = $(FLOW_VARIANT)_vt
VT_RESULTS = $(BUILD_DIR)/results/asap7/vpc/$(VT_VARIANT)
VT_ORFS = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(VT_VARIANT),$(ORFS))
VT_OUT = $(SIGNOFF_OUT)/vt

vt-round:
	rm -rf $(VT_RESULTS) && mkdir -p $(VT_RESULTS)
	VPC_REPAIR_ODB=$(RESULTS)/5_route.odb VPC_REPAIR_SPEF_DIR=$(abspath $(REPAIR_SPEF_DIR)) \
	  $(VT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/vt_round.tcl RUN_LOG_NAME_STEM=vt_round
	$(VT_ORFS) do-finish
	$(VT_ORFS) do-gds

vt-signoff:
	mkdir -p $(SIGNOFF_OUT) && sha256sum $(VT_RESULTS)/6_final.odb > $(VT_OUT).odb.sha256
	signoff run signoff/vpc.toml -D variant=$(VT_VARIANT) $(SIGNOFF_FLAGS) -j $(FULL_JOBS) --out $(VT_OUT)

# The edits and legalization alone, on the database of this variant, without routing
repair-dry:
	rm -rf $(REPAIR_RESULTS) && mkdir -p $(REPAIR_RESULTS)
	VPC_REPAIR_DRY=1 $(REPAIR_ENV) $(REPAIR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/repair.tcl RUN_LOG_NAME_STEM=repair_dry

# The sign-off command on the repaired level
repair-signoff:
	mkdir -p $(SIGNOFF_OUT) && sha256sum $(REPAIR_RESULTS)/6_final.odb > $(REPAIR_OUT).odb.sha256
	signoff run signoff/vpc.toml -D variant=$(REPAIR_VARIANT) $(SIGNOFF_FLAGS) -j $(FULL_JOBS) --out $(REPAIR_OUT)
