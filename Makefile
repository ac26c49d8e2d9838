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

# The worst path through each functional port group of the routed top, counted from the mean
# arrival over the top's own registers; flat timing gives the same paths against the hierarchy's.
.PHONY: port-paths
port-paths: $(BUILD)/prefilter/final.odb
	for corner in ss ff; do \
		CORNER=$$corner $(call tool_env,prefilter) openroad -no_init -no_splash -exit scripts/port_paths.tcl \
			> $(BUILD)/prefilter/port_paths_$$corner.log 2>&1 $(call log_tail,prefilter,port_paths_$$corner); \
		grep -E '^(setup|hold) ' $(BUILD)/prefilter/port_paths_$$corner.log; \
	done

# HAND-OFF VIEWS
# GDS, abstract, Liberty at three corners, netlists with and without supply pins, parasitics for
# each corner, the SDC of each mode and the scan description, for each level, gathered in
# build/views and read back by scripts/check_views.tcl, which fails the target on a wrong view.
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
.PHONY: views-selftest

define handoff_views
views_$(1) := $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef .v .pg.v _scan.txt \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

$(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb ;

$(VIEWS)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(VIEWS)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@
$(VIEWS)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@
$(VIEWS)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# The kit has one set of extraction rules, which OpenRCX cannot scale to a corner, so every corner
# gets the extraction of the finish stage.
$(VIEWS)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(1).pg.v: $(BUILD)/$(1)/final.odb flow/handoff_netlist.tcl
	@mkdir -p $$(@D)
	NETLIST=$$@ $(call tool_env,$(1)) openroad -no_init -no_splash -exit flow/handoff_netlist.tcl \
		> $(BUILD)/$(1)/handoff_netlist.log 2>&1 $(call log_tail,$(1),handoff_netlist)

$(VIEWS)/$(1)/$(1)_scan.txt: $(BUILD)/$(1)/final.odb scripts/scan_description.tcl $(scan_$(1))
	@mkdir -p $$(@D)
	DATABASE=$(BUILD)/$(1)/final.odb ENGINE_SCAN=$(scan_$(1)) OUT=$$@ $(call tool_env,$(1)) \
		openroad -no_init -no_splash -exit scripts/scan_description.tcl \
		> $(BUILD)/$(1)/handoff_scan.log 2>&1 $(call log_tail,$(1),handoff_scan)
	@grep '^chain' $(BUILD)/$(1)/handoff_scan.log

$(VIEWS)/$(1)/check.log: $$(views_$(1)) scripts/check_views.tcl $(check_$(1))
	tclsh scripts/check_views.tcl $(1) $(VIEWS)/$(1) $(VIEWS)/engine > $$@.new 2>&1; \
		status=$$$$?; cat $$@.new; test $$$$status -eq 0 && mv $$@.new $$@

views-$(1): $(VIEWS)/$(1)/check.log
	@ls -l $(VIEWS)/$(1)
endef

# The top's scan chains run through the engines, so its description expands the engine's.
scan_prefilter := $(VIEWS)/engine/engine_scan.txt
check_prefilter := $(VIEWS)/engine/engine.v
$(foreach level,engine prefilter,$(eval $(call handoff_views,$(level))))
views: views-engine views-prefilter

# The engine's SDC comes from its own routed database, like its sign-off. The top's comes from
# both levels' netlists and parasitics, so that its port budgets count from the mean clock
# arrival over every sink of the hierarchy, engine flops included.
$(VIEWS)/engine/engine_%.sdc: $(BUILD)/engine/final.odb $(BUILD)/engine/final.spef flow/write_sdc.tcl \
		$(SDC_engine) constraints/engine_%.sdc
	@mkdir -p $(@D)
	MODE=$* OUT=$@ $(call tool_env,engine) openroad -no_init -no_splash -exit flow/write_sdc.tcl \
		> $(BUILD)/engine/handoff_sdc_$*.log 2>&1 $(call log_tail,engine,handoff_sdc_$*)
	@grep -E '^(FIGURE|reference)' $(BUILD)/engine/handoff_sdc_$*.log

$(BUILD)/prefilter/handoff_joined.spef: $(BUILD)/prefilter/final.spef $(VIEWS)/engine/engine_ss.spef scripts/spef_join.py
	python3 scripts/spef_join.py $(BUILD)/prefilter/final.spef $(VIEWS)/engine/engine_ss.spef engine $@ \
		> $(BUILD)/prefilter/handoff_joined.log 2>&1 $(call log_tail,prefilter,handoff_joined)

$(VIEWS)/prefilter/prefilter_%.sdc: $(BUILD)/prefilter/final.v $(BUILD)/prefilter/final.spef \
		$(VIEWS)/engine/engine.v $(VIEWS)/engine/engine_ss.spef $(BUILD)/prefilter/handoff_joined.spef \
		flow/handoff_sdc_flat.tcl $(SDC_prefilter) constraints/prefilter_%.sdc
	@mkdir -p $(@D)
	MODE=$* CORNER=ss OUT=$@ FLOW_DIR=flow ENGINE_NETLIST=$(VIEWS)/engine/engine.v PREFILTER_NETLIST=$(BUILD)/prefilter/final.v \
		ENGINE_SPEF=$(VIEWS)/engine/engine_ss.spef PREFILTER_SPEF=$(BUILD)/prefilter/final.spef \
		JOINED_SPEF=$(BUILD)/prefilter/handoff_joined.spef \
		sta -no_init -no_splash -threads 1 -exit flow/handoff_sdc_flat.tcl \
		> $(BUILD)/prefilter/handoff_sdc_$*.log 2>&1 $(call log_tail,prefilter,handoff_sdc_$*)
	@grep -E '^(FIGURE|reference)' $(BUILD)/prefilter/handoff_sdc_$*.log

# The read-back check must fail on a broken copy of the engine's views: a pin moved to the north
# edge, an obstruction layer dropped, a clock tree path renamed, a pin renamed in one corner, a
# helper file sourced by the SDC and a flop left out of a chain.
VIEWS_SELFTEST := $(BUILD)/views_selftest
define views_break
	@rm -rf $(VIEWS_SELFTEST)/$(1) && mkdir -p $(VIEWS_SELFTEST)/$(1) && ln $(VIEWS)/engine/engine* $(VIEWS_SELFTEST)/$(1)/
	@rm $(VIEWS_SELFTEST)/$(1)/$(2) && $(3) $(VIEWS)/engine/$(2) > $(VIEWS_SELFTEST)/$(1)/$(2)
	@if tclsh scripts/check_views.tcl engine $(VIEWS_SELFTEST)/$(1) > $(VIEWS_SELFTEST)/$(1).log 2>&1; then \
		echo "SELFTEST FAIL: $(1) passed the view check"; exit 1; \
	else \
		echo "SELFTEST PASS: $(1): $$(grep -m1 '^  ' $(VIEWS_SELFTEST)/$(1).log)"; \
	fi
endef
break_pin_north = awk '/^  PIN buffer_free/ {pin = 1} pin && /^ *RECT / {sub(/RECT .*/, "RECT  92.16 99.072 92.184 99.36 ;"); pin = 0} {print}'
break_obstruction = awk '/^  OBS/ {obs = 1} obs && /LAYER M3 ;/ {skip = 2} skip {skip--; next} {print}'
break_chain = sed '0,/^    5 /{/^    5 /d}'
views-selftest: views-engine
	$(call views_break,pin_north,engine.lef,$(break_pin_north))
	$(call views_break,obstruction,engine.lef,$(break_obstruction))
	$(call views_break,clock_tree,engine_tt.lib,sed 's/max_clock_tree_path/combinational/')
	$(call views_break,pin_name,engine_ff.lib,sed 's/pin("rec_ready")/pin("rec_ready_n")/')
	$(call views_break,helper_sdc,engine_func.sdc,sed '1i source constraints/engine.sdc')
	$(call views_break,chain,engine_scan.txt,$(break_chain))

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
	$(MAKE) --no-print-directory -k own-checks STAGE=final THREADS=$(THREADS) || status=1; \
	for level in engine prefilter; do \
		if [ "$$(cat $(BUILD)/signoff/$$level.status)" != 0 ]; then echo "sign-off failed: $$level"; status=1; fi; \
	done; \
	exit $$status

# LATER STAGES AND OWN CHECKS
-include flow/backend.mk scripts/own_checks.mk scripts/cycle_table.mk
