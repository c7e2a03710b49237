# Scan shift simulation, included by the Makefile

SCAN_MAKEFILE := $(lastword $(MAKEFILE_LIST))
SCAN_DIR = $(CURDIR)/build/scan
NETLIST ?= $(JUDGED_RESULTS)/6_final.v
CHAINS ?= $(JUDGED_CHAINS)
SCAN_TIMEOUT ?= 3600
SCAN_SHIFT = python3 scripts/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) --timeout $(SCAN_TIMEOUT)
SCAN_FAULTS = cut swap

# Database that scan-netlist reads
DATABASE ?= $(RESULTS)/3_place.odb
SCAN_NETLIST_DIR = $(SCAN_DIR)/netlist

.PHONY: scan-shift scan-shift-fault scan-netlist

# Shift patterns through every chain of the netlist and check them at each scan output
scan-shift:
	$(SCAN_SHIFT) --build $(SCAN_DIR)/shift

# Simulate bad copies of the netlist, one with a link tied low and one with two
# links swapped. Each must fail on exactly its broken chains.
scan-shift-fault:
	rm -f $(foreach fault,$(SCAN_FAULTS),$(SCAN_DIR)/fault_$(fault)/verdict.txt)
	$(MAKE) --no-print-directory -f $(SCAN_MAKEFILE) -k -j 2 NETLIST=$(NETLIST) CHAINS=$(CHAINS) \
	  SCAN_TIMEOUT=$(SCAN_TIMEOUT) $(addprefix scan-fault-,$(SCAN_FAULTS)); \
	  status=$$?; \
	  for fault in $(SCAN_FAULTS); do \
	    cat $(SCAN_DIR)/fault_$$fault/verdict.txt 2>/dev/null || echo "scan fault $$fault: MISSED, no verdict"; \
	  done; \
	  if [ $$status = 0 ]; then echo "SCAN FAULTS PASS: every bad copy ($(SCAN_FAULTS)) failed on its broken chains"; \
	  else echo "SCAN FAULTS FAIL: a bad copy was not caught or did not run"; exit 1; fi

scan-fault-%:
	$(SCAN_SHIFT) --build $(SCAN_DIR)/fault_$* --fault $*

# Write the netlist of a copy of DATABASE, since the flow may rewrite the original
scan-netlist:
	test -f $(DATABASE)
	mkdir -p $(SCAN_NETLIST_DIR)
	cp $(DATABASE) $(SCAN_NETLIST_DIR)/$(notdir $(DATABASE))
	SCAN_DATABASE=$(SCAN_NETLIST_DIR)/$(notdir $(DATABASE)) \
	  SCAN_NETLIST=$(SCAN_NETLIST_DIR)/$(basename $(notdir $(DATABASE))).v \
	  openroad -no_init -no_splash -threads 1 -exit scripts/scan_netlist.tcl
	@echo "Scan netlist: $(SCAN_NETLIST_DIR)/$(basename $(notdir $(DATABASE))).v"
