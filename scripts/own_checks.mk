# OWN CHECKS
# STAGE picks what the checks read. final is the sign-off run's layout and parasitics. A stage of
# the flow (place_detail, cts, route) reads that database, with a netlist and placement parasitics
# written from it. synth reads the synthesized netlists, and rtl limits xcheck to the RTL.
BUILD ?= build
THREADS ?= 4
STAGE ?= final
LEVEL ?= engine
OWN := $(BUILD)/own_checks

ifeq ($(STAGE),final)
own_netlist = $(BUILD)/signoff/$(1)/layout/final.v
own_spef = $(BUILD)/signoff/$(1)/parasitics/$(2).spef
OWN_CLOCKS ?= propagated
else ifeq ($(STAGE),synth)
own_netlist = $(BUILD)/$(1)/synth.v
own_spef =
OWN_CLOCKS ?= ideal
else
own_netlist = $(OWN)/$(STAGE)/$(1).v
own_spef = $(OWN)/$(STAGE)/$(1).spef
OWN_CLOCKS ?= $(if $(filter place%,$(STAGE)),ideal,propagated)
endif
own_database = $(BUILD)/$(1)/$(STAGE).odb
ENGINE_NETLIST ?= $(call own_netlist,engine)
PREFILTER_NETLIST ?= $(call own_netlist,prefilter)
ENGINE_DATABASE ?= $(call own_database,engine)
PREFILTER_DATABASE ?= $(call own_database,prefilter)
netlist_engine = $(ENGINE_NETLIST)
netlist_prefilter = $(PREFILTER_NETLIST)
database_engine = $(ENGINE_DATABASE)
database_prefilter = $(PREFILTER_DATABASE)

.PHONY: own-checks own-checks-selftest scan-shift xcheck slvt-share flat-timing clock-tree ir-sum

own-checks: scan-shift-engine scan-shift-prefilter xcheck slvt-share flat-timing clock-tree ir-sum

# NETLISTS
# The checks never start the flow. A stage's netlist and parasitics are written from its database
# when that is newer, and a missing database or netlist fails the check.
own-netlist-%:
	@netlist=$(netlist_$*); database=$(database_$*); spef=$(call own_spef,$*); \
	if [ "$$netlist" = "$(call own_netlist,$*)" ] && [ "$(filter final synth,$(STAGE))" = "" ]; then \
		test -f $$database || { echo "own checks: no database $$database"; exit 1; }; \
		if [ ! $$netlist -nt $$database ] || [ ! $$spef -nt $$database ]; then \
			mkdir -p $$(dirname $$netlist); \
			DATABASE=$$database NETLIST=$$netlist SPEF=$$spef FLOW_DIR=flow \
				openroad -no_init -no_splash -threads $(THREADS) -exit scripts/write_netlist.tcl \
				> $$netlist.log 2>&1 || { tail -n 5 $$netlist.log; exit 1; }; \
		fi; \
	fi; \
	test -s $$netlist || { echo "own checks: no netlist $$netlist"; exit 1; }

# Liberty models of every cell flavor, for both simulators
$(OWN)/cells.v: scripts/cell_models.tcl flow/platform.tcl
	@mkdir -p $(@D)
	FLOW_DIR=flow MODELS=$@ yosys -q -c scripts/cell_models.tcl > $(OWN)/cells.log 2>&1 || { tail -n 5 $(OWN)/cells.log; exit 1; }

# SCAN SHIFT
# Verilator runs the whole hierarchy fast enough to flush the longest chain, but it resolves a
# net with two drivers silently, so any such net fails the check before the run.
scan_flops = grep -cE '^\s*SDFH[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\s' $(1)
scan-shift: scan-shift-$(LEVEL)
scan-shift-engine scan-shift-prefilter: scan-shift-%: own-netlist-engine own-netlist-% $(OWN)/cells.v
	@rm -rf $(OWN)/scan_$* && mkdir -p $(OWN)/scan_$*
	@engine_flops=$$($(call scan_flops,$(ENGINE_NETLIST))); \
	if [ $* = prefilter ]; then \
		top_flops=$$($(call scan_flops,$(PREFILTER_NETLIST))); \
		copies=$$(grep -cE '^\s*engine\s' $(PREFILTER_NETLIST)); \
		flops=$$((top_flops + copies * engine_flops)); limit=$$((top_flops + engine_flops)); \
		sources="$(ENGINE_NETLIST) $(PREFILTER_NETLIST)"; defines=-DLEVEL_PREFILTER; \
	else \
		flops=$$engine_flops; limit=$$engine_flops; sources=$(ENGINE_NETLIST); defines=; \
	fi; \
	verilator --binary --timing -j $(THREADS) -O1 -Wno-fatal -Wno-lint -Wno-style -Wwarn-MULTIDRIVEN \
		$$defines --top-module scan_shift_tb --Mdir $(OWN)/scan_$* -o scan_sim \
		scripts/scan_shift_tb.sv $(OWN)/cells.v tb/fakeram_256x64.sv $$sources \
		> $(OWN)/scan_$*/build.log 2>&1 || { tail -n 20 $(OWN)/scan_$*/build.log; exit 1; }; \
	if grep -A1 '%Warning-MULTIDRIVEN' $(OWN)/scan_$*/build.log | grep -v '^--'; then \
		echo "FIGURE scan_two_driver_warnings $$(grep -c '%Warning-MULTIDRIVEN' $(OWN)/scan_$*/build.log)"; \
		echo "SCAN SHIFT FAIL: nets with two drivers"; exit 1; \
	fi; \
	$(OWN)/scan_$*/scan_sim +scan_flops=$$flops +limit=$$limit > $(OWN)/scan_$*/run.log 2>&1; \
	status=$$?; grep -E '^(chain|flops|FIGURE|SCAN)' $(OWN)/scan_$*/run.log; \
	test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(OWN)/scan_$*/run.log

# FOUR-STATE RESET
# Icarus reports constant selects in always_comb as sensitive to the whole vector; that is
# harmless here, so those lines are kept out of the console.
XCHECK_DEFINES ?=
xcheck_netlists = $(if $(filter rtl,$(STAGE)),,own-netlist-engine own-netlist-prefilter $(OWN)/cells.v)
xcheck: $(xcheck_netlists)
	@mkdir -p $(OWN)/xcheck
	@iverilog -g2012 $(XCHECK_DEFINES) -o $(OWN)/xcheck/rtl.vvp -s xcheck_tb scripts/xcheck_tb.sv rtl/*.sv tb/fakeram_256x64.sv \
		> $(OWN)/xcheck/rtl_build.log 2>&1 || { grep -v 'sorry: constant selects' $(OWN)/xcheck/rtl_build.log | tail; exit 1; }
	@echo "xcheck on the RTL"
	@vvp -n $(OWN)/xcheck/rtl.vvp > $(OWN)/xcheck/rtl.log 2>&1; status=$$?; \
	sed -n '/^[0-9.]* ns:/p; /^samples/,/^XCHECK/p' $(OWN)/xcheck/rtl.log | sed 's/^FIGURE xcheck_/FIGURE xcheck_rtl_/'; \
	test $$status -eq 0 && grep -q '^XCHECK PASS' $(OWN)/xcheck/rtl.log
ifneq ($(STAGE),rtl)
	@iverilog -g2012 -DNETLIST $(XCHECK_DEFINES) -o $(OWN)/xcheck/$(STAGE).vvp -s xcheck_tb scripts/xcheck_tb.sv $(OWN)/cells.v \
		tb/fakeram_256x64.sv $(ENGINE_NETLIST) $(PREFILTER_NETLIST) \
		> $(OWN)/xcheck/$(STAGE)_build.log 2>&1 || { tail $(OWN)/xcheck/$(STAGE)_build.log; exit 1; }
	@echo "xcheck on the $(STAGE) netlists"
	@vvp -n $(OWN)/xcheck/$(STAGE).vvp > $(OWN)/xcheck/$(STAGE).log 2>&1; status=$$?; \
	sed -n '/^[0-9.]* ns:/p; /^samples/,/^XCHECK/p' $(OWN)/xcheck/$(STAGE).log | sed 's/^FIGURE xcheck_/FIGURE xcheck_netlist_/'; \
	test $$status -eq 0 && grep -q '^XCHECK PASS' $(OWN)/xcheck/$(STAGE).log
endif

# SLVT SHARE
slvt-share:
	@mkdir -p $(OWN)
	@DATABASES="$(ENGINE_DATABASE) $(PREFILTER_DATABASE)" \
		openroad -no_init -no_splash -exit scripts/slvt_share.tcl > $(OWN)/slvt_share.log 2>&1; \
	status=$$?; grep -E '^(engine|top|L |R |SL |SRAM|FIGURE|PASS|FAIL|Error)' $(OWN)/slvt_share.log; exit $$status

# FLAT TIMING AND CLOCK TREE
# One sta run for each mode and corner reads both netlists and both levels' parasitics.
# Setup is judged at SS and hold at FF, the clock tree at SS, FF and TT.
OWN_FLAT ?= $(OWN)/flat_$(STAGE)
OWN_SDC_DIR ?= constraints
OWN_TIMING_RUNS ?= func_SS shift_SS func_FF shift_FF
ENGINE_SPEF ?= $(call own_spef,engine,$$corner)
PREFILTER_SPEF ?= $(call own_spef,prefilter,$$corner)

# Nets through the engine pins, joined with the engine's port nets, one file per corner
own_joined = $(if $(and $(ENGINE_SPEF),$(PREFILTER_SPEF)),$(OWN_FLAT)/$(1).joined.spef)
$(OWN_FLAT)/%.joined.spef: scripts/spef_join.py own-netlist-engine own-netlist-prefilter
	@mkdir -p $(@D)
	@corner=$*; \
	python3 scripts/spef_join.py $(PREFILTER_SPEF) $(ENGINE_SPEF) engine $@ > $(@:.spef=.log) 2>&1 \
		|| { rm -f $@; cat $(@:.spef=.log); exit 1; }

$(OWN_FLAT)/func_SS.rpt $(OWN_FLAT)/shift_SS.rpt: $(call own_joined,SS)
$(OWN_FLAT)/func_FF.rpt $(OWN_FLAT)/shift_FF.rpt: $(call own_joined,FF)
$(OWN_FLAT)/func_TT.rpt: $(call own_joined,TT)
$(OWN_FLAT)/%.rpt: own-netlist-engine own-netlist-prefilter
	@mkdir -p $(@D)
	@corner=$(word 2,$(subst _, ,$*)); \
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$$corner CLOCKS=$(OWN_CLOCKS) FLOW_DIR=flow OUT=$@ \
	SDC=$(OWN_SDC_DIR)/prefilter_$(word 1,$(subst _, ,$*)).sdc \
	ENGINE_NETLIST=$(ENGINE_NETLIST) PREFILTER_NETLIST=$(PREFILTER_NETLIST) \
	ENGINE_SPEF=$(ENGINE_SPEF) PREFILTER_SPEF=$(PREFILTER_SPEF) JOINED_SPEF=$(filter %.joined.spef,$^) \
		sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(@:.rpt=.log) 2>&1 \
		|| { tail -n 5 $(@:.rpt=.log); exit 1; }

# The verdicts of the runs on one subject, and a failure when one is missing or failed
define own_verdicts
	@for report in $(2); do \
		grep -q '^DONE' $$report || { echo "$$report is incomplete"; exit 1; }; \
	done
	@grep -h -E '^FIGURE ($(1))' $(2)
	@grep -h -E '^(PASS|FAIL) $(3):' $(2)
	@! grep -q -E '^FAIL $(3):' $(2)
endef

flat-timing: $(addprefix $(OWN_FLAT)/,$(addsuffix .rpt,$(OWN_TIMING_RUNS)))
	$(call own_verdicts,setup|hold,$^,timing)

clock-tree: $(addprefix $(OWN_FLAT)/,func_SS.rpt func_FF.rpt func_TT.rpt)
	$(call own_verdicts,clock,$^,clock)

# IR SUM
ir-sum:
	@tclsh scripts/ir_sum.tcl $(BUILD)/signoff/engine/report.json $(BUILD)/signoff/prefilter/report.json

# SELF-TEST
# Each check fails once on a bad input: a chain cut in a copy of the engine netlist, the core
# reset forced unknown, an added setup uncertainty of 1 ns, a missing top netlist, one leaf clock
# buffer derated 20 times late, an engine SPEF without its clk_core port net, an engine copy with
# 36% SLVT over the hierarchy, and IR reports that are missing or add up to 3.2%. The cut chain
# shows something only where the engine netlist passes on its own.
SELFTEST := $(OWN)/selftest
own_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) OWN=$(SELFTEST)
own_flat_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) OWN_FLAT=$(SELFTEST)/flat
own_expect_failure = if $(1) > $(SELFTEST)/$(2).log 2>&1; then \
		echo "SELFTEST FAIL: $(2) passed a bad input"; exit 1; \
	else \
		grep -E '^(chain|FIGURE|FAIL|SCAN|XCHECK|own checks|Error)' $(SELFTEST)/$(2).log | head -n 6; \
		echo "SELFTEST PASS: $(2) failed on a bad input"; \
	fi
own-checks-selftest: own-netlist-engine
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	@sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $(ENGINE_NETLIST) > $(SELFTEST)/engine_cut.v
	@$(call own_expect_failure,$(own_make) scan-shift-engine ENGINE_NETLIST=$(SELFTEST)/engine_cut.v,scan-shift)
	@$(call own_expect_failure,$(own_make) xcheck STAGE=rtl XCHECK_DEFINES=-DFORCE_UNKNOWN,xcheck)
	@printf 'set mode func\nsource constraints/prefilter.sdc\nset_clock_uncertainty -setup 1028 [get_clocks clk_core]\n' \
		> $(SELFTEST)/prefilter_func.sdc
	@$(call own_expect_failure,$(own_flat_make) flat-timing OWN_SDC_DIR=$(SELFTEST) OWN_TIMING_RUNS=func_SS,flat-timing)
	@$(call own_expect_failure,$(own_flat_make) clock-tree PREFILTER_NETLIST=$(SELFTEST)/missing.v,clock-tree)
	@mkdir -p $(SELFTEST)/late_clock
	@printf '%s\n' 'set mode func' 'source constraints/prefilter.sdc' \
		'set sink [lindex [all_registers -clock [get_clocks clk_core] -clock_pins] 0]' \
		'set buffer [get_pins -of_objects [get_nets -of_objects $$sink] -filter "direction == output"]' \
		'set_timing_derate -late -clock -cell_delay 20 [get_cells -of_objects $$buffer]' \
		> $(SELFTEST)/late_clock/prefilter_func.sdc
	@$(call own_expect_failure,$(own_flat_make) clock-tree OWN_SDC_DIR=$(SELFTEST)/late_clock,clock-tree-related)
	@grep -q '^FAIL clock: skew' $(SELFTEST)/clock-tree-related.log \
		|| { echo "SELFTEST FAIL: clock-tree-related failed, but not on the skew between related sinks"; exit 1; }
ifneq ($(ENGINE_SPEF),)
	@corner=SS; awk '/^\*D_NET /{block = 1; text = ""} block {text = text $$0 "\n"} !block {print} \
		/^\*END/ {block = 0; if (index(text, "\n*P clk_core ") == 0) printf "%s", text}' $(ENGINE_SPEF) \
		> $(SELFTEST)/engine_cut.spef
	@$(call own_expect_failure,$(own_flat_make) $(SELFTEST)/flat/SS.joined.spef ENGINE_SPEF=$(SELFTEST)/engine_cut.spef,spef-join)
endif
	@DATABASES="$(ENGINE_DATABASE) $(PREFILTER_DATABASE)" TARGET_PCT=36 OUTPUT=$(SELFTEST)/engine.odb \
		openroad -no_init -no_splash -exit scripts/slvt_selftest.tcl > $(SELFTEST)/slvt_copy.log 2>&1 \
		|| { tail -n 3 $(SELFTEST)/slvt_copy.log; exit 1; }
	@$(call own_expect_failure,$(own_make) slvt-share ENGINE_DATABASE=$(SELFTEST)/engine.odb,slvt-share)
	@$(call own_expect_failure,tclsh scripts/ir_sum.tcl $(SELFTEST)/engine.json $(SELFTEST)/prefilter.json,ir-sum-missing)
	@printf '{"figures": {"ir_drop_pct": %s}, "checks": {"ir": {"items": [], "figures": {}}}}\n' 1.2 > $(SELFTEST)/engine.json
	@printf '{"figures": {"ir_drop_pct": %s}, "checks": {"ir": {"items": [], "figures": {}}}}\n' 2.0 > $(SELFTEST)/prefilter.json
	@$(call own_expect_failure,tclsh scripts/ir_sum.tcl $(SELFTEST)/engine.json $(SELFTEST)/prefilter.json,ir-sum)
