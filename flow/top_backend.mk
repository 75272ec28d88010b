.PHONY: top_scan top_cts top_grt top_route top_clock top_eco top_antenna_eco top_final top_gds top_final_image top_backend top_signoff \
  top_power_sources

# SCAN

$(TOP_DIR)/stamps/scan.sha: $(TOP_DIR)/04_place.odb FORCE
	@$(STAMP) $@ $(TOP_COMMON) flow/top_scan.tcl flow/top_procs.tcl $(TOP_DIR)/04_place.odb $(ENGINE_VIEWS) $(TOP_SDC_FILES) \
	  -- "$(TOOLS)" "THREADS=$(THREADS)"

$(TOP_DIR)/05_scan.odb: $(TOP_DIR)/stamps/scan.sha
	@$(RUN) scan $(TOP_DIR) $@ $(TOP_DIR)/reports/scan_chains.txt -- \
	  env $(STAGE_ENV) $(TOP_ENGINE) LEVEL_DIR=$(TOP_DIR) SDC=$(TOP_SDC) $(OPENROAD) flow/top_scan.tcl

top_scan: $(TOP_DIR)/05_scan.odb

# CLOCK TREES

$(TOP_DIR)/stamps/cts.sha: $(TOP_DIR)/05_scan.odb FORCE
	@$(STAMP) $@ $(TOP_COMMON) flow/top_cts.tcl flow/branch_align.tcl flow/top_procs.tcl $(TOP_DIR)/05_scan.odb $(ENGINE_VIEWS) $(TOP_SDC_FILES) \
	  -- "$(TOOLS)" "THREADS=$(THREADS)"

$(TOP_DIR)/06_cts.odb: $(TOP_DIR)/stamps/cts.sha
	@$(RUN) cts $(TOP_DIR) $@ $(TOP_DIR)/reports/cts_timing.rpt -- \
	  env $(STAGE_ENV) $(TOP_ENGINE) LEVEL_DIR=$(TOP_DIR) SDC=$(TOP_SDC) $(OPENROAD) flow/top_cts.tcl

top_cts: $(TOP_DIR)/06_cts.odb

# GLOBAL ROUTE

$(TOP_DIR)/stamps/grt.sha: $(TOP_DIR)/06_cts.odb FORCE
	@$(STAMP) $@ $(TOP_COMMON) flow/top_grt.tcl flow/top_procs.tcl $(TOP_DIR)/06_cts.odb $(ENGINE_VIEWS) $(TOP_SDC_FILES) \
	  -- "$(TOOLS)" "THREADS=$(THREADS)"

$(TOP_DIR)/07_grt.odb: $(TOP_DIR)/stamps/grt.sha
	@$(RUN) grt $(TOP_DIR) $@ $(TOP_DIR)/reports/grt_timing.rpt $(TOP_DIR)/reports/grt_slack.txt -- \
	  env $(STAGE_ENV) $(TOP_ENGINE) LEVEL_DIR=$(TOP_DIR) SDC=$(TOP_SDC) $(OPENROAD) flow/top_grt.tcl

top_grt: $(TOP_DIR)/07_grt.odb

# DETAILED ROUTE

$(TOP_DIR)/stamps/route.sha: $(TOP_DIR)/07_grt.odb FORCE
	@$(STAMP) $@ $(TOP_COMMON) flow/top_route.tcl $(TOP_DIR)/07_grt.odb $(ENGINE_VIEWS) $(TOP_SDC_FILES) \
	  -- "$(TOOLS)" "THREADS=$(THREADS)"

$(TOP_DIR)/08_route.odb: $(TOP_DIR)/stamps/route.sha
	@$(RUN) route $(TOP_DIR) $@ $(TOP_DIR)/reports/route.txt -- \
	  env $(STAGE_ENV) $(TOP_ENGINE) LEVEL_DIR=$(TOP_DIR) SDC=$(TOP_SDC) $(OPENROAD) flow/top_route.tcl

top_route: $(TOP_DIR)/08_route.odb

# CLOCK BRANCHES ON EXTRACTED PARASITICS

$(TOP_DIR)/stamps/clock.sha: $(TOP_DIR)/08_route.odb FORCE
	@$(STAMP) $@ $(TOP_COMMON) flow/top_clock.tcl flow/top_clock_extract.tcl flow/branch_align.tcl flow/top_procs.tcl \
	  $(TOP_DIR)/08_route.odb $(ENGINE_VIEWS) $(TOP_SDC_FILES) -- "$(TOOLS)" "THREADS=$(THREADS)"

$(TOP_DIR)/08_clock.odb: $(TOP_DIR)/stamps/clock.sha
	@$(RUN) clock $(TOP_DIR) $@ $(TOP_DIR)/reports/clock.txt -- \
	  env $(STAGE_ENV) $(TOP_ENGINE) LEVEL_DIR=$(TOP_DIR) SDC=$(TOP_SDC) $(OPENROAD) flow/top_clock.tcl

top_clock: $(TOP_DIR)/08_clock.odb

# ANTENNA ECO ON THE ROUTED DATABASE

$(TOP_DIR)/stamps/eco.sha: $(TOP_DIR)/08_clock.odb FORCE
	@$(STAMP) $@ $(TOP_COMMON) flow/top_eco.tcl $(TOP_DIR)/08_clock.odb $(ENGINE_VIEWS) $(TOP_SDC_FILES) \
	  -- "$(TOOLS)" "THREADS=$(THREADS)"

$(TOP_DIR)/08_eco.odb: $(TOP_DIR)/stamps/eco.sha
	@$(RUN) eco $(TOP_DIR) $@ $(TOP_DIR)/reports/eco.txt -- \
	  env $(STAGE_ENV) $(TOP_ENGINE) LEVEL_DIR=$(TOP_DIR) SDC=$(TOP_SDC) $(OPENROAD) flow/top_eco.tcl

top_eco: $(TOP_DIR)/08_eco.odb

# STRICT ANTENNA ECO
# The strict antenna deck on the routed top with the engines merged, and a diode beside each
# of the top's gates that it marks. A marked gate inside an engine is traced to its engine
# pin in the engine's database, and that pin gets a diode of the top's beside it.
$(TOP_DIR)/stamps/antenna_eco.sha: $(TOP_DIR)/08_eco.odb FORCE
	@$(STAMP) $@ $(TOP_COMMON) flow/antenna_eco.sh flow/antenna_eco.tcl flow/antenna_gates.py flow/net_layers.py \
	  flow/engine_points.py flow/engine_pin_lookup.tcl scripts/antenna_strict.sh scripts/antenna_report.py \
	  flow/top_gds.py $(PLATFORM)/sg13g2.map $(ENGINE_DIR)/yvec_engine.lef $(ENGINE_DIR)/final.gds \
	  $(ENGINE_DIR)/final.odb $(TOP_DIR)/08_eco.odb -- "$(TOOLS)" "THREADS=$(THREADS)"

$(TOP_DIR)/08_diode.odb: $(TOP_DIR)/stamps/antenna_eco.sha
	@$(RUN) antenna_eco $(TOP_DIR) $@ $(TOP_DIR)/reports/antenna_eco.txt -- \
	  env $(STAGE_ENV) LEVEL=yvec_top LEVEL_DIR=$(TOP_DIR) INPUT_ODB=$(TOP_DIR)/08_eco.odb \
	  OUTPUT_ODB=$(TOP_DIR)/08_diode.odb EXTRA_LEFS=$(ENGINE_DIR)/yvec_engine.lef EXTRA_MASTERS=yvec_engine \
	  SKIP_MASTERS=yvec_engine TOP_LAYER=TopMetal1 MAP_FILE=$(PLATFORM)/sg13g2.map \
	  ENGINE_LEF=$(ENGINE_DIR)/yvec_engine.lef ENGINE_GDS=$(ENGINE_DIR)/final.gds ENGINE_ODB=$(ENGINE_DIR)/final.odb \
	  PYTHON_EXE=$(PYTHON_EXE) $(SHELL) flow/antenna_eco.sh

top_antenna_eco: $(TOP_DIR)/08_diode.odb

# FILL, NETLIST, CONSTRAINTS AND PARASITICS

TOP_FINAL := $(addprefix $(TOP_DIR)/,final.odb final.def final.v final.sdc \
  final_slow.spef final_typ.spef final_fast.spef reports/final_timing.rpt)

$(TOP_DIR)/stamps/final.sha: $(TOP_DIR)/08_diode.odb FORCE
	@$(STAMP) $@ $(TOP_COMMON) flow/top_final.tcl flow/top_procs.tcl $(TOP_DIR)/08_diode.odb $(ENGINE_VIEWS) $(TOP_SDC_FILES) \
	  -- "$(TOOLS)" "THREADS=$(THREADS)"

$(TOP_DIR)/final.odb: $(TOP_DIR)/stamps/final.sha
	@$(RUN) final $(TOP_DIR) $(TOP_FINAL) -- \
	  env $(STAGE_ENV) $(TOP_ENGINE) LEVEL_DIR=$(TOP_DIR) SDC=$(TOP_SDC) $(OPENROAD) flow/top_final.tcl

$(filter-out %/final.odb,$(TOP_FINAL)): $(TOP_DIR)/final.odb

top_final: $(TOP_DIR)/final.odb

# GDS
# The engine's GDS is merged when it exists. Without it the engines stay empty cells and the
# stream says so.
TOP_GDS_INPUTS := flow/top_gds.py $(TOP_DIR)/final.def $(TECH_DIR)/views.tcl $(ENGINE_DIR)/yvec_engine.lef \
  $(PLATFORM)/sg13g2.map $(wildcard $(ENGINE_DIR)/final.gds)

$(TOP_DIR)/stamps/gds.sha: $(TOP_DIR)/final.odb FORCE
	@$(STAMP) $@ $(TOP_GDS_INPUTS)

$(TOP_DIR)/final.gds: $(TOP_DIR)/stamps/gds.sha
	@$(RUN) gds $(TOP_DIR) $@ -- \
	  $(PYTHON_EXE) flow/top_gds.py $(TECH_DIR)/views.tcl $(PLATFORM)/sg13g2.map $(TOP_DIR)/final.def $@ \
	  $(ENGINE_DIR)/yvec_engine.lef $(ENGINE_DIR)/final.gds

top_gds: $(TOP_DIR)/final.gds

# PICTURE

$(TOP_DIR)/stamps/final_image.sha: $(TOP_DIR)/final.odb FORCE
	@$(STAMP) $@ flow/layout_image.py $(TOP_DIR)/final.def $(TECH_DIR)/views.tcl $(ENGINE_DIR)/yvec_engine.lef

$(TOP_DIR)/final.png: $(TOP_DIR)/stamps/final_image.sha
	@$(RUN) final_image $(TOP_DIR) $@ -- \
	  env IMAGE_STAGE=final_image $(PYTHON_EXE) flow/layout_image.py $(TECH_DIR)/views.tcl $(TOP_DIR)/final.def $@ $(ENGINE_DIR)/yvec_engine.lef

top_final_image: $(TOP_DIR)/final.png

top_backend: top_gds top_final_image top_views

# IR-DROP FEED POINTS
# Written for the [power] table of the sign-off configuration, which holds a copy.

top_power_sources: $(TOP_DIR)/03_pdn.odb
	TOP_ODB=$< OUT=$(TOP_DIR)/reports/power_sources.toml $(OPENROAD) flow/top_power_sources.tcl

# SIGN-OFF
# A whole run takes hours at the top, most of it in drc.
top_signoff: top_gds
	signoff run signoff/yvec_top.toml --out build/signoff/yvec_top -j 4

# HAND-OFF VIEWS
# LEF abstract and Liberty at each corner for the chip, written from the routed top.
TOP_VIEWS := $(TOP_DIR)/yvec_top.lef $(TOP_DIR)/yvec_top_slow.lib $(TOP_DIR)/yvec_top_typ.lib \
  $(TOP_DIR)/yvec_top_fast.lib

$(TOP_DIR)/stamps/views.sha: $(TOP_DIR)/final.odb FORCE
	@$(STAMP) $@ $(TOP_COMMON) flow/top_abstract.tcl flow/top_abstract.sh flow/lef_antenna.py scripts/pin_diode_layers.tcl \
	  $(TOP_FINAL) $(ENGINE_VIEWS) \
	  $(TOP_SDC_FILES) -- "$(TOOLS)"

$(TOP_DIR)/reports/views.txt: $(TOP_DIR)/stamps/views.sha
	@$(RUN) views $(TOP_DIR) $@ $(TOP_VIEWS) -- \
	  env $(STAGE_ENV) ENGINE_DIR=$(ENGINE_DIR) ENGINE_LEF=$(ENGINE_DIR)/yvec_engine.lef LEVEL_DIR=$(TOP_DIR) \
	  SDC=$(TOP_SDC) $(SHELL) flow/top_abstract.sh

$(filter-out %.lef,$(TOP_VIEWS)): $(TOP_DIR)/reports/views.txt
$(TOP_DIR)/yvec_top.lef: $(TOP_DIR)/reports/views.txt

top_views: $(TOP_DIR)/reports/views.txt
.PHONY: top_views
