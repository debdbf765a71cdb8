NUM_BANKS ?= 4
BUILD = build/crs
FLOW_HOME ?= /opt/orfs/flow

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: ci synth synth-bank synth-timing equivalence equivalence-layout floorplan place cts route final FORCE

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

# SOURCES
# The package comes first, then every other file of rtl/.
RTL_FILES = rtl/crs_pkg.sv $(filter-out rtl/crs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC = constraints/crs_func.sdc
SHIFT_SDC = constraints/crs_shift.sdc
SDC_FILES = constraints/crs_common.sdc $(FUNC_SDC) $(SHIFT_SDC)

# INPUT HASHES
# A stage runs again when the hash of its input files and settings changes,
# whatever the files' dates and wherever the build folder lies. Its stamp is
# rewritten only on a change.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1) | cut -c1-64; echo '$(subst $(BUILD),BUILD,$(2))'; } | sha256sum > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

FORCE:

# SYNTHESIS
SYNTH = $(BUILD)/synth

synth: $(SYNTH)/crs.v

$(SYNTH)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,NUM_BANKS=$(NUM_BANKS) $(SYNTH_SETTINGS))

$(SYNTH)/crs.v: $(SYNTH)/inputs.sha
	@rm -rf $@ $(@D)/hints
	@echo "synthesis of crs, NUM_BANKS=$(NUM_BANKS), log in $(@D)/synth.log"
	@$(call synthesize,crs,NUM_BANKS=$(NUM_BANKS),$(FUNC_SDC),$(@D)) || { tail -20 $(@D)/synth.log; exit 1; }
	@$(call synthesis_summary,$(@D)/synth.log)

# One bank alone, for the cell count that sets NUM_BANKS.
BANK = $(BUILD)/synth_bank

synth-bank: $(BANK)/crs_bank.v

$(BANK)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl,$(SYNTH_SETTINGS))

$(BANK)/crs_bank.v: $(BANK)/inputs.sha
	@rm -rf $@ $(@D)/hints
	@echo "synthesis of crs_bank alone, log in $(@D)/synth.log"
	@$(call synthesize,crs_bank,,,$(@D)) || { tail -20 $(@D)/synth.log; exit 1; }
	@$(call synthesis_summary,$(@D)/synth.log)

# Constraints against the netlist in both modes: check_setup and the worst
# paths per clock, with ideal clocks at the slow corner. In shift the timer
# passes no clock through a clock gate whose test enable is held at 1, so
# the gated registers show there as unclocked, and only func must be clean.
synth-timing: $(SYNTH)/timing_func.log $(SYNTH)/timing_shift.log
	@grep -h -A3 'worst slack\|^tns' $^

$(SYNTH)/timing.sha: $(SYNTH)/crs.v FORCE
	$(call stamp,$(SYNTH)/crs.v $(SDC_FILES) scripts/synth_timing.tcl,$(CELL_LIBS) $(MACRO_LIBS))

$(SYNTH)/timing_%.log: $(SYNTH)/timing.sha
	@CELL_LIBS='$(CELL_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' NETLIST=$(SYNTH)/crs.v SDC_FILE=constraints/crs_$*.sdc \
	  sta -no_init -exit scripts/synth_timing.tcl 2>&1 | grep -v 'Warning 1212' > $@.next
	@mv $@.next $@
	@if [ $* = func ] && sed -n '/check_setup begin/,/check_setup end/p' $@ | grep -q Warning; then \
	  sed -n '/check_setup begin/,/check_setup end/p' $@ | head -20; exit 1; fi
	@if grep -q '^Error\|not found' $@; then grep '^Error\|not found' $@ | head; exit 1; fi

# EQUIVALENCE
EQUIV = $(BUILD)/equivalence

equivalence: $(EQUIV)/passed

$(EQUIV)/inputs.sha: $(SYNTH)/crs.v FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH)/crs.v $(EQUIV_SCRIPTS),NUM_BANKS=$(NUM_BANKS) $(EQUIV_SETTINGS) $(CELL_LIBS) $(MACRO_LIBS))

$(EQUIV)/passed: $(EQUIV)/inputs.sha
	@rm -f $@
	@echo "equivalence of $(SYNTH)/crs.v and the RTL, in $(@D)/run"
	@$(call prove,crs,NUM_BANKS=$(NUM_BANKS),$(SYNTH)/crs.v,$(SYNTH)/hints,$(@D)/run,clk reg_clk)
	@touch $@

# The routed netlist, with its scan chains held off, against the RTL.
EQUIV_LAYOUT = $(BUILD)/equivalence_layout

equivalence-layout: $(EQUIV_LAYOUT)/passed

$(EQUIV_LAYOUT)/inputs.sha: $(BUILD)/final/crs.odb FORCE
	$(call stamp,$(RTL_FILES) $(BUILD)/final/crs.v $(EQUIV_SCRIPTS),NUM_BANKS=$(NUM_BANKS) $(EQUIV_SETTINGS) $(CELL_LIBS) $(MACRO_LIBS))

$(EQUIV_LAYOUT)/passed: $(EQUIV_LAYOUT)/inputs.sha
	@rm -f $@
	@echo "equivalence of $(BUILD)/final/crs.v and the RTL, in $(@D)/run"
	@$(call prove_scan,crs,NUM_BANKS=$(NUM_BANKS),$(BUILD)/final/crs.v,$(SYNTH)/hints,$(@D)/run,clk reg_clk)
	@touch $@

# PLACE AND ROUTE
# Each stage is a script in flow/, run by $(PNR) with its inputs from the
# stage before, and writes into $(BUILD)/STAGE/.
# PLACEMENT
# Each stage reads the database of the stage before and writes its own
# crs.odb and crs.def, so a change restarts the flow at the stage it touches.
.PHONY: pins pdn scan-swap global-place scan-stitch spares check-floorplan place-picture

FLOW_ENV = BUILD_DIR=$(BUILD) NETLIST=$(SYNTH)/crs.v SDC_FILE=$(FUNC_SDC) FLOW_HOME=$(FLOW_HOME)
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# $(call place_stage,STAGE,SCRIPT,INPUTS): stage folder, flow script, input files
define place_stage
$(BUILD)/$(1)/inputs.sha: $(3) FORCE
	$$(call stamp,$(3) flow/config.tcl flow/$(2).tcl,$$(PNR_SETTINGS) $$(FLOW_HOME))

$(BUILD)/$(1)/crs.odb: $(BUILD)/$(1)/inputs.sha
	$$(FLOW_ENV) $$(PNR) flow/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

$(eval $(call place_stage,floorplan,floorplan,$(SYNTH)/crs.v))
$(eval $(call place_stage,pins,pins,$(BUILD)/floorplan/crs.odb))
$(eval $(call place_stage,pdn,pdn,$(BUILD)/pins/crs.odb))
$(eval $(call place_stage,scan_swap,scan_swap,$(BUILD)/pdn/crs.odb))
$(eval $(call place_stage,global_place,global_place,$(BUILD)/scan_swap/crs.odb $(FUNC_SDC) constraints/crs_common.sdc))
$(eval $(call place_stage,scan_stitch,scan_stitch,$(BUILD)/global_place/crs.odb))
$(eval $(call place_stage,spares,spares,$(BUILD)/scan_stitch/crs.odb))
$(eval $(call place_stage,place,detail_place,$(BUILD)/spares/crs.odb $(FUNC_SDC) constraints/crs_common.sdc))

floorplan: $(BUILD)/floorplan/crs.odb
pins: $(BUILD)/pins/crs.odb
pdn: $(BUILD)/pdn/crs.odb
scan-swap: $(BUILD)/scan_swap/crs.odb
global-place: $(BUILD)/global_place/crs.odb
scan-stitch: $(BUILD)/scan_stitch/crs.odb
spares: $(BUILD)/spares/crs.odb
place: $(BUILD)/place/crs.odb place-picture check-floorplan

place-picture: $(BUILD)/place/crs.png

$(BUILD)/place/crs.png: $(BUILD)/place/crs.odb flow/picture.tcl
	LAYOUT_DEF=$(BUILD)/place/crs.def LAYOUT_IMAGE=$@ $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1

check-floorplan: $(BUILD)/place/crs.odb scripts/check_floorplan.tcl
	LAYOUT_DEF=$(BUILD)/place/crs.def openroad -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/place/check_floorplan.log 2>&1 \
	  || { grep -E 'FAIL|check_floorplan' $(BUILD)/place/check_floorplan.log; exit 1; }
	@grep -E 'outline|utilization|check_floorplan' $(BUILD)/place/check_floorplan.log

# CLOCK TREE AND ROUTING
# The stages after placement follow the same pattern: each reads the
# database of the stage before and writes its own crs.odb and crs.def. The
# eco stage repairs, on the routed database and its extracted wires, what
# routing left under the margins, and routes only the nets that it touched.
# The final stage adds the fill, the netlist and the SPEF, and the GDS is
# streamed from the final DEF with the cells' own layouts.
.PHONY: repair global-route detail-route eco check-route gds signoff

ROUTE_INPUTS = $(FUNC_SDC) $(SHIFT_SDC) constraints/crs_common.sdc flow/timing.tcl
ROUTE_STAGES = cts repair global_route detail_route eco final

# These stages time both modes, so they also get the shift constraints.
$(foreach stage,$(ROUTE_STAGES),$(BUILD)/$(stage)/crs.odb): private FLOW_ENV += SHIFT_SDC_FILE=$(SHIFT_SDC)

$(eval $(call place_stage,cts,cts,$(BUILD)/place/crs.odb $(ROUTE_INPUTS)))
$(eval $(call place_stage,repair,repair,$(BUILD)/cts/crs.odb $(ROUTE_INPUTS)))
$(eval $(call place_stage,global_route,global_route,$(BUILD)/repair/crs.odb $(ROUTE_INPUTS)))
$(eval $(call place_stage,detail_route,detail_route,$(BUILD)/global_route/crs.odb $(ROUTE_INPUTS)))
$(eval $(call place_stage,eco,eco_timing,$(BUILD)/detail_route/crs.odb $(ROUTE_INPUTS)))
$(eval $(call place_stage,final,finish,$(BUILD)/eco/crs.odb $(ROUTE_INPUTS)))

cts: $(BUILD)/cts/crs.odb
repair: $(BUILD)/repair/crs.odb
global-route: $(BUILD)/global_route/crs.odb
detail-route: $(BUILD)/detail_route/crs.odb
eco: $(BUILD)/eco/crs.odb
route: detail-route eco check-route
final: route $(BUILD)/final/crs.odb

# The router's logs count what is left; any violation fails the route.
ROUTE_LOGS = $(BUILD)/detail_route/detail_route.log $(BUILD)/eco/eco_timing.log

check-route: $(BUILD)/detail_route/crs.odb $(BUILD)/eco/crs.odb
	@grep -H 'Router violations\|Antenna violations' $(ROUTE_LOGS)
	@! grep -q 'violations: [1-9]' $(ROUTE_LOGS)

# GDS
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: final $(BUILD)/final/crs.gds

# The SRAMs have no layout in the kit and stay empty cells (black boxes).
$(BUILD)/final/crs.gds: $(BUILD)/final/crs.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final/crs.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(LAYOUT_LEFS) --gds $(CELL_GDS) --empty 'fakeram.*' --out $@ > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

# HAND-OFF VIEWS
# The views that chip integration takes: the abstract, a timing model for
# each corner, the netlist, the parasitics and the constraints of both
# modes. Each corner's model is written in a session of its own, and the
# slow corner's session also writes the views that have no corner.
.PHONY: views

VIEWS = $(BUILD)/views
SHARED_VIEWS = $(addprefix $(VIEWS)/crs,.lef .v .spef _func.sdc _shift.sdc)
VIEW_MODELS = $(foreach corner,SS TT FF,$(VIEWS)/crs_$(corner).lib)

views: $(VIEW_MODELS) $(SHARED_VIEWS)

$(VIEWS)/inputs.sha: $(BUILD)/final/crs.odb FORCE
	$(call stamp,$(addprefix $(BUILD)/final/crs,.odb .v .spef) $(SDC_FILES) flow/config.tcl flow/timing.tcl flow/views.tcl,$(PNR_SETTINGS) $(FLOW_HOME))

# $(call view_session,CORNER)
view_session = $(FLOW_ENV) SHIFT_SDC_FILE=$(SHIFT_SDC) VIEW_CORNER=$(1) $(PNR) flow/views.tcl \
	> $(VIEWS)/views_$(1).log 2>&1 || { tail -20 $(VIEWS)/views_$(1).log; exit 1; }

$(VIEWS)/crs_SS.lib $(SHARED_VIEWS) &: $(VIEWS)/inputs.sha
	$(call view_session,SS)

$(VIEWS)/crs_TT.lib $(VIEWS)/crs_FF.lib: $(VIEWS)/crs_%.lib: $(VIEWS)/inputs.sha
	$(call view_session,$*)

# LAYOUT PICTURE
# The picture in the README: the final layout drawn from its DEF, scaled to
# 600 pixels across.
.PHONY: layout-picture

layout-picture: $(BUILD)/final/crs.odb flow/picture.tcl
	LAYOUT_DEF=$(BUILD)/final/crs.def LAYOUT_IMAGE=$(BUILD)/final/crs.png $(PICTURE) flow/picture.tcl > $(BUILD)/final/picture.log 2>&1
	convert $(BUILD)/final/crs.png -resize 600x -colors 128 doc/images/layout.png

# SIGN-OFF
# The whole run, on the netlist, the final DEF and the GDS that
# signoff/crs.toml names, with its figures recorded in runs/signoff.csv, then
# the project's own checks.
SIGNOFF_CORES ?= 8

signoff: synth final gds
	@status=0; \
	signoff run signoff/crs.toml --record -j $(SIGNOFF_CORES) --out build/signoff/crs || status=1; \
	$(MAKE) -k check-scan check-xprop check-layout || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Function, the flow through detailed routing with its gate, equivalence of
# the routed netlist and the early sign-off check; see scripts/ci.sh.
ci:
	scripts/ci.sh
