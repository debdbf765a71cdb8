# PROJECT CHECKS
# The checks that the sign-off command does not make. Each target runs
# alone and fails when its check fails or cannot run. Inputs default to the
# newest layout of the flow and may be given on the command line.
.PHONY: check-scan check-xprop check-layout check-flat-timing check-floorplan check-floorplan-bank check-floorplan-top check-top-ir

CHECKS = $(BUILD)/checks
CHECK_TIMEOUT = timeout 1800

# SCAN SHIFT
# Every chain of both levels from the top's scan ports: the bank's chains
# are traced in the bank's layout and the top's in the top's, then the top's
# netlist, with the bank's netlist in each of its eight places, shifts a
# pattern through every port. Each level's layout is its routed netlist once
# it exists, else its placed layout. Cells are simulated from Liberty
# without delays, the macros by their models.
BANK_BUILD ?= build/crs_bank
SCAN_BANK_LAYOUT ?= $(or $(wildcard $(BANK_BUILD)/final/crs_bank.v),$(BANK_BUILD)/place/crs_bank.def)
SCAN_TOP_LAYOUT ?= $(or $(wildcard $(BUILD)/final/crs.v),$(BUILD)/place/crs.def)
SCAN_BANK_RECORD ?= $(wildcard $(BANK_BUILD)/scan_stitch/chains.txt)
SCAN_TOP_RECORD ?= $(wildcard $(BUILD)/scan_stitch/chains.txt)
SCAN = $(CHECKS)/scan
SCAN_MODELS = $(wildcard tb/models/fakeram*.sv)
VERILATOR_FLAGS = --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	--x-initial unique --x-assign unique

# $(call scan_trace,LEVEL,LAYOUT,RECORD,MORE): one level's chains
scan_trace = FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(1) SCAN_LAYOUT=$(2) SCAN_OUT=$(SCAN) SCAN_RECORD='$(3)' $(4) \
	$(CHECK_TIMEOUT) openroad -no_init -exit scripts/scan_chains.tcl > $(SCAN)/chains_$(1).log 2>&1

check-scan:
	@rm -rf $(SCAN)
	@mkdir -p $(SCAN)
	@echo "scan shift of $(SCAN_TOP_LAYOUT) with $(SCAN_BANK_LAYOUT), logs in $(SCAN)"
	@$(call scan_trace,bank,$(SCAN_BANK_LAYOUT),$(SCAN_BANK_RECORD)); \
	  traced=$$?; \
	  $(call scan_trace,top,$(SCAN_TOP_LAYOUT),$(SCAN_TOP_RECORD),SCAN_BANK_TABLE=$(SCAN)/crs_bank.chains) || traced=1; \
	  grep -hE '^scan (chain|flops)' $(SCAN)/chains_bank.log $(SCAN)/chains_top.log | grep -E 'FAIL|chains' ; \
	  for netlist in crs_bank crs; do \
	    if [ ! -s $(SCAN)/$$netlist.v ] || [ ! -s $(SCAN)/$$netlist.chains ]; then \
	      tail -5 $(SCAN)/chains_*.log; echo "SCAN FAIL: no netlist or table of $$netlist to simulate"; exit 1; fi; \
	  done; \
	  CELL_LIBS='$(CELL_LIBS)' MODELS_OUT=$(SCAN)/cells.v $(CHECK_TIMEOUT) yosys -q -c scripts/scan_models.tcl \
	    > $(SCAN)/models.log 2>&1 || { tail -5 $(SCAN)/models.log; echo "SCAN FAIL: cell models"; exit 1; }; \
	  $(CHECK_TIMEOUT) verilator $(VERILATOR_FLAGS) --top-module scan_shift_tb -GCHAINS=$$(wc -l < $(SCAN)/crs.chains) \
	    --Mdir $(SCAN)/obj -o scan_shift \
	    $(SCAN)/cells.v $(SCAN_MODELS) $(SCAN)/crs_bank.v $(SCAN)/crs.v tb/scan_shift_tb.sv > $(SCAN)/verilate.log 2>&1 \
	    || { grep -m5 '%Error' $(SCAN)/verilate.log; echo "SCAN FAIL: the bench does not build"; exit 1; }; \
	  $(CHECK_TIMEOUT) $(SCAN)/obj/scan_shift +chains=$(SCAN)/crs.chains +verilator+rand+reset+2 +verilator+seed+7 \
	    > $(SCAN)/shift.log 2>&1; \
	  shifted=$$?; \
	  grep -E '^SCAN' $(SCAN)/shift.log; \
	  if [ $$traced -ne 0 ] || [ $$shifted -ne 0 ] || ! grep -q '^SCAN PASS' $(SCAN)/shift.log; then \
	    echo "check-scan: FAIL"; exit 1; fi
	@echo "check-scan: PASS"

# FLOORPLAN AND SCAN TARGETS
# Each level's placed layout and the flow's settings against the plan's
# targets. The bank goes first, since the top's utilization counts the
# whole block, with the bank's cells, RAMs and halos once a copy.
FLOORPLAN_BANK_DEF ?= $(BANK_BUILD)/place/crs_bank.def
FLOORPLAN_BANK_LEF ?= $(BANK_BUILD)/views/crs_bank.lef
FLOORPLAN_TOP_DEF ?= $(BUILD)/place/crs.def
FLOORPLAN = $(CHECKS)/floorplan

# $(call floorplan_check,LEVEL,DEF,MORE)
floorplan_check = FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(1) LAYOUT_DEF=$(2) $(3) \
	$(CHECK_TIMEOUT) openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOORPLAN)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|PENDING|outline|utilization|RAMs|banks|cross|mirroring|check_floorplan)' $(FLOORPLAN)/$(1).log \
	  || tail -3 $(FLOORPLAN)/$(1).log; \
	[ $$status -eq 0 ] || { echo "check-floorplan ($(1)): FAIL"; exit 1; }

check-floorplan: check-floorplan-top

check-floorplan-bank:
	@mkdir -p $(FLOORPLAN)
	@rm -f $(FLOORPLAN)/bank.*
	@echo "floorplan and scan targets of $(FLOORPLAN_BANK_DEF)"
	@$(call floorplan_check,bank,$(FLOORPLAN_BANK_DEF),LEVEL_FIGURES=$(FLOORPLAN)/bank.figures)

# The bank's figures are written even where its own targets fail.
check-floorplan-top:
	@$(MAKE) --no-print-directory check-floorplan-bank || bank_failed=1; \
	echo "floorplan and scan targets of $(FLOORPLAN_TOP_DEF)"; \
	$(call floorplan_check,top,$(FLOORPLAN_TOP_DEF),BANK_FIGURES=$(FLOORPLAN)/bank.figures BLOCK_LEFS=$(FLOORPLAN_BANK_LEF)); \
	[ -z "$$bank_failed" ] || { echo "check-floorplan: FAIL (bank)"; exit 1; }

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
# Utilization and the SLVT share of the placed and the final layout of
# each level, the bank first, whose figures the top's count once a copy;
# then the clock figures of each level's final layout at each corner and
# mode, one session each, three at a time. Parasitics come from the flow's
# SPEF, else from an extraction of the routed layout, else from placement.
LAYOUT_LEVELS = bank top
bank_LAYOUT_PLACED ?= $(BANK_BUILD)/place/crs_bank.def
bank_LAYOUT_FINAL ?= $(BANK_BUILD)/final/crs_bank.def
bank_LAYOUT_FINAL_SPEF ?= $(wildcard $(BANK_BUILD)/final/crs_bank.spef)
bank_LAYOUT_SDC ?= constraints/crs_bank_%.sdc
top_LAYOUT_PLACED = $(LAYOUT_PLACED)
top_LAYOUT_FINAL = $(LAYOUT_FINAL)
top_LAYOUT_FINAL_SPEF = $(LAYOUT_FINAL_SPEF)
top_LAYOUT_SDC = $(LAYOUT_SDC)
LAYOUT_PLACED ?= $(BUILD)/place/crs.def
LAYOUT_FINAL ?= $(BUILD)/final/crs.def
LAYOUT_FINAL_SPEF ?= $(wildcard $(BUILD)/final/crs.spef)
LAYOUT_SDC ?= constraints/crs_%.sdc
LAYOUT = $(CHECKS)/layout
CLOCK_CORNERS = SS TT FF
CLOCK_MODES = func shift

# $(call clock_session,LEVEL,CORNER,MODE,SPEF)
clock_session = FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(1) LAYOUT_DEF=$($(1)_LAYOUT_FINAL) LAYOUT_SPEF=$(4) \
	CLOCK_CORNER=$(2) CLOCK_MODE=$(3) CLOCK_SDC=$(subst %,$(3),$($(1)_LAYOUT_SDC)) CORNER_LIBS='$(call cell_libs,$(2))' \
	$(CHECK_TIMEOUT) openroad -no_init -exit scripts/clock_tree.tcl > $(LAYOUT)/clock_$(1)_$(2)_$(3).log 2>&1 \
	|| echo $(1)_$(2)_$(3) >> $(LAYOUT)/failed

# The figures of one level, check-layout-LEVEL
check-layout-%:
	@mkdir -p $(LAYOUT)
	@for stage in place final; do \
	  def=$($*_LAYOUT_PLACED); [ $$stage = final ] && def=$($*_LAYOUT_FINAL); \
	  FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$* LAYOUT_DEF=$$def LAYOUT_STAGE=$$stage \
	    LEVEL_FIGURES=$(LAYOUT)/bank_$$stage.figures BANK_FIGURES=$(LAYOUT)/bank_$$stage.figures $(CHECK_TIMEOUT) \
	    openroad -no_init -exit scripts/layout_area.tcl > $(LAYOUT)/area_$*_$$stage.log 2>&1 \
	    || echo area_$*_$$stage >> $(LAYOUT)/failed; \
	  grep -E '^(utilization|slvt_share) ' $(LAYOUT)/area_$*_$$stage.log \
	    || { tail -3 $(LAYOUT)/area_$*_$$stage.log; echo "layout figures FAIL ($*, $$stage): no figure"; echo area_$*_$$stage >> $(LAYOUT)/failed; }; \
	done
	@if [ ! -f $($*_LAYOUT_FINAL) ]; then \
	  echo "clock figures FAIL ($*): no final layout $($*_LAYOUT_FINAL)"; echo clocks_$* >> $(LAYOUT)/failed; \
	else \
	  spef='$($*_LAYOUT_FINAL_SPEF)'; \
	  if [ -z "$$spef" ]; then \
	    FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$* LAYOUT_DEF=$($*_LAYOUT_FINAL) LAYOUT_SPEF=$(LAYOUT)/final_$*.spef $(CHECK_TIMEOUT) \
	      openroad -no_init -exit scripts/layout_parasitics.tcl > $(LAYOUT)/parasitics_$*.log 2>&1 \
	      || { echo parasitics_$* >> $(LAYOUT)/failed; echo "clock figures FAIL ($*): extraction, see $(LAYOUT)/parasitics_$*.log"; }; \
	    [ -s $(LAYOUT)/final_$*.spef ] && spef=$(LAYOUT)/final_$*.spef; \
	  fi; \
	  $(foreach mode,$(CLOCK_MODES),\
	    $(foreach corner,$(CLOCK_CORNERS),{ $(call clock_session,$*,$(corner),$(mode),$$spef); } &) wait;) \
	  for log in $(LAYOUT)/clock_$*_*.log; do \
	    grep -E '^(clock_tree_slew|clock_insertion|clock figures)|^  over' $$log \
	      || { tail -3 $$log; echo "clock figures FAIL: no figure in $$log"; echo $$log >> $(LAYOUT)/failed; }; \
	  done; \
	fi

# The levels run in order, the bank first; a level's failures are recorded
# and the next still runs.
check-layout:
	@rm -rf $(LAYOUT)
	@$(foreach level,$(LAYOUT_LEVELS),$(MAKE) --no-print-directory check-layout-$(level);)
	@if [ -s $(LAYOUT)/failed ]; then echo "check-layout: FAIL ($$(tr '\n' ' ' < $(LAYOUT)/failed))"; exit 1; fi
	@echo "check-layout: PASS"

# FLAT TIMING
# The top and the eight banks as one design: both levels' final netlists,
# each with its own parasitics, the top's SDC of each mode, at the slow and
# the fast corner, one session each. The banks' own timing models are not
# read.
FLAT_TOP_NETLIST ?= build/crs/final/crs.v
FLAT_TOP_SPEF ?= build/crs/final/crs.spef
FLAT_BANK_NETLIST ?= build/crs_bank/final/crs_bank.v
FLAT_BANK_SPEF ?= build/crs_bank/final/crs_bank.spef
FLAT_SDC ?= constraints/crs_%.sdc
FLAT_CORNERS = SS FF
FLAT_MODES = func shift
FLAT = $(CHECKS)/flat_timing

# $(call flat_session,CORNER,MODE)
flat_session = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=$(subst %,$(2),$(FLAT_SDC)) \
	FLAT_LIBS='$(call cell_libs,$(1)) $(MACRO_LIBS)' \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) \
	$(CHECK_TIMEOUT) sta -no_init -exit scripts/flat_timing.tcl > $(FLAT)/$(1)_$(2).log 2>&1 \
	|| echo $(1)_$(2) >> $(FLAT)/failed

check-flat-timing:
	@rm -rf $(FLAT)
	@mkdir -p $(FLAT)
	@echo "flat timing of $(FLAT_TOP_NETLIST) with $(FLAT_BANK_NETLIST), logs in $(FLAT)"
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),{ $(call flat_session,$(corner),$(mode)); } &)) wait
	@for log in $(FLAT)/*.log; do \
	  grep -E '^flat |^  level ' $$log; \
	  grep -qE '^flat timing (PASS|FAIL) ' $$log \
	    || { tail -3 $$log; echo "flat timing FAIL: no verdict in $$log"; echo $$log >> $(FLAT)/failed; }; \
	done
	@if [ -s $(FLAT)/failed ]; then echo "check-flat-timing: FAIL ($$(sort -u $(FLAT)/failed | tr '\n' ' '))"; exit 1; fi
	@echo "check-flat-timing: PASS"

# TOP STATIC IR DROP
# A stricter reading beside the sign-off command's ir check at the top: the
# top's own analysis feeds points along the M9 pins, not whole pin shapes,
# and counts each bank at the plan's 25 mW, above its measured power.
TOP_IR_LIMIT = 1.0
TOP_IR_REPORT ?= $(BUILD)/final/reports/ir.rpt

check-top-ir: $(TOP_IR_REPORT)
	@cat $<
	@nets=$$(grep -c 'worst drop' $<); \
	  [ "$$nets" -eq 2 ] || { echo "check-top-ir: FAIL, $$nets nets reported, not 2"; exit 1; }; \
	  for drop in $$(sed -n 's/.*worst drop .* (\([0-9.]*\)% of .*/\1/p' $<); do \
	    awk -v drop=$$drop -v limit=$(TOP_IR_LIMIT) 'BEGIN { exit !(drop <= limit) }' \
	      || { echo "check-top-ir: FAIL, $$drop% over $(TOP_IR_LIMIT)%"; exit 1; }; \
	  done; \
	  [ "$$(sed -n 's/.*worst drop .* (\([0-9.]*\)% of .*/\1/p' $< | wc -l)" -eq 2 ] \
	    || { echo "check-top-ir: FAIL, unread drop"; exit 1; }
	@echo "check-top-ir: PASS"
