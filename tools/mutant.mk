# mutant proofs with the equivalence checker
MUTANT_JOB := tools/mutant_job.yaml
MUTANT_THREADS := 3
MUTANT_BUDGET := 300
MUTANT_TIMEOUT := 400
MUTANT_RUN = $(MUTANT_DIR)/check

.PHONY: mutant-proof

# Each variant must get its verdict: equal is exit 0 with the verdict line, differ
# is exit 1 with a difference at an output. No answer fails either way.
mutant-proof: mutant-gates
	@test -x $(EQUIV_TOOL) || { echo "mutant-proof: $(EQUIV_TOOL) not found"; exit 1; }
	@test -x $(SYNTH_TOOL) || { echo "mutant-proof: $(SYNTH_TOOL) not found"; exit 1; }
	@rm -rf $(MUTANT_RUN)
	@mkdir -p $(MUTANT_RUN)/in $(MUTANT_RUN)/out
	@$(SYNTH_TOOL) ref --top $(MUTANT_TOP) --lib $(MUTANT_CELL_LIB) --threads $(MUTANT_THREADS) \
	    --findings $(MUTANT_RUN)/in/lane.findings -o $(MUTANT_RUN)/in/lane.v $(MUTANT_FILES) > $(MUTANT_RUN)/out/ref.log 2>&1 || \
	    { tail -20 $(MUTANT_RUN)/out/ref.log; echo "mutant-proof: FAILED, no reference was written from the RTL"; exit 1; }
	@run=$$(realpath $(MUTANT_RUN)); status=0; \
	for variant in $(MUTANT_VARIANTS); do \
	    name=$${variant%%:*}; expect=$${variant#*:}; \
	    cp $(MUTANT_DIR)/$$name/gates.v $$run/in/$$name.v; \
	    sed -e "s|@TOP@|$(MUTANT_TOP)|g" -e "s|@VARIANT@|$$name|g" -e "s|@LIBERTY@|$(MUTANT_CELL_LIB)|" \
	        -e "s|@THREADS@|$(MUTANT_THREADS)|" -e "s|@BUDGET@|$(MUTANT_BUDGET)|" $(MUTANT_JOB) > $$run/$$name.yaml; \
	    if grep -n '@[A-Z]*@' $$run/$$name.yaml; then echo "mutant-proof: FAILED, $(MUTANT_JOB) holds an unknown field"; exit 1; fi; \
	    start=$$(date +%s); result=0; \
	    ( cd $$run && timeout $(MUTANT_TIMEOUT) $(EQUIV_TOOL) --config $$name.yaml > out/$$name.out 2>&1 ) || result=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    verdict=$$(sed -n 's/^.*Verdict: //p' $$run/out/$$name.out | head -1); \
	    where=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("why", ""))' $$run/out/$$name.json 2>/dev/null); \
	    echo "mutant-proof: $$name, $$seconds s, $$verdict"; \
	    test -z "$$where" || echo "mutant-proof: $$name, $$where"; \
	    case $$expect:$$result in \
	        equal:0) grep -q 'Verdict: EQUIVALENT (exit 0)' $$run/out/$$name.out || { echo "mutant-proof: FAILED, $$name has no verdict line"; status=1; } ;; \
	        differ:1) grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $$run/out/$$name.out || { echo "mutant-proof: FAILED, $$name has no verdict line"; status=1; } ;; \
	        *:124) echo "mutant-proof: FAILED, $$name timed out after $(MUTANT_TIMEOUT) s"; status=1 ;; \
	        *) tail -5 $$run/out/$$name.out; echo "mutant-proof: FAILED, $$name should $$expect but exit status is $$result"; status=1 ;; \
	    esac; \
	done; \
	echo "mutant-proof: logs in $$run/out"; exit $$status
