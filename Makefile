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

.PHONY: kit synth floorplan place cts grt route routed-def eco-parasitics eco
.PHONY: place-def place-timing picture check-cells check-cells-route check-floorplan flow-checks
.PHONY: grt-def congestion-picture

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
	    --variables RTL_INCLUDES --outputs $(SYNTH_NETLIST) $(SYNTH_DIR)/stages/hints.lec -- \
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
	@$(STAGE) place --inputs $(FLOW_CONFIG) flow/scripts/port_regions.tcl flow/scripts/scan_stitch.tcl flow/scripts/pins.tcl flow/scripts/macro_flops.tcl flow/scripts/first_mux.tcl flow/scripts/post_global_place.tcl flow/scripts/reset_ports.tcl \
	    $(ORFS_RESULTS)/2_floorplan.odb $(ORFS_RESULTS)/2_floorplan.sdc \
	    --outputs $(ORFS_RESULTS)/3_place.odb $(ORFS_RESULTS)/3_place.sdc -- $(ORFS_MAKE) do-place

cts: place
	@$(STAGE) cts --inputs $(FLOW_CONFIG) flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/memory_clock.tcl $(FLOW_SDC) \
	    $(ORFS_RESULTS)/3_place.odb $(ORFS_RESULTS)/3_place.sdc \
	    --outputs $(ORFS_RESULTS)/4_cts.odb $(ORFS_RESULTS)/4_cts.sdc -- $(ORFS_MAKE) do-cts

grt: cts
	@$(STAGE) grt --inputs $(FLOW_CONFIG) flow/scripts/fastroute.tcl $(ORFS_RESULTS)/4_cts.odb $(ORFS_RESULTS)/4_cts.sdc \
	    --outputs $(ORFS_RESULTS)/5_1_grt.odb -- $(ORFS_MAKE) do-5_1_grt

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

# global route for the open tools: gcell edges over capacity after the step's repairs
grt-def: grt
	@$(STAGE) grt-def --inputs $(ORFS_RESULTS)/5_1_grt.odb flow/scripts/write_def.tcl \
	    --outputs $(FLOW_BUILD)/grt.def $(FLOW_BUILD)/grt.v -- \
	    sh -c 'ODB=$(ORFS_RESULTS)/5_1_grt.odb OUTPUT=$(FLOW_BUILD)/grt $(PNR_EXPORT) > $(FLOW_BUILD)/grt_def.log 2>&1'

congestion-picture: grt-def
	@$(STAGE) congestion-picture --inputs $(FLOW_BUILD)/grt.def $(ORFS_WORK)/reports/congestion_post_recover_power.rpt \
	    flow/scripts/congestion_picture.tcl --outputs $(FLOW_BUILD)/congestion.png -- \
	    sh -c 'DEF=$(FLOW_BUILD)/grt.def REPORT=$(ORFS_WORK)/reports/congestion_post_recover_power.rpt \
	    IMAGE=$(FLOW_BUILD)/congestion.png LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/scripts/congestion_picture.tcl > $(FLOW_BUILD)/congestion_picture.log 2>&1'

# checks
check-cells: synth place-def
	python3 checks/cell_check.py --approved $(KIT_DIR)/approved.txt --cell-lef $(CELL_LEF) --macro-lef $(SRAM_LEFS) \
	    --netlist $(SYNTH_NETLIST) $(FLOW_BUILD)/place.v

check-cells-route: route-def
	python3 checks/cell_check.py --approved $(KIT_DIR)/approved.txt --cell-lef $(CELL_LEF) --macro-lef $(SRAM_LEFS) \
	    --netlist $(FLOW_BUILD)/route.v

check-floorplan: place-def
	python3 checks/floorplan_check.py --def $(FLOW_BUILD)/place.def --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
	    --config flow/config.mk --outline flow/design.mk --scan-chains 16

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
	    --outputs $(ORFS_RESULTS)/5_eco.odb -- \
	    env ECO_SLOW_SPEF=$(word 1,$(ECO_SPEFS)) ECO_FAST_SPEF=$(word 2,$(ECO_SPEFS)) $(ORFS_ECO)

# fill, final report and GDS, from the ECO's database
final: eco
	@$(STAGE) final --inputs $(FLOW_CONFIG) $(ORFS_RESULTS)/5_eco.odb $(ORFS_RESULTS)/5_route.sdc \
	    --outputs $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.gds -- \
	    sh -c 'mkdir -p $(FINAL_RESULTS) && cp $(ORFS_RESULTS)/5_eco.odb $(FINAL_RESULTS)/5_route.odb && \
	    cp $(ORFS_RESULTS)/5_route.sdc $(FINAL_RESULTS)/5_route.sdc && $(ORFS_FINAL_MAKE) do-finish do-gds && \
	    cp $(FINAL_RESULTS)/6_final.def $(FLOW_BUILD)/final.def && \
	    cp $(FINAL_RESULTS)/6_final.v $(FLOW_BUILD)/final.v && cp $(FINAL_RESULTS)/6_final.gds $(FLOW_BUILD)/final.gds'

# hand-off views: timing models, abstract, GDS, netlist, SPEF and constraints
VIEWS_DIR := $(BUILD_DIR)/views
views: final
	@$(STAGE) views --inputs $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.spef flow/scripts/views.tcl \
	    $(FLOW_SDC) flow/sdc/func.sdc flow/sdc/shift.sdc $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.v \
	    --outputs $(foreach corner,slow typ fast,$(VIEWS_DIR)/pdet_$(corner).lib) $(VIEWS_DIR)/pdet.lef $(VIEWS_DIR)/pdet.gds \
	    $(VIEWS_DIR)/pdet.v $(VIEWS_DIR)/pdet.spef -- \
	    sh -c 'mkdir -p $(VIEWS_DIR) && for corner in slow typ fast; do \
	    case $$corner in slow) libs="$(CORNER_LIBS_slow)";; typ) libs="$(CORNER_LIBS_typ)";; fast) libs="$(CORNER_LIBS_fast)";; esac; \
	    VIEW_CORNER=$$corner VIEW_LIBS="$$libs" ODB=$(FINAL_RESULTS)/6_final.odb SPEF=$(FINAL_RESULTS)/6_final.spef \
	    VIEW_SDC=flow/sdc/func.sdc OUTPUT=$(VIEWS_DIR) $(PNR_VIEWS) > $(VIEWS_DIR)/$$corner.log 2>&1 || exit 1; done && \
	    cp $(FLOW_BUILD)/final.gds $(VIEWS_DIR)/pdet.gds && cp $(FLOW_BUILD)/final.v $(VIEWS_DIR)/pdet.v && \
	    cp $(FINAL_RESULTS)/6_final.spef $(VIEWS_DIR)/pdet.spef && cp $(FLOW_SDC) flow/sdc/func.sdc flow/sdc/shift.sdc $(VIEWS_DIR)/'

hold-buffers: final
	python3 checks/hold_buffers.py --def $(FLOW_BUILD)/final.def --lef $(CELL_LEF) $(SRAM_LEFS)

check-cells-final: final
	python3 checks/cell_check.py --approved $(KIT_DIR)/approved.txt --cell-lef $(CELL_LEF) --macro-lef $(SRAM_LEFS) \
	    --netlist $(FLOW_BUILD)/final.v --gds $(FLOW_BUILD)/final.gds

# sign-off
SIGNOFF_OUT := $(BUILD_DIR)/signoff

.PHONY: bench model-test early layout-check ci final views check-cells-final hold-buffers signoff

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

model-test:
	python3 model/test_model.py

early: place-def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.def --out $(SIGNOFF_OUT)/early

layout-check: route-def
	signoff run $(SIGNOFF_CONFIG) -D layout=$(FLOW_BUILD)/route --only placement,macros,grid,routing,slack,sdc,constrained,exceptions \
	    --out $(SIGNOFF_OUT)/layout

ci: bench model-test reset-xcheck early check-floorplan check-cells layout-check check-cells-route
	$(MAKE) scan-shift NETLIST=$(FLOW_BUILD)/route.v
	$(MAKE) equiv NETLIST=$(FLOW_BUILD)/route.v

# The own checks run even when the sign-off command fails, and the target fails
# if either does.
signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/pdet || status=1; \
	$(MAKE) -k check-cells-final reset-xcheck check-floorplan hold-buffers clock-insertion || status=1; \
	$(MAKE) reset-xcheck-netlist NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	$(MAKE) scan-shift NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	exit $$status
