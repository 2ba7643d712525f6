DESIGN_JSON ?= design.json
SYNTH_DIR := $(BUILD)/synth

# The layout folder follows the grade even where a calling make exported another one; a trial names its
# own on the command line.
FLOW_DIR := $(BUILD)/flow
FLOW_TOP := rpc_top
SYNTH_NETLIST := $(SYNTH_DIR)/$(FLOW_TOP).v
FUNC_SDC := constraints/rpc_func.sdc
SHIFT_SDC := constraints/rpc_shift.sdc
EARLY_DEF ?= $(FLOW_DIR)/3_global.def

export FLOW_DIR
export FLOW_NETLIST = $(SYNTH_NETLIST)

design_field = $(shell python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d.get("$(1)") or []))' 2>/dev/null)
RTL_FILES := $(call design_field,files)

FLOW_COMMON := flow/settings.tcl flow/common.tcl constraints/grade.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/pins.tcl flow/scan.tcl

# SYNTHESIS

$(SYNTH_DIR)/files.f: $(DESIGN_JSON)
	mkdir -p $(SYNTH_DIR)
	python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
	print("\n".join(["+incdir+" + i for i in d.get("inc") or []] + ["+define+" + x for x in d.get("defines") or []] + d["files"]))' > $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/files.f $(RTL_FILES) $(FUNC_SDC) constraints/grade.tcl tools/synth.tcl
	$(call synthesize,$(FLOW_TOP),$(SYNTH_DIR)/files.f,$(FUNC_SDC),$(SYNTH_DIR))
	cat $(SYNTH_DIR)/counts.txt

synth: $(SYNTH_NETLIST)

# FLOORPLAN AND PLACEMENT

# Each stage reads the one before it from $(FLOW_DIR) and saves a database and a DEF.
$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) $(FUNC_SDC) $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS) flow/pin_table.tsv
	mkdir -p $(FLOW_DIR)
	$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log)

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/1_floorplan.odb flow/scan_stitch.tcl flow/scan.tcl flow/spares.tcl
	$(call layout,flow/scan_stitch.tcl,$(FLOW_DIR)/2_scan.log)

$(FLOW_DIR)/3_global.odb: $(FLOW_DIR)/2_scan.odb flow/global_place.tcl
	$(call layout,flow/global_place.tcl,$(FLOW_DIR)/3_global.log)

$(FLOW_DIR)/4_detail.odb: $(FLOW_DIR)/3_global.odb flow/detail_place.tcl flow/report_timing.tcl
	$(call layout,flow/detail_place.tcl,$(FLOW_DIR)/4_detail.log)

# CLOCK TREE AND ROUTING

# Each stage starts from the saved database before it; make -o FILE keeps an older stage as it stands.
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_detail.odb flow/clock_tree.tcl flow/report_clocks.tcl flow/report_timing.tcl
	$(call layout,flow/clock_tree.tcl,$(FLOW_DIR)/5_cts.log)

# Global routing must leave no overflow, on the first route or after repair, and a stage log without both
# congestion tables fails too. Detailed routing starts from the guides of the route after repair.
$(FLOW_DIR)/6_groute.odb: $(FLOW_DIR)/5_cts.odb flow/global_route.tcl flow/route_overflow.py
	$(call layout,flow/global_route.tcl,$(FLOW_DIR)/6_groute.log)
	python3 flow/route_overflow.py --tables 2 $(FLOW_DIR)/6_groute.log

$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/6_groute.odb flow/detail_route.tcl
	$(call layout,flow/detail_route.tcl,$(FLOW_DIR)/7_route.log)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/7_route.odb flow/final.tcl
	$(call layout,flow/final.tcl,$(FLOW_DIR)/final.log)

# GDS

# The kit's cell layouts are merged into the routed DEF. The SRAMs have no layout and stay empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(FLOW_DIR)/final.def -rd out=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd allow_empty='fake.*' > $(FLOW_DIR)/gds.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/gds.log; exit 1; }

# Each stage writes its DEF beside its database.
$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;

floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/4_detail.odb
cts: $(FLOW_DIR)/5_cts.odb
groute: $(FLOW_DIR)/6_groute.odb
route: $(FLOW_DIR)/7_route.odb
gds: $(FLOW_DIR)/final.gds

# CHECKS

# Synthesis through global placement, then the checks on that database.
ci-flow: $(FLOW_DIR)/3_global.odb
	$(call layout,flow/ci_checks.tcl,$(FLOW_DIR)/ci_checks.log)
	grep -E '^(FAIL|unconstrained|macros:|region|unconnected|ci checks)' $(FLOW_DIR)/ci_checks.log

# The global-route stage's overflow check on a log of one's choosing.
OVERFLOW_LOG ?= $(FLOW_DIR)/6_groute.log

overflow-check:
	python3 flow/route_overflow.py --tables 2 $(OVERFLOW_LOG)

# A map of the global route's placement with the overflow that its last route left, if any.
MAP_TITLE ?= $(FLOW_DIR), global route after repair
MAP_REPORT = $(wildcard $(FLOW_DIR)/reports/6_groute_congestion.rpt)

congestion-map: $(FLOW_DIR)/6_groute.def
	python3 flow/congestion_map.py $(FLOW_DIR)/6_groute.def $(FLOW_DIR)/6_groute_congestion.png --log $(FLOW_DIR)/6_groute.log \
		$(if $(MAP_REPORT),--report $(MAP_REPORT)) --title "$(MAP_TITLE)"

# Hold buffers of a stage by the pins that they serve.
HOLD_STAGE ?= final

hold-buffers: $(FLOW_DIR)/$(HOLD_STAGE).odb
	HOLD_STAGE=$(HOLD_STAGE) $(call layout,flow/hold_buffers.tcl,$(FLOW_DIR)/hold_$(HOLD_STAGE).log)
	grep '^hold' $(FLOW_DIR)/hold_$(HOLD_STAGE).log

check-floorplan: $(FLOW_DIR)/3_global.odb
	CHECK_STAGE=1_floorplan $(call layout,flow/check_floorplan.tcl,$(FLOW_DIR)/check_1_floorplan.log)
	grep -E '^(ok|MISS|check)' $(FLOW_DIR)/check_1_floorplan.log
	CHECK_STAGE=3_global $(call layout,flow/check_floorplan.tcl,$(FLOW_DIR)/check_3_global.log)
	grep -E '^(ok|MISS|check)' $(FLOW_DIR)/check_3_global.log

# The last netlist of the CI flow against the RTL.
equivalence-check: $(FLOW_DIR)/3_global.odb
	$(call equivalence,$(FLOW_TOP),$(SYNTH_DIR)/files.f,$(FLOW_DIR)/3_global.v,$(SYNTH_DIR)/stages,$(FLOW_DIR)/equivalence)

# A small picture of the placed design for the documents.
PICTURE_STAGE ?= 4_detail
picture: $(FLOW_DIR)/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/$(PICTURE_STAGE).def PICTURE_PNG=$(FLOW_DIR)/picture.png \
		openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	convert $(FLOW_DIR)/picture.png -colors 32 $(PICTURE_DOC)

# SIGN-OFF

# The whole sign-off run on the routed base, then the project's own checks: port traces, floorplan,
# scan shift, unknown outputs, SLVT share and idle power. Each runs even if the one before it failed, and
# the target fails if any did. The run's figures are written to runs/signoff.csv, which is committed with
# the run's record.
signoff-base: $(FLOW_DIR)/final.gds
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/full --record || status=1; \
	$(MAKE) --no-print-directory traces || status=1; \
	$(MAKE) --no-print-directory -o $(FLOW_DIR)/3_global.odb check-floorplan || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

early: $(EARLY_DEF)
	signoff run $(CONFIG) --early $(EARLY_DEF)

.PHONY: synth floorplan place cts groute route gds signoff-base ci-flow check-floorplan equivalence-check early picture \
	overflow-check congestion-map hold-buffers
