# simulator
SIM_TOOL := /usr/local/bin/poppy
SIM_THREADS := 4
SIM_TIMEOUT := 900
SIM_RUN = $(SIM_TOOL) sim -nospecify -DFUNCTIONAL --threads $(SIM_THREADS) --seed 1
CHECKS_DIR = $(BUILD_DIR)/checks

# kit models, read where they lie
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MACROS = $(foreach macro,$(SRAM_MACROS),$(KIT_MODELS)/sg13g2_sram/verilog/$(macro).v) \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_CELL_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_CELLS = $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECKS_DIR)/cells/sg13g2_stdcell.v
SIM_Q_DELAY := 0.1

# scan chains
SCAN_CHAINS := 16
SCAN_REPORT ?= $(ORFS_RESULTS)/scan_chains.txt

# $(call sim_check,NAME,BENCH,SOURCES,PLUSARGS)
# The run passes only with a zero exit and the bench's own pass line in the log.
define sim_check
	@test -x $(SIM_TOOL) || { echo "$(1): simulator $(SIM_TOOL) not found"; exit 1; }
	@for file in $(SIM_MACROS) $(SIM_CELLS) $(3); do \
	    test -f $$file || { echo "$(1): $$file not found"; exit 1; }; done
	@mkdir -p $(CHECKS_DIR)/$(1)
	@{ printf '%s\n' $(SIM_MACROS); printf -- '-v %s\n' $(SIM_CELLS); printf '%s\n' $(3); } > $(CHECKS_DIR)/$(1)/files.f
	@rm -f $(CHECKS_DIR)/$(1)/sim.log
	@start=$$(date +%s); status=0; \
	timeout $(SIM_TIMEOUT) $(SIM_RUN) -f $(CHECKS_DIR)/$(1)/files.f --top $(2) $(4) \
	    > $(CHECKS_DIR)/$(1)/sim.log 2>&1 || status=$$?; \
	grep -E '^($(2:_tb=)|ERROR|FATAL)|error:' $(CHECKS_DIR)/$(1)/sim.log | head -80; \
	echo "$(1): simulation took $$(( $$(date +%s) - start )) s, log in $(patsubst $(CURDIR)/%,%,$(CHECKS_DIR))/$(1)/sim.log"; \
	if [ $$status -eq 124 ]; then echo "$(1): FAILED, the simulation timed out after $(SIM_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$(1): FAILED, exit status $$status"; exit 1; fi; \
	grep -q '^$(2:_tb=): passed' $(CHECKS_DIR)/$(1)/sim.log || { echo "$(1): FAILED, the bench gave no verdict"; exit 1; }
endef

.PHONY: reset-xcheck reset-xcheck-netlist scan-shift

# cell models with a flop delay
# With the kit's zero-delay models, a flop behind a clock gate or clock buffer can take the value
# that an ungated flop launched at the same edge. The run-time copy gives every flop and latch
# output 0.1 ns, far below either clock period.
$(CHECKS_DIR)/cells/sg13g2_stdcell.v: $(KIT_CELL_MODELS)
	@test -f $< || { echo "cell models $< not found"; exit 1; }
	@mkdir -p $(@D)
	@sed -E 's/^([[:space:]]*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #($(SIM_Q_DELAY)) (\2, \3);/' $< > $@.tmp
	@found=$$(grep -cE '^[[:space:]]*buf \((Q|Q_N), int_fwire_IQN?\);' $<); \
	delayed=$$(grep -cF 'buf #($(SIM_Q_DELAY)) (Q' $@.tmp); \
	test $$found -gt 0 -a $$delayed -eq $$found || { echo "delayed $$delayed of $$found flop outputs in $<"; exit 1; }
	@mv $@.tmp $@

# four-state reset, RTL
reset-xcheck: $(CHECKS_DIR)/cells/sg13g2_stdcell.v
	@test -n "$(RTL_FILES)" || { echo "reset-xcheck: no RTL files, $(DESIGN_JSON) is missing or lists none"; exit 1; }
	$(call sim_check,reset_xcheck_rtl,reset_xcheck_tb,$(RTL_FILES) checks/reset_xcheck_tb.sv,)

# four-state reset, gates
reset-xcheck-netlist: $(CHECKS_DIR)/cells/sg13g2_stdcell.v
	@test -n "$(NETLIST)" || { echo "reset-xcheck-netlist: give NETLIST=FILE, such as $(SYNTH_NETLIST) or $(FLOW_BUILD)/place.v"; exit 1; }
	$(call sim_check,reset_xcheck_netlist,reset_xcheck_tb,$(NETLIST) checks/reset_xcheck_tb.sv,)

# scan shift through every chain
scan-shift: $(CHECKS_DIR)/cells/sg13g2_stdcell.v
	@test -n "$(NETLIST)" || { echo "scan-shift: give NETLIST=FILE, a netlist with stitched chains such as $(FLOW_BUILD)/place.v"; exit 1; }
	@test -f "$(NETLIST)" || { echo "scan-shift: $(NETLIST) not found"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan_shift
	@rm -f $(CHECKS_DIR)/scan_shift/chains.txt $(CHECKS_DIR)/scan_shift/order.txt
	@python3 checks/scan_shift.py --netlist $(NETLIST) --liberty $(KIT_LIBERTY) --top $(TOP) --chains $(SCAN_CHAINS) \
	    $(if $(SCAN_REPORT),--report $(SCAN_REPORT)) --out $(CHECKS_DIR)/scan_shift/chains.txt \
	    --order $(CHECKS_DIR)/scan_shift/order.txt
	$(call sim_check,scan_shift,scan_shift_tb,$(NETLIST) checks/scan_shift_tb.sv,+chains=$(CHECKS_DIR)/scan_shift/chains.txt)

# clock insertion delay of both trees, one corner a session, on the sign-off extraction
# that the last whole sign-off wrote for each corner
CLOCK_LIMIT := 3.0
CLOCK_ODB ?= $(FINAL_RESULTS)/6_final.odb
CLOCK_PARASITICS ?= $(SIGNOFF_OUT)/pdet/parasitics
CLOCK_SPEF_slow = $(CLOCK_PARASITICS)/slow_1p08V_125C.spef
CLOCK_SPEF_typ = $(CLOCK_PARASITICS)/typ_1p20V_25C.spef
CLOCK_SPEF_fast = $(CLOCK_PARASITICS)/fast_1p32V_m40C.spef
CORNER_LIBS_slow = $(SYNTH_LIBS)
CORNER_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
CORNER_LIBS_fast = $(FAST_LIBS)

.PHONY: clock-insertion
clock-insertion:
	@test -f $(CLOCK_ODB) || { echo "clock-insertion: $(CLOCK_ODB) not found"; exit 1; }
	@status=0; for corner in slow typ fast; do \
	    case $$corner in slow) libs="$(CORNER_LIBS_slow)"; spef=$(CLOCK_SPEF_slow);; \
	        typ) libs="$(CORNER_LIBS_typ)"; spef=$(CLOCK_SPEF_typ);; fast) libs="$(CORNER_LIBS_fast)"; spef=$(CLOCK_SPEF_fast);; esac; \
	    test -f $$spef || { echo "clock-insertion: no extraction at $$corner, $$spef not found"; status=1; continue; }; \
	    LIBS="$$libs" ODB=$(CLOCK_ODB) SPEF=$$spef SDC=flow/sdc/func.sdc LIMIT=$(CLOCK_LIMIT) \
	    CLOCKS="clk aclk" CORNER=$$corner $(PNR_TOOL) -threads $(FLOW_THREADS) -exit checks/clock_insertion.tcl \
	    > $(BUILD_DIR)/checks/clock_insertion_$$corner.log 2>&1 || status=1; \
	    grep -h "^clock insertion" $(BUILD_DIR)/checks/clock_insertion_$$corner.log || { echo "clock-insertion: no result at $$corner"; status=1; }; \
	done; exit $$status

# Verilator-compatible build of a bench, as the sign-off runs the main one
SIM_VERILATE = $(SIM_TOOL) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --x-initial unique --x-assign unique -j $(SIM_THREADS)
