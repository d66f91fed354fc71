PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
SYN_DIR := $(BUILD)/syn
PNR_DIR := $(BUILD)/pnr
RTL_FILES ?= rtl/vfe_pkg.sv $(filter-out rtl/vfe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/vfe_func.sdc
MACROS := fakeram7_256x34 fakeram7_256x32 fakeram7_64x256 fakeram_256x128

export PLATFORM_DIR
export PNR_DIR
export SDC_FILE := $(SDC_FUNC)
export NETLIST := $(SYN_DIR)/vfe_top.v

include tools/tools.mk
include tools/late.mk
include tools/checks.mk

PNR_STAGES := floorplan tapcell power_grid scan_swap global_place clone scan_stitch repair_place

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
$(PNR_DIR)/$(1).odb: flow/$(1).tcl flow/common.tcl $(wildcard flow/settings/*.tcl) $(2)
	mkdir -p $(PNR_DIR)
	$(PNR_RUN) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 || (tail -30 $(PNR_DIR)/$(1).log; exit 1)
endef
$(eval $(call pnr_stage,floorplan,$(SYN_DIR)/vfe_top.v $(SDC_FUNC)))
$(eval $(call pnr_stage,tapcell,$(PNR_DIR)/floorplan.odb))
$(eval $(call pnr_stage,power_grid,$(PNR_DIR)/tapcell.odb))
$(eval $(call pnr_stage,scan_swap,$(PNR_DIR)/power_grid.odb))
$(eval $(call pnr_stage,global_place,$(PNR_DIR)/scan_swap.odb))
$(eval $(call pnr_stage,clone,$(PNR_DIR)/global_place.odb))
$(eval $(call pnr_stage,scan_stitch,$(PNR_DIR)/clone.odb flow/scan.tcl))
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
early: $(PNR_DIR)/scan_stitch.odb
	signoff run signoff/vfe.toml -j 8 --early $(EARLY_DEF) --out $(BUILD)/signoff/early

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
# its checks and proofs, the reset checks on RTL and gates, the own checks'
# negative tests and the documents
ci:
	signoff run signoff/vfe.toml -j 8 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	$(MAKE) ci-flow
	$(MAKE) check-xstate
	$(MAKE) check-xstate-netlist check-xstate-synth CHECKS_BASE=$(PNR_DIR)/scan_stitch
	$(MAKE) test-checks CHECKS_BASE=$(PNR_DIR)/scan_stitch
	$(MAKE) test-bench-figures
	$(MAKE) prove-mutants test-prove-mutants
	$(MAKE) docs

# the whole block from a clean checkout to GDS, the sign-off run and the own
# scripts on the final layout (SIGNOFF_FLAGS=--record renews runs/signoff.csv);
# the clock report and the bench figures read the sign-off run's power table
# and netlist simulations, so they come last
signoff:
	$(MAKE) finish views layout-image
	status=0; \
	$(MAKE) check CHECK_STAGE=placed CHECK_DEF=$(LATE_DIR)/final.def || status=1; \
	$(MAKE) checks CHECKS_BASE=$(LATE_DIR)/final || status=1; \
	signoff run signoff/vfe.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) bench-figures || status=1; \
	exit $$status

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
