# ENGINE BACK END
# Clock tree, routing, fill, GDS and the routed engine's views for the top. The stages use the
# content stamps of the Makefile, and detailed routing gets its own thread count.
ROUTE_THREADS ?= 8
BACKEND_SCRIPTS := flow/backend_util.tcl
ASAP7 := $(FLOW_HOME)/platforms/asap7
LEF_engine := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7)/lef/fakeram_256x64.lef
GDS_engine := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: engine-cts engine-route engine-final engine-gds engine-views-final engine-picture

$(eval $(call stage,engine,cts,cts,$(BUILD)/engine/place_detail.odb $(SDC_engine) $(BACKEND_SCRIPTS)))
$(eval $(call stage,engine,route_global,route_global,$(BUILD)/engine/cts.odb $(SDC_engine) $(BACKEND_SCRIPTS)))
$(eval $(call stage,engine,final,finish,$(BUILD)/engine/route_eco.odb $(SDC_engine) $(BACKEND_SCRIPTS)))

$(BUILD)/engine/route_detail.inputs: $(BUILD)/engine/route_global.odb flow/route_detail.tcl \
		$(FLOW_SCRIPTS) $(BACKEND_SCRIPTS) flow/config_engine.tcl FORCE
	$(hash_inputs)
$(BUILD)/engine/route_detail.odb: $(BUILD)/engine/route_detail.inputs
	$(call tool_env,engine) THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit flow/route_detail.tcl \
		> $(BUILD)/engine/route_detail.log 2>&1 $(call log_tail,engine,route_detail)

# Hold is repaired once more on extracted parasitics, which a session of its own writes, since
# extraction drops the router's patches from the database in memory.
$(BUILD)/engine/route_eco.inputs: $(BUILD)/engine/route_detail.odb flow/route_eco.tcl flow/extract.tcl \
		$(FLOW_SCRIPTS) $(BACKEND_SCRIPTS) flow/config_engine.tcl $(SDC_engine) FORCE
	$(hash_inputs)
$(BUILD)/engine/route_eco.odb: $(BUILD)/engine/route_eco.inputs
	STAGE=route_detail $(call tool_env,engine) openroad -no_init -no_splash -exit flow/extract.tcl \
		> $(BUILD)/engine/route_detail_extract.log 2>&1 $(call log_tail,engine,route_detail_extract)
	$(call tool_env,engine) THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit flow/route_eco.tcl \
		> $(BUILD)/engine/route_eco.log 2>&1 $(call log_tail,engine,route_eco)

# The SRAM has no layout in the kit, so its cell stays an empty abstract in the GDS.
$(BUILD)/engine/gds.inputs: $(BUILD)/engine/final.odb flow/stream_gds.py FORCE
	$(hash_inputs)
$(BUILD)/engine/final.gds: $(BUILD)/engine/gds.inputs
	klayout -zz -rd def_file=$(BUILD)/engine/final.def -rd technology_file=$(ASAP7)/KLayout/asap7.lyt \
		-rd lef_files="$(LEF_engine)" -rd gds_files="$(GDS_engine)" -rd allow_empty=fakeram_ \
		-rd out_file=$@ -r flow/stream_gds.py > $(BUILD)/engine/gds.log 2>&1 $(call log_tail,engine,gds)

# Timing views at each corner, one session a corner, and the abstract
$(BUILD)/engine/views_final.inputs: $(BUILD)/engine/final.odb flow/views_final.tcl $(FLOW_SCRIPTS) \
		flow/config_engine.tcl $(SDC_engine) FORCE
	$(hash_inputs)
$(BUILD)/engine/engine.lef $(BUILD)/engine/engine_ss.lib $(BUILD)/engine/engine_ff.lib $(BUILD)/engine/engine_ss.clock: \
	$(BUILD)/engine/engine_tt.lib ;
$(BUILD)/engine/engine_tt.lib: $(BUILD)/engine/views_final.inputs
	for corner in ss tt ff; do \
		CORNER=$$corner $(call tool_env,engine) openroad -no_init -no_splash -exit flow/views_final.tcl \
			> $(BUILD)/engine/views_final_$$corner.log 2>&1 $(call log_tail,engine,views_final_$$corner); \
	done

# The layout picture of the runs table, drawn from the DEF so that the SRAM abstracts show
runs/engine_layout.png: $(BUILD)/engine/final.odb flow/layout_image.py
	klayout -zz -rd def_file=$(BUILD)/engine/final.def -rd technology_file=$(ASAP7)/KLayout/asap7.lyt \
		-rd lef_files="$(LEF_engine)" -rd width=900 -rd out_file=$@ -r flow/layout_image.py \
		> $(BUILD)/engine/picture.log 2>&1 $(call log_tail,engine,picture)

engine-cts: $(BUILD)/engine/cts.odb
engine-route: $(BUILD)/engine/route_detail.odb
engine-final: $(BUILD)/engine/final.odb
engine-gds: $(BUILD)/engine/final.gds
engine-views-final: $(BUILD)/engine/engine_tt.lib
engine-picture: runs/engine_layout.png

# TOP BACK END
# The top goes through the same stages on the engine's routed views. The clock tree and the
# views have scripts of their own, and the GDS takes the engine cell from the engine's GDS.
BACKEND_prefilter := $(BACKEND_SCRIPTS) flow/backend_prefilter.tcl
LEF_prefilter := $(LEF_engine) $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ENGINE_DIR)/engine.lef
GDS_prefilter := $(ENGINE_DIR)/final.gds $(GDS_engine) $(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds
INPUTS_prefilter := $(VIEWS_prefilter) $(SDC_prefilter) $(BACKEND_prefilter)

.PHONY: prefilter-cts prefilter-route prefilter-final prefilter-gds prefilter-views-final prefilter-picture

$(eval $(call stage,prefilter,cts,cts_prefilter,$(BUILD)/prefilter/place_detail.odb $(INPUTS_prefilter)))
$(eval $(call stage,prefilter,route_global,route_global_prefilter,$(BUILD)/prefilter/cts.odb $(INPUTS_prefilter)))
$(eval $(call stage,prefilter,final,finish,$(BUILD)/prefilter/route_eco.odb $(INPUTS_prefilter)))

$(BUILD)/prefilter/route_detail.inputs: $(BUILD)/prefilter/route_global.odb flow/route_detail_prefilter.tcl \
		$(FLOW_SCRIPTS) $(INPUTS_prefilter) flow/config_prefilter.tcl FORCE
	$(hash_inputs)
$(BUILD)/prefilter/route_detail.odb: $(BUILD)/prefilter/route_detail.inputs
	$(call tool_env,prefilter) THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit flow/route_detail_prefilter.tcl \
		> $(BUILD)/prefilter/route_detail.log 2>&1 $(call log_tail,prefilter,route_detail)

$(BUILD)/prefilter/route_eco.inputs: $(BUILD)/prefilter/route_detail.odb flow/route_eco_prefilter.tcl flow/extract.tcl \
		$(FLOW_SCRIPTS) $(INPUTS_prefilter) flow/config_prefilter.tcl FORCE
	$(hash_inputs)
$(BUILD)/prefilter/route_repair.odb: $(BUILD)/prefilter/route_eco.inputs
	STAGE=route_detail $(call tool_env,prefilter) openroad -no_init -no_splash -exit flow/extract.tcl \
		> $(BUILD)/prefilter/route_detail_extract.log 2>&1 $(call log_tail,prefilter,route_detail_extract)
	$(call tool_env,prefilter) THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit flow/route_eco_prefilter.tcl \
		> $(BUILD)/prefilter/route_eco.log 2>&1 $(call log_tail,prefilter,route_eco)

# The ECO's last misses are mended by threshold swaps on its own extraction.
$(BUILD)/prefilter/route_trim.inputs: $(BUILD)/prefilter/route_repair.odb flow/route_trim_prefilter.tcl flow/extract.tcl \
		$(FLOW_SCRIPTS) $(INPUTS_prefilter) flow/config_prefilter.tcl FORCE
	$(hash_inputs)
$(BUILD)/prefilter/route_eco.odb: $(BUILD)/prefilter/route_trim.inputs
	STAGE=route_repair $(call tool_env,prefilter) openroad -no_init -no_splash -exit flow/extract.tcl \
		> $(BUILD)/prefilter/route_repair_extract.log 2>&1 $(call log_tail,prefilter,route_repair_extract)
	$(call tool_env,prefilter) openroad -no_init -no_splash -exit flow/route_trim_prefilter.tcl \
		> $(BUILD)/prefilter/route_trim.log 2>&1 $(call log_tail,prefilter,route_trim)

$(BUILD)/prefilter/gds.inputs: $(BUILD)/prefilter/final.odb $(ENGINE_DIR)/final.gds flow/stream_gds.py FORCE
	$(hash_inputs)
$(BUILD)/prefilter/final.gds: $(BUILD)/prefilter/gds.inputs
	klayout -zz -rd def_file=$(BUILD)/prefilter/final.def -rd technology_file=$(ASAP7)/KLayout/asap7.lyt \
		-rd lef_files="$(LEF_prefilter)" -rd gds_files="$(GDS_prefilter)" -rd allow_empty=fakeram_ \
		-rd out_file=$@ -r flow/stream_gds.py > $(BUILD)/prefilter/gds.log 2>&1 $(call log_tail,prefilter,gds)

$(BUILD)/prefilter/views_final.inputs: $(BUILD)/prefilter/final.odb flow/views_final_prefilter.tcl $(FLOW_SCRIPTS) \
		flow/config_prefilter.tcl $(VIEWS_prefilter) $(ENGINE_DIR)/engine_tt.lib $(SDC_prefilter) FORCE
	$(hash_inputs)
$(BUILD)/prefilter/prefilter.lef $(BUILD)/prefilter/prefilter_ss.lib $(BUILD)/prefilter/prefilter_ff.lib: \
	$(BUILD)/prefilter/prefilter_tt.lib ;
$(BUILD)/prefilter/prefilter_tt.lib: $(BUILD)/prefilter/views_final.inputs
	for corner in ss tt ff; do \
		CORNER=$$corner $(call tool_env,prefilter) openroad -no_init -no_splash -exit flow/views_final_prefilter.tcl \
			> $(BUILD)/prefilter/views_final_$$corner.log 2>&1 $(call log_tail,prefilter,views_final_$$corner); \
	done

runs/prefilter_layout.png: $(BUILD)/prefilter/final.odb flow/layout_image.py
	klayout -zz -rd def_file=$(BUILD)/prefilter/final.def -rd technology_file=$(ASAP7)/KLayout/asap7.lyt \
		-rd lef_files="$(LEF_prefilter)" -rd width=1200 -rd out_file=$@ -r flow/layout_image.py \
		> $(BUILD)/prefilter/picture.log 2>&1 $(call log_tail,prefilter,picture)

prefilter-cts: $(BUILD)/prefilter/cts.odb
prefilter-route: $(BUILD)/prefilter/route_detail.odb
prefilter-final: $(BUILD)/prefilter/final.odb
prefilter-gds: $(BUILD)/prefilter/final.gds
prefilter-views-final: $(BUILD)/prefilter/prefilter_tt.lib
prefilter-picture: runs/prefilter_layout.png
