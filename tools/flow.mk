# tools
SYNTH_TOOL := /usr/local/bin/gatesyn
PNR_TOOL := /usr/local/bin/laypnr
FLOW_THREADS := 4

# kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SRAM_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# synthesis
# Macro views come last, since the first Liberty file sets the units.
SYNTH_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
SYNTH_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
SYNTH_INPUTS = tools/synth.tcl $(SYNTH_TOOL) $(SYNTH_LIBS) $(SYNTH_LEFS)
SYNTH_RUN = env DONT_USE_FILE=$(KIT_DIR)/dont_use.txt SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
    SYNTH_THREADS=$(FLOW_THREADS) SYNTH_TOP=$(TOP) RTL_FILE_LIST=$(SYNTH_DIR)/rtl_files.f \
    RTL_INCLUDES="$(RTL_INCLUDES)" SYNTH_SDC=$(FLOW_SDC) TMPDIR=/tmp \
    $(SYNTH_TOOL) tools/synth.tcl $(SYNTH_NETLIST) $(SYNTH_DIR)

# place and route, in the stock flow
ORFS_WORK := $(BUILD_DIR)/flow
ORFS_RESULTS := $(ORFS_WORK)/results
# The final stage has folders of its own, so that it reads the ECO's database as its
# routed input while the routed database of the flow stays as it was.
FINAL_RESULTS := $(ORFS_WORK)/final/results
ORFS_MAKE_IN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
    WORK_HOME=$(ORFS_WORK) RESULTS_DIR=$(1) LOG_DIR=$(2)/logs REPORTS_DIR=$(2)/reports \
    OBJECTS_DIR=$(ORFS_WORK)/objects BUILD_DIR=$(BUILD_DIR) OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(FLOW_THREADS)
ORFS_MAKE = $(call ORFS_MAKE_IN,$(ORFS_RESULTS),$(ORFS_WORK))
ORFS_FINAL_MAKE = $(call ORFS_MAKE_IN,$(FINAL_RESULTS),$(ORFS_WORK)/final)

# ECO on the routed database: ORFS_ECO writes 5_eco.odb beside 5_route.odb
# The hold repair pads every endpoint near its margin unless it is told to take only those
# that miss it: at release 1.5 it added 1,050 buffers where 9 endpoints missed.
export ECO_HOLD_ARGS := -hold_missed_only
ORFS_ECO = $(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=5_eco
PNR_INPUTS = $(PNR_TOOL) $(FLOW_HOME)/Makefile

# a database as DEF and Verilog: PNR_EXPORT ODB OUTPUT_STEM
PNR_EXPORT = $(PNR_TOOL) -threads $(FLOW_THREADS) -exit flow/scripts/write_def.tcl

# hand-off timing model of one corner, with the abstract and netlists where VIEW_PHYSICAL is set:
# PNR_VIEWS VIEW_CORNER VIEW_LIBS ODB SPEF VIEW_SDC OUTPUT
PNR_VIEWS = $(PNR_TOOL) -threads $(FLOW_THREADS) -exit flow/scripts/views.tcl

# tracks and usage of each gcell in a global route database: PNR_GRT_USAGE ODB OUTPUT
PNR_GRT_USAGE = $(PNR_TOOL) -threads $(FLOW_THREADS) -exit flow/scripts/grt_usage.tcl

# mean register clock arrival of one mode and corner:
# PNR_ARRIVAL ARRIVAL_LIBS ODB SPEF ARRIVAL_SDC ARRIVAL_FILE
PNR_ARRIVAL = $(PNR_TOOL) -threads $(FLOW_THREADS) -exit flow/scripts/clock_arrival.tcl

# port timing of the final layout or of its timing model:
# PNR_VIEW_TIMING TIMING_SIDE TIMING_DRIVEN TIMING_LIBS TIMING_SDC TIMING_SKIP TIMING_REPORT,
# with ODB SPEF or MODEL_LIB WRAPPER WRAPPER_TOP
PNR_VIEW_TIMING = $(PNR_TOOL) -threads $(FLOW_THREADS) -exit checks/view_timing.tcl

# slack of a database at each corner: PNR_TIMING ODB SDC REPORT
PNR_TIMING = $(PNR_TOOL) -threads $(FLOW_THREADS) -exit flow/scripts/timing.tcl
