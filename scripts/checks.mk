# PROJECT CHECKS
# These targets read what the flow has built and fail when an input is missing, so they build
# nothing of the levels themselves. Paths can be overridden from the command line (NETLIST,
# LISTING, ENGINE_NETLIST, TOP_SPEF, ENGINE_SPEF and so on, as each script reads them).

CHECKS_DIR := $(BUILD)/checks
CELL_MODELS := $(CHECKS_DIR)/cells/sg13g2_stdcell.v
CHECK_THREADS ?= 2

.PHONY: scan-flush reset-xcheck flat-timing correlation checks

# Yosys leaves out the clock gates and writes the latches as combinational processes, so both
# come from scripts/cell_models.v instead.
$(CELL_MODELS): $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; delete sg13g2_dlh* sg13g2_dll*; write_verilog -noattr $@"

scan-flush: $(CELL_MODELS)
	@BUILD=$(BUILD) THREADS=$(CHECK_THREADS) CELL_MODELS=$(CELL_MODELS) python3 scripts/scan_flush.py $(LEVEL)

reset-xcheck: $(CELL_MODELS)
	@BUILD=$(BUILD) LEVEL=$(or $(LEVEL),rtl) CELL_MODELS=$(CELL_MODELS) scripts/reset_xcheck.sh

flat-timing:
	@BUILD=$(BUILD) scripts/flat_timing.sh

correlation:
	@BUILD=$(BUILD) python3 scripts/correlation.py $(LEVEL)

# Every check on both levels, in turn, with a count at the end.
CHECK_GOALS := "scan-flush LEVEL=yvec_engine" "scan-flush LEVEL=yvec_top" "reset-xcheck LEVEL=rtl" \
  "reset-xcheck LEVEL=yvec_engine" "reset-xcheck LEVEL=yvec_top" "flat-timing" \
  "correlation LEVEL=yvec_engine" "correlation LEVEL=yvec_top"

checks: $(CELL_MODELS)
	@passed=0; failed=0; \
	for goal in $(CHECK_GOALS); do \
	  if $(MAKE) --no-print-directory $$goal; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
