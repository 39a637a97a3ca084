# Stage reports

# Write the timing, area and threshold-voltage reports of one stage
# The summary holds one line of key and value each, which the run table
# takes over.
proc report_stage {stage folder} {
    file mkdir $folder
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Report the worst paths
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
        > $folder/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $folder/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/${stage}_electrical.rpt

    # Count cells by kind and threshold voltage
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set physical_area 0.0
    set flavours [dict create L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set name [$master getName]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
            set physical_area [expr {$physical_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
                dict incr flavours $flavour
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set utilization [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}]

    # Write the summary
    set summary [open $folder/${stage}_summary.txt w]
    puts $summary [format "stage %s" $stage]
    puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
    puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
    puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
    puts $summary [format "cells %d" $cells]
    puts $summary [format "cell_area_um2 %.1f" $cell_area]
    puts $summary [format "utilization_pct %.1f" $utilization]
    dict for {flavour count} $flavours {
        puts $summary [format "vt_%s_pct %.1f" $flavour [expr {100.0 * $count / max($cells, 1)}]]
    }
    close $summary
    puts "report: $stage"
    set summary [open $folder/${stage}_summary.txt]
    puts -nonewline [read $summary]
    close $summary
}
