# ENGINE BACK END

.PHONY: engine_scan engine_cts engine_grt engine_route engine_antenna_eco engine_final engine_gds engine_views \
  engine_image_final engine_backend engine_signoff engine_power_sources

# SCAN
$(ENGINE_DIR)/stamps/scan.sha: $(ENGINE_DIR)/04_place.odb FORCE
	@$(STAMP) $@ $(ENGINE_COMMON) flow/engine_scan.tcl $(ENGINE_DIR)/04_place.odb $(ENGINE_SDC_FILES) \
	  -- "$(TOOLS)" "THREADS=$(THREADS)"

$(ENGINE_DIR)/05_scan.odb: $(ENGINE_DIR)/stamps/scan.sha
	@$(RUN) scan $(ENGINE_DIR) $@ $(ENGINE_DIR)/reports/scan_chains.txt -- \
	  env $(STAGE_ENV) LEVEL_DIR=$(ENGINE_DIR) SDC=$(ENGINE_SDC) $(OPENROAD) flow/engine_scan.tcl

engine_scan: $(ENGINE_DIR)/05_scan.odb

# CLOCK TREE
$(ENGINE_DIR)/stamps/cts.sha: $(ENGINE_DIR)/05_scan.odb FORCE
	@$(STAMP) $@ $(ENGINE_COMMON) flow/engine_cts.tcl $(ENGINE_DIR)/05_scan.odb $(ENGINE_SDC_FILES) \
	  -- "$(TOOLS)" "THREADS=$(THREADS)"

$(ENGINE_DIR)/06_cts.odb: $(ENGINE_DIR)/stamps/cts.sha
	@$(RUN) cts $(ENGINE_DIR) $@ $(ENGINE_DIR)/reports/cts_timing.rpt -- \
	  env $(STAGE_ENV) LEVEL_DIR=$(ENGINE_DIR) SDC=$(ENGINE_SDC) $(OPENROAD) flow/engine_cts.tcl

engine_cts: $(ENGINE_DIR)/06_cts.odb

# GLOBAL ROUTE
$(ENGINE_DIR)/stamps/grt.sha: $(ENGINE_DIR)/06_cts.odb FORCE
	@$(STAMP) $@ $(ENGINE_COMMON) flow/engine_grt.tcl $(ENGINE_DIR)/06_cts.odb $(ENGINE_SDC_FILES) \
	  -- "$(TOOLS)" "THREADS=$(THREADS)"

$(ENGINE_DIR)/07_grt.odb: $(ENGINE_DIR)/stamps/grt.sha
	@$(RUN) grt $(ENGINE_DIR) $@ $(ENGINE_DIR)/reports/grt_timing.rpt $(ENGINE_DIR)/reports/grt_slack.txt -- \
	  env $(STAGE_ENV) LEVEL_DIR=$(ENGINE_DIR) SDC=$(ENGINE_SDC) $(OPENROAD) flow/engine_grt.tcl

engine_grt: $(ENGINE_DIR)/07_grt.odb

# DETAILED ROUTE
$(ENGINE_DIR)/stamps/route.sha: $(ENGINE_DIR)/07_grt.odb FORCE
	@$(STAMP) $@ $(ENGINE_COMMON) flow/engine_route.tcl $(ENGINE_DIR)/07_grt.odb -- "$(TOOLS)" "THREADS=$(THREADS)"

$(ENGINE_DIR)/08_route.odb: $(ENGINE_DIR)/stamps/route.sha
	@$(RUN) route $(ENGINE_DIR) $@ $(ENGINE_DIR)/reports/route.txt -- \
	  env $(STAGE_ENV) LEVEL_DIR=$(ENGINE_DIR) $(OPENROAD) flow/engine_route.tcl

engine_route: $(ENGINE_DIR)/08_route.odb

# ANTENNA ECO
# The strict antenna deck on the routed engine, and a diode beside each gate that it marks.
ENGINE_GDS_INPUTS := flow/engine_gds.py $(TECH_DIR)/views.tcl $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map \
  $(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds

$(ENGINE_DIR)/stamps/antenna_eco.sha: $(ENGINE_DIR)/08_route.odb FORCE
	@$(STAMP) $@ $(ENGINE_COMMON) flow/antenna_eco.sh flow/antenna_eco.tcl flow/antenna_gates.py flow/net_layers.py \
	  scripts/antenna_strict.sh scripts/antenna_report.py $(ENGINE_GDS_INPUTS) $(ENGINE_DIR)/08_route.odb \
	  -- "$(TOOLS)" "THREADS=$(THREADS)"

$(ENGINE_DIR)/08_eco.odb: $(ENGINE_DIR)/stamps/antenna_eco.sha
	@$(RUN) antenna_eco $(ENGINE_DIR) $@ $(ENGINE_DIR)/reports/antenna_eco.txt -- \
	  env $(STAGE_ENV) LEVEL=yvec_engine LEVEL_DIR=$(ENGINE_DIR) INPUT_ODB=$(ENGINE_DIR)/08_route.odb \
	  OUTPUT_ODB=$(ENGINE_DIR)/08_eco.odb EXTRA_LEFS= EXTRA_MASTERS= SKIP_MASTERS= TOP_LAYER=Metal5 \
	  FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) $(SHELL) flow/antenna_eco.sh

engine_antenna_eco: $(ENGINE_DIR)/08_eco.odb

# FILL, EXTRACTION AND HAND-OFF FILES
ENGINE_FINAL := $(addprefix $(ENGINE_DIR)/,final.odb final.def final.v final.sdc \
  final_slow.spef final_typ.spef final_fast.spef)

$(ENGINE_DIR)/stamps/final.sha: $(ENGINE_DIR)/08_eco.odb FORCE
	@$(STAMP) $@ $(ENGINE_COMMON) flow/engine_final.tcl $(ENGINE_DIR)/08_eco.odb $(ENGINE_SDC_FILES) \
	  -- "$(TOOLS)" "THREADS=$(THREADS)"

$(ENGINE_DIR)/final.odb: $(ENGINE_DIR)/stamps/final.sha
	@$(RUN) final $(ENGINE_DIR) $(ENGINE_FINAL) $(ENGINE_DIR)/reports/final_timing.rpt -- \
	  env $(STAGE_ENV) LEVEL_DIR=$(ENGINE_DIR) SDC=$(ENGINE_SDC) $(OPENROAD) flow/engine_final.tcl

$(filter-out %.odb,$(ENGINE_FINAL)): $(ENGINE_DIR)/final.odb

engine_final: $(ENGINE_DIR)/final.odb

# GDS
$(ENGINE_DIR)/stamps/gds.sha: $(ENGINE_DIR)/final.odb FORCE
	@$(STAMP) $@ flow/engine_gds.py $(ENGINE_DIR)/final.def $(TECH_DIR)/views.tcl \
	  $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map $(PLATFORM)/gds/sg13g2_stdcell.gds \
	  $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds -- "$(TOOLS)"

$(ENGINE_DIR)/final.gds: $(ENGINE_DIR)/stamps/gds.sha
	@$(RUN) gds $(ENGINE_DIR) $@ -- \
	  env FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/engine_gds.py $(TECH_DIR)/views.tcl $(ENGINE_DIR)/final.def $@ yvec_engine

engine_gds: $(ENGINE_DIR)/final.gds

# HAND-OFF VIEWS
# The same files as the placed engine's views, written again from the routed engine. The
# top's rules take them as they are, so run this before the top is rebuilt.
$(ENGINE_DIR)/stamps/views.sha: $(ENGINE_FINAL) FORCE
	@$(STAMP) $@ $(ENGINE_COMMON) flow/engine_abstract.tcl flow/engine_abstract.sh flow/lef_antenna.py scripts/pin_diode_layers.tcl \
	  $(ENGINE_FINAL) $(ENGINE_SDC_FILES) \
	  -- "$(TOOLS)"

$(ENGINE_DIR)/reports/views.txt: $(ENGINE_DIR)/stamps/views.sha
	@$(RUN) views $(ENGINE_DIR) $@ $(ENGINE_VIEWS) -- \
	  env $(STAGE_ENV) LEVEL_DIR=$(ENGINE_DIR) SDC=$(ENGINE_SDC) VIEW_STAGE=final $(SHELL) flow/engine_abstract.sh

engine_views: $(ENGINE_DIR)/reports/views.txt

# PICTURE
$(ENGINE_DIR)/stamps/image_final.sha: $(ENGINE_DIR)/final.gds FORCE
	@$(STAMP) $@ flow/engine_image_final.py $(ENGINE_DIR)/final.gds

$(ENGINE_DIR)/final.png: $(ENGINE_DIR)/stamps/image_final.sha
	@$(RUN) image_final $(ENGINE_DIR) $@ -- \
	  $(PYTHON_EXE) flow/engine_image_final.py $(ENGINE_DIR)/final.gds $@

engine_image_final: $(ENGINE_DIR)/final.png

engine_backend: engine_gds engine_views engine_image_final

# SIGN-OFF
engine_signoff: $(ENGINE_DIR)/final.odb $(ENGINE_DIR)/final.gds
	signoff run signoff/yvec_engine.toml --out $(BUILD)/signoff/yvec_engine -j $(THREADS)

# POWER SOURCES
# The [power] sources of the engine's sign-off configuration: where the top's TopMetal2 straps
# cross the engine's TopMetal1 pins. The list is copied into signoff/yvec_engine.toml.
engine_power_sources: $(TOP_DIR)/03_pdn.odb flow/engine_power_sources.tcl
	TOP_ODB=$(TOP_DIR)/03_pdn.odb OUT=$(ENGINE_DIR)/reports/power_sources.toml \
	  $(OPENROAD) flow/engine_power_sources.tcl
