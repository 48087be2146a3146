# ----------------------------------------------------------------------------
# tools.mk : tool commands and options for the root Makefile
# ----------------------------------------------------------------------------

SYNTH_BIN  ?= gatesyn
PNR_BIN    ?= laypnr
VIEW_BIN   ?= openroad

# Tool versions join every stage's input sum, so a new tool redoes the stage
TOOL_VERSIONS := $(shell $(SYNTH_BIN) --version 2>&1 | head -1) / $(shell $(PNR_BIN) -version 2>&1 | head -1) / $(shell $(VIEW_BIN) -version 2>&1 | head -1)

# Synthesis: the script reads its settings from the environment
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_dfrbp_* sg13g2_sdfrbp* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlygate* sg13g2_antennanp
# Effort and goal of each level's build. The partition keeps the default
# build of its release; the top, which release 1.1's estimator logic took over
# its starting utilization on release 1.0's die, is built at high effort for
# area (771,000 um2 of cells against 777,000 at the default)
SYNTH_OPTIONS_ldpc_dec  :=
SYNTH_OPTIONS_madras_rx := -effort high -goal area
synth_run       = SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) $(SYNTH_BIN) $(SYNTH_SCRIPT) > $(1) 2>&1

# Constraints may source the sign-off command's SDC helper from here
SIGNOFF_SDC_DIR ?= /opt/signoff

# Layout stage: $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR_BIN) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Open tools: checks and pictures read DEF, which these read
view_run  = $(VIEW_BIN) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1
image_run = QT_QPA_PLATFORM=offscreen $(VIEW_BIN) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Equivalence of a checkpoint's netlist with the RTL
include tools/equiv.mk

# Layout editor in batch mode with the kit's technology: $(call klayout_run,SCRIPT,OPTIONS,LOG)
KLAYOUT_BIN ?= klayout
klayout_run  = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) $(KLAYOUT_BIN) -n sg13g2 -zz -r $(1) $(2) > $(3) 2>&1 \
               || { tail -20 $(3); exit 1; }

# Every tool command that the flow and its checks call
TOOL_COMMANDS := $(SYNTH_BIN) $(PNR_BIN) $(VIEW_BIN) $(EQUIV_BIN)
include tools/sim.mk
