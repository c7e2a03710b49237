# Late change, built on a copy of the frozen sources

SIGNOFF_OUT ?= build/signoff-runs
SIGNOFF_JOBS ?= 6

ECO_SRC = build/eco/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/doc.patch eco/tb_base.patch $(wildcard eco/tb.patch)

.PHONY: eco-sources eco-bench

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

# ECO round on the frozen routed database, into a variant of its own
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_RESULTS = $(BUILD_DIR)/results/asap7/vpc/$(ECO_VARIANT)
ECO_REPORTS = $(BUILD_DIR)/reports/asap7/vpc/$(ECO_VARIANT)
ECO_ORFS = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS))
ECO_OUT = $(SIGNOFF_OUT)/eco
ECO_JOBS ?= 8
ECO_VERILOG = $(shell python3 -c 'import json; print(" ".join(f.replace("build/eco/src/", "$(abspath $(ECO_SRC))/", 1) for f in json.load(open("eco/design.json"))["files"]))')

# The round starts from the routed database before the final stage, the one that
# the flow's own final stage reads, with its fillers in place
ECO_START_ODB ?= $(RESULTS)/5_route.odb
ECO_START_SDC ?= $(RESULTS)/5_route.sdc
ECO_START_SPEF ?= $(RESULTS)/6_final.spef
# Margins as in the repair round, in ps
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 5
ECO_ENV = VPC_ECO_ODB=$(ECO_START_ODB) VPC_ECO_SPEF=$(ECO_START_SPEF) \
  VPC_ECO_NETLIST=$(ECO_RESULTS)/1_2_yosys.v VPC_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  VPC_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

.PHONY: eco-synth eco eco-dry eco-signoff

# Synthesize the patched RTL with the frozen flow's synthesis
eco-synth: eco-sources
	rm -rf $(ECO_RESULTS) $(BUILD_DIR)/logs/asap7/vpc/$(ECO_VARIANT) $(BUILD_DIR)/objects/asap7/vpc/$(ECO_VARIANT)
	$(ECO_ORFS) synth VERILOG_FILES="$(ECO_VERILOG)"
