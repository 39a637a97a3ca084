# Flat timing across the hierarchy

set failures {}
if {[catch {
    source [file join [file dirname [info script]] flat_load.tcl]

    # Refuse registers without a clock
    with_output_to_variable unclocked { check_setup -verbose -no_clock }
    if {[string match -nocase *unclocked* $unclocked]} {
        puts [string trim $unclocked]
        lappend failures "registers without a clock"
    }

    # Refuse a top without parasitics
    if {$::top_spef_missing} {
        lappend failures "no parasitics for the top"
    }

    # Report setup and hold over the whole design
    set boundary [get_pins -of_objects [get_cells $engines]]
    set lines {}
    foreach side {max min} check {setup hold} {
        puts "flat: $check"
        report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
            -fields {capacitance slew fanout} -digits 1 > $reports/$check.rpt
        report_checks -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 \
            -fields {capacitance slew fanout} -digits 1 > $reports/${check}_boundary.rpt

        # Read back the worst and total negative slack
        set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
        if {abs($wns) > 1e6} {
            error "no $check paths found"
        }

        # Find the worst path and the worst path through an engine pin
        set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
        set worst_start [get_full_name [get_property $worst startpoint]]
        set worst_end [get_full_name [get_property $worst endpoint]]

        set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            error "no $check paths cross the engine boundary"
        }
        set worst [lindex $ends 0]
        set boundary_slack [get_property $worst slack]
        set start [get_full_name [get_property $worst startpoint]]
        set end [get_full_name [get_property $worst endpoint]]

        lappend lines [format "%-6s %-3s %-6s WNS %9.1f ps  TNS %12.1f ps  %s -> %s  boundary %9.1f ps  %s -> %s" \
            $mode $corner $check $wns $tns $worst_start $worst_end $boundary_slack $start $end]
        if {$wns < 0} {
            lappend failures [format "%s WNS %.1f ps" $check $wns]
        }
    }

    # Write the summary
    set summary [open $reports/summary.txt w]
    puts $summary [join $lines \n]
    close $summary
    foreach line $lines {
        puts "flat: $line"
    }
} message]} {
    puts "flat: ERROR $message"
    exit 2
}

if {[llength $failures]} {
    puts "flat: FAIL $mode $corner, [join $failures {, }]"
    exit 1
}
puts "flat: PASS $mode $corner"
exit 0
