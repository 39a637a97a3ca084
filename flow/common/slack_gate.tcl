# Slack gate

# Read the arguments
# The trailing MODE_CHECK words (such as shift_hold) name checks that are
# printed but not judged after this stage.
lassign $argv level stage summary_path pending_path
set unjudged [lrange $argv 4 end]
if {$pending_path eq ""} {
    puts "slack: usage: tclsh slack_gate.tcl LEVEL STAGE SUMMARY PENDING \[MODE_CHECK ...\]"
    exit 2
}

# Read the stage's figures
if {[catch {open $summary_path} channel]} {
    puts "slack: $level $stage FAIL, can't read $summary_path"
    exit 1
}
set figures {}
foreach line [split [read $channel] \n] {
    if {[regexp {^slack_([a-z]+)_(setup|hold)_(SS|FF)_ps\s+(\S+)\s*$} $line -> mode check corner value]} {
        dict set figures $mode,$check,$corner $value
    }
}
close $channel

# Read the pending rows
set listed {}
if {[catch {open $pending_path} channel]} {
    puts "slack: $level $stage FAIL, can't read $pending_path"
    exit 1
}
foreach line [split [read $channel] \n] {
    set key [lindex [regexp -inline {^\S+} $line] 0]
    if {$key ne "" && ![string match #* $key]} {
        dict set listed $key 1
    }
}
close $channel

# Judge each mode and check
# Negative slack at SS or FF fails unless the pending list has a row whose
# first word is slack_LEVEL_STAGE_MODE_CHECK, such as
# slack_brotli_encoder_eco_shift_hold. A listed check that is met fails too,
# so that the list stays true.
set failures 0
foreach mode {func mbist shift} {
    foreach check {setup hold} {
        set key slack_${level}_${stage}_${mode}_${check}
        set worst ""
        set figures_text {}
        foreach corner {SS FF} {
            set value missing
            if {[dict exists $figures $mode,$check,$corner]} {
                set value [dict get $figures $mode,$check,$corner]
            }
            if {![regexp {^-?[0-9]+\.?[0-9]*$} $value]} {
                set worst none
                lappend figures_text "$corner $value"
                continue
            }
            lappend figures_text "$corner $value ps"
            if {$worst eq "" || ($worst ne "none" && $value < $worst)} {
                set worst $value
            }
        }
        set line [format "slack: %s %s %-5s %-5s %s" $level $stage $mode $check [join $figures_text {, }]]
        if {$worst eq "none"} {
            puts "$line, FAIL: no figure"
            incr failures
        } elseif {"${mode}_$check" in $unjudged} {
            if {[dict exists $listed $key]} {
                puts "$line, FAIL: not judged after $stage, so $key must leave $pending_path"
                incr failures
            } else {
                puts "$line, not judged after $stage"
            }
        } elseif {$worst < 0 && [dict exists $listed $key]} {
            puts "$line, listed in $pending_path"
        } elseif {$worst < 0} {
            puts "$line, FAIL: negative and not listed in $pending_path as $key"
            incr failures
        } elseif {[dict exists $listed $key]} {
            puts "$line, FAIL: met, so $key must leave $pending_path"
            incr failures
        } else {
            puts "$line, met"
        }
    }
}

if {$failures} {
    puts "slack: $level $stage FAIL"
    exit 1
}
puts "slack: $level $stage PASS"
