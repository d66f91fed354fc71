# clock tree, routing and hand-off views, in a folder of their own beside
# the placement stages
LATE_DIR ?= $(BUILD)/late
FINAL_STAGE ?= eco
ECO_FROM ?= route
VIEW_DIR := $(LATE_DIR)/views
LATE_COMMON := flow/common.tcl flow/timing.tcl flow/settings/floorplan.tcl $(GRADE_SETTINGS)

.PHONY: cts route finish eco views layout-image signoff-quick

$(LATE_DIR)/repair_place.odb: $(PNR_DIR)/repair_place.odb
	mkdir -p $(LATE_DIR)
	cp $(PNR_DIR)/repair_place.odb $(PNR_DIR)/repair_place.def $(LATE_DIR)/

# each stage reads the one before it from LATE_DIR and writes NAME.odb, NAME.def and NAME.v there
define late_stage
$(1): $(LATE_DIR)/$(1).odb
$(LATE_DIR)/$(1).odb: flow/$(1).tcl $(LATE_COMMON) $(3) $(2)
	PNR_DIR=$(LATE_DIR) $(PNR_RUN) flow/$(1).tcl > $(LATE_DIR)/$(1).log 2>&1 || (tail -30 $(LATE_DIR)/$(1).log; exit 1)
	grep -E '^(built|cts|global_route|repaired|route|eco) (ss|ff):|sram clock|lite_clk:|ports:|detailed route|eco:' $(LATE_DIR)/$(1).log || true
endef
$(eval $(call late_stage,cts,$(LATE_DIR)/repair_place.odb,flow/settings/cts.tcl flow/scan.tcl flow/settings/scan_stitch.tcl))
$(eval $(call late_stage,route,$(LATE_DIR)/cts.odb,flow/settings/cts.tcl flow/settings/route.tcl))
$(eval $(call late_stage,eco,$(LATE_DIR)/$(ECO_FROM).odb,flow/settings/cts.tcl flow/settings/route.tcl flow/settings/eco.tcl))

# laypnr starts each LEF, SDC and Liberty view with a line that names it and
# its version. The line is dropped, because these views are committed and
# must equal the built ones.
drop_stamp = sed -i '1{/generated-by: laypnr /d}' $(1)

# final database, netlist, DEF, SPEF, SDC, LEF abstract, pin order and GDS
finish: $(LATE_DIR)/final.odb
$(LATE_DIR)/final.odb: flow/finish.tcl flow/merge_gds.py flow/settings/finish.tcl $(LATE_COMMON) $(LATE_DIR)/$(FINAL_STAGE).odb
	PNR_DIR=$(LATE_DIR) FINAL_STAGE=$(FINAL_STAGE) $(PNR_RUN) flow/finish.tcl > $(LATE_DIR)/finish.log 2>&1 || (tail -30 $(LATE_DIR)/finish.log; exit 1)
	$(call drop_stamp,$(VIEW_DIR)/vfe_top.lef $(VIEW_DIR)/vfe_top.sdc)
	grep -E '^final (ss|ff):' $(LATE_DIR)/finish.log

# Liberty views, one corner a session
views: $(VIEW_DIR)/vfe_top_ss.lib $(VIEW_DIR)/vfe_top_ff.lib
$(VIEW_DIR)/vfe_top_%.lib: flow/views.tcl $(LATE_DIR)/final.odb $(SDC_FUNC)
	PNR_DIR=$(LATE_DIR) VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl > $(LATE_DIR)/views_$*.log 2>&1 || (tail -30 $(LATE_DIR)/views_$*.log; exit 1)
	$(call drop_stamp,$@)

# picture of the routed block
layout-image: $(LATE_DIR)/layout.png
$(LATE_DIR)/layout.png: flow/layout_image.tcl $(LATE_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LATE_DIR)/final.def IMAGE_FILE=$(LATE_DIR)/layout_full.png \
	  openroad -no_splash -exit flow/layout_image.tcl > $(LATE_DIR)/layout_image.log 2>&1 || (tail -20 $(LATE_DIR)/layout_image.log; exit 1)
	$(PYTHON_EXE) scripts/shrink_png.py $(LATE_DIR)/layout_full.png $@
	test $$(stat -c %s $@) -lt 307200

# timing and limits of the result, between layouts
signoff-quick: $(LATE_DIR)/final.odb
	signoff run signoff/vfe.toml --only slack,electrical --out $(BUILD)/signoff-quick

# clock-tree figures and hold cells of the final layout, one corner a session;
# CLOCK_POWER is the sign-off power check's per-instance table
CLOCK_REPORT_DIR ?= $(BUILD)/clock_report
CLOCK_POWER ?= $(BUILD)/signoff/vfe/power/instances.tsv
CLOCK_REPORT_RUN = laypnr -threads 4 -no_splash -exit
.PHONY: clock-report
clock-report:
	@test -f $(LATE_DIR)/final.odb || { echo "FAIL clock_report: no layout $(LATE_DIR)/final.odb"; exit 1; }
	@mkdir -p $(CLOCK_REPORT_DIR)
	@for corner in ss ff; do \
	  PNR_DIR=$(CLOCK_REPORT_DIR) CLOCK_CORNER=$$corner CLOCK_LAYOUT=$(LATE_DIR)/final.odb \
	  CLOCK_SPEF=$(VIEW_DIR)/vfe_top_$$corner.spef CLOCK_POWER=$(CLOCK_POWER) \
	    $(CLOCK_REPORT_RUN) scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/$$corner.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || grep -q '^FAIL' $(CLOCK_REPORT_DIR)/$$corner.log; then \
	    grep '^FAIL' $(CLOCK_REPORT_DIR)/$$corner.log || tail -20 $(CLOCK_REPORT_DIR)/$$corner.log; \
	    echo "FAIL clock_report: $$corner session exit $$status, see $(CLOCK_REPORT_DIR)/$$corner.log"; exit 1; \
	  fi; \
	done
	@grep -h -E '^(clock_report|hold_end) ' $(CLOCK_REPORT_DIR)/ss.log $(CLOCK_REPORT_DIR)/ff.log > $(CLOCK_REPORT_DIR)/clock_report.txt
	@cat $(CLOCK_REPORT_DIR)/clock_report.txt
