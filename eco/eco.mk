# ECO REVISION SOURCES

ECO_SRC ?= $(BUILD)/eco/src
ECO_DESIGN := $(dir $(ECO_SRC))design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# $(call patched_sources,DIR,PATCHES): a fresh copy of the RTL, testbench, SRAM models and design.json in DIR
# with the patches applied in order, and a design.json beside DIR that names the copy's files. The copy is
# rebuilt from scratch, so a patch that half applied never lingers. Fuzz is off, so a patch made against
# other RTL fails instead of landing a few lines away.
define patched_sources
rm -rf $(1) && mkdir -p $(1)
cp -r rtl tb macros design.json $(1)/
for file in $(2); do \
	echo "applying $$file"; \
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(1) < $$file || exit 1; \
done
python3 -c 'import json, os, sys; src = sys.argv[1]; \
d = json.load(open(os.path.join(src, "design.json"))); \
move = lambda p: os.path.join(src, p) if os.path.exists(os.path.join(src, p)) else p; \
d["files"] = [move(p) for p in d["files"]]; \
d["inc"] = [move(p) for p in d.get("inc") or []]; \
d["bench"]["files"] = [move(p) for p in d["bench"]["files"]]; \
d["bench"]["inc"] = [move(p) for p in d["bench"].get("inc") or []]; \
d["bench"]["data"] = [move(p) for p in d["bench"].get("data") or []]; \
d["model"] = move(d["model"]); \
json.dump(d, open(sys.argv[2], "w"), indent=1)' $(1) $(dir $(1))design.json
endef

eco-sources:
	$(call patched_sources,$(ECO_SRC),$(ECO_PATCHES))

.PHONY: eco-sources

# ECO PORT TRACES

ECO_TRACE_DIR := $(BUILD)/eco-traces
ECO_TRACE_REF = $(shell sed -n 's/^commit //p' tests/cases/traces/REFERENCE)
ECO_TRACE_RTL ?= $(addprefix $(ECO_SRC)/,$(shell cat rtl/files.f))
ECO_TRACE_REPORT ?= $(ECO_TRACE_DIR)/eco_traces.rst

# $(call trace_harness,DIR,RTL_FILES,STOP): the reference commit's testbench over the given RTL, with a VCD of
# the top's ports, built as tests/trace_build.sh builds the base harness. The testbench predicts the base and
# stops at its first failure, so the variable named STOP changes that stop in its copy. For the ECO the stop
# is put off by 20 ns, to keep the cycle of a difference in the VCD.
define ECO_STOP
sed -i 's/^      \$$finish;$$/      fork #20 $$finish; join_none/' $(1)/tb/rpc_tb.sv
test $$(grep -c 'fork #20 .finish; join_none' $(1)/tb/rpc_tb.sv) = 1 || { echo "no stop to put off in rpc_tb.sv"; exit 1; }
endef

# With a fourth argument, the testbench is the one of that source folder (a patched copy) instead.
define trace_harness
rm -rf $(1) && mkdir -p $(1)/tb
$(if $(4),for file in $$(cat $(4)/tb/files.f); do \
	cp $(4)/$$file $(1)/tb/$$(basename $$file) || exit 1; \
	echo $(1)/tb/$$(basename $$file) >> $(1)/tb/files.f; \
done,for file in $$(git show $(ECO_TRACE_REF):tb/files.f); do \
	git show $(ECO_TRACE_REF):$$file > $(1)/tb/$$(basename $$file) || exit 1; \
	echo $(1)/tb/$$(basename $$file) >> $(1)/tb/files.f; \
done)
$(call $(3),$(1))
verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial 0 --x-assign 0 \
	-j 4 --Mdir $(1)/obj --top-module trace_top -o sim tests/icg_model.sv tests/tie_model.sv $(2) macros/fakeregfile_128x64.v \
	macros/fakeram_256x64.v $$(cat $(1)/tb/files.f) tests/trace_top.sv > $(1)/build.log 2>&1 \
	|| { tail -20 $(1)/build.log; exit 1; }
endef

# Both revisions run the base bench runs. The comparison fails on a base run that leaves its recorded trace,
# and on an ECO run whose first difference the interlock rule does not explain.
eco-traces: eco-sources
	$(call trace_harness,$(ECO_TRACE_DIR)/base,$(shell cat rtl/files.f),ECO_STOP)
	$(call trace_harness,$(ECO_TRACE_DIR)/eco,$(ECO_TRACE_RTL),ECO_STOP)
	python3 tests/trace_compare.py --base-sim $(ECO_TRACE_DIR)/base/obj/sim --eco-sim $(ECO_TRACE_DIR)/eco/obj/sim \
		--rtl-commit $$(git rev-parse --short HEAD) --patch-commit $$(git log -1 --format=%h -- eco/rtl.patch) \
		--out $(ECO_TRACE_DIR)/runs --report $(ECO_TRACE_REPORT)

# The committed copy of the report is written only here, from a comparison made by eco-traces.
eco-traces-doc: eco-traces
	cp $(ECO_TRACE_REPORT) doc/eco_traces.rst

.PHONY: eco-traces eco-traces-doc
