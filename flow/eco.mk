# metal-only ECO on the routed layout of the release
# The RTL and test changes are patches in eco/, applied to a copy under build/eco/src. The
# release's own database is built as before and stays as it is; the ECO rewires spare cells
# in a copy.
# With no patch in eco/ these targets are not used: make signoff, make views and make ci
# then take the block's own layout.
ECO_DIR := $(BUILD_DIR)/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_SOURCE_REL := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN_JSON := $(ECO_DIR)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/pdet.v
ECO_FLOW := $(ECO_DIR)/flow
ECO_RESULTS := $(ECO_FLOW)/results
ECO_FINAL_RESULTS := $(ECO_FLOW)/final/results
ECO_CONFIG := signoff/pdet_eco.toml
ECO_STAGE = python3 flow/scripts/stage.py --stamps $(ECO_DIR)/stamps
# An ECO names the cases that only its patched model generates, and its own test, which runs
# ahead of the release's test that prints the same figure, for example
#   ECO_CASES := CASE
#   ECO_BENCH := --test TEST --ahead-of RELEASE_TEST --plusargs "+cases=$(ECO_SOURCE_REL)/tests/cases/"
ECO_CASES :=
ECO_BENCH :=
# the fix: Tcl scripts in eco/ that wire spares with the procedures of eco_spares.tcl
ECO_FIX := $(sort $(wildcard eco/*.tcl))
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE_REL)/,$(RTL_FILES))
ECO_LIBERTY = $(SYNTH_LIBS)
ECO_ORFS = $(call ORFS_MAKE_IN,$(ECO_RESULTS),$(ECO_FLOW))
ECO_FINAL_ORFS = $(call ORFS_MAKE_IN,$(ECO_FINAL_RESULTS),$(ECO_FLOW)/final)

.PHONY: eco-source eco-synth eco-cones eco-spares eco-final eco-route-def

# patched copy of the RTL, bench and model, the cases that only the patch has, and design.json
eco-source:
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: no patch in eco/"; exit 1; }
	@mkdir -p $(ECO_DIR)
	@$(ECO_STAGE) source --inputs $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py) $(DESIGN_JSON) \
	    $(wildcard tests/cases/*/*) \
	    flow/scripts/eco_design.py --outputs $(ECO_DESIGN_JSON) -- \
	    sh -c 'rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r rtl tb model tests $(ECO_SOURCE)/ && \
	    for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done && \
	    $(if $(ECO_CASES),python3 $(ECO_SOURCE)/model/gen_cases.py --out $(ECO_SOURCE)/tests/cases $(ECO_CASES) &&) \
	    python3 flow/scripts/eco_design.py $(DESIGN_JSON) --source $(ECO_SOURCE_REL) $(ECO_BENCH) --out $(ECO_DESIGN_JSON)'

# synthesis of the patched RTL, with the release's script
eco-synth: eco-source
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) FLOW_BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL_FILES)"

# changed registers and their cones
eco-cones: eco-synth
	@$(ECO_STAGE) cones --inputs $(SYNTH_NETLIST) $(ECO_NETLIST) $(ECO_LIBERTY) flow/scripts/eco_cones.py \
	    --outputs $(ECO_DIR)/cones.tcl $(ECO_DIR)/cones.txt -- \
	    python3 flow/scripts/eco_cones.py --liberty $(ECO_LIBERTY) --old $(SYNTH_NETLIST) --new $(ECO_NETLIST) \
	    --tcl $(ECO_DIR)/cones.tcl --report $(ECO_DIR)/cones.txt

# Metal-only: spare cells of the release's final database rewired, and only their nets
# routed again. No repair runs, since none may add or size a cell.
ECO_REACH := 330
ECO_RECORD := $(ECO_DIR)/spares_used.txt
eco-spares: final
	@test -n "$(ECO_FIX)" || { echo "eco-spares: no fix script in eco/"; exit 1; }
	@$(ECO_STAGE) spares --inputs $(FLOW_CONFIG) flow/scripts/eco_spares.tcl flow/scripts/fastroute.tcl \
	    $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.sdc $(ECO_FIX) $(FLOW_BUILD)/final.v \
	    --outputs $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(ECO_RECORD) -- \
	    sh -c 'mkdir -p $(ECO_RESULTS) && cp $(FINAL_RESULTS)/6_final.odb $(ECO_RESULTS)/6_start.odb && \
	    cp $(FINAL_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_start.sdc && \
	    ECO_FIX="$(abspath $(ECO_FIX))" ECO_NETLIST_FINAL=$(FLOW_BUILD)/final.v ECO_REACH=$(ECO_REACH) ECO_RECORD=$(ECO_RECORD) \
	    $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_spares.tcl) RUN_LOG_NAME_STEM=5_spares'

# fill, final report and GDS of the ECO
eco-final: eco-spares
	@$(ECO_STAGE) final --inputs $(FLOW_CONFIG) $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc \
	    --outputs $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.gds -- \
	    sh -c 'mkdir -p $(ECO_FINAL_RESULTS) && cp $(ECO_RESULTS)/5_route.odb $(ECO_FINAL_RESULTS)/5_route.odb && \
	    cp $(ECO_RESULTS)/5_route.sdc $(ECO_FINAL_RESULTS)/5_route.sdc && $(ECO_FINAL_ORFS) do-finish do-gds && \
	    cp $(ECO_FINAL_RESULTS)/6_final.def $(ECO_FLOW)/final.def && \
	    cp $(ECO_FINAL_RESULTS)/6_final.v $(ECO_FLOW)/final.v && cp $(ECO_FINAL_RESULTS)/6_final.gds $(ECO_FLOW)/final.gds'

# routed netlist of the ECO, before fill, for the proofs in CI
eco-route-def: eco-spares
	@$(ECO_STAGE) route-def --inputs $(ECO_RESULTS)/5_route.odb flow/scripts/write_def.tcl \
	    --outputs $(ECO_FLOW)/route.def $(ECO_FLOW)/route.v -- \
	    sh -c 'ODB=$(ECO_RESULTS)/5_route.odb OUTPUT=$(ECO_FLOW)/route $(PNR_EXPORT) > $(ECO_FLOW)/route_def.log 2>&1'

# The ECO's netlist is proved equal to the patched RTL, and must differ from the release's RTL.
ECO_EQUIV_NETLIST = $(or $(NETLIST),$(ECO_FLOW)/route.v)

.PHONY: eco-equiv eco-bench eco-checks eco-layout-check eco-picture

eco-equiv: eco-synth
	@$(MAKE) --no-print-directory equiv NETLIST=$(ECO_EQUIV_NETLIST) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	    RTL_FILES="$(ECO_RTL_FILES)" EQUIV_DIR=$(ECO_DIR)/equiv EQUIV_USED=$(ECO_RECORD)
	@$(MAKE) --no-print-directory equiv-differs NETLIST=$(ECO_EQUIV_NETLIST) EQUIV_DIR=$(ECO_DIR)/equiv-release \
	    EQUIV_USED=$(ECO_RECORD) EQUIV_NAMES=

# the patched RTL with the locked bench and the false long-field run
eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco-function

eco-layout-check: eco-route-def eco-source
	signoff run $(ECO_CONFIG) -D layout=$(ECO_FLOW)/route --only frozen,placement,macros,grid,routing,slack,sdc,constrained,exceptions \
	    --out $(SIGNOFF_OUT)/eco-layout

# the own checks on the ECO's layout and patched RTL; each runs, and the target fails if any does
eco-checks: eco-final eco-source
	@mkdir -p $(BUILD_DIR)/checks
	@status=0; \
	python3 checks/cell_check.py --approved $(KIT_DIR)/approved.txt --cell-lef $(CELL_LEF) --macro-lef $(SRAM_LEFS) \
	    --netlist $(ECO_FLOW)/final.v --gds $(ECO_FLOW)/final.gds || status=1; \
	python3 checks/floorplan_check.py --def $(ECO_FLOW)/final.def --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
	    --config flow/config.mk --outline flow/design.mk --scan-chains 16 || status=1; \
	python3 checks/hold_buffers.py --def $(ECO_FLOW)/final.def --lef $(CELL_LEF) $(SRAM_LEFS) || status=1; \
	$(MAKE) --no-print-directory clock-insertion CLOCK_ODB=$(ECO_FINAL_RESULTS)/6_final.odb \
	    CLOCK_PARASITICS=$(SIGNOFF_OUT)/pdet_eco/parasitics || status=1; \
	$(MAKE) --no-print-directory -k reset-xcheck count-wrap RTL_FILES="$(ECO_RTL_FILES)" || status=1; \
	$(MAKE) --no-print-directory reset-xcheck-netlist NETLIST=$(ECO_FLOW)/final.v || status=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_FLOW)/final.v SCAN_REPORT= || status=1; \
	$(MAKE) --no-print-directory check-spares LAYOUT_DEF=$(ECO_FLOW)/final.def SPARE_USED=$(ECO_RECORD) || status=1; \
	$(MAKE) --no-print-directory check-pins LAYOUT_DEF=$(ECO_FLOW)/final.def || status=1; \
	exit $$status

# pictures of the ECO's layout with the used spares and the wires of the rerouted nets marked:
# the die, and the patch's region
eco-picture: eco-final
	@python3 flow/scripts/eco_marks.py --def $(ECO_FLOW)/final.def --used $(ECO_RECORD) --size 24 --wire 6 \
	    --out $(ECO_DIR)/marks.txt
	@python3 flow/scripts/eco_marks.py --def $(ECO_FLOW)/final.def --used $(ECO_RECORD) --size 6 --wire 1.5 \
	    --out $(ECO_DIR)/marks_small.txt --zoom $(ECO_DIR)/zoom.txt
	@GDS=$(ECO_FLOW)/final.gds IMAGE=$(ECO_DIR)/eco_die.png LAYER_PROPERTIES=$(PLATFORM_DIR)/sg13g2.lyp \
	    SHOWN_LAYERS="10 30 50" MARKS=$(ECO_DIR)/marks.txt QT_QPA_PLATFORM=offscreen klayout -zz -r flow/scripts/gds_picture.py
	@GDS=$(ECO_FLOW)/final.gds IMAGE=$(ECO_DIR)/eco_region.png LAYER_PROPERTIES=$(PLATFORM_DIR)/sg13g2.lyp \
	    SHOWN_LAYERS="50" MARKS=$(ECO_DIR)/marks_small.txt ZOOM="$$(cat $(ECO_DIR)/zoom.txt)" WIDTH=900 \
	    QT_QPA_PLATFORM=offscreen klayout -zz -r flow/scripts/gds_picture.py

# CI of an ECO: the patched RTL's bench, coverage and mutants, the ECO's routed layout,
# its cells and scan chains, and both proofs
.PHONY: eco-ci
eco-ci: eco-route-def eco-synth
	@status=0; \
	$(MAKE) --no-print-directory eco-bench || status=1; \
	(cd $(ECO_SOURCE) && python3 model/test_model.py) || status=1; \
	$(MAKE) --no-print-directory -k reset-xcheck count-wrap RTL_FILES="$(ECO_RTL_FILES)" || status=1; \
	$(MAKE) --no-print-directory eco-layout-check || status=1; \
	python3 checks/cell_check.py --approved $(KIT_DIR)/approved.txt --cell-lef $(CELL_LEF) --macro-lef $(SRAM_LEFS) \
	    --netlist $(ECO_FLOW)/route.v || status=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_FLOW)/route.v SCAN_REPORT= || status=1; \
	$(MAKE) --no-print-directory check-spares LAYOUT_DEF=$(ECO_FLOW)/route.def SPARE_USED=$(ECO_RECORD) || status=1; \
	$(MAKE) --no-print-directory check-pins LAYOUT_DEF=$(ECO_FLOW)/route.def || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	exit $$status
