# ----------------------------------------------------------------------------
# equiv.mk : equivalence check commands for the root Makefile
# ----------------------------------------------------------------------------

EQUIV_BIN ?= eqcheck

# The script reads its settings from the environment (EQUIV_*)
EQUIV_SCRIPTS := tools/equiv.sh tools/equiv_netlist.tcl
equiv_run      = SYNTH_BIN=$(SYNTH_BIN) PNR_BIN=$(PNR_BIN) EQUIV_BIN=$(EQUIV_BIN) bash tools/equiv.sh 2>&1 | tee $(1)
