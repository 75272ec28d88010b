SHELL := /bin/bash
.DELETE_ON_ERROR:

THREADS ?= 8
LANES ?= 7
BUILD ?= build
SYNTH_PERIOD_NS ?= 7.5

TECH_DIR := $(BUILD)/tech
ifeq ($(LANES),7)
ENGINE_DIR := $(BUILD)/yvec_engine
else
ENGINE_DIR := $(BUILD)/yvec_engine/lanes$(LANES)
endif
TOP_DIR := $(BUILD)/yvec_top

ENGINE_SDC ?= constraints/yvec_engine_flow.sdc
TOP_SDC ?= constraints/yvec_top_flow.sdc
# The flow SDC sources its neighbours and the sign-off command's sdc.tcl, so all of them count
# as inputs.
ENGINE_SDC_FILES := $(ENGINE_SDC) $(filter-out $(ENGINE_SDC),$(wildcard $(dir $(ENGINE_SDC))yvec_engine_*.sdc)) /opt/signoff/sdc.tcl
TOP_SDC_FILES := $(TOP_SDC) $(filter-out $(TOP_SDC),$(wildcard $(dir $(TOP_SDC))yvec_top_*.sdc)) /opt/signoff/sdc.tcl
ifndef ENGINE_FILES
ENGINE_FILES := $(shell tclsh flow/design_files.tcl yvec_engine)
endif
ifndef TOP_FILES
TOP_FILES := $(shell tclsh flow/design_files.tcl yvec_top)
endif

STAMP := flow/stamp.sh
RUN := flow/run_stage.sh
OPENROAD := openroad -no_init -no_splash -exit
TOOLS := $(shell yosys -V 2>&1 | head -1) $(shell openroad -version 2>&1 | head -1)
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_FILES := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
  $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib

TECH_FILES := $(addprefix $(TECH_DIR)/,views.tcl layers.tcl tracks.tcl rc_yvec_engine.tcl rc_yvec_top.tcl cells.tcl)
# Each level's stages read the wire RC of that level only, so a change to the other level's
# figures leaves them as they are.
TECH_SHARED := $(filter-out $(TECH_DIR)/rc_%,$(TECH_FILES))
ENGINE_COMMON := flow/common.tcl flow/spares.tcl flow/spare_plan.tcl $(TECH_SHARED) $(TECH_DIR)/rc_yvec_engine.tcl
TOP_COMMON := flow/common.tcl flow/spares.tcl flow/spare_plan.tcl $(TECH_SHARED) $(TECH_DIR)/rc_yvec_top.tcl
STAGE_ENV = THREADS=$(THREADS) TECH_DIR=$(TECH_DIR) FLOW_DIR=flow

.PHONY: all tech rc-wiring rc-measured engine top ci-flow FORCE \
  engine_synth engine_floorplan engine_pdn engine_place engine_image engine_abstract \
  top_synth top_floorplan top_pdn top_place top_image clean_flow \
  ci signoff check-floorplan-engine check-floorplan-top reset-paths handoff

all: engine top

# Every stage depends on a stamp that holds the hash of its inputs' contents. The stamp is
# rewritten only when the hash changes, so a fresh checkout with new dates reruns nothing.

# TECHNOLOGY

$(TECH_DIR)/stamps/tech.sha: FORCE
	@$(STAMP) $@ flow/tech.tcl flow/rc_wiring.tcl flow/rc_measured.tcl $(KIT_FILES) -- "$(TOOLS)"

$(TECH_DIR)/cells.tcl: $(TECH_DIR)/stamps/tech.sha
	@$(RUN) tech $(TECH_DIR) $(TECH_FILES) -- \
	  env TECH_DIR=$(TECH_DIR) $(OPENROAD) flow/tech.tcl

$(filter-out $(TECH_DIR)/cells.tcl,$(TECH_FILES)): $(TECH_DIR)/cells.tcl

tech: $(TECH_DIR)/cells.tcl

# The wiring measured on routed levels, from which the tech stage derives each level's wire RC.
# It is committed, and remade from the current routed databases only on request, naming the run.
RC_WIRING_RUN ?= $(error name the run of the routed databases, e.g. RC_WIRING_RUN=r06)
rc-wiring: $(ENGINE_DIR)/final.odb $(TOP_DIR)/final.odb
	@mkdir -p $(BUILD)/wiring
	@echo "set rc_wiring {}" > $(BUILD)/wiring/rc_wiring.tcl
	@for level in yvec_engine yvec_top; do \
	  ODB=$(BUILD)/$$level/final.odb OUTPUT=$(BUILD)/wiring/$$level.txt $(OPENROAD) scripts/wiring_dump.tcl && \
	  python3 scripts/wiring_pattern.py $(BUILD)/wiring/$$level.txt $$level "run $(RC_WIRING_RUN)" \
	    >> $(BUILD)/wiring/rc_wiring.tcl || exit 1; \
	done
	cp $(BUILD)/wiring/rc_wiring.tcl flow/rc_wiring.tcl

# The capacitance of each routed layer as the correlation check measured it, resistor by
# resistor, on both levels of routed runs. It is committed, and remade only on request from the
# check's figures of the runs named, e.g. RC_MEASURED_RUNS="r19 r20" with RC_MEASURED_DIRS
# holding each run's build folder in the same order.
RC_MEASURED_RUNS ?= $(error name the runs of the correlation figures, e.g. RC_MEASURED_RUNS="r19 r20")
RC_MEASURED_DIRS ?= $(error name each run's build folder, e.g. RC_MEASURED_DIRS="/var/cache/r19 build")
rc_measured_tables = $(subst $(eval) ,$(comma),$(foreach dir,$(RC_MEASURED_DIRS),$(dir)/checks/correlation-$(1)/wire_rc.tsv))
comma := ,
rc-measured:
	python3 scripts/rc_measured.py "$(RC_MEASURED_RUNS)" yvec_engine=$(call rc_measured_tables,yvec_engine) \
	  yvec_top=$(call rc_measured_tables,yvec_top) > $(BUILD)/rc_measured.tcl
	cp $(BUILD)/rc_measured.tcl flow/rc_measured.tcl

# ENGINE

$(ENGINE_DIR)/stamps/synth.sha: $(TECH_DIR)/cells.tcl FORCE
	@test -n "$(ENGINE_FILES)" || { echo "no RTL for yvec_engine" >&2; exit 1; }
	@$(STAMP) $@ flow/synth.tcl flow/abc.script $(ENGINE_FILES) $(TECH_SHARED) \
	  -- "$(TOOLS)" "LANES=$(LANES)" "PERIOD=$(SYNTH_PERIOD_NS)" "FILES=$(ENGINE_FILES)"

$(ENGINE_DIR)/synth.v: $(ENGINE_DIR)/stamps/synth.sha
	@$(RUN) synth $(ENGINE_DIR) $@ $(ENGINE_DIR)/synth_stat.txt -- \
	  env $(STAGE_ENV) LEVEL=yvec_engine LEVEL_DIR=$(ENGINE_DIR) LANES=$(LANES) \
	  SYNTH_PERIOD_NS=$(SYNTH_PERIOD_NS) RTL_FILES="$(ENGINE_FILES)" TMPDIR=/tmp \
	  yosys -q -l $(ENGINE_DIR)/logs/synth.yosys.log -c flow/synth.tcl

$(ENGINE_DIR)/stamps/floorplan.sha: $(ENGINE_DIR)/synth.v FORCE
	@$(STAMP) $@ $(ENGINE_COMMON) flow/engine_floorplan.tcl $(ENGINE_DIR)/synth.v $(ENGINE_SDC_FILES) \
	  -- "$(TOOLS)" "THREADS=$(THREADS)"

$(ENGINE_DIR)/02_floorplan.odb: $(ENGINE_DIR)/stamps/floorplan.sha
	@$(RUN) floorplan $(ENGINE_DIR) $@ -- \
	  env $(STAGE_ENV) LEVEL_DIR=$(ENGINE_DIR) SDC=$(ENGINE_SDC) $(OPENROAD) flow/engine_floorplan.tcl

$(ENGINE_DIR)/stamps/pdn.sha: $(ENGINE_DIR)/02_floorplan.odb FORCE
	@$(STAMP) $@ $(ENGINE_COMMON) flow/engine_pdn.tcl $(ENGINE_DIR)/02_floorplan.odb -- "$(TOOLS)" "THREADS=$(THREADS)"

$(ENGINE_DIR)/03_pdn.odb: $(ENGINE_DIR)/stamps/pdn.sha
	@$(RUN) pdn $(ENGINE_DIR) $@ -- \
	  env $(STAGE_ENV) LEVEL_DIR=$(ENGINE_DIR) $(OPENROAD) flow/engine_pdn.tcl

$(ENGINE_DIR)/stamps/place.sha: $(ENGINE_DIR)/03_pdn.odb FORCE
	@$(STAMP) $@ $(ENGINE_COMMON) flow/engine_place.tcl flow/reset_tree.tcl flow/fanout_tree.tcl $(ENGINE_DIR)/03_pdn.odb $(ENGINE_SDC_FILES) \
	  -- "$(TOOLS)" "THREADS=$(THREADS)"

$(ENGINE_DIR)/04_place.odb: $(ENGINE_DIR)/stamps/place.sha
	@$(RUN) place $(ENGINE_DIR) $@ $(ENGINE_DIR)/04_place.def $(ENGINE_DIR)/reports/place_timing.rpt -- \
	  env $(STAGE_ENV) LEVEL_DIR=$(ENGINE_DIR) SDC=$(ENGINE_SDC) $(OPENROAD) flow/engine_place.tcl

$(ENGINE_DIR)/stamps/image.sha: $(ENGINE_DIR)/04_place.odb FORCE
	@$(STAMP) $@ flow/layout_image.py $(ENGINE_DIR)/04_place.def $(TECH_DIR)/views.tcl

$(ENGINE_DIR)/place.png: $(ENGINE_DIR)/stamps/image.sha
	@$(RUN) image $(ENGINE_DIR) $@ -- \
	  $(PYTHON_EXE) flow/layout_image.py $(TECH_DIR)/views.tcl $(ENGINE_DIR)/04_place.def $@

# The top reads the engine through its abstract LEF and one Liberty timing model per corner,
# each written in a session of its own. The full flow takes them from the routed engine
# (flow/engine_backend.mk); CI, which stops at placement, takes them from the placed engine.
ENGINE_VIEWS := $(ENGINE_DIR)/yvec_engine.lef $(ENGINE_DIR)/yvec_engine_slow.lib \
  $(ENGINE_DIR)/yvec_engine_typ.lib $(ENGINE_DIR)/yvec_engine_fast.lib
ENGINE_VIEW_STAGE ?= final

ifeq ($(ENGINE_VIEW_STAGE),final)
$(ENGINE_VIEWS): $(ENGINE_DIR)/reports/views.txt
else
$(ENGINE_DIR)/stamps/abstract.sha: $(ENGINE_DIR)/04_place.odb FORCE
	@$(STAMP) $@ $(ENGINE_COMMON) flow/engine_abstract.tcl flow/engine_abstract.sh flow/lef_antenna.py \
	  $(ENGINE_DIR)/04_place.odb $(ENGINE_DIR)/04_place.def $(ENGINE_SDC_FILES) -- "$(TOOLS)"

$(ENGINE_DIR)/yvec_engine.lef: $(ENGINE_DIR)/stamps/abstract.sha
	@$(RUN) abstract $(ENGINE_DIR) $(ENGINE_VIEWS) -- \
	  env $(STAGE_ENV) LEVEL_DIR=$(ENGINE_DIR) SDC=$(ENGINE_SDC) $(SHELL) flow/engine_abstract.sh

$(filter-out %.lef,$(ENGINE_VIEWS)): $(ENGINE_DIR)/yvec_engine.lef
endif

engine_synth: $(ENGINE_DIR)/synth.v
engine_floorplan: $(ENGINE_DIR)/02_floorplan.odb
engine_pdn: $(ENGINE_DIR)/03_pdn.odb
engine_place: $(ENGINE_DIR)/04_place.odb
engine_image: $(ENGINE_DIR)/place.png
engine_abstract: $(ENGINE_VIEWS)
engine: engine_place engine_image engine_abstract

# TOP

$(TOP_DIR)/stamps/synth.sha: $(TECH_DIR)/cells.tcl FORCE
	@test -n "$(TOP_FILES)" || { echo "no RTL for yvec_top" >&2; exit 1; }
	@$(STAMP) $@ flow/synth.tcl flow/abc.script $(TOP_FILES) $(ENGINE_FILES) $(TECH_SHARED) \
	  -- "$(TOOLS)" "PERIOD=$(SYNTH_PERIOD_NS)" "FILES=$(TOP_FILES)" "ENGINE=$(ENGINE_FILES)"

$(TOP_DIR)/synth.v: $(TOP_DIR)/stamps/synth.sha
	@$(RUN) synth $(TOP_DIR) $@ $(TOP_DIR)/synth_stat.txt -- \
	  env $(STAGE_ENV) LEVEL=yvec_top LEVEL_DIR=$(TOP_DIR) LANES=7 SYNTH_PERIOD_NS=$(SYNTH_PERIOD_NS) \
	  RTL_FILES="$(TOP_FILES)" ENGINE_RTL_FILES="$(ENGINE_FILES)" TMPDIR=/tmp \
	  yosys -q -l $(TOP_DIR)/logs/synth.yosys.log -c flow/synth.tcl

TOP_ENGINE = ENGINE_LEF=$(ENGINE_DIR)/yvec_engine.lef ENGINE_LIB_SLOW=$(ENGINE_DIR)/yvec_engine_slow.lib \
  ENGINE_LIB_FAST=$(ENGINE_DIR)/yvec_engine_fast.lib

$(TOP_DIR)/stamps/floorplan.sha: $(TOP_DIR)/synth.v $(ENGINE_VIEWS) FORCE
	@$(STAMP) $@ $(TOP_COMMON) flow/top_floorplan.tcl $(TOP_DIR)/synth.v $(ENGINE_VIEWS) $(TOP_SDC_FILES) \
	  -- "$(TOOLS)" "THREADS=$(THREADS)"

$(TOP_DIR)/02_floorplan.odb: $(TOP_DIR)/stamps/floorplan.sha
	@$(RUN) floorplan $(TOP_DIR) $@ -- \
	  env $(STAGE_ENV) $(TOP_ENGINE) LEVEL_DIR=$(TOP_DIR) SDC=$(TOP_SDC) $(OPENROAD) flow/top_floorplan.tcl

$(TOP_DIR)/stamps/pdn.sha: $(TOP_DIR)/02_floorplan.odb FORCE
	@$(STAMP) $@ $(TOP_COMMON) flow/top_pdn.tcl $(TOP_DIR)/02_floorplan.odb $(ENGINE_DIR)/yvec_engine.lef \
	  -- "$(TOOLS)" "THREADS=$(THREADS)"

$(TOP_DIR)/03_pdn.odb: $(TOP_DIR)/stamps/pdn.sha
	@$(RUN) pdn $(TOP_DIR) $@ -- \
	  env $(STAGE_ENV) $(TOP_ENGINE) LEVEL_DIR=$(TOP_DIR) $(OPENROAD) flow/top_pdn.tcl

$(TOP_DIR)/stamps/place.sha: $(TOP_DIR)/03_pdn.odb FORCE
	@$(STAMP) $@ $(TOP_COMMON) flow/top_place.tcl flow/top_procs.tcl flow/reset_tree.tcl flow/fanout_tree.tcl $(TOP_DIR)/03_pdn.odb $(ENGINE_VIEWS) $(TOP_SDC_FILES) \
	  -- "$(TOOLS)" "THREADS=$(THREADS)"

$(TOP_DIR)/04_place.odb: $(TOP_DIR)/stamps/place.sha
	@$(RUN) place $(TOP_DIR) $@ $(TOP_DIR)/04_place.def $(TOP_DIR)/reports/place_timing.rpt -- \
	  env $(STAGE_ENV) $(TOP_ENGINE) LEVEL_DIR=$(TOP_DIR) SDC=$(TOP_SDC) $(OPENROAD) flow/top_place.tcl

$(TOP_DIR)/stamps/image.sha: $(TOP_DIR)/04_place.odb FORCE
	@$(STAMP) $@ flow/layout_image.py $(TOP_DIR)/04_place.def $(TECH_DIR)/views.tcl $(ENGINE_DIR)/yvec_engine.lef

$(TOP_DIR)/place.png: $(TOP_DIR)/stamps/image.sha
	@$(RUN) image $(TOP_DIR) $@ -- \
	  $(PYTHON_EXE) flow/layout_image.py $(TECH_DIR)/views.tcl $(TOP_DIR)/04_place.def $@ $(ENGINE_DIR)/yvec_engine.lef

top_synth: $(TOP_DIR)/synth.v
top_floorplan: $(TOP_DIR)/02_floorplan.odb
top_pdn: $(TOP_DIR)/03_pdn.odb
top_place: $(TOP_DIR)/04_place.odb
top_image: $(TOP_DIR)/place.png
top: top_place top_image

# CI
# The engine from synthesis through placement. Each stage fails on its own checks: an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro or an open supply.
ci-flow: engine_place
	@cat $(ENGINE_DIR)/reports/*.usage.txt
	@head -3 $(ENGINE_DIR)/reports/place_timing.rpt

# BACK END (scan, clock tree, routing, GDS, views), one file per level

-include flow/engine_backend.mk
-include flow/top_backend.mk
-include scripts/checks.mk
-include flow/handoff.mk

# FLOORPLAN AND SCAN TARGETS

check-floorplan-engine: $(ENGINE_DIR)/04_place.odb
	PLACED_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top: $(TOP_DIR)/04_place.odb
	PLACED_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

# The engines' SRAM pins and reset pins must be reached from rst_core_n only through registers.
reset-paths: $(ENGINE_DIR)/synth.v $(TOP_DIR)/synth.v $(ENGINE_DIR)/yvec_engine_slow.lib
	LEVEL=yvec_engine NETLIST=$(ENGINE_DIR)/synth.v sta -no_init -no_splash -exit scripts/reset_paths.tcl
	LEVEL=yvec_top NETLIST=$(TOP_DIR)/synth.v ENGINE_LIB=$(ENGINE_DIR)/yvec_engine_slow.lib \
	  sta -no_init -no_splash -exit scripts/reset_paths.tcl

# Both levels from a clean checkout to GDS, their sign-off and the project's own checks.
# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv.
signoff:
	THREADS=$(THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" scripts/signoff_all.sh

# The test command: function checks, the engine through placement, early sign-off and floorplan targets.
ci:
	THREADS=$(THREADS) scripts/ci.sh

clean_flow:
	rm -rf $(TECH_DIR) $(BUILD)/yvec_engine $(TOP_DIR)
