# Hand-off views of a routed level, included by the Makefile

# The level to hand off: the repair round's variant where it has a final database,
# else the frozen level. Set VIEWS_VARIANT=lanes2_eco for the late change.
VIEWS_VARIANT ?= $(if $(wildcard $(REPAIR_RESULTS)/6_final.odb),$(REPAIR_VARIANT),$(FLOW_VARIANT))
VIEWS_STAGE ?= 6_final
VIEWS_RESULTS = $(BUILD_DIR)/results/asap7/vpc/$(VIEWS_VARIANT)
VIEWS_DIR = $(CURDIR)/build/views/$(VIEWS_VARIANT)
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_MODEL_SDC = $(VIEWS_DIR)/work/vpc_model.sdc
VIEWS_SIGNOFF_RUN ?= $(if $(filter $(REPAIR_VARIANT),$(VIEWS_VARIANT)),$(REPAIR_OUT),$(if \
  $(filter $(ECO_VARIANT),$(VIEWS_VARIANT)),$(SIGNOFF_OUT)/eco,$(FULL_OUT)))
VIEWS_SESSION = VPC_VIEWS_DIR=$(VIEWS_DIR) VPC_VIEWS_STAGE=$(VIEWS_STAGE) \
  $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(VIEWS_VARIANT),$(ORFS)) \
  run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl LOG_DIR=$(VIEWS_DIR)/logs

.PHONY: views views-do views-gds views-abstract views-parasitics views-sdc views-liberty views-check views-fault

# Build every view afresh, then check them and see a timing model with two corners
# refused; kept where the database, the sign-off run and the scripts are unchanged
# (scripts/step_key.py, in signoff.mk)
VIEWS_IN = $(VIEWS_RESULTS)/$(VIEWS_STAGE).odb $(wildcard $(VIEWS_RESULTS)/6_final.gds $(VIEWS_RESULTS)/6_final.spef) \
  $(wildcard $(VIEWS_SIGNOFF_RUN)/report.json) flow/lib/views.tcl flow/vpc constraints scripts/check_views.py views.mk Makefile
views:
	@$(call keyed,$(STAMPS)/views-$(VIEWS_VARIANT),$(VIEWS_IN),'$(VIEWS_STAGE) $(VIEWS_CORNERS) $(VIEWS_MODES)',\
	  $(VIEWS_DIR)/views.txt,views-do VIEWS_VARIANT=$(VIEWS_VARIANT) VIEWS_STAGE=$(VIEWS_STAGE))

views-do:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work
	echo "database: $(VIEWS_RESULTS)/$(VIEWS_STAGE).odb" > $(VIEWS_DIR)/views.txt
	$(MAKE) --no-print-directory views-gds views-abstract views-parasitics views-sdc views-liberty
	$(MAKE) --no-print-directory views-check
	$(MAKE) --no-print-directory views-fault

views-gds:
	@[ "$(VIEWS_STAGE)" = 6_final ] || { echo "views: no GDS before the final stage ($(VIEWS_STAGE))"; exit 1; }
	@[ -s $(VIEWS_RESULTS)/6_final.gds ] || { echo "views: no $(VIEWS_RESULTS)/6_final.gds"; exit 1; }
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/vpc.gds

# Abstract with full obstructions, and the netlist
views-abstract:
	VPC_VIEW=abstract VPC_VIEW_CORNERS=SS $(VIEWS_SESSION) RUN_LOG_NAME_STEM=abstract

# Parasitics: the sign-off run's extraction where that run read this database (by
# content, since restamp.py renews dates), else the flow's final extraction; an
# estimate from placement only for a database before routing
views-parasitics:
	@odb=$(VIEWS_RESULTS)/$(VIEWS_STAGE).odb; run=$(VIEWS_SIGNOFF_RUN)/parasitics; found=1; \
	[ -f $$odb ] || { echo "views: no database $$odb"; exit 1; }; \
	[ -f $(VIEWS_SIGNOFF_RUN).odb.sha256 ] && \
	  [ "$$(sha256sum < $$odb | cut -d' ' -f1)" = "$$(cut -d' ' -f1 $(VIEWS_SIGNOFF_RUN).odb.sha256)" ] || found=0; \
	for corner in $(VIEWS_CORNERS); do [ -f $$run/$$corner.spef ] || found=0; done; \
	if [ "$(VIEWS_STAGE)" = 6_final ] && [ $$found = 1 ]; then \
	  for corner in $(VIEWS_CORNERS); do cp $$run/$$corner.spef $(VIEWS_DIR)/vpc_$$corner.spef || exit 1; done; \
	  source="the sign-off run's extraction, $$run/CORNER.spef"; \
	elif [ "$(VIEWS_STAGE)" = 6_final ]; then \
	  spef=$(VIEWS_RESULTS)/6_final.spef; \
	  [ -f $$spef ] && [ ! $$odb -nt $$spef ] || { echo "views: no extraction of $$odb"; exit 1; }; \
	  for corner in $(VIEWS_CORNERS); do cp $$spef $(VIEWS_DIR)/vpc_$$corner.spef || exit 1; done; \
	  source="the flow's extraction, $$spef, at every corner (the kit has one set of rules)"; \
	else \
	  VPC_VIEW=estimate VPC_VIEW_CORNERS="$(VIEWS_CORNERS)" $(VIEWS_SESSION) RUN_LOG_NAME_STEM=estimate || exit 1; \
	  source="estimated from the placement of $(VIEWS_STAGE), the same at every corner, not for hand-off"; \
	fi; \
	echo "views: parasitics from $$source"; echo "parasitics: $$source" >> $(VIEWS_DIR)/views.txt

# One mode a session, with every corner loaded, so that the port budgets count from
# the register nearest the clock mean at all of them
views-sdc:
	mkdir -p $(VIEWS_DIR)/work
	for mode in $(VIEWS_MODES); do \
	  model=""; [ $$mode = $(firstword $(VIEWS_MODES)) ] && model=$(VIEWS_MODEL_SDC); \
	  VPC_VIEW=sdc VPC_VIEW_MODE=$$mode VPC_VIEW_CORNERS="$(VIEWS_CORNERS)" VPC_VIEW_MODEL_SDC=$$model \
	    $(VIEWS_SESSION) RUN_LOG_NAME_STEM=sdc_$$mode || exit 1; \
	done
	echo "constraints: $(VIEWS_MODES), written with $(VIEWS_CORNERS) loaded" >> $(VIEWS_DIR)/views.txt

# One corner a session, from the first mode's constraints
views-liberty:
	for corner in $(VIEWS_CORNERS); do \
	  VPC_VIEW=liberty VPC_VIEW_CORNERS=$$corner VPC_VIEW_MODEL_SDC=$(VIEWS_MODEL_SDC) \
	    $(VIEWS_SESSION) RUN_LOG_NAME_STEM=liberty_$$corner || exit 1; \
	done
	echo "timing models: $(VIEWS_CORNERS), one a session, $(firstword $(VIEWS_MODES)) mode without the clock ports' driving cells" \
	  >> $(VIEWS_DIR)/views.txt

views-check:
	python3 scripts/check_views.py --views $(VIEWS_DIR) --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES)

# A timing model asked for with two corners loaded must be refused
VIEWS_FAULT_DIR = $(VIEWS_DIR)/fault
views-fault:
	rm -rf $(VIEWS_FAULT_DIR) && mkdir -p $(VIEWS_FAULT_DIR)
	for corner in SS FF; do ln -s $(VIEWS_DIR)/vpc_$$corner.spef $(VIEWS_FAULT_DIR)/; done
	VPC_VIEW=liberty VPC_VIEW_CORNERS="SS FF" VPC_VIEW_MODEL_SDC=$(VIEWS_MODEL_SDC) \
	  $(subst VPC_VIEWS_DIR=$(VIEWS_DIR),VPC_VIEWS_DIR=$(VIEWS_FAULT_DIR),$(VIEWS_SESSION)) \
	  RUN_LOG_NAME_STEM=fault > $(VIEWS_FAULT_DIR)/fault.log 2>&1; \
	  status=$$?; grep "^Views:\|Error" $(VIEWS_FAULT_DIR)/fault.log; \
	  if [ $$status = 0 ] || ! grep -q "corners loaded" $(VIEWS_FAULT_DIR)/fault.log || ls $(VIEWS_FAULT_DIR)/*.lib 2>/dev/null; then \
	    echo "views: MISSED, a timing model with two corners loaded was not refused"; exit 1; fi; \
	  echo "views: refused the timing model with two corners loaded"
