# PROJECT CHECKS
# The checks that the sign-off command does not make. Each target runs
# alone and fails when its check fails or cannot run. Inputs default to the
# newest layout of the flow and may be given on the command line.
.PHONY: check-scan check-xprop check-layout

CHECKS = $(BUILD)/checks
CHECK_TIMEOUT = timeout 1800

# SCAN SHIFT
# The routed netlist once it exists, else the placed layout. Cells are
# simulated from Liberty without delays, the macros by their models.
SCAN_LAYOUT ?= $(or $(wildcard $(BUILD)/final/crs.v),$(BUILD)/place/crs.def)
SCAN_RECORD ?= $(wildcard $(BUILD)/scan_stitch/chains.txt)
SCAN = $(CHECKS)/scan
SCAN_MODELS = $(wildcard tb/models/fakeram*.sv)
VERILATOR_FLAGS = --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	--x-initial unique --x-assign unique

check-scan:
	@rm -rf $(SCAN)
	@mkdir -p $(SCAN)
	@echo "scan shift of $(SCAN_LAYOUT), logs in $(SCAN)"
	@FLOW_HOME=$(FLOW_HOME) SCAN_LAYOUT=$(SCAN_LAYOUT) SCAN_OUT=$(SCAN) SCAN_RECORD='$(SCAN_RECORD)' \
	  $(CHECK_TIMEOUT) openroad -no_init -exit scripts/scan_chains.tcl > $(SCAN)/chains.log 2>&1; \
	  traced=$$?; \
	  grep -E '^scan (chain|flops)' $(SCAN)/chains.log | grep -E 'FAIL|chains:' ; \
	  if [ ! -s $(SCAN)/crs.v ]; then tail -5 $(SCAN)/chains.log; echo "SCAN FAIL: no netlist to simulate"; exit 1; fi; \
	  CELL_LIBS='$(CELL_LIBS)' MODELS_OUT=$(SCAN)/cells.v $(CHECK_TIMEOUT) yosys -q -c scripts/scan_models.tcl \
	    > $(SCAN)/models.log 2>&1 || { tail -5 $(SCAN)/models.log; echo "SCAN FAIL: cell models"; exit 1; }; \
	  $(CHECK_TIMEOUT) verilator $(VERILATOR_FLAGS) --top-module scan_shift_tb --Mdir $(SCAN)/obj -o scan_shift \
	    $(SCAN)/cells.v $(SCAN_MODELS) $(SCAN)/crs.v tb/scan_shift_tb.sv > $(SCAN)/verilate.log 2>&1 \
	    || { grep -m5 '%Error' $(SCAN)/verilate.log; echo "SCAN FAIL: the bench does not build"; exit 1; }; \
	  $(CHECK_TIMEOUT) $(SCAN)/obj/scan_shift +chains=$(SCAN)/chains.txt +verilator+rand+reset+2 +verilator+seed+7 \
	    > $(SCAN)/shift.log 2>&1; \
	  shifted=$$?; \
	  grep -E '^SCAN' $(SCAN)/shift.log; \
	  if [ $$traced -ne 0 ] || [ $$shifted -ne 0 ] || ! grep -q '^SCAN PASS' $(SCAN)/shift.log; then \
	    echo "check-scan: FAIL"; exit 1; fi
	@echo "check-scan: PASS"

# FOUR-STATE SIMULATION
# The RTL from reset with simple traffic; no control output may be unknown
# after reset ends.
XPROP_RTL ?= $(RTL_FILES)
XPROP = $(CHECKS)/xprop

check-xprop:
	@rm -rf $(XPROP)
	@mkdir -p $(XPROP)
	@printf '%s\n' $(XPROP_RTL) $(wildcard tb/models/*.sv) tb/xprop_tb.sv > $(XPROP)/files.f
	@$(CHECK_TIMEOUT) $(call four_state_sim,$(XPROP)/files.f,xprop_tb,$(XPROP)/xprop.log); \
	  simulated=$$?; \
	  grep -E '^XPROP|ERROR|FATAL|[Ee]rror' $(XPROP)/xprop.log | head -12; \
	  if [ $$simulated -ne 0 ] || ! grep -q '^XPROP PASS' $(XPROP)/xprop.log; then \
	    echo "check-xprop: FAIL"; exit 1; fi
	@echo "check-xprop: PASS"

# LAYOUT FIGURES
# Utilization and the SLVT share of the placed and the final layout, then
# the clock figures of the final layout at each corner and mode, one
# session each, three at a time. Parasitics come from the flow's SPEF, else
# from an extraction of the routed layout, else from placement.
LAYOUT_PLACED ?= $(BUILD)/place/crs.def
LAYOUT_FINAL ?= $(BUILD)/final/crs.def
LAYOUT_FINAL_SPEF ?= $(wildcard $(BUILD)/final/crs.spef)
LAYOUT_SDC ?= constraints/crs_%.sdc
LAYOUT = $(CHECKS)/layout
CLOCK_CORNERS = SS TT FF
CLOCK_MODES = func shift

# $(call clock_session,CORNER,MODE,SPEF)
clock_session = FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(LAYOUT_FINAL) LAYOUT_SPEF=$(3) \
	CLOCK_CORNER=$(1) CLOCK_MODE=$(2) CLOCK_SDC=$(subst %,$(2),$(LAYOUT_SDC)) CORNER_LIBS='$(call cell_libs,$(1))' \
	$(CHECK_TIMEOUT) openroad -no_init -exit scripts/clock_tree.tcl > $(LAYOUT)/clock_$(1)_$(2).log 2>&1 \
	|| echo $(1)_$(2) >> $(LAYOUT)/failed

check-layout:
	@rm -rf $(LAYOUT)
	@mkdir -p $(LAYOUT)
	@for stage in place final; do \
	  def=$(LAYOUT_PLACED); [ $$stage = final ] && def=$(LAYOUT_FINAL); \
	  FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$$def LAYOUT_STAGE=$$stage $(CHECK_TIMEOUT) \
	    openroad -no_init -exit scripts/layout_area.tcl > $(LAYOUT)/area_$$stage.log 2>&1 \
	    || echo area_$$stage >> $(LAYOUT)/failed; \
	  grep -E '^(utilization|slvt_share) ' $(LAYOUT)/area_$$stage.log \
	    || { tail -3 $(LAYOUT)/area_$$stage.log; echo "layout figures FAIL ($$stage): no figure"; echo area_$$stage >> $(LAYOUT)/failed; }; \
	done
	@if [ ! -f $(LAYOUT_FINAL) ]; then \
	  echo "clock figures FAIL: no final layout $(LAYOUT_FINAL)"; echo clocks >> $(LAYOUT)/failed; \
	else \
	  spef='$(LAYOUT_FINAL_SPEF)'; \
	  if [ -z "$$spef" ]; then \
	    FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(LAYOUT_FINAL) LAYOUT_SPEF=$(LAYOUT)/final.spef $(CHECK_TIMEOUT) \
	      openroad -no_init -exit scripts/layout_parasitics.tcl > $(LAYOUT)/parasitics.log 2>&1 \
	      || { echo parasitics >> $(LAYOUT)/failed; echo "clock figures FAIL: extraction, see $(LAYOUT)/parasitics.log"; }; \
	    [ -s $(LAYOUT)/final.spef ] && spef=$(LAYOUT)/final.spef; \
	  fi; \
	  $(foreach mode,$(CLOCK_MODES),\
	    $(foreach corner,$(CLOCK_CORNERS),{ $(call clock_session,$(corner),$(mode),$$spef); } &) wait;) \
	  for log in $(LAYOUT)/clock_*.log; do \
	    grep -E '^(clock_tree_slew|clock_insertion|clock figures)|^  over' $$log \
	      || { tail -3 $$log; echo "clock figures FAIL: no figure in $$log"; echo $$log >> $(LAYOUT)/failed; }; \
	  done; \
	fi
	@if [ -s $(LAYOUT)/failed ]; then echo "check-layout: FAIL ($$(tr '\n' ' ' < $(LAYOUT)/failed))"; exit 1; fi
	@echo "check-layout: PASS"
