# ----------------------------------------------------------------------------
# bist_faults.mk : memory BIST runs against injected macro faults
# ----------------------------------------------------------------------------

BIST_FAULTS_MK     := $(lastword $(MAKEFILE_LIST))
BIST_FAULTS_DIR    ?= $(BUILD)/bist_faults
BIST_FAULTS_LIST   ?= tests/bist_faults/runs.txt
BIST_FAULTS_JOBS   ?= 4
BIST_FAULTS_MODELS := tests/bist_faults/models.f $(BIST_FAULTS_DIR)/rtl.f
BIST_FAULTS_RUNS   := $(shell awk '$$1 !~ /^\#/ && NF && !seen[$$1]++ {print $$1}' $(BIST_FAULTS_LIST))
BIST_FAULTS_CHECKS := $(addprefix bist-fault-,$(BIST_FAULTS_RUNS) chip-bist)

.PHONY: bist-faults $(BIST_FAULTS_CHECKS)

# One thread a run, BIST_FAULTS_JOBS runs side by side
$(BIST_FAULTS_CHECKS): SIM_THREADS = 1

$(BIST_FAULTS_DIR)/rtl.f: $(DESIGN_JSON_$(TOP))
	@mkdir -p $(@D)
	@printf '%s\n' $(call files_of,$(TOP)) > $@

# ----------------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------------

# A run passes when the simulation ends with BENCH PASS after every session
# of the list
$(addprefix bist-fault-,$(BIST_FAULTS_RUNS)): bist-fault-%: $(BIST_FAULTS_DIR)/rtl.f
	@rm -f $(BIST_FAULTS_DIR)/$*.result
	@plusargs=$$(awk -v run=$* '$$1 == run { \
	        session = count++; printf "+expect%d=%s ", session, $$2; \
	        if ($$3 != "-") { fault = $$3; for (i = 4; i <= NF; i++) fault = fault ":" $$i; \
	        printf "+fault%d=%s ", session, fault } } END { if (count == 0) exit 1 }' $(BIST_FAULTS_LIST)) \
	    || { echo "bist-fault $*: FAIL, no session in $(BIST_FAULTS_LIST)"; exit 1; }; \
	    sessions=$$(awk -v run=$* '$$1 == run' $(BIST_FAULTS_LIST) | wc -l); \
	    start=$$(date +%s.%N); \
	    $(call sim_bench,$(BIST_FAULTS_MODELS),tests/bist_faults/bist_faults_tb.sv,bist_faults_tb,$$plusargs,$(BIST_FAULTS_DIR)/$*.log); \
	    status=$$?; \
	    seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN {printf "%.1f", end - start}'); \
	    result=PASS; \
	    [ $$status -eq 0 ] || result=FAIL; \
	    [ "$$(tail -1 $(BIST_FAULTS_DIR)/$*.log)" = "BENCH PASS" ] || result=FAIL; \
	    grep -q "^INFO $$sessions sessions, " $(BIST_FAULTS_DIR)/$*.log || result=FAIL; \
	    grep -E '^CHECK FAIL|[Ee]rror' $(BIST_FAULTS_DIR)/$*.log | head -20; \
	    echo "$* $$sessions $$result $$seconds" | tee $(BIST_FAULTS_DIR)/$*.result; \
	    [ $$result = PASS ]

# The chip testbench's BIST run on the fault models with no fault, which
# also carries a decoded case through every macro
bist-fault-chip-bist: $(BIST_FAULTS_DIR)/rtl.f
	@rm -f $(BIST_FAULTS_DIR)/chip-bist.result
	@start=$$(date +%s.%N); \
	    $(call sim_bench,$(BIST_FAULTS_MODELS),tb/madras_rx_tb.sv,madras_rx_tb,+test=bist,$(BIST_FAULTS_DIR)/chip-bist.log); \
	    status=$$?; \
	    seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN {printf "%.1f", end - start}'); \
	    result=PASS; \
	    [ $$status -eq 0 ] || result=FAIL; \
	    [ "$$(tail -1 $(BIST_FAULTS_DIR)/chip-bist.log)" = "BENCH PASS" ] || result=FAIL; \
	    grep -E '^CHECK FAIL|[Ee]rror' $(BIST_FAULTS_DIR)/chip-bist.log | head -20; \
	    echo "chip-bist - $$result $$seconds" | tee $(BIST_FAULTS_DIR)/chip-bist.result; \
	    [ $$result = PASS ]

# ----------------------------------------------------------------------------
# Whole set
# ----------------------------------------------------------------------------

# Every run goes ahead whatever the others give; a run without a result
# fails. The runs' make reads this file and the simulator's alone, because
# the whole Makefile takes half a minute to read.
bist-faults: $(BIST_FAULTS_DIR)/rtl.f
	@rm -f $(BIST_FAULTS_DIR)/*.result $(BIST_FAULTS_DIR)/*.log
	@start=$$(date +%s); \
	    $(MAKE) --no-print-directory -f $(BIST_FAULTS_MK) -f tools/sim.mk -k -j$(BIST_FAULTS_JOBS) \
	        BIST_FAULTS_DIR=$(BIST_FAULTS_DIR) BIST_FAULTS_LIST=$(BIST_FAULTS_LIST) $(BIST_FAULTS_CHECKS) \
	        > $(BIST_FAULTS_DIR)/runs.out 2>&1; \
	    for run in $(BIST_FAULTS_RUNS) chip-bist; do \
	        cat $(BIST_FAULTS_DIR)/$$run.result 2> /dev/null || echo "$$run - FAIL -"; \
	    done | awk -v seconds=$$(( $$(date +%s) - start )) -v wanted=$(words $(BIST_FAULTS_CHECKS)) ' \
	        { printf "%-10s %8s %-5s %6s s\n", $$1, $$2, $$3, $$4; runs++; sessions += $$2; failed += $$3 != "PASS" } \
	        END { printf "bist-faults: %d runs, %d BIST sessions, %d failed, %d s\n", runs, sessions, failed, seconds; \
	              exit failed > 0 || runs != wanted }' \
	    | tee $(BIST_FAULTS_DIR)/bist_faults.rpt
