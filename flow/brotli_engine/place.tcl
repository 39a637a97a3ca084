# Engine placement

source $::env(FLOW_DIR)/setup.tcl
source $::env(COMMON_DIR)/scan.tcl
source $::env(COMMON_DIR)/reports.tcl

set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports

# Place globally
# The placement is timing-driven, because the clock leaves little slack on the
# lanes and the packer, and routability-driven, because the 512-bit table rows
# and lane outputs run along the band and crowd the channel mouths. A target
# density well above the free area's use (0.36 at 42,000 cells) keeps the lane
# logic near its SRAM pins instead of spreading it over the whole band.
puts "place: global placement"
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Stitch the scan chains by location
stitch_scan_chains 0 16 800 scan_in scan_out $::env(SCAN_SKIP)
write_scan_chains $reports/scan_chains.txt

# Buffer the scan enable
# scan_en reaches every scan flop. Repair alone built sixteen levels of small
# inverters on it, which broke the slow corner's slew limit at the far pins.
buffer_scan_enable scan_en 24 6 BUFx8_ASAP7_75t_R

# Buffer the ports and repair slew, load and fanout
# Test inputs are held by case analysis in the functional mode, so their nets
# are only buffered with -case_ports. The scan enable's is lifted for these
# steps, so that its tree's nets are repaired for slew like any other net.
puts "place: repair design"
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design -case_ports
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
improve_placement
check_placement

# Repair setup timing
puts "place: repair timing"
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_stage place $reports

write_db $results/3_place.odb
write_def $results/3_place.def
puts "place: wrote $results/3_place.odb and $results/3_place.def"

# Measure the routing congestion
# The global routes are only measured and not saved. A gcell edge counts as
# congested above 75% of its tracks, the share that detailed routing needs.
puts "place: global route for congestion"
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
set report [open $reports/place_congestion.rpt]
set congested [regexp -all -line {^violation type:} [read $report]]
close $report
set summary [open $reports/place_summary.txt a]
puts $summary "congested_gcells $congested"
close $summary
puts "place: $congested gcell edges above 75% of their tracks"
