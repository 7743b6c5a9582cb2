TOP := pdet
BUILD_DIR := $(abspath build)
KIT_DIR := $(BUILD_DIR)/kit
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/pdet.v
FLOW_BUILD := $(BUILD_DIR)/flow
FLOW_SDC := flow/sdc/pdet.sdc
STAGE = python3 flow/scripts/stage.py --stamps $(FLOW_BUILD)/stamps
SIGNOFF_CONFIG := signoff/pdet.toml

# sources
DESIGN_JSON := design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))' 2>/dev/null)

include flow/design.mk
include tools/flow.mk
include tools/checks.mk
include tools/equiv.mk
include formal/model.mk
include formal/mutant.mk
include tools/mutant.mk
include flow/eco.mk

.PHONY: kit synth floorplan place cts grt route routed-def eco-parasitics eco
.PHONY: place-def place-timing picture check-cells check-cells-route check-floorplan check-overflow flow-checks
.PHONY: congestion-picture

# approved cells
kit:
	@$(STAGE) kit --inputs $(KIT_LIBERTY) checks/approved_cells.py \
	    --outputs $(KIT_DIR)/approved.txt $(KIT_DIR)/dont_use.txt -- \
	    python3 checks/approved_cells.py $(KIT_LIBERTY) --out $(KIT_DIR)

# synthesis
synth: kit
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) is missing or lists none"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl_files.f
	@$(STAGE) synth --inputs $(RTL_FILES) $(SYNTH_DIR)/rtl_files.f $(FLOW_SDC) $(KIT_DIR)/dont_use.txt $(SYNTH_INPUTS) \
	    --variables RTL_INCLUDES --outputs $(SYNTH_NETLIST) $(SYNTH_DIR)/stages/hints.lec $(SYNTH_DIR)/words.v -- \
	    sh -c '$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }'
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log

# physical stages, each saving its database
FLOW_CONFIG = flow/config.mk flow/design.mk $(KIT_DIR)/approved.txt $(KIT_DIR)/dont_use.txt $(PNR_INPUTS)
FLOORPLAN_SCRIPTS = $(addprefix flow/scripts/,dont_use.tcl tracks.tcl fastroute.tcl scan_swap.tcl macros.tcl rows.tcl pdn.tcl)

floorplan: synth
	@$(STAGE) floorplan --inputs $(FLOW_CONFIG) $(FLOORPLAN_SCRIPTS) $(FLOW_SDC) $(SYNTH_NETLIST) \
	    --outputs $(ORFS_RESULTS)/2_floorplan.odb $(ORFS_RESULTS)/2_floorplan.sdc -- \
	    sh -c 'mkdir -p $(ORFS_RESULTS) && cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v && \
	    cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc && $(ORFS_MAKE) do-1_synth do-floorplan'

place: floorplan
	@$(STAGE) place --inputs $(FLOW_CONFIG) flow/scripts/port_regions.tcl flow/scripts/scan_stitch.tcl flow/scripts/spares.tcl flow/scripts/post_global_place_skip_io.tcl flow/scripts/port_buffers.tcl flow/scripts/pin_sites.tcl flow/scripts/pins.tcl flow/pin_placement.tcl flow/scripts/macro_flops.tcl flow/scripts/first_mux.tcl flow/scripts/post_global_place.tcl flow/scripts/reset_ports.tcl \
	    $(ORFS_RESULTS)/2_floorplan.odb $(ORFS_RESULTS)/2_floorplan.sdc \
	    --outputs $(ORFS_RESULTS)/3_place.odb $(ORFS_RESULTS)/3_place.sdc -- $(ORFS_MAKE) do-place

cts: place
	@$(STAGE) cts --inputs $(FLOW_CONFIG) flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/memory_clock.tcl flow/scripts/pin_sites.tcl $(FLOW_SDC) \
	    $(ORFS_RESULTS)/3_place.odb $(ORFS_RESULTS)/3_place.sdc \
	    --outputs $(ORFS_RESULTS)/4_cts.odb $(ORFS_RESULTS)/4_cts.sdc -- $(ORFS_MAKE) do-cts

grt: cts
	@$(STAGE) grt --inputs $(FLOW_CONFIG) flow/scripts/fastroute.tcl $(ORFS_RESULTS)/4_cts.odb $(ORFS_RESULTS)/4_cts.sdc \
	    --outputs $(ORFS_RESULTS)/5_1_grt.odb -- \
	    sh -c 'rm -f $(ORFS_WORK)/reports/congestion*.rpt && $(ORFS_MAKE) do-5_1_grt'

route: grt
	@$(STAGE) route --inputs $(FLOW_CONFIG) $(ORFS_RESULTS)/5_1_grt.odb \
	    --outputs $(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/5_route.sdc -- \
	    $(ORFS_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# placed design for the open tools and the checks
place-def: place
	@$(STAGE) place-def --inputs $(ORFS_RESULTS)/3_place.odb flow/scripts/write_def.tcl \
	    --outputs $(FLOW_BUILD)/place.def $(FLOW_BUILD)/place.v -- \
	    sh -c 'ODB=$(ORFS_RESULTS)/3_place.odb OUTPUT=$(FLOW_BUILD)/place $(PNR_EXPORT) > $(FLOW_BUILD)/place_def.log 2>&1'

place-timing: place
	@$(STAGE) place-timing --inputs $(ORFS_RESULTS)/3_place.odb $(ORFS_RESULTS)/3_place.sdc flow/scripts/timing.tcl \
	    --outputs $(FLOW_BUILD)/place_timing.txt -- \
	    sh -c 'ODB=$(ORFS_RESULTS)/3_place.odb SDC=$(ORFS_RESULTS)/3_place.sdc REPORT=$(FLOW_BUILD)/place_timing.txt \
	    SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_TIMING) > $(FLOW_BUILD)/place_timing.log 2>&1'
	@cat $(FLOW_BUILD)/place_timing.txt

picture: place-def
	@$(STAGE) picture --inputs $(FLOW_BUILD)/place.def flow/scripts/picture.tcl --outputs $(FLOW_BUILD)/place.png -- \
	    sh -c 'DEF=$(FLOW_BUILD)/place.def IMAGE=$(FLOW_BUILD)/place.png LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/scripts/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1'

# Tracks taken in each gcell at the end of global routing, blockages included, and the edges
# over capacity. Global routing writes no congestion report where it ends with no overflow.
CONGESTION_REPORT = $(ORFS_WORK)/reports/congestion_post_recover_power.rpt
congestion-picture: grt
	@$(STAGE) grt-usage --inputs $(ORFS_RESULTS)/5_1_grt.odb flow/scripts/grt_usage.tcl \
	    --outputs $(FLOW_BUILD)/grt_usage.txt -- \
	    sh -c 'ODB=$(ORFS_RESULTS)/5_1_grt.odb OUTPUT=$(FLOW_BUILD)/grt_usage.txt $(PNR_GRT_USAGE) > $(FLOW_BUILD)/grt_usage.log 2>&1 || \
	    { tail -5 $(FLOW_BUILD)/grt_usage.log; exit 1; }'
	@$(STAGE) congestion-picture --inputs $(FLOW_BUILD)/grt_usage.txt $(wildcard $(CONGESTION_REPORT)) \
	    flow/scripts/congestion_map.py --outputs $(FLOW_BUILD)/congestion.png -- \
	    sh -c 'USAGE=$(FLOW_BUILD)/grt_usage.txt REPORT=$(wildcard $(CONGESTION_REPORT)) IMAGE=$(FLOW_BUILD)/congestion.png \
	    QT_QPA_PLATFORM=offscreen klayout -zz -r flow/scripts/congestion_map.py > $(FLOW_BUILD)/congestion_picture.log 2>&1 || \
	    { cat $(FLOW_BUILD)/congestion_picture.log; exit 1; }'
	@cat $(FLOW_BUILD)/congestion_picture.log

# checks
check-cells: synth place-def
	python3 checks/cell_check.py --approved $(KIT_DIR)/approved.txt --cell-lef $(CELL_LEF) --macro-lef $(SRAM_LEFS) \
	    --netlist $(SYNTH_NETLIST) $(FLOW_BUILD)/place.v

check-cells-route: route-def
	python3 checks/cell_check.py --approved $(KIT_DIR)/approved.txt --cell-lef $(CELL_LEF) --macro-lef $(SRAM_LEFS) \
	    --netlist $(FLOW_BUILD)/route.v

# The last global route, after the repairs, ends with no overflow. A miss listed in
# signoff/pending under this target's name is reported and lets the target pass.
check-overflow: grt
	@python3 checks/grt_overflow.py $(ORFS_WORK)/logs/5_1_grt.log || \
	{ grep -q '^check-overflow ' signoff/pending && echo "check-overflow: listed in signoff/pending"; }

check-floorplan: place-def
	python3 checks/floorplan_check.py --def $(FLOW_BUILD)/place.def --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
	    --config flow/config.mk --outline flow/design.mk --utilization $(PLACE_UTILIZATION) --scan-chains 16

flow-checks: check-cells check-floorplan

# routed design for the open tools and the checks
route-def: eco
	@$(STAGE) route-def --inputs $(ORFS_RESULTS)/5_eco.odb flow/scripts/write_def.tcl \
	    --outputs $(FLOW_BUILD)/route.def $(FLOW_BUILD)/route.v -- \
	    sh -c 'ODB=$(ORFS_RESULTS)/5_eco.odb OUTPUT=$(FLOW_BUILD)/route $(PNR_EXPORT) > $(FLOW_BUILD)/route_def.log 2>&1'

# ECO on the routed database: repairs what still misses in the sign-off extraction of
# the routed layout, which the sign-off command writes for each corner
ECO_PARASITICS := $(BUILD_DIR)/signoff/eco/parasitics
ECO_SPEFS := $(ECO_PARASITICS)/slow_1p08V_125C.spef $(ECO_PARASITICS)/fast_1p32V_m40C.spef

routed-def: route
	@$(STAGE) routed-def --inputs $(ORFS_RESULTS)/5_route.odb flow/scripts/write_def.tcl \
	    --outputs $(FLOW_BUILD)/routed.def $(FLOW_BUILD)/routed.v -- \
	    sh -c 'ODB=$(ORFS_RESULTS)/5_route.odb OUTPUT=$(FLOW_BUILD)/routed $(PNR_EXPORT) > $(FLOW_BUILD)/routed_def.log 2>&1'

eco-parasitics: routed-def
	@$(STAGE) eco-parasitics --inputs $(FLOW_BUILD)/routed.def $(FLOW_BUILD)/routed.v $(SIGNOFF_CONFIG) \
	    signoff/pdet.limits.toml --outputs $(ECO_SPEFS) -- \
	    signoff run $(SIGNOFF_CONFIG) -D layout=$(FLOW_BUILD)/routed --only parasitics --out $(BUILD_DIR)/signoff/eco

eco: eco-parasitics
	@$(STAGE) eco --inputs $(FLOW_CONFIG) flow/scripts/eco.tcl flow/scripts/fastroute.tcl flow/scripts/dont_use.tcl \
	    $(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/5_route.sdc $(ECO_SPEFS) \
	    --variables ECO_HOLD_ARGS --outputs $(ORFS_RESULTS)/5_eco.odb -- \
	    env ECO_SLOW_SPEF=$(word 1,$(ECO_SPEFS)) ECO_FAST_SPEF=$(word 2,$(ECO_SPEFS)) $(ORFS_ECO)

# fill, final report and GDS, from the ECO's database
final: eco
	@$(STAGE) final --inputs $(FLOW_CONFIG) $(ORFS_RESULTS)/5_eco.odb $(ORFS_RESULTS)/5_route.sdc \
	    --outputs $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.gds -- \
	    sh -c 'mkdir -p $(FINAL_RESULTS) && cp $(ORFS_RESULTS)/5_eco.odb $(FINAL_RESULTS)/5_route.odb && \
	    cp $(ORFS_RESULTS)/5_route.sdc $(FINAL_RESULTS)/5_route.sdc && $(ORFS_FINAL_MAKE) do-finish do-gds && \
	    cp $(FINAL_RESULTS)/6_final.def $(FLOW_BUILD)/final.def && \
	    cp $(FINAL_RESULTS)/6_final.v $(FLOW_BUILD)/final.v && cp $(FINAL_RESULTS)/6_final.gds $(FLOW_BUILD)/final.gds'

# hand-off views: timing models, abstract, GDS, netlists, SPEF, constraints and scan
# Every timing view comes from the sign-off extraction of the final layout, one SPEF a corner.
# The views are those of the block's own layout, or of the ECO's with a patch in eco/.
ifeq ($(ECO_PATCHES),)
VIEW_FINAL := final
VIEW_FLOW := $(FLOW_BUILD)
VIEW_FINAL_RESULTS := $(FINAL_RESULTS)
VIEW_CONFIG := $(SIGNOFF_CONFIG)
else
VIEW_FINAL := eco-final
VIEW_FLOW := $(ECO_FLOW)
VIEW_FINAL_RESULTS := $(ECO_FINAL_RESULTS)
VIEW_CONFIG := $(ECO_CONFIG)
endif
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_PARASITICS := $(BUILD_DIR)/signoff/views/parasitics
VIEW_SPEF_slow := $(VIEW_PARASITICS)/slow_1p08V_125C.spef
VIEW_SPEF_typ := $(VIEW_PARASITICS)/typ_1p20V_25C.spef
VIEW_SPEF_fast := $(VIEW_PARASITICS)/fast_1p32V_m40C.spef
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_SPEF_$(corner)))
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/pdet_$(mode)_$(corner).sdc))
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/pdet_$(corner).lib $(VIEWS_DIR)/pdet_$(corner).spef) \
    $(VIEWS_DIR)/pdet.lef $(VIEWS_DIR)/pdet.gds $(VIEWS_DIR)/pdet.v $(VIEWS_DIR)/pdet_power.v $(VIEWS_DIR)/pdet.stil
# The reset pins have no clocked budget, only a maximum delay that ignores clock latency,
# which a timing model cannot carry.
VIEW_ASYNC_PORTS := rst_n aresetn

.PHONY: view-parasitics view-sdc view-files check-views

view-parasitics: $(VIEW_FINAL)
	@$(STAGE) view-parasitics --inputs $(VIEW_FLOW)/final.def $(VIEW_FLOW)/final.v $(VIEW_FLOW)/final.gds \
	    $(VIEW_CONFIG) signoff/pdet.limits.toml --outputs $(VIEW_SPEFS) -- \
	    signoff run $(VIEW_CONFIG) --only parasitics --out $(BUILD_DIR)/signoff/views

# constraints of each mode and corner, with the mean register arrival resolved
# $(call view_sdc,MODE,CORNER)
view_sdc = ARRIVAL_LIBS="$(CORNER_LIBS_$(2))" ODB=$(VIEW_FINAL_RESULTS)/6_final.odb SPEF=$(VIEW_SPEF_$(2)) \
    ARRIVAL_SDC=flow/sdc/$(1).sdc ARRIVAL_FILE=$(VIEW_WORK)/arrival_$(1)_$(2).txt \
    $(PNR_ARRIVAL) > $(VIEW_WORK)/arrival_$(1)_$(2).log 2>&1 || { tail -3 $(VIEW_WORK)/arrival_$(1)_$(2).log; exit 1; }; \
    tclsh flow/scripts/resolve_sdc.tcl $(FLOW_SDC) $(1) $(VIEW_WORK)/arrival_$(1)_$(2).txt $(VIEWS_DIR)/pdet_$(1)_$(2).sdc || exit 1;

view-sdc: view-parasitics
	@$(STAGE) view-sdc --inputs $(VIEW_FINAL_RESULTS)/6_final.odb $(VIEW_SPEFS) $(FLOW_SDC) flow/sdc/func.sdc flow/sdc/shift.sdc \
	    flow/scripts/clock_arrival.tcl flow/scripts/resolve_sdc.tcl --outputs $(VIEW_SDCS) -- \
	    sh -c 'mkdir -p $(VIEW_WORK); $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(call view_sdc,$(mode),$(corner))))'

# timing model of each corner; abstract and netlists with the slow one
# $(call view_model,CORNER)
view_model = VIEW_CORNER=$(1) VIEW_LIBS="$(CORNER_LIBS_$(1))" ODB=$(VIEW_FINAL_RESULTS)/6_final.odb SPEF=$(VIEW_SPEF_$(1)) \
    VIEW_SDC=$(VIEWS_DIR)/pdet_func_$(1).sdc OUTPUT=$(VIEWS_DIR) $(if $(filter slow,$(1)),VIEW_PHYSICAL=1) \
    $(PNR_VIEWS) > $(VIEW_WORK)/views_$(1).log 2>&1 || { tail -3 $(VIEW_WORK)/views_$(1).log; exit 1; }; \
    cp $(VIEW_SPEF_$(1)) $(VIEWS_DIR)/pdet_$(1).spef || exit 1;

view-files: view-sdc
	@$(STAGE) view-files --inputs $(VIEW_FINAL_RESULTS)/6_final.odb $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_FLOW)/final.gds \
	    flow/scripts/views.tcl flow/scripts/scan_stil.py checks/scan_shift.py $(KIT_LIBERTY) --outputs $(VIEW_FILES) -- \
	    sh -c '$(foreach corner,$(VIEW_CORNERS),$(call view_model,$(corner))) \
	    cp $(VIEW_FLOW)/final.gds $(VIEWS_DIR)/pdet.gds && \
	    python3 flow/scripts/scan_stil.py --netlist $(VIEWS_DIR)/pdet.v --liberty $(KIT_LIBERTY) --top $(TOP) \
	    --chains $(SCAN_CHAINS) --out $(VIEWS_DIR)/pdet.stil > $(VIEW_WORK)/scan_stil.log 2>&1 || { cat $(VIEW_WORK)/scan_stil.log; exit 1; }'
	@tail -1 $(VIEW_WORK)/scan_stil.log

# each timing model against flat timing of the final layout, same constraints and SPEF
VIEW_CHECKS := $(BUILD_DIR)/checks/views
# $(call view_timing,CORNER,DRIVEN,SIDE,OUTPUT)
view_timing = TIMING_LIBS="$(CORNER_LIBS_$(1))" TIMING_SDC=$(VIEWS_DIR)/pdet_func_$(1).sdc TIMING_SKIP="$(VIEW_ASYNC_PORTS)" \
    TIMING_DRIVEN=$(2) TIMING_SIDE=$(3) TIMING_REPORT=$(4).txt ODB=$(VIEW_FINAL_RESULTS)/6_final.odb SPEF=$(VIEW_SPEF_$(1)) \
    MODEL_LIB=$(VIEWS_DIR)/pdet_$(1).lib WRAPPER=$(VIEW_CHECKS)/model_top.v WRAPPER_TOP=pdet_model \
    $(PNR_VIEW_TIMING) > $(4).log 2>&1;
# The check holds each model to flat timing twice: with the ideal input edge it was written
# with, and with the SDC's driving cell and loads on both sides, as the SoC will read it.
# $(call view_check,CORNER)
view_check = $(call view_timing,$(1),0,flat,$(VIEW_CHECKS)/flat_$(1)) $(call view_timing,$(1),0,model,$(VIEW_CHECKS)/model_$(1)) \
    python3 checks/view_timing.py compare --flat $(VIEW_CHECKS)/flat_$(1).txt --model $(VIEW_CHECKS)/model_$(1).txt \
    --label $(1) || status=1; \
    $(call view_timing,$(1),1,flat,$(VIEW_CHECKS)/flat_driven_$(1)) $(call view_timing,$(1),1,model,$(VIEW_CHECKS)/model_driven_$(1)) \
    python3 checks/view_timing.py compare --flat $(VIEW_CHECKS)/flat_driven_$(1).txt \
    --model $(VIEW_CHECKS)/model_driven_$(1).txt --label "$(1) driven" --by-slack || status=1;

check-views:
	@mkdir -p $(VIEW_CHECKS)
	@rm -f $(VIEW_CHECKS)/*.txt
	@python3 checks/view_timing.py wrapper --netlist $(VIEWS_DIR)/pdet.v --top $(TOP) --model-top pdet_model \
	    --instance block --out $(VIEW_CHECKS)/model_top.v
	@status=0; $(foreach corner,$(VIEW_CORNERS),$(call view_check,$(corner))) \
	python3 checks/abstract_lef.py --lef $(VIEWS_DIR)/pdet.lef --netlist $(VIEWS_DIR)/pdet.v --top $(TOP) \
	    --free-layer TopMetal2 || status=1; \
	exit $$status

views: view-files
	@$(MAKE) --no-print-directory check-views

# picture of the final layout from its GDS: Metal2 to Metal4 and the macro outlines
gds-picture: final
	@$(STAGE) gds-picture --inputs $(FLOW_BUILD)/final.gds flow/scripts/gds_picture.py --outputs $(FLOW_BUILD)/final.png -- \
	    sh -c 'GDS=$(FLOW_BUILD)/final.gds IMAGE=$(FLOW_BUILD)/final.png LAYER_PROPERTIES=$(PLATFORM_DIR)/sg13g2.lyp \
	    SHOWN_LAYERS="10 30 50" QT_QPA_PLATFORM=offscreen klayout -zz -r flow/scripts/gds_picture.py'

# the final layout with the spare cells marked
spare-picture: final
	@python3 flow/scripts/eco_marks.py --def $(FLOW_BUILD)/final.def --named spare_ --size 12 --out $(FLOW_BUILD)/spare_marks.txt
	@GDS=$(FLOW_BUILD)/final.gds IMAGE=$(FLOW_BUILD)/spares.png LAYER_PROPERTIES=$(PLATFORM_DIR)/sg13g2.lyp \
	    SHOWN_LAYERS="10 30 50" MARKS=$(FLOW_BUILD)/spare_marks.txt QT_QPA_PLATFORM=offscreen klayout -zz -r flow/scripts/gds_picture.py

# pin table of the integration notes, and every pin in the views
pin-table: final
	@test -n "$(PIN_SOURCE)" || { echo "pin-table: set PIN_SOURCE to the run and commit of the layout"; exit 1; }
	@mkdir -p $(BUILD_DIR)/views
	python3 flow/scripts/pin_table.py --def $(FLOW_BUILD)/final.def --source "$(PIN_SOURCE)" \
	    --out doc/pins.rst --csv $(BUILD_DIR)/views/pdet_pins.csv

# spare cells of a layout against the floorplan manual
SPARE_DEF = $(or $(LAYOUT_DEF),$(FLOW_BUILD)/final.def)
check-spares:
	python3 checks/spare_check.py --def $(SPARE_DEF) --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --manual doc/floorplan.rst \
	    $(if $(SPARE_USED),--used $(SPARE_USED))

# pins of a layout against the integration notes' pin table and the frozen placement
PIN_DEF = $(or $(LAYOUT_DEF),$(FLOW_BUILD)/final.def)
check-pins:
	@mkdir -p $(BUILD_DIR)/checks/pins
	@python3 flow/scripts/pin_table.py --def $(PIN_DEF) --source "the layout under check" \
	    --out $(BUILD_DIR)/checks/pins/pins.rst --csv $(BUILD_DIR)/checks/pins/pins.csv
	python3 checks/pin_check.py --table doc/pins.rst --layout-table $(BUILD_DIR)/checks/pins/pins.rst \
	    --csv $(BUILD_DIR)/checks/pins/pins.csv --placement flow/pin_placement.tcl --def $(PIN_DEF) --lef $(CELL_LEF)

hold-buffers: final
	python3 checks/hold_buffers.py --def $(FLOW_BUILD)/final.def --lef $(CELL_LEF) $(SRAM_LEFS)

# cell area by kind, of the final layout or of LAYOUT_DEF
AREA_DEF = $(or $(LAYOUT_DEF),$(FLOW_BUILD)/final.def)
cell-area:
	@mkdir -p $(BUILD_DIR)/checks
	python3 flow/scripts/cell_area.py --def $(AREA_DEF) --lef $(CELL_LEF) $(SRAM_LEFS) --netlist $(SYNTH_NETLIST) \
	    --out $(BUILD_DIR)/checks/cell_area.txt

check-cells-final: final
	python3 checks/cell_check.py --approved $(KIT_DIR)/approved.txt --cell-lef $(CELL_LEF) --macro-lef $(SRAM_LEFS) \
	    --netlist $(FLOW_BUILD)/final.v --gds $(FLOW_BUILD)/final.gds

# sample count wrap
# The interface has no preset, so this run deposits the count from a bench around the main one. The
# sign-off's mutant draw flattens the design, where those registers cannot be named.
WRAP_DIR = $(CHECKS_DIR)/count_wrap
WRAP_SOURCES = $(SIM_MACROS) $(RTL_FILES) tb/pdet_tb.sv tb/pdet_wrap_tb.sv
WRAP_TIMEOUT := 300

count-wrap: $(CHECKS_DIR)/cells/sg13g2_stdcell.v
	@test -n "$(RTL_FILES)" || { echo "count-wrap: no RTL files, $(DESIGN_JSON) is missing or lists none"; exit 1; }
	@for file in $(WRAP_SOURCES) $(SIM_CELLS); do test -f $$file || { echo "count-wrap: $$file not found"; exit 1; }; done
	@rm -rf $(WRAP_DIR)
	@mkdir -p $(WRAP_DIR)
	@$(SIM_VERILATE) --Mdir $(WRAP_DIR)/obj --top-module pdet_wrap_tb -o bench $(addprefix -v ,$(SIM_CELLS)) \
	    $(WRAP_SOURCES) > $(WRAP_DIR)/build.log 2>&1 || { tail -20 $(WRAP_DIR)/build.log; echo "count-wrap: FAILED, the bench does not build"; exit 1; }
	@status=0; timeout $(WRAP_TIMEOUT) $(WRAP_DIR)/obj/bench +test=wrap > $(WRAP_DIR)/run.log 2>&1 || status=$$?; \
	grep -E '^(ERROR|BENCH|case|count)' $(WRAP_DIR)/run.log | head -60; \
	if [ $$status -eq 124 ]; then echo "count-wrap: FAILED, the run timed out after $(WRAP_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "count-wrap: FAILED, exit status $$status, log in $(patsubst $(CURDIR)/%,%,$(WRAP_DIR))/run.log"; exit 1; fi; \
	test "$$(grep -E '^BENCH (PASS|FAIL)' $(WRAP_DIR)/run.log | tail -1)" = "BENCH PASS" || { echo "count-wrap: FAILED, the bench gave no verdict"; exit 1; }; \
	echo "count-wrap: passed, log in $(patsubst $(CURDIR)/%,%,$(WRAP_DIR))/run.log"

# frozen pin positions
# PIN_PLACEMENT_SOURCE is the pin placement that the flow wrote for the layout whose pins
# are to be kept (results/3_2_place_iop.tcl of its build).
.PHONY: pin-placement
pin-placement:
	@test -f "$(PIN_PLACEMENT_SOURCE)" || { echo "pin-placement: set PIN_PLACEMENT_SOURCE to a written pin placement"; exit 1; }
	@test -n "$(PIN_PLACEMENT_LAYOUT)" || { echo "pin-placement: set PIN_PLACEMENT_LAYOUT to the run and commit of that layout"; exit 1; }
	@{ echo "# generated by make pin-placement from the pin placement of $(PIN_PLACEMENT_LAYOUT)"; \
	    grep '^place_pin ' $(PIN_PLACEMENT_SOURCE); } > flow/pin_placement.tcl
	@count=$$(grep -c '^place_pin ' flow/pin_placement.tcl); test $$count -gt 0 || { echo "pin-placement: no pin in $(PIN_PLACEMENT_SOURCE)"; exit 1; }; \
	echo "pin-placement: $$count pins written to flow/pin_placement.tcl"

# sign-off
SIGNOFF_OUT := $(BUILD_DIR)/signoff

.PHONY: bench model-test early layout-check ci final views check-cells-final hold-buffers signoff worst-paths gds-picture pin-table count-wrap
.PHONY: check-spares check-pins spare-picture cell-area

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

model-test:
	python3 model/test_model.py

early: place-def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.def --out $(SIGNOFF_OUT)/early

layout-check: route-def
	signoff run $(SIGNOFF_CONFIG) -D layout=$(FLOW_BUILD)/route --only placement,macros,grid,routing,slack,sdc,constrained,exceptions \
	    --out $(SIGNOFF_OUT)/layout

# The block's layout is built through routing and checked, and its routed netlist proved.
# With a patch in eco/, the block is built and checked through placement, and the ECO is
# applied to its routed database and checked and proved in eco-ci.
ifeq ($(ECO_PATCHES),)
ci: bench count-wrap model-test reset-xcheck early check-floorplan check-cells check-overflow layout-check check-cells-route
	$(MAKE) check-spares check-pins LAYOUT_DEF=$(FLOW_BUILD)/route.def
	$(MAKE) scan-shift NETLIST=$(FLOW_BUILD)/route.v
	$(MAKE) equiv NETLIST=$(FLOW_BUILD)/route.v
else
ci: model-test early check-floorplan check-cells
	$(MAKE) eco-ci
endif

# worst endpoints of the last whole sign-off, for the run records
WORST_PATHS_RUN ?= $(if $(ECO_PATCHES),pdet_eco,pdet)
worst-paths:
	python3 flow/scripts/worst_paths.py --timing $(SIGNOFF_OUT)/$(WORST_PATHS_RUN)/timing --mode func
	python3 flow/scripts/worst_paths.py --timing $(SIGNOFF_OUT)/$(WORST_PATHS_RUN)/timing --mode shift

# The own checks run even when the sign-off command fails, and the target fails
# if either does. With a patch in eco/, signoff signs off the ECO's layout.
ifeq ($(ECO_PATCHES),)
signoff: final
	@mkdir -p $(BUILD_DIR)/checks
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/pdet || status=1; \
	$(MAKE) -k check-cells-final reset-xcheck count-wrap check-floorplan check-overflow hold-buffers clock-insertion \
	    check-spares check-pins || status=1; \
	$(MAKE) reset-xcheck-netlist NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	$(MAKE) scan-shift NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	exit $$status
else
signoff: eco-final eco-synth
	@status=0; \
	signoff run $(ECO_CONFIG) --out $(SIGNOFF_OUT)/pdet_eco || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status
endif
