# Slack of every mode

# Time each mode at SS and FF on the stage's extracted wires
# Every mode of MODE_CONSTRAINTS gets a timer mode of its own, with a slow and
# a fast scene on the SPEF, and its worst setup and hold slack at each corner
# go into the stage summary. The constraints are read after extraction, so
# that the port budgets count from the registers that sign-off picks. The
# first new mode takes the place of the stage's own constraints, so this
# must be the last timing of the stage.
proc report_mode_slack {stage folder spef} {
    set start [clock seconds]
    read_spef -name $stage $spef
    set slow_corner [expr {[info exists ::slow_corner] ? $::slow_corner : ""}]
    set summary [open $folder/${stage}_summary.txt a]
    foreach mode {func mbist shift} {
        set name ${stage}_$mode
        set_mode $name
        define_scene ${name}_SS -mode $name -liberty $::env(LIBERTY) -spef $stage
        define_scene ${name}_FF -mode $name -liberty $::env(FAST_LIBERTY) -spef $stage

        # Read the mode's constraints
        # The top's functional constraints take the mean clock arrival of the
        # scene that ::slow_corner names.
        set ::slow_corner ${name}_SS
        read_sdc -mode $name $::env(MODE_CONSTRAINTS)/$mode.sdc
        set_propagated_clock [all_clocks]

        # Write the worst path of each check and corner
        # A mode without paths gets the figure none, which the gate refuses.
        set report $folder/${stage}_${mode}_slack.rpt
        file delete $report
        foreach check {setup hold} side {max min} {
            foreach corner {SS FF} {
                set ends [find_timing_paths -path_delay $side -scenes ${name}_$corner -group_path_count 1 -sort_by_slack]
                if {![llength $ends]} {
                    puts $summary [format "slack_%s_%s_%s_ps none" $mode $check $corner]
                    puts "slack: $mode has no $check paths at $corner"
                    continue
                }
                set worst [lindex $ends 0]
                set slack [get_property $worst slack]
                puts $summary [format "slack_%s_%s_%s_ps %.2f" $mode $check $corner $slack]
                puts [format "slack: %s %s at %s %.2f ps, %s" $mode $check $corner $slack \
                    [get_full_name [get_property $worst endpoint]]]
                set channel [open $report a]
                puts $channel "$mode $check at $corner\n"
                close $channel
                report_checks -path_delay $side -scenes ${name}_$corner -group_path_count 5 -format end -digits 1 >> $report
            }
        }
    }
    close $summary
    puts "slack: timed every mode in [expr {[clock seconds] - $start}] s"
    if {$slow_corner eq ""} {
        unset ::slow_corner
    } else {
        set ::slow_corner $slow_corner
    }
}
