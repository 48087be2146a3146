# ----------------------------------------------------------------------------
# sim.mk : reset from X and scan shift simulations
# ----------------------------------------------------------------------------

SIM_BIN     ?= poppy
SIM_SEED    ?= 1
SIM_THREADS ?= 4
SIM_LEVELS  := ldpc_dec madras_rx

# Four states, no initial values; a failed assertion or $error exits 1
sim_run = $(SIM_BIN) sim --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

TOOL_COMMANDS += $(SIM_BIN)

# ----------------------------------------------------------------------------
# Reset from X on the RTL, with the kit's models of cells, pads and SRAMs
# ----------------------------------------------------------------------------

RESET_X_TARGETS := $(addprefix reset-x-,$(SIM_LEVELS))

.PHONY: reset-x $(RESET_X_TARGETS)
reset-x: $(RESET_X_TARGETS)

$(RESET_X_TARGETS): reset-x-%:
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports $(BUILD)/$*/reset_x
	@printf '%s\n' $(call files_of,$*) > $(BUILD)/$*/reset_x/rtl.f
	@echo "reset from X of $*"
	@$(sim_run) -f tests/reset_x/$*.f -f $(BUILD)/$*/reset_x/rtl.f --top $*_reset_x_tb \
	    > $(BUILD)/$*/logs/reset_x.log 2>&1; status=$$?; \
	    grep -iE 'error|^reset-x' $(BUILD)/$*/logs/reset_x.log | head -40 > $(BUILD)/$*/reports/reset_x.rpt; \
	    cat $(BUILD)/$*/reports/reset_x.rpt; \
	    grep -q '^reset-x $*: [0-9]* checks, 0 failures$$' $(BUILD)/$*/logs/reset_x.log || status=1; \
	    exit $$status

# ----------------------------------------------------------------------------
# Scan shift through every chain of the netlists after the ECO
# ----------------------------------------------------------------------------

# The top runs on its own netlist and the partition's. SCAN_FROM names the
# build folder that holds them and the flow's chain lengths.
SCAN_FROM           ?= $(BUILD)
SCAN_MARGIN         ?= 256
SCAN_SHIFT_TARGETS  := $(addprefix scan-shift-,$(SIM_LEVELS))
scan_netlists_ldpc_dec  = $(SCAN_FROM)/ldpc_dec/eco/ldpc_dec.v
scan_netlists_madras_rx = $(SCAN_FROM)/madras_rx/eco/madras_rx.v $(SCAN_FROM)/ldpc_dec/eco/ldpc_dec.v

.PHONY: scan-shift $(SCAN_SHIFT_TARGETS)
scan-shift: $(SCAN_SHIFT_TARGETS)

# Spare flip-flops of a level stand outside its chains and are counted apart
spare_prefix_of = $(shell sed -n 's/^set flow(spare_prefix) *//p' flow/$(1)/config.tcl)

# Cell models without timing: the chains are checked for order and length
$(SCAN_SHIFT_TARGETS): scan-shift-%:
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
	@rm -f $(BUILD)/$*/reports/scan_shift.rpt
	@for file in $(scan_netlists_$*) $(SCAN_FROM)/$*/scan_chains.txt; do \
	    test -s $$file || { echo "scan-shift $*: FAIL, $$file is missing"; exit 1; }; \
	done
	@echo "scan shift of $*"
	@lengths=$$(awk '/^chain/ {printf "+chain_length_%s=%s ", $$2, $$3}' $(SCAN_FROM)/$*/scan_chains.txt); \
	    $(sim_run) -nospecify -f tests/scan_shift/$*.f $(scan_netlists_$*) --top $*_scan_shift_tb \
	    $$lengths +margin=$(SCAN_MARGIN) +level=$* +report=$(BUILD)/$*/reports/scan_shift.rpt \
	    > $(BUILD)/$*/logs/scan_shift.log 2>&1; status=$$?; \
	    grep -iE 'error|^scan-shift' $(BUILD)/$*/logs/scan_shift.log | head -40; \
	    grep -q '^scan-shift $*: 0 of [1-9][0-9]* chains failed$$' $(BUILD)/$*/logs/scan_shift.log || status=1; \
	    exit $$status
	@netlist=$(firstword $(scan_netlists_$*)); \
	    storage='^ *sg13g2_(s?df[a-z]*|dl[hl][a-z]*)_[0-9]+ '; \
	    spare='$(call spare_prefix_of,$*)'; \
	    spares=0; \
	    if [ -n "$$spare" ]; then spares=$$(grep -E "$$storage" $$netlist | grep -cE "^ *[^ ]+ +$${spare}_[0-9]+_"); fi; \
	    cells=$$(($$(grep -cE "$$storage" $$netlist) - spares)); \
	    stitched=$$(awk '/^chain/ {sum += $$4} END {print sum + 0}' $(SCAN_FROM)/$*/scan_chains.txt); \
	    line="$$cells flip-flops and latches in the netlist of $*, $$stitched on its chains, $$spares spares apart"; \
	    if [ "$$cells" -eq "$$stitched" ]; then result=PASS; else result=FAIL; fi; \
	    printf '\n%s: %s\n' "$$line" $$result | tee -a $(BUILD)/$*/reports/scan_shift.rpt; \
	    test $$result = PASS

# ----------------------------------------------------------------------------
# Testbench run: $(call sim_bench,FILE_LISTS,SOURCES,TOP,PLUSARGS,LOG)
# ----------------------------------------------------------------------------

sim_bench = $(sim_run) $(addprefix -f ,$(1)) $(2) --top $(3) $(4) > $(5) 2>&1

# ----------------------------------------------------------------------------
# Cycle account of the measured frame: the chip testbench's latency runs with
# tb/frame_account.sv bound into the testbench, side by side on one thread
# each
# ----------------------------------------------------------------------------

FRAME_ACCOUNT_DIR   ?= $(BUILD)/frame_account
FRAME_ACCOUNT_TESTS ?= workload

.PHONY: frame-account
frame-account: SIM_THREADS = 1
frame-account:
	@mkdir -p $(FRAME_ACCOUNT_DIR)
	@printf '%s\n' $(call files_of,$(TOP)) > $(FRAME_ACCOUNT_DIR)/rtl.f
	@pids=""; \
	    for test in $(FRAME_ACCOUNT_TESTS); do \
	        echo "frame account of $$test"; \
	        rm -f $(FRAME_ACCOUNT_DIR)/$$test.log; \
	        $(call sim_bench,tests/kit_models.f $(FRAME_ACCOUNT_DIR)/rtl.f,tb/madras_rx_tb.sv tb/frame_account.sv,madras_rx_tb,+test=$$test,$(FRAME_ACCOUNT_DIR)/$$test.log) & \
	        pids="$$pids $$!"; \
	    done; \
	    status=0; \
	    for pid in $$pids; do wait $$pid || status=1; done; \
	    exit $$status
