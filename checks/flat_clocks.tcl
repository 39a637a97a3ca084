# Flat clock insertion and skew

set failures {}
if {[catch {
    source [file join [file dirname [info script]] flat_load.tcl]
    set insertion_limit [setting FLAT_INSERTION_LIMIT_PS]
    set skew_limit [setting FLAT_SKEW_LIMIT_PS]

    # Refuse a top without parasitics
    if {$::top_spef_missing} {
        lappend failures "no parasitics for the top"
    }

    # Find the pin of a top port
    proc port_pin {name} {
        set pins [[sta::top_instance] pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[get_full_name $pin] eq $name} {
                $pins finish
                return $pin
            }
        }
        $pins finish
        error "no port $name"
    }

    # Collect the SRAM clock pins of both levels
    set sram_pins {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "clk"} {
                lappend sram_pins $pin
            }
        }
    }
    puts "flat: [llength $sram_pins] SRAM clock pins"

    # Read the worst skew of one clock from the timer's reports
    # The timer takes the SDC's derates, late at one end and early at the
    # other. The skew is the gap between the two latencies less the
    # pessimism on the shared part of the tree. The hold report prints that
    # credit with the sign that widens the gap, and both reports add the
    # clock uncertainty, so the gap is taken from the latencies.
    proc worst_skew {reports clock_name} {
        set skew 0.0
        set pair {}
        foreach check {setup hold} {
            set text [dict get $reports $check]
            if {![regexp -line -indices "^Clock\\s+$clock_name\\s*\$" $text at]} {
                error "the $check skew report has no section for $clock_name"
            }
            set text [string range $text [lindex $at 0] end]
            set text [lindex [regexp -inline {^.*?(?:setup|hold) skew[^\n]*} $text] 0]
            set source ""
            set target ""
            set credit ""
            foreach line [split $text \n] {
                regexp {^\s*(-?[0-9.]+) source latency (\S+)} $line -> source_latency source
                regexp {^\s*(-?[0-9.]+) target latency (\S+)} $line -> target_latency target
                regexp {^\s*(-?[0-9.]+) CRPR} $line -> credit
            }
            if {$source eq "" || $target eq "" || $credit eq ""} {
                error "can't read the $check skew of $clock_name"
            }
            set value [expr {max(0.0, abs($source_latency + $target_latency) - abs($credit))}]
            if {$value >= $skew} {
                set skew $value
                set pair [list $source $target $check]
            }
        }
        return [list $skew $pair]
    }

    # Run the timer's skew reports for every clock
    # The clock gates are sinks only when the libraries keep their
    # clock-gating checks, which the session with FLAT_CLOCK_GATES=1 reads.
    set with_gates [expr {[info exists ::env(FLAT_CLOCK_GATES)] && $::env(FLAT_CLOCK_GATES) eq "1"}]
    foreach check {setup hold} {
        puts "flat: $check skew"
        with_output_to_variable text [list report_clock_skew -$check -digits 2]
        dict set skew_reports $check $text
        set raw [open $reports/skew_$check.rpt w]
        puts $raw $text
        close $raw
    }

    # Report the skew with the clock gates and stop
    if {$with_gates} {
        set lines {}
        foreach clock_name {clk axil_clk} {
            lassign [worst_skew $skew_reports $clock_name] skew pair
            lappend lines [format "%-8s skew with clock gates %6.1f ps, %s -> %s (%s)" $clock_name $skew {*}$pair]
        }
        set summary [open $reports/summary.txt w]
        puts $summary [join $lines \n]
        close $summary
        foreach line $lines {
            puts "flat: $line"
        }
        puts "flat: PASS clock gates, for information"
        exit 0
    }

    set lines {}
    set report [open $reports/clocks.rpt w]
    foreach clock_name {clk axil_clk} {
        set port [port_pin $clock_name]
        set port_late [get_property $port arrival_max_rise]
        set port_early [get_property $port arrival_min_rise]

        # List the sinks of this clock
        # Every SRAM hangs on clk, so its clock pin counts as a sink of clk.
        # Clock gates are part of the tree and are left out.
        set sinks {}
        foreach pin [all_registers -clock $clock_name -clock_pins] {
            if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend sinks $pin
            }
        }
        if {$clock_name eq "clk"} {
            set sinks [concat $sinks $sram_pins]
        }
        if {![llength $sinks]} {
            error "$clock_name reaches no register"
        }

        # Find the latest late and earliest early arrival
        # Insertion is the late arrival, with the 5% late derate, counted
        # from the port. The spread is the latest late minus the earliest
        # early arrival over every sink, with no credit for the shared tree.
        set latest -1e30
        set earliest 1e30
        foreach pin $sinks {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
                error "$clock_name has no arrival at [get_full_name $pin]"
            }
            if {$late > $latest} {
                set latest $late
                set latest_pin [get_full_name $pin]
            }
            if {$early < $earliest} {
                set earliest $early
                set earliest_pin [get_full_name $pin]
            }
        }
        set insertion [expr {$latest - $port_late}]
        set spread [expr {$latest - $earliest}]
        puts $report "$clock_name: [llength $sinks] sinks, port arrival $port_early early, $port_late late"
        puts $report [format "  latest late arrival   %8.1f ps at %s" $latest $latest_pin]
        puts $report [format "  earliest early arrival %8.1f ps at %s" $earliest $earliest_pin]

        # Read the worst skew between sinks
        # A clock gate in the pair means that the libraries still carry the
        # clock-gating checks, so the figure would not be the judged one.
        lassign [worst_skew $skew_reports $clock_name] skew pair
        foreach pin [lrange $pair 0 1] {
            if {[string match ICG* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} {
                error "the skew of $clock_name ends at the clock gate $pin"
            }
        }
        puts $report [format "  skew between sinks    %8.1f ps, %s -> %s (%s)" $skew {*}$pair]

        # Show both clock paths of a pair over the limit
        if {$skew > $skew_limit} {
            lassign $pair source target check
            set side [expr {$check eq "setup" ? "max" : "min"}]
            puts $report "  clock paths of the worst pair:"
            set source_cell [get_cells -of_objects [get_pins $source]]
            set target_cell [get_cells -of_objects [get_pins $target]]
            with_output_to_variable paths [list report_checks -path_delay $side -from $source_cell -to $target_cell \
                -format full_clock_expanded -digits 1]
            if {[string trim $paths] eq ""} {
                error "no $check path between $source and $target"
            }
            puts $report $paths
        }

        lappend lines [format "%-8s sinks %6d  insertion %7.1f ps (limit %s)  skew %6.1f ps (limit %s), %s -> %s (%s)  spread %7.1f ps, %s late, %s early" \
            $clock_name [llength $sinks] $insertion $insertion_limit $skew $skew_limit {*}$pair $spread $latest_pin $earliest_pin]
        if {$insertion > $insertion_limit} {
            lappend failures [format "%s insertion %.1f ps" $clock_name $insertion]
        }
        if {$skew > $skew_limit} {
            lappend failures [format "%s skew %.1f ps" $clock_name $skew]
        }
    }
    close $report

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
    puts "flat: FAIL clocks, [join $failures {, }]"
    exit 1
}
puts "flat: PASS clocks"
exit 0
