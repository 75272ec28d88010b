# HAND-OFF
# What the chip takes of each level. GDS, LEF, Liberty and SPEF are copied as the back end wrote
# them (each Liberty corner in an OpenROAD session of its own). The netlists and the SDC of each
# mode are written again from final.odb. To collect them without touching the stages, name the
# inputs with make's -o option.

.PHONY: handoff-check

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_OPENROAD = $(OPENROAD) -threads $(HANDOFF_THREADS)

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v _pg.v _slow.lib _typ.lib _fast.lib \
  _slow.spef _typ.spef _fast.spef _func.sdc _shift.sdc)

# Runs a Tcl script with the log beside the target and shows the log's end on failure.
handoff_run = $(2) > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

# VIEWS LIST
HANDOFF_LIST = cd $(@D) && { \
  printf '%-26s %12s  %s\n' file bytes contents; \
  for file in $(notdir $(filter $(@D)/%,$^)); do \
    stem=$${file%.*}; tag=$${stem\#\#*_}; \
    case $$file in \
      *.gds) what="layout, final.gds as streamed by KLayout";; \
      *.lef) what="abstract, write_abstract_lef of final.odb";; \
      *_pg.v) what="netlist with supply pins, write_verilog -include_pwr_gnd of final.odb, no fill cells";; \
      *.v) what="netlist, write_verilog of final.odb, no fill cells";; \
      *.lib) what="timing model at the $$tag corner, write_timing_model with final_$$tag.spef";; \
      *.spef) what="parasitics at the $$tag extraction corner, final_$$tag.spef";; \
      *.sdc) what="$$tag mode constraints as the sign-off reads them, write_sdc, mean clock arrivals at the end";; \
      *) what="";; \
    esac; \
    printf '%-26s %12s  %s\n' $$file $$(stat -c %s $$file) "$$what"; \
  done; } > $(@F)

# PER LEVEL
# Arguments: level, its build folder, the Liberty views of its macros with CORNER for the corner.
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).lef: $(2)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(2)/$(1)_%.lib
	@mkdir -p $$(@D)
	grep -q '^library ($(1)_$$*)' $$< || { echo "$$< is not the $$* view of $(1)" >&2; exit 1; }
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(2)/final_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(2)/final.odb flow/handoff_netlist.tcl
	@mkdir -p $$(@D)
	@$$(call handoff_run,$$(@D)/netlist.log,env ODB=$(2)/final.odb OUT_DIR=$$(@D) $$(HANDOFF_OPENROAD) flow/handoff_netlist.tcl)
	@echo "$$@ and $(1)_pg.v written"

$(HANDOFF_DIR)/$(1)/$(1)_pg.v: $(HANDOFF_DIR)/$(1)/$(1).v

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(2)/final.odb $(2)/final_slow.spef $(2)/final_typ.spef $(2)/final_fast.spef \
  $(subst CORNER,slow,$(3)) $(subst CORNER,typ,$(3)) $(subst CORNER,fast,$(3)) $(TECH_DIR)/views.tcl \
  signoff/$(1).toml $(wildcard signoff/$(1).limits.toml) $(wildcard constraints/$(1)_*.sdc) /opt/signoff/sdc.tcl \
  flow/handoff_sdc.tcl flow/handoff_config.py
	@mkdir -p $$(@D)
	@$$(call handoff_run,$$(@D)/sdc_$$*.log,env TECH_DIR=$(TECH_DIR) LEVEL_DIR=$(2) MODE=$$* MACRO_LIBS="$(3)" \
	  SIGNOFF_CONFIG=signoff/$(1).toml OUT=$$@ $$(HANDOFF_OPENROAD) flow/handoff_sdc.tcl)
	@echo "$$@ written"

$(HANDOFF_DIR)/$(1)/views.txt: $(call handoff_files,$(1))
	@$$(HANDOFF_LIST)
	@cat $$@
endef

$(eval $(call handoff_level,yvec_engine,$(ENGINE_DIR),))
$(eval $(call handoff_level,yvec_top,$(TOP_DIR),$(ENGINE_DIR)/yvec_engine_CORNER.lib))

handoff: $(HANDOFF_DIR)/yvec_engine/views.txt $(HANDOFF_DIR)/yvec_top/views.txt

# READ-BACK OF THE TOP
# The top's LEF and Liberty views are read as the chip reads them, with the port budgets of the
# sign-off configuration, and their port slack is held against the flat top timed as the
# sign-off command times it (its own SPEF, so the sign-off must have run) at every corner. The
# tolerance covers what a timing model of the block loses, which is explained in the notes.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/check
HANDOFF_TOLERANCE_NS ?= 0.100
TOP_SIGNOFF_DIR ?= $(BUILD)/signoff/yvec_top

handoff-check: $(call handoff_files,yvec_top) $(HANDOFF_DIR)/yvec_engine/yvec_engine.lef $(ENGINE_VIEWS) \
  scripts/read_top_views.tcl scripts/yvec_top_wrapper.v flow/handoff_flat.tcl flow/handoff_compare.py
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@rm -f $(HANDOFF_CHECK_DIR)/*.tsv
	@for pair in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	  corner=$${pair%%:*}; name=$${pair#*:}; \
	  $(call handoff_run,$(HANDOFF_CHECK_DIR)/model_$$corner.log,env CORNER=$$corner VIEWS_DIR=$(HANDOFF_DIR) \
	    OUT=$(HANDOFF_CHECK_DIR)/model_$$corner.tsv $(HANDOFF_OPENROAD) scripts/read_top_views.tcl); \
	  $(call handoff_run,$(HANDOFF_CHECK_DIR)/flat_$$corner.log,env TECH_DIR=$(TECH_DIR) LEVEL_DIR=$(TOP_DIR) \
	    CORNER=$$corner MODE=func SPEF=$(TOP_SIGNOFF_DIR)/parasitics/$$name.spef \
	    MACRO_LIBS=$(ENGINE_DIR)/yvec_engine_CORNER.lib SIGNOFF_CONFIG=signoff/yvec_top.toml \
	    SIGNOFF_CORNER=$$name SIGNOFF_ROLE=$$corner OUT=$(HANDOFF_CHECK_DIR)/flat_$$corner.tsv \
	    $(HANDOFF_OPENROAD) flow/handoff_flat.tcl); \
	done
	python3 flow/handoff_compare.py --work $(HANDOFF_CHECK_DIR) --report $(TOP_SIGNOFF_DIR)/report.json \
	  --tolerance $(HANDOFF_TOLERANCE_NS) | tee $(HANDOFF_CHECK_DIR)/compare.txt; exit $${PIPESTATUS[0]}
