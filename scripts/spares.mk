.PHONY: check-spares spare-reach spare-faults

# SPARE CELLS
# check-spares finds every cell of the spare plan in each stage DEF that the
# flow has written, then in the hand-off DEF, netlist and GDS, with the
# plan's master and tied, and from placement on at its placed site. A used
# spare fails too, except with SPARE_COUNT_ARGS=--allow-used for an ECO
# variant that uses them. Once the hand-off views exist, every stage DEF
# must exist beside them.
SPARE_PLAN = flow/spares.txt
SPARE_STAGES = place cts grt route final eco
SPARE_STAGE_DEFS = $(wildcard $(addprefix $(FLOW_DIR)/,$(addsuffix .def,$(SPARE_STAGES))))
SPARE_VIEWS = $(if $(CHECK_VIEW_DEF),$(CHECK_VIEW_DEF) --netlist $(VIEWS)/dlc.v --gds $(VIEWS)/dlc.gds)
SPARE_COUNT_ARGS ?=
SPARE_REACH = $(shell awk '$$2 == "DLC_SPARE_REACH" { print $$4 }' $(FLOW_CONFIG))

# Runs spare_check.py with its log in the checks folder and prints the log
# from the first table line, or its tail when the script stopped before it.
define spare_run
	$(CHECK_ENV) timeout $(CHECK_TIMEOUT) python3 scripts/spare_check.py $(1) > $(CHECKS_DIR)/$(2).log 2>&1; status=$$?; \
	if grep -q '^$(3)' $(CHECKS_DIR)/$(2).log; then sed -n '/^$(3)/,$$p' $(CHECKS_DIR)/$(2).log; else tail -5 $(CHECKS_DIR)/$(2).log; fi; \
	if [ $$status -ne 0 ]; then echo "$(2): exit $$status"; fi; \
	test $$status -eq 0
endef

check-spares:
	$(call require_layout,$(FLOW_DIR)/place.def,the placed DEF)
	@if [ -n "$(CHECK_VIEW_DEF)" ]; then for stage in $(SPARE_STAGES); do \
	    test -f $(FLOW_DIR)/$$stage.def || { echo "FAIL check-spares: no $(FLOW_DIR)/$$stage.def beside the hand-off views"; exit 1; }; \
	done; fi
	@mkdir -p $(CHECKS_DIR)
	@$(call spare_run,count $(SPARE_PLAN) $(SPARE_STAGE_DEFS) $(SPARE_VIEWS) --placed $(FLOW_DIR)/place.def $(SPARE_COUNT_ARGS),spares,kind )

# SPARE REACH
# Every standard cell of the latest layout must lie within DLC_SPARE_REACH
# of the centroid of a group, and every group must have logic next to it.
spare-reach:
	$(call require_layout,$(CHECK_LAYOUT_DEF),CHECK_LAYOUT_DEF)
	@mkdir -p $(CHECKS_DIR)
	@$(call spare_run,reach $(CHECK_LAYOUT_DEF) --reach $(SPARE_REACH),spare_reach,[0-9]* standard cells)

# SPARE FAULTS
# Copies of the placed DEF with one spare removed, one resized, one moved by
# 30 um and all groups but one removed, and a copy of the hand-off GDS
# without one spare's instance. The moved copy is judged against the placed
# DEF as a later stage. The target passes only when each check fails on its
# copy with a line that names the damage.
SPARE_FAULTS_DIR = $(CHECKS_DIR)/spare_faults

define spare_fault
	if ( $(call spare_run,$(1),$(2),FAIL) ); then echo "FAIL spare-faults: $(2) passed"; failed=1; \
	elif ! grep -q '^FAIL.*$(3)' $(CHECKS_DIR)/$(2).log; then echo "FAIL spare-faults: $(2) failed without '$(3)'"; failed=1; fi
endef

spare-faults:
	$(call require_layout,$(FLOW_DIR)/place.def,the placed DEF)
	@mkdir -p $(SPARE_FAULTS_DIR)
	@python3 tests/faults/damage_spare.py remove $(FLOW_DIR)/place.def $(SPARE_FAULTS_DIR)/removed.def spare_g010_nand2_0
	@python3 tests/faults/damage_spare.py resize $(FLOW_DIR)/place.def $(SPARE_FAULTS_DIR)/resized.def spare_g020_inv_1 INVx2_ASAP7_75t_L
	@python3 tests/faults/damage_spare.py move $(FLOW_DIR)/place.def $(SPARE_FAULTS_DIR)/moved.def spare_g030_flop_0 30
	@python3 tests/faults/damage_spare.py keep $(FLOW_DIR)/place.def $(SPARE_FAULTS_DIR)/one_group.def spare_g000
	@failed=0; \
	$(call spare_fault,count $(SPARE_PLAN) $(SPARE_FAULTS_DIR)/removed.def,spare_faults/removed,missing spare_g010_nand2_0); \
	$(call spare_fault,count $(SPARE_PLAN) $(SPARE_FAULTS_DIR)/resized.def,spare_faults/resized,resized spare_g020_inv_1); \
	$(call spare_fault,count $(SPARE_PLAN) $(FLOW_DIR)/place.def $(SPARE_FAULTS_DIR)/moved.def,spare_faults/moved,moved spare_g030_flop_0); \
	$(call spare_fault,reach $(SPARE_FAULTS_DIR)/one_group.def --reach $(SPARE_REACH),spare_faults/one_group,beyond $(SPARE_REACH) um); \
	if [ -n "$(CHECK_VIEW_DEF)" ]; then \
	    $(PYTHON_EXE) tests/faults/damage_spare.py gds $(VIEWS)/dlc.gds $(SPARE_FAULTS_DIR)/deleted.gds spare_g040_xor2_0 $(CHECK_VIEW_DEF) || failed=1; \
	    $(call spare_fault,count $(SPARE_PLAN) $(CHECK_VIEW_DEF) --gds $(SPARE_FAULTS_DIR)/deleted.gds,spare_faults/deleted,deleted.gds: missing spare_g040_xor2_0); \
	else echo "spare-faults: no hand-off views, so the GDS copy is not made"; fi; \
	test $$failed -eq 0 && echo "spare-faults: every damaged copy failed its check"
