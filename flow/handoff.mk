# ----------------------------------------------------------------------------
# handoff.mk : the chip's views for integration and its pad documents
# ----------------------------------------------------------------------------

HANDOFF_DIR            ?= $(BUILD)/handoff
HANDOFF_WORK           ?= $(BUILD)/$(TOP)/handoff
HANDOFF_CORNERS        := slow typ fast
HANDOFF_MODES          := func shift mbist

# The timing model is of the functional mode
HANDOFF_MODEL_MODE ?= func

TOP_FINAL       := $(BUILD)/$(TOP)/eco.odb
PARTITION_FINAL := $(BUILD)/$(PARTITION)/eco.odb
FINAL_DEF       := $(BUILD)/$(TOP)/eco.def
PAD_LEFS        := $(IO_LEF) $(BONDPAD_LEF)
PAD_LIST_ARGS    = --def $(FINAL_DEF) --lef $(PAD_LEFS) --interface doc/interface.rst
BONDING_ARGS     = -rd def_file=$(FINAL_DEF) -rd lefs="$(PAD_LEFS)" -rd interface=doc/interface.rst

HANDOFF_FILES := $(TOP).gds $(TOP).v $(TOP).pg.v $(TOP).lef $(foreach c,$(HANDOFF_CORNERS),$(TOP)_$(c).lib) \
                 $(PARTITION).v $(PARTITION).pg.v $(PARTITION).lef \
                 $(foreach c,$(HANDOFF_CORNERS),$(PARTITION)_$(c).lib) \
                 $(foreach level,$(LEVELS),$(foreach c,$(HANDOFF_CORNERS),$(level)_$(c).spef)) \
                 $(foreach level,$(LEVELS),$(foreach m,$(HANDOFF_MODES),$(level)_$(m).sdc)) \
                 $(TOP)_pads.csv $(TOP)_bonding.png

.PHONY: handoff padlist-doc bonding-doc
handoff: $(HANDOFF_DIR)/$(TOP).sha256
	@echo "hand-off views of $(TOP) in $(HANDOFF_DIR)"
	@cd $(HANDOFF_DIR) && ls -l $(HANDOFF_FILES) | awk '{printf "    %-22s %12s bytes\n", $$9, $$5}'

# ----------------------------------------------------------------------------
# Copies of the final layout, netlists and parasitics
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/$(TOP).gds: $(TOP_GDS)
	@mkdir -p $(@D)
	@cp $< $@

# The chip's netlist holds the partition's module ahead of the top's
$(HANDOFF_DIR)/$(TOP).v: $(TOP_FINAL) $(PARTITION_FINAL)
	@mkdir -p $(@D)
	@cat $(BUILD)/$(PARTITION)/eco/$(PARTITION).v $(BUILD)/$(TOP)/eco/$(TOP).v > $@

$(HANDOFF_DIR)/$(PARTITION).v: $(PARTITION_FINAL)
	@mkdir -p $(@D)
	@cp $(BUILD)/$(PARTITION)/eco/$(PARTITION).v $@

# The partition's abstract and timing views, one corner a session
$(HANDOFF_DIR)/$(PARTITION).lef: $(VIEW_DIR)/$(PARTITION).lef
	@mkdir -p $(@D)
	@cp $< $@

$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(PARTITION)_$(c).lib): $(HANDOFF_DIR)/%.lib: $(VIEW_DIR)/%.lib
	@mkdir -p $(@D)
	@cp $< $@

# Parasitics of each level at each RC corner: the final extraction's nominal
# file is the typical corner, and the slow and fast files scale its
# capacitance by the level's flow(rc_scale)
$(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)_typ.spef): $(HANDOFF_DIR)/%_typ.spef: $$(call spef_file,$$*)
	@mkdir -p $(@D)
	@cp $< $@

$(foreach c,slow fast,$(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)_$(c).spef)): $(HANDOFF_DIR)/%.spef: \
        $(CHECKS_OUT)/$$(subst _slow,,$$(subst _fast,,$$*))/final/%.spef
	@mkdir -p $(@D)
	@cp $< $@

# ----------------------------------------------------------------------------
# Views written from the final databases, each kind in its own session
# ----------------------------------------------------------------------------

handoff_env = $(call stage_env,$(1),handoff) IN=$(BUILD)/$(1)/eco.odb REPORTS=$(HANDOFF_WORK)

# Netlists with supply connections, the partition's ahead of the top's, and
# the constraints of every mode
netlist_env = $(call handoff_env,$(TOP)) OUT=$(HANDOFF_WORK)/$(TOP) MODES="$(HANDOFF_MODES)"
partition_netlist_env = $(call handoff_env,$(PARTITION)) OUT=$(HANDOFF_WORK)/$(PARTITION) MODES="$(HANDOFF_MODES)"

$(HANDOFF_WORK)/netlist.sum: $(TOP_FINAL) $(PARTITION_FINAL) flow/scripts/handoff_netlist.tcl flow/scripts/load.tcl \
                             flow/$(TOP)/config.tcl flow/$(PARTITION)/config.tcl $(call sdc_of,$(TOP)) \
                             $(call sdc_of,$(PARTITION)) tools/tools.mk FORCE
	$(call update_sum,$(TOOL_VERSIONS) $(netlist_env) / $(partition_netlist_env))

$(HANDOFF_DIR)/$(TOP).pg.v: $(HANDOFF_WORK)/netlist.sum
	@mkdir -p $(@D)
	@echo "netlists with supplies and constraints of $(TOP)"
	@env $(partition_netlist_env) $(call pnr_run,flow/scripts/handoff_netlist.tcl,$(HANDOFF_WORK)/netlist_$(PARTITION).log) \
	    || { tail -20 $(HANDOFF_WORK)/netlist_$(PARTITION).log; exit 1; }
	@env $(netlist_env) $(call pnr_run,flow/scripts/handoff_netlist.tcl,$(HANDOFF_WORK)/netlist_$(TOP).log) \
	    || { tail -20 $(HANDOFF_WORK)/netlist_$(TOP).log; exit 1; }
	@cat $(HANDOFF_WORK)/$(PARTITION).pg.v $(HANDOFF_WORK)/$(TOP).pg.v > $@
	@cp $(HANDOFF_WORK)/$(PARTITION).pg.v $(@D)/$(PARTITION).pg.v
	@for level in $(LEVELS); do for mode in $(HANDOFF_MODES); do \
	    cp $(HANDOFF_WORK)/$${level}_$$mode.sdc $(@D)/; done; done

$(HANDOFF_DIR)/$(PARTITION).pg.v $(foreach level,$(LEVELS),$(foreach m,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)_$(m).sdc)): \
        $(HANDOFF_DIR)/$(TOP).pg.v
	@test -s $@

# LEF abstract of the whole die
abstract_handoff_env = $(call handoff_env,$(TOP)) OUT=$(HANDOFF_DIR)/$(TOP)

$(HANDOFF_WORK)/abstract.sum: $(TOP_FINAL) flow/scripts/handoff_abstract.tcl flow/scripts/load.tcl \
                              flow/$(TOP)/config.tcl $(call sdc_of,$(TOP)) tools/tools.mk FORCE
	$(call update_sum,$(TOOL_VERSIONS) $(abstract_handoff_env))

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_WORK)/abstract.sum
	@mkdir -p $(@D)
	@echo "abstract of $(TOP)"
	@env $(abstract_handoff_env) $(call pnr_run,flow/scripts/handoff_abstract.tcl,$(HANDOFF_WORK)/abstract.log) \
	    || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	@test -s $@

# Timing model of one corner a session, from the constraints without the
# board's driving cells, as the partition's views are made
$(HANDOFF_WORK)/views.sdc: $(call sdc_of,$(TOP))
	@mkdir -p $(@D)
	@sed -e '/^ *set_driving_cell/d' $< > $@

timing_handoff_env = $(call handoff_env,$(TOP)) OUT=$(HANDOFF_DIR)/$(TOP) SDC=$(HANDOFF_WORK)/views.sdc \
                     SIGNOFF_MODE=$(HANDOFF_MODEL_MODE) CORNER=$(1)

define HANDOFF_TIMING_RULES
$(HANDOFF_WORK)/timing_$(1).sum: $(TOP_FINAL) $(HANDOFF_WORK)/views.sdc flow/scripts/handoff_timing.tcl \
                                 flow/scripts/load.tcl flow/scripts/extract.tcl flow/$(TOP)/config.tcl tools/tools.mk FORCE
	$$(call update_sum,$(TOOL_VERSIONS) $(call timing_handoff_env,$(1)))

$(HANDOFF_DIR)/$(TOP)_$(1).lib: $(HANDOFF_WORK)/timing_$(1).sum
	@mkdir -p $$(@D)
	@echo "timing model of $(TOP) at the $(1) corner"
	@env $(call timing_handoff_env,$(1)) $$(call pnr_run,flow/scripts/handoff_timing.tcl,$(HANDOFF_WORK)/timing_$(1).log) \
	    || { tail -20 $(HANDOFF_WORK)/timing_$(1).log; exit 1; }
	@test -s $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_TIMING_RULES,$(corner))))

# ----------------------------------------------------------------------------
# Pad list, bonding diagram and manifest
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/$(TOP)_pads.csv: $(TOP_FINAL) scripts/pad_list.py doc/interface.rst
	@mkdir -p $(@D)
	@python3 scripts/pad_list.py $(PAD_LIST_ARGS) --csv $@

$(HANDOFF_DIR)/$(TOP)_bonding.png: $(TOP_FINAL) scripts/bonding_diagram.py scripts/pad_list.py doc/interface.rst
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@$(call klayout_run,scripts/bonding_diagram.py,$(BONDING_ARGS) -rd output=$@,$(HANDOFF_WORK)/bonding.log)
	@grep -E '^BOND' $(HANDOFF_WORK)/bonding.log

$(HANDOFF_DIR)/$(TOP).sha256: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	@cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_FILES) > $(TOP).sha256

# The committed pad documents, written again from the final layout
padlist-doc: $(TOP_FINAL) scripts/pad_list.py doc/interface.rst
	@python3 scripts/pad_list.py $(PAD_LIST_ARGS) --rst doc/padlist.rst

bonding-doc: $(TOP_FINAL) scripts/bonding_diagram.py scripts/pad_list.py doc/interface.rst
	@mkdir -p $(HANDOFF_WORK)
	@$(call klayout_run,scripts/bonding_diagram.py,$(BONDING_ARGS) -rd output=doc/images/bonding_diagram.png,$(HANDOFF_WORK)/bonding.log)
	@grep -E '^BOND' $(HANDOFF_WORK)/bonding.log
