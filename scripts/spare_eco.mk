include tools/spare_eco.mk

# SPARE-CELL ECO
# A change file names the spares to use by kind and the pins to take off
# and put on nets, and flow/spare_eco.tcl makes it on the release's last
# database with metal and vias alone. The result is a flow variant of its
# own (spare_NAME for the change file NAME.change), whose report and GDS the
# stock flow then makes, as for the hold ECO. The views, the extracted
# timing and the stage's report go to build/eco/NAME. The target never
# starts the flow's earlier stages, so the release layout must have been
# built by make eco.
SPARE_ECO_CHANGE = tests/cases/eco_hold_ends.change
SPARE_ECO_FROM = $(ECO_RESULTS)/6_final.odb
SPARE_ECO_NAME = $(basename $(notdir $(SPARE_ECO_CHANGE)))
SPARE_ECO_VARIANT = spare_$(SPARE_ECO_NAME)
SPARE_ECO_WORK = $(CURDIR)/$(FLOW_DIR)
SPARE_ECO_RESULTS = $(SPARE_ECO_WORK)/results/asap7/dlc/$(SPARE_ECO_VARIANT)
SPARE_ECO_DIR = $(BUILD)/eco/$(SPARE_ECO_NAME)
SPARE_ECO_SCRIPTS = flow/spare_eco.tcl flow/spares.txt flow/write_def.tcl flow/report_timing.tcl flow/libraries.tcl \
    scripts/write_netlist.tcl

# The reach is the one that placed the spares (flow/config.mk).
SPARE_ECO_REACH = $(shell sed -n 's/^export DLC_SPARE_REACH *= *//p' $(FLOW_CONFIG))
SPARE_ECO_ENV = SPARE_ECO_FROM=$(abspath $(SPARE_ECO_FROM)) DLC_SPARE_PLAN=$(CURDIR)/flow/spares.txt \
    DLC_SPARE_REACH=$(SPARE_ECO_REACH)

.PHONY: spare-eco spare-eco-errors
spare-eco: $(SPARE_ECO_DIR)/dlc.def

$(SPARE_ECO_DIR)/spare_eco.sha256: FORCE
	$(call stamp,$(SPARE_ECO_FROM) $(SPARE_ECO_CHANGE) $(FUNC_SDC) $(FLOW_CONFIG) $(SPARE_ECO_SCRIPTS) \
	    tools/tools.mk tools/layout.mk tools/spare_eco.mk scripts/spare_eco.mk)

$(SPARE_ECO_DIR)/dlc.def: $(SPARE_ECO_DIR)/spare_eco.sha256
	@mkdir -p $(SPARE_ECO_RESULTS)
	$(SPARE_ECO_ENV) SPARE_ECO_CHANGE=$(abspath $(SPARE_ECO_CHANGE)) SPARE_ECO_TO=$(SPARE_ECO_RESULTS)/6_1_fill.odb \
	    SPARE_ECO_REPORT=$(abspath $(SPARE_ECO_DIR))/spare_eco.rpt \
	    $(SPARE_ECO_COMMAND) > $(SPARE_ECO_DIR)/spare_eco.log 2>&1 || { tail -20 $(SPARE_ECO_DIR)/spare_eco.log; exit 1; }
	cp $(basename $(SPARE_ECO_FROM)).sdc $(SPARE_ECO_RESULTS)/6_1_fill.sdc
	cp $(basename $(SPARE_ECO_FROM)).sdc $(SPARE_ECO_RESULTS)/5_route.sdc
	$(CORNER_FLOW) FLOW_VARIANT=$(SPARE_ECO_VARIANT) WORK_HOME=$(SPARE_ECO_WORK) do-6_final.sdc do-6_report
	$(FLOW) FLOW_VARIANT=$(SPARE_ECO_VARIANT) WORK_HOME=$(SPARE_ECO_WORK) do-gds
	cp $(SPARE_ECO_RESULTS)/6_final.gds $(SPARE_ECO_DIR)/dlc.gds
	NETLIST_DB=$(SPARE_ECO_RESULTS)/6_final.odb NETLIST_FILE=$(abspath $(SPARE_ECO_DIR))/dlc.v \
	    $(SPARE_ECO_NETLIST_COMMAND) > $(SPARE_ECO_DIR)/netlist.log 2>&1 || { tail -20 $(SPARE_ECO_DIR)/netlist.log; exit 1; }
	REPORT_DB=$(SPARE_ECO_RESULTS)/6_final.odb REPORT_SDC=$(FUNC_SDC) REPORT_PARASITICS=extract \
	    REPORT_SPEF=$(abspath $(SPARE_ECO_DIR))/dlc.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(TIMING_COMMAND) > $(SPARE_ECO_DIR)/timing.rpt 2>&1
	DEF_FROM=$(SPARE_ECO_RESULTS)/6_final.odb DEF_TO=$(abspath $@) $(DEF_COMMAND)
	@cat $(SPARE_ECO_DIR)/spare_eco.rpt

# ERRORS
# Each bad change file must stop the stage with its own message before the
# database is touched. The target fails if a file is accepted or stops for
# another reason.
SPARE_ECO_ERROR_DIR = $(BUILD)/eco/errors
SPARE_ECO_ERRORS = "eco_bad_reach|no free spare of kind delay lies within $(SPARE_ECO_REACH) um" \
    "eco_bad_name|no instance pin u_ifft/stage[5].flops.u_line/line[69]\$$_DFF_P/D in the layout" \
    "eco_bad_resize|'size' would create, move or resize a cell"

spare-eco-errors:
	@mkdir -p $(SPARE_ECO_ERROR_DIR)
	@failed=0; for entry in $(SPARE_ECO_ERRORS); do \
	    name=$${entry%%|*}; says=$${entry#*|}; log=$(SPARE_ECO_ERROR_DIR)/$$name.log; \
	    if $(SPARE_ECO_ENV) SPARE_ECO_CHANGE=$(CURDIR)/tests/cases/$$name.change \
	        SPARE_ECO_TO=$(abspath $(SPARE_ECO_ERROR_DIR))/$$name.odb SPARE_ECO_REPORT=$(abspath $(SPARE_ECO_ERROR_DIR))/$$name.rpt \
	        $(SPARE_ECO_COMMAND) > $$log 2>&1; then \
	        echo "FAIL $$name: the change was made"; failed=1; \
	    elif grep -F -q -- "$$says" $$log; then \
	        echo "PASS $$name: $$(grep -F -m 1 -- "$$says" $$log)"; \
	    else \
	        echo "FAIL $$name: stopped without '$$says'"; tail -3 $$log; failed=1; \
	    fi; \
	done; exit $$failed

