# equivalence checker
EQUIV_TOOL := /usr/local/bin/eqcheck
EQUIV_THREADS := 4
EQUIV_BUDGET := 480
EQUIV_TIMEOUT := 570
EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_STAGES = $(SYNTH_DIR)/stages
EQUIV_WORDS = $(SYNTH_DIR)/words.v
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_CLOCKS = $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("$(DESIGN_JSON)"))["clocks"]))' 2>/dev/null)

# the routed netlist where it exists, else the placed one
EQUIV_NETLIST = $(or $(NETLIST),$(if $(wildcard $(FLOW_BUILD)/route.v),$(FLOW_BUILD)/route.v,$(FLOW_BUILD)/place.v))

# The spare cells of a layout have no partner in the RTL, so the copy of a netlist that
# holds them leaves them out. A spare flop sits in a scan chain, and the scan data pin of
# the flop after it is then undriven, which scan_en held at 0 leaves unread.
EQUIV_SPARES = $(if $(shell grep -m1 -l '^ *sg13g2_[a-z0-9_]* spare_x' $(EQUIV_NETLIST) 2>/dev/null),spare_)
# A metal-only ECO's record of the spares it used: those stay in the copy, and a used spare
# flop takes its register's name from the synthesized netlist, so that registers pair by name.
EQUIV_USED =
EQUIV_NAMES = $(SYNTH_DIR)/pdet.v

.PHONY: equiv equiv-names equiv-reference

# Two references of the RTL, each proved register by register against the netlist.
# gatesyn's word-level reading keeps the netlist's register names, so registers pair by
# name and a difference ends as a counterexample. The reference of gatesyn ref does not
# rest on the register record of synthesis, but pairs registers by behaviour alone, so a
# difference against it ends undecided.
equiv: equiv-names equiv-reference

# $(call equiv_run,NAME,JOB)
# The checker refuses paths through a symbolic link and inputs in its working folder, so it
# runs in the real path of the run folder with its inputs one folder below.
define equiv_run
	@python3 tools/drop_outputs.py $(EQUIV_NETLIST) $(EQUIV_DIR)/$(1)/in/net.v --top $(TOP) \
	    $(addprefix --port ,$(EQUIV_SCAN_OUTPUTS)) $(if $(EQUIV_SPARES),--drop-instances $(EQUIV_SPARES)) \
	    $(if $(EQUIV_USED),--used $(EQUIV_USED) $(if $(EQUIV_NAMES),--names $(EQUIV_NAMES))) \
	    || { echo "equiv $(1): FAILED, the netlist copy was not written"; exit 1; }
	@cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/$(1)/in/stages
	@libraries=$$(printf "'%s', " $(SYNTH_LIBS)); clocks=$$(printf "'%s', " $(EQUIV_CLOCKS)); \
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBERTY@|$${libraries%, }|" -e "s|@CLOCKS@|$${clocks%, }|" \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' $(2) > $(EQUIV_DIR)/$(1)/job.yaml
	@! grep -n '@[A-Z]*@' $(EQUIV_DIR)/$(1)/job.yaml || { echo "equiv $(1): FAILED, $(2) holds an unknown field"; exit 1; }
	@run=$$(realpath $(EQUIV_DIR)/$(1)); start=$$(date +%s); status=0; \
	( cd $$run && timeout $(EQUIV_TIMEOUT) $(EQUIV_TOOL) --config job.yaml > out/eqcheck.out 2>&1 ) || status=$$?; \
	grep -F 'Verdict:' $$run/out/eqcheck.out | sed 's/^.*Verdict: /equiv $(1): /'; \
	echo "equiv $(1): $(patsubst $(CURDIR)/%,%,$(EQUIV_NETLIST)) against the RTL took $$(( $$(date +%s) - start )) s, log in $(patsubst $(CURDIR)/%,%,$(EQUIV_DIR))/$(1)/out/eqcheck.out"; \
	case $$status in \
	    0) grep -q 'Verdict: EQUIVALENT (exit 0)' $$run/out/eqcheck.out || { echo "equiv $(1): FAILED, no verdict in the log"; exit 1; } ;; \
	    1) tail -20 $$run/out/eqcheck.out; echo "equiv $(1): FAILED, the netlist differs from the RTL"; exit 1 ;; \
	    2) tail -20 $$run/out/eqcheck.out; echo "equiv $(1): FAILED, no answer within the budget"; exit 1 ;; \
	    124) echo "equiv $(1): FAILED, timed out after $(EQUIV_TIMEOUT) s"; exit 1 ;; \
	    *) tail -20 $$run/out/eqcheck.out; echo "equiv $(1): FAILED, exit status $$status"; exit 1 ;; \
	esac
endef

equiv-check-inputs:
	@test -x $(EQUIV_TOOL) || { echo "equiv: $(EQUIV_TOOL) not found"; exit 1; }
	@test -x $(SYNTH_TOOL) || { echo "equiv: $(SYNTH_TOOL) not found"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "equiv: no RTL files, $(DESIGN_JSON) is missing or lists none"; exit 1; }
	@test -n "$(EQUIV_CLOCKS)" || { echo "equiv: $(DESIGN_JSON) lists no clocks"; exit 1; }
	@test -f "$(EQUIV_NETLIST)" || { echo "equiv: netlist $(EQUIV_NETLIST) not found"; exit 1; }
	@test -f $(EQUIV_STAGES)/hints.lec || { echo "equiv: no synthesis stages in $(EQUIV_STAGES), run make synth"; exit 1; }

.PHONY: equiv-check-inputs

equiv-names: equiv-check-inputs
	@test -f $(EQUIV_WORDS) || { echo "equiv names: no word-level reading $(EQUIV_WORDS), run make synth"; exit 1; }
	@rm -rf $(EQUIV_DIR)/names
	@mkdir -p $(EQUIV_DIR)/names/in $(EQUIV_DIR)/names/out
	@python3 tools/drop_outputs.py $(EQUIV_WORDS) $(EQUIV_DIR)/names/in/words.v --top $(TOP) \
	    $(addprefix --port ,$(EQUIV_SCAN_OUTPUTS)) || { echo "equiv names: FAILED, the reference copy was not written"; exit 1; }
	$(call equiv_run,names,tools/equiv_names_job.yaml)

equiv-reference: equiv-check-inputs
	@rm -rf $(EQUIV_DIR)/reference
	@mkdir -p $(EQUIV_DIR)/reference/in $(EQUIV_DIR)/reference/out
	@$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix -I ,$(RTL_INCLUDES)) \
	    $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --threads $(EQUIV_THREADS) \
	    --findings $(EQUIV_DIR)/reference/in/ref.findings -o $(EQUIV_DIR)/reference/in/ref.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/reference/out/ref.log 2>&1 || \
	    { tail -20 $(EQUIV_DIR)/reference/out/ref.log; echo "equiv reference: FAILED, no reference was written from the RTL"; exit 1; }
	$(call equiv_run,reference,tools/equiv_job.yaml)

# A proof that must fail: the netlist against RTL that it is known to differ from, such as a
# patched layout against the RTL before the patch. It passes on a counterexample, or where
# the proof by name stops because registers of the netlist have no partner in the RTL, as
# registers that a patch adds have none. A proof, a budget run out or a crash fails.
.PHONY: equiv-differs
equiv-differs: equiv-check-inputs
	@mkdir -p $(EQUIV_DIR)
	@status=0; $(MAKE) --no-print-directory equiv-names > $(EQUIV_DIR)/differs.log 2>&1 || status=$$?; \
	log=$(EQUIV_DIR)/names/out/eqcheck.out; \
	grep -E '^equiv names' $(EQUIV_DIR)/differs.log | grep -v FAILED; \
	grep -h -m1 -E 'diagnosis: (points that differ|registers without partner)' $$log 2>/dev/null | sed 's/^.*diagnosis: /equiv-differs: /'; \
	if [ $$status -eq 0 ]; then echo "equiv-differs: FAILED, the netlist was proved equal"; exit 1; fi; \
	if grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $$log 2>/dev/null; then \
	    echo "equiv-differs: passed, $(EQUIV_NETLIST) differs from the RTL with a counterexample"; \
	elif grep -q 'Verdict: INCONCLUSIVE (exit 2): unmatched-registers' $$log 2>/dev/null && \
	    grep -q 'diagnosis: registers without partner' $$log; then \
	    echo "equiv-differs: passed, $(EQUIV_NETLIST) holds registers that the RTL lacks"; \
	else echo "equiv-differs: FAILED, the proof ended with neither a counterexample nor unpartnered registers"; exit 1; fi
