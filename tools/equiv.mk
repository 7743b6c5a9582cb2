# equivalence checker
EQUIV_TOOL := /usr/local/bin/eqcheck
EQUIV_THREADS := 4
EQUIV_BUDGET := 480
EQUIV_TIMEOUT := 570
EQUIV_JOB := tools/equiv_job.yaml
EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_RUN = $(EQUIV_DIR)/run
EQUIV_STAGES = $(SYNTH_DIR)/stages
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_CLOCKS = $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("$(DESIGN_JSON)"))["clocks"]))' 2>/dev/null)

# the routed netlist where it exists, else the placed one
EQUIV_NETLIST = $(or $(NETLIST),$(if $(wildcard $(FLOW_BUILD)/route.v),$(FLOW_BUILD)/route.v,$(FLOW_BUILD)/place.v))

.PHONY: equiv

# The checker refuses paths through a symbolic link and inputs in its working folder, so it
# runs in the real path of the run folder with its inputs one folder below.
equiv:
	@test -x $(EQUIV_TOOL) || { echo "equiv: $(EQUIV_TOOL) not found"; exit 1; }
	@test -x $(SYNTH_TOOL) || { echo "equiv: $(SYNTH_TOOL) not found"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "equiv: no RTL files, $(DESIGN_JSON) is missing or lists none"; exit 1; }
	@test -n "$(EQUIV_CLOCKS)" || { echo "equiv: $(DESIGN_JSON) lists no clocks"; exit 1; }
	@test -f "$(EQUIV_NETLIST)" || { echo "equiv: netlist $(EQUIV_NETLIST) not found"; exit 1; }
	@test -f $(EQUIV_STAGES)/hints.lec || { echo "equiv: no synthesis stages in $(EQUIV_STAGES), run make synth"; exit 1; }
	@rm -rf $(EQUIV_RUN)
	@mkdir -p $(EQUIV_RUN)/in $(EQUIV_RUN)/out
	@$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix -I ,$(RTL_INCLUDES)) \
	    $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --threads $(EQUIV_THREADS) \
	    --findings $(EQUIV_RUN)/in/ref.findings -o $(EQUIV_RUN)/in/ref.v $(RTL_FILES) > $(EQUIV_RUN)/out/ref.log 2>&1 || \
	    { tail -20 $(EQUIV_RUN)/out/ref.log; echo "equiv: FAILED, no reference was written from the RTL"; exit 1; }
	@python3 tools/drop_outputs.py $(EQUIV_NETLIST) $(EQUIV_RUN)/in/net.v --top $(TOP) \
	    $(addprefix --port ,$(EQUIV_SCAN_OUTPUTS)) || { echo "equiv: FAILED, the netlist copy was not written"; exit 1; }
	@cp -r $(EQUIV_STAGES) $(EQUIV_RUN)/in/stages
	@libraries=$$(printf "'%s', " $(SYNTH_LIBS)); clocks=$$(printf "'%s', " $(EQUIV_CLOCKS)); \
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBERTY@|$${libraries%, }|" -e "s|@CLOCKS@|$${clocks%, }|" \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' $(EQUIV_JOB) > $(EQUIV_RUN)/job.yaml
	@! grep -n '@[A-Z]*@' $(EQUIV_RUN)/job.yaml || { echo "equiv: FAILED, $(EQUIV_JOB) holds an unknown field"; exit 1; }
	@run=$$(realpath $(EQUIV_RUN)); start=$$(date +%s); status=0; \
	( cd $$run && timeout $(EQUIV_TIMEOUT) $(EQUIV_TOOL) --config job.yaml > out/eqcheck.out 2>&1 ) || status=$$?; \
	grep -F 'Verdict:' $$run/out/eqcheck.out | sed 's/^.*Verdict: /equiv: /'; \
	echo "equiv: $(EQUIV_NETLIST) against the RTL took $$(( $$(date +%s) - start )) s, log in $$run/out/eqcheck.out"; \
	case $$status in \
	    0) grep -q 'Verdict: EQUIVALENT (exit 0)' $$run/out/eqcheck.out || { echo "equiv: FAILED, no verdict in the log"; exit 1; } ;; \
	    1) tail -20 $$run/out/eqcheck.out; echo "equiv: FAILED, the netlist differs from the RTL"; exit 1 ;; \
	    2) tail -20 $$run/out/eqcheck.out; echo "equiv: FAILED, no answer within the budget"; exit 1 ;; \
	    124) echo "equiv: FAILED, timed out after $(EQUIV_TIMEOUT) s"; exit 1 ;; \
	    *) tail -20 $$run/out/eqcheck.out; echo "equiv: FAILED, exit status $$status"; exit 1 ;; \
	esac
