SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
BUILD := build
FLOW_SCRIPTS := flow/platform.tcl flow/util.tcl

RTL_engine := rtl/engine.sv $(sort $(wildcard rtl/engine_*.sv)) rtl/bitmap_ram.sv \
	$(sort $(wildcard rtl/popcount_*.sv)) rtl/find_first_set.sv rtl/record_fifo.sv \
	rtl/clock_gate.sv rtl/sync_cell.sv
# The top reads the engine's RTL only for its ports; the engine itself is a hardened block.
RTL_prefilter := $(filter-out $(RTL_engine),$(wildcard rtl/*.sv)) $(RTL_engine)
SDC_engine := constraints/engine.sdc constraints/engine_func.sdc
SDC_prefilter := constraints/prefilter.sdc constraints/prefilter_func.sdc

.PHONY: views views-engine views-prefilter signoff
.PHONY: all engine-synth engine-floorplan engine-place-global engine-place engine-views \
	prefilter-synth prefilter-floorplan prefilter-place-global prefilter-place \
	ci ci-flow check-floorplan FORCE
all: engine-place prefilter-place
FORCE:

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates: each stage depends on a
# list of input hashes that is rewritten only when some hash differs.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

tool_env = LEVEL=$(1) FLOW_DIR=flow OUT_DIR=$(BUILD)/$(1) THREADS=$(THREADS) ENGINE_DIR=$(ENGINE_DIR)
log_tail = || { tail -n 20 $(BUILD)/$(1)/$(2).log; exit 1; }

# $(call synthesis,LEVEL,RTL)
define synthesis
$(BUILD)/$(1)/synth.inputs: $(2) flow/synth.tcl flow/clock_gate.v flow/platform.tcl flow/config_$(1).tcl FORCE
	$$(hash_inputs)
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	$(call tool_env,$(1)) RTL_FILES="$(2)" yosys -c flow/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 \
		$(call log_tail,$(1),synth)
endef

# $(call stage,LEVEL,STAGE,SCRIPT,INPUTS): one OpenROAD stage that writes STAGE.odb
define stage
$(BUILD)/$(1)/$(2).inputs: $(4) flow/$(3).tcl $(FLOW_SCRIPTS) flow/config_$(1).tcl FORCE
	$$(hash_inputs)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	$(call tool_env,$(1)) openroad -no_init -no_splash -exit flow/$(3).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
		$(call log_tail,$(1),$(2))
endef

# STAGES
# Every stage of the top reads the engine's abstract and timing views.
VIEWS_engine :=
ENGINE_DIR ?= $(BUILD)/engine
VIEWS_prefilter := $(addprefix $(ENGINE_DIR)/,engine.lef engine_ss.lib engine_ff.lib engine_ss.clock)
$(foreach level,engine prefilter,\
	$(eval $(call synthesis,$(level),$(RTL_$(level))))\
	$(eval $(call stage,$(level),floorplan,floorplan_$(level),$(BUILD)/$(level)/synth.v $(VIEWS_$(level)) $(SDC_$(level))))\
	$(eval $(call stage,$(level),pdn,pdn_$(level),$(BUILD)/$(level)/floorplan.odb $(VIEWS_$(level))))\
	$(eval $(call stage,$(level),place_global,place_global,$(BUILD)/$(level)/pdn.odb $(VIEWS_$(level)) $(SDC_$(level))))\
	$(eval $(call stage,$(level),place_repair,place_repair,$(BUILD)/$(level)/place_global.odb $(VIEWS_$(level)) $(SDC_$(level))))\
	$(eval $(call stage,$(level),place_detail,place_detail,$(BUILD)/$(level)/place_repair.odb $(VIEWS_$(level)) $(SDC_$(level)))))

# Abstract and timing views of the placed engine, one corner a session, for a top started early
$(BUILD)/engine/views.inputs: $(BUILD)/engine/place_detail.odb flow/views.tcl $(FLOW_SCRIPTS) \
		flow/config_engine.tcl $(SDC_engine) FORCE
	$(hash_inputs)
$(BUILD)/engine/placed/engine_ss.lib $(BUILD)/engine/placed/engine_ff.lib $(BUILD)/engine/placed/engine_ss.clock: \
	$(BUILD)/engine/placed/engine.lef ;
$(BUILD)/engine/placed/engine.lef: $(BUILD)/engine/views.inputs
	CORNER=ff $(call tool_env,engine) openroad -no_init -no_splash -exit flow/views.tcl \
		> $(BUILD)/engine/views_ff.log 2>&1 $(call log_tail,engine,views_ff)
	CORNER=ss $(call tool_env,engine) openroad -no_init -no_splash -exit flow/views.tcl \
		> $(BUILD)/engine/views_ss.log 2>&1 $(call log_tail,engine,views_ss)

engine-synth: $(BUILD)/engine/synth.v
engine-floorplan: $(BUILD)/engine/pdn.odb
engine-place-global: $(BUILD)/engine/place_global.odb
engine-place: $(BUILD)/engine/place_detail.odb
engine-views: $(BUILD)/engine/placed/engine.lef
prefilter-synth: $(BUILD)/prefilter/synth.v
prefilter-floorplan: $(BUILD)/prefilter/pdn.odb
prefilter-place-global: $(BUILD)/prefilter/place_global.odb
prefilter-place: $(BUILD)/prefilter/place_detail.odb

# CHECKS
# CI takes the engine through global placement, which fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply, then holds the
# placed engine to its floorplan and scan targets.
ci-flow: $(BUILD)/engine/place_global.odb
	$(call tool_env,engine) STAGE=place_global openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Each level's constraints are held to their limits early, the engine on its placed database and
# the top, which CI does not place, on its netlist.
# Partial runs get folders of their own, since a run empties its folder.
ci: ci-flow $(BUILD)/prefilter/synth.v
	signoff run signoff/prefilter.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
		--out $(BUILD)/ci/prefilter_function
	signoff run signoff/engine.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/ci/engine_function
	signoff run signoff/engine.toml --early $(BUILD)/engine/place_global.odb -j $(THREADS)
	signoff run signoff/prefilter.toml --early $(BUILD)/prefilter/synth.v -j $(THREADS)

check-floorplan: $(BUILD)/engine/place_detail.odb $(BUILD)/prefilter/place_detail.odb
	$(call tool_env,engine) STAGE=place_detail openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	$(call tool_env,prefilter) STAGE=place_detail openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# HAND-OFF VIEWS
# GDS, abstract, Liberty at three corners, netlist, parasitics and the SDC of each mode, for each
# level, gathered in build/views.
define handoff_views
views-$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/$(1)_tt.lib
	@mkdir -p $(BUILD)/views/$(1)
	for mode in func shift; do \
		MODE=$$$$mode $(call tool_env,$(1)) openroad -no_init -no_splash -exit flow/write_sdc.tcl \
			> $(BUILD)/$(1)/write_sdc_$$$$mode.log 2>&1 $(call log_tail,$(1),write_sdc_$$$$mode); \
		cp $(BUILD)/$(1)/views/$(1)_$$$$mode.sdc $(BUILD)/views/$(1)/; \
	done
	for view in final.gds:$(1).gds $(1).lef $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib final.v:$(1).v \
			final.spef:$(1).spef; do \
		cp $(BUILD)/$(1)/$$$${view%%:*} $(BUILD)/views/$(1)/$$$${view##*:}; \
	done
	ls -l $(BUILD)/views/$(1)
endef
$(foreach level,engine prefilter,$(eval $(call handoff_views,$(level))))
views: views-engine views-prefilter

# SIGN-OFF
# Both levels from the checkout to GDS, the sign-off command on the engine and then the top, each
# recorded, and the project's own checks on the final netlists. The engine's run may go on while
# the top is built (make -j 2). Every step runs, and the target fails at the end if any failed.
.PHONY: signoff-engine signoff-prefilter
signoff-engine: engine-final engine-gds engine-views-final
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/engine.toml -j $(THREADS) --record; echo $$? > $(BUILD)/signoff/engine.status
signoff-prefilter: prefilter-final prefilter-gds | signoff-engine
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/prefilter.toml -j $(THREADS) --record; echo $$? > $(BUILD)/signoff/prefilter.status
signoff: signoff-engine signoff-prefilter
	@status=0; \
	$(MAKE) --no-print-directory own-checks STAGE=final THREADS=$(THREADS) || status=1; \
	for level in engine prefilter; do \
		if [ "$$(cat $(BUILD)/signoff/$$level.status)" != 0 ]; then echo "sign-off failed: $$level"; status=1; fi; \
	done; \
	exit $$status

# LATER STAGES AND OWN CHECKS
-include flow/backend.mk scripts/own_checks.mk scripts/cycle_table.mk
