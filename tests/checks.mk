CHECK_DIR := $(BUILD)/checks

# The latest layout stage that has written its DEF, in the base's layout folder unless another is named. That
# folder is only read: each check copies the DEF into its folder first, since a layout run may be writing there.
CHECK_LAYOUT_DIR ?= $(FLOW_DIR)
CHECK_STAGES := final 7_route 6_groute 5_cts 4_detail 3_global 2_scan
CHECK_DEF ?= $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),$(CHECK_LAYOUT_DIR)/$(stage).def)))

# $(call take_layout,DIR)
define take_layout
@test -n "$(CHECK_DEF)" -a -f "$(CHECK_DEF)" || { echo "no layout DEF to check in $(CHECK_LAYOUT_DIR)"; exit 1; }
rm -rf $(1) && mkdir -p $(1)
cp $(CHECK_DEF) $(1)/layout.def
@tail -1 $(1)/layout.def | grep -q '^END DESIGN' || { echo "$(CHECK_DEF) is not complete"; exit 1; }
@echo "layout: $(CHECK_DEF)"
endef

# SCAN SHIFT

SCAN_DIR := $(CHECK_DIR)/scan
CELL_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY := $(foreach group,SEQ AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT,\
	$(wildcard $(CELL_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
SCAN_MODELS := tests/icg_model.sv macros/fakeram_256x64.v macros/fakeregfile_128x64.v

# The data-flow optimization and the C++ optimizer are turned off. The netlist then builds in under two
# minutes instead of four and a half, and the shift still runs in two seconds.
SCAN_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	--timescale 1ns/1ps -fno-dfg -j 3 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

scan-check:
	$(call take_layout,$(SCAN_DIR))
	SCAN_DEF=$(SCAN_DIR)/layout.def SCAN_NETLIST=$(SCAN_DIR)/rpc_top.v \
		$(call layout,tests/scan_netlist.tcl,$(SCAN_DIR)/netlist.log)
	python3 tests/scan_chains.py --netlist $(SCAN_DIR)/rpc_top.v --lib $(CELL_LIBERTY) --model $(SCAN_MODELS) \
		--out $(SCAN_DIR)
	verilator $(SCAN_VERILATOR_FLAGS) --Mdir $(SCAN_DIR)/obj --top-module scan_tb -o sim -I$(SCAN_DIR) \
		$(SCAN_MODELS) $(SCAN_DIR)/flat.v tests/scan_tb.sv > $(SCAN_DIR)/build.log 2>&1 \
		|| { tail -20 $(SCAN_DIR)/build.log; exit 1; }
	$(SCAN_DIR)/obj/sim +verilator+rand+reset+2 +verilator+seed+1 | grep -v '^- '; exit $${PIPESTATUS[0]}

# UNKNOWN CONTROL OUTPUTS

XPROP_DIR := $(CHECK_DIR)/xprop
XPROP_RTL ?= $(shell cat rtl/files.f)

xprop-check:
	rm -rf $(XPROP_DIR) && mkdir -p $(XPROP_DIR)
	$(call simulate,xprop_tb,tests/icg_model.sv tests/tie_model.sv $(XPROP_RTL) macros/fakeram_256x64.v macros/fakeregfile_128x64.v \
		tests/xprop_tb.sv,$(XPROP_DIR)/sim.log)
	grep '^xprop' $(XPROP_DIR)/sim.log

# RING CROSSING

CROSSING_DIR ?= $(BUILD)/crossing
CROSSING_RTL ?= $(shell cat rtl/files.f)

# The bench forces a delayed request into the core synchronizer, so it runs on the RTL alone. It prints
# CROSSING PASS last, or CROSSING FAIL followed by a fatal stop. The check passes on exit status 0 with
# CROSSING PASS as the last line, the simulator's report lines aside.
crossing-check:
	rm -rf $(CROSSING_DIR) && mkdir -p $(CROSSING_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir $(CROSSING_DIR)/obj \
		--top-module crossing_tb -o sim tests/icg_model.sv tests/tie_model.sv $(CROSSING_RTL) \
		macros/fakeram_256x64.v macros/fakeregfile_128x64.v tests/crossing_tb.sv > $(CROSSING_DIR)/build.log 2>&1 \
		|| { tail -20 $(CROSSING_DIR)/build.log; exit 1; }
	$(CROSSING_DIR)/obj/sim > $(CROSSING_DIR)/sim.log 2>&1; status=$$?; \
	grep '^crossing\|^CROSSING' $(CROSSING_DIR)/sim.log; \
	test $$status -eq 0 -a "$$(grep -v '^- ' $(CROSSING_DIR)/sim.log | tail -1)" = "CROSSING PASS"

# SLVT SHARE

SLVT_DIR := $(CHECK_DIR)/slvt

# Percent of the standard cells, with taps, fill and SRAMs aside, for the leakage budget.
SLVT_LIMIT := 35

slvt-check:
	$(call take_layout,$(SLVT_DIR))
	python3 tests/slvt_share.py $(SLVT_DIR)/layout.def --limit $(SLVT_LIMIT)

# IDLE POWER

POWER_DIR := $(BUILD)/power
POWER_IDLE_TB ?= tests/idle_tb.sv
POWER_CELLS := $(SCAN_MODELS) $(POWER_DIR)/cells.v $(POWER_DIR)/netlist.v

# Idle standard-cell power over full load, in percent, and the instances on the chip.
POWER_LIMIT ?= 15
POWER_INSTANCES := 12

power-check:
	$(call take_layout,$(POWER_DIR))
	POWER_DEF=$(POWER_DIR)/layout.def POWER_NETLIST=$(POWER_DIR)/rpc_top.v POWER_SPEF=$(POWER_DIR)/rpc_top.spef \
		$(call layout,tests/power_extract.tcl,$(POWER_DIR)/extract.log)
	python3 tests/power_cells.py --netlist $(POWER_DIR)/rpc_top.v --lib $(CELL_LIBERTY) --model $(SCAN_MODELS) \
		--out $(POWER_DIR)
	$(call simulate,workload_dump,$(POWER_CELLS) $(shell cat tb/files.f) tests/workload_dump.sv \
		+test=workload +period_ns=$(CORE_PERIOD_NS) +vcd=$(POWER_DIR)/full.vcd,$(POWER_DIR)/full_sim.log)
	$(call simulate,idle_tb,$(POWER_CELLS) $(POWER_IDLE_TB) +period_ns=$(CORE_PERIOD_NS) +vcd=$(POWER_DIR)/idle.vcd,\
		$(POWER_DIR)/idle_sim.log)
	@grep -h '^workload:\|^idle:' $(POWER_DIR)/full_sim.log $(POWER_DIR)/idle_sim.log
	POWER_DEF=$(POWER_DIR)/layout.def POWER_SPEF=$(POWER_DIR)/rpc_top.spef POWER_VCD=$(POWER_DIR)/full.vcd \
		POWER_SCOPE=workload_dump/bench/dut $(call layout,tests/power_report.tcl,$(POWER_DIR)/full_power.log)
	POWER_DEF=$(POWER_DIR)/layout.def POWER_SPEF=$(POWER_DIR)/rpc_top.spef POWER_VCD=$(POWER_DIR)/idle.vcd \
		POWER_SCOPE=idle_tb/dut $(call layout,tests/power_report.tcl,$(POWER_DIR)/idle_power.log)
	python3 tests/power_ratio.py --full $(POWER_DIR)/full_power.log --idle $(POWER_DIR)/idle_power.log \
		--limit $(POWER_LIMIT) --instances $(POWER_INSTANCES)

# Each check runs even if one before it failed, and the target fails if any did.
own-checks:
	status=0; \
	$(MAKE) --no-print-directory scan-check || status=1; \
	$(MAKE) --no-print-directory xprop-check || status=1; \
	$(MAKE) --no-print-directory slvt-check || status=1; \
	$(MAKE) --no-print-directory power-check || status=1; \
	exit $$status

.PHONY: scan-check xprop-check crossing-check slvt-check power-check own-checks
