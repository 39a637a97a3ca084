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

# Write the insertion delay and skew of the clock tree
# Latency runs from the clock port to each register and SRAM clock pin, late
# and rising, with propagated clocks. The spread of those latencies is wider
# than the skew of any one launch and capture pair.
proc report_clock_tree {stage folder} {
    file mkdir $folder
    report_clock_skew -digits 1 > $folder/${stage}_skew.rpt
    report_clock_latency -digits 1 > $folder/${stage}_latency.rpt

    set sram_latencies {}
    set sram_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pin [sta::find_pin [[$inst findITerm clk] getName]]
            lappend sram_latencies [get_property $pin arrival_max_rise]
            dict set sram_pins [get_full_name $pin] 1
        }
    }
    set latencies {}
    foreach pin [all_registers -clock_pins] {
        if {![dict exists $sram_pins [get_full_name $pin]]} {
            lappend latencies [get_property $pin arrival_max_rise]
        }
    }
    set latencies [lsort -real $latencies]
    set sram_latencies [lsort -real $sram_latencies]
    set all_latencies [lsort -real [concat $latencies $sram_latencies]]
    set earliest [lindex $all_latencies 0]
    set latest [lindex $all_latencies end]

    set summary [open $folder/${stage}_summary.txt a]
    puts $summary [format "clock_registers %d" [llength $latencies]]
    puts $summary [format "clock_srams %d" [llength $sram_latencies]]
    puts $summary [format "register_latency_ps %.1f %.1f" [lindex $latencies 0] [lindex $latencies end]]
    puts $summary [format "sram_latency_ps %.1f %.1f" [lindex $sram_latencies 0] [lindex $sram_latencies end]]
    puts $summary [format "insertion_min_ps %.1f" $earliest]
    puts $summary [format "insertion_max_ps %.1f" $latest]
    puts $summary [format "sink_spread_ps %.1f" [expr {$latest - $earliest}]]
    close $summary
    puts [format "report: %s clock latency %.1f to %.1f ps over %d registers and %d SRAMs" \
        $stage $earliest $latest [llength $latencies] [llength $sram_latencies]]
}

# Write the routed wire length and the router's violation count
proc report_routing {stage folder drc_report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set length 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr length [$wire getLength]
        }
    }
    set report [open $drc_report]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report

    set summary [open $folder/${stage}_summary.txt a]
    puts $summary [format "wire_length_um %.0f" [expr {double($length) / $dbu}]]
    puts $summary [format "drc_violations %d" $violations]
    close $summary
    puts [format "report: %s wire length %.0f um, %d violations" $stage [expr {double($length) / $dbu}] $violations]
}
