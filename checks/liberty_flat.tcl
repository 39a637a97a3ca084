# Top timing view against flat timing

# Write each port's worst setup and hold slack
# A port with no timed path gets "-", and so does an input that reaches no
# endpoint, whose slack the timer gives as its input delay. Clock ports are
# left out, since the view gives them no data arc.
proc port_slacks {path} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set rows {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        set direction [get_property $port direction]
        set row [list $name $direction]
        set reaches 1
        if {$direction eq "input"} {
            set reaches [llength [get_fanout -from $port -endpoints_only -flat]]
        }
        foreach property {slack_max slack_min} {
            set slack [get_property $port $property]
            if {!$reaches || ![string is double -strict $slack] || abs($slack) > 1e6} {
                set slack -
            }
            lappend row $slack
        }
        lappend rows $row
    }
    set out [open $path w]
    foreach row [lsort -index 0 $rows] {
        puts $out [join $row \t]
    }
    close $out
    return [llength $rows]
}

# Format a slack that may be "-"
proc format_slack {slack} {
    if {$slack eq "-"} {
        return "no path"
    }
    return [format "%.1f ps" $slack]
}

# Read a slack file into a dictionary by port
proc read_slacks {path} {
    set slacks [dict create]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] name direction setup hold
        dict set slacks $name [list $direction $setup $hold]
    }
    close $channel
    return $slacks
}

# Write a wrapper that holds the view as one instance
# The ports and their widths come from the top netlist's own declarations.
proc write_wrapper {netlist cell path} {
    set channel [open $netlist]
    set ports {}
    set declarations {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            set inside [regexp "^\\s*module\\s+$cell\\M" $line]
            continue
        }
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
            lappend ports $name
            lappend declarations "  $direction [string trim $range] $name;"
        } elseif {[regexp {^\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+[\\A-Za-z_])} $line] || [regexp {^\s*endmodule} $line]} {
            if {[llength $ports]} {
                break
            }
        }
    }
    close $channel
    if {![llength $ports]} {
        error "no port declarations of $cell in $netlist"
    }
    set out [open $path w]
    puts $out "module liberty_view_check ([join $ports {, }]);"
    puts $out [join $declarations \n]
    puts $out "  $cell u_view ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
    puts $out "endmodule"
    close $out
    return [llength $ports]
}

set status 0
if {[catch {
    set side $::env(LIBERTY_SIDE)
    set reports $::env(FLAT_REPORTS)
    file mkdir $reports
    set flat_slacks [file join $reports flat_ports.tsv]

    if {$side eq "flat"} {
        # Time both levels flat with the budgets at the ports
        set ::env(FLAT_BUDGETS_AT_PORT) 1
        set failures {}
        source [file join [file dirname [info script]] flat_load.tcl]
        if {[llength $failures]} {
            error [join $failures {, }]
        }
        set count [port_slacks $flat_slacks]
        puts "liberty: flat slacks of $count ports written to $flat_slacks"
        exit 0
    }

    # Read the cells, for the SDC's drivers, and the view
    set corner $::env(FLAT_CORNER)
    set view $::env(LIBERTY_VIEW)
    set optimism $::env(LIBERTY_OPTIMISM_PS)
    set pessimism $::env(LIBERTY_PESSIMISM_PS)
    set uncompared $::env(LIBERTY_UNCOMPARED)
    suppress_msg 1212
    foreach library $::env(FLAT_LIBERTY) {
        read_liberty $library
    }
    read_liberty $view
    puts "liberty: read $view"

    # Link the view in a wrapper
    set wrapper [file join $reports wrapper.v]
    set count [write_wrapper $::env(FLAT_TOP_NETLIST) brotli_encoder $wrapper]
    puts "liberty: wrapper with $count ports in $wrapper"
    read_verilog $wrapper
    link_design liberty_view_check

    # Read the same constraints with the budgets at the ports
    # The lines that name the top's own pins and SRAM cells find nothing
    # here and stay warnings, since the view holds their effect already. The
    # view's arcs carry no derate, so the SDC's 5% applies to them as it does
    # to the cells of the flat session.
    set ::clock_tree_built 0
    read_sdc $::env(FLAT_SDC)
    set_propagated_clock [all_clocks]
    set model_slacks [file join $reports view_ports.tsv]
    port_slacks $model_slacks

    # Compare the two sides port by port
    set flat [read_slacks $flat_slacks]
    set model [read_slacks $model_slacks]
    set compared 0
    set worst [dict create setup {0 -} hold {0 -}]
    set misses {}
    set lines {}
    dict for {name entry} $flat {
        lassign $entry direction flat_setup flat_hold
        if {$name in $uncompared} {
            lassign [dict get $model $name] - model_setup model_hold
            puts "liberty: $name not compared, setup flat [format_slack $flat_setup] and view [format_slack $model_setup]"
            continue
        }
        if {![dict exists $model $name]} {
            lappend misses [list 1e9 "$name: not a pin of the view"]
            continue
        }
        lassign [dict get $model $name] - model_setup model_hold
        set line [list $name $direction]
        foreach check {setup hold} flat_value [list $flat_setup $flat_hold] model_value [list $model_setup $model_hold] {
            if {$flat_value eq "-" && $model_value eq "-"} {
                lappend line - - -
                continue
            }
            if {$flat_value eq "-" || $model_value eq "-"} {
                lappend misses [list 1e9 "$name $check: flat $flat_value ps, view $model_value ps"]
                lappend line $flat_value $model_value -
                continue
            }
            set difference [expr {$model_value - $flat_value}]
            lappend line [format %.1f $flat_value] [format %.1f $model_value] [format %.1f $difference]
            incr compared
            if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
                dict set worst $check [list $difference $name]
            }
            if {$difference > $optimism || -$difference > $pessimism} {
                lappend misses [list [expr {abs($difference)}] \
                    [format "%s %s: flat %.1f ps, view %.1f ps, %+.1f ps" $name $check $flat_value $model_value $difference]]
            }
        }
        lappend lines [join $line \t]
    }
    set out [open [file join $reports comparison.tsv] w]
    puts $out [join {port direction flat_setup_ps view_setup_ps difference_ps flat_hold_ps view_hold_ps difference_ps} \t]
    puts $out [join $lines \n]
    close $out

    # Report the result
    foreach check {setup hold} {
        lassign [dict get $worst $check] difference name
        puts [format "liberty: %s %s, largest difference %+.1f ps at %s" $corner $check $difference $name]
    }
    puts "liberty: $corner, $compared slacks compared, [llength $misses] more than $optimism ps above or $pessimism ps below flat"
    foreach miss [lrange [lsort -real -decreasing -index 0 $misses] 0 19] {
        puts "liberty: [lindex $miss 1]"
    }
    if {[llength $misses]} {
        set status 1
    }
} message]} {
    puts "liberty: ERROR $message"
    exit 2
}

if {$status} {
    puts "liberty: FAIL $corner"
    exit 1
}
puts "liberty: PASS $corner"
exit 0
