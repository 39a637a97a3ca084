# Top placement

source $::env(FLOW_DIR)/setup.tcl
source $::env(COMMON_DIR)/scan.tcl
source $::env(COMMON_DIR)/reports.tcl

set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports

# Check the constraints before placing
puts "place: checking the constraints"
check_setup -verbose

# Place globally
# The engines and banks take most of the core, so the top's cells fill the
# strips and channels. Timing-driven, because the engine ports leave about
# 250 ps outside the engines and the port bands are narrow.
puts "place: global placement"
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Stitch the top's scan chains by location
# Chains 0 to 63 pass straight to the engines, so the top's own flops take
# chains 64 to 75.
stitch_scan_chains 64 12 800 scan_in scan_out $::env(SCAN_SKIP)
write_scan_chains $reports/scan_chains.txt

# Buffer the ports and repair slew, load and fanout
# test_mode, scan_en and the BIST enable are constant in the functional
# mode, which would leave their nets unbuffered, yet each reaches every
# clock gate, scan flop or bank. Their case analysis is lifted for these two
# steps only.
puts "place: repair design"
estimate_parasitics -placement
set test_controls [get_ports {test_mode scan_en}]
set bist_enable [get_pins u_mbist_sync?second*/QN]
unset_case_analysis $test_controls
unset_case_analysis $bist_enable
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 $test_controls
set_case_analysis 1 $bist_enable

# Report the scan enable tree
set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set buffers 0
set loads 0
set widest 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr fanout
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            incr loads
            continue
        }
        incr buffers
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
puts "place: scan_en reaches $loads pins through $buffers buffers, fanout at most $widest"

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

# Report at SS with the derates of the constraints
estimate_parasitics -placement
report_stage place $reports
report_checks -path_delay max -group_path_count 10 -format end > $reports/place_endpoints.rpt
report_design_area

write_db $results/3_place.odb
write_def $results/3_place.def
puts "place: wrote $results/3_place.odb and $results/3_place.def"
