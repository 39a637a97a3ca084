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

# Keep logic out of the channels between engines
# Every wire between the west and east strips runs through these channels,
# and cells placed in them, most at the east mouths, left more wires there
# than the router could fit. Soft blockages keep global placement out while
# the clock and repair buffers may still go in.
set block [ord::get_db_block]
set engine_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "brotli_engine"} {
        set box [$inst getBBox]
        lappend engine_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set engine_boxes [lsort -integer -index 1 $engine_boxes]
for {set i 1} {$i < [llength $engine_boxes]} {incr i} {
    lassign [lindex $engine_boxes [expr {$i - 1}]] left - right lower_top
    set upper_bottom [lindex $engine_boxes $i 1]
    set blockage [odb::dbBlockage_create $block $left $lower_top [expr {$right + [ord::microns_to_dbu 8.0]}] $upper_bottom]
    $blockage setSoft
}
puts "place: soft blockages over [expr {[llength $engine_boxes] - 1}] channels"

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
# test_mode and scan_en are constant in the functional mode, which would
# leave their nets unbuffered, yet each reaches every clock gate or scan
# flop. Their case analysis is lifted for these two steps only.
puts "place: repair design"
estimate_parasitics -placement
set test_controls [get_ports {test_mode scan_en}]
unset_case_analysis $test_controls
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 $test_controls

# Keep the nets between the ports and their buffers
# Later timing repair took the port buffers of m_axis_tready and mbist_en out
# and rebuffered those nets, so that both ports met logic directly. The nets
# are marked only after repair_design, which must still mend the slew of a
# few long port nets.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
        continue
    }
    set buffered 1
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 0
        }
    }
    if {$buffered} {
        $net setDoNotTouch 1
        incr kept
    }
}
puts "place: $kept port nets kept"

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
