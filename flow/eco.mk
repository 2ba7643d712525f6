ECO_DIR := $(BUILD)/eco
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(FLOW_TOP).v
ECO_THREADS ?= 4

# The routed base that the ECO edits, without its suffix: its .odb and .spef are read, never written.
# It is final rather than 7_route because final is what the base's sign-off judged and what the frozen
# table starts from. Only the fill around the new cells is taken out and placed again.
ECO_BASE ?= $(FLOW_DIR)/final

# SYNTHESIS

# eco-sources copies the RTL afresh and patches it, so every make eco synthesizes again.
$(ECO_SYNTH_DIR)/files.f: eco-sources
	mkdir -p $(ECO_SYNTH_DIR)
	python3 -c 'import json; d = json.load(open("$(ECO_DIR)/design.json")); \
	print("\n".join(["+incdir+" + i for i in d.get("inc") or []] + ["+define+" + x for x in d.get("defines") or []] + d["files"]))' > $@

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/files.f $(FUNC_SDC) tools/synth.tcl
	$(call synthesize,$(FLOW_TOP),$(ECO_SYNTH_DIR)/files.f,$(FUNC_SDC),$(ECO_SYNTH_DIR))
	cat $(ECO_SYNTH_DIR)/counts.txt

# LAYOUT

$(ECO_FLOW_DIR)/final.odb: $(ECO_NETLIST) $(ECO_BASE).odb flow/eco.tcl flow/eco_match.tcl $(FLOW_COMMON)
	mkdir -p $(ECO_FLOW_DIR)/reports
	FLOW_DIR=$(ECO_FLOW_DIR) FLOW_NETLIST=$(ECO_NETLIST) ECO_BASE=$(ECO_BASE) $(call layout,flow/eco.tcl,$(ECO_FLOW_DIR)/eco.log)
	grep '^eco:' $(ECO_FLOW_DIR)/eco.log

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_FLOW_DIR)/final.def -rd out=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd allow_empty='fake.*' > $(ECO_FLOW_DIR)/gds.log 2>&1 \
		|| { tail -20 $(ECO_FLOW_DIR)/gds.log; exit 1; }

eco: SYNTH_THREADS = $(ECO_THREADS)
eco: LAYOUT_THREADS = $(ECO_THREADS)
eco: $(ECO_FLOW_DIR)/final.gds

# SIGN-OFF

eco-check:
	signoff run $(ECO_CONFIG) --only frozen,equiv,slack,electrical -j $(ECO_THREADS) --out $(ECO_DIR)/so-check -D base=$(ECO_BASE)

.PHONY: eco eco-check
