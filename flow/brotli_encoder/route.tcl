# Top routing

source $::env(FLOW_DIR)/setup.tcl
source $::env(COMMON_DIR)/reports.tcl
source $::env(COMMON_DIR)/mode_slack.tcl
source $::env(FLOW_DIR)/clock_report.tcl

set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Read the engines' insertion delay from their view
set engine_view [lsearch -inline -glob $::env(LIBERTY) *brotli_engine_*.lib]
set view_file [open $engine_view]
regexp {max_clock_tree_path;[^"]*"([0-9.]+)} [read $view_file] -> engine_insertion
close $view_file

# Route globally
# Signals use M2 to M7 and reach the cell pins on M1, and M8 and M9 carry
# only the grid. The clock tree keeps to M4 to M7. Without -allow_congestion
# the route stops with an error on any overflow, so detailed routing never
# starts on one.
puts "route: global route"
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/route_congestion.rpt

# Check the antennas
# The kit's technology LEF has no antenna rules and no diode cell, so the
# check counts nothing and there is nothing for a repair to insert.
check_antennas -report_file $reports/route_antennas_global.rpt

# Repair timing on global routes
# The 15 ps setup margin covers the gap between these estimates and the
# extracted wires, which took 8 ps from an input path at sign-off, and
# leaves the ECO stage room: with no margin here the routed top of a clean
# build started the ECO at -21.9 ps, whose repair stopped at +2.1 ps, and
# sign-off read -6.2 ps from a staging bank's SRAM to its fail flag.
puts "route: repair timing"
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt

# Count the congested gcell edges
# These exceed the capacity left after the 25% adjustment, not the tracks.
set report [open $reports/route_congestion.rpt]
set congested [regexp -all -line {^violation type:} [read $report]]
close $report
puts "route: no overflow, $congested gcell edges above the adjusted capacity"

# Report at global route
estimate_parasitics -global_routing
report_stage global_route $reports
report_engine_clocks global_route $reports $engine_insertion
set summary [open $reports/global_route_summary.txt a]
puts $summary "congested_gcells $congested"
puts $summary "overflow 0"
close $summary
write_db $results/5_global_route.odb

# Route in detail
# A route that has not closed after half an hour stops with its violations
# left, so that the report shows where it stuck.
puts "route: detailed route"
detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit 1800 -verbose 1

# Fill the rows
# Every gap gets a filler so that each n-well runs on to a tap.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

write_db $results/5_route.odb
write_def $results/5_route.def
puts "route: wrote $results/5_route.odb and $results/5_route.def"

# Report on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_spef $results/5_route.spef
report_stage route $reports
report_clock_tree route $reports
report_engine_clocks route $reports $engine_insertion
report_clock_latency -include_internal_latency -digits 1 > $reports/route_latency_engines.rpt
report_clock_skew -include_internal_latency -digits 1 > $reports/route_skew_engines.rpt
report_routing route $reports $reports/route_drc.rpt

# Time every mode at both corners
report_mode_slack route $reports $results/5_route.spef

# Fail on violations left by the router
set report [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
    error "route: $violations violations left after detailed route"
}
