# Blackfish-VPC build

LANES ?= 2
NUM_CORES ?= 8
FLOW_VARIANT ?= lanes$(LANES)
BUILD_DIR = $(CURDIR)/build/flow
RESULTS = $(BUILD_DIR)/results/asap7/vpc/$(FLOW_VARIANT)
REPORTS = $(BUILD_DIR)/reports/asap7/vpc/$(FLOW_VARIANT)

# The platform sets its own DONT_USE_CELLS, so the list is passed on make's
# command line. DFFHQx4 is kept out because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/vpc/config.mk \
  WORK_HOME=$(BUILD_DIR) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  LANES=$(LANES) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place sizing ci-flow timing ir image clean-flow early ci power

include verify.mk
include checks.mk
include targets.mk
include signoff.mk
include scan.mk
include eco.mk
include views.mk

LOGS = $(BUILD_DIR)/logs/asap7/vpc/$(FLOW_VARIANT)
RESTAMP = FLOW_VARIANT=$(FLOW_VARIANT) python3 scripts/restamp.py --results $(RESULTS) --logs $(LOGS) --reports $(REPORTS)

# Each stage is redone when the content of its inputs changes, not their dates
synth floorplan place cts route finish:
	$(RESTAMP) keep
	$(ORFS) $@
	$(RESTAMP) record --upto $@

# Cell counts by unit at every lane count
sizing:
	for lanes in 1 2 3; do $(MAKE) synth LANES=$$lanes || exit 1; done
	for lanes in 1 2 3; do \
	  python3 scripts/count_cells.py $(BUILD_DIR)/results/asap7/vpc/lanes$$lanes/1_2_yosys.v \
	    --lanes $$lanes | tee $(BUILD_DIR)/reports/asap7/vpc/lanes$$lanes/cells_by_unit.txt || exit 1; \
	done

# Synthesis through global placement, then the placed design's checks, in a variant
# of its own. Placement keeps the placer's timing and routability passes: without
# them a lane's logic cell was legalized into a register-file channel.
CI_VARIANT = lanes$(LANES)_ci
ci-flow:
	$(MAKE) --no-print-directory place FLOW_VARIANT=$(CI_VARIANT)
	$(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(CI_VARIANT),$(ORFS)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/lib/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

# Placed timing at the slow corner
timing: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=report_timing

# Static IR drop on the placed design
ir: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/ir_drop.tcl RUN_LOG_NAME_STEM=ir_drop

# Layout picture of the placed design
image: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/layout_boxes.tcl RUN_LOG_NAME_STEM=layout_boxes
	klayout -zz -r scripts/layout_image.py -rd boxes=$(REPORTS)/layout_boxes.csv -rd image=$(REPORTS)/vpc_placed.png

clean-flow:
	rm -rf $(BUILD_DIR)/*/asap7/vpc/$(FLOW_VARIANT)

# Constraints and taps of the placed design, judged by the sign-off command
early: place
	signoff run signoff/vpc.toml --early $(RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early

# Everything that CI runs, in two parallel groups
ci:
	bash scripts/ci.sh

# Power of the finished level on the workload, by the sign-off command's power group
# alone, as a trial ahead of the whole sign-off run. The command extracts parasitics
# from the routed wires, so a level before routing cannot be judged so ("extraction
# found no routed net" on a clock-tree-built database).
power:
	signoff run signoff/vpc.toml -D variant=$(FLOW_VARIANT) --only power -j 4 --out $(SIGNOFF_OUT)/power
