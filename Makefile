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
STAGES       := floorplan scan_replace pdn place_global scan_stitch place_detail cts route_global route_detail final eco
TREE_STAGES  := route_global route_detail final eco views fill_timing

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
RCX_RULES   := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
SRAMS       := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_LEFS   := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef)

CELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
LIBS_SLOW     := $(CELL_LIB_SLOW) $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib) \
                 $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
LIBS_FAST     := $(CELL_LIB_FAST) $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib) \
                 $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
CELL_LIB_TYP  := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIBS_TYP      := $(CELL_LIB_TYP) $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib) \
                 $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# Layouts of the kit's cells, and its layer map
CELL_GDS    := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds
SRAM_GDS    := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(m).gds)
BONDPAD_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
LAYER_MAP   := $(KLAYOUT_TECH)/tech/sg13g2.map
LAYER_TECH  := $(KLAYOUT_TECH)/tech/sg13g2.lyt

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

# The top is built on the partition's final views, or on its abstract from
# placement as an early view (PARTITION_VIEW=abstract)
PARTITION_VIEW   ?= final
ABSTRACT_DIR     := $(BUILD)/$(PARTITION)/abstract
VIEW_DIR         := $(BUILD)/$(PARTITION)/final
PARTITION_VIEWS  := $(if $(filter abstract,$(PARTITION_VIEW)),$(ABSTRACT_DIR),$(VIEW_DIR))
ABSTRACT_FILES   := $(ABSTRACT_DIR)/$(PARTITION).lef $(ABSTRACT_DIR)/$(PARTITION)_slow.lib \
                    $(ABSTRACT_DIR)/$(PARTITION)_fast.lib
VIEW_FILES       := $(VIEW_DIR)/$(PARTITION).lef $(VIEW_DIR)/$(PARTITION)_slow.lib \
                    $(VIEW_DIR)/$(PARTITION)_typ.lib $(VIEW_DIR)/$(PARTITION)_fast.lib
BLACKBOXES_$(PARTITION) :=
BLACKBOXES_$(TOP)       := $(PARTITION)
MACRO_LEFS_$(PARTITION) := $(SRAM_LEFS)
MACRO_LEFS_$(TOP)       := $(SRAM_LEFS) $(PARTITION_VIEWS)/$(PARTITION).lef
EXTRA_SLOW_$(TOP)       := $(PARTITION_VIEWS)/$(PARTITION)_slow.lib
EXTRA_FAST_$(TOP)       := $(PARTITION_VIEWS)/$(PARTITION)_fast.lib
EXTRA_TYP_$(TOP)        := $(PARTITION_VIEWS)/$(PARTITION)_typ.lib
LEVEL_INPUTS_$(TOP)     := $(if $(filter abstract,$(PARTITION_VIEW)),$(ABSTRACT_FILES),$(VIEW_FILES) $(VIEW_DIR)/$(PARTITION).gds) \
                           $(BUILD)/$(PARTITION)/scan_chains.txt

# ----------------------------------------------------------------------------
# Input sums
# ----------------------------------------------------------------------------

# A stage runs again only when the content of an input changes. Its sum file
# holds the sums of its inputs and settings, and is rewritten only when they
# differ, so that its date moves with content alone. The thread count is left
# out: builds at 2, 4 and 8 threads gave the same databases.
define update_sum
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' '$(strip $(filter-out THREADS=%,$(1)))' | sha256sum; } > $@.new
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
            SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" SYNTH_FILES="$(call files_of,$(1))" SYNTH_SDC=$(call sdc_of,$(1)) \
            SYNTH_OPTIONS="$(SYNTH_OPTIONS_$(1))"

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
checkpoint_spares       = $(BUILD)/$(1)/scan_stitch.odb
checkpoint_place_detail = $(BUILD)/$(1)/$(if $(filter $(1),$(SPARE_LEVELS)),spares,scan_stitch).odb
checkpoint_cts          = $(BUILD)/$(1)/place_detail.odb
checkpoint_route_global = $(BUILD)/$(1)/cts.odb
checkpoint_route_detail = $(BUILD)/$(1)/route_global.odb
checkpoint_final        = $(BUILD)/$(1)/route_detail.odb
checkpoint_eco          = $(BUILD)/$(1)/final.odb

# Spare cells go in between the scan stitch and the detailed placement, at
# the levels whose settings ask for them
SPARE_LEVELS := $(strip $(foreach level,$(LEVELS),$(if $(shell grep -s '^set flow(spare_regions)' flow/$(level)/config.tcl),$(level))))

# Scripts that a stage sources beside load.tcl and scan_lib.tcl
STAGE_LIBS_place_detail := flow/scripts/fanout_tree.tcl flow/scripts/port_buffers.tcl
STAGE_LIBS_cts          := flow/scripts/clock_report.tcl
STAGE_LIBS_route_global := flow/scripts/partition_diodes.tcl
STAGE_LIBS_final        := flow/scripts/clock_report.tcl flow/scripts/extract.tcl
STAGE_LIBS_eco          := flow/scripts/extract.tcl flow/scripts/fill_net.tcl

stage_env = THREADS=$(THREADS) LEVEL=$(1) STAGE=$(2) FLOW_DIR=flow FLOW_CONFIG=flow/$(1)/config.tcl \
            BUILD_DIR=$(BUILD)/$(1) IN=$(call checkpoint_$(2),$(1)) OUT=$(BUILD)/$(1)/$(2) \
            REPORTS=$(BUILD)/$(1)/reports SDC=$(call sdc_of,$(1)) \
            TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) IO_LEF=$(IO_LEF) BONDPAD_LEF=$(BONDPAD_LEF) \
            MACRO_LEFS="$(MACRO_LEFS_$(1))" LIBS_SLOW="$(LIBS_SLOW) $(EXTRA_SLOW_$(1))" \
            LIBS_FAST="$(LIBS_FAST) $(EXTRA_FAST_$(1))" LIBS_TYP="$(LIBS_TYP) $(EXTRA_TYP_$(1))" \
            RC_TCL=$(RC_TCL) RCX_RULES=$(RCX_RULES) PARTITION_DIR=$(BUILD)/$(PARTITION) \
            CLOCK_TREE_BUILT=$(if $(filter $(2),$(TREE_STAGES)),1,0)

# $(call STAGE_RULES,LEVEL,STAGE)
define STAGE_RULES
$(BUILD)/$(1)/$(2).sum: $(call checkpoint_$(2),$(1)) flow/scripts/$(2).tcl flow/scripts/load.tcl flow/scripts/scan_lib.tcl \
                        $(STAGE_LIBS_$(2)) flow/$(1)/config.tcl $(call sdc_of,$(1)) $(LEVEL_INPUTS_$(1)) tools/tools.mk FORCE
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
$(foreach level,$(SPARE_LEVELS),$(eval $(call STAGE_RULES,$(level),spares)))

# The partition's scan segments, which the top's chains balance against
$(BUILD)/$(PARTITION)/scan_chains.txt: $(BUILD)/$(PARTITION)/scan_stitch.odb
	@test -s $@

# The netlist that each level's ECO writes beside its database
define ECO_NETLIST_RULES
$(BUILD)/$(1)/eco/$(1).v: $(BUILD)/$(1)/eco.odb
	@test -s $$@
endef

$(foreach level,$(LEVELS),$(eval $(call ECO_NETLIST_RULES,$(level))))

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

# ----------------------------------------------------------------------------
# Partition views after the ECO: LEF, and one timing view a corner, each in a
# session of its own from constraints without the board's driving cells
# ----------------------------------------------------------------------------

views_env = $(call stage_env,$(PARTITION),views) IN=$(BUILD)/$(PARTITION)/eco.odb \
            OUT=$(VIEW_DIR)/$(PARTITION) SDC=$(VIEW_DIR)/views.sdc

$(VIEW_DIR)/views.sdc: $(call sdc_of,$(PARTITION)) $(BUILD)/$(PARTITION)/eco.odb
	@mkdir -p $(@D)
	@sed -e '/^ *set_driving_cell/d' $< > $@

$(VIEW_DIR)/views.sum: $(BUILD)/$(PARTITION)/eco.odb $(VIEW_DIR)/views.sdc flow/scripts/views.tcl flow/scripts/load.tcl \
                       flow/scripts/extract.tcl flow/$(PARTITION)/config.tcl tools/tools.mk FORCE
	$(call update_sum,$(TOOL_VERSIONS) $(views_env))

$(VIEW_DIR)/$(PARTITION).lef: $(VIEW_DIR)/views.sum
	@mkdir -p $(BUILD)/$(PARTITION)/logs
	@echo "views of $(PARTITION)"
	@for corner in slow typ fast; do \
	    env $(views_env) CORNER=$$corner $(call pnr_run,flow/scripts/views.tcl,$(BUILD)/$(PARTITION)/logs/views_$$corner.log) \
	        || { tail -20 $(BUILD)/$(PARTITION)/logs/views_$$corner.log; exit 1; }; \
	done
	@test -s $(VIEW_DIR)/$(PARTITION)_slow.lib && test -s $(VIEW_DIR)/$(PARTITION)_typ.lib && test -s $(VIEW_DIR)/$(PARTITION)_fast.lib

$(VIEW_DIR)/$(PARTITION)_slow.lib $(VIEW_DIR)/$(PARTITION)_typ.lib $(VIEW_DIR)/$(PARTITION)_fast.lib: $(VIEW_DIR)/$(PARTITION).lef
	@test -s $@

.PHONY: $(PARTITION)-views
$(PARTITION)-views: $(VIEW_DIR)/$(PARTITION).lef $(VIEW_DIR)/$(PARTITION).gds

# ----------------------------------------------------------------------------
# GDS: the ECO's database streamed with its cells' layouts and filled at its
# own level; the top also gets its seal ring. The eco stage's trial fill is
# made the same way from the final database, in a folder of its own.
# ----------------------------------------------------------------------------

CELL_GDS_$(PARTITION)  := $(CELL_GDS)
CELL_GDS_$(TOP)        := $(CELL_GDS) $(BONDPAD_GDS)
MACRO_GDS_$(PARTITION) := $(SRAM_GDS)
MACRO_GDS_$(TOP)       := $(SRAM_GDS) $(VIEW_DIR)/$(PARTITION).gds

# $(call gds_dir,LEVEL,KIND) and the like, KIND final or trial
gds_dir  = $(BUILD)/$(1)/$(if $(filter trial,$(2)),trial_fill,final)
gds_odb  = $(BUILD)/$(1)/$(if $(filter trial,$(2)),final,eco).odb
gds_logs = $(if $(filter trial,$(2)),$(BUILD)/$(1)/trial_fill,$(BUILD)/$(1)/logs)
gds_what = $(1)$(if $(filter trial,$(2)), for the eco stage's trial fill)

gds_env = $(call stage_env,$(1),gds) IN=$(call gds_odb,$(1),$(2)) OUT=$(call gds_dir,$(1),$(2))/gds \
          LAYER_TECH=$(LAYER_TECH) LAYER_MAP=$(LAYER_MAP) CELL_GDS="$(CELL_GDS_$(1))" \
          GDS_OUT=$(call gds_dir,$(1),$(2))/$(1)_cells.gds

# $(call GDS_RULES,LEVEL,KIND)
define GDS_RULES
$(call gds_dir,$(1),$(2))/gds.sum: $(call gds_odb,$(1),$(2)) flow/scripts/gds.tcl flow/scripts/load.tcl $(CELL_GDS_$(1)) \
                                   flow/$(1)/config.tcl tools/tools.mk FORCE
	$$(call update_sum,$(TOOL_VERSIONS) $(call gds_env,$(1),$(2)))

$(call gds_dir,$(1),$(2))/$(1)_cells.gds: $(call gds_dir,$(1),$(2))/gds.sum
	@echo "stream of $(call gds_what,$(1),$(2))"
	@env $(call gds_env,$(1),$(2)) $$(call pnr_run,flow/scripts/gds.tcl,$(call gds_logs,$(1),$(2))/gds.log) \
	    || { tail -20 $(call gds_logs,$(1),$(2))/gds.log; exit 1; }
	@test -s $$@

$(call gds_dir,$(1),$(2))/$(1)_streamed.gds: $(call gds_dir,$(1),$(2))/$(1)_cells.gds $(MACRO_GDS_$(1)) \
                                             flow/scripts/gds_merge.py flow/$(1)/config.tcl
	@echo "macro layouts into $(call gds_what,$(1),$(2))"
	@$$(call klayout_run,flow/scripts/gds_merge.py,-rd input=$$< -rd output=$$@ \
	    -rd macros="$(MACRO_GDS_$(1))" -rd config=flow/$(1)/config.tcl,$(call gds_logs,$(1),$(2))/gds_merge.log)
	@grep '^MERGE' $(call gds_logs,$(1),$(2))/gds_merge.log | tail -1
	@test -s $$@
endef

$(foreach level,$(LEVELS),$(foreach kind,final trial,$(eval $(call GDS_RULES,$(level),$(kind)))))

# The top's seal ring from the kit's script, then fill in tiles of every
# density layer round the cells at each level (the kit's own fill scripts take
# far too long on a die of this size). The partition fills the front end and
# Metal1 to Metal5 inside its outline, and the top keeps those layers clear of
# it and fills the two top metals over it.
TOP_GDS      := $(BUILD)/$(TOP)/final/$(TOP).gds
SEAL_RING    := $(KLAYOUT_TECH)/tech/scripts/sealring.py
die_size      = $(shell awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit}' $(BUILD)/$(TOP)/final/final.def)
FILL_THREADS ?= $(THREADS)
fill_input    = $(call gds_dir,$(1),$(2))/$(1)_$(if $(filter $(TOP),$(1)),sealed,streamed).gds
fill_boxes    = $(call gds_dir,$(1),$(2))/$(1)_fill_boxes.txt
FILL_OPTIONS_$(PARTITION) := -rd layers="front_end 8/22 10/22 30/22 50/22 67/22" \
                             -rd dense_layers="8/22 10/22 30/22 50/22 67/22" -rd bars_alone=""
FILL_OPTIONS_$(TOP)       := -rd keep_cells=$(PARTITION)

# $(call SEAL_RULES,KIND)
define SEAL_RULES
$(call gds_dir,$(TOP),$(1))/$(TOP)_sealed.gds: $(call gds_dir,$(TOP),$(1))/$(TOP)_streamed.gds $(SEAL_RING)
	@echo "seal ring of $(call gds_what,$(TOP),$(1))"
	@$$(call klayout_run,$(SEAL_RING),-rd width=$$(word 1,$$(die_size)) \
	    -rd height=$$(word 2,$$(die_size)) -rd input=$$< -rd output=$$@,$(call gds_logs,$(TOP),$(1))/sealring.log)
	@test -s $$@
endef

$(foreach kind,final trial,$(eval $(call SEAL_RULES,$(kind))))

# The fill's own sum holds its script, its input and the level's options, so
# that a change of options fills again and redoes the eco stage. The thread
# count is left out: it changes the order of the listed boxes alone.
# $(call FILL_RULES,LEVEL,KIND)
define FILL_RULES
$(call gds_dir,$(1),$(2))/fill.sum: $(call fill_input,$(1),$(2)) flow/scripts/fill.py FORCE
	$$(call update_sum,level=$(1) $(FILL_OPTIONS_$(1)))

$(call gds_dir,$(1),$(2))/$(1).gds: $(call gds_dir,$(1),$(2))/fill.sum
	@echo "fill of $(call gds_what,$(1),$(2))"
	@$$(call klayout_run,flow/scripts/fill.py,-rd input=$(call fill_input,$(1),$(2)) -rd output=$$@ -rd level=$(1) \
	    -rd threads=$(FILL_THREADS) -rd boxes=$(call fill_boxes,$(1),$(2)) $(FILL_OPTIONS_$(1)),$(call gds_logs,$(1),$(2))/fill.log)
	@grep FILL $(call gds_logs,$(1),$(2))/fill.log
	@test -s $$@

$(call fill_boxes,$(1),$(2)): $(call gds_dir,$(1),$(2))/$(1).gds
	@test -s $$@
endef

$(foreach level,$(LEVELS),$(foreach kind,final trial,$(eval $(call FILL_RULES,$(level),$(kind)))))

# The eco stage times its repairs with the trial fill of its level, whose
# boxes it reads from TRIAL_FILL_BOXES. The sums of the trial's stream and
# fill join the stage's own; the boxes are only ordered before it, since their
# order follows the fill's thread count.
define ECO_TRIAL_RULES
$(BUILD)/$(1)/eco.sum: $(call gds_dir,$(1),trial)/gds.sum $(call gds_dir,$(1),trial)/fill.sum flow/scripts/gds.tcl \
                       flow/scripts/gds_merge.py flow/scripts/fill.py $(if $(filter $(TOP),$(1)),$(SEAL_RING)) \
                       | $(call fill_boxes,$(1),trial)

$(BUILD)/$(1)/eco.odb: export TRIAL_FILL_BOXES = $(call fill_boxes,$(1),trial)
endef

$(foreach level,$(LEVELS),$(eval $(call ECO_TRIAL_RULES,$(level))))

# Timing with and without the fill, each extracted from the ECO's database.
# The parasitics with fill also serve the flat timing, and the verdict fails
# where the fill leaves a negative slack.
fill_spef = $(BUILD)/$(1)/fill/$(1)_fill$(if $(2),_$(2)).spef

define FILL_TIMING_RULES
$(call fill_spef,$(1)): $(BUILD)/$(1)/eco.odb $(call fill_boxes,$(1),final) flow/scripts/fill_timing.tcl \
                        flow/scripts/fill_net.tcl flow/scripts/extract.tcl flow/scripts/load.tcl flow/$(1)/config.tcl \
                        $(call sdc_of,$(1))
	@mkdir -p $$(@D)
	@echo "timing of $(1) with its fill"
	@env $(call stage_env,$(1),fill_timing) IN=$(BUILD)/$(1)/eco.odb FILL_BOXES=$(call fill_boxes,$(1),final) \
	    $$(call pnr_run,flow/scripts/fill_timing.tcl,$(BUILD)/$(1)/logs/fill_timing.log) \
	    || { tail -20 $(BUILD)/$(1)/logs/fill_timing.log; exit 1; }
	@test -s $$@

$(call fill_spef,$(1),slow) $(call fill_spef,$(1),fast): $(call fill_spef,$(1))
	@test -s $$@

$(BUILD)/$(1)/fill/fill_timing.txt: $(call fill_spef,$(1)) scripts/fill_timing.py
	@python3 scripts/fill_timing.py $(BUILD)/$(1)/logs/fill_timing.log | tee $$@.new && mv $$@.new $$@
endef

$(foreach level,$(LEVELS),$(eval $(call FILL_TIMING_RULES,$(level))))

.PHONY: fill-timing
fill-timing: $(foreach level,$(LEVELS),$(BUILD)/$(level)/fill/fill_timing.txt)

# The project's own checks of the top's targets: clock insertion and skew and
# the hold cells from the flow's reports, TopMetal2 spacing in the GDS, and the
# minimum metal area over the whole flat GDS and the partition's cell against
# its own GDS, since sign-off's DRC of the top does not look inside the
# partition
.PHONY: signoff-scripts
signoff-scripts: $(BUILD)/$(TOP)/eco.odb $(TOP_GDS)
	@status=0; \
	python3 scripts/check_targets.py $(BUILD)/$(TOP)/reports/final.clock_tree.rpt \
	    $(BUILD)/$(TOP)/reports/cts.hold_cells.rpt || status=1; \
	$(KLAYOUT_BIN) -b -r scripts/check_tm2.py -rd input=$(TOP_GDS) || status=1; \
	$(KLAYOUT_BIN) -b -r scripts/check_min_area.py -rd input=$(TOP_GDS) || status=1; \
	$(KLAYOUT_BIN) -b -r scripts/check_partition_gds.py -rd top=$(TOP_GDS) -rd partition=$(VIEW_DIR)/$(PARTITION).gds \
	    || status=1; \
	exit $$status

.PHONY: $(foreach level,$(LEVELS),$(level)-gds)
$(PARTITION)-gds: $(VIEW_DIR)/$(PARTITION).gds
$(TOP)-gds: $(TOP_GDS)

.PHONY: all
all: $(PARTITION)-views $(TOP)-final $(TOP)-gds

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

CHECK_STAGE ?= place_detail

check_env = THREADS=$(THREADS) LEVEL=$(1) STAGE=$(CHECK_STAGE) FLOW_CONFIG=flow/$(1)/config.tcl DEF=$(BUILD)/$(1)/$(CHECK_STAGE).def \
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
IMAGE_STAGES ?= floorplan pdn place_detail final

image_env = THREADS=$(THREADS) DEF=$(BUILD)/$(1)/$(2).def IMAGE=$(IMAGE_DIR)/$(1)_$(2).png \
            TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) IO_LEF=$(IO_LEF) BONDPAD_LEF=$(BONDPAD_LEF) \
            MACRO_LEFS="$(MACRO_LEFS_$(1))"

$(IMAGE_DIR)/%.png: FORCE
	@mkdir -p $(IMAGE_DIR)
	$(eval level := $(firstword $(filter $(LEVELS),$(foreach l,$(LEVELS),$(if $(filter $(l)_%,$*),$(l))))))
	$(eval stage := $(patsubst $(level)_%,%,$*))
	@env $(call image_env,$(level),$(stage)) $(call image_run,flow/scripts/image.tcl,$(IMAGE_DIR)/$*.log)
	@test -s $@ && echo "picture $@"

# Congestion map of each level's placement at global route
congestion_env = $(call image_env,$(1),route_global) IMAGE=$(IMAGE_DIR)/$(1)_congestion.png FLOW_CONFIG=flow/$(1)/config.tcl

$(foreach level,$(LEVELS),$(IMAGE_DIR)/$(level)_congestion.png): $(IMAGE_DIR)/%_congestion.png: FORCE
	@mkdir -p $(IMAGE_DIR)
	@env $(call congestion_env,$*) $(call image_run,flow/scripts/congestion_image.tcl,$(IMAGE_DIR)/$*_congestion.log)
	@test -s $@ && echo "picture $@"

.PHONY: images
images: $(foreach level,$(LEVELS),$(foreach stage,$(IMAGE_STAGES),$(if $(wildcard $(BUILD)/$(level)/$(stage).def),$(IMAGE_DIR)/$(level)_$(stage).png))) \
        $(foreach level,$(LEVELS),$(if $(wildcard $(BUILD)/$(level)/route_global.def),$(IMAGE_DIR)/$(level)_congestion.png))

# ----------------------------------------------------------------------------
# Spare cells of the top after the ECO: a listing, and the RST table of the
# integration notes; fails where a cluster is not whole or a spare is not
# tied as placed
# ----------------------------------------------------------------------------

SPARE_TABLE := $(BUILD)/$(TOP)/reports/spare_cells
SPARE_DOC   := doc/spare_cells.rst
SPARE_RUN   ?= build $(BUILD), ECO database of $(shell date -r $(BUILD)/$(TOP)/eco.odb '+%Y-%m-%d %H:%M' 2>/dev/null)

spare_table_env = THREADS=$(THREADS) LEVEL=$(TOP) FLOW_CONFIG=flow/$(TOP)/config.tcl IN=$(BUILD)/$(TOP)/eco.odb \
                  TABLE=$(SPARE_TABLE) RUN="$(SPARE_RUN), checkout $(checkout_id)"

.PHONY: spare-table spare-doc
spare-table: $(BUILD)/$(TOP)/eco.odb scripts/spare_table.tcl flow/$(TOP)/config.tcl
	@mkdir -p $(BUILD)/$(TOP)/logs $(BUILD)/$(TOP)/reports
	@rm -f $(SPARE_TABLE).txt $(SPARE_TABLE).rst
	@env $(spare_table_env) $(call pnr_run,scripts/spare_table.tcl,$(BUILD)/$(TOP)/logs/spare_table.log); \
	    status=$$?; grep -E '^(PASS|FAIL|tables)' $(BUILD)/$(TOP)/logs/spare_table.log || tail -5 $(BUILD)/$(TOP)/logs/spare_table.log; \
	    grep -q '^PASS spares:' $(BUILD)/$(TOP)/logs/spare_table.log || status=1; \
	    exit $$status

# The committed table of the integration notes, written again
spare-doc: spare-table
	@cp $(SPARE_TABLE).rst $(SPARE_DOC)
	@echo "$(SPARE_DOC) from $(SPARE_TABLE).rst"

.PHONY: clean-%
clean-%:
	rm -rf $(BUILD)/$*

# ----------------------------------------------------------------------------
# Equivalence of the partition's placed netlist with its RTL
# ----------------------------------------------------------------------------

# A checkpoint from the scan chains' stitch on, by default the detailed
# placement. Scan is held off, and the scan outputs, which the RTL ties to 0,
# are left out of both designs.
EQUIV_STAGE        ?= place_detail
EQUIV_ODB          ?= $(BUILD)/$(PARTITION)/$(EQUIV_STAGE).odb
EQUIV_DIR          ?= $(BUILD)/$(PARTITION)/equiv
EQUIV_CONSTANTS    ?= scan_en=0
EQUIV_REMOVE_PORTS ?= scan_out

# The datapath leaves reset two clock edges after rst_n, through its
# synchronizer
EQUIV_RESET_CYCLES ?= 2
EQUIV_WALL_S       ?= 1200

clock_ports_of = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN_JSON_$(1))"))["clocks"]))' 2>/dev/null)
reset_of       = $(shell python3 -c 'import json; r = json.load(open("$(DESIGN_JSON_$(1))"))["reset"]; print(r["port"] + "=" + ("0" if r["active"] == "low" else "1"))' 2>/dev/null)

equiv_env = THREADS=$(THREADS) EQUIV_TOP=$(1) EQUIV_FILES="$(call files_of,$(1))" EQUIV_INCLUDES="$(call includes_of,$(1))" \
            EQUIV_LIBS="$(LIBS_SLOW)" EQUIV_ODB=$(EQUIV_ODB) EQUIV_STAGES=$(BUILD)/$(1)/synth/stages \
            EQUIV_DIR=$(EQUIV_DIR) EQUIV_CLOCKS="$(call clock_ports_of,$(1))" EQUIV_RESET="$(call reset_of,$(1))" \
            EQUIV_RESET_CYCLES=$(EQUIV_RESET_CYCLES) EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" \
            EQUIV_REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" EQUIV_WALL_S=$(EQUIV_WALL_S)

.PHONY: $(PARTITION)-equiv
$(PARTITION)-equiv: $(EQUIV_ODB) $(BUILD)/$(PARTITION)/synth/$(PARTITION).v $(EQUIV_SCRIPTS)
	@mkdir -p $(BUILD)/$(PARTITION)/logs
	@echo "equivalence of $(PARTITION) $(notdir $(EQUIV_ODB)) with its RTL"
	@env $(call equiv_env,$(PARTITION)) $(call equiv_run,$(BUILD)/$(PARTITION)/logs/equiv.log)

include scripts/checks.mk

# ----------------------------------------------------------------------------
# Sign-off of every level from a clean build
# ----------------------------------------------------------------------------

# The partition's run starts as soon as its layout is built, beside the
# top's flow, and the top's run once its own layout and the partition's run
# are done, since the top's levels check reads that run. A run that fails
# does not stop the other, and the target fails if any verdict is other than
# SIGNOFF PASS or the own checks fail. SIGNOFF_LEVELS=madras_rx runs the top
# alone against the partition's last whole run.
SIGNOFF_CMD    ?= signoff
SIGNOFF_CORES  ?= 8
SIGNOFF_FLAGS  ?=
SIGNOFF_LEVELS ?= $(LEVELS)
SIGNOFF_JOBS   ?= 2

signoff_layout_$(PARTITION) := $(PARTITION)-views $(PARTITION)-gds
signoff_layout_$(TOP)       := $(TOP)-eco $(TOP)-gds $(if $(filter $(PARTITION),$(SIGNOFF_LEVELS)),signoff-run-$(PARTITION))

.PHONY: $(foreach level,$(LEVELS),signoff-run-$(level))
$(foreach level,$(LEVELS),signoff-run-$(level)): signoff-run-%: $$(signoff_layout_$$*)
	@mkdir -p $(SIGNOFF_DIR)
	@echo "sign-off of $*"
	@$(SIGNOFF_CMD) run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$* \
	    > $(SIGNOFF_DIR)/$*.log 2>&1; \
	verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_DIR)/$*.log | tail -1); \
	echo "$*: $${verdict:-no verdict}" | tee $(SIGNOFF_DIR)/$*.verdict

.PHONY: signoff
signoff:
	@rm -f $(foreach level,$(SIGNOFF_LEVELS),$(SIGNOFF_DIR)/$(level).verdict)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) THREADS=$(THREADS) \
	    $(foreach level,$(SIGNOFF_LEVELS),signoff-run-$(level)) all; \
	status=$$?; \
	cat $(foreach level,$(SIGNOFF_LEVELS),$(SIGNOFF_DIR)/$(level).verdict) > $(SIGNOFF_DIR)/summary.txt || status=1; \
	grep -q -v ': SIGNOFF PASS' $(SIGNOFF_DIR)/summary.txt && status=1; \
	$(MAKE) --no-print-directory THREADS=$(THREADS) signoff-checks > $(SIGNOFF_DIR)/checks.log 2>&1 \
	    && echo "own checks: PASS" | tee -a $(SIGNOFF_DIR)/summary.txt \
	    || { echo "own checks: FAIL" | tee -a $(SIGNOFF_DIR)/summary.txt; status=1; }; \
	grep -hE '^(PASS|FAIL)' $(SIGNOFF_DIR)/checks.log | sed 's/^/    /' | tee -a $(SIGNOFF_DIR)/summary.txt; \
	exit $$status

# Release runs of each level on the layouts that make signoff judged, which
# admit nothing open, each in a folder of its own so that the whole runs
# stay beside them
RELEASE_DIR ?= $(BUILD)/release

.PHONY: release
release:
	@mkdir -p $(RELEASE_DIR)
	@status=0; : > $(RELEASE_DIR)/summary.txt; \
	for level in $(SIGNOFF_LEVELS); do \
	    $(SIGNOFF_CMD) run signoff/$$level.toml --release -j $(SIGNOFF_CORES) --out $(RELEASE_DIR)/$$level \
	        > $(RELEASE_DIR)/$$level.log 2>&1; \
	    verdict=$$(grep -E '^SIGNOFF ' $(RELEASE_DIR)/$$level.log | tail -1); \
	    echo "$$level: $${verdict:-no verdict}" | tee -a $(RELEASE_DIR)/summary.txt; \
	    case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

include flow/handoff.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci ci-tools
CI_THREADS ?= 4
ci:
	@THREADS=$(CI_THREADS) BUILD=$(BUILD) bash scripts/ci.sh

ci-tools:
	@status=0; for command in $(TOOL_COMMANDS); do \
	    command -v $$command > /dev/null || { echo "CI FAIL: $$command is not installed on this machine"; status=1; }; \
	done; exit $$status

include tests/bist_faults/bist_faults.mk
