NUM_BANKS ?= 8
BUILD = build/crs
BANK_BUILD = build/crs_bank
FLOW_HOME ?= /opt/orfs/flow

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: ci signoff FORCE

include tools/tools.mk
include scripts/checks.mk

# KIT
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VTS = RVT LVT SLVT
cell_libs = $(foreach vt,$(VTS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
CELL_LIBS = $(strip $(call cell_libs,SS))
FAST_CELL_LIBS = $(strip $(call cell_libs,FF))
MACROS = fakeram7_64x256 fakeram_256x128 fakeram7_256x32
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# SOURCES
# The package comes first, then every other file of rtl/.
RTL_FILES = rtl/crs_pkg.sv $(filter-out rtl/crs_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The bank reads only its own files, those of its design file, so that a
# change of the top's RTL leaves the bank's stages as they are.
bank_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/crs_bank.json'))['files']))")
top_RTL_FILES := $(RTL_FILES)

# INPUT HASHES
# A stage runs again when the hash of its input files and settings changes,
# whatever the files' dates and wherever the build folder lies. Its stamp is
# rewritten only on a change, and a missing input fails it.
define stamp
@mkdir -p $(@D)
@set -o pipefail; { sha256sum $(1) | cut -c1-64 && echo '$(subst $(BUILD),BUILD,$(subst $(BANK_BUILD),BANK_BUILD,$(2)))'; } | sha256sum > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

FORCE:

# LEVELS
# The bank crs_bank is hardened once and placed eight times by the top crs.
# Each level has its own build folder, constraints, settings and stages.
# A stage runs flow/LEVEL/STAGE.tcl where the level has its own, and the
# shared flow/STAGE.tcl otherwise. The stages listed as a level's own always
# take the level's script. Bank targets begin with bank-; the top's have
# none.
bank_DESIGN = crs_bank
bank_BUILD = $(BANK_BUILD)
bank_PREFIX = bank-
bank_PARAMETERS =
bank_OWN_STAGES = floorplan pins pdn spares
bank_CLOCKS = clk
bank_RESET = {rst_n: 0}

top_DESIGN = crs
top_BUILD = $(BUILD)
top_PREFIX =
top_PARAMETERS = NUM_BANKS=$(NUM_BANKS)
top_OWN_STAGES = floorplan pins pdn scan_stitch spares
top_CLOCKS = clk reg_clk
top_RESET = {rst_n: 0, reg_rst_n: 0}

# Hardened blocks of a level: the modules that its synthesis keeps as
# black boxes, and their views, which the level's stages wait for. The top
# places the bank.
bank_BLACK_BOXES =
bank_BLOCK_LIBS =
bank_BLOCK_LEFS =
bank_BLOCK_GDS =
top_BLACK_BOXES = crs_bank
top_BLOCK_LIBS = $(foreach corner,SS TT FF,$(BANK_BUILD)/views/crs_bank_$(corner).lib)
top_BLOCK_LEFS = $(BANK_BUILD)/views/crs_bank.lef
top_BLOCK_GDS = $(BANK_BUILD)/final/crs_bank.gds

# The top's floorplan sizes the outline from both levels' cell areas, and
# reads the router's own settings once.
bank_FLOORPLAN_INPUTS =
top_FLOORPLAN_INPUTS = $(BANK_BUILD)/synth/crs_bank.v tools/layout_top.tcl

# $(call stage_script,LEVEL,STAGE)
stage_script = $(if $(filter $(2),$($(1)_OWN_STAGES)),flow/$(1)/$(2).tcl,$(or $(wildcard flow/$(1)/$(2).tcl),flow/$(2).tcl))

# $(call level_sdc,LEVEL,KIND): constraints/DESIGN_KIND.sdc
level_sdc = constraints/$($(1)_DESIGN)_$(2).sdc

# $(call level_settings,LEVEL): the settings that every stage of the level reads
level_settings = flow/config.tcl flow/$(1)/config.tcl flow/tracks.tcl

# $(call flow_env,LEVEL)
flow_env = FLOW_LEVEL=$(1) BUILD_DIR=$($(1)_BUILD) NETLIST=$($(1)_BUILD)/synth/$($(1)_DESIGN).v \
	SDC_FILE=$(call level_sdc,$(1),func) SHIFT_SDC_FILE=$(call level_sdc,$(1),shift) \
	VIEWS_SDC_FILE=$(call level_sdc,$(1),views) FLOW_HOME=$(FLOW_HOME) \
	BLOCK_LEFS='$($(1)_BLOCK_LEFS)' BLOCK_LIBS='$($(1)_BLOCK_LIBS)'

# SYNTHESIS
# Synthesis is timed by the functional constraints, and the netlist is then
# checked against the constraints of both modes, with ideal clocks at the
# slow corner. In shift the timer passes no clock through a clock gate whose
# test enable is held at 1, so the gated registers show there as
# unclocked, and only func must be clean.
define synthesis_rules
$(1)_SDC_FILES = $$(call level_sdc,$(1),common) $$(call level_sdc,$(1),func) $$(call level_sdc,$(1),shift)

.PHONY: $$($(1)_PREFIX)synth $$($(1)_PREFIX)synth-timing $$($(1)_PREFIX)equivalence $$($(1)_PREFIX)equivalence-layout

$$($(1)_PREFIX)synth: $$($(1)_BUILD)/synth/$$($(1)_DESIGN).v

$$($(1)_BUILD)/synth/inputs.sha: $$($(1)_BLOCK_LIBS) FORCE
	$$(call stamp,$$($(1)_RTL_FILES) $$($(1)_SDC_FILES) $$($(1)_BLOCK_LIBS) tools/synth.tcl,$$($(1)_PARAMETERS) $$($(1)_BLACK_BOXES) $$(SYNTH_SETTINGS))

$$($(1)_BUILD)/synth/$$($(1)_DESIGN).v: private RTL_FILES = $$($(1)_RTL_FILES)
$$($(1)_BUILD)/synth/$$($(1)_DESIGN).v: $$($(1)_BUILD)/synth/inputs.sha
	@rm -rf $$@ $$(@D)/hints
	@echo "synthesis of $$($(1)_DESIGN) $$($(1)_PARAMETERS), log in $$(@D)/synth.log"
	@$$(call synthesize,$$($(1)_DESIGN),$$($(1)_PARAMETERS),$$(call level_sdc,$(1),func),$$(@D),$$($(1)_BLACK_BOXES),$$(filter %_SS.lib,$$($(1)_BLOCK_LIBS))) \
	  || { tail -20 $$(@D)/synth.log; exit 1; }
	@$$(call synthesis_summary,$$(@D)/synth.log)

$$($(1)_PREFIX)synth-timing: $$($(1)_BUILD)/synth/timing_func.log $$($(1)_BUILD)/synth/timing_shift.log
	@grep -h -A3 'worst slack\|^tns' $$^

$$($(1)_BUILD)/synth/timing.sha: $$($(1)_BUILD)/synth/$$($(1)_DESIGN).v FORCE
	$$(call stamp,$$($(1)_BUILD)/synth/$$($(1)_DESIGN).v $$($(1)_SDC_FILES) scripts/synth_timing.tcl,$$(CELL_LIBS) $$(MACRO_LIBS) $$($(1)_BLOCK_LIBS))

$$($(1)_BUILD)/synth/timing_%.log: $$($(1)_BUILD)/synth/timing.sha
	@DESIGN=$$($(1)_DESIGN) CELL_LIBS='$$(CELL_LIBS)' MACRO_LIBS='$$(MACRO_LIBS) $$(filter %_SS.lib,$$($(1)_BLOCK_LIBS))' \
	  NETLIST=$$($(1)_BUILD)/synth/$$($(1)_DESIGN).v SDC_FILE=constraints/$$($(1)_DESIGN)_$$*.sdc \
	  sta -no_init -exit scripts/synth_timing.tcl 2>&1 | grep -v 'Warning 1212' > $$@.next
	@mv $$@.next $$@
	@if [ $$* = func ] && sed -n '/check_setup begin/,/check_setup end/p' $$@ | grep -q Warning; then \
	  sed -n '/check_setup begin/,/check_setup end/p' $$@ | head -20; exit 1; fi
	@if grep -q '^Error\|not found' $$@; then grep '^Error\|not found' $$@ | head; exit 1; fi

# EQUIVALENCE
# The synthesized netlist, and the routed one with its scan chains held
# off, against the RTL. Hardened blocks are boxes on both sides.
$$($(1)_PREFIX)equivalence: $$($(1)_BUILD)/equivalence/passed

$$($(1)_BUILD)/equivalence/inputs.sha: $$($(1)_BUILD)/synth/$$($(1)_DESIGN).v FORCE
	$$(call stamp,$$($(1)_RTL_FILES) $$($(1)_BUILD)/synth/$$($(1)_DESIGN).v $$(EQUIV_SCRIPTS),$$($(1)_PARAMETERS) $$($(1)_RESET) $$($(1)_BLACK_BOXES) $$(EQUIV_SETTINGS) $$(CELL_LIBS) $$(MACRO_LIBS))

$$($(1)_BUILD)/equivalence/passed: private RTL_FILES = $$($(1)_RTL_FILES)
$$($(1)_BUILD)/equivalence/passed: $$($(1)_BUILD)/equivalence/inputs.sha
	@rm -f $$@
	@echo "equivalence of $$($(1)_BUILD)/synth/$$($(1)_DESIGN).v and the RTL, in $$(@D)/run"
	@$$(call prove,$$($(1)_DESIGN),$$($(1)_PARAMETERS),$$($(1)_BUILD)/synth/$$($(1)_DESIGN).v,$$($(1)_BUILD)/synth/hints,$$(@D)/run,$$($(1)_CLOCKS),$$($(1)_RESET),$$($(1)_BLACK_BOXES))
	@touch $$@

$$($(1)_PREFIX)equivalence-layout: $$($(1)_BUILD)/equivalence_layout/passed

$$($(1)_BUILD)/equivalence_layout/inputs.sha: $$($(1)_BUILD)/final/$$($(1)_DESIGN).odb FORCE
	$$(call stamp,$$($(1)_RTL_FILES) $$($(1)_BUILD)/final/$$($(1)_DESIGN).v $$(EQUIV_SCRIPTS),$$($(1)_PARAMETERS) $$($(1)_RESET) $$($(1)_BLACK_BOXES) $$(EQUIV_SETTINGS) $$(CELL_LIBS) $$(MACRO_LIBS))

$$($(1)_BUILD)/equivalence_layout/passed: private RTL_FILES = $$($(1)_RTL_FILES)
$$($(1)_BUILD)/equivalence_layout/passed: $$($(1)_BUILD)/equivalence_layout/inputs.sha
	@rm -f $$@
	@echo "equivalence of $$($(1)_BUILD)/final/$$($(1)_DESIGN).v and the RTL, in $$(@D)/run"
	@$$(call prove_scan,$$($(1)_DESIGN),$$($(1)_PARAMETERS),$$($(1)_BUILD)/final/$$($(1)_DESIGN).v,$$($(1)_BUILD)/synth/hints,$$(@D)/run,$$($(1)_CLOCKS),$$($(1)_RESET),$$($(1)_BLACK_BOXES))
	@touch $$@
endef

# PLACE AND ROUTE
# Each stage is a script run by $(PNR). It reads the database of the stage
# before and writes its own DESIGN.odb and DESIGN.def into
# BUILD/STAGE/, so a change restarts the flow at the stage that it touches.
# $(call stage_rules,LEVEL,STAGE,SCRIPT,INPUTS)
define stage_rules
$$($(1)_BUILD)/$(2)/inputs.sha: $(4) FORCE
	$$(call stamp,$(4) $$(call level_settings,$(1)) $$(call stage_script,$(1),$(3)),$$(PNR_SETTINGS) $$(FLOW_HOME))

$$($(1)_BUILD)/$(2)/$$($(1)_DESIGN).odb: $$($(1)_BUILD)/$(2)/inputs.sha
	@echo "$$($(1)_DESIGN) $(2): $$(call stage_script,$(1),$(3)), log in $$(@D)/$(3).log"
	@start=$$$$(date +%s); \
	  $$(call flow_env,$(1)) $$(PNR) $$(call stage_script,$(1),$(3)) > $$(@D)/$(3).log 2>&1 \
	    || { tail -20 $$(@D)/$(3).log; exit 1; }; \
	  echo "$$($(1)_DESIGN) $(2): $$$$(( $$$$(date +%s) - start )) s" | tee $$(@D)/runtime.txt
endef

# The stages after placement time both modes at both corners.
# $(call layout_rules,LEVEL)
define layout_rules
$(1)_CONSTRAINTS = $$(call level_sdc,$(1),common) $$(call level_sdc,$(1),func)
$(1)_ROUTE_INPUTS = $$($(1)_CONSTRAINTS) $$(call level_sdc,$(1),shift) flow/timing.tcl $$($(1)_BLOCK_LIBS)

$$(eval $$(call stage_rules,$(1),floorplan,floorplan,$$($(1)_BUILD)/synth/$$($(1)_DESIGN).v $$($(1)_BLOCK_LEFS) $$($(1)_FLOORPLAN_INPUTS)))
$$(eval $$(call stage_rules,$(1),pins,pins,$$($(1)_BUILD)/floorplan/$$($(1)_DESIGN).odb))
$$(eval $$(call stage_rules,$(1),pdn,pdn,$$($(1)_BUILD)/pins/$$($(1)_DESIGN).odb))
$$(eval $$(call stage_rules,$(1),scan_swap,scan_swap,$$($(1)_BUILD)/pdn/$$($(1)_DESIGN).odb))
$$(eval $$(call stage_rules,$(1),global_place,global_place,$$($(1)_BUILD)/scan_swap/$$($(1)_DESIGN).odb $$($(1)_CONSTRAINTS)))
$$(eval $$(call stage_rules,$(1),scan_stitch,scan_stitch,$$($(1)_BUILD)/global_place/$$($(1)_DESIGN).odb))
$$(eval $$(call stage_rules,$(1),spares,spares,$$($(1)_BUILD)/scan_stitch/$$($(1)_DESIGN).odb))
$$(eval $$(call stage_rules,$(1),place,detail_place,$$($(1)_BUILD)/spares/$$($(1)_DESIGN).odb $$($(1)_CONSTRAINTS)))
$$(eval $$(call stage_rules,$(1),cts,cts,$$($(1)_BUILD)/place/$$($(1)_DESIGN).odb $$($(1)_ROUTE_INPUTS)))
$$(eval $$(call stage_rules,$(1),repair,repair,$$($(1)_BUILD)/cts/$$($(1)_DESIGN).odb $$($(1)_ROUTE_INPUTS)))
$$(eval $$(call stage_rules,$(1),global_route,global_route,$$($(1)_BUILD)/repair/$$($(1)_DESIGN).odb $$($(1)_ROUTE_INPUTS)))
$$(eval $$(call stage_rules,$(1),detail_route,detail_route,$$($(1)_BUILD)/global_route/$$($(1)_DESIGN).odb $$($(1)_ROUTE_INPUTS)))
$$(eval $$(call stage_rules,$(1),eco,eco_timing,$$($(1)_BUILD)/detail_route/$$($(1)_DESIGN).odb $$($(1)_ROUTE_INPUTS)))
$$(eval $$(call stage_rules,$(1),final,finish,$$($(1)_BUILD)/eco/$$($(1)_DESIGN).odb $$($(1)_ROUTE_INPUTS)))

.PHONY: $$(addprefix $$($(1)_PREFIX),floorplan pins pdn scan-swap global-place scan-stitch spares place \
	place-picture cts repair global-route detail-route eco check-route route final gds views layout-picture)

$$($(1)_PREFIX)floorplan: $$($(1)_BUILD)/floorplan/$$($(1)_DESIGN).odb
$$($(1)_PREFIX)pins: $$($(1)_BUILD)/pins/$$($(1)_DESIGN).odb
$$($(1)_PREFIX)pdn: $$($(1)_BUILD)/pdn/$$($(1)_DESIGN).odb
$$($(1)_PREFIX)scan-swap: $$($(1)_BUILD)/scan_swap/$$($(1)_DESIGN).odb
$$($(1)_PREFIX)global-place: $$($(1)_BUILD)/global_place/$$($(1)_DESIGN).odb
$$($(1)_PREFIX)scan-stitch: $$($(1)_BUILD)/scan_stitch/$$($(1)_DESIGN).odb
$$($(1)_PREFIX)spares: $$($(1)_BUILD)/spares/$$($(1)_DESIGN).odb
$$($(1)_PREFIX)place: $$($(1)_BUILD)/place/$$($(1)_DESIGN).odb $$($(1)_PREFIX)place-picture
$$($(1)_PREFIX)cts: $$($(1)_BUILD)/cts/$$($(1)_DESIGN).odb
$$($(1)_PREFIX)repair: $$($(1)_BUILD)/repair/$$($(1)_DESIGN).odb
$$($(1)_PREFIX)global-route: $$($(1)_BUILD)/global_route/$$($(1)_DESIGN).odb
$$($(1)_PREFIX)detail-route: $$($(1)_BUILD)/detail_route/$$($(1)_DESIGN).odb
$$($(1)_PREFIX)eco: $$($(1)_BUILD)/eco/$$($(1)_DESIGN).odb
$$($(1)_PREFIX)route: $$($(1)_PREFIX)detail-route $$($(1)_PREFIX)eco $$($(1)_PREFIX)check-route
$$($(1)_PREFIX)final: $$($(1)_PREFIX)route $$($(1)_BUILD)/final/$$($(1)_DESIGN).odb

$$($(1)_PREFIX)place-picture: $$($(1)_BUILD)/place/$$($(1)_DESIGN).png

$$($(1)_BUILD)/place/$$($(1)_DESIGN).png: $$($(1)_BUILD)/place/$$($(1)_DESIGN).odb flow/picture.tcl
	$$(call flow_env,$(1)) LAYOUT_DEF=$$(<:.odb=.def) LAYOUT_IMAGE=$$@ $$(PICTURE) flow/picture.tcl > $$(@D)/picture.log 2>&1

# The router's logs count what is left; any violation fails the route.
$(1)_ROUTE_LOGS = $$($(1)_BUILD)/detail_route/detail_route.log $$($(1)_BUILD)/eco/eco_timing.log

$$($(1)_PREFIX)check-route: $$($(1)_BUILD)/detail_route/$$($(1)_DESIGN).odb $$($(1)_BUILD)/eco/$$($(1)_DESIGN).odb
	@grep -H 'Router violations\|Antenna violations' $$($(1)_ROUTE_LOGS)
	@! grep -q 'violations: [1-9]' $$($(1)_ROUTE_LOGS)

# GDS
# The SRAMs have no layout in the kit and stay empty cells (black boxes);
# hardened blocks come from their own GDS.
$$($(1)_PREFIX)gds: $$($(1)_PREFIX)final $$($(1)_BUILD)/final/$$($(1)_DESIGN).gds

$$($(1)_BUILD)/final/$$($(1)_DESIGN).gds: $$($(1)_BUILD)/final/$$($(1)_DESIGN).odb flow/gds.py $$($(1)_BLOCK_GDS)
	$$(PYTHON_EXE) flow/gds.py --def $$(<:.odb=.def) --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $$(LAYOUT_LEFS) $$($(1)_BLOCK_LEFS) --gds $$(CELL_GDS) $$($(1)_BLOCK_GDS) --empty 'fakeram.*' \
	  --out $$@ > $$(@D)/gds.log 2>&1 || { tail -20 $$(@D)/gds.log; exit 1; }
	@tail -1 $$(@D)/gds.log

# HAND-OFF VIEWS
# The views that chip integration takes: the abstract, a timing model for
# each corner, the netlist, the parasitics and the constraints of both
# modes. Each corner's model is written in a session of its own, and the
# slow corner's session also writes the views that have no corner.
$(1)_VIEWS = $$($(1)_BUILD)/views
$(1)_SHARED_VIEWS = $$(addprefix $$($(1)_VIEWS)/$$($(1)_DESIGN),.lef .v .spef _func.sdc _shift.sdc)

$$($(1)_PREFIX)views: $$(foreach corner,SS TT FF,$$($(1)_VIEWS)/$$($(1)_DESIGN)_$$(corner).lib) $$($(1)_SHARED_VIEWS)

$$($(1)_VIEWS)/inputs.sha: $$($(1)_BUILD)/final/$$($(1)_DESIGN).odb FORCE
	$$(call stamp,$$(addprefix $$($(1)_BUILD)/final/$$($(1)_DESIGN),.odb .v .spef) $$($(1)_ROUTE_INPUTS) \
	  $$(call level_sdc,$(1),views) $$(call level_settings,$(1)) $$(call stage_script,$(1),views),$$(PNR_SETTINGS) $$(FLOW_HOME))

$$($(1)_VIEWS)/$$($(1)_DESIGN)_SS.lib $$($(1)_SHARED_VIEWS) &: $$($(1)_VIEWS)/inputs.sha
	$$(call flow_env,$(1)) VIEW_CORNER=SS $$(PNR) $$(call stage_script,$(1),views) \
	  > $$($(1)_VIEWS)/views_SS.log 2>&1 || { tail -20 $$($(1)_VIEWS)/views_SS.log; exit 1; }

$$($(1)_VIEWS)/$$($(1)_DESIGN)_TT.lib $$($(1)_VIEWS)/$$($(1)_DESIGN)_FF.lib: $$($(1)_VIEWS)/$$($(1)_DESIGN)_%.lib: $$($(1)_VIEWS)/inputs.sha
	$$(call flow_env,$(1)) VIEW_CORNER=$$* $$(PNR) $$(call stage_script,$(1),views) \
	  > $$($(1)_VIEWS)/views_$$*.log 2>&1 || { tail -20 $$($(1)_VIEWS)/views_$$*.log; exit 1; }

# LAYOUT PICTURE
# The final layout drawn from its DEF.
$$($(1)_PREFIX)layout-picture: $$($(1)_BUILD)/final/$$($(1)_DESIGN).png

$$($(1)_BUILD)/final/$$($(1)_DESIGN).png: $$($(1)_BUILD)/final/$$($(1)_DESIGN).odb flow/picture.tcl
	$$(call flow_env,$(1)) LAYOUT_DEF=$$(<:.odb=.def) LAYOUT_IMAGE=$$@ $$(PICTURE) flow/picture.tcl > $$(@D)/picture.log 2>&1
endef

$(foreach level,bank top,$(eval $(call synthesis_rules,$(level))))
$(foreach level,bank top,$(eval $(call layout_rules,$(level))))

# The bank's synthesis by its earlier name.
.PHONY: synth-bank
synth-bank: bank-synth

# The pictures in doc/images are each level's final layout, scaled to 600
# pixels across; the README shows the top's.
layout-picture: $(BUILD)/final/crs.png $(BANK_BUILD)/final/crs_bank.png
	convert $(BUILD)/final/crs.png -resize 600x -colors 128 doc/images/layout.png
	convert $(BANK_BUILD)/final/crs_bank.png -resize 600x -colors 128 doc/images/bank_layout.png

# TOP REPORTS
# Repeaters and utilization per channel after placement and at the end,
# the top's static drop with its worst place, and the clock arrival at
# every bank pin. The bank's power is the plan's until BANK_POWER_W gives
# its measured figure in watts.
.PHONY: top-reports
top-reports: $(BUILD)/place/channels.txt $(BUILD)/final/channels.txt \
	$(BUILD)/final/reports/ir.rpt $(BUILD)/final/reports/bank_clock.rpt

$(BUILD)/place/channels.txt $(BUILD)/final/channels.txt: $(BUILD)/%/channels.txt: $(BUILD)/%/crs.odb flow/top/channels.tcl
	$(call flow_env,top) REPORT_STAGE=$* $(PNR) flow/top/channels.tcl > $(@D)/channels.log 2>&1 \
	  || { tail -20 $(@D)/channels.log; exit 1; }

$(BUILD)/final/reports/ir.rpt: $(BUILD)/final/crs.odb flow/top/power.tcl
	$(call flow_env,top) REPORT_STAGE=final $(if $(BANK_POWER_W),BANK_POWER_W=$(BANK_POWER_W)) \
	  $(PNR) flow/top/power.tcl > $(BUILD)/final/power.log 2>&1 || { tail -20 $(BUILD)/final/power.log; exit 1; }

$(BUILD)/final/reports/bank_clock.rpt: $(BUILD)/final/crs.odb flow/top/clock.tcl
	$(call flow_env,top) REPORT_STAGE=final $(PNR) flow/top/clock.tcl > $(BUILD)/final/clock.log 2>&1 \
	  || { tail -20 $(BUILD)/final/clock.log; exit 1; }

# CUT COUNT
# The top's wires across each cut of band, spine and channels against the
# usable tracks there, from the top's synthesized netlist and the tech LEF.
.PHONY: cut-count
CUT_NETLIST ?= $(BUILD)/synth/crs.v
# The plan's two named buses, the ingress's request broadcast and its rejects
# and order record to the ack merge, run on M6 over the south row.
CUT_OPTIONS ?= --detail 6 --m6-south 'u_ingress\.decode_' --m6-south 'u_ingress\.u_order_fifo'

cut-count: $(BUILD)/cut_count.txt
	@cat $<

$(BUILD)/cut_count.txt: $(CUT_NETLIST) scripts/cut_count.py FORCE
	@mkdir -p $(@D)
	python3 scripts/cut_count.py $(CUT_NETLIST) $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(CUT_OPTIONS) > $@.next && mv $@.next $@

# BANK FEED POINTS
# The bank's static drop is fed only where the top's M6 straps cross its M5
# supply straps. The list is committed, so that the bank's sign-off reads
# it without the top's build; rewrite it when either grid changes.
.PHONY: bank-feeds
bank-feeds: $(BUILD)/pdn/crs.odb $(BANK_BUILD)/final/crs_bank.odb scripts/bank_feeds.py
	python3 scripts/bank_feeds.py $(BUILD)/pdn/bank_feeds.txt $(BANK_BUILD)/final/crs_bank.def signoff/crs_bank_feeds.toml

# SIGN-OFF
# The whole run of each level, the bank first, on the netlist, the final
# DEF and the GDS that signoff/LEVEL.toml names, with its figures recorded
# in runs/signoff.csv; then the project's own checks on both revisions.
# The base chain (crs_bank, then crs) and the ECO chain (crs_bank_eco, then
# crs_eco) share no input and run side by side, each run with
# SIGNOFF_CORES threads; each top waits for its own bank's run, whose
# verdict its levels check reads. Every run's log and exit status are kept
# in build/signoff/LEVEL.log and LEVEL.status.
SIGNOFF_CORES ?= 6

signoff_run = signoff run signoff/$(1).toml --record -j $(SIGNOFF_CORES) --out build/signoff/$(1) \
	> build/signoff/$(1).log 2>&1; echo $$? > build/signoff/$(1).status

signoff: bank-synth bank-gds bank-views synth final gds \
	bank-eco bank-eco-copy bank-eco-bench-copy bank-eco-views eco-copy eco-bench-copy eco-synth eco-gds
	@mkdir -p build/signoff; rm -f build/signoff/*.status; \
	{ $(call signoff_run,crs_bank); $(call signoff_run,crs); } & \
	{ $(call signoff_run,crs_bank_eco); $(call signoff_run,crs_eco); } & \
	wait; status=0; \
	for design in crs_bank crs crs_bank_eco crs_eco; do \
	  grep -E '^SIGNOFF (PASS|OPEN|FAIL)' build/signoff/$$design.log || echo "$$design: no verdict"; \
	  [ "$$(cat build/signoff/$$design.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	$(MAKE) -k check-scan check-xprop check-layout check-floorplan check-flat-timing check-top-ir eco-checks || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Function, the flow through detailed routing with its gate, equivalence of
# the routed netlist and the early sign-off check; see scripts/ci.sh.
ci:
	scripts/ci.sh

include eco/bank.mk
include eco/top.mk

# HAND-OFF
# What chip integration takes of each revision and level, gathered under
# build/handoff/REVISION/DESIGN: the GDS, the abstract, a timing model for
# each corner, the netlist, the parasitics and the constraints of both
# modes. The timing models carry no derates and no driving cell on the clock
# port, so the integrator applies OCV once.
HANDOFF = build/handoff
handoff_views = $(2)/final/$(1).gds $(addprefix $(2)/views/$(1),.lef _SS.lib _TT.lib _FF.lib .v .spef _func.sdc _shift.sdc)

define gather_views
@rm -rf $(HANDOFF)/$(1)
@mkdir -p $(HANDOFF)/$(1)
cp $(call handoff_views,$(2),$(3)) $(HANDOFF)/$(1)
endef

.PHONY: handoff handoff-base handoff-eco
handoff: handoff-base handoff-eco

handoff-base: bank-gds bank-views gds views
	$(call gather_views,base/crs_bank,crs_bank,$(BANK_BUILD))
	$(call gather_views,base/crs,crs,$(BUILD))

handoff-eco: bank-eco-gds bank-eco-views eco-gds eco-views
	$(call gather_views,eco/crs_bank,crs_bank,$(BANK_ECO_BUILD))
	$(call gather_views,eco/crs,crs,$(ECO_BUILD))
