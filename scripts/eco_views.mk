# VIEWS OF THE METAL REVISION
# The revision is the release's routed database with eco/metal1.change made
# by the spare-cell stage. Its hand-off views are written from that database
# with the recipe of make views. The recipe is repeated here rather than
# shared, because every layout stage hashes the Makefile, and a change there
# would make the release's own build look stale.
REVISION = $(basename $(notdir $(ECO_CHANGE)))
REVISION_NAME = release 2.2, metal revision 1 of release 2.1
REVISION_DIR = $(BUILD)/eco/$(REVISION)
REVISION_VIEWS = $(REVISION_DIR)/views
REVISION_CHECKS = $(REVISION_DIR)/checks
REVISION_HANDOFF = $(REVISION_DIR)/handoff

.PHONY: revision revision-layout revision-checks revision-spares revision-picture signoff-revision

revision: $(REVISION_VIEWS)/dlc.def

# The spare-cell stage decides by content whether the change must be made
# again, and it needs the release's database, which make eco builds.
revision-layout: $(FLOW_DIR)/eco.def
	@$(MAKE) --no-print-directory spare-eco SPARE_ECO_CHANGE=$(ECO_CHANGE)

$(REVISION_VIEWS)/views.sha256: revision-layout FORCE
	$(call stamp,$(REVISION_DIR)/dlc.def $(FUNC_SDC) $(VIEW_SCRIPTS) $(HANDOFF_VIEW_INPUTS) tools/tools.mk tools/layout.mk \
	    scripts/eco_views.mk)

$(REVISION_VIEWS)/dlc.def: $(REVISION_VIEWS)/views.sha256
	grep -v set_driving_cell $(FUNC_SDC) > $(REVISION_VIEWS)/dlc_views.sdc
	VIEW_DB=$(CURDIR)/$(ECO_CHANGE_DB) VIEW_SDC=$(CURDIR)/$(REVISION_VIEWS)/dlc_views.sdc VIEW_DIR=$(CURDIR)/$(REVISION_VIEWS) \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(VIEW_COMMAND) > $(REVISION_VIEWS)/views.log 2>&1
	for corner in SS TT FF; do \
	    VIEW_DB=$(CURDIR)/$(ECO_CHANGE_DB) VIEW_SDC=$(CURDIR)/$(REVISION_VIEWS)/dlc_views.sdc VIEW_DIR=$(CURDIR)/$(REVISION_VIEWS) \
	    VIEW_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) $(VIEW_TIMING_COMMAND) > $(REVISION_VIEWS)/timing_$$corner.log 2>&1 \
	    || exit 1; done
	cp $(REVISION_DIR)/dlc.gds $(REVISION_VIEWS)/dlc.gds
	rm -f $(REVISION_VIEWS)/dlc.sdc
	$(MAKE) --no-print-directory handoff-views HANDOFF_VIEWS_DIR=$(REVISION_VIEWS) HANDOFF_WORK=$(REVISION_HANDOFF)
	echo "$(REVISION_NAME)" > $(REVISION_VIEWS)/release.txt
	DEF_FROM=$(CURDIR)/$(ECO_CHANGE_DB) DEF_TO=$(CURDIR)/$@ $(DEF_COMMAND)
	@echo "built the views of $(REVISION_NAME) in $(REVISION_VIEWS)"

# RELEASE NAMES
# make views builds release 2.1 and names it beside its views, as make
# revision does for the revision. The rule stays out of the Makefile, whose
# content every layout stage hashes.
RELEASE_NAME = release 2.1

views: $(VIEWS)/release.txt

$(VIEWS)/release.txt: $(VIEWS)/dlc.def
	echo "$(RELEASE_NAME)" > $@
	@echo "built the views of $(RELEASE_NAME) in $(VIEWS)"

# OWN CHECKS OF THE REVISION
# The release's own checks on the revision's views, the abstract against the
# committed one of release 2.1 among them, and the spare check with the
# spares that the change file takes.
REVISION_CHECK_ARGS = CHECKS_DIR=$(REVISION_CHECKS) CHECK_LAYOUT_DEF=$(REVISION_VIEWS)/dlc.def \
    CHECK_SPEF=$(REVISION_VIEWS)/dlc.spef SCAN_NETLIST=$(REVISION_VIEWS)/dlc.v CHECK_ABSTRACT_LEF=$(REVISION_VIEWS)/dlc.lef \
    HANDOFF_VIEWS_DIR=$(REVISION_VIEWS) HANDOFF_WORK=$(REVISION_HANDOFF)

# The four-state run takes the patched RTL.
revision-checks: $(REVISION_VIEWS)/dlc.def $(ECO_RTL_DIR)/files.txt
	@status=0; \
	$(MAKE) --no-print-directory four-state RTL="$(eco_rtl)" || status=1; \
	$(MAKE) -k --no-print-directory own-checks $(REVISION_CHECK_ARGS) || status=1; \
	$(MAKE) --no-print-directory revision-spares || status=1; \
	exit $$status

# The revision's DEF, netlist and GDS hold every spare of the plan in its
# placed site. A used spare is allowed, up to REVISION_SPARE_LIMIT in each
# file: that is 1.4% of the spares, and a change that needs more is made in
# the base layers.
REVISION_SPARE_LIMIT = 16

revision-spares: CHECKS_DIR = $(REVISION_CHECKS)
revision-spares: $(REVISION_VIEWS)/dlc.def
	@mkdir -p $(REVISION_CHECKS)
	@$(call spare_run,count $(SPARE_PLAN) $(REVISION_VIEWS)/dlc.def --netlist $(REVISION_VIEWS)/dlc.v --gds $(REVISION_VIEWS)/dlc.gds \
	    --placed $(FLOW_DIR)/place.def --max-used $(REVISION_SPARE_LIMIT),spares,kind )

# PICTURE
# The revision's layout with the spares that its change took marked.
REVISION_PICTURE = doc/layout_$(REVISION).png
revision-picture: $(REVISION_PICTURE)

$(REVISION_PICTURE): $(REVISION_VIEWS)/dlc.def flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(CURDIR)/$< PICTURE_PNG=$(CURDIR)/$@ \
	    PICTURE_USED="$$(awk '$$3 ~ /^spare_g/ { print $$3 }' $(REVISION_DIR)/spare_eco.rpt)" $(PICTURE_COMMAND)

# WHOLE SIGN-OFF OF THE REVISION
# The revision's views, patched copies and netlist, then the sign-off
# command on signoff/dlc_metal.toml and the own checks. Every part runs even
# when an earlier one fails.
signoff-revision: $(REVISION_VIEWS)/dlc.def $(ECO_BENCH_DIR)/design_signoff.json $(ECO_SYNTH_DIR)/dlc.v
	@status=0; \
	signoff run signoff/dlc_metal.toml $(SIGNOFF_ARGS) --out build/signoff/dlc_$(REVISION) || status=1; \
	$(MAKE) --no-print-directory revision-checks || status=1; \
	exit $$status
