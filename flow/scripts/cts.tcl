# ----------------------------------------------------------------------------
# cts.tcl : clock tree, port budgets on the tree, setup and hold repair
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/clock_report.tcl

set_routing_layers -signal [join $flow(signal_layers) -]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree's leaves too. The SRAM clock
# pins are sinks of the same tree and cluster with the flip-flops at their
# pin edge. The partition's clock pin is balanced against its own insertion
# delay, which its timing view gives.
clock_tree_synthesis -sink_clustering_size $flow(cts_cluster_size) \
    -max_skew $flow(cts_max_skew) -apply_ndr $flow(cts_ndr)

# Port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_arrivals $flow(clock) $::env(REPORTS)/cts.clock_tree.rpt $::env(BUILD_DIR)/clock_tree_cts.txt
report_stage_timing cts_tree

# ----------------------------------------------------------------------------
# Setup, then hold at both corners
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $flow(cts_setup_margin)

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
}
set_dont_use $flow(hold_dont_use)
repair_timing -hold -hold_margin $flow(hold_margin)
unset_dont_use $flow(hold_dont_use)
report_hold_cells $::env(REPORTS)/cts.hold_cells.rpt $before

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_arrivals $flow(clock) $::env(REPORTS)/cts.clock_tree.rpt $::env(BUILD_DIR)/clock_tree.txt
report_stage_timing cts
report_design_area

write_checkpoint_files
