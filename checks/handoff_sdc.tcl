# Hand-off SDC check

set sdc $::env(SDC)
set figures $::env(FIGURES)
set facts $::env(SIGNOFF_FACTS)
set signoff_constraints $::env(SIGNOFF_CONSTRAINTS)
puts "handoff check: $sdc"
foreach path [list $sdc $figures $facts $signoff_constraints $::env(NETLIST) $::env(SPEF)] {
    if {![file readable $path]} {
        error "$path can't be read"
    }
}

# Refuse what needs the sign-off installation
# Comments may name the helper's procedures, so only commands are searched.
set channel [open $sdc]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    if {[regexp {^\s*#} $line]} {
        continue
    }
    if {[regexp {(^|[\[;])\s*source\s|at_mean_arrival|mean_clock_arrival} $line]} {
        error "$sdc:$number still needs the sign-off installation: [string trim $line]"
    }
}
close $channel

# Read the hand-off netlist and parasitics
suppress_msg 1212
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# Read the SDC and refuse any message
# The timer's messages are copied into a log of their own, so that warnings
# from the SDC's lines can be found.
set messages [file rootname $sdc].read.log
log_begin $messages
read_sdc $sdc
log_end
set channel [open $messages]
set text [read $channel]
close $channel
if {[regexp -line {^(Warning|Error).*$} $text found]} {
    error "$sdc gives a message: $found"
}
puts "handoff check: read without a message"

# Compare worst setup and hold with the project's SDC and with sign-off
# The generator timed the project's SDC on the same layout, and sign-off's
# session recorded its own worst slacks, in ns, and its reference pins.
set expected {}
set references {}
set channel [open $figures]
foreach line [split [string trim [read $channel]] \n] {
    switch [lindex $line 0] {
        setup - hold { dict set expected generator [lindex $line 0] [lindex $line 1] }
        reference { lappend references [lrange $line 1 2] }
    }
}
close $channel
set chosen {}
set channel [open $facts]
foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "worst"} {
        dict set expected signoff [dict get {max setup min hold} [lindex $fields 1]] [expr {[lindex $fields 2] * 1000}]
    } elseif {[lindex $fields 0] eq "nearest"} {
        set at [string first , [lindex $fields 1]]
        lappend chosen [list [string range [lindex $fields 1] 0 $at-1] [string range [lindex $fields 1] $at+1 end]]
    }
}
close $channel
set failures {}
foreach {side slack} [list setup [worst_slack -max] hold [worst_slack -min]] {
    foreach source {generator signoff} {
        if {![dict exists $expected $source $side]} {
            lappend failures "no $side slack from the $source"
            continue
        }
        set other [dict get $expected $source $side]
        puts [format "handoff check: worst %s %.3f ps, %s %.3f ps" $side $slack $source $other]
        if {abs($slack - $other) > 0.1} {
            lappend failures "$side slack $slack ps against $other ps from the $source"
        }
    }
}

# Compare the reference pins with those that sign-off chose
foreach entry $references {
    if {$entry ni $chosen} {
        lappend failures "[lindex $entry 0] counts from [lindex $entry 1], which sign-off did not choose"
    }
}
foreach entry $chosen {
    if {$entry ni $references} {
        lappend failures "sign-off counts [lindex $entry 0] from [lindex $entry 1], which the SDC does not"
    }
}
puts "handoff check: [llength $references] reference pins against [llength $chosen] of sign-off"

# Compare the constraints as the timer holds them with sign-off's
# Both are written in ns. Numbers may differ by 0.1 ps, as the slacks may,
# because the SDC holds the measured bounds rounded.
set held [file rootname $sdc].held.sdc
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $held
set texts {}
foreach path [list $held $signoff_constraints] {
    set channel [open $path]
    lappend texts [split [string trim [read $channel]] \n]
    close $channel
}
lassign $texts ours theirs
if {[llength $ours] != [llength $theirs]} {
    lappend failures "[llength $ours] constraint lines against [llength $theirs] in $signoff_constraints"
}
set differing 0
foreach line $ours other $theirs {
    set words [regexp -all -inline {\S+} $line]
    set other_words [regexp -all -inline {\S+} $other]
    set same [expr {[llength $words] == [llength $other_words]}]
    if {$same} {
        foreach word $words word_other $other_words {
            if {$word ne $word_other && !([string is double -strict $word] && [string is double -strict $word_other]
                                          && abs($word - $word_other) <= 1e-4)} {
                set same 0
            }
        }
    }
    if {!$same && [incr differing] == 1} {
        lappend failures "constraint \"$line\" against \"$other\" in $signoff_constraints"
    }
}
puts "handoff check: [llength $ours] constraint lines as held, $differing differing from sign-off's"

if {[llength $failures]} {
    puts "handoff check: FAIL"
    error [join $failures "; "]
}
puts "handoff check: PASS"
