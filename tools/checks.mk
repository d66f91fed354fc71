CHECKS_MK := $(lastword $(MAKEFILE_LIST))
BUILD ?= build
PNR_DIR ?= $(BUILD)/pnr
CHECKS_DIR ?= $(BUILD)/checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= rtl/vfe_pkg.sv $(filter-out rtl/vfe_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# the final layout once it exists, else the placed and stitched one
CHECKS_BASE ?= $(if $(wildcard $(BUILD)/late/final.def),$(BUILD)/late/final,$(PNR_DIR)/repair_place)
SCAN_NETLIST ?= $(CHECKS_BASE).v
VT_LAYOUT ?= $(CHECKS_BASE).def
FANOUT_LAYOUT ?= $(CHECKS_BASE).def
XSTATE_RTL ?= $(RTL_FILES)
XSTATE_NETLIST ?= $(CHECKS_BASE).v
XSTATE_SYNTH_NETLIST ?= $(BUILD)/syn/vfe_top.v

SCAN_WORK ?= $(CHECKS_DIR)/scan
XSTATE_WORK ?= $(CHECKS_DIR)/xstate
XSTATE_NETLIST_WORK ?= $(CHECKS_DIR)/xstate-netlist
FANOUT_WORK ?= $(CHECKS_DIR)/fanout

SRAM_MODELS := sim/sram_log_pkg.sv sim/sram_model.sv sim/fakeram7_256x32.sv sim/fakeram7_256x34.sv sim/fakeram7_64x256.sv sim/fakeram_256x128.sv
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell

# a hung run fails at the time-out
CHECK_TIMEOUT := timeout 900
CHECK_SIM_RUN = $(CHECK_TIMEOUT) poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps
CHECK_LAYOUT_RUN = $(CHECK_TIMEOUT) laypnr -threads 4 -no_splash -exit

.PHONY: checks check-scan check-xstate check-xstate-netlist check-xstate-synth check-vt check-fanout test-checks
checks: check-scan check-xstate check-xstate-netlist check-xstate-synth check-vt check-fanout

# kit cell models without specify blocks, zero delay, all flops from X
check-scan:
	@test -f $(SCAN_NETLIST) || { echo "FAIL scan: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_WORK)
	@echo "scan shift of $(SCAN_NETLIST)"
	python3 scripts/cell_models.py $(CELL_MODEL_DIR) $(SCAN_WORK)/cells.v
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --plusargs $(SCAN_WORK)/chains.args
	@$(CHECK_SIM_RUN) -nospecify --top scan_shift_tb $(SRAM_MODELS) $(SCAN_WORK)/cells.v $(SCAN_NETLIST) \
	  tests/scan/scan_shift_tb.sv -f $(SCAN_WORK)/chains.args > $(SCAN_WORK)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^(chain |scan)' $(SCAN_WORK)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^scan_shift_mismatches 0$$' $(SCAN_WORK)/sim.log; then \
	  echo "FAIL scan: exit $$status, see $(SCAN_WORK)/sim.log"; exit 1; \
	fi

check-xstate:
	@mkdir -p $(XSTATE_WORK)
	@$(CHECK_SIM_RUN) --seed 1 --top xstate_tb $(SRAM_MODELS) sim/ICGx1_ASAP7_75t_L.sv $(XSTATE_RTL) \
	  tests/xstate/xstate_tb.sv > $(XSTATE_WORK)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^xstate' $(XSTATE_WORK)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^xstate_unknown_samples 0$$' $(XSTATE_WORK)/sim.log; then \
	  echo "FAIL xstate: exit $$status, see $(XSTATE_WORK)/sim.log"; exit 1; \
	fi

# the reset check on gates: the kit's cell models as for the scan check, every
# flop from x, scan_en held low by the bench; the kit's model of the clock gate
# stands in for the one in sim/, which has the same name
define xstate_netlist
	@test -f $(1) || { echo "FAIL xstate: no netlist $(1)"; exit 1; }
	@mkdir -p $(2)
	@echo "four-state reset of $(1)"
	python3 scripts/cell_models.py $(CELL_MODEL_DIR) $(2)/cells.v
	@$(CHECK_SIM_RUN) -nospecify --seed 1 --top xstate_tb $(SRAM_MODELS) $(2)/cells.v $(1) \
	  tests/xstate/xstate_tb.sv > $(2)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^xstate' $(2)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^xstate_unknown_samples 0$$' $(2)/sim.log; then \
	  echo "FAIL xstate: $(1), exit $$status, see $(2)/sim.log"; exit 1; \
	fi
endef

check-xstate-netlist:
	$(call xstate_netlist,$(XSTATE_NETLIST),$(XSTATE_NETLIST_WORK))

check-xstate-synth:
	$(call xstate_netlist,$(XSTATE_SYNTH_NETLIST),$(CHECKS_DIR)/xstate-synth)

check-vt:
	python3 scripts/vt_share.py $(VT_LAYOUT)

check-fanout:
	@test -f $(FANOUT_LAYOUT) || { echo "FAIL fanout: no layout $(FANOUT_LAYOUT)"; exit 1; }
	@mkdir -p $(FANOUT_WORK)
	@FANOUT_LAYOUT=$(FANOUT_LAYOUT) PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_LAYOUT_RUN) scripts/check_fanout.tcl \
	  > $(FANOUT_WORK)/fanout.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|broadcast)' $(FANOUT_WORK)/fanout.log; \
	if [ $$status -ne 0 ] || ! grep -q '^broadcast_max_loads ' $(FANOUT_WORK)/fanout.log; then \
	  echo "FAIL fanout: exit $$status, see $(FANOUT_WORK)/fanout.log"; exit 1; \
	fi

# each check fed a damaged copy of its input must fail and name the fault
test-checks:
	MAKE="$(MAKE)" CHECKS_MK=$(CHECKS_MK) CHECKS_DIR=$(CHECKS_DIR) SCAN_NETLIST=$(SCAN_NETLIST) XSTATE_NETLIST=$(XSTATE_NETLIST) \
	VT_LAYOUT=$(VT_LAYOUT) FANOUT_LAYOUT=$(FANOUT_LAYOUT) RTL_FILES="$(RTL_FILES)" \
	  bash scripts/test_checks.sh
