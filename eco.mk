# Late change, built on a copy of the frozen sources

SIGNOFF_OUT ?= build/signoff-runs
SIGNOFF_JOBS ?= 6

ECO_SRC = build/eco/src
# What the sign-off command and the own checks read of the patched copy: the design
# file, RTL, bench, model, cases and the patched specification. The other patched
# documents are read by neither, so the late change's keys leave them out.
ECO_SRC_READ = $(addprefix $(ECO_SRC)/,design.json rtl tb model tests doc/specification.rst)
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/doc.patch eco/tb_base.patch $(wildcard eco/tb.patch)

.PHONY: eco-sources eco-bench eco-coverage

# Copy the frozen sources afresh, patch them and regenerate the cases from the patched model
# Each hunk must match exactly (no fuzz), so a patch that has drifted from the frozen
# sources stops the build instead of landing in the wrong place.
eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R rtl tb model tests doc design.json $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for file in $(ECO_PATCHES); do \
	  echo "eco-sources: applying $$file"; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$file || exit 1; \
	done
	python3 $(ECO_SRC)/model/gen_cases.py

# Run the frozen bench's checks on the patched sources
eco-bench: eco-sources
	signoff run signoff/vpc_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/eco-bench

# Coverage of the patched sources by the bench, against the same bars as the frozen design's
eco-coverage: eco-sources
	signoff run signoff/vpc_eco.toml -j $(SIGNOFF_JOBS) --only coverage --out $(SIGNOFF_OUT)/eco-coverage

# ECO round on the frozen routed database, into a variant of its own
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_RESULTS = $(BUILD_DIR)/results/asap7/vpc/$(ECO_VARIANT)
ECO_OBJECTS = $(BUILD_DIR)/objects/asap7/vpc/$(ECO_VARIANT)
ECO_ORFS = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS))
ECO_VERILOG = $(shell python3 -c 'import json; print(" ".join(f.replace("build/eco/src/", "$(abspath $(ECO_SRC))/", 1) for f in json.load(open("eco/design.json"))["files"]))')

# Units whose logic the late change touches. A flop input or unit output that
# Yosys proves unchanged keeps its frozen cone; the others take the patched logic,
# which keeps every frozen cell that a patched cell matches.
ECO_UNITS = g_lane[0].u_lane/u_smallprim g_lane[1].u_lane/u_smallprim u_regs u_cfg_cdc
ECO_OLD_UNITS = $(ECO_OBJECTS)/eco_units_frozen.txt
ECO_NEW_UNITS = $(ECO_OBJECTS)/eco_units_patched.txt
ECO_CONES = $(ECO_OBJECTS)/eco_cones

# The round starts from the signed-off level (the repair round's variant where it
# has a final database), from the routed database that the final stage reads,
# fillers included, with the parasitics that the final stage extracted from it.
# With ECO_START_SPEF empty, every net is estimated from placement instead.
FROZEN_VARIANT ?= $(if $(wildcard $(REPAIR_RESULTS)/6_final.odb),$(REPAIR_VARIANT),$(FLOW_VARIANT))
FROZEN_RESULTS = $(BUILD_DIR)/results/asap7/vpc/$(FROZEN_VARIANT)
ECO_FROZEN_NETLIST ?= $(RESULTS)/1_2_yosys.v
ECO_START_ODB ?= $(FROZEN_RESULTS)/5_route.odb
ECO_START_SDC ?= $(FROZEN_RESULTS)/5_route.sdc
ECO_START_SPEF ?= $(FROZEN_RESULTS)/6_final.spef

# Margins as in the repair round, in ps
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 5

ECO_DRY ?= 0
ECO_ENV = VPC_ECO_ODB=$(ECO_START_ODB) VPC_ECO_SDC=$(ECO_START_SDC) VPC_ECO_SPEF=$(ECO_START_SPEF) \
  VPC_ECO_OLD_UNITS=$(ECO_OLD_UNITS) VPC_ECO_NEW_UNITS=$(ECO_NEW_UNITS) \
  VPC_ECO_UNITS="$(ECO_UNITS)" VPC_ECO_CONES=$(ECO_CONES) VPC_ECO_DRY=$(ECO_DRY) \
  VPC_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) VPC_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
ECO_SIGNOFF_JOBS ?= 8

.PHONY: eco-synth eco-synth-do eco-round eco eco-layout eco-patched eco-routed eco-route eco-final eco-final-do eco-vt eco-dry eco-signoff eco-signoff-do eco-macros eco-macros-bad

# Synthesize the patched RTL with the frozen flow's synthesis (kept where its inputs
# are unchanged: scripts/step_key.py, in signoff.mk)
# (the same project files as the frozen synthesis in scripts/restamp.py, and the RTL patch)
ECO_SYNTH_IN = eco/rtl.patch eco/design.json design.json rtl constraints flow/vpc/config.mk flow/lib/synth_keep.tcl Makefile eco.mk
eco-synth: eco-sources
	@$(call keyed,$(STAMPS)/eco-synth,$(ECO_SYNTH_IN),'$(ECO_VARIANT)',$(ECO_RESULTS)/1_2_yosys.v,eco-synth-do)

# Only the synthesis files are taken away: the later steps are kept or made again by
# the content of their own inputs, the new netlist among them.
eco-synth-do:
	rm -rf $(ECO_RESULTS)/1_* $(ECO_RESULTS)/clock_period.txt $(ECO_RESULTS)/mem.json \
	  $(BUILD_DIR)/logs/asap7/vpc/$(ECO_VARIANT)/1_* $(BUILD_DIR)/reports/asap7/vpc/$(ECO_VARIANT)/synth_*
	$(ECO_ORFS) synth VERILOG_FILES="$(ECO_VERILOG)"

# List the units' cells in both netlists, prove which cones keep their function,
# then edit a copy of the routed level
eco-round:
	rm -rf $(ECO_CONES) && mkdir -p $(ECO_OBJECTS)
	VPC_ECO_NETLIST_IN=$(ECO_FROZEN_NETLIST) VPC_ECO_NETLIST_OUT=$(ECO_OLD_UNITS) VPC_ECO_UNITS="$(ECO_UNITS)" \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_netlist.tcl RUN_LOG_NAME_STEM=eco_units_frozen
	VPC_ECO_NETLIST_IN=$(ECO_RESULTS)/1_2_yosys.v VPC_ECO_NETLIST_OUT=$(ECO_NEW_UNITS) VPC_ECO_UNITS="$(ECO_UNITS)" \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_netlist.tcl RUN_LOG_NAME_STEM=eco_units_patched
	VPC_ECO_OLD_UNITS=$(ECO_OLD_UNITS) VPC_ECO_NEW_UNITS=$(ECO_NEW_UNITS) VPC_ECO_CONES=$(ECO_CONES) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_cones.tcl RUN_LOG_NAME_STEM=eco_cones
	yosys -q -l $(ECO_CONES)/prove.log -s $(ECO_CONES)/prove.ys
	$(ECO_ENV) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=$(if $(filter 1,$(ECO_DRY)),eco_dry,eco)

# The late change to GDS: the round, then the flow's own global route, detailed
# route, fill, final netlist, SPEF and GDS from the round's database, with every
# signal net routed again (see round_write_unrouted in flow/lib/round.tcl). The do-
# targets start from the round's database; the plain ones would rebuild the earlier
# stages of the variant from the patched netlist. The global route stage's repair is
# left out (SKIP_INCREMENTAL_REPAIR): the round's own repair closes timing, and that
# repair would resize and move start cells that [frozen] keeps. The platform's
# layers carry no antenna rules, so the route stages' antenna repair adds nothing.
# Each of the three steps (round, route, final stages and GDS) is kept where the
# content of its inputs is unchanged, so that a stopped make goes on from the step
# that changed. Detailed routing runs at ECO_ROUTE_CORES threads, pinned: E9, whose
# route this reproduces, took 1 h 33 min at 12 threads with a peak of 44.1 GB, so
# nothing else may run beside it on a machine of 48 GB.
ECO_ROUTE_CORES ?= 12
ECO_ROUTE_ORFS = $(ECO_ORFS) SKIP_INCREMENTAL_REPAIR=1
# The flow's configuration and hooks that the round and the route stages read
ECO_FLOW_IN = flow/vpc constraints Makefile eco.mk $(addprefix flow/lib/,eco.tcl eco_netlist.tcl eco_cones.tcl round.tcl \
  dont_touch.tcl region_members.tcl padding.tcl)
ECO_KEEP_IN = $(ECO_START_ODB) $(ECO_START_SDC) $(ECO_START_SPEF) $(ECO_FROZEN_NETLIST) $(ECO_RESULTS)/1_2_yosys.v $(ECO_FLOW_IN)
ECO_KEEP_TEXT = 'units $(ECO_UNITS)' 'margins $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)' 'cores $(NUM_CORES)'
eco: eco-synth
	$(MAKE) --no-print-directory eco-layout

# From the patched synthesis on, for a restart after eco-synth
eco-layout:
	$(MAKE) --no-print-directory eco-patched
	$(MAKE) --no-print-directory eco-routed
	$(MAKE) --no-print-directory eco-final
	cat $(BUILD_DIR)/reports/asap7/vpc/$(ECO_VARIANT)/eco_counts.txt

# The round, kept where the start level, both netlists and the scripts are unchanged
eco-patched:
	@$(call keyed,$(STAMPS)/eco-round,$(ECO_KEEP_IN),$(ECO_KEEP_TEXT),$(ECO_RESULTS)/4_cts.odb $(ECO_OBJECTS)/eco_frozen_kept.txt,eco-round ECO_DRY=0)

# The route, kept where the round's database is unchanged
eco-routed:
	@$(call keyed,$(STAMPS)/eco-route,$(ECO_RESULTS)/4_cts.odb $(ECO_RESULTS)/4_cts.sdc $(ECO_FLOW_IN),\
	  'cores $(NUM_CORES) $(ECO_ROUTE_CORES)',$(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc,eco-route)

# Global route at NUM_CORES threads, detailed route at ECO_ROUTE_CORES
eco-route:
	$(ECO_ROUTE_ORFS) do-5_1_grt
	$(ECO_ROUTE_ORFS) NUM_CORES=$(ECO_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Fill, final netlist, SPEF and GDS, from the routed database
eco-final:
	@$(call keyed,$(STAMPS)/eco-final,$(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(ECO_FLOW_IN),'cores $(NUM_CORES)',\
	  $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.gds,eco-final-do)

eco-final-do:
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds

# Vt swaps of the same footprint on the late change's routed level, in place, against
# the parasitics of its sign-off run, for the misses that the route leaves: setup,
# slew and hold (flow/lib/vt_round.tcl). Start cells that [frozen] keeps are left
# alone (the round's list of them), and no wire changes. The routed database before
# the swaps is kept as 5_route_before_vt.odb, and the final stages follow.
ECO_VT_SPEF_DIR ?= $(ECO_OUT)/parasitics
eco-vt:
	test -f $(ECO_RESULTS)/5_route_before_vt.odb || cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route_before_vt.odb
	VPC_REPAIR_ODB=$(ECO_RESULTS)/5_route_before_vt.odb VPC_REPAIR_SPEF_DIR=$(abspath $(ECO_VT_SPEF_DIR)) \
	  VPC_VT_KEEP=$(ECO_OBJECTS)/eco_frozen_kept.txt \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/vt_round.tcl RUN_LOG_NAME_STEM=eco_vt
	$(MAKE) --no-print-directory eco-final

# The same round stopped before routing, with its edit counts and a database for inspection
eco-dry: eco-synth
	$(MAKE) --no-print-directory eco-round ECO_DRY=1

# The sign-off command on the late change (most of an hour), with [frozen] against
# the level that the round started from
ECO_OUT = $(SIGNOFF_OUT)/eco

eco-signoff:
	@$(call keyed,$(ECO_OUT).key,$(SIGNOFF_IN) eco $(ECO_SRC_READ) $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/6_final.odb \
	  $(ECO_RESULTS)/6_final.gds $(FROZEN_RESULTS)/6_final.odb,\
	  'vpc_eco $(FROZEN_VARIANT)' '$(SIGNOFF_VERSION)' 'flags $(SIGNOFF_FLAGS)' 'jobs $(ECO_SIGNOFF_JOBS)',\
	  $(ECO_OUT)/report.json,eco-signoff-do)

eco-signoff-do:
	mkdir -p $(SIGNOFF_OUT) && sha256sum $(ECO_RESULTS)/6_final.odb > $(ECO_OUT).odb.sha256
	signoff run signoff/vpc_eco.toml -D frozen=$(FROZEN_VARIANT) $(SIGNOFF_FLAGS) -j $(ECO_SIGNOFF_JOBS) --out $(ECO_OUT)

# The sixteen SRAMs keep their origin, orientation and status through the round
ECO_MACRO_DIR = $(CURDIR)/build/targets/eco_macros
ECO_MACRO_CHECK = $(OPENROAD_PYTHON) scripts/check_frozen_macros.py -- --start $(FROZEN_RESULTS)/6_final.odb

eco-macros:
	mkdir -p $(ECO_MACRO_DIR)
	@$(call run_logged,$(ECO_MACRO_CHECK) --changed $(ECO_RESULTS)/6_final.odb,$(ECO_MACRO_DIR)/check,^SRAM placement: PASS)

# One SRAM of the round's database mirrored must fail
eco-macros-bad:
	rm -rf $(ECO_MACRO_DIR)/bad && mkdir -p $(ECO_MACRO_DIR)/bad
	$(ECO_MACRO_CHECK) --changed $(ECO_RESULTS)/6_final.odb --make-bad $(ECO_MACRO_DIR)/bad/mirrored.odb
	@$(call expect_fail,$(ECO_MACRO_CHECK) --changed $(ECO_MACRO_DIR)/bad/mirrored.odb,$(ECO_MACRO_DIR)/bad/mirrored,^SRAM placement: FAIL$(comma) mismatches against the frozen database: 1$$)
	rm -f $(ECO_MACRO_DIR)/bad/mirrored.odb
