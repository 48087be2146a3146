# ----------------------------------------------------------------------------
# checks.mk : extracted parasitics and the project's own sign-off checks
# ----------------------------------------------------------------------------

# Output folder; the inputs always come from BUILD
CHECKS_OUT ?= $(BUILD)

# ----------------------------------------------------------------------------
# Parasitics of each level's database after the ECO: the nominal file, and
# one a corner with its capacitance scaled
# ----------------------------------------------------------------------------

spef_file   = $(CHECKS_OUT)/$(1)/final/$(1).spef
spef_corner = $(CHECKS_OUT)/$(1)/final/$(1)_$(2).spef
spef_env    = $(call stage_env,$(1),spef) IN=$(BUILD)/$(1)/eco.odb SPEF=$(call spef_file,$(1))

define SPEF_RULES
$(CHECKS_OUT)/$(1)/final/spef.sum: $(BUILD)/$(1)/eco.odb flow/scripts/spef.tcl flow/scripts/load.tcl flow/scripts/extract.tcl \
                                   $(RCX_RULES) flow/$(1)/config.tcl tools/tools.mk FORCE
	$$(call update_sum,$(TOOL_VERSIONS) $(call spef_env,$(1)))

$(call spef_file,$(1)): $(CHECKS_OUT)/$(1)/final/spef.sum
	@mkdir -p $(CHECKS_OUT)/$(1)/logs
	@echo "parasitics of $(1)"
	@env $(call spef_env,$(1)) $$(call pnr_run,flow/scripts/spef.tcl,$(CHECKS_OUT)/$(1)/logs/spef.log) \
	    || { tail -20 $(CHECKS_OUT)/$(1)/logs/spef.log; exit 1; }
	@test -s $$@

$(foreach corner,slow fast,$(call spef_corner,$(1),$(corner))): $(call spef_file,$(1))
	@test -s $$@

.PHONY: $(1)-spef
$(1)-spef: $(call spef_file,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call SPEF_RULES,$(level))))

# ----------------------------------------------------------------------------
# Flat timing of the top with the partition's netlist and parasitics, one
# session for each corner and mode. A session takes about 0.5 GB and half a
# minute, so all six run at once by default.
# ----------------------------------------------------------------------------

FLAT_DIR      ?= $(CHECKS_OUT)/$(TOP)/flat
FLAT_CORNERS  := slow fast
FLAT_MODES    := func shift mbist
FLAT_SESSIONS ?= 6
FLAT_RUNS     := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
FLAT_REPORTS  := $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).rpt)

# Parasitics: by default those of the sign-off command's whole runs of both
# levels, one file a corner. FLAT_PARASITICS=flow takes the flow's files of
# each corner instead, and FLAT_PARASITICS=fill those that make fill-timing
# extracts with each level's metal fill tied to ground.
SIGNOFF_DIR     ?= $(BUILD)/signoff
FLAT_PARASITICS ?= signoff
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
rparen := )
flat_spef = $(if $(filter flow,$(FLAT_PARASITICS)),$(call spef_corner,$(1),$(2)),$(if $(filter fill,$(FLAT_PARASITICS)),$(BUILD)/$(1)/fill/$(1)_fill_$(2).spef,$(SIGNOFF_DIR)/$(1)/parasitics/$(SIGNOFF_CORNER_$(2)).spef))

FLAT_INPUTS   := $(BUILD)/$(TOP)/eco/$(TOP).v $(BUILD)/$(PARTITION)/eco/$(PARTITION).v \
                 $(foreach corner,$(FLAT_CORNERS),$(call flat_spef,$(TOP),$(corner)) $(call flat_spef,$(PARTITION),$(corner))) \
                 constraints/$(TOP).sdc scripts/flat_timing.tcl flow/$(TOP)/config.tcl

flat_env = THREADS=$(THREADS) CORNER=$(1) MODE=$(2) FLOW_CONFIG=flow/$(TOP)/config.tcl TOP=$(TOP) PARTITION=$(PARTITION) \
           TOP_NETLIST=$(BUILD)/$(TOP)/eco/$(TOP).v PARTITION_NETLIST=$(BUILD)/$(PARTITION)/eco/$(PARTITION).v \
           TOP_SPEF=$${top_spef} PARTITION_SPEF=$${partition_spef} \
           LIBS_SLOW="$(LIBS_SLOW)" LIBS_FAST="$(LIBS_FAST)" SDC=constraints/$(TOP).sdc \
           REPORT=$(FLAT_DIR)/$(1)_$(2).rpt SRAM_TABLE=$(FLAT_DIR)/sram_clock_$(1)

# Each session writes its report. A session that stops without a FAIL line
# gets one, so that every session runs and the summary judges them all.
.PHONY: flat-timing
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_REPORTS)
	@echo "flat timing of $(TOP) with $(PARTITION), $(FLAT_SESSIONS) sessions at a time"
	@printf '%s\n' $(FLAT_RUNS) | xargs -P $(FLAT_SESSIONS) -I RUN sh -c 'corner=$$(echo RUN | cut -d_ -f1); \
	    mode=$$(echo RUN | cut -d_ -f2); \
	    case $$corner in $(foreach c,$(FLAT_CORNERS),$(c)$(rparen) top_spef=$(call flat_spef,$(TOP),$(c)); \
	        partition_spef=$(call flat_spef,$(PARTITION),$(c));;) esac; \
	    env $(call flat_env,$${corner},$${mode}) $(call pnr_run,scripts/flat_timing.tcl,$(FLAT_DIR)/RUN.log) \
	        || grep -qs "^FAIL" $(FLAT_DIR)/RUN.rpt \
	        || echo "FAIL session/RUN: stopped, see $(FLAT_DIR)/RUN.log" >> $(FLAT_DIR)/RUN.rpt'
	@for run in $(FLAT_RUNS); do \
	    report=$(FLAT_DIR)/$$run.rpt; \
	    grep -E '^(PASS|FAIL|INFO)' $$report; \
	    items="setup hold"; \
	    case $$run in *_func) items="$$items skew sram_table";; esac; \
	    case $$run in slow_func) items="$$items insertion hold_cells";; esac; \
	    for item in $$items; do \
	        grep -qsE "^(PASS|FAIL) $$item[/:]" $$report || echo "FAIL session/$$run: no $$item result"; \
	    done; \
	done | tee $(FLAT_DIR)/summary.rpt
	@! grep -q '^FAIL' $(FLAT_DIR)/summary.rpt

# The same flat timing on the extractions with each level's metal fill tied
# to ground, which make fill-timing writes, in a folder of its own
FLAT_FILL_DIR ?= $(CHECKS_OUT)/$(TOP)/flat_fill

.PHONY: flat-timing-fill
flat-timing-fill:
	@$(MAKE) --no-print-directory $(CHECKS_MAKE_OPTIONS) FLAT_PARASITICS=fill FLAT_DIR=$(FLAT_FILL_DIR) flat-timing

# ----------------------------------------------------------------------------
# Clock arrival and slack at every SRAM in the functional mode, one session
# for each corner on the inputs of the flat timing. The text report and the
# RST tables of the integration notes name the run in their header.
# ----------------------------------------------------------------------------

MACRO_CLOCK_DIR   ?= $(FLAT_DIR)
MACRO_CLOCK_TABLE := $(MACRO_CLOCK_DIR)/macro_clock
MACRO_CLOCK_DOC   := doc/macro_clock.rst
MACRO_CLOCK_RUN   ?= build $(BUILD), ECO databases of $(shell date -r $(BUILD)/$(TOP)/eco.odb '+%Y-%m-%d %H:%M' 2>/dev/null), $(FLAT_PARASITICS) parasitics
checkout_id        = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD 2>/dev/null || echo ' with local changes')

macro_clock_env = $(call flat_env,$(1),func) REPORT=$(MACRO_CLOCK_TABLE)_$(1).rpt MACRO_TABLE=$(MACRO_CLOCK_TABLE)_$(1)

.PHONY: macro-clock-table macro-clock-doc
macro-clock-table: $(FLAT_INPUTS) scripts/macro_clock_table.tcl
	@mkdir -p $(MACRO_CLOCK_DIR)
	@rm -f $(foreach c,$(FLAT_CORNERS),$(MACRO_CLOCK_TABLE)_$(c).rpt $(MACRO_CLOCK_TABLE)_$(c).txt $(MACRO_CLOCK_TABLE)_$(c).rst) \
	    $(MACRO_CLOCK_TABLE).txt $(MACRO_CLOCK_TABLE).rst
	@echo "clock table of the SRAMs of $(TOP), corners $(FLAT_CORNERS)"
	@for corner in $(FLAT_CORNERS); do \
	    case $$corner in $(foreach c,$(FLAT_CORNERS),$(c)$(rparen) top_spef=$(call flat_spef,$(TOP),$(c)); \
	        partition_spef=$(call flat_spef,$(PARTITION),$(c));;) esac; \
	    { env $(call macro_clock_env,$${corner}) \
	          $(call pnr_run,scripts/macro_clock_table.tcl,$(MACRO_CLOCK_TABLE)_$${corner}.log) \
	      || grep -qs "^FAIL" $(MACRO_CLOCK_TABLE)_$${corner}.rpt \
	      || echo "FAIL session/$${corner}: stopped, see $(MACRO_CLOCK_TABLE)_$${corner}.log" >> $(MACRO_CLOCK_TABLE)_$${corner}.rpt; } & \
	done; wait
	@for corner in $(FLAT_CORNERS); do \
	    grep -E '^(PASS|FAIL)' $(MACRO_CLOCK_TABLE)_$$corner.rpt; \
	    grep -qs "^PASS macro_clock/$$corner:" $(MACRO_CLOCK_TABLE)_$$corner.rpt || echo "FAIL session/$$corner: no complete table"; \
	done | tee $(MACRO_CLOCK_TABLE).rpt
	@{ echo "Clock arrival and slack at the SRAMs of $(TOP), written by scripts/macro_clock_table.tcl (make macro-clock-table)"; \
	   echo "Run: $(MACRO_CLOCK_RUN), checkout $(checkout_id)"; \
	   for corner in $(FLAT_CORNERS); do echo; cat $(MACRO_CLOCK_TABLE)_$$corner.txt 2>/dev/null; done; } > $(MACRO_CLOCK_TABLE).txt
	@! grep -q '^FAIL' $(MACRO_CLOCK_TABLE).rpt
	@{ echo ".. $$(printf '=%.0s' $$(seq 76))"; \
	   echo ".. macro_clock.rst : clock arrival and slack at every SRAM"; \
	   echo ".. $$(printf '=%.0s' $$(seq 76))"; \
	   echo ".."; \
	   echo ".. Written by scripts/macro_clock_table.tcl (make macro-clock-table) from the"; \
	   echo ".. run: $(MACRO_CLOCK_RUN),"; \
	   echo ".. checkout $(checkout_id). Edit the script or the layout, not this file."; \
	   for corner in $(FLAT_CORNERS); do echo; cat $(MACRO_CLOCK_TABLE)_$$corner.rst; done; } > $(MACRO_CLOCK_TABLE).rst
	@echo "tables in $(MACRO_CLOCK_TABLE).txt and $(MACRO_CLOCK_TABLE).rst"

# The committed tables of the integration notes, written again
macro-clock-doc: macro-clock-table
	@cp $(MACRO_CLOCK_TABLE).rst $(MACRO_CLOCK_DOC)
	@echo "$(MACRO_CLOCK_DOC) from $(MACRO_CLOCK_TABLE).rst"

# ----------------------------------------------------------------------------
# Endpoint slacks of each level's hand-off views on the flow package's
# Liberty against the kit's: setup at the slow corner, hold at the fast
# corner, in the functional mode. The views of another build are read with
# LIBERTY_COMPARE_VIEWS=BUILD/handoff.
# ----------------------------------------------------------------------------

LIBERTY_COMPARE_DIR      ?= $(BUILD)/liberty_compare
LIBERTY_COMPARE_VIEWS    ?= $(HANDOFF_DIR)
LIBERTY_COMPARE_SESSIONS ?= 4
STA_BIN                  ?= sta

# The package holds no two-port SRAM, so both sets read the kit's
PACKAGE_LIB   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
PACKAGE_SRAMS := $(filter RM_IHPSG13_1P_%,$(SRAMS))
package_libs   = $(PACKAGE_LIB)/sg13g2_stdcell_$(1).lib $(foreach m,$(PACKAGE_SRAMS),$(PACKAGE_LIB)/$(m)_$(2).lib) \
                 $(foreach m,$(filter-out $(PACKAGE_SRAMS),$(SRAMS)),$(KIT)/sg13g2_sram/lib/$(m)_$(2).lib)

LIBERTY_package_slow ?= $(call package_libs,slow_1p08V_125C,slow_1p08V_125C) $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
LIBERTY_package_fast ?= $(call package_libs,fast_1p32V_m40C,fast_1p32V_m55C) $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
LIBERTY_kit_slow     ?= $(LIBS_SLOW)
LIBERTY_kit_fast     ?= $(LIBS_FAST)

LIBERTY_SESSIONS := $(foreach level,$(LEVELS),$(foreach set,package kit,$(foreach check,setup hold,$(level)/$(set)/$(check))))

# $(call liberty_env,LEVEL,SET,CHECK,CORNER); the top reads the partition's
# timing model
liberty_env = LEVEL=$(1) CHECK=$(3) FLOW_CONFIG=flow/$(1)/config.tcl OUTPUT=$(LIBERTY_COMPARE_DIR)/$(1)_$(2)_$(3).tsv \
              NETLIST=$(LIBERTY_COMPARE_VIEWS)/$(1).v SPEF=$(LIBERTY_COMPARE_VIEWS)/$(1)_$(4).spef \
              SDC=$(LIBERTY_COMPARE_VIEWS)/$(1)_func.sdc PARTITION=$(if $(filter $(TOP),$(1)),$(PARTITION)) \
              LIBS="$(LIBERTY_$(2)_$(4)) $(if $(filter $(TOP),$(1)),$(LIBERTY_COMPARE_VIEWS)/$(PARTITION)_$(4).lib)"

define LIBERTY_SESSION_RULE
.PHONY: liberty-session/$(1)/$(2)/$(3)
liberty-session/$(1)/$(2)/$(3):
	@mkdir -p $(LIBERTY_COMPARE_DIR)
	@env $$(call liberty_env,$(1),$(2),$(3),$(if $(filter setup,$(3)),slow,fast)) \
	    $(STA_BIN) -no_init -no_splash -threads 1 -exit scripts/liberty_compare.tcl > $(LIBERTY_COMPARE_DIR)/$(1)_$(2)_$(3).log 2>&1 \
	    || { tail -5 $(LIBERTY_COMPARE_DIR)/$(1)_$(2)_$(3).log; echo "FAIL liberty_compare: session $(1) $(2) $(3)"; exit 1; }
	@tail -1 $(LIBERTY_COMPARE_DIR)/$(1)_$(2)_$(3).log | sed 's/^/$(2): /'
endef

$(foreach session,$(LIBERTY_SESSIONS),$(eval $(call LIBERTY_SESSION_RULE,$(word 1,$(subst /, ,$(session))),$(word 2,$(subst /, ,$(session))),$(word 3,$(subst /, ,$(session))))))

# Sessions of one thread each
.PHONY: liberty-compare
liberty-compare:
	@rm -f $(LIBERTY_COMPARE_DIR)/*.tsv $(LIBERTY_COMPARE_DIR)/summary.txt
	@echo "endpoint slacks on the package's and the kit's Liberty, views in $(LIBERTY_COMPARE_VIEWS)"
	@$(MAKE) --no-print-directory -j $(LIBERTY_COMPARE_SESSIONS) $(addprefix liberty-session/,$(LIBERTY_SESSIONS))
	@python3 scripts/liberty_compare.py $(LIBERTY_COMPARE_DIR) $(LEVELS)

# ----------------------------------------------------------------------------
# Proofs that stand in where the sign-off command's mutant proof is
# undecided. The FFT write queue without the reset of its entry addresses
# must give the same head whenever the head is valid. The edge generator's
# shift split, whose first payload register also loads while the split is
# cleared, must give the same valid flags and shifts, and the same payload
# whenever its output is valid.
# ----------------------------------------------------------------------------

PROOF_DIR ?= $(BUILD)/proofs

.PHONY: mutant-proofs
mutant-proofs: rtl/frontend/fft_write_queue.sv tests/proofs/write_queue_miter.sv tests/proofs/write_queue.sby \
               rtl/ldpc/ldpc_shift_split.sv tests/proofs/shift_split_miter.sv tests/proofs/shift_split.sby
	@rm -rf $(PROOF_DIR)/write_queue && mkdir -p $(PROOF_DIR)/write_queue
	@cp rtl/frontend/fft_write_queue.sv tests/proofs/write_queue_miter.sv tests/proofs/write_queue.sby $(PROOF_DIR)/write_queue/
	@sed -e 's/^module fft_write_queue (/module fft_write_queue_changed (/' -e "/entry_addr\[i\] <= '0;/d" \
	    rtl/frontend/fft_write_queue.sv > $(PROOF_DIR)/write_queue/fft_write_queue_changed.sv
	@cmp -s rtl/frontend/fft_write_queue.sv $(PROOF_DIR)/write_queue/fft_write_queue_changed.sv \
	    && { echo "FAIL proof/write_queue: the changed copy equals the RTL"; exit 1; } || true
	@cd $(PROOF_DIR)/write_queue && sby -f write_queue.sby prove > sby.log 2>&1; \
	    if grep -q 'DONE (PASS' sby.log; then \
	        echo "PASS proof/write_queue: the head is the same without the address reset whenever it is valid"; \
	    else echo "FAIL proof/write_queue: see $(PROOF_DIR)/write_queue/sby.log"; exit 1; fi
	@rm -rf $(PROOF_DIR)/shift_split && mkdir -p $(PROOF_DIR)/shift_split
	@cp rtl/ldpc/ldpc_shift_split.sv tests/proofs/shift_split_miter.sv tests/proofs/shift_split.sby $(PROOF_DIR)/shift_split/
	@sed -e 's/^module ldpc_shift_split #(/module ldpc_shift_split_changed #(/' \
	    -e '0,/end else if (clear) begin/s//end else if (clear) begin\n      if (advance) payload_1 <= in_payload;/' \
	    rtl/ldpc/ldpc_shift_split.sv > $(PROOF_DIR)/shift_split/ldpc_shift_split_changed.sv
	@grep -q 'if (advance) payload_1 <= in_payload;' $(PROOF_DIR)/shift_split/ldpc_shift_split_changed.sv \
	    || { echo "FAIL proof/shift_split: the changed copy lacks the payload load"; exit 1; }
	@cd $(PROOF_DIR)/shift_split && sby -f shift_split.sby prove > sby.log 2>&1; \
	    if grep -q 'DONE (PASS' sby.log; then \
	        echo "PASS proof/shift_split: valid flags, shifts and every valid payload are the same with the payload loaded under clear"; \
	    else echo "FAIL proof/shift_split: see $(PROOF_DIR)/shift_split/sby.log"; exit 1; fi

# The same change proved on the whole edge generator: its valid flag is the
# same, and every field of a valid edge. About ten minutes on one core, so
# it stays out of the sign-off checks.
.PHONY: mutant-proof-edge-gen
mutant-proof-edge-gen: rtl/ldpc/ldpc_edge_gen.sv rtl/ldpc/ldpc_shift_split.sv rtl/ldpc/ldpc_base_rom.sv \
                       tests/proofs/edge_gen_miter.sv tests/proofs/edge_gen.sby
	@rm -rf $(PROOF_DIR)/edge_gen && mkdir -p $(PROOF_DIR)/edge_gen
	@cp $^ $(PROOF_DIR)/edge_gen/
	@sed -e 's/^module ldpc_shift_split #(/module ldpc_shift_split_changed #(/' \
	    -e '0,/end else if (clear) begin/s//end else if (clear) begin\n      if (advance) payload_1 <= in_payload;/' \
	    rtl/ldpc/ldpc_shift_split.sv > $(PROOF_DIR)/edge_gen/ldpc_shift_split_changed.sv
	@sed -e 's/^module ldpc_edge_gen (/module ldpc_edge_gen_changed (/' -e 's/^  ldpc_shift_split #(/  ldpc_shift_split_changed #(/' \
	    rtl/ldpc/ldpc_edge_gen.sv > $(PROOF_DIR)/edge_gen/ldpc_edge_gen_changed.sv
	@grep -q 'ldpc_shift_split_changed #(' $(PROOF_DIR)/edge_gen/ldpc_edge_gen_changed.sv \
	    || { echo "FAIL proof/edge_gen: the changed copy does not use the changed split"; exit 1; }
	@cd $(PROOF_DIR)/edge_gen && sby -f edge_gen.sby prove > sby.log 2>&1; \
	    if grep -q 'DONE (PASS' sby.log; then \
	        echo "PASS proof/edge_gen: every valid edge is the same with the split's payload loaded under clear"; \
	    else echo "FAIL proof/edge_gen: see $(PROOF_DIR)/edge_gen/sby.log"; exit 1; fi

# ----------------------------------------------------------------------------
# All of the project's own sign-off checks
# ----------------------------------------------------------------------------

# The constraints set no slew limit on clock paths, so no script measures the
# clock tree's slew. A limit added later fails here until one does.
.PHONY: clock-slew-limit
clock-slew-limit:
	@if grep -nE 'set_max_transition.*-clock_path' constraints/*.sdc; then \
	    echo "FAIL clock_slew: the constraints limit the slew on clock paths, and no script measures it"; exit 1; \
	fi
	@echo "INFO clock_slew: the constraints set no slew limit on clock paths, so none is measured"

# The floorplan check again on the routed databases after the ECO, where it
# also stands in for sign-off's top-layer check: no signal wire above Metal5,
# the bond pads' own TopMetal2 apart
.PHONY: check-final
check-final:
	@$(MAKE) --no-print-directory CHECK_STAGE=eco check

# Every check runs, whatever the others give. CHECKS_MAKE_OPTIONS reaches each
# one's own make, for example -o FILE to keep a finished build as it is.
SIGNOFF_CHECKS      := clock-slew-limit check check-final signoff-scripts reset-x scan-shift flat-timing macro-clock-table \
                       mutant-proofs \
                       fill-timing flat-timing-fill
CHECKS_MAKE_OPTIONS ?=

.PHONY: signoff-checks
signoff-checks:
	@status=0; failed=; for target in $(SIGNOFF_CHECKS); do \
	    echo "---- $$target"; \
	    $(MAKE) --no-print-directory $(CHECKS_MAKE_OPTIONS) $$target || { status=1; failed="$$failed $$target"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "SIGNOFF CHECKS PASS"; else echo "SIGNOFF CHECKS FAIL:$$failed"; fi; \
	exit $$status
