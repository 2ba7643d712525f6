SHELL := /bin/bash
.DELETE_ON_ERROR:

SIGNOFF_JOBS ?= 8

# SPEED GRADE

# GRADE picks the grade, its sign-off configurations and its build folder, so that both grades can be built
# side by side. The constraints take the core period from RPC_GRADE.
GRADE ?= 900mhz
ifeq ($(GRADE),900mhz)
BUILD := build
CONFIG := signoff/rpc.toml
ECO_CONFIG := signoff/rpc_eco.toml
METAL_CONFIG := signoff/rpc_metal.toml
ECO_METAL_CONFIG := signoff/rpc_eco_metal.toml
PICTURE_DOC := doc/rpc_placed.png
else ifeq ($(GRADE),1ghz)
BUILD := build/1ghz
CONFIG := signoff/rpc_1ghz.toml
ECO_CONFIG := signoff/rpc_eco_1ghz.toml
METAL_CONFIG := signoff/rpc_metal_1ghz.toml
ECO_METAL_CONFIG := signoff/rpc_eco_metal_1ghz.toml
PICTURE_DOC := doc/rpc_placed_1ghz.png
else
$(error GRADE is 900mhz or 1ghz, not $(GRADE))
endif
export RPC_GRADE := $(GRADE)
CORE_PERIOD_NS := $(shell echo 'source constraints/grade.tcl; puts [expr {$$core_period / 1000.0}]' | RPC_GRADE=$(GRADE) tclsh)

# A layout built with a trial file of flow settings is never signed off.
ifneq ($(strip $(FLOW_TRIAL)),)
ifneq ($(filter signoff signoff-base,$(MAKECMDGOALS)),)
$(error FLOW_TRIAL names $(FLOW_TRIAL): a layout with trial settings is not signed off)
endif
endif

# The stock flow and the kits lie where the machine installs them, unless the environment says otherwise.
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

all: place

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tests/checks.mk
include eco/eco.mk
include flow/eco.mk
include metal/metal.mk
include flow/handoff.mk

# FUNCTION

# Testbench, mutants and the lock, as CI runs them.
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench

bench-only:
	signoff run $(CONFIG) --only design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench-only

# The ECO revision's testbench on its patched RTL. Some base logic, such as the walk front's interlock register, is
# read only by the ECO's pass decision, so a fault in it shows in this bench alone.
eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/eco-bench

# PORT TRACES

TRACE_DIR := $(BUILD)/traces

$(TRACE_DIR)/sim: $(shell cat rtl/files.f tb/files.f) macros/fakeregfile_128x64.v macros/fakeram_256x64.v tests/trace_top.sv \
	tests/icg_model.sv tests/tie_model.sv
	bash tests/trace_build.sh $(TRACE_DIR)

traces: $(TRACE_DIR)/sim
	bash tests/trace_runs.sh compare $(TRACE_DIR)

traces-record: $(TRACE_DIR)/sim
	bash tests/trace_runs.sh record $(TRACE_DIR)

# CI

# The bench and the traces do not depend on the grade; the layout checks run for both grades.
ci: bench eco-bench traces crossing-check ci-layout
	$(MAKE) --no-print-directory GRADE=1ghz ci-layout

ci-layout: ci-flow check-floorplan equivalence-check early

.PHONY: all bench bench-only eco-bench traces traces-record ci ci-layout

# SIGN-OFF OF ALL REVISIONS

ECO_CHECKS = CHECK_LAYOUT_DIR=$(ECO_FLOW_DIR) CHECK_DIR=$(BUILD)/checks-eco POWER_DIR=$(BUILD)/power-eco \
	XPROP_RTL="$(ECO_TRACE_RTL)"
METAL_CHECKS = CHECK_LAYOUT_DIR=$(METAL_DIR)/flow CHECK_DIR=$(BUILD)/checks-metal POWER_DIR=$(BUILD)/power-metal \
	XPROP_RTL="$(addprefix $(METAL_DIR)/src/,$(shell cat rtl/files.f))"
ECO_METAL_CHECKS = CHECK_LAYOUT_DIR=$(ECO_METAL_DIR)/flow CHECK_DIR=$(BUILD)/checks-eco-metal \
	POWER_DIR=$(BUILD)/power-eco-metal XPROP_RTL="$(addprefix $(ECO_METAL_DIR)/src/,$(shell cat rtl/files.f))"

# The base is rebuilt to GDS, the ECO is made again on it, and the metal change is made on both. Each whole
# sign-off then runs in turn: the base's with its own checks, the ECO's with the comparison of the two
# revisions' port traces, and each metal revision's with its own checks, after which the metal revisions'
# traces are compared with their starts'. Every step runs even if one before it failed, and the target fails
# if any did.
signoff: $(FLOW_DIR)/final.gds $(ECO_FLOW_DIR)/final.gds $(METAL_DIR)/flow/final.gds $(ECO_METAL_DIR)/flow/final.gds
	status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/eco --record || status=1; \
	$(MAKE) --no-print-directory eco-traces || status=1; \
	$(MAKE) --no-print-directory own-checks $(ECO_CHECKS) || status=1; \
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/metal --record || status=1; \
	$(MAKE) --no-print-directory own-checks $(METAL_CHECKS) || status=1; \
	signoff run $(ECO_METAL_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/eco-metal --record || status=1; \
	$(MAKE) --no-print-directory own-checks $(ECO_METAL_CHECKS) || status=1; \
	$(MAKE) --no-print-directory metal-traces || status=1; \
	exit $$status

.PHONY: signoff
