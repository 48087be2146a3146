# ----------------------------------------------------------------------------
# final.tcl : filler cells, final database, netlist and extracted timing
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/clock_report.tcl
source $::env(FLOW_DIR)/scripts/extract.tcl

# Plain filler cells only: the kit's decap cells break rule M1.b
filler_placement $flow(filler_cells)
global_connect
check_placement -verbose

set antennas [check_antennas -report_file $::env(REPORTS)/final.antenna.rpt]
puts "ANTENNA $::env(LEVEL): $antennas nets over the rules"

# The database and DEF are written ahead of extraction, which drops the
# router's patches
set final_dir $::env(BUILD_DIR)/final
file mkdir $final_dir
write_checkpoint_files
write_db  $final_dir/final.odb
write_def $final_dir/final.def
write_verilog $final_dir/$::env(LEVEL).v

define_report_modes $flow(report_modes)
extract_routed $final_dir/$::env(LEVEL)_final.spef
report_clock_arrivals $flow(clock) $::env(REPORTS)/final.clock_tree.rpt $::env(BUILD_DIR)/clock_tree_final.txt
report_mode_timing final
report_design_area
