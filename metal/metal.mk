# METAL REVISION SOURCES

# The metal revision's RTL change applies to both revisions' RTL; each has its own testbench patch.
METAL_DIR := $(BUILD)/metal
ECO_METAL_DIR := $(BUILD)/eco-metal

metal-sources:
	$(call patched_sources,$(METAL_DIR)/src,metal/rtl.patch metal/tb.patch)

eco-metal-sources:
	$(call patched_sources,$(ECO_METAL_DIR)/src,$(ECO_PATCHES) metal/rtl.patch metal/tb_eco.patch)

.PHONY: metal-sources eco-metal-sources

# SYNTHESIS

# The netlist that equivalence compares the metal layout with, synthesized afresh from the patched copy.
$(METAL_DIR)/synth/files.f: metal-sources
$(ECO_METAL_DIR)/synth/files.f: eco-metal-sources

%/synth/files.f:
	mkdir -p $(dir $@)
	python3 -c 'import json; d = json.load(open("$*/design.json")); \
	print("\n".join(["+incdir+" + i for i in d.get("inc") or []] + ["+define+" + x for x in d.get("defines") or []] + d["files"]))' > $@

%/synth/$(FLOW_TOP).v: %/synth/files.f $(FUNC_SDC) tools/synth.tcl
	$(call synthesize,$(FLOW_TOP),$*/synth/files.f,$(FUNC_SDC),$*/synth)
	cat $*/synth/counts.txt

metal-synth: $(METAL_DIR)/synth/$(FLOW_TOP).v $(ECO_METAL_DIR)/synth/$(FLOW_TOP).v

.PHONY: metal-synth

# LAYOUT

# $(call metal_layout,METAL_FOLDER,START): the metal change on a routed layout START (without its suffix),
# whose .odb and .def are only read. The patch rewires spares and writes the netlist; the changed nets are then
# routed alone with every other wire held, and their wiring is spliced into the patched DEF.
define metal_layout
$(1)/flow/patched.odb: $(1)/synth/$(FLOW_TOP).v $(2).odb flow/metal_patch.tcl flow/metal_settings.tcl flow/eco_match.tcl $(FLOW_COMMON)
	mkdir -p $(1)/flow/reports
	FLOW_DIR=$(1)/flow FLOW_NETLIST=$(1)/synth/$(FLOW_TOP).v METAL_START=$(2) \
		$$(call layout,flow/metal_patch.tcl,$(1)/flow/metal_patch.log)
	grep '^metal:' $(1)/flow/metal_patch.log

$(1)/flow/scratch.def: $(1)/flow/patched.odb flow/metal_route.py
	python3 flow/metal_route.py hold $(1)/flow/patched.def --changed $(1)/flow/changed_nets.txt \
		--widths $(WIRE_WIDTHS) --out $$@

# Where the route on the metal layers leaves violations, mostly at pins of spares side by side, it is made
# again with M1 open to the changed nets (run 049); M1 is among the changed masks anyway.
$(1)/flow/final.def: $(1)/flow/scratch.def flow/metal_route.tcl flow/metal_settings.tcl
	rm -f $(1)/flow/reports/metal_route_drc.rpt
	FLOW_DIR=$(1)/flow $$(call layout,flow/metal_route.tcl,$(1)/flow/metal_route.log)
	if grep -qs "violation type" $(1)/flow/reports/metal_route_drc.rpt; then \
		rm -f $(1)/flow/reports/metal_route_drc.rpt; \
		FLOW_DIR=$(1)/flow METAL_FIRST_LAYER=M1 $$(call layout,flow/metal_route.tcl,$(1)/flow/metal_route_m1.log); \
	fi
	! grep -qs "violation type" $(1)/flow/reports/metal_route_drc.rpt || { echo "metal route: violations left"; exit 1; }
	python3 flow/metal_route.py splice $(1)/flow/patched.def --routed $(1)/flow/scratch_routed.def \
		--changed $(1)/flow/changed_nets.txt --out $$@

$(1)/flow/final.odb: $(1)/flow/final.def flow/metal_final.tcl
	FLOW_DIR=$(1)/flow $$(call layout,flow/metal_final.tcl,$(1)/flow/final.log)

$(1)/flow/final.gds: $(1)/flow/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(1)/flow/final.def -rd out=$$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd allow_empty='fake.*' > $(1)/flow/gds.log 2>&1 \
		|| { tail -20 $(1)/flow/gds.log; exit 1; }
endef

# Default wire widths of the kit's routing layers, for the held wiring.
WIRE_WIDTHS := M1=18,M2=18,M3=18,M4=24,M5=24,M6=32,M7=32,M8=40,M9=40

$(eval $(call metal_layout,$(METAL_DIR),$(FLOW_DIR)/final))
$(eval $(call metal_layout,$(ECO_METAL_DIR),$(ECO_FLOW_DIR)/final))

metal: $(METAL_DIR)/flow/final.gds
eco-metal: $(ECO_METAL_DIR)/flow/final.gds

.PHONY: metal eco-metal

# PORT TRACES

# Each metal revision runs the bench runs of its start with its start's testbench: the reference commit's for
# the base, whose runs must also reproduce their recorded traces, and the ECO revision's for the ECO. That
# testbench predicts the start and stops at its first failed check, which is the first read of ID, so here a
# failed check is only printed and the run goes on to the end of its test; only the watchdog stops it. Every
# cycle of every run is compared, and a difference must be a response to a read of ID or of an error counter.
define METAL_STOP
python3 -c 'import sys; path = sys.argv[1]; text = open(path).read(); \
stop = "      $$error(\"BENCH FAIL\");\n      $$finish;\n"; \
watchdog = "within %0d us\", limit_us));\n"; \
assert text.count(stop) == 1 and text.count(watchdog) == 1, "no stop or watchdog to change in " + path; \
text = text.replace(stop, "").replace(watchdog, watchdog + "    $$finish;\n"); \
open(path, "w").write(text)' $(1)/tb/rpc_tb.sv
endef

METAL_TRACE_DIR := $(BUILD)/metal-traces

metal-traces: metal-sources eco-metal-sources eco-sources
	$(call trace_harness,$(METAL_TRACE_DIR)/base,$(shell cat rtl/files.f),METAL_STOP)
	$(call trace_harness,$(METAL_TRACE_DIR)/metal,$(addprefix $(METAL_DIR)/src/,$(shell cat rtl/files.f)),METAL_STOP)
	$(call trace_harness,$(METAL_TRACE_DIR)/eco,$(ECO_TRACE_RTL),METAL_STOP,$(ECO_SRC))
	$(call trace_harness,$(METAL_TRACE_DIR)/eco-metal,$(addprefix $(ECO_METAL_DIR)/src/,$(shell cat rtl/files.f)),METAL_STOP,$(ECO_SRC))
	status=0; \
	python3 tests/metal_traces.py --start-sim $(METAL_TRACE_DIR)/base/obj/sim --metal-sim $(METAL_TRACE_DIR)/metal/obj/sim \
		--traces tests/cases/traces --out $(METAL_TRACE_DIR)/runs-base || status=1; \
	python3 tests/metal_traces.py --start-sim $(METAL_TRACE_DIR)/eco/obj/sim --metal-sim $(METAL_TRACE_DIR)/eco-metal/obj/sim \
		--design $(ECO_DESIGN) --out $(METAL_TRACE_DIR)/runs-eco || status=1; \
	exit $$status

.PHONY: metal-traces
