# Floorplan and scan checks, included by the Makefile

CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
CHECK_DIR = $(CURDIR)/build/checks
CHECK_PLACED ?= $(CURDIR)/build/flow/results/asap7/vpc/$(FLOW_VARIANT)/3_place.odb
CHECK_CONFIG = $(CURDIR)/flow/vpc/config.mk
CHECK_JOBS ?= 4
CHECK_SCRIPT = openroad -no_init -no_splash -threads 1 -python -exit $(CURDIR)/scripts/check_floorplan.py -- \
  --lanes $(LANES)

# The flow stitches the scan chains after global placement, so an unstitched
# design fails rather than being reported as not yet checked
CHECK_CHAINS ?= required
CHECK_OPTIONS = $(if $(filter required,$(CHECK_CHAINS)),--require-chains)

FLOORPLAN_FAULTS = floorplan_other_run die_shrunk die_grown die_narrow die_notched \
  macro_missing macro_unfixed copy_off_edge pair_unmirrored channel_narrow \
  queue_pins_west clip_queue_west clip_queue_flipped blockage_missing logic_in_channel halo_wider \
  pin_missing pin_north pin_on_m5 pin_wrong_edge pin_swapped \
  routing_m8_setting routing_m8_database pin_on_m8 wire_on_m9 grid_below_m9 \
  region_member_out region_intruder region_no_room \
  plain_flop flop_se_tied clock_gate_se_tied \
  chains_stitched chains_mixed chains_end_on_sync chains_one_tied
FAULT_DIR = $(CHECK_DIR)/faults

# Set FAULT_KEEP=1 to keep the bad databases for a look in the GUI
FAULT_KEEP ?=
FAULT_RESULTS = $(addprefix $(FAULT_DIR)/,$(addsuffix .result,$(FLOORPLAN_FAULTS)))

.PHONY: check-floorplan check-floorplan-faults

# Hold the placed design and the flow settings to the floorplan and scan targets
check-floorplan:
	mkdir -p $(CHECK_DIR)
	( $(CHECK_SCRIPT) --placed $(CHECK_PLACED) --config $(CHECK_CONFIG) $(CHECK_OPTIONS); \
	  echo $$? > $(CHECK_DIR)/floorplan.status ) 2>&1 | tee $(CHECK_DIR)/floorplan.log
	exit $$(cat $(CHECK_DIR)/floorplan.status)

# Run the check on bad copies of the placed design, each of which must fail with its own message
check-floorplan-faults:
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) -j $(CHECK_JOBS) LANES=$(LANES) \
	  FLOW_VARIANT=$(FLOW_VARIANT) CHECK_PLACED=$(CHECK_PLACED) $(FAULT_RESULTS)
	@echo "Fault run: $(words $(FLOORPLAN_FAULTS)) bad copies of $(CHECK_PLACED)"
	@cat $(FAULT_RESULTS)
	@missed=$$(cat $(FAULT_RESULTS) | grep -c MISSED); if [ $$missed != 0 ]; then \
	  echo "Fault run: FAILED, $$missed of $(words $(FLOORPLAN_FAULTS)) bad copies not caught"; exit 1; fi
	@echo "Fault run: passed, every bad copy caught"

# Make one bad copy, check it, and compare the verdict with the one expected
$(FAULT_DIR)/%.result:
	@echo "Fault run: $* started"
	@copy=$(FAULT_DIR)/$*; \
	$(CHECK_SCRIPT) --placed $(CHECK_PLACED) --config $(CHECK_CONFIG) --make-fault $* --out $$copy --check-copy \
	  > $$copy.log 2> $$copy.make.log; status=$$?; \
	verdict=$$(sed -n 1p $$copy/expected 2>/dev/null); message=$$(sed -n 2p $$copy/expected 2>/dev/null); \
	if [ -z "$$verdict" ] || [ -z "$$message" ]; then \
	  echo "MISSED  $*: bad copy not made, see $$copy.make.log"; \
	elif ! grep -Eq -- "$$verdict" $$copy.log; then \
	  echo "MISSED  $*: no line /$$verdict/"; \
	elif ! grep -Eq -- "$$message" $$copy.log; then \
	  echo "MISSED  $*: no message /$$message/"; \
	elif [ "$${verdict#^FAIL}" != "$$verdict" ] && [ $$status = 0 ]; then \
	  echo "MISSED  $*: the check passed"; \
	else \
	  echo "caught  $*: $$(grep -E -m1 -- "$$message" $$copy.log | sed 's/^ *//')"; \
	fi > $@; \
	if [ -z "$(FAULT_KEEP)" ]; then rm -f $$copy/*.odb; fi; \
	cat $@
