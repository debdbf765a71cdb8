# BANK ECO REVISION
# crs_bank_eco is the base bank with cancel wins. The RTL and bench changes
# are patches, applied to a copy under build/eco/crs_bank_eco so that rtl/
# and tb/ stay the base revision's. The layout is a script on the base
# bank's routed database, and the module and its views keep the name
# crs_bank. Targets begin with bank-eco.
BANK_ECO_BUILD = build/crs_bank_eco
BANK_ECO_COPY = build/eco/crs_bank_eco
BANK_ECO_START = $(BANK_BUILD)/final/crs_bank.odb
BANK_ECO_SCRIPT = flow/bank/eco_cancel_wins.tcl
BANK_ECO_RTL_PATCHES = eco/cancel_wins/rtl.patch
BANK_ECO_BENCH_PATCHES = eco/cancel_wins/bench.patch

# The patched sources: every file of rtl/ and any that the patch adds, the
# package first.
bank_eco_patched_rtl := $(sort $(bank_RTL_FILES) $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p' $(BANK_ECO_RTL_PATCHES)))
BANK_ECO_RTL_FILES := $(BANK_ECO_COPY)/rtl/crs_pkg.sv $(addprefix $(BANK_ECO_COPY)/,$(filter-out rtl/crs_pkg.sv,$(bank_eco_patched_rtl)))

bank_eco_env = FLOW_LEVEL=bank BUILD_DIR=$(BANK_ECO_BUILD) NETLIST=$(BANK_ECO_BUILD)/synth/crs_bank.v \
	SDC_FILE=$(call level_sdc,bank,func) SHIFT_SDC_FILE=$(call level_sdc,bank,shift) \
	VIEWS_SDC_FILE=$(call level_sdc,bank,views) FLOW_HOME=$(FLOW_HOME) BLOCK_LEFS='' BLOCK_LIBS=''

.PHONY: bank-eco bank-eco-copy bank-eco-bench-copy bank-eco-synth bank-eco-synth-equivalence \
	bank-eco-layout bank-eco-gds bank-eco-views bank-eco-equivalence bank-eco-bench

bank-eco: bank-eco-synth bank-eco-layout bank-eco-gds

# PATCHED COPIES
# A patch that does not apply fails the copy. The bench copy takes tb/ and
# model/ as they are until the bench patch exists, and says so.
bank-eco-copy: $(BANK_ECO_COPY)/rtl/patched
bank-eco-bench-copy: $(BANK_ECO_COPY)/tb/patched

$(BANK_ECO_COPY)/rtl.sha: FORCE
	$(call stamp,$(BANK_ECO_RTL_PATCHES) $(RTL_FILES),)

$(BANK_ECO_COPY)/rtl/patched: $(BANK_ECO_COPY)/rtl.sha
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp rtl/*.sv $(@D)/
	@for patch in $(BANK_ECO_RTL_PATCHES); do \
	  patch -p1 -s -N -d $(BANK_ECO_COPY) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "patched RTL in $(@D): $(BANK_ECO_RTL_PATCHES)"

$(BANK_ECO_COPY)/bench.sha: FORCE
	$(call stamp,$(wildcard $(BANK_ECO_BENCH_PATCHES)) $(wildcard tb/*.sv tb/*.sh tb/models/*.sv model/*.sv),$(wildcard $(BANK_ECO_BENCH_PATCHES)))

$(BANK_ECO_COPY)/tb/patched: $(BANK_ECO_COPY)/bench.sha
	@rm -rf $(BANK_ECO_COPY)/tb $(BANK_ECO_COPY)/model
	@mkdir -p $(BANK_ECO_COPY)
	@cp -r tb model $(BANK_ECO_COPY)/
	@if [ -f $(BANK_ECO_BENCH_PATCHES) ]; then \
	  patch -p1 -s -N -d $(BANK_ECO_COPY) < $(BANK_ECO_BENCH_PATCHES) \
	    || { echo "$(BANK_ECO_BENCH_PATCHES) does not apply"; exit 1; }; \
	  echo "patched bench in $(BANK_ECO_COPY): $(BANK_ECO_BENCH_PATCHES)"; \
	else \
	  echo "bench in $(BANK_ECO_COPY) unpatched: $(BANK_ECO_BENCH_PATCHES) does not exist yet"; \
	fi
	@touch $@

# The base bench runs on the patched RTL, with the patched bench.
bank-eco-bench: $(BANK_ECO_COPY)/rtl/patched $(BANK_ECO_COPY)/tb/patched
	@rm -rf $(BANK_ECO_COPY)/run
	@mkdir -p $(BANK_ECO_COPY)/run
	@cp design.json $(BANK_ECO_COPY)/run/
	@cp -r $(BANK_ECO_COPY)/rtl $(BANK_ECO_COPY)/tb $(BANK_ECO_COPY)/model $(BANK_ECO_COPY)/run/
	@sh $(BANK_ECO_COPY)/run/tb/run.sh build/bench

# SYNTHESIS
# The patched bank with the base's synthesis script and settings. Its
# netlist is the reference of the ECO's logic.
bank-eco-synth: $(BANK_ECO_BUILD)/synth/crs_bank.v

$(BANK_ECO_BUILD)/synth/inputs.sha: $(BANK_ECO_COPY)/rtl/patched FORCE
	$(call stamp,$(BANK_ECO_RTL_FILES) $(bank_SDC_FILES) tools/synth.tcl,$(bank_PARAMETERS) $(SYNTH_SETTINGS))

$(BANK_ECO_BUILD)/synth/crs_bank.v: private RTL_FILES = $(BANK_ECO_RTL_FILES)
$(BANK_ECO_BUILD)/synth/crs_bank.v: $(BANK_ECO_BUILD)/synth/inputs.sha
	@rm -rf $@ $(@D)/hints
	@echo "synthesis of the patched crs_bank, log in $(@D)/synth.log"
	@$(call synthesize,crs_bank,$(bank_PARAMETERS),$(call level_sdc,bank,func),$(@D),,) \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@$(call synthesis_summary,$(@D)/synth.log)

# The synthesized netlist against the patched RTL.
bank-eco-synth-equivalence: $(BANK_ECO_BUILD)/equivalence/passed

$(BANK_ECO_BUILD)/equivalence/inputs.sha: $(BANK_ECO_BUILD)/synth/crs_bank.v FORCE
	$(call stamp,$(BANK_ECO_RTL_FILES) $< $(EQUIV_SCRIPTS),$(bank_RESET) $(EQUIV_SETTINGS) $(CELL_LIBS) $(MACRO_LIBS))

$(BANK_ECO_BUILD)/equivalence/passed: private RTL_FILES = $(BANK_ECO_RTL_FILES)
$(BANK_ECO_BUILD)/equivalence/passed: $(BANK_ECO_BUILD)/equivalence/inputs.sha
	@rm -f $@
	@echo "equivalence of $(BANK_ECO_BUILD)/synth/crs_bank.v and the patched RTL, in $(@D)/run"
	@$(call prove,crs_bank,$(bank_PARAMETERS),$(BANK_ECO_BUILD)/synth/crs_bank.v,$(BANK_ECO_BUILD)/synth/hints,$(@D)/run,$(bank_CLOCKS),$(bank_RESET),)
	@touch $@

# LAYOUT
# The signals that the change reads are found by their function in the base
# bank's routed netlist, then the ECO script edits its routed database and
# writes the final database, DEF, netlist and parasitics.
bank-eco-layout: $(BANK_ECO_BUILD)/final/crs_bank.odb

BANK_ECO_LIBERTY = $(CELL_LIBS)

$(BANK_ECO_BUILD)/eco/anchors.tcl: $(BANK_BUILD)/final/crs_bank.v scripts/eco_anchors.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/eco_anchors.py $< $@.next $(BANK_ECO_LIBERTY) > $(@D)/anchors.log 2>&1 \
	  || { tail -5 $(@D)/anchors.log; exit 1; }
	@mv $@.next $@

$(BANK_ECO_BUILD)/eco/inputs.sha: $(BANK_ECO_START) $(BANK_ECO_BUILD)/eco/anchors.tcl FORCE
	$(call stamp,$(BANK_ECO_START) $(BANK_ECO_BUILD)/eco/anchors.tcl $(BANK_ECO_SCRIPT) $(bank_ROUTE_INPUTS) \
	  $(call level_settings,bank),$(PNR_SETTINGS) $(FLOW_HOME))

$(BANK_ECO_BUILD)/final/crs_bank.odb: $(BANK_ECO_BUILD)/eco/inputs.sha
	@mkdir -p $(BANK_ECO_BUILD)/final
	@echo "crs_bank ECO: $(BANK_ECO_SCRIPT), log in $(BANK_ECO_BUILD)/eco/eco.log"
	@start=$$(date +%s); \
	  $(bank_eco_env) ECO_START=$(BANK_ECO_START) ECO_ANCHORS=$(BANK_ECO_BUILD)/eco/anchors.tcl \
	    $(PNR) $(BANK_ECO_SCRIPT) > $(BANK_ECO_BUILD)/eco/eco.log 2>&1 \
	    || { tail -20 $(BANK_ECO_BUILD)/eco/eco.log; exit 1; }; \
	  echo "crs_bank ECO: $$(( $$(date +%s) - start )) s" | tee $(BANK_ECO_BUILD)/eco/runtime.txt
	@grep -h 'ECO record\|Router violations\|Antenna violations' $(BANK_ECO_BUILD)/eco/eco.log
	@! grep -q 'violations: [1-9]' $(BANK_ECO_BUILD)/eco/eco.log

# GDS
bank-eco-gds: $(BANK_ECO_BUILD)/final/crs_bank.gds

$(BANK_ECO_BUILD)/final/crs_bank.gds: $(BANK_ECO_BUILD)/final/crs_bank.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(<:.odb=.def) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(LAYOUT_LEFS) --gds $(CELL_GDS) --empty 'fakeram.*' \
	  --out $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

# HAND-OFF VIEWS
# As the base writes them, each corner's model in a session of its own.
BANK_ECO_VIEWS = $(BANK_ECO_BUILD)/views
BANK_ECO_SHARED_VIEWS = $(addprefix $(BANK_ECO_VIEWS)/crs_bank,.lef .v .spef _func.sdc _shift.sdc)

bank-eco-views: $(foreach corner,SS TT FF,$(BANK_ECO_VIEWS)/crs_bank_$(corner).lib) $(BANK_ECO_SHARED_VIEWS)

$(BANK_ECO_VIEWS)/inputs.sha: $(BANK_ECO_BUILD)/final/crs_bank.odb FORCE
	$(call stamp,$(addprefix $(BANK_ECO_BUILD)/final/crs_bank,.odb .v .spef) $(bank_ROUTE_INPUTS) \
	  $(call level_sdc,bank,views) $(call level_settings,bank) $(call stage_script,bank,views),$(PNR_SETTINGS) $(FLOW_HOME))

$(BANK_ECO_VIEWS)/crs_bank_SS.lib $(BANK_ECO_SHARED_VIEWS) &: $(BANK_ECO_VIEWS)/inputs.sha
	$(bank_eco_env) VIEW_CORNER=SS $(PNR) $(call stage_script,bank,views) \
	  > $(BANK_ECO_VIEWS)/views_SS.log 2>&1 || { tail -20 $(BANK_ECO_VIEWS)/views_SS.log; exit 1; }

$(BANK_ECO_VIEWS)/crs_bank_TT.lib $(BANK_ECO_VIEWS)/crs_bank_FF.lib: $(BANK_ECO_VIEWS)/crs_bank_%.lib: $(BANK_ECO_VIEWS)/inputs.sha
	$(bank_eco_env) VIEW_CORNER=$* $(PNR) $(call stage_script,bank,views) \
	  > $(BANK_ECO_VIEWS)/views_$*.log 2>&1 || { tail -20 $(BANK_ECO_VIEWS)/views_$*.log; exit 1; }

# EQUIVALENCE
# The ECO's netlist, scan held off as for the base, against the patched RTL,
# with the patched synthesis as the guide.
bank-eco-equivalence: $(BANK_ECO_BUILD)/equivalence_layout/passed

$(BANK_ECO_BUILD)/equivalence_layout/inputs.sha: $(BANK_ECO_BUILD)/final/crs_bank.odb $(BANK_ECO_BUILD)/synth/crs_bank.v FORCE
	$(call stamp,$(BANK_ECO_RTL_FILES) $(BANK_ECO_BUILD)/final/crs_bank.v $(EQUIV_SCRIPTS),$(bank_RESET) $(EQUIV_SETTINGS) $(CELL_LIBS) $(MACRO_LIBS))

$(BANK_ECO_BUILD)/equivalence_layout/passed: private RTL_FILES = $(BANK_ECO_RTL_FILES)
$(BANK_ECO_BUILD)/equivalence_layout/passed: $(BANK_ECO_BUILD)/equivalence_layout/inputs.sha
	@rm -f $@
	@echo "equivalence of $(BANK_ECO_BUILD)/final/crs_bank.v and the patched RTL, in $(@D)/run"
	@$(call prove_scan,crs_bank,$(bank_PARAMETERS),$(BANK_ECO_BUILD)/final/crs_bank.v,$(BANK_ECO_BUILD)/synth/hints,$(@D)/run,$(bank_CLOCKS),$(bank_RESET),)
	@touch $@
