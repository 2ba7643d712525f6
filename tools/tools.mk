# Eight threads for a run alone; give 4 to each when two runs share the machine.
SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8
EQCHECK_WALL ?= 3600

# SYNTHESIS

# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(SYNTH_THREADS) > $(4)/synth.log 2>&1 \
	|| { tail -20 $(4)/synth.log; exit 1; }

# LAYOUT

# laypnr takes OpenROAD's commands and Tcl, so it also stands in for OPENROAD_EXE where a later stage
# runs the stock flow's makefile.
LAYOUT_EXE := laypnr

# $(call layout,SCRIPT,LOG), run from the project's root with the flow's variables in the environment.
# layout_hooks.tcl gives the options of laypnr's own that the flow's scripts ask for.
layout = FLOW_THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYOUT_EXE) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# SIMULATION

# $(call simulate,TOP,FILES,LOG): a four-state run, compiled and run at once. The simulator exits 1 on
# $error, $fatal or a failed assertion.
simulate = poppy sim --top $(1) --seed 1 --timescale 1ns/1ps $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }

# EQUIVALENCE

# $(call equivalence,TOP,FILE_LIST,NETLIST,STAGES,WORK_DIR). The netlist is proved against the RTL in
# functional mode: scan_en held at 0 and the scan outputs taken off both sides. eqcheck refuses paths
# through links and inputs in its working folder, so it runs in the real folder with inputs one below.
define equivalence
rm -rf $(5) && mkdir -p $(5)/in
gatesyn ref --top $(1) -f $(2) --lib $(EQ_LIBERTY_FIRST) $(foreach lib,$(EQ_LIBERTY_REST),--lib $(lib)) \
	--remove-port scan_out -o $(5)/in/reference.v --findings $(5)/in/findings.txt > $(5)/ref.log 2>&1 \
	|| { tail -20 $(5)/ref.log; exit 1; }
python3 tools/eqcheck_job.py --top $(1) --netlist $(3) --stages $(4) --work $(5) \
	--findings $(5)/in/findings.txt --reset core_rst_n=0 --reset ring_rst_n=0 \
	--wall $(EQCHECK_WALL) --threads $(SYNTH_THREADS) $(foreach lib,$(EQ_LIBERTY_FIRST) $(EQ_LIBERTY_REST),--lib $(lib))
cd $$(realpath $(5)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; exit $$status; }
endef

EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBERTY_FIRST = $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
EQ_LIBERTY_REST = $(filter-out $(EQ_LIBERTY_FIRST),$(wildcard $(foreach vt,LVT RVT SLVT,\
	$(EQ_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
	$(EQ_LIB_DIR)/fakeregfile_128x64.lib $(EQ_LIB_DIR)/fakeram_256x64.lib

# VERSIONS

tool-versions:
	@gatesyn --version | head -1
	@laypnr -version | head -1
	@poppy --version | head -1
	@eqcheck --version | head -1
.PHONY: tool-versions
