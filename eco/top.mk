# TOP ECO REVISION
# crs_eco is the base top with cancel wins in its eight banks and the close
# cutoff in its register file and ingress. The RTL and bench changes are
# patches, applied in that order to a copy under build/eco/crs_eco, so that
# rtl/ and tb/ stay the base revision's. The layout is a script on the base
# top's routed database, with the banks on the crs_bank_eco views. The
# targets begin with eco-, since eco is the base flow's stage.
ECO_BUILD = build/crs_eco
ECO_BANK_BUILD = build/crs_bank_eco
ECO_BANK_VIEWS ?= $(ECO_BANK_BUILD)/views
ECO_BANK_GDS ?= $(ECO_BANK_BUILD)/final/crs_bank.gds
ECO_COPY = build/eco/crs_eco
ECO_START = $(BUILD)/final/crs.odb
ECO_SCAN_RECORD = $(BUILD)/scan_stitch/chains.txt
ECO_SCRIPT = flow/top/eco_close_cutoff.tcl

ECO_RTL_PATCHES = eco/cancel_wins/rtl.patch eco/close_cutoff/rtl.patch
ECO_BENCH_PATCHES = eco/cancel_wins/bench.patch eco/close_cutoff/bench.patch

# The patched sources: every file of rtl/ and any that a patch adds, the
# package first.
eco_patched_rtl := $(sort $(RTL_FILES) $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p' $(wildcard $(ECO_RTL_PATCHES))))
ECO_RTL_FILES := $(ECO_COPY)/rtl/crs_pkg.sv $(addprefix $(ECO_COPY)/,$(filter-out rtl/crs_pkg.sv,$(eco_patched_rtl)))

ECO_BLOCK_LIBS = $(foreach corner,SS TT FF,$(ECO_BANK_VIEWS)/crs_bank_$(corner).lib)
ECO_BLOCK_LEFS = $(ECO_BANK_VIEWS)/crs_bank.lef

.PHONY: eco-copy eco-bench-copy eco-synth eco-synth-equivalence eco-layout eco-gds eco-equivalence eco-check-scan eco-signoff

# PATCHED COPIES
# The RTL copy serves synthesis and equivalence; the bench copy (tb/ and
# model/) follows once both bench patches are there. A patch that does not
# apply fails the copy.
eco-copy: $(ECO_COPY)/rtl/patched
eco-bench-copy: $(ECO_COPY)/tb/patched

$(ECO_COPY)/rtl.sha: FORCE
	$(call stamp,$(ECO_RTL_PATCHES) $(RTL_FILES),)

$(ECO_COPY)/rtl/patched: $(ECO_COPY)/rtl.sha
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp rtl/*.sv $(@D)/
	@for patch in $(ECO_RTL_PATCHES); do \
	  patch -p1 -s -N -d $(ECO_COPY) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "patched RTL in $(@D): $(ECO_RTL_PATCHES)"

$(ECO_COPY)/bench.sha: FORCE
	$(call stamp,$(ECO_BENCH_PATCHES) $(wildcard tb/*.sv tb/models/*.sv model/*.sv),)

$(ECO_COPY)/tb/patched: $(ECO_COPY)/bench.sha
	@rm -rf $(ECO_COPY)/tb $(ECO_COPY)/model
	@mkdir -p $(ECO_COPY)
	@cp -r tb model $(ECO_COPY)/
	@for patch in $(ECO_BENCH_PATCHES); do \
	  patch -p1 -s -N -d $(ECO_COPY) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "patched bench in $(ECO_COPY): $(ECO_BENCH_PATCHES)"

# SYNTHESIS
# The patched top, with the bank a black box timed by its ECO views, as
# the base top is built. Its netlist is the reference of the ECO's logic.
eco-synth: $(ECO_BUILD)/synth/crs.v

$(ECO_BUILD)/synth/inputs.sha: $(ECO_COPY)/rtl/patched $(ECO_BLOCK_LIBS) FORCE
	$(call stamp,$(ECO_RTL_FILES) $(top_SDC_FILES) $(ECO_BLOCK_LIBS) tools/synth.tcl,$(top_PARAMETERS) $(top_BLACK_BOXES) $(SYNTH_SETTINGS))

$(ECO_BUILD)/synth/crs.v: private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_BUILD)/synth/crs.v: $(ECO_BUILD)/synth/inputs.sha
	@rm -rf $@ $(@D)/hints
	@echo "synthesis of the patched crs $(top_PARAMETERS), log in $(@D)/synth.log"
	@$(call synthesize,crs,$(top_PARAMETERS),$(call level_sdc,top,func),$(@D),$(top_BLACK_BOXES),$(filter %_SS.lib,$(ECO_BLOCK_LIBS))) \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@$(call synthesis_summary,$(@D)/synth.log)

# The synthesized netlist against the patched RTL, the bank boxed.
eco-synth-equivalence: $(ECO_BUILD)/equivalence/passed

$(ECO_BUILD)/equivalence/inputs.sha: $(ECO_BUILD)/synth/crs.v FORCE
	$(call stamp,$(ECO_RTL_FILES) $(ECO_BUILD)/synth/crs.v $(EQUIV_SCRIPTS),$(top_PARAMETERS) $(top_RESET) $(top_BLACK_BOXES) $(EQUIV_SETTINGS) $(CELL_LIBS) $(MACRO_LIBS))

$(ECO_BUILD)/equivalence/passed: private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_BUILD)/equivalence/passed: $(ECO_BUILD)/equivalence/inputs.sha
	@rm -f $@
	@echo "equivalence of $(ECO_BUILD)/synth/crs.v and the patched RTL, in $(@D)/run"
	@$(call prove,crs,$(top_PARAMETERS),$(ECO_BUILD)/synth/crs.v,$(ECO_BUILD)/synth/hints,$(@D)/run,$(top_CLOCKS),$(top_RESET),$(top_BLACK_BOXES))
	@touch $@

# LAYOUT
# The ECO script edits the base top's routed database and writes the final
# database, DEF, netlist and parasitics, with its record and reports.
eco-layout: $(ECO_BUILD)/final/crs.odb

$(ECO_BUILD)/final/inputs.sha: $(ECO_START) $(ECO_BLOCK_LIBS) $(ECO_BLOCK_LEFS) FORCE
	$(call stamp,$(ECO_START) $(ECO_SCAN_RECORD) $(ECO_SCRIPT) $(top_ROUTE_INPUTS) $(ECO_BLOCK_LIBS) $(ECO_BLOCK_LEFS) $(call level_settings,top),$(PNR_SETTINGS) $(FLOW_HOME))

$(ECO_BUILD)/final/crs.odb: $(ECO_BUILD)/final/inputs.sha
	@echo "crs_eco: $(ECO_SCRIPT) on $(ECO_START), log in $(@D)/eco.log"
	@start=$$(date +%s); \
	  $(call flow_env,top) BUILD_DIR=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_SCAN_RECORD=$(ECO_SCAN_RECORD) \
	    BLOCK_LEFS='$(ECO_BLOCK_LEFS)' BLOCK_LIBS='$(ECO_BLOCK_LIBS)' \
	    $(PNR) $(ECO_SCRIPT) > $(@D)/eco.log 2>&1 \
	    || { tail -20 $(@D)/eco.log; exit 1; }; \
	  echo "crs_eco: $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
	@grep -H 'Router violations\|Antenna violations' $(@D)/eco.log
	@! grep -q 'violations: [1-9]' $(@D)/eco.log

# GDS
# The eight banks come from the ECO bank's own GDS, the SRAMs stay empty.
eco-gds: $(ECO_BUILD)/final/crs.gds

$(ECO_BUILD)/final/crs.gds: $(ECO_BUILD)/final/crs.odb flow/gds.py $(ECO_BANK_GDS) $(ECO_BLOCK_LEFS)
	$(PYTHON_EXE) flow/gds.py --def $(<:.odb=.def) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(LAYOUT_LEFS) $(ECO_BLOCK_LEFS) --gds $(CELL_GDS) $(ECO_BANK_GDS) --empty 'fakeram.*' \
	  --out $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

# EQUIVALENCE
# The ECO's routed netlist against the patched RTL, scan held off and the
# bank boxed on both sides, as the base layout is proved.
eco-equivalence: $(ECO_BUILD)/equivalence_layout/passed

$(ECO_BUILD)/equivalence_layout/inputs.sha: $(ECO_BUILD)/final/crs.odb $(ECO_BUILD)/synth/crs.v FORCE
	$(call stamp,$(ECO_RTL_FILES) $(ECO_BUILD)/final/crs.v $(EQUIV_SCRIPTS),$(top_PARAMETERS) $(top_RESET) $(top_BLACK_BOXES) $(EQUIV_SETTINGS) $(CELL_LIBS) $(MACRO_LIBS))

$(ECO_BUILD)/equivalence_layout/passed: private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_BUILD)/equivalence_layout/passed: $(ECO_BUILD)/equivalence_layout/inputs.sha
	@rm -f $@
	@echo "equivalence of $(ECO_BUILD)/final/crs.v and the patched RTL, in $(@D)/run"
	@$(call prove_scan,crs,$(top_PARAMETERS),$(ECO_BUILD)/final/crs.v,$(ECO_BUILD)/synth/hints,$(@D)/run,$(top_CLOCKS),$(top_RESET),$(top_BLACK_BOXES))
	@touch $@

# SCAN SHIFT
# The project's scan check on the ECO layout, with the ECO bank's layout in
# each bank's place. The top's chains are held to the ECO's own stitch
# record, which has the new flop in its chain; the bank's to the ECO
# bank's record where it writes one, else to the base bank's.
ECO_BANK_SCAN_RECORD = $(or $(wildcard $(ECO_BANK_BUILD)/final/chains.txt),$(wildcard $(ECO_BANK_BUILD)/scan_stitch/chains.txt),$(BANK_BUILD)/scan_stitch/chains.txt)

eco-check-scan: $(ECO_BUILD)/final/crs.odb
	@test -s $(ECO_BUILD)/final/chains.txt || { echo "eco-check-scan: FAIL, no stitch record $(ECO_BUILD)/final/chains.txt"; exit 1; }
	@test -s $(ECO_BANK_SCAN_RECORD) || { echo "eco-check-scan: FAIL, no stitch record $(ECO_BANK_SCAN_RECORD)"; exit 1; }
	@$(MAKE) --no-print-directory check-scan CHECKS=$(ECO_BUILD)/checks \
	  SCAN_TOP_LAYOUT=$(ECO_BUILD)/final/crs.v SCAN_TOP_RECORD=$(ECO_BUILD)/final/chains.txt \
	  SCAN_BANK_LAYOUT=$(ECO_BANK_BUILD)/final/crs_bank.v SCAN_BANK_RECORD=$(ECO_BANK_SCAN_RECORD)

# VIEWS
# The hand-off views of the ECO revision, each corner in a session of its
# own as for the base, with the banks on the ECO bank's views.
ECO_VIEWS = $(ECO_BUILD)/views
ECO_SHARED_VIEWS = $(addprefix $(ECO_VIEWS)/crs,.lef .v .spef _func.sdc _shift.sdc)
eco_views_env = $(call flow_env,top) BUILD_DIR=$(ECO_BUILD) BLOCK_LEFS='$(ECO_BLOCK_LEFS)' BLOCK_LIBS='$(ECO_BLOCK_LIBS)'

.PHONY: eco-views
eco-views: $(foreach corner,SS TT FF,$(ECO_VIEWS)/crs_$(corner).lib) $(ECO_SHARED_VIEWS)

$(ECO_VIEWS)/inputs.sha: $(ECO_BUILD)/final/crs.odb FORCE
	$(call stamp,$(addprefix $(ECO_BUILD)/final/crs,.odb .v .spef) $(ECO_BLOCK_LIBS) $(ECO_BLOCK_LEFS) \
	  $(call level_sdc,top,views) $(call level_settings,top) $(call stage_script,top,views),$(PNR_SETTINGS) $(FLOW_HOME))

$(ECO_VIEWS)/crs_SS.lib $(ECO_SHARED_VIEWS) &: $(ECO_VIEWS)/inputs.sha
	$(eco_views_env) VIEW_CORNER=SS $(PNR) $(call stage_script,top,views) \
	  > $(ECO_VIEWS)/views_SS.log 2>&1 || { tail -20 $(ECO_VIEWS)/views_SS.log; exit 1; }

$(ECO_VIEWS)/crs_TT.lib $(ECO_VIEWS)/crs_FF.lib: $(ECO_VIEWS)/crs_%.lib: $(ECO_VIEWS)/inputs.sha
	$(eco_views_env) VIEW_CORNER=$* $(PNR) $(call stage_script,top,views) \
	  > $(ECO_VIEWS)/views_$*.log 2>&1 || { tail -20 $(ECO_VIEWS)/views_$*.log; exit 1; }

# OWN CHECKS
# Flat timing across both ECO levels, the four-state reset simulation of
# the patched RTL and the layout figures, in the ECO revision's own check
# folder; the scan check is eco-check-scan above.
.PHONY: eco-check-flat-timing eco-check-xprop eco-check-top-ir eco-check-layout eco-checks
eco-checks: eco-check-scan eco-check-flat-timing eco-check-xprop eco-check-top-ir eco-check-layout

# Utilization and SLVT share of both routed ECO levels, the bank's first,
# since the whole block's figures take the bank's. The ECO has no placement
# stage of its own.
ECO_LAYOUT = $(ECO_BUILD)/checks/layout
eco-check-layout: $(ECO_BUILD)/final/crs.odb $(ECO_BANK_BUILD)/final/crs_bank.odb
	@rm -rf $(ECO_LAYOUT); mkdir -p $(ECO_LAYOUT)
	@for level in bank top; do \
	  def=$(ECO_BANK_BUILD)/final/crs_bank.def; [ $$level = top ] && def=$(ECO_BUILD)/final/crs.def; \
	  FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$$level LAYOUT_DEF=$$def LAYOUT_STAGE=final \
	    LEVEL_FIGURES=$(ECO_LAYOUT)/bank_final.figures BANK_FIGURES=$(ECO_LAYOUT)/bank_final.figures \
	    BLOCK_LEFS=$(ECO_BANK_VIEWS)/crs_bank.lef $(CHECK_TIMEOUT) \
	    openroad -no_init -exit scripts/layout_area.tcl > $(ECO_LAYOUT)/area_$$level.log 2>&1 \
	    || echo area_$$level >> $(ECO_LAYOUT)/failed; \
	  grep -E '^(utilization|slvt_share) ' $(ECO_LAYOUT)/area_$$level.log \
	    || { tail -3 $(ECO_LAYOUT)/area_$$level.log; echo "layout figures FAIL (ECO $$level): no figure"; echo area_$$level >> $(ECO_LAYOUT)/failed; }; \
	done
	@if [ -s $(ECO_LAYOUT)/failed ]; then echo "eco-check-layout: FAIL ($$(tr '\n' ' ' < $(ECO_LAYOUT)/failed))"; exit 1; fi
	@echo "eco-check-layout: PASS"

eco-check-flat-timing: $(ECO_BUILD)/final/crs.odb
	@$(MAKE) --no-print-directory check-flat-timing CHECKS=$(ECO_BUILD)/checks \
	  FLAT_TOP_NETLIST=$(ECO_BUILD)/final/crs.v FLAT_TOP_SPEF=$(ECO_BUILD)/final/crs.spef \
	  FLAT_BANK_NETLIST=$(ECO_BANK_BUILD)/final/crs_bank.v FLAT_BANK_SPEF=$(ECO_BANK_BUILD)/final/crs_bank.spef

eco-check-xprop: $(ECO_COPY)/rtl/patched
	@$(MAKE) --no-print-directory check-xprop CHECKS=$(ECO_BUILD)/checks XPROP_RTL='$(ECO_RTL_FILES)'

$(ECO_BUILD)/final/reports/ir.rpt: $(ECO_BUILD)/final/crs.odb flow/top/power.tcl
	$(eco_views_env) REPORT_STAGE=final $(if $(BANK_POWER_W),BANK_POWER_W=$(BANK_POWER_W)) \
	  $(PNR) flow/top/power.tcl > $(ECO_BUILD)/final/power.log 2>&1 || { tail -20 $(ECO_BUILD)/final/power.log; exit 1; }

eco-check-top-ir: $(ECO_BUILD)/final/reports/ir.rpt
	@$(MAKE) --no-print-directory check-top-ir TOP_IR_REPORT=$<

# SIGN-OFF
# The whole run of the ECO revision on its netlist, DEF and GDS, then the
# project's scan check on its layout. The ECO bank is signed off at its own
# level first.
eco-signoff: eco-copy eco-bench-copy eco-synth eco-gds
	@status=0; \
	signoff run signoff/crs_eco.toml --record -j $(SIGNOFF_CORES) --out build/signoff/crs_eco || status=1; \
	$(MAKE) --no-print-directory eco-check-scan || status=1; \
	exit $$status
