# Own target checks, included by the Makefile

FLOW_VARIANT ?= lanes2
SIGNOFF_OUT ?= build/signoff-runs
TARGET_DIR = $(CURDIR)/build/targets
OPENROAD_PYTHON = openroad -no_init -no_splash -threads 1 -python -exit
comma = ,

# Inputs, each of which can be set on the command line
VT_ODB ?= $(CURDIR)/build/flow/results/asap7/vpc/$(FLOW_VARIANT)/6_final.odb
BENCH_RUNS ?= $(SIGNOFF_OUT)/bench

.PHONY: check-targets check-targets-bad check-vt check-vt-bad check-latency check-latency-bad \
  check-reset check-reset-bad

# Run a check, keep its log in $(2).log, and pass only on exit status 0 with a line matching $(3)
run_logged = ( $(1); echo $$? > $(2).status ) 2>&1 | tee $(2).log; status=$$(cat $(2).status); \
  if [ $$status = 0 ] && ! grep -Eq -- '$(3)' $(2).log; then echo "No line /$(3)/ from $(notdir $(2)), so FAIL"; status=1; fi; \
  exit $$status

# Run a check on a bad input, and pass only when it fails with a line matching $(3)
expect_fail = ( $(1); echo $$? > $(2).status ) > $(2).log 2>&1; cat $(2).log; \
  status=$$(cat $(2).status); \
  if [ $$status = 0 ]; then echo "Bad input: MISSED, the check passed on $(notdir $(2))"; exit 1; fi; \
  if ! grep -Eq -- '$(3)' $(2).log; then echo "Bad input: MISSED, no line /$(3)/ from $(notdir $(2))"; exit 1; fi; \
  echo "Bad input: caught $(notdir $(2)), exit status $$status: $$(grep -E -m1 -- '$(3)' $(2).log)"

check-targets: check-vt check-latency check-reset

check-targets-bad: check-vt-bad check-latency-bad check-reset-bad

# Vt mix

# Copy the database first, because a flow run may be rewriting it
check-vt:
	mkdir -p $(TARGET_DIR)/vt
	cp $(VT_ODB) $(TARGET_DIR)/vt/$(notdir $(VT_ODB)) || { echo "Vt mix: FAIL, cannot copy $(VT_ODB)"; exit 2; }
	@$(call run_logged,$(OPENROAD_PYTHON) scripts/check_vt.py -- --odb $(TARGET_DIR)/vt/$(notdir $(VT_ODB)),$(TARGET_DIR)/vt/check,^Vt mix: PASS)

check-vt-bad:
	rm -rf $(TARGET_DIR)/vt_bad
	mkdir -p $(TARGET_DIR)/vt_bad
	cp $(VT_ODB) $(TARGET_DIR)/vt_bad/source.odb || { echo "Vt mix: bad copy not made, cannot copy $(VT_ODB)"; exit 2; }
	$(OPENROAD_PYTHON) scripts/check_vt.py -- --odb $(TARGET_DIR)/vt_bad/source.odb --make-bad $(TARGET_DIR)/vt_bad/slvt_over.odb
	rm -f $(TARGET_DIR)/vt_bad/source.odb
	@$(call expect_fail,$(OPENROAD_PYTHON) scripts/check_vt.py -- --odb $(TARGET_DIR)/vt_bad/slvt_over.odb,$(TARGET_DIR)/vt_bad/slvt_over,^Vt mix: FAIL$(comma) SLVT 26\.[0-9]+% .* over 25%)
	rm -f $(TARGET_DIR)/vt_bad/slvt_over.odb

# Bench latency per primitive kind, and the workload rate

# The bench's runs and goals: the frozen design's, or the late change's
# (BENCH_DESIGN=eco/design.json BENCH_LIMITS=signoff/vpc_eco.limits.toml), whose runs
# take several tests each
BENCH_DESIGN ?= design.json
BENCH_LIMITS ?= signoff/vpc.limits.toml
LATENCY_CHECK = python3 scripts/check_bench_latency.py --design $(BENCH_DESIGN) --limits $(BENCH_LIMITS)

check-latency:
	mkdir -p $(TARGET_DIR)/latency
	@$(call run_logged,$(LATENCY_CHECK) --runs $(BENCH_RUNS),$(TARGET_DIR)/latency/check,^Bench latency: PASS)

# Raise the first setup latency of the mix test to 29, and remove every case line of
# the clip_strip test, each in the log of the run that holds the test
LATENCY_BAD = $(TARGET_DIR)/latency_bad

check-latency-bad:
	rm -rf $(LATENCY_BAD)
	for copy in raised removed; do \
	  mkdir -p $(LATENCY_BAD)/$$copy/bench && cp $(BENCH_RUNS)/bench/run.*.log $(LATENCY_BAD)/$$copy/bench/ || exit 1; \
	done
	mix=$$(grep -l '^\[mix\] .*setup latency max' $(LATENCY_BAD)/raised/bench/run.*.log) && [ $$(echo "$$mix" | wc -l) = 1 ] || \
	  { echo "Bench latency: bad copy not made, no single log with the mix test"; exit 2; }; \
	sed -i '0,/^\[mix\] .*setup latency max [0-9]*/{/^\[mix\] /s/setup latency max [0-9]*/setup latency max 29/}' "$$mix"
	strip=$$(grep -l '^\[clip_strip\] .*: case .* done in ' $(LATENCY_BAD)/removed/bench/run.*.log) && [ $$(echo "$$strip" | wc -l) = 1 ] || \
	  { echo "Bench latency: bad copy not made, no single log with the clip_strip test"; exit 2; }; \
	sed -i '/^\[clip_strip\] .*: case .* done in /d' "$$strip"
	@$(call expect_fail,$(LATENCY_CHECK) --runs $(LATENCY_BAD)/raised,$(LATENCY_BAD)/raised,FAILED mix: setup latency 29 cycles in case mix .*over 28)
	@$(call expect_fail,$(LATENCY_CHECK) --runs $(LATENCY_BAD)/removed,$(LATENCY_BAD)/removed,FAILED clip_strip: no case latency line)

# Four-state reset simulation

# The RTL of BENCH_DESIGN: the frozen sources, or for the late change the patched
# copies in build/eco/src, with the reset bench and models from the same tree (the
# folder of the design's bench). Each design builds in a folder of its own.
RESET_DIR = $(TARGET_DIR)/reset$(if $(filter-out design.json,$(BENCH_DESIGN)),_$(notdir $(patsubst %/,%,$(dir $(BENCH_DESIGN)))))
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))')
RESET_TB = $(shell python3 -c 'import json, os; print(os.path.dirname(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"][0]))')
RESET_SOURCES = $(RTL_FILES) $(sort $(wildcard $(RESET_TB)/models/*.sv)) $(RESET_TB)/reset_x_tb.sv

# Icarus notes every always_comb that reads part of a vector. Count those notes and show any other message.
$(RESET_DIR)/reset_x.vvp: $(RESET_SOURCES) $(BENCH_DESIGN)
	mkdir -p $(RESET_DIR)
	@echo "Reset X: compiling $(words $(RESET_SOURCES)) files of $(BENCH_DESIGN) with $$(iverilog -V 2>&1 | head -1)"
	@iverilog -g2012 -o $@ -s reset_x_tb $(RESET_SOURCES) > $(RESET_DIR)/compile.log 2>&1 || \
	  { cat $(RESET_DIR)/compile.log; echo "Reset X: FAIL, Icarus cannot compile the sources"; exit 1; }
	@grep -v 'sorry: constant selects in always_\* processes' $(RESET_DIR)/compile.log || true
	@echo "Reset X: compiled, $$(grep -c 'sorry: constant selects' $(RESET_DIR)/compile.log) notes of a process sensitive to a whole vector"

check-reset: $(RESET_DIR)/reset_x.vvp
	@$(call run_logged,vvp -n $<,$(RESET_DIR)/check,^Reset X: PASS)

check-reset-bad: $(RESET_DIR)/reset_x.vvp
	@$(call expect_fail,vvp -n $< +skip_reset=core,$(RESET_DIR)/skip_core,^\[reset_x\] ERROR [a-z_]+ is [01]*x)
	@$(call expect_fail,vvp -n $< +skip_reset=cfg,$(RESET_DIR)/skip_cfg,^\[reset_x\] ERROR vtx_ready=0 idx_ready=0$(comma) not ready)
