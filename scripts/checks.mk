# PROJECT CHECKS
# These targets read what the flow has built and fail when an input is missing, so they build
# nothing of the levels themselves. Paths can be overridden from the command line (NETLIST,
# LISTING, ENGINE_NETLIST, TOP_SPEF, ENGINE_SPEF and so on, as each script reads them).

CHECKS_DIR := $(BUILD)/checks
CELL_MODELS := $(CHECKS_DIR)/cells/sg13g2_stdcell.v
CHECK_THREADS ?= 2

# The checks read the built levels. Another build can be named, e.g. ENGINE_RELEASE_DIR=other/yvec_engine.
ENGINE_RELEASE_DIR ?= $(ENGINE_DIR)
TOP_RELEASE_DIR ?= $(TOP_DIR)
level_dir = $(if $(filter yvec_engine,$(1)),$(ENGINE_RELEASE_DIR),$(if $(filter yvec_top,$(1)),$(TOP_RELEASE_DIR),$(error LEVEL must be yvec_engine or yvec_top)))
RELEASE_PATHS = NETLIST=$(call level_dir,$(LEVEL))/final.v LISTING=$(call level_dir,$(LEVEL))/reports/scan_chains.txt \
  ENGINE_NETLIST=$(ENGINE_RELEASE_DIR)/final.v ENGINE_LISTING=$(ENGINE_RELEASE_DIR)/reports/scan_chains.txt

.PHONY: scan-flush reset-xcheck flat-timing correlation sram-access antenna-strict checks

# Yosys leaves out the clock gates and writes the latches as combinational processes, so both
# come from scripts/cell_models.v instead.
$(CELL_MODELS): $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; delete sg13g2_dlh* sg13g2_dll*; write_verilog -noattr $@"

scan-flush: $(CELL_MODELS)
	@$(RELEASE_PATHS) BUILD=$(BUILD) THREADS=$(CHECK_THREADS) CELL_MODELS=$(CELL_MODELS) python3 scripts/scan_flush.py $(LEVEL)

reset-xcheck: $(CELL_MODELS)
	@ENGINE_NETLIST=$(ENGINE_RELEASE_DIR)/final.v NETLIST=$(TOP_RELEASE_DIR)/final.v \
	  BUILD=$(BUILD) LEVEL=$(or $(LEVEL),rtl) CELL_MODELS=$(CELL_MODELS) scripts/reset_xcheck.sh

flat-timing:
	@TOP_NETLIST=$(TOP_RELEASE_DIR)/final.v ENGINE_NETLIST=$(ENGINE_RELEASE_DIR)/final.v \
	  TOP_SPEF=$(TOP_RELEASE_DIR)/final_CORNER.spef ENGINE_SPEF=$(ENGINE_RELEASE_DIR)/final_CORNER.spef \
	  BUILD=$(BUILD) scripts/flat_timing.sh

correlation:
	@FINAL_ODB=$(call level_dir,$(LEVEL))/final.odb NOMINAL_SPEF=$(call level_dir,$(LEVEL))/final_typ.spef \
	  SLOW_SPEF=$(call level_dir,$(LEVEL))/final_slow.spef BUILD=$(BUILD) python3 scripts/correlation.py $(LEVEL)

# For the run record: the slack difference at the check's 200 endpoints split by net and grouped
# by cause, both sides timed in the global-route stage's scenes and constraints.
.PHONY: correlation-split
correlation-split:
	@BUILD=$(BUILD) GLOBAL_ODB=$(call level_dir,$(LEVEL))/07_grt.odb FINAL_ODB=$(call level_dir,$(LEVEL))/final.odb \
	  python3 scripts/correlation_split.py $(LEVEL)

# Each of the check's new items on a bad input: the top's TopMetal1 resistors scaled by a known
# factor in a copy of the extracted parasitics, and one endpoint's global-route slack raised
# past the stage's margin. Each probe passes only if the check reads the error and fails.
.PHONY: rc-probe margin-probe
rc-probe:
	@FINAL_ODB=$(TOP_RELEASE_DIR)/final.odb NOMINAL_SPEF=$(TOP_RELEASE_DIR)/final_typ.spef \
	  SLOW_SPEF=$(TOP_RELEASE_DIR)/final_slow.spef BUILD=$(BUILD) WORK=$(CHECKS_DIR)/rc-probe \
	  python3 scripts/rc_probe.py yvec_top

margin-probe:
	@FINAL_ODB=$(call level_dir,$(LEVEL))/final.odb NOMINAL_SPEF=$(call level_dir,$(LEVEL))/final_typ.spef \
	  SLOW_SPEF=$(call level_dir,$(LEVEL))/final_slow.spef GLOBAL_SLACK=$(call level_dir,$(LEVEL))/reports/grt_slack.txt \
	  EXTRACTED_SLACK=$(CHECKS_DIR)/correlation-$(LEVEL)/slack_extracted.txt BUILD=$(BUILD) \
	  WORK=$(CHECKS_DIR)/margin-probe-$(LEVEL) python3 scripts/margin_probe.py $(LEVEL)

# The worst setup paths at the slow corner and hold paths at the fast one, in func mode and
# timed as sign-off times them, for a run record.
.PHONY: path-excerpts
path-excerpts:
	@BUILD=$(BUILD) WORK=$(CHECKS_DIR)/path-excerpts-$(LEVEL) scripts/path_excerpts.sh $(LEVEL)

# The SRAM pins of one engine, on the RTL with the kit's SRAM model: every access is an issue
# read or belongs to a tap command, and each RAM is read 32 times a vector.
SRAM_MODELS := $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

sram-access:
	@rm -rf $(CHECKS_DIR)/sram-access
	@mkdir -p $(CHECKS_DIR)/sram-access
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --Mdir $(CHECKS_DIR)/sram-access/obj --top-module yvec_sram_tb -j 4 $(SRAM_MODELS) scripts/cell_models.v \
	  $(ENGINE_FILES) tb/yvec_sram_tb.sv > $(CHECKS_DIR)/sram-access/build.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/sram-access/build.log; echo "sram-access: FAIL (no build)"; exit 1; }
	@$(CHECKS_DIR)/sram-access/obj/Vyvec_sram_tb > $(CHECKS_DIR)/sram-access/run.log 2>&1; \
	grep -E '^(SUMMARY|BENCH|ERROR)' $(CHECKS_DIR)/sram-access/run.log | head -20; \
	if grep -q '^BENCH PASS' $(CHECKS_DIR)/sram-access/run.log; then echo "sram-access: PASS"; \
	else echo "sram-access: FAIL"; exit 1; fi

# The switch order of one engine at its own ports, on the RTL with the kit's SRAM model: a
# switch that repeats or replaces a pending one goes live at the symbol start that the replaced
# one would have switched, and a single switch never reaches a vector accepted before it.
# ENGINE_ORDER_TAP_PORT names another tap port file to build in place of the design's own.
ENGINE_ORDER_TAP_PORT ?= rtl/engine/yvec_tap_port.sv
ENGINE_ORDER_FILES = $(foreach file,$(ENGINE_FILES),$(if $(filter %/yvec_tap_port.sv,$(file)),$(ENGINE_ORDER_TAP_PORT),$(file)))

.PHONY: engine-order
engine-order:
	@rm -rf $(CHECKS_DIR)/engine-order
	@mkdir -p $(CHECKS_DIR)/engine-order
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --Mdir $(CHECKS_DIR)/engine-order/obj --top-module yvec_engine_tb -j 4 $(SRAM_MODELS) scripts/cell_models.v \
	  $(ENGINE_ORDER_FILES) tb/yvec_engine_tb.sv > $(CHECKS_DIR)/engine-order/build.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/engine-order/build.log; echo "engine-order: FAIL (no build)"; exit 1; }
	@$(CHECKS_DIR)/engine-order/obj/Vyvec_engine_tb > $(CHECKS_DIR)/engine-order/run.log 2>&1; \
	status=$$?; \
	grep -E '^ERROR' $(CHECKS_DIR)/engine-order/run.log | head -12; \
	grep -E '^(CASE|BENCH)' $(CHECKS_DIR)/engine-order/run.log; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(CHECKS_DIR)/engine-order/run.log; then echo "engine-order: PASS"; \
	else echo "engine-order: FAIL"; exit 1; fi

# The testbench's saturate test on the release 1.2 RTL, which rounds ties up. Its accumulator is
# kept under tests/release_1_2 and takes the place of the design's own.
RELEASE_1_2_TOP_FILES = $(foreach file,$(TOP_FILES),$(if $(filter %/yvec_accumulate.sv,$(file)),tests/release_1_2/yvec_accumulate.sv,$(file)))

# It must fail there: the target passes only on BENCH FAIL and prints the first misses.
.PHONY: bench-on-base
bench-on-base:
	@rm -rf $(CHECKS_DIR)/bench-on-base
	@mkdir -p $(CHECKS_DIR)/bench-on-base
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --Mdir $(CHECKS_DIR)/bench-on-base/obj --top-module yvec_tb -j 4 $(SRAM_MODELS) scripts/cell_models.v \
	  $(RELEASE_1_2_TOP_FILES) tb/yvec_tb_pkg.sv tb/yvec_tb.sv > $(CHECKS_DIR)/bench-on-base/build.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/bench-on-base/build.log; echo "bench-on-base: FAIL (no build)"; exit 1; }
	@$(CHECKS_DIR)/bench-on-base/obj/Vyvec_tb +test=saturate +period_ns=7.5 > $(CHECKS_DIR)/bench-on-base/run.log 2>&1; \
	grep -m 3 '^ERROR' $(CHECKS_DIR)/bench-on-base/run.log; grep -E '^BENCH' $(CHECKS_DIR)/bench-on-base/run.log | tail -1; \
	if grep -q '^BENCH FAIL' $(CHECKS_DIR)/bench-on-base/run.log; then echo "bench-on-base: PASS (the bench fails on the release 1.2 RTL)"; \
	else echo "bench-on-base: FAIL (the bench does not fail on the release 1.2 RTL)"; exit 1; fi

# The kit's antenna deck with a diode counted only where its own net has one, on a level's GDS.
antenna-strict:
	@GDS=$(call level_dir,$(LEVEL))/final.gds WORK=$(CHECKS_DIR)/antenna-$(LEVEL) scripts/antenna_strict.sh $(LEVEL)

# The top's routing checked against the engine's LEF view as written and against a copy whose
# input pins have lost their diffusion. Only the second may show antenna nets.
.PHONY: antenna-view-probe
antenna-view-probe:
	@BUILD=$(BUILD) TECH_DIR=$(TECH_DIR) THREADS=$(CHECK_THREADS) WORK=$(CHECKS_DIR)/antenna-view \
	  ENGINE_LEF=$(ENGINE_RELEASE_DIR)/yvec_engine.lef TOP_DEF=$(TOP_RELEASE_DIR)/final.def scripts/antenna_view_probe.sh

# The spare groups of a level's final database against the plan (the floorplan check, which
# skips only the utilization target on a routed database). ECO_SPARES names a file that lists
# the spares that a metal-only change uses; with none, every spare must be tied and open.
.PHONY: check-spares
check-spares:
	@$(if $(ECO_SPARES),ECO_SPARES=$(ECO_SPARES)) FINAL_ODB=$(call level_dir,$(LEVEL))/final.odb $(OPENROAD) scripts/check_floorplan.tcl

# For the run record: placed cells of a level's final database by kind, in count and area.
.PHONY: cell-counts
cell-counts:
	@TECH_DIR=$(TECH_DIR) ODB=$(call level_dir,$(LEVEL))/final.odb $(OPENROAD) scripts/cell_counts.tcl | sed -n '/^kind /,$$p'

# For the run record: the spare tie nets of a level whose extracted resistor network joins
# every load to its tie, in each SPEF corner. Sign-off's parasitics item judges annotation.
.PHONY: spare-ties
spare-ties:
	@BUILD=$(BUILD) LEVEL_DIR=$(call level_dir,$(LEVEL)) python3 scripts/spare_tie_spef.py $(LEVEL)

# The spread of clock arrivals over the top's own clk_core registers at the slow corner, against
# the target that the specification derives under Clocks and resets.
.PHONY: clock-skew
clock-skew:
	@mkdir -p $(CHECKS_DIR)
	@TECH_DIR=$(TECH_DIR) ODB=$(TOP_RELEASE_DIR)/final.odb PARASITICS=$(TOP_RELEASE_DIR)/final_slow.spef \
	  ENGINE_LIB=$(ENGINE_RELEASE_DIR)/yvec_engine_slow.lib SDC=constraints/yvec_top_func.sdc SKEW_TARGET_NS=0.35 \
	  OUT=$(CHECKS_DIR)/clock_skew.txt openroad -no_init -no_splash -exit -threads 1 scripts/clock_skew.tcl

# Each input pin's diode must join the pin at or below the pin's lowest layer, or the level's
# LEF must state the diffusion from the layer where it joins.
.PHONY: pin-diode-layers
pin-diode-layers:
	@ODB=$(call level_dir,$(LEVEL))/final.odb LEF=$(call level_dir,$(LEVEL))/$(LEVEL).lef \
	  openroad -no_init -no_splash -exit -threads 1 scripts/pin_diode_layers.tcl

# Every check on both levels, in turn, with a count at the end.
ENGINE_CHECK_GOALS := "sram-access" "engine-order" "bench-on-base" "scan-flush LEVEL=yvec_engine" "reset-xcheck LEVEL=rtl" \
  "reset-xcheck LEVEL=yvec_engine" "correlation LEVEL=yvec_engine" "margin-probe LEVEL=yvec_engine" \
  "antenna-strict LEVEL=yvec_engine" \
  "check-spares LEVEL=yvec_engine" "pin-diode-layers LEVEL=yvec_engine"
TOP_CHECK_GOALS := "scan-flush LEVEL=yvec_top" "reset-xcheck LEVEL=yvec_top" "flat-timing" \
  "correlation LEVEL=yvec_top" "margin-probe LEVEL=yvec_top" "rc-probe" "antenna-strict LEVEL=yvec_top" "antenna-view-probe" \
  "check-spares LEVEL=yvec_top" "clock-skew" "pin-diode-layers LEVEL=yvec_top"
CHECK_GOALS := $(ENGINE_CHECK_GOALS) $(TOP_CHECK_GOALS)

# The engine's checks need only the engine, so the sign-off script runs them while the top builds.
.PHONY: checks-engine checks-top
checks-engine: GOALS = $(ENGINE_CHECK_GOALS)
checks-top: GOALS = $(TOP_CHECK_GOALS)
checks: GOALS = $(CHECK_GOALS)

checks checks-engine checks-top: $(CELL_MODELS)
	@passed=0; failed=0; \
	for goal in $(GOALS); do \
	  if $(MAKE) --no-print-directory $$goal; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
