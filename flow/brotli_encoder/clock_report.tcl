# Engine clock report

# Write the clock arrival at the engine pins and the top's sinks
# The engines' registers are clocked at their pin's arrival plus the
# insertion that the engine view gives, and the flat figures count that in.
proc report_engine_clocks {stage folder engine_insertion} {
    set engine_latencies {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "brotli_engine"} {
            lappend engine_latencies [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
        }
    }
    set top_latencies {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin name] eq "CLK"} {
            lappend top_latencies [get_property $pin arrival_max_rise]
        }
    }
    set engine_latencies [lsort -real $engine_latencies]
    set top_latencies [lsort -real $top_latencies]
    set engine_first [lindex $engine_latencies 0]
    set engine_last [lindex $engine_latencies end]
    set flops_first [expr {min($engine_first + $engine_insertion, [lindex $top_latencies 0])}]
    set flops_last [expr {max($engine_last + $engine_insertion, [lindex $top_latencies end])}]

    set summary [open $folder/${stage}_summary.txt a]
    puts $summary [format "engine_pin_latency_ps %.1f %.1f" $engine_first $engine_last]
    puts $summary [format "engine_insertion_ps %.1f" $engine_insertion]
    puts $summary [format "top_register_latency_ps %.1f %.1f" [lindex $top_latencies 0] [lindex $top_latencies end]]
    puts $summary [format "flat_insertion_max_ps %.1f" $flops_last]
    puts $summary [format "flat_latency_spread_ps %.1f" [expr {$flops_last - $flops_first}]]
    close $summary
    puts [format "report: %s engine pins at %.1f to %.1f ps, top registers at %.1f to %.1f ps, flat spread %.1f ps" \
        $stage $engine_first $engine_last [lindex $top_latencies 0] [lindex $top_latencies end] [expr {$flops_last - $flops_first}]]
}
