# HAND-OFF VIEWS

# Each revision's views are written from the routed database in its own folder, as that database
# stands. The folders are given to make by absolute path, so that a hand-off never reruns the layout.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_DB_base ?= $(FLOW_DIR)
HANDOFF_DB_eco ?= $(BUILD)/eco/flow
HANDOFF_DB_metal ?= $(METAL_DIR)/flow
HANDOFF_DB_eco-metal ?= $(ECO_METAL_DIR)/flow
HANDOFF_REVISIONS := base eco metal eco-metal
HANDOFF_CORNERS := ss tt ff
HANDOFF_THREADS ?= 4

$(HANDOFF_DIR)/%: LAYOUT_THREADS = $(HANDOFF_THREADS)
$(HANDOFF_WORK)/%: LAYOUT_THREADS = $(HANDOFF_THREADS)

# $(call handoff_rules,REVISION,VIEWS,WORK,DATABASE)
define handoff_rules
$(2)/$(FLOW_TOP).gds: $(4)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(FLOW_TOP)_%.spef: $(4)/final.spef
	mkdir -p $$(@D)
	cp $$< $$@

# The timing models take the functional constraints without their driving cells.
$(3)/rpc_func_undriven.sdc: $(FUNC_SDC)
	mkdir -p $$(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@
	! grep -n set_driving_cell $$@

$(2)/$(FLOW_TOP).lef $(2)/$(FLOW_TOP).v $(2)/$(FLOW_TOP)_func.sdc $(3)/paths_func.txt &: \
		$(4)/final.odb $(4)/final.spef $(4)/reports/final_max.txt $(FUNC_SDC) flow/handoff_views.tcl $(FLOW_COMMON)
	mkdir -p $(2) $(3)
	HANDOFF_MODE=func HANDOFF_SDC=$(FUNC_SDC) HANDOFF_VIEWS=$(2) HANDOFF_PATHS=$(3)/paths_func.txt FLOW_DIR=$(4) \
		$$(call layout,flow/handoff_views.tcl,$(3)/views_func.log)

$(2)/$(FLOW_TOP)_shift.sdc: $(4)/final.odb $(4)/final.spef $(SHIFT_SDC) flow/handoff_views.tcl $(FLOW_COMMON)
	mkdir -p $(2) $(3)
	HANDOFF_MODE=shift HANDOFF_SDC=$(SHIFT_SDC) HANDOFF_VIEWS=$(2) FLOW_DIR=$(4) \
		$$(call layout,flow/handoff_views.tcl,$(3)/views_shift.log)

$(2)/$(FLOW_TOP)_%.lib $(3)/paths_%.txt: $(4)/final.odb $(4)/final.spef $(3)/rpc_func_undriven.sdc $(3)/paths_func.txt \
		flow/handoff_model.tcl $(FLOW_COMMON)
	mkdir -p $(2) $(3)
	HANDOFF_CORNER=$$* HANDOFF_SDC=$(3)/rpc_func_undriven.sdc HANDOFF_LIB=$(2)/$(FLOW_TOP)_$$*.lib \
		HANDOFF_PATHS=$(3)/paths_func.txt HANDOFF_REPORT=$(3)/paths_$$*.txt FLOW_DIR=$(4) \
		$$(call layout,flow/handoff_model.tcl,$(3)/model_$$*.log)

HANDOFF_VIEWS_$(1) := $(addprefix $(2)/$(FLOW_TOP),.gds .lef .v _func.sdc _shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

$(3)/check.log: $$(HANDOFF_VIEWS_$(1)) $(foreach corner,$(HANDOFF_CORNERS),$(3)/paths_$(corner).txt) flow/handoff_check.tcl
	HANDOFF_VIEWS=$(2) HANDOFF_WORK=$(3) HANDOFF_DB=$(4) sta -no_init -no_splash -exit flow/handoff_check.tcl > $$@.tmp 2>&1 \
		|| { cat $$@.tmp; exit 1; }
	mv $$@.tmp $$@

handoff-$(1): $(3)/check.log
	cat $$<
endef

handoff_revision = $(call handoff_rules,$(1),$(HANDOFF_DIR)/$(1),$(HANDOFF_WORK)/$(1),$(abspath $(HANDOFF_DB_$(1))))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

handoff-grade: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# Every revision at both grades. All share one abstract, so every LEF must be release 1.1's file, whose md5
# stands in flow/release_lef.md5 (the base LEF of run 039, built at commit efdd467).
handoff:
	$(MAKE) --no-print-directory GRADE=900mhz handoff-grade
	$(MAKE) --no-print-directory GRADE=1ghz handoff-grade
	for revision in $(HANDOFF_REVISIONS); do \
		cmp build/handoff/$$revision/$(FLOW_TOP).lef build/1ghz/handoff/$$revision/$(FLOW_TOP).lef || exit 1; \
		test "$$(md5sum < build/handoff/$$revision/$(FLOW_TOP).lef | cut -d' ' -f1)" = "$$(cat flow/release_lef.md5)" \
			|| { echo "$$revision: the LEF is not release 1.1's"; exit 1; }; \
		echo "$$revision: the LEF of both grades is release 1.1's"; \
	done

.PHONY: handoff handoff-grade $(addprefix handoff-,$(HANDOFF_REVISIONS))
