# ----------------------------------------------------------------------------
# Makefile : implementation flow by level and stage
# ----------------------------------------------------------------------------

include tools/tools.mk

THREADS      ?= 8
BUILD        ?= build
DESIGNS      ?= designs
SDC_FALLBACK ?= $(BUILD)/flow
PARTITION    := ldpc_dec
TOP          := madras_rx
LEVELS       := $(PARTITION) $(TOP)
STAGES       := floorplan scan_replace pdn place_global scan_stitch place_detail

.DEFAULT_GOAL := all

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF    := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF    := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
IO_LEF      := $(KIT)/sg13g2_io/lef/sg13g2_io.lef
BONDPAD_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
RC_TCL      := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
SRAMS       := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_LEFS   := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef)

CELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
LIBS_SLOW     := $(CELL_LIB_SLOW) $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib) \
                 $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
LIBS_FAST     := $(CELL_LIB_FAST) $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib) \
                 $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# ----------------------------------------------------------------------------
# Design files and constraints by level
# ----------------------------------------------------------------------------

json_field = $(shell python3 -c 'import json; d = json.load(open("$(1)")); v = d.get("$(2)") or []; print(" ".join(v if isinstance(v, list) else [v]))' 2>/dev/null)

DESIGN_JSON_$(PARTITION) ?= $(DESIGNS)/$(PARTITION).json
DESIGN_JSON_$(TOP)       ?= $(DESIGNS)/$(TOP).json

files_of    = $(call json_field,$(DESIGN_JSON_$(1)),files)
includes_of = $(call json_field,$(DESIGN_JSON_$(1)),inc)
flow_sdc_of = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON_$(1))"))["flow"]["sdc"]))' 2>/dev/null)
sdc_of      = $(firstword $(wildcard constraints/$(1).func.sdc) $(wildcard $(call flow_sdc_of,$(1))) $(SDC_FALLBACK)/$(1).sdc)

# The top is built on the partition's abstract
ABSTRACT_DIR     := $(BUILD)/$(PARTITION)/abstract
ABSTRACT_FILES   := $(ABSTRACT_DIR)/$(PARTITION).lef $(ABSTRACT_DIR)/$(PARTITION)_slow.lib \
                    $(ABSTRACT_DIR)/$(PARTITION)_fast.lib $(BUILD)/$(PARTITION)/scan_chains.txt
BLACKBOXES_$(PARTITION) :=
BLACKBOXES_$(TOP)       := $(PARTITION)
MACRO_LEFS_$(PARTITION) := $(SRAM_LEFS)
MACRO_LEFS_$(TOP)       := $(SRAM_LEFS) $(ABSTRACT_DIR)/$(PARTITION).lef
EXTRA_SLOW_$(TOP)       := $(ABSTRACT_DIR)/$(PARTITION)_slow.lib
EXTRA_FAST_$(TOP)       := $(ABSTRACT_DIR)/$(PARTITION)_fast.lib
LEVEL_INPUTS_$(TOP)     := $(ABSTRACT_FILES)

# ----------------------------------------------------------------------------
# Input sums
# ----------------------------------------------------------------------------

# A stage runs again only when the content of an input changes. Its sum file
# holds the sums of its inputs and settings, and is rewritten only when they
# differ, so that its date moves with content alone.
define update_sum
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' '$(strip $(1))' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth_env = THREADS=$(THREADS) SYNTH_TOP=$(1) SYNTH_OUT_DIR=$(BUILD)/$(1)/synth \
            SYNTH_LIBS="$(LIBS_SLOW)" TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEF) $(SRAM_LEFS)" \
            SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_INCLUDES="$(call includes_of,$(1))" \
            SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" SYNTH_FILES="$(call files_of,$(1))" SYNTH_SDC=$(call sdc_of,$(1))

define SYNTH_RULES
$(BUILD)/$(1)/synth.sum: $(DESIGN_JSON_$(1)) $(call files_of,$(1)) $(call sdc_of,$(1)) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$$(call update_sum,$(TOOL_VERSIONS) $(call synth_env,$(1)))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.sum
	@mkdir -p $(BUILD)/$(1)/synth $(BUILD)/$(1)/logs
	@echo "synthesis of $(1)"
	@env $(call synth_env,$(1)) $$(call synth_run,$(BUILD)/$(1)/logs/synth.log) \
	    || { grep -E 'ERROR|Error' $(BUILD)/$(1)/logs/synth.log | head -20; exit 1; }
	@cat $(BUILD)/$(1)/synth/cell_counts.rpt

.PHONY: $(1)-synth
$(1)-synth: $(BUILD)/$(1)/synth/$(1).v
endef

$(foreach level,$(LEVELS),$(eval $(call SYNTH_RULES,$(level))))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

checkpoint_floorplan    = $(BUILD)/$(1)/synth/$(1).v
checkpoint_scan_replace = $(BUILD)/$(1)/floorplan.odb
checkpoint_pdn          = $(BUILD)/$(1)/scan_replace.odb
checkpoint_place_global = $(BUILD)/$(1)/pdn.odb
checkpoint_scan_stitch  = $(BUILD)/$(1)/place_global.odb
checkpoint_place_detail = $(BUILD)/$(1)/scan_stitch.odb

stage_env = THREADS=$(THREADS) LEVEL=$(1) STAGE=$(2) FLOW_DIR=flow FLOW_CONFIG=flow/$(1)/config.tcl \
            BUILD_DIR=$(BUILD)/$(1) IN=$(call checkpoint_$(2),$(1)) OUT=$(BUILD)/$(1)/$(2) \
            REPORTS=$(BUILD)/$(1)/reports SDC=$(call sdc_of,$(1)) \
            TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) IO_LEF=$(IO_LEF) BONDPAD_LEF=$(BONDPAD_LEF) \
            MACRO_LEFS="$(MACRO_LEFS_$(1))" LIBS_SLOW="$(LIBS_SLOW) $(EXTRA_SLOW_$(1))" \
            LIBS_FAST="$(LIBS_FAST) $(EXTRA_FAST_$(1))" RC_TCL=$(RC_TCL) PARTITION_DIR=$(BUILD)/$(PARTITION)

# $(call STAGE_RULES,LEVEL,STAGE)
define STAGE_RULES
$(BUILD)/$(1)/$(2).sum: $(call checkpoint_$(2),$(1)) flow/scripts/$(2).tcl flow/scripts/load.tcl flow/scripts/scan_lib.tcl \
                        flow/$(1)/config.tcl $(call sdc_of,$(1)) $(LEVEL_INPUTS_$(1)) tools/tools.mk FORCE
	$$(call update_sum,$(TOOL_VERSIONS) $(call stage_env,$(1),$(2)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(2) of $(1)"
	@env $(call stage_env,$(1),$(2)) $$(call pnr_run,flow/scripts/$(2).tcl,$(BUILD)/$(1)/logs/$(2).log) \
	    || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@test -s $(BUILD)/$(1)/$(2).def

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call STAGE_RULES,$(level),$(stage)))))

# The partition's scan segments, which the top's chains balance against
$(BUILD)/$(PARTITION)/scan_chains.txt: $(BUILD)/$(PARTITION)/scan_stitch.odb
	@test -s $@

# ----------------------------------------------------------------------------
# Partition abstract: LEF and one timing view a corner, each in its own session
# ----------------------------------------------------------------------------

abstract_env = $(call stage_env,$(PARTITION),abstract) IN=$(BUILD)/$(PARTITION)/place_detail.odb \
               OUT=$(ABSTRACT_DIR)/$(PARTITION)

$(ABSTRACT_DIR)/abstract.sum: $(BUILD)/$(PARTITION)/place_detail.odb flow/scripts/abstract.tcl flow/scripts/load.tcl \
                              flow/$(PARTITION)/config.tcl $(call sdc_of,$(PARTITION)) tools/tools.mk FORCE
	$(call update_sum,$(TOOL_VERSIONS) $(abstract_env))

$(ABSTRACT_DIR)/$(PARTITION).lef: $(ABSTRACT_DIR)/abstract.sum
	@mkdir -p $(ABSTRACT_DIR) $(BUILD)/$(PARTITION)/logs
	@echo "abstract of $(PARTITION)"
	@env $(abstract_env) CORNER=slow $(call pnr_run,flow/scripts/abstract.tcl,$(BUILD)/$(PARTITION)/logs/abstract_slow.log) \
	    || { tail -20 $(BUILD)/$(PARTITION)/logs/abstract_slow.log; exit 1; }
	@env $(abstract_env) CORNER=fast $(call pnr_run,flow/scripts/abstract.tcl,$(BUILD)/$(PARTITION)/logs/abstract_fast.log) \
	    || { tail -20 $(BUILD)/$(PARTITION)/logs/abstract_fast.log; exit 1; }
	@test -s $(ABSTRACT_DIR)/$(PARTITION)_slow.lib && test -s $(ABSTRACT_DIR)/$(PARTITION)_fast.lib

$(ABSTRACT_DIR)/$(PARTITION)_slow.lib $(ABSTRACT_DIR)/$(PARTITION)_fast.lib: $(ABSTRACT_DIR)/$(PARTITION).lef
	@test -s $@

.PHONY: $(PARTITION)-abstract
$(PARTITION)-abstract: $(ABSTRACT_DIR)/$(PARTITION).lef

.PHONY: all
all: $(TOP)-place_detail

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

CHECK_STAGE ?= place_detail

check_env = THREADS=$(THREADS) LEVEL=$(1) FLOW_CONFIG=flow/$(1)/config.tcl DEF=$(BUILD)/$(1)/$(CHECK_STAGE).def \
            TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) IO_LEF=$(IO_LEF) BONDPAD_LEF=$(BONDPAD_LEF) \
            MACRO_LEFS="$(MACRO_LEFS_$(1))" PARTITION_DEF=$(BUILD)/$(PARTITION)/$(CHECK_STAGE).def \
            PARTITION_CONFIG=flow/$(PARTITION)/config.tcl PARTITION_CHAINS=$(BUILD)/$(PARTITION)/scan_chains.txt

.PHONY: check $(foreach level,$(LEVELS),$(level)-check)
check: $(foreach level,$(LEVELS),$(level)-check)

$(foreach level,$(LEVELS),$(level)-check): %-check: $(BUILD)/%/$$(CHECK_STAGE).odb
	@mkdir -p $(BUILD)/$*/reports
	@env $(call check_env,$*) $(call view_run,scripts/check_floorplan.tcl,$(BUILD)/$*/reports/check_floorplan.log); \
	    status=$$?; grep -E '^(PASS|FAIL|CHECK)' $(BUILD)/$*/reports/check_floorplan.log || tail -5 $(BUILD)/$*/reports/check_floorplan.log; \
	    exit $$status

IMAGE_DIR ?= $(BUILD)/flow
IMAGE_STAGES ?= floorplan pdn place_detail

image_env = THREADS=$(THREADS) DEF=$(BUILD)/$(1)/$(2).def IMAGE=$(IMAGE_DIR)/$(1)_$(2).png \
            TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) IO_LEF=$(IO_LEF) BONDPAD_LEF=$(BONDPAD_LEF) \
            MACRO_LEFS="$(MACRO_LEFS_$(1))"

$(IMAGE_DIR)/%.png: FORCE
	@mkdir -p $(IMAGE_DIR)
	$(eval level := $(firstword $(filter $(LEVELS),$(foreach l,$(LEVELS),$(if $(filter $(l)_%,$*),$(l))))))
	$(eval stage := $(patsubst $(level)_%,%,$*))
	@env $(call image_env,$(level),$(stage)) $(call image_run,flow/scripts/image.tcl,$(IMAGE_DIR)/$*.log)
	@test -s $@ && echo "picture $@"

.PHONY: images
images: $(foreach level,$(LEVELS),$(foreach stage,$(IMAGE_STAGES),$(if $(wildcard $(BUILD)/$(level)/$(stage).def),$(IMAGE_DIR)/$(level)_$(stage).png)))

.PHONY: clean-%
clean-%:
	rm -rf $(BUILD)/$*
