# RELEASE 1.3: METAL-ONLY CHANGE OF THE RELEASE 1.2 LAYOUT
# The base is the release 1.2 engine and top, built above by the unchanged stages from the
# release 1.2 function (BASE_ENGINE_FILES). The change reconnects spare cells of the base
# engine, and the top keeps its own layout and takes the changed engine's views and GDS.

ECO_DIR := $(BUILD)/yvec_engine_eco
TOP_ECO_DIR := $(BUILD)/yvec_top_eco

.PHONY: base eco_synth eco_engine eco_gds eco_views eco_image eco_engine_backend eco_top eco_backend

base: engine_backend top_backend

# SYNTHESIS OF THE NEW FUNCTION
# Only the sign-off's equivalence check reads it: the changed layout is compared with it.
$(ECO_DIR)/stamps/synth.sha: $(TECH_DIR)/cells.tcl FORCE
	@$(STAMP) $@ flow/synth.tcl flow/abc.script $(ENGINE_FILES) $(TECH_SHARED) \
	  -- "$(TOOLS)" "PERIOD=$(SYNTH_PERIOD_NS)" "FILES=$(ENGINE_FILES)"

$(ECO_DIR)/synth.v: $(ECO_DIR)/stamps/synth.sha
	@$(RUN) synth $(ECO_DIR) $@ $(ECO_DIR)/synth_stat.txt -- \
	  env $(STAGE_ENV) LEVEL=yvec_engine LEVEL_DIR=$(ECO_DIR) LANES=7 \
	  SYNTH_PERIOD_NS=$(SYNTH_PERIOD_NS) RTL_FILES="$(ENGINE_FILES)" TMPDIR=/tmp \
	  yosys -q -l $(ECO_DIR)/logs/synth.yosys.log -c flow/synth.tcl

eco_synth: $(ECO_DIR)/synth.v

# PATCH, ROUTE, ANTENNAS, FILL AND EXTRACTION
ECO_FINAL := $(addprefix $(ECO_DIR)/,final.odb final.def final.v final.sdc \
  final_slow.spef final_typ.spef final_fast.spef reports/patch.txt reports/changed_paths.txt used_spares.txt \
  reports/scan_chains.txt)

$(ECO_DIR)/stamps/eco.sha: $(ENGINE_DIR)/final.odb FORCE
	@$(STAMP) $@ $(ENGINE_COMMON) eco/run.sh eco/patch.tcl eco/trim.py eco/route.tcl eco/splice.py eco/final.tcl \
	  $(ENGINE_DIR)/final.odb $(ENGINE_DIR)/reports/scan_chains.txt $(ENGINE_SDC_FILES) \
	  -- "$(TOOLS)" "THREADS=$(THREADS)" "ECO_LAYERS=$(ECO_LAYERS)"

ECO_LAYERS ?= Metal1-Metal3

$(ECO_DIR)/final.odb: $(ECO_DIR)/stamps/eco.sha
	@$(RUN) eco $(ECO_DIR) $(ECO_FINAL) -- \
	  env $(STAGE_ENV) LEVEL_DIR=$(ECO_DIR) ECO_DIR=$(ECO_DIR) BASE_ODB=$(ENGINE_DIR)/final.odb \
	  ECO_LAYERS=$(ECO_LAYERS) SDC=$(ENGINE_SDC) $(SHELL) eco/run.sh

$(filter-out %/final.odb,$(ECO_FINAL)): $(ECO_DIR)/final.odb

eco_engine: $(ECO_DIR)/final.odb

# GDS
$(ECO_DIR)/stamps/gds.sha: $(ECO_DIR)/final.odb FORCE
	@$(STAMP) $@ $(ENGINE_GDS_INPUTS) $(ECO_DIR)/final.def -- "$(TOOLS)"

$(ECO_DIR)/final.gds: $(ECO_DIR)/stamps/gds.sha
	@$(RUN) gds $(ECO_DIR) $@ -- \
	  env FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/engine_gds.py $(TECH_DIR)/views.tcl $(ECO_DIR)/final.def $@ yvec_engine

eco_gds: $(ECO_DIR)/final.gds

# HAND-OFF VIEWS
# Written as the base engine's are, from the changed database. The pins do not change, and
# the stage stops if the LEF differs from the base engine's.
ECO_VIEWS := $(ECO_DIR)/yvec_engine.lef $(ECO_DIR)/yvec_engine_slow.lib \
  $(ECO_DIR)/yvec_engine_typ.lib $(ECO_DIR)/yvec_engine_fast.lib

$(ECO_DIR)/stamps/views.sha: $(ECO_DIR)/final.odb FORCE
	@$(STAMP) $@ $(ENGINE_COMMON) flow/engine_abstract.tcl flow/engine_abstract.sh flow/lef_antenna.py \
	  scripts/pin_diode_layers.tcl $(ECO_FINAL) $(ENGINE_DIR)/yvec_engine.lef $(ENGINE_SDC_FILES) -- "$(TOOLS)"

$(ECO_DIR)/reports/views.txt: $(ECO_DIR)/stamps/views.sha
	@$(RUN) views $(ECO_DIR) $@ $(ECO_VIEWS) -- \
	  env $(STAGE_ENV) LEVEL_DIR=$(ECO_DIR) SDC=$(ENGINE_SDC) VIEW_STAGE=final BASE_LEF=$(ENGINE_DIR)/yvec_engine.lef \
	  $(SHELL) eco/views.sh

$(filter-out %.lef,$(ECO_VIEWS)): $(ECO_DIR)/reports/views.txt
$(ECO_DIR)/yvec_engine.lef: $(ECO_DIR)/reports/views.txt

eco_views: $(ECO_DIR)/reports/views.txt

# PICTURE
$(ECO_DIR)/stamps/image_final.sha: $(ECO_DIR)/final.gds FORCE
	@$(STAMP) $@ flow/engine_image_final.py $(ECO_DIR)/final.gds

$(ECO_DIR)/final.png: $(ECO_DIR)/stamps/image_final.sha
	@$(RUN) image_final $(ECO_DIR) $@ -- \
	  $(PYTHON_EXE) flow/engine_image_final.py $(ECO_DIR)/final.gds $@

# The change alone: the touched nets' wiring by layer over the base wiring, and the used spares.
$(ECO_DIR)/stamps/image_change.sha: $(ECO_DIR)/final.gds FORCE
	@$(STAMP) $@ eco/image.py $(ECO_DIR)/final.gds $(ECO_DIR)/final.def $(ECO_DIR)/touched_nets.txt $(ECO_DIR)/used_spares.txt

$(ECO_DIR)/change.png: $(ECO_DIR)/stamps/image_change.sha
	@$(RUN) image_eco $(ECO_DIR) $@ -- \
	  $(PYTHON_EXE) eco/image.py $(ECO_DIR)/final.gds $(ECO_DIR)/final.def $(ECO_DIR)/touched_nets.txt \
	  $(ECO_DIR)/used_spares.txt $@

eco_image: $(ECO_DIR)/final.png $(ECO_DIR)/change.png

eco_engine_backend: eco_synth eco_gds eco_views eco_image

# TOP WITH THE CHANGED ENGINE
# The top's own netlist, constraints and parasitics are the base top's, copied, and its
# database is written again from the base top's DEF (eco/top_copy.tcl). Its GDS merges the
# changed engine, and its views are written with the changed engine's timing views.
TOP_ECO_COPIES := final.def final.v final.sdc final_slow.spef final_typ.spef final_fast.spef reports/scan_chains.txt
TOP_ECO_FINAL := $(TOP_ECO_DIR)/final.odb $(addprefix $(TOP_ECO_DIR)/,$(TOP_ECO_COPIES))

$(TOP_ECO_DIR)/stamps/copy.sha: $(TOP_DIR)/final.odb FORCE
	@$(STAMP) $@ $(TOP_COMMON) eco/top_copy.tcl $(TOP_DIR)/final.odb $(addprefix $(TOP_DIR)/,$(TOP_ECO_COPIES)) \
	  $(ENGINE_DIR)/yvec_engine.lef -- "$(TOOLS)" "THREADS=$(THREADS)"

$(TOP_ECO_DIR)/final.odb: $(TOP_ECO_DIR)/stamps/copy.sha
	@mkdir -p $(TOP_ECO_DIR)/reports
	@for file in $(TOP_ECO_COPIES); do cp $(TOP_DIR)/$$file $(TOP_ECO_DIR)/$$file || exit 1; done
	@$(RUN) top_state $(TOP_ECO_DIR) $(TOP_ECO_DIR)/restore.tcl -- \
	  env $(STAGE_ENV) PHASE=state BASE_DIR=$(TOP_DIR) TOP_ECO_DIR=$(TOP_ECO_DIR) ENGINE_LEF=$(ENGINE_DIR)/yvec_engine.lef \
	  LEVEL_DIR=$(TOP_ECO_DIR) $(OPENROAD) eco/top_copy.tcl
	@$(RUN) top_copy $(TOP_ECO_DIR) $@ -- \
	  env $(STAGE_ENV) PHASE=write BASE_DIR=$(TOP_DIR) TOP_ECO_DIR=$(TOP_ECO_DIR) ENGINE_LEF=$(ENGINE_DIR)/yvec_engine.lef \
	  LEVEL_DIR=$(TOP_ECO_DIR) $(OPENROAD) eco/top_copy.tcl

$(filter-out %/final.odb,$(TOP_ECO_FINAL)): $(TOP_ECO_DIR)/final.odb

$(TOP_ECO_DIR)/stamps/gds.sha: $(TOP_ECO_DIR)/final.odb $(ECO_DIR)/final.gds FORCE
	@$(STAMP) $@ flow/top_gds.py $(TOP_ECO_DIR)/final.def $(TECH_DIR)/views.tcl $(ECO_DIR)/yvec_engine.lef \
	  $(PLATFORM)/sg13g2.map $(ECO_DIR)/final.gds

$(TOP_ECO_DIR)/final.gds: $(TOP_ECO_DIR)/stamps/gds.sha
	@$(RUN) gds $(TOP_ECO_DIR) $@ -- \
	  $(PYTHON_EXE) flow/top_gds.py $(TECH_DIR)/views.tcl $(PLATFORM)/sg13g2.map $(TOP_ECO_DIR)/final.def $@ \
	  $(ECO_DIR)/yvec_engine.lef $(ECO_DIR)/final.gds

TOP_ECO_VIEWS := $(TOP_ECO_DIR)/yvec_top.lef $(TOP_ECO_DIR)/yvec_top_slow.lib $(TOP_ECO_DIR)/yvec_top_typ.lib \
  $(TOP_ECO_DIR)/yvec_top_fast.lib

$(TOP_ECO_DIR)/stamps/views.sha: $(TOP_ECO_DIR)/final.odb $(ECO_DIR)/reports/views.txt FORCE
	@$(STAMP) $@ $(TOP_COMMON) flow/top_abstract.tcl flow/top_abstract.sh flow/lef_antenna.py scripts/pin_diode_layers.tcl \
	  $(TOP_ECO_FINAL) $(ECO_VIEWS) $(TOP_SDC_FILES) -- "$(TOOLS)"

$(TOP_ECO_DIR)/reports/views.txt: $(TOP_ECO_DIR)/stamps/views.sha
	@$(RUN) views $(TOP_ECO_DIR) $@ $(TOP_ECO_VIEWS) -- \
	  env $(STAGE_ENV) ENGINE_DIR=$(ECO_DIR) ENGINE_LEF=$(ECO_DIR)/yvec_engine.lef LEVEL_DIR=$(TOP_ECO_DIR) \
	  SDC=$(TOP_SDC) $(SHELL) flow/top_abstract.sh

$(filter-out %.lef,$(TOP_ECO_VIEWS)): $(TOP_ECO_DIR)/reports/views.txt
$(TOP_ECO_DIR)/yvec_top.lef: $(TOP_ECO_DIR)/reports/views.txt

eco_top: $(TOP_ECO_DIR)/final.gds $(TOP_ECO_DIR)/reports/views.txt

eco_backend: eco_engine_backend eco_top
