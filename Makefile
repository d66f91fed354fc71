PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
SYN_DIR := $(BUILD)/syn
PNR_DIR := $(BUILD)/pnr
RTL_FILES ?= rtl/vfe_pkg.sv $(filter-out rtl/vfe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/vfe_func.sdc
MACROS := fakeram7_256x34 fakeram7_256x32 fakeram7_64x256 fakeram_256x128

# speed grade: empty for the 1.0667 GHz grade of releases 1.0 and 1.1; the
# grade's make sets VFE_GRADE (constraints) and FLOW_GRADE (flow settings)
VFE_GRADE ?=
FLOW_GRADE ?=
GRADE_SETTINGS := $(foreach grade,$(FLOW_GRADE),$(wildcard flow/settings/$(grade)/*.tcl))

export PLATFORM_DIR
export PNR_DIR
export VFE_GRADE
export FLOW_GRADE
export SDC_FILE := $(SDC_FUNC)
export NETLIST := $(SYN_DIR)/vfe_top.v

include tools/tools.mk
include tools/late.mk
include tools/checks.mk

PNR_STAGES := floorplan tapcell power_grid scan_swap global_place clone spare scan_stitch repair_place

# the stage that scan stitching reads: the spare cells of release 1.4 come
# between the clones and the chains in its build alone
STITCH_FROM ?= clone
export STITCH_FROM

.PHONY: all synth place report image check check-test equivalence eq-synth eq-flow early ci-flow clean $(PNR_STAGES)
all: report image check

synth: $(SYN_DIR)/vfe_top.v
$(SYN_DIR)/vfe_top.v: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
	mkdir -p $(SYN_DIR)
	$(SYNTH_RUN) $(SYN_DIR) $(SDC_FUNC) $(RTL_FILES) > $(SYN_DIR)/synth.log 2>&1 || (tail -20 $(SYN_DIR)/synth.log; exit 1)
	tail -12 $(SYN_DIR)/synth.log

# each stage reads the one before it and writes NAME.odb, NAME.def and NAME.v
define pnr_stage
$(1): $(PNR_DIR)/$(1).odb
$(PNR_DIR)/$(1).odb: flow/$(1).tcl flow/common.tcl $(filter-out flow/settings/hash_eco.tcl flow/settings/spare.tcl,$(wildcard flow/settings/*.tcl)) $(GRADE_SETTINGS) $(2)
	mkdir -p $(PNR_DIR)
	$(PNR_RUN) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 || (tail -30 $(PNR_DIR)/$(1).log; exit 1)
endef
$(eval $(call pnr_stage,floorplan,$(SYN_DIR)/vfe_top.v $(SDC_FUNC) $(if $(FLOW_GRADE),views/release_1_1/vfe_top.pins,views/vfe_top.pins)))
$(eval $(call pnr_stage,tapcell,$(PNR_DIR)/floorplan.odb))
$(eval $(call pnr_stage,power_grid,$(PNR_DIR)/tapcell.odb))
$(eval $(call pnr_stage,scan_swap,$(PNR_DIR)/power_grid.odb))
$(eval $(call pnr_stage,global_place,$(PNR_DIR)/scan_swap.odb))
$(eval $(call pnr_stage,clone,$(PNR_DIR)/global_place.odb))
$(eval $(call pnr_stage,spare,$(PNR_DIR)/clone.odb flow/spare_plan.txt flow/settings/spare.tcl))
$(eval $(call pnr_stage,scan_stitch,$(PNR_DIR)/$(STITCH_FROM).odb flow/scan.tcl))
$(eval $(call pnr_stage,repair_place,$(PNR_DIR)/scan_stitch.odb))

place: repair_place

clean:
	rm -rf $(SYN_DIR) $(PNR_DIR)

report: $(PNR_DIR)/reports/place_summary.rpt
$(PNR_DIR)/reports/place_summary.rpt: $(PNR_DIR)/repair_place.odb flow/report_place.tcl
	$(PNR_RUN) flow/report_place.tcl > $(PNR_DIR)/report_place.log 2>&1 || (tail -30 $(PNR_DIR)/report_place.log; exit 1)
	cat $@

# placement picture
image: runs/placement.png
runs/placement.png: $(PNR_DIR)/repair_place.odb flow/image.tcl scripts/shrink_png.py
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(abspath $(PNR_DIR)/repair_place.def) IMAGE_FILE=$(abspath $(PNR_DIR)/placement.png) \
	  openroad -no_splash -exit flow/image.tcl > $(PNR_DIR)/image.log 2>&1 || (tail -20 $(PNR_DIR)/image.log; exit 1)
	python3 scripts/shrink_png.py $(PNR_DIR)/placement.png $@

# floorplan and scan targets, on the floorplan and on the last placement
CHECK_DEF ?= $(PNR_DIR)/repair_place.def
CHECK_STAGE ?= placed
check: $(PNR_DIR)/floorplan.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(PNR_DIR)/floorplan.def SETTINGS_DIR=flow/settings \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -h "^FAIL\|check:" $(PNR_DIR)/check_floorplan.log; exit $$status
	CHECK_STAGE=$(CHECK_STAGE) CHECK_DEF=$(CHECK_DEF) SETTINGS_DIR=flow/settings \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(PNR_DIR)/check_placed.log 2>&1; \
	  status=$$?; grep -h "^FAIL\|check:" $(PNR_DIR)/check_placed.log; exit $$status

# the check must fail on a damaged floorplan
check-test: $(PNR_DIR)/floorplan.odb
	scripts/test_check_floorplan.sh $(PNR_DIR)/floorplan.def

equivalence: eq-synth eq-flow

# constraints and taps before routing, on the last placement of the CI flow
EARLY_DEF ?= $(PNR_DIR)/scan_stitch.def
EARLY_CONFIG ?= signoff/vfe.toml
early: $(PNR_DIR)/scan_stitch.odb
	signoff run $(EARLY_CONFIG) -j 8 --early $(EARLY_DEF) --out $(BUILD)/signoff/early

# CI: synthesis, the flow through global placement with its clones and chains,
# the floorplan check and its own test, the early sign-off and equivalence;
# the check reads the legalized placement, because global placement may leave
# region members a few microns outside their region
ci-flow:
	$(MAKE) repair_place
	$(MAKE) check CHECK_STAGE=placed CHECK_DEF=$(PNR_DIR)/repair_place.def
	$(MAKE) check-test
	$(MAKE) early
	$(MAKE) equivalence

# documents parse without warnings
DOCS := $(wildcard doc/*.rst runs/*.rst tools/README.rst views/README.rst)
.PHONY: docs ci signoff
docs:
	for file in $(DOCS); do python3 -m docutils --halt=warning $$file /dev/null || exit 1; done

# every landing: bench, coverage and mutants, the flow through global placement with
# its checks and proofs, the mutant proofs and the extra bench on the faults
# that the testbench once missed, the reset checks on RTL and gates, the own checks'
# negative tests, the release 1.1 bench and hash checks, the 1.2 GHz grade's
# synthesis, placement, early sign-off and equivalence, the same for the
# compact outline of release 1.3 with its pin order, the same for release
# 1.4 with its spare check and the bench of release 1.4.1, the benches,
# flows and checks of releases 1.5 to 1.8, and the documents; the twelve
# groups are independent and run side by side
CI_GROUPS := ci-signoff ci-layout ci-proofs ci-eco ci-grade ci-compact ci-spare ci-lp ci-r16 ci-r17 ci-r18 docs
.PHONY: $(CI_GROUPS) ci-eco-bench
ci:
	$(MAKE) eco-source metal-source lp-source r16-source r17-source
	$(MAKE) -j $(words $(CI_GROUPS)) --output-sync=target $(CI_GROUPS)

ci-signoff:
	signoff run signoff/vfe.toml -j 6 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

ci-layout:
	$(MAKE) ci-flow
	$(MAKE) test-pin-order
	$(MAKE) check-xstate
	$(MAKE) check-xstate-netlist check-xstate-synth CHECKS_BASE=$(PNR_DIR)/scan_stitch
	$(MAKE) test-checks CHECKS_BASE=$(PNR_DIR)/scan_stitch
	$(MAKE) test-bench-figures

ci-proofs:
	$(MAKE) prove-mutants test-prove-mutants
	$(MAKE) test-bench-mutants

ci-eco:
	$(MAKE) ci-eco-bench
	$(MAKE) test-eco-bench check-home test-check-home test-hash-count

ci-eco-bench:
	$(MAKE) eco-source
	signoff run signoff/vfe_eco.toml -j 2 --only design,bench --out $(BUILD)/signoff/ci-eco

# the whole block from a clean checkout to GDS, the sign-off run and the own
# scripts on the final layout (SIGNOFF_FLAGS=--record renews runs/signoff.csv);
# the clock report and the bench figures read the sign-off run's power table
# and netlist simulations, so they come last. The layouts of release 1.0
# and the 1.2 GHz grade are built side by side, then those of the compact
# outline and its spares, then those of releases 1.5 and 1.6, then those of
# releases 1.7 and 1.8; the ECOs of releases 1.1 and 1.4.1 start from
# releases 1.0 and 1.4, and the sign-off runs go one at a time
.PHONY: release-layout
signoff:
	$(MAKE) eco-source metal-source lp-source r16-source r17-source
	$(MAKE) -j 2 release-layout grade-build
	$(MAKE) -j 2 compact-build spare-build
	$(MAKE) -j 2 lp-build r16-build
	$(MAKE) -j 2 r17-build r18-build
	status=0; \
	$(MAKE) check CHECK_STAGE=placed CHECK_DEF=$(LATE_DIR)/final.def || status=1; \
	$(MAKE) checks CHECKS_BASE=$(LATE_DIR)/final || status=1; \
	signoff run signoff/vfe.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) bench-figures || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) grade-signoff || status=1; \
	$(MAKE) compact-signoff || status=1; \
	$(MAKE) spare-signoff || status=1; \
	$(MAKE) metal-signoff || status=1; \
	$(MAKE) lp-signoff || status=1; \
	$(MAKE) r16-signoff || status=1; \
	$(MAKE) r17-signoff || status=1; \
	$(MAKE) r18-signoff || status=1; \
	exit $$status

# release 1.0's layout, built beside the grade's
release-layout:
	$(MAKE) finish views layout-image

# copies the small hand-off views that integration reads into views/, where
# they are committed
COMMITTED_VIEWS := vfe_top.pins vfe_top.lef vfe_top_ss.lib vfe_top_ff.lib vfe_top.sdc vfe_top_model.sdc
.PHONY: committed-views
committed-views:
	@for file in $(COMMITTED_VIEWS); do \
	  test -s $(VIEW_DIR)/$$file || { echo "FAIL views: $(VIEW_DIR)/$$file is missing or empty"; exit 1; }; \
	done
	cp $(addprefix $(VIEW_DIR)/,$(COMMITTED_VIEWS)) views/

# figures of the workload run on the RTL and on both netlists of a sign-off run
SIGNOFF_RUN ?= $(BUILD)/signoff/vfe
.PHONY: bench-figures test-bench-figures
bench-figures:
	python3 scripts/bench_figures.py $(SIGNOFF_RUN)

test-bench-figures:
	bash scripts/test_bench_figures.sh $(BUILD)/checks/bench-figures

# port timing and clock insertion of the committed Liberty views, with the
# mean insertion from the flow's final report of the same layout
.PHONY: view-figures
view-figures:
	for corner in ss ff; do \
	  python3 scripts/view_figures.py views/vfe_top_$$corner.lib --insertion $(LATE_DIR)/finish.log || exit 1; \
	done

# mutants that no test can tell from the design, proved equivalent from reset
# with Yosys and ABC; each mutant is made from the committed RTL in build/
MUTANT_DIR := $(BUILD)/mutants
PROOF_MODELS := sim/fakeram7_256x32.sv sim/fakeram7_256x34.sv sim/fakeram7_64x256.sv sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_L.sv
PROOF_SCRIPTS := tests/mutants/prepare.py tests/mutants/formal_top.sv
PROOF_TIMEOUT ?= 600
.PHONY: prove-mutants prove-mutant-1 test-prove-mutants

$(MUTANT_DIR)/m%/rtl/vfe_top.sv: $(RTL_FILES) tests/mutants/mutate.py tests/mutants/mutants.tsv
	python3 tests/mutants/mutate.py $* $(MUTANT_DIR)/m$*/rtl

$(MUTANT_DIR)/design.il: $(RTL_FILES) $(PROOF_SCRIPTS)
	mkdir -p $(MUTANT_DIR)
	PROOF_SOURCES="$(RTL_FILES) tests/mutants/formal_top.sv" PROOF_MODELS="$(PROOF_MODELS)" PROOF_TOP=vfe_formal \
	  PROOF_NAME=design PROOF_OUT=$@ yosys -q -l $(MUTANT_DIR)/design.log -y tests/mutants/prepare.py

$(MUTANT_DIR)/m%/mutant.il: $(MUTANT_DIR)/m%/rtl/vfe_top.sv $(PROOF_SCRIPTS)
	PROOF_SOURCES="$(patsubst rtl/%,$(MUTANT_DIR)/m$*/rtl/%,$(RTL_FILES)) tests/mutants/formal_top.sv" PROOF_MODELS="$(PROOF_MODELS)" \
	  PROOF_TOP=vfe_formal PROOF_NAME=mutant PROOF_OUT=$@ yosys -q -l $(MUTANT_DIR)/m$*/mutant.log -y tests/mutants/prepare.py

# mutant number, invariants, name of the run; ABC's result is left in NAME.abc
define prove_mutant
	PROOF_DESIGN=$(MUTANT_DIR)/design.il PROOF_MUTANT=$(MUTANT_DIR)/m$(1)/mutant.il PROOF_SPEC=$(2) \
	  PROOF_OUT=$(MUTANT_DIR)/m$(1)/$(3).aig yosys -q -l $(MUTANT_DIR)/m$(1)/$(3).log -y tests/mutants/product.py
	cd $(MUTANT_DIR)/m$(1) && timeout 1800 yosys-abc \
	  -c "read_aiger $(3).aig; orpos; strash; &get; &fraig -x; &put; print_stats; pdr -T $(PROOF_TIMEOUT)" > $(3).abc 2>&1; \
	  echo "mutant $(1), $(notdir $(2)): $$(tail -1 $(3).abc)"
endef

# the same product for invariants that are inductive in one step, checked in the
# first six frames and over one step from any state in which they hold
define induct_mutant
	PROOF_DESIGN=$(MUTANT_DIR)/design.il PROOF_MUTANT=$(MUTANT_DIR)/m$(1)/mutant.il PROOF_SPEC=$(2) \
	  PROOF_OUT=$(MUTANT_DIR)/m$(1)/$(3).aig yosys -q -l $(MUTANT_DIR)/m$(1)/$(3).log -y tests/mutants/product.py
	cd $(MUTANT_DIR)/m$(1) && timeout 1800 yosys-abc \
	  -c "read_aiger $(3).aig; orpos; strash; &get; &fraig -x; &put; print_stats; bmc3 -F 6; ind -F 2" > $(3).abc 2>&1; \
	  echo "mutant $(1), $(notdir $(2)): $$(grep -h '^No output asserted\|was asserted in frame' $(3).abc) $$(grep -h '^Networks are' $(3).abc)"
endef

prove-mutants: $(MUTANT_DIR)/design.il $(MUTANT_DIR)/m21/mutant.il $(MUTANT_DIR)/m102/mutant.il $(MUTANT_DIR)/m1/mutant.il
	$(call prove_mutant,21,tests/mutants/m21.py,proof)
	$(call prove_mutant,102,tests/mutants/m102.py,proof)
	$(call induct_mutant,1,tests/mutants/m1.py,proof)
	grep -q '^Property proved' $(MUTANT_DIR)/m21/proof.abc
	grep -q '^Property proved' $(MUTANT_DIR)/m102/proof.abc
	grep -q '^No output asserted in 6 frames' $(MUTANT_DIR)/m1/proof.abc
	grep -q '^Networks are equivalent' $(MUTANT_DIR)/m1/proof.abc

prove-mutant-1: $(MUTANT_DIR)/design.il $(MUTANT_DIR)/m1/mutant.il
	$(call induct_mutant,1,tests/mutants/m1.py,proof)
	grep -q '^No output asserted in 6 frames' $(MUTANT_DIR)/m1/proof.abc
	grep -q '^Networks are equivalent' $(MUTANT_DIR)/m1/proof.abc

# each must end in a counterexample: a mutant that the bench catches, under
# the invariants of all three, a reset removed, mutant 21 with no register
# apart, and mutant 1 without the invariants of the lower words of bank B
test-prove-mutants: $(MUTANT_DIR)/design.il $(MUTANT_DIR)/m24/mutant.il $(MUTANT_DIR)/mnoreset/mutant.il $(MUTANT_DIR)/m21/mutant.il $(MUTANT_DIR)/m1/mutant.il
	$(call prove_mutant,24,tests/mutants/m21.py,bad)
	$(call prove_mutant,24,tests/mutants/m102.py,late)
	$(call induct_mutant,24,tests/mutants/m1.py,wide)
	$(call prove_mutant,noreset,tests/mutants/m21.py,bad)
	$(call prove_mutant,21,tests/mutants/none.py,bad)
	$(call induct_mutant,1,tests/mutants/m1_upper.py,upper)
	grep -q 'was asserted in frame' $(MUTANT_DIR)/m24/bad.abc
	grep -q 'was asserted in frame' $(MUTANT_DIR)/m24/late.abc
	grep -q 'was asserted in frame' $(MUTANT_DIR)/m24/wide.abc
	grep -q 'was asserted in frame' $(MUTANT_DIR)/mnoreset/bad.abc
	grep -q 'was asserted in frame' $(MUTANT_DIR)/m21/bad.abc
	grep -q '^Networks are UNDECIDED' $(MUTANT_DIR)/m1/upper.abc

# one-line faults that once passed every run of the testbench, each with the
# run of an extra bench that must pass on the design and fail on the fault
# with the given text; the mutated RTL is made as for the proofs
BENCH_MUTANTS := origin_z
origin_z_BENCH := tests/bench/vfe_origin_tb.sv
origin_z_TOP := vfe_origin_tb
origin_z_ARGS := +test=far_origins +seed=20
origin_z_SAYS := no feature write for the point accepted
BENCH_MUTANT_DIR := $(BUILD)/bench_mutants

# RTL files, bench, top, plusargs, log; the packages come first
define extra_bench_run
	$(CHECK_SIM_RUN) --top $(3) $(SRAM_MODELS) sim/ICGx1_ASAP7_75t_L.sv $(filter %/vfe_pkg.sv,$(1)) \
	  model/vfe_model_pkg.sv tb/vfe_bench_pkg.sv $(filter-out %/vfe_pkg.sv,$(1)) $(2) $(4) > $(5) 2>&1
endef

.PHONY: test-bench-mutants
test-bench-mutants: $(foreach mutant,$(BENCH_MUTANTS),$(MUTANT_DIR)/m$(mutant)/rtl/vfe_top.sv)
	mkdir -p $(BENCH_MUTANT_DIR)
	$(foreach mutant,$(BENCH_MUTANTS),$(call bench_mutant,$(mutant)))

define bench_mutant
	$(call extra_bench_run,$(RTL_FILES),$($(1)_BENCH),$($(1)_TOP),$($(1)_ARGS),$(BENCH_MUTANT_DIR)/$(1)_design.log); \
	  status=$$?; grep -h 'BENCH\|ERROR\|%Error' $(BENCH_MUTANT_DIR)/$(1)_design.log | head -5; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(BENCH_MUTANT_DIR)/$(1)_design.log && \
	  ! grep -q 'BENCH FAIL\|%Error' $(BENCH_MUTANT_DIR)/$(1)_design.log || \
	  { echo "FAIL bench mutant $(1): $($(1)_TOP) $($(1)_ARGS) does not pass on the design"; exit 1; }
	$(call extra_bench_run,$(patsubst rtl/%,$(MUTANT_DIR)/m$(1)/rtl/%,$(RTL_FILES)),$($(1)_BENCH),$($(1)_TOP),$($(1)_ARGS),$(BENCH_MUTANT_DIR)/$(1)_mutant.log); \
	  grep -h 'BENCH\|ERROR\|%Error' $(BENCH_MUTANT_DIR)/$(1)_mutant.log | head -5; \
	  grep -q 'BENCH FAIL' $(BENCH_MUTANT_DIR)/$(1)_mutant.log && grep -q '$($(1)_SAYS)' $(BENCH_MUTANT_DIR)/$(1)_mutant.log || \
	  { echo "FAIL bench mutant $(1): $($(1)_TOP) $($(1)_ARGS) does not fail with '$($(1)_SAYS)' on the mutant"; exit 1; }
	@echo "bench mutant $(1): $($(1)_TOP) $($(1)_ARGS) passes on the design and fails on the mutant"

endef

# release 1.1: the hash ECO on the routed database of release 1.0; the patches
# in eco/ are applied to a copy of the sources in build/eco/src
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_LATE := $(ECO_BUILD)/late
ECO_VIEW_DIR := $(ECO_LATE)/views
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SOURCES := $(RTL_FILES) $(wildcard model/*.sv tb/*.sv doc/*.rst) design.json
.PHONY: eco-source eco-synth eco-finish eco-views eco-layout-image eco-signoff eco-committed-views

eco-source: $(ECO_SRC)/applied
# the copy is patched aside and synced by content, so that a file whose
# content did not change keeps its date and the stages after it stand
$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_design.py
	rm -rf $(ECO_BUILD)/patched
	mkdir -p $(ECO_BUILD)/patched $(ECO_SRC)
	cp -r rtl model tb doc design.json $(ECO_BUILD)/patched/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_BUILD)/patched --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(ECO_BUILD)/patched && find . -type f | while read file; do \
	  cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file) && cp $$file ../src/$$file; }; \
	done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_BUILD)/design.json
	python3 scripts/eco_design.py --bench-only $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_BUILD)/design_release_1_0.json
	touch $@

ifeq ($(FLOW_GRADE),)
$(ECO_RTL_FILES): | $(ECO_SRC)/applied ;
endif

eco-synth: $(ECO_BUILD)/syn/vfe_top.v
$(ECO_BUILD)/syn/vfe_top.v: $(ECO_RTL_FILES) $(SDC_FUNC) tools/synth.tcl | $(ECO_SRC)/applied
	mkdir -p $(ECO_BUILD)/syn
	$(SYNTH_RUN) $(ECO_BUILD)/syn $(SDC_FUNC) $(ECO_RTL_FILES) > $(ECO_BUILD)/syn/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/syn/synth.log; exit 1)
	tail -12 $(ECO_BUILD)/syn/synth.log

# the new cone of the digit-sum register, from the patched netlist
$(ECO_LATE)/hash_cone.txt: $(ECO_BUILD)/syn/vfe_top.v flow/hash_cone.tcl flow/cone.tcl flow/common.tcl flow/settings/hash_eco.tcl
	mkdir -p $(ECO_LATE)
	PNR_DIR=$(ECO_LATE) ECO_NETLIST=$(ECO_BUILD)/syn/vfe_top.v ECO_CONE=$@ \
	  $(PNR_RUN) flow/hash_cone.tcl > $(ECO_LATE)/hash_cone.log 2>&1 || (tail -20 $(ECO_LATE)/hash_cone.log; exit 1)
	grep '^hash cone:' $(ECO_LATE)/hash_cone.log

# the released database is the start
$(ECO_LATE)/start.odb: $(LATE_DIR)/final.odb
	mkdir -p $(ECO_LATE)
	cp $(LATE_DIR)/final.odb $@

$(ECO_LATE)/hash_eco.odb: $(ECO_LATE)/start.odb $(ECO_LATE)/hash_cone.txt flow/hash_eco.tcl flow/cone.tcl flow/settings/hash_eco.tcl \
  flow/settings/cts.tcl flow/settings/route.tcl $(LATE_COMMON)
	PNR_DIR=$(ECO_LATE) ECO_CONE=$(ECO_LATE)/hash_cone.txt ECO_SPEF_DIR=$(VIEW_DIR) \
	  $(PNR_RUN) flow/hash_eco.tcl > $(ECO_LATE)/hash_eco.log 2>&1 || (tail -30 $(ECO_LATE)/hash_eco.log; exit 1)
	grep -E '^hash eco:|^(start|placed|hash_eco) (ss|ff):' $(ECO_LATE)/hash_eco.log

eco-finish: $(ECO_LATE)/final.odb
$(ECO_LATE)/final.odb: $(ECO_LATE)/hash_eco.odb flow/finish.tcl flow/merge_gds.py flow/settings/finish.tcl $(LATE_COMMON)
	PNR_DIR=$(ECO_LATE) FINAL_STAGE=hash_eco $(PNR_RUN) flow/finish.tcl > $(ECO_LATE)/finish.log 2>&1 || (tail -30 $(ECO_LATE)/finish.log; exit 1)
	$(call drop_stamp,$(ECO_VIEW_DIR)/vfe_top.lef $(ECO_VIEW_DIR)/vfe_top.sdc)
	grep -E '^final (ss|ff):' $(ECO_LATE)/finish.log

eco-views: $(ECO_VIEW_DIR)/vfe_top_ss.lib $(ECO_VIEW_DIR)/vfe_top_ff.lib
$(ECO_VIEW_DIR)/vfe_top_%.lib: flow/views.tcl $(ECO_LATE)/final.odb $(SDC_FUNC)
	PNR_DIR=$(ECO_LATE) VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl > $(ECO_LATE)/views_$*.log 2>&1 || (tail -30 $(ECO_LATE)/views_$*.log; exit 1)
	$(call drop_stamp,$@)

# picture of the ECO layout with the new cells marked
eco-layout-image: $(ECO_LATE)/layout.png
$(ECO_LATE)/layout.png: flow/layout_image.tcl scripts/mark_cells.py scripts/shrink_png.py $(ECO_LATE)/final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_LATE)/final.def IMAGE_FILE=$(ECO_LATE)/layout_full.png IMAGE_DIE_ONLY=1 \
	  openroad -no_splash -exit flow/layout_image.tcl > $(ECO_LATE)/layout_image.log 2>&1 || (tail -20 $(ECO_LATE)/layout_image.log; exit 1)
	$(PYTHON_EXE) scripts/mark_cells.py --def $(ECO_LATE)/final.def --cells 'eco_hash_*' $(ECO_LATE)/layout_full.png $@
	test $$(stat -c %s $@) -lt 307200

eco-committed-views:
	@for file in $(COMMITTED_VIEWS); do \
	  test -s $(ECO_VIEW_DIR)/$$file || { echo "FAIL views: $(ECO_VIEW_DIR)/$$file is missing or empty"; exit 1; }; \
	done
	mkdir -p views/release_1_1
	cp $(addprefix $(ECO_VIEW_DIR)/,$(COMMITTED_VIEWS)) views/release_1_1/

# the ECO's layout, the own scripts on it and its sign-off run
eco-signoff:
	$(MAKE) eco-finish eco-views eco-layout-image
	status=0; \
	$(MAKE) check CHECK_STAGE=placed CHECK_DEF=$(ECO_LATE)/final.def || status=1; \
	$(MAKE) checks CHECKS_BASE=$(ECO_LATE)/final CHECKS_DIR=$(ECO_BUILD)/checks \
	  XSTATE_RTL="$(ECO_RTL_FILES)" XSTATE_SYNTH_NETLIST=$(ECO_BUILD)/syn/vfe_top.v || status=1; \
	$(MAKE) check-home hash-count || status=1; \
	signoff run signoff/vfe_eco.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	python3 scripts/bench_figures.py $(BUILD)/signoff/vfe_eco || status=1; \
	exit $$status

# the patched model's count of lost voxels by shape against release 1.0's,
# with the release 1.1 targets; the table goes into the specification
HASH_COUNT_DIR := $(BUILD)/hash_count
.PHONY: hash-count test-hash-count check-home test-check-home
hash-count: $(ECO_SRC)/applied
	mkdir -p $(HASH_COUNT_DIR)
	$(CHECK_SIM_RUN) --top drop_count model/vfe_model_pkg.sv tests/hash/drop_count.sv > $(HASH_COUNT_DIR)/release_1_0.log 2>&1
	$(CHECK_SIM_RUN) --top drop_count $(ECO_SRC)/model/vfe_model_pkg.sv tests/hash/drop_count.sv > $(HASH_COUNT_DIR)/release_1_1.log 2>&1
	python3 scripts/drop_table.py $(HASH_COUNT_DIR)/release_1_0.log $(HASH_COUNT_DIR)/release_1_1.log --rst $(HASH_COUNT_DIR)/table.rst

# the same comparison the other way round must fail
test-hash-count: hash-count
	! python3 scripts/drop_table.py $(HASH_COUNT_DIR)/release_1_1.log $(HASH_COUNT_DIR)/release_1_0.log > $(HASH_COUNT_DIR)/swapped.log
	grep '^FAIL hash_count' $(HASH_COUNT_DIR)/swapped.log

# the patched hash's home register against the model for every one of the
# 2^25 keys; release 1.0's hash must fail it
HOME_MODELS := sim/sram_model.sv sim/fakeram7_256x34.sv sim/ICGx1_ASAP7_75t_L.sv $(ECO_SRC)/model/vfe_model_pkg.sv
HOME_RTL = rtl/vfe_pkg.sv $(1)/vfe_clock_gate.sv $(1)/vfe_sram_hash.sv $(1)/vfe_hash.sv
define home_check
	$(CHECK_SIM_RUN) --top home_tb $(HOME_MODELS) $(call HOME_RTL,$(1)) tests/hash/home_tb.sv $(2) > $(HASH_COUNT_DIR)/$(3).log 2>&1; \
	  status=$$?; grep '^home_' $(HASH_COUNT_DIR)/$(3).log; \
	  [ $$status -eq 0 ] && grep -q '^home_mismatches 0$$' $(HASH_COUNT_DIR)/$(3).log
endef

check-home: $(ECO_SRC)/applied
	mkdir -p $(HASH_COUNT_DIR)
	$(call home_check,$(ECO_SRC)/rtl,,home)

test-check-home: $(ECO_SRC)/applied
	mkdir -p $(HASH_COUNT_DIR)
	! { $(call home_check,rtl,+keys=100000,home_release_1_0); }

# the patched testbench on release 1.0's RTL and model: the shape runs must
# fail, on lost voxels
.PHONY: test-eco-bench
test-eco-bench: $(ECO_SRC)/applied
	signoff run signoff/vfe_eco.toml -j 2 --only bench -D eco_design=$(ECO_BUILD)/design_release_1_0.json \
	  --out $(BUILD)/signoff/eco-bench-release-1-0 > $(ECO_BUILD)/bench_release_1_0.log 2>&1 || true
	python3 scripts/expect_failed.py --says "lost voxels" $(BUILD)/signoff/eco-bench-release-1-0/report.json bench \
	  run/test=planes,seed=10 run/test=boxes,seed=11

# release 1.2: the 1.2 GHz grade of release 1.1, a new implementation of its
# patched RTL by the same rules in a build folder of its own; make grade-TARGET
# makes TARGET there (grade-synth, grade-place, grade-finish and so on)
GRADE := g1200
GRADE_BUILD := $(BUILD)/$(GRADE)
GRADE_MAKE = $(MAKE) BUILD=$(GRADE_BUILD) RTL_FILES="$(ECO_RTL_FILES)" VFE_GRADE=1200 FLOW_GRADE=$(GRADE)
grade-%: eco-source
	$(GRADE_MAKE) $*

# the patched design with the grade's clocks, which the bench runs take as
# +period_ns
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_LATE := $(GRADE_BUILD)/late
GRADE_SIGNOFF := $(BUILD)/signoff/vfe_1200
.PHONY: grade-description grade-build grade-signoff grade-committed-views ci-grade
grade-description: $(GRADE_DESIGN)
$(GRADE_DESIGN): $(ECO_SRC)/applied scripts/eco_design.py
	mkdir -p $(GRADE_BUILD)
	python3 scripts/eco_design.py --clock clk=0.8333 --clock lite_clk=1.6666 $(ECO_SRC)/design.json $(ECO_SRC) $@

# the grade's layout, views and picture
grade-build: eco-source
	$(GRADE_MAKE) finish views layout-image

# the own scripts on the grade's layout, its sign-off run, clock report and
# bench figures
grade-signoff: grade-build $(GRADE_DESIGN)
	status=0; \
	$(GRADE_MAKE) check CHECK_STAGE=placed CHECK_DEF=$(GRADE_LATE)/final.def || status=1; \
	$(GRADE_MAKE) checks CHECKS_BASE=$(GRADE_LATE)/final || status=1; \
	signoff run signoff/vfe_1200.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(GRADE_MAKE) clock-report CLOCK_POWER=$(GRADE_SIGNOFF)/power/instances.tsv || status=1; \
	python3 scripts/bench_figures.py --period 0.8333 $(GRADE_SIGNOFF) || status=1; \
	exit $$status

grade-committed-views:
	@for file in $(COMMITTED_VIEWS); do \
	  test -s $(GRADE_LATE)/views/$$file || { echo "FAIL views: $(GRADE_LATE)/views/$$file is missing or empty"; exit 1; }; \
	done
	mkdir -p views/release_1_2
	cp $(addprefix $(GRADE_LATE)/views/,$(filter-out vfe_top.pins,$(COMMITTED_VIEWS))) views/release_1_2/

# CI: the grade's synthesis, its flow through global placement with the
# floorplan check, the early sign-off of the placed design and equivalence
ci-grade: $(GRADE_DESIGN)
	$(GRADE_MAKE) repair_place
	$(GRADE_MAKE) check CHECK_STAGE=placed CHECK_DEF=$(GRADE_BUILD)/pnr/repair_place.def
	$(GRADE_MAKE) early EARLY_CONFIG=signoff/vfe_1200.toml
	$(GRADE_MAKE) equivalence

# release 1.3: release 1.1's patched RTL in the smaller SoC slot, placed from
# the netlist that the ECO's equivalence reads, in a build folder of its own;
# make compact-TARGET makes TARGET there (compact-place, compact-finish, ...)
COMPACT := compact
COMPACT_BUILD := $(BUILD)/$(COMPACT)
COMPACT_LATE := $(COMPACT_BUILD)/late
COMPACT_SIGNOFF := $(BUILD)/signoff/vfe_compact
COMPACT_MAKE = $(MAKE) BUILD=$(COMPACT_BUILD) RTL_FILES="$(ECO_RTL_FILES)" FLOW_GRADE=$(COMPACT) \
  SYN_DIR=$(ECO_BUILD)/syn XSTATE_SYNTH_NETLIST=$(ECO_BUILD)/syn/vfe_top.v
compact-%: eco-source
	$(COMPACT_MAKE) $*

# the compact layout, views and picture
.PHONY: compact-build compact-signoff compact-committed-views ci-compact
compact-build: eco-source
	$(COMPACT_MAKE) finish views layout-image

# the own scripts on the compact layout, its sign-off run, clock report and
# bench figures
compact-signoff: compact-build
	status=0; \
	$(COMPACT_MAKE) check CHECK_STAGE=placed CHECK_DEF=$(COMPACT_LATE)/final.def || status=1; \
	$(COMPACT_MAKE) check-pin-order || status=1; \
	$(COMPACT_MAKE) checks CHECKS_BASE=$(COMPACT_LATE)/final || status=1; \
	signoff run signoff/vfe_compact.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(COMPACT_MAKE) clock-report CLOCK_POWER=$(COMPACT_SIGNOFF)/power/instances.tsv || status=1; \
	python3 scripts/bench_figures.py $(COMPACT_SIGNOFF) || status=1; \
	exit $$status

compact-committed-views:
	@for file in $(COMMITTED_VIEWS); do \
	  test -s $(COMPACT_LATE)/views/$$file || { echo "FAIL views: $(COMPACT_LATE)/views/$$file is missing or empty"; exit 1; }; \
	done
	mkdir -p views/release_1_3
	cp $(addprefix $(COMPACT_LATE)/views/,$(COMMITTED_VIEWS)) views/release_1_3/

# CI: the compact flow through global placement with the floorplan and pin
# order checks, the early sign-off of the placed design and equivalence
ci-compact:
	$(COMPACT_MAKE) repair_place
	$(COMPACT_MAKE) check CHECK_STAGE=placed CHECK_DEF=$(COMPACT_BUILD)/pnr/repair_place.def
	$(COMPACT_MAKE) check-pin-order PIN_ORDER_FILE=$(COMPACT_BUILD)/pnr/floorplan.pins
	$(COMPACT_MAKE) early EARLY_CONFIG=signoff/vfe_compact.toml
	$(COMPACT_MAKE) equivalence

# the pin order and layers of a layout's edges against release 1.1's file
PIN_ORDER_REFERENCE := views/release_1_1/vfe_top.pins
PIN_ORDER_FILE ?= $(LATE_DIR)/views/vfe_top.pins
.PHONY: check-pin-order test-pin-order
check-pin-order:
	python3 scripts/check_pin_order.py $(PIN_ORDER_FILE) $(PIN_ORDER_REFERENCE)

test-pin-order:
	bash scripts/test_pin_order.sh $(PIN_ORDER_REFERENCE)

# demand of the global route's guides against the tracks, as a picture
.PHONY: congestion-map
congestion-map:
	python3 scripts/congestion_map.py $(LATE_DIR)/global_route.guide $(LATE_DIR)/global_route.def \
	  $(LATE_DIR)/congestion.png --lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --grid $(LATE_DIR)/congestion_grid.txt | tee $(LATE_DIR)/congestion.txt

# a later release's source: the release before it copied, its patches
# applied, and only the files whose content changed refreshed in BUILD/src
define patched_source
	rm -rf $(2)/patched
	mkdir -p $(2)/patched $(2)/src
	cd $(1) && cp -r rtl model tb doc design.json $(abspath $(2))/patched/
	for patch in $(3); do patch -p1 -s -d $(2)/patched --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(2)/patched && find . -type f | while read file; do \
	  cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file) && cp $$file ../src/$$file; }; \
	done
	python3 scripts/eco_design.py $(2)/src/design.json $(2)/src $(2)/design.json
endef

# release 1.4.1: release 1.1's patched source with the patches of
# eco/release_1_4_1 on top (STATUS bit 4, drops), in build/metal/src; the
# descriptions take the whole copy, or its testbench and model with release
# 1.4's RTL (release 1.1's patched RTL), which the patched testbench must fail
METAL := metal
METAL_BUILD := $(BUILD)/$(METAL)
METAL_SRC := $(METAL_BUILD)/src
METAL_PATCHES := $(sort $(wildcard eco/release_1_4_1/*.patch))
METAL_RTL_FILES := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL_FILES))
.PHONY: metal-source
metal-source: $(METAL_SRC)/applied
$(METAL_SRC)/applied: $(ECO_SRC)/applied $(METAL_PATCHES) scripts/eco_design.py
	$(call patched_source,$(ECO_SRC),$(METAL_BUILD),$(METAL_PATCHES))
	python3 scripts/eco_design.py --rtl-from $(ECO_SRC) $(METAL_SRC)/design.json $(METAL_SRC) $(METAL_BUILD)/design_release_1_4.json
	touch $@

ifeq ($(FLOW_GRADE),)
$(METAL_RTL_FILES): | $(METAL_SRC)/applied ;
endif

# release 1.4: release 1.3's implementation with the spare cells of
# flow/spare_plan.txt placed between the clones and the chains, in a build
# folder of its own; make spare-TARGET makes TARGET there
SPARE := spare
SPARE_BUILD := $(BUILD)/$(SPARE)
SPARE_LATE := $(SPARE_BUILD)/late
SPARE_SIGNOFF := $(BUILD)/signoff/vfe_spare
SPARE_MAKE = $(MAKE) BUILD=$(SPARE_BUILD) RTL_FILES="$(ECO_RTL_FILES)" FLOW_GRADE="$(COMPACT) $(SPARE)" STITCH_FROM=spare \
  SYN_DIR=$(ECO_BUILD)/syn XSTATE_SYNTH_NETLIST=$(ECO_BUILD)/syn/vfe_top.v
spare-%: eco-source
	$(SPARE_MAKE) $*

# the plan's islands from release 1.3's routed layout
.PHONY: spare-plan
spare-plan:
	python3 scripts/spare_islands.py $(COMPACT_LATE)/final.def flow/spare_plan.txt \
	  --congestion $(COMPACT_LATE)/congestion_grid.txt $(foreach macro,$(MACROS),--sram-lef $(PLATFORM_DIR)/lef/$(macro).lef)

# the spares of a layout against the plan; SPARE_USED names the ECO's report
# once a metal fix has connected some of them
SPARE_DEF ?= $(SPARE_LATE)/final.def
SPARE_USED ?=
SPARE_BASE ?=
SPARE_CHECK = python3 scripts/check_spares.py $(1) flow/spare_plan.txt \
  $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(if $(2),--used $(2) --base $(3))
.PHONY: spare-check test-spare-check
spare-check:
	$(call SPARE_CHECK,$(SPARE_DEF),$(SPARE_USED),$(SPARE_BASE))

test-spare-check:
	bash scripts/test_check_spares.sh $(SPARE_DEF) $(BUILD)/checks/spares

# release 1.4.1: the patched RTL synthesized, the cone query on release 1.4's
# routed netlist, the metal-only ECO on its database, and the final views
METAL_LATE := $(METAL_BUILD)/late
METAL_VIEW_DIR := $(METAL_LATE)/views
METAL_SIGNOFF := $(BUILD)/signoff/vfe_metal
METAL_RUN = PNR_DIR=$(METAL_LATE) FLOW_GRADE=$(COMPACT) $(PNR_RUN)
.PHONY: metal-synth metal-finish metal-views metal-layout-image metal-signoff metal-committed-views

metal-synth: $(METAL_BUILD)/syn/vfe_top.v
$(METAL_BUILD)/syn/vfe_top.v: $(METAL_RTL_FILES) $(SDC_FUNC) tools/synth.tcl | $(METAL_SRC)/applied
	mkdir -p $(METAL_BUILD)/syn
	$(SYNTH_RUN) $(METAL_BUILD)/syn $(SDC_FUNC) $(METAL_RTL_FILES) > $(METAL_BUILD)/syn/synth.log 2>&1 || (tail -20 $(METAL_BUILD)/syn/synth.log; exit 1)
	tail -12 $(METAL_BUILD)/syn/synth.log

$(METAL_LATE)/start.odb: $(SPARE_LATE)/final.odb
	mkdir -p $(METAL_LATE)
	cp $(SPARE_LATE)/final.odb $@

$(METAL_LATE)/drops_cone.txt: $(SPARE_LATE)/final.odb scripts/drops_cone.py
	mkdir -p $(METAL_LATE)
	python3 scripts/drops_cone.py $(SPARE_LATE)/final.v $@ --liberty "$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*"

$(METAL_LATE)/drops_eco.odb: $(METAL_LATE)/start.odb $(METAL_LATE)/drops_cone.txt flow/drops_eco.tcl flow/spare_plan.txt \
  flow/settings/drops_eco.tcl flow/settings/spare.tcl flow/settings/cts.tcl flow/settings/route.tcl $(LATE_COMMON)
	DROPS_CONE=$(METAL_LATE)/drops_cone.txt $(METAL_RUN) flow/drops_eco.tcl > $(METAL_LATE)/drops_eco.log 2>&1 || (tail -30 $(METAL_LATE)/drops_eco.log; exit 1)
	grep -E '^drops eco:|^drops_eco (ss|ff):' $(METAL_LATE)/drops_eco.log

metal-finish: $(METAL_LATE)/final.odb
$(METAL_LATE)/final.odb: $(METAL_LATE)/drops_eco.odb flow/finish.tcl flow/merge_gds.py flow/settings/finish.tcl $(LATE_COMMON)
	FINAL_STAGE=drops_eco $(METAL_RUN) flow/finish.tcl > $(METAL_LATE)/finish.log 2>&1 || (tail -30 $(METAL_LATE)/finish.log; exit 1)
	$(call drop_stamp,$(METAL_VIEW_DIR)/vfe_top.lef $(METAL_VIEW_DIR)/vfe_top.sdc)
	grep -E '^final (ss|ff):' $(METAL_LATE)/finish.log

metal-views: $(METAL_VIEW_DIR)/vfe_top_ss.lib $(METAL_VIEW_DIR)/vfe_top_ff.lib
$(METAL_VIEW_DIR)/vfe_top_%.lib: flow/views.tcl $(METAL_LATE)/final.odb $(SDC_FUNC)
	VIEW_CORNER=$* $(METAL_RUN) flow/views.tcl > $(METAL_LATE)/views_$*.log 2>&1 || (tail -30 $(METAL_LATE)/views_$*.log; exit 1)
	$(call drop_stamp,$@)

# the patched testbench on release 1.4's RTL: the drops run must fail on the
# flag's first check
.PHONY: test-metal-bench
test-metal-bench: $(METAL_SRC)/applied
	signoff run signoff/vfe_metal.toml -j 4 --only bench -D metal_design=$(METAL_BUILD)/design_release_1_4.json \
	  --out $(BUILD)/signoff/metal-bench-release-1-4 > $(METAL_BUILD)/bench_release_1_4.log 2>&1 || true
	python3 scripts/expect_failed.py --says "STATUS.drops reads 0, expected 1" \
	  $(BUILD)/signoff/metal-bench-release-1-4/report.json bench run/test=drops,seed=12

# release 1.4's views; its pins are release 1.3's, held by that file
.PHONY: spare-committed-views
spare-committed-views:
	@for file in $(COMMITTED_VIEWS); do \
	  test -s $(SPARE_LATE)/views/$$file || { echo "FAIL views: $(SPARE_LATE)/views/$$file is missing or empty"; exit 1; }; \
	done
	mkdir -p views/release_1_4
	cp $(addprefix $(SPARE_LATE)/views/,$(filter-out vfe_top.pins,$(COMMITTED_VIEWS))) views/release_1_4/

# release 1.4's layout, views and picture, its own checks and sign-off run
.PHONY: spare-build spare-signoff
spare-build: eco-source
	$(SPARE_MAKE) finish views layout-image

spare-signoff: spare-build
	status=0; \
	$(SPARE_MAKE) check CHECK_STAGE=placed CHECK_DEF=$(SPARE_LATE)/final.def || status=1; \
	$(SPARE_MAKE) check-pin-order || status=1; \
	$(SPARE_MAKE) checks CHECKS_BASE=$(SPARE_LATE)/final || status=1; \
	$(MAKE) spare-check SPARE_DEF=$(SPARE_LATE)/final.def || status=1; \
	signoff run signoff/vfe_spare.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(SPARE_MAKE) clock-report CLOCK_POWER=$(SPARE_SIGNOFF)/power/instances.tsv || status=1; \
	python3 scripts/bench_figures.py $(SPARE_SIGNOFF) || status=1; \
	exit $$status

# release 1.4.1's picture: every spare in white, the ones the fix wired in
# magenta
metal-layout-image: $(METAL_LATE)/layout.png
$(METAL_LATE)/layout.png: flow/layout_image.tcl scripts/mark_cells.py scripts/shrink_png.py $(METAL_LATE)/final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(METAL_LATE)/final.def IMAGE_FILE=$(METAL_LATE)/layout_full.png IMAGE_DIE_ONLY=1 \
	  openroad -no_splash -exit flow/layout_image.tcl > $(METAL_LATE)/layout_image.log 2>&1 || (tail -20 $(METAL_LATE)/layout_image.log; exit 1)
	$(PYTHON_EXE) scripts/mark_cells.py --def $(METAL_LATE)/final.def --first 'spare_*' 255,255,255 2 \
	  --cells 'spare_*' --used $(METAL_LATE)/reports/drops_eco.txt --half 5 $(METAL_LATE)/layout_full.png $@
	test $$(stat -c %s $@) -lt 307200

metal-committed-views:
	@for file in $(COMMITTED_VIEWS); do \
	  test -s $(METAL_VIEW_DIR)/$$file || { echo "FAIL views: $(METAL_VIEW_DIR)/$$file is missing or empty"; exit 1; }; \
	done
	mkdir -p views/release_1_4_1
	cp $(addprefix $(METAL_VIEW_DIR)/,$(filter-out vfe_top.pins,$(COMMITTED_VIEWS))) views/release_1_4_1/

# release 1.4.1's layout, the own checks on it, the spares left, its
# sign-off run, clock report and bench figures
metal-signoff: metal-source
	$(MAKE) metal-synth metal-finish metal-views metal-layout-image
	status=0; \
	$(SPARE_MAKE) check CHECK_STAGE=placed CHECK_DEF=$(METAL_LATE)/final.def || status=1; \
	$(SPARE_MAKE) check-pin-order PIN_ORDER_FILE=$(METAL_VIEW_DIR)/vfe_top.pins || status=1; \
	$(SPARE_MAKE) checks CHECKS_BASE=$(METAL_LATE)/final CHECKS_DIR=$(METAL_BUILD)/checks \
	  XSTATE_RTL="$(METAL_RTL_FILES)" XSTATE_SYNTH_NETLIST=$(METAL_BUILD)/syn/vfe_top.v || status=1; \
	$(MAKE) spare-check SPARE_DEF=$(METAL_LATE)/final.def SPARE_USED=$(METAL_LATE)/reports/drops_eco.txt \
	  SPARE_BASE=$(SPARE_LATE)/final.def || status=1; \
	signoff run signoff/vfe_metal.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(SPARE_MAKE) clock-report LATE_DIR=$(METAL_LATE) CLOCK_REPORT_DIR=$(METAL_BUILD)/clock_report \
	  CLOCK_POWER=$(METAL_SIGNOFF)/power/instances.tsv || status=1; \
	python3 scripts/bench_figures.py $(METAL_SIGNOFF) || status=1; \
	exit $$status

# the placed netlist with the spares against the cloned one that the spare
# stage read: the clones have no partner in the reference, and a comparison
# with it stayed undecided after 600 s
eq-spare: $(BUILD)/eq/ref.v $(PNR_DIR)/repair_place.odb
	$(call eq_netlist,$(PNR_DIR)/clone.v,$(BUILD)/eq/clone.v)
	$(call eq_netlist,$(PNR_DIR)/repair_place.v,$(BUILD)/eq/placed.v)
	$(call eq_job,placed,clone)

# CI: release 1.4's flow through placement with the spare check and its
# negative test, the floorplan and pin order checks, the early sign-off and
# equivalence of the placed netlist; release 1.4.1's bench and its negative
# test
.PHONY: ci-spare eq-spare
ci-spare:
	$(SPARE_MAKE) repair_place
	$(MAKE) spare-check SPARE_DEF=$(SPARE_BUILD)/pnr/repair_place.def
	$(MAKE) test-spare-check SPARE_DEF=$(SPARE_BUILD)/pnr/repair_place.def
	$(SPARE_MAKE) check CHECK_STAGE=placed CHECK_DEF=$(SPARE_BUILD)/pnr/repair_place.def
	$(SPARE_MAKE) check-pin-order PIN_ORDER_FILE=$(SPARE_BUILD)/pnr/floorplan.pins
	$(SPARE_MAKE) early EARLY_CONFIG=signoff/vfe_spare.toml
	$(SPARE_MAKE) eq-spare
	$(MAKE) metal-source
	signoff run signoff/vfe_metal.toml -j 2 --only design,bench --out $(BUILD)/signoff/ci-metal
	$(MAKE) test-metal-bench

# release 1.5: release 1.4.1's patched source with the patches of
# eco/release_1_5 on top (each SRAM clock behind a gate of its own), in
# build/lp/src; the low-power layout of the compact block is built from its
# own synthesis in build/lp, with the compact settings and those of
# flow/settings/lp over them; make lp-TARGET makes TARGET there
LP := lp
LP_BUILD ?= $(BUILD)/$(LP)
LP_SRC := $(LP_BUILD)/src
LP_LATE := $(LP_BUILD)/late
LP_CONFIG ?= signoff/vfe_lp.toml
LP_SIGNOFF ?= $(BUILD)/signoff/vfe_lp
LP_VIEWS ?= views/release_1_5
LP_PATCHES ?= $(sort $(wildcard eco/release_1_5/*.patch))
LP_RTL_FILES := $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL_FILES))
LP_MAKE = $(MAKE) BUILD=$(LP_BUILD) RTL_FILES="$(LP_RTL_FILES)" FLOW_GRADE="$(COMPACT) $(LP)" STITCH_FROM=spare \
  XSTATE_SYNTH_NETLIST=$(LP_BUILD)/syn/vfe_top.v
.PHONY: lp-source
lp-source: $(LP_SRC)/applied
$(LP_SRC)/applied: $(METAL_SRC)/applied $(LP_PATCHES) scripts/eco_design.py
	$(call patched_source,$(METAL_SRC),$(LP_BUILD),$(LP_PATCHES))
	touch $@

ifeq ($(FLOW_GRADE),)
$(LP_RTL_FILES): | $(LP_SRC)/applied ;
endif

lp-%: lp-source
	$(LP_MAKE) $*

# release 1.5's layout, views and picture: every spare in white, the nine
# SRAM clock gates in magenta
.PHONY: lp-build lp-signoff lp-layout-image lp-committed-views ci-lp eq-lp
lp-build: lp-source
	$(LP_MAKE) finish views
	$(MAKE) lp-layout-image

lp-layout-image: $(LP_LATE)/layout_marked.png
$(LP_LATE)/layout_marked.png: flow/layout_image.tcl scripts/mark_cells.py scripts/shrink_png.py $(LP_LATE)/final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LP_LATE)/final.def IMAGE_FILE=$(LP_LATE)/layout_full.png IMAGE_DIE_ONLY=1 \
	  openroad -no_splash -exit flow/layout_image.tcl > $(LP_LATE)/layout_image.log 2>&1 || (tail -20 $(LP_LATE)/layout_image.log; exit 1)
	$(PYTHON_EXE) scripts/mark_cells.py --def $(LP_LATE)/final.def --first 'spare_*' 255,255,255 2 \
	  --cells '*.u_clock_gate.u_icg' --half 6 $(LP_LATE)/layout_full.png $@
	test $$(stat -c %s $@) -lt 307200

lp-committed-views:
	@for file in $(COMMITTED_VIEWS); do \
	  test -s $(LP_LATE)/views/$$file || { echo "FAIL views: $(LP_LATE)/views/$$file is missing or empty"; exit 1; }; \
	done
	mkdir -p $(LP_VIEWS)
	cp $(addprefix $(LP_LATE)/views/,$(filter-out vfe_top.pins,$(COMMITTED_VIEWS))) $(LP_VIEWS)/

# the own scripts on release 1.5's layout, its spares, sign-off run, clock
# report and bench figures
lp-signoff: lp-build
	status=0; \
	$(LP_MAKE) check CHECK_STAGE=placed CHECK_DEF=$(LP_LATE)/final.def || status=1; \
	$(LP_MAKE) check-pin-order || status=1; \
	$(LP_MAKE) checks CHECKS_BASE=$(LP_LATE)/final XSTATE_RTL="$(LP_RTL_FILES)" || status=1; \
	$(MAKE) spare-check SPARE_DEF=$(LP_LATE)/final.def || status=1; \
	$(MAKE) lp-spare-reach || status=1; \
	signoff run $(LP_CONFIG) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(LP_MAKE) clock-report CLOCK_POWER=$(LP_SIGNOFF)/power/instances.tsv || status=1; \
	python3 scripts/bench_figures.py $(LP_SIGNOFF) || status=1; \
	exit $$status

# distance of the layout's logic and SRAM pins from the plan's islands
.PHONY: lp-spare-reach
lp-spare-reach:
	python3 scripts/spare_reach.py $(LP_LATE)/final.def flow/spare_plan.txt \
	  $(foreach macro,$(MACROS),--sram-lef $(PLATFORM_DIR)/lef/$(macro).lef)

# the assertions of release 1.5 must fail on their damaged copies: the drops
# flag one cycle past its bound, the pool's load one cycle after its read
.PHONY: test-lp-checks
test-lp-checks: lp-source
	bash scripts/test_lp_checks.sh $(LP_BUILD)/checks-test

# the placed netlist with the spares against the cloned one, as for release 1.4
eq-lp: lp-source
	$(LP_MAKE) eq-spare

# the flow through placement with the spare check, the floorplan and pin
# order checks, the early sign-off, and equivalence of the synthesized and
# placed netlists
.PHONY: lp-placed-checks
lp-placed-checks: lp-source
	$(LP_MAKE) repair_place
	$(MAKE) spare-check SPARE_DEF=$(LP_BUILD)/pnr/repair_place.def
	$(LP_MAKE) check CHECK_STAGE=placed CHECK_DEF=$(LP_BUILD)/pnr/repair_place.def
	$(LP_MAKE) check-pin-order PIN_ORDER_FILE=$(LP_BUILD)/pnr/floorplan.pins
	$(LP_MAKE) early EARLY_CONFIG=$(LP_CONFIG)
	$(LP_MAKE) eq-synth eq-spare

# CI: release 1.5's bench runs with the RTL's assertions and their negative
# cases, and the placed checks
ci-lp: lp-source
	signoff run signoff/vfe_lp.toml -j 2 --only design,bench --out $(BUILD)/signoff/ci-lp
	$(MAKE) test-lp-checks
	$(MAKE) lp-placed-checks

# release 1.6: release 1.5 with the patches of eco/release_1_6 on top
# (CTRL.enable cleared at E0 of lite_rst_n), laid out as release 1.5 in
# build/r16; make r16-TARGET makes lp-TARGET there
R16_BUILD := $(BUILD)/r16
R16_VARS := LP_BUILD=$(R16_BUILD) LP_CONFIG=signoff/vfe_r16.toml LP_SIGNOFF=$(BUILD)/signoff/vfe_r16 \
  LP_VIEWS=views/release_1_6 LP_PATCHES="$(sort $(wildcard eco/release_1_5/*.patch eco/release_1_6/*.patch))"
.PHONY: test-r16-bench ci-r16
r16-%:
	$(MAKE) $(R16_VARS) lp-$*

# the bench of release 1.6 on release 1.5's RTL: the sweep of lite_rst_n
# must fail on a tile that ran with the reset configuration
test-r16-bench: lp-source r16-source
	python3 scripts/eco_design.py --rtl-from $(LP_SRC) $(R16_BUILD)/src/design.json $(R16_BUILD)/src $(R16_BUILD)/design_release_1_5.json
	signoff run signoff/vfe_r16.toml -j 4 --only bench -D r16_design=$(R16_BUILD)/design_release_1_5.json \
	  --out $(BUILD)/signoff/r16-bench-release-1-5 > $(R16_BUILD)/bench_release_1_5.log 2>&1 || true
	python3 scripts/expect_failed.py --says "tile ran with the reset configuration" \
	  $(BUILD)/signoff/r16-bench-release-1-5/report.json bench run/test=lite_reset,seed=6

# CI: release 1.6's bench with the sweep, the sweep's failure on release
# 1.5, and the placed checks
ci-r16: r16-source
	signoff run signoff/vfe_r16.toml -j 2 --only design,bench --out $(BUILD)/signoff/ci-r16
	$(MAKE) test-r16-bench
	$(MAKE) r16-placed-checks

# release 1.7: release 1.1's patched source with the patches of
# eco/release_1_7 on top (CTRL.enable cleared at E0 of lite_rst_n), in
# build/r17/src, laid out anew by release 1.0's rules in the standard
# footprint with release 1.1's pins, in build/r17; make r17-TARGET makes
# TARGET there
R17 := r17
R17_BUILD := $(BUILD)/$(R17)
R17_SRC := $(R17_BUILD)/src
R17_LATE := $(R17_BUILD)/late
R17_SIGNOFF := $(BUILD)/signoff/vfe_r17
R17_PATCHES := $(sort $(wildcard eco/release_1_7/*.patch))
R17_RTL_FILES := $(patsubst rtl/%,$(R17_SRC)/rtl/%,$(RTL_FILES))
R17_MAKE = $(MAKE) BUILD=$(R17_BUILD) RTL_FILES="$(R17_RTL_FILES)" FLOW_GRADE=$(R17) XSTATE_SYNTH_NETLIST=$(R17_BUILD)/syn/vfe_top.v
.PHONY: r17-source r17-build r17-signoff r17-committed-views test-r17-bench r17-placed-checks ci-r17
r17-source: $(R17_SRC)/applied
$(R17_SRC)/applied: $(ECO_SRC)/applied $(R17_PATCHES) scripts/eco_design.py
	$(call patched_source,$(ECO_SRC),$(R17_BUILD),$(R17_PATCHES))
	python3 scripts/eco_design.py --rtl-from $(ECO_SRC) $(R17_SRC)/design.json $(R17_SRC) $(R17_BUILD)/design_release_1_1.json
	touch $@

r17-%: r17-source
	$(R17_MAKE) $*

# release 1.7's layout, views and picture
r17-build: r17-source
	$(R17_MAKE) finish views layout-image

# the own scripts on release 1.7's layout, its sign-off run, clock report and
# bench figures
r17-signoff: r17-build
	status=0; \
	$(R17_MAKE) check CHECK_STAGE=placed CHECK_DEF=$(R17_LATE)/final.def || status=1; \
	$(R17_MAKE) check-pin-order || status=1; \
	$(R17_MAKE) checks CHECKS_BASE=$(R17_LATE)/final XSTATE_RTL="$(R17_RTL_FILES)" || status=1; \
	signoff run signoff/vfe_r17.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(R17_MAKE) clock-report CLOCK_POWER=$(R17_SIGNOFF)/power/instances.tsv || status=1; \
	python3 scripts/bench_figures.py $(R17_SIGNOFF) || status=1; \
	exit $$status

r17-committed-views:
	@for file in $(COMMITTED_VIEWS); do \
	  test -s $(R17_LATE)/views/$$file || { echo "FAIL views: $(R17_LATE)/views/$$file is missing or empty"; exit 1; }; \
	done
	mkdir -p views/release_1_7
	cp $(addprefix $(R17_LATE)/views/,$(filter-out vfe_top.pins,$(COMMITTED_VIEWS))) views/release_1_7/

# the bench of release 1.7 on release 1.1's RTL: the sweep of lite_rst_n
# must fail on a tile that ran with the reset configuration
test-r17-bench: r17-source
	signoff run signoff/vfe_r17.toml -j 4 --only bench -D r17_design=$(R17_BUILD)/design_release_1_1.json \
	  --out $(BUILD)/signoff/r17-bench-release-1-1 > $(R17_BUILD)/bench_release_1_1.log 2>&1 || true
	python3 scripts/expect_failed.py --says "tile ran with the reset configuration" \
	  $(BUILD)/signoff/r17-bench-release-1-1/report.json bench run/test=lite_reset,seed=6

# the flow through placement with the floorplan and pin order checks, the
# early sign-off and equivalence of the synthesized and placed netlists
r17-placed-checks: r17-source
	$(R17_MAKE) repair_place
	$(R17_MAKE) check CHECK_STAGE=placed CHECK_DEF=$(R17_BUILD)/pnr/repair_place.def
	$(R17_MAKE) check-pin-order PIN_ORDER_FILE=$(R17_BUILD)/pnr/floorplan.pins
	$(R17_MAKE) early EARLY_CONFIG=signoff/vfe_r17.toml
	$(R17_MAKE) equivalence

# CI: release 1.7's bench with the sweep, the sweep's failure on release
# 1.1's RTL, and the placed checks
ci-r17: r17-source
	signoff run signoff/vfe_r17.toml -j 2 --only design,bench --out $(BUILD)/signoff/ci-r17
	$(MAKE) test-r17-bench
	$(MAKE) r17-placed-checks

# release 1.8: the 1.2 GHz grade of release 1.7, a new implementation of its
# source by the grade's rules (those of release 1.2) in build/r18; make
# r18-TARGET makes TARGET there
R18 := r18
R18_BUILD := $(BUILD)/$(R18)
R18_LATE := $(R18_BUILD)/late
R18_SIGNOFF := $(BUILD)/signoff/vfe_r18
R18_DESIGN := $(R18_BUILD)/design.json
R18_MAKE = $(MAKE) BUILD=$(R18_BUILD) RTL_FILES="$(R17_RTL_FILES)" VFE_GRADE=1200 FLOW_GRADE=$(GRADE) \
  XSTATE_SYNTH_NETLIST=$(R18_BUILD)/syn/vfe_top.v
.PHONY: r18-description r18-build r18-signoff r18-committed-views r18-placed-checks ci-r18
r18-%: r17-source
	$(R18_MAKE) $*

# release 1.7's design with the grade's clocks, which the bench runs take as
# +period_ns
r18-description: $(R18_DESIGN)
$(R18_DESIGN): $(R17_SRC)/applied scripts/eco_design.py
	mkdir -p $(R18_BUILD)
	python3 scripts/eco_design.py --clock clk=0.8333 --clock lite_clk=1.6666 $(R17_SRC)/design.json $(R17_SRC) $@

r18-build: r17-source
	$(R18_MAKE) finish views layout-image

r18-signoff: r18-build $(R18_DESIGN)
	status=0; \
	$(R18_MAKE) check CHECK_STAGE=placed CHECK_DEF=$(R18_LATE)/final.def || status=1; \
	$(R18_MAKE) check-pin-order || status=1; \
	$(R18_MAKE) checks CHECKS_BASE=$(R18_LATE)/final XSTATE_RTL="$(R17_RTL_FILES)" || status=1; \
	signoff run signoff/vfe_r18.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(R18_MAKE) clock-report CLOCK_POWER=$(R18_SIGNOFF)/power/instances.tsv || status=1; \
	python3 scripts/bench_figures.py --period 0.8333 $(R18_SIGNOFF) || status=1; \
	exit $$status

r18-committed-views:
	@for file in $(COMMITTED_VIEWS); do \
	  test -s $(R18_LATE)/views/$$file || { echo "FAIL views: $(R18_LATE)/views/$$file is missing or empty"; exit 1; }; \
	done
	mkdir -p views/release_1_8
	cp $(addprefix $(R18_LATE)/views/,$(filter-out vfe_top.pins,$(COMMITTED_VIEWS))) views/release_1_8/

r18-placed-checks: $(R18_DESIGN)
	$(R18_MAKE) repair_place
	$(R18_MAKE) check CHECK_STAGE=placed CHECK_DEF=$(R18_BUILD)/pnr/repair_place.def
	$(R18_MAKE) check-pin-order PIN_ORDER_FILE=$(R18_BUILD)/pnr/floorplan.pins
	$(R18_MAKE) early EARLY_CONFIG=signoff/vfe_r18.toml
	$(R18_MAKE) equivalence

# CI: release 1.8's bench at the grade's clocks and its placed checks
ci-r18: $(R18_DESIGN)
	signoff run signoff/vfe_r18.toml -j 2 --only design,bench --out $(BUILD)/signoff/ci-r18
	$(MAKE) r18-placed-checks
