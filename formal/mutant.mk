MUTANT_DIR = $(BUILD_DIR)/mutant
MUTANT_TOP := ble_lane
MUTANT_FILES := $(addprefix rtl/,clock_gate.sv cordic_angle.sv nco_mixer.sv cic_decimator.sv channel_fir.sv \
    fm_discriminator.sv aa_correlator.sv ble_lane.sv)
MUTANT_CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# variant and the verdict it must get: differ or equal
MUTANT_VARIANTS ?= signoff:differ clear:equal run:differ
MUTANT_NAMES = $(foreach variant,$(MUTANT_VARIANTS),$(firstword $(subst :, ,$(variant))))

.PHONY: mutant-gates

# mutated lane as generic gates
# The equivalence checker takes the second design only as gates. The copy is
# elaborated and mapped without optimization, and its x values, which stand
# only in defaults that no input reaches, are tied to zero.
MUTANT_GATES = read_liberty -lib $(MUTANT_CELL_LIB); read_slang --top $(MUTANT_TOP) $(notdir $(MUTANT_FILES)); \
    hierarchy -top $(MUTANT_TOP); proc -norom; flatten; memory_map; opt_clean; techmap; setundef -zero; opt_clean; \
    write_verilog -noattr -noexpr ../gates.tmp

$(MUTANT_DIR)/%/gates.v: formal/mutant.py formal/mutant.mk $(MUTANT_FILES)
	@rm -rf $(MUTANT_DIR)/$*
	@python3 formal/mutant.py $* --out $(MUTANT_DIR)/$*/rtl $(MUTANT_FILES)
	@cd $(MUTANT_DIR)/$*/rtl && yosys -q -l ../gates.log -p '$(MUTANT_GATES)' || \
	    { echo "mutant: $* could not be elaborated, log in $(MUTANT_DIR)/$*/gates.log"; exit 1; }
	@mv $(MUTANT_DIR)/$*/gates.tmp $@

mutant-gates: $(foreach name,$(MUTANT_NAMES),$(MUTANT_DIR)/$(name)/gates.v)
