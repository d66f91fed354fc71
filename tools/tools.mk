# synthesis: gatesyn, from the Tcl script beside this file
SYNTH_RUN = gatesyn tools/synth.tcl

# layout: laypnr runs each stage of flow/ as an OpenROAD script; the thread
# count is fixed so that runs repeat exactly
PNR_RUN = laypnr -threads 8 -no_splash -exit

# equivalence: eqcheck against gatesyn's word-level reference of the RTL
# eqcheck refuses inputs behind a symbolic link or in its working folder, so
# it runs in the real build folder with its inputs one folder below
EQ_ROOT = $(realpath $(BUILD))
EQ_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQ_BUDGET ?= 600

$(BUILD)/eq/ref.v: $(RTL_FILES) tools/tools.mk
	mkdir -p $(BUILD)/eq
	gatesyn ref --top vfe_top --threads 8 --remove-port scan_out $(addprefix --lib ,$(EQ_LIBS)) \
	  --findings $(BUILD)/eq/ref.findings -o $@ $(RTL_FILES) > $(BUILD)/eq/ref.log 2>&1 || (tail -20 $(BUILD)/eq/ref.log; exit 1)

# a netlist without the scan outputs and the tap cells, as the reference has
# neither
define eq_netlist
	perl -0777 -pe 's/\bscan_out\s*,\s*|\s*,\s*scan_out(?=\s*\))//; s/^(\s*)output\s*\[16:0\]\s*scan_out\s*;/$$1wire [16:0] scan_out;/m; s/^\s*TAPCELL_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\n//mg' $(1) > $(2)
	grep -q 'wire \[16:0\] scan_out;' $(2)
endef

# one job: name of the netlist, and of the golden one if not the reference;
# the registers are free and compared after both resets.
# The hints are synthesis's stages, which eqcheck reads one folder below its
# working folder: a build that places another build's netlist (SYN_DIR
# outside BUILD) gets a copy of them, without which the placed netlist of
# release 1.3 stayed inconclusive after 456 s
define eq_job
	test "$(abspath $(SYN_DIR))" = "$(abspath $(BUILD)/syn)" || \
	  { rm -rf $(BUILD)/syn/stages && mkdir -p $(BUILD)/syn && cp -r $(SYN_DIR)/stages $(BUILD)/syn/stages; }
	printf '%s\n' \
	  'input_paths:' \
	  "  - ['eq/$(if $(2),$(2),ref).v', 'eq/ref.v.boxes']" \
	  "  - ['eq/$(1).v', 'eq/ref.v.boxes']" \
	  'verilog_design1_top: vfe_top' \
	  'verilog_design2_top: vfe_top' \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(EQ_LIBS))]" \
	  'mode: replace' \
	  'golden_x: dont_care' \
	  'coarse_cells: true' \
	  'clock: [clk, lite_clk]' \
	  'control_rule: off' \
	  'constants: {scan_en: 0}' \
	  'reset: {rst_n: 0, lite_rst_n: 0}' \
	  'reset_cycles: 4' \
	  "hints: ['syn/stages']" \
	  'budget_wall_s: $(EQ_BUDGET)' \
	  'threads: 8' \
	  'report_json: eq/$(1).json' \
	  'log_file: eq/$(1).log' > $(BUILD)/eq/$(1).yaml
	cd $(EQ_ROOT) && eqcheck --config eq/$(1).yaml > eq/$(1).out 2>&1; status=$$?; \
	  grep -h 'Verdict' $(EQ_ROOT)/eq/$(1).out; exit $$status
endef
comma := ,

# the synthesized netlist
eq-synth: $(BUILD)/eq/ref.v $(SYN_DIR)/vfe_top.v
	$(call eq_netlist,$(SYN_DIR)/vfe_top.v,$(BUILD)/eq/synth.v)
	$(call eq_job,synth)

# the netlist after global placement, with scan flops but before the clones
# and chains, which the equivalence checks of a full sign-off run compare
eq-flow: $(BUILD)/eq/ref.v $(PNR_DIR)/global_place.odb
	$(call eq_netlist,$(PNR_DIR)/global_place.v,$(BUILD)/eq/flow.v)
	$(call eq_job,flow)

# mutants against the design from reset, both read from RTL and dumped as
# generic gates before optimisation, since eqcheck takes word-level cells in
# the golden alone; the mutated RTL in build/mutants comes from the Makefile
EQ_MUTANTS := 1 21 102
EQ_MUTANT_DIR = $(EQ_ROOT)/eqm
EQ_MUTANT_BUDGET ?= 900
EQ_BLAST = gatesyn --top vfe_top --threads 4 $(addprefix --lib ,$(EQ_LIBS)) --stop-after blast

define eq_mutant_job
	printf '%s\n' \
	  'input_paths:' \
	  "  - ['eqm/design.v']" \
	  "  - ['eqm/m$(1).v']" \
	  'verilog_design1_top: vfe_top' \
	  'verilog_design2_top: vfe_top' \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(EQ_LIBS))]" \
	  'mode: reset' \
	  'golden_x: dont_care' \
	  'fine_cells: both' \
	  'clock: [clk, lite_clk]' \
	  'control_rule: off' \
	  'constants: {scan_en: 0}' \
	  'reset: {rst_n: 0, lite_rst_n: 0}' \
	  'reset_cycles: 4' \
	  'budget_wall_s: $(EQ_MUTANT_BUDGET)' \
	  'threads: 4' \
	  'report_json: eqm/m$(1).json' \
	  'log_file: eqm/m$(1).log' > $(EQ_MUTANT_DIR)/m$(1).yaml
endef

$(EQ_MUTANT_DIR)/design.v: $(RTL_FILES) tools/tools.mk
	mkdir -p $(EQ_MUTANT_DIR)
	$(EQ_BLAST) --dump blast=$(EQ_MUTANT_DIR)/design.gates.v $(RTL_FILES) > $(EQ_MUTANT_DIR)/design.blast.log 2>&1
	$(call eq_netlist,$(EQ_MUTANT_DIR)/design.gates.v,$@)

$(EQ_MUTANT_DIR)/m%.v: $(BUILD)/mutants/m%/rtl/vfe_top.sv tools/tools.mk
	mkdir -p $(EQ_MUTANT_DIR)
	$(EQ_BLAST) --dump blast=$(EQ_MUTANT_DIR)/m$*.gates.v $(patsubst rtl/%,$(BUILD)/mutants/m$*/rtl/%,$(RTL_FILES)) \
	  > $(EQ_MUTANT_DIR)/m$*.blast.log 2>&1
	$(call eq_netlist,$(EQ_MUTANT_DIR)/m$*.gates.v,$@)
	$(call eq_mutant_job,$*)

.PHONY: eq-mutants
eq-mutants: $(EQ_MUTANT_DIR)/design.v $(foreach n,$(EQ_MUTANTS),$(EQ_MUTANT_DIR)/m$(n).v)
	status=0; for n in $(EQ_MUTANTS); do \
	  start=$$(date +%s); (cd $(EQ_ROOT) && eqcheck --config eqm/m$$n.yaml > eqm/m$$n.out 2>&1) || status=1; \
	  echo "mutant $$n, $$(( $$(date +%s) - start )) s: $$(grep -h 'Verdict' $(EQ_MUTANT_DIR)/m$$n.out)"; \
	done; exit $$status
