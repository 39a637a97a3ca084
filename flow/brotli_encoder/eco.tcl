# Top timing ECO

source $::env(FLOW_DIR)/setup.tcl
source $::env(COMMON_DIR)/reports.tcl
source $::env(COMMON_DIR)/mode_slack.tcl

set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Record the cells before the ECO
set masters_before {}
set locations_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    dict set locations_before [$inst getName] [$inst getLocation]
}

# Find the ports that meet logic without a buffer
# A port net passes when every cell pin on it belongs to a buffer. The clock
# ports pass too, since the trunk starts with a buffer.
proc unbuffered_ports {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend found $bterm
                break
            }
        }
    }
    return $found
}

# Count the router's violations
# Repair hold on the branches behind some input ports only
# Every cell, and every net but those driven by the cells that the named
# ports meet (their port buffers), is held for the repair, so that the
# added delay stays off the paths that those ports' registers share with
# other inputs. Returns the names of the nets left open.
proc repair_port_branch_hold {patterns margin} {
    set block [ord::get_db_block]
    set held_cells {}
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }
    set open_nets {}
    foreach bterm [$block getBTerms] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    dict set open_nets [[$output getNet] getName] 1
                }
            }
        }
    }
    set held {}
    foreach net [$block getNets] {
        if {![$net isDoNotTouch] && ![dict exists $open_nets [$net getName]]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_timing -hold -hold_margin $margin
    foreach net $held {
        $net setDoNotTouch 0
    }
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    return [dict keys $open_nets]
}

proc router_violations {drc_report} {
    set report [open $drc_report]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report
    return $violations
}

# Read the extracted wires
remove_fillers
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 30 -format end > $reports/eco_before_setup.rpt
report_checks -path_delay min -group_path_count 30 -format end > $reports/eco_before_hold.rpt

# Keep the routed wires and reroute only what the ECO changes
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Buffer every port that meets logic directly
# Timing repair upstream can take a port buffer out and rebuffer the net, so
# the ECO puts one buffer between such a port and the logic it meets. The
# buffers already on the net keep their place, so that the paths through
# them gain no delay.
set repaired_ports {}
foreach bterm [unbuffered_ports] {
    set name [$bterm getName]
    set base [regsub -all {[^A-Za-z0-9_]} $name _]
    if {[$bterm getIoType] eq "INPUT"} {
        set logic_pins {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend logic_pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $logic_pins \
            -buffer_name port_buffer_$base -net_name port_net_$base
    } else {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [sta::find_port $name] \
            -buffer_name port_buffer_$base -net_name port_net_$base
    }
    lappend repaired_ports $name
}
puts "eco: buffered [llength $repaired_ports] ports: [join $repaired_ports {, }]"

# Move the loads near the slew limit onto a buffer of their own
# Placement repairs slew on estimated wires only, and on the extracted wires
# of run 103 sign-off found nine pins up to 20% over the 320 ps limit: one
# long net and test_mode's branch to eight bank clock gates. A general
# repair here buffered hundreds of long wires and lost 43 ps of setup in
# the reroute, so only loads above 90% of the limit are split off, onto a
# buffer placed at their centre. test_mode and scan_en lose their case
# analysis for the count, since sign-off times their slew too.
set test_controls [get_ports {test_mode scan_en}]
unset_case_analysis $test_controls
set near_limit {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > 288.0} {
            dict lappend near_limit [$net getName] [list $pin $iterm]
        }
    }
}
set split 0
dict for {net_name loads} $near_limit {
    set x 0.0
    set y 0.0
    foreach load $loads {
        lassign [[lindex $load 1] getAvgXY] found load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
    }
    set location [list [ord::dbu_to_microns [expr {round($x / [llength $loads])}]] [ord::dbu_to_microns [expr {round($y / [llength $loads])}]]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [lmap load $loads {lindex $load 0}] -location $location \
        -buffer_name slew_buffer_$split -net_name slew_net_$split
    puts [format "eco: %d loads of %s moved onto a buffer at (%.1f, %.1f)" [llength $loads] $net_name {*}$location]
    incr split
}
set_case_analysis 0 $test_controls
puts "eco: $split nets split for slew"

# Keep every port net as it is
# The nets between the ports and their buffers stay out of the repairs below,
# so that no repair takes a port buffer out again.
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 0} {
        $net setDoNotTouch 1
        incr kept
    }
}
puts "eco: $kept port nets kept"

# Repair setup at SS and hold at FF
# The layout constraints time the functional and memory BIST paths together.
# The constraints were read before extraction, as in the route stage, and
# their port delays count from a mean clock arrival that sign-off takes on
# its own wires. On the layout of run 081 that put the ingress inputs' hold
# 12.4 ps better than sign-off, and in run 089 the egress ready's setup
# 4.7 ps better. The margins cover these gaps and the estimated wires of the
# new cells. ECO_HOLD_MARGIN lowers the hold margin for a trial: in run 120
# sign-off's hold on the ingress inputs came out 1.7 ps above the layout's,
# and the 16 ps margin padded 205 ingress registers behind the ingress
# valid's select, which cost them 11 ps of setup after rerouting.
puts "eco: repair setup"
repair_timing -setup -setup_margin 15
# The ingress data inputs' hold is repaired first, on their own branches
# between each port buffer and its ingress register's data mux, with
# ECO_INGRESS_HOLD_MARGIN, and those branches are then held while the rest is
# repaired. Their hold counts from a reference register that the layout,
# sign-off and the flat session each pick near their own mean clock arrival;
# in run 121 the flat session read these paths 11.4 ps tighter than
# sign-off. On the branch the buffers leave alone the ingress valid's
# select, which shares each ingress register's data pin and limits its
# setup; in a first form of run 122 the repair left free put further
# buffers on branches already repaired and took their setup to +7.1 ps.
set held_ingress {}
if {[info exists ::env(ECO_INGRESS_HOLD_MARGIN)]} {
    puts "eco: repair the ingress data inputs' hold"
    set nets_before {}
    foreach net [$block getNets] {
        dict set nets_before [$net getName] 1
    }
    set ingress_nets [repair_port_branch_hold {s_axis_tdata*} $::env(ECO_INGRESS_HOLD_MARGIN)]
    puts "eco: [llength $ingress_nets] ingress data nets open to the repair"
    # Hold the branches with the nets that the repair added to them
    foreach name $ingress_nets {
        dict unset nets_before $name
    }
    foreach net [$block getNets] {
        if {[dict exists $nets_before [$net getName]]} {
            continue
        }
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_ingress $net
        }
    }
    puts "eco: [llength $held_ingress] ingress data branch nets held"
}
puts "eco: repair hold"
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 16}]
repair_timing -hold -hold_margin $hold_margin
foreach net $held_ingress {
    $net setDoNotTouch 0
}
puts [format "eco: setup %.1f ps, hold %.1f ps before routing" [sta::worst_slack -max] [sta::worst_slack -min]]

# Legalize and reroute the changed nets
detailed_placement
check_placement
puts "eco: global route"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "eco: detailed route"
detailed_route -output_drc $reports/eco_func_drc.rpt -droute_time_limit 1800 -verbose 1
set func_violations [router_violations $reports/eco_func_drc.rpt]
puts "eco: $func_violations violations after the repair"

# Report the functional mode on extracted wires
# The shift repair that follows changes only the nets of the scan inputs,
# which are false paths in this mode. The functional constraints hold the
# synchronized BIST enable low, a 1 on the second flop's inverted output.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set_case_analysis 1 [get_pins u_mbist_sync?second*/QN]
report_stage eco $reports
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/eco_func_setup_endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/eco_func_hold_endpoints.rpt
set summary [open $reports/eco_summary.txt a]
puts $summary [format "func_setup_ss_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "func_hold_ps %.1f" [sta::worst_slack -min]]
puts [format "eco: func setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Report the memory BIST mode
# Its constraints differ from the functional ones only in leaving the
# synchronized BIST enable free, so the case analysis is lifted in place.
unset_case_analysis [get_pins u_mbist_sync?second*/QN]
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/eco_mbist_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/eco_mbist_hold.rpt
puts $summary [format "mbist_setup_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "mbist_hold_ps %.1f" [sta::worst_slack -min]]
puts [format "eco: mbist setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Switch to the shift mode
# The constraints are read after extraction, so that their input delays
# count from the registers that sign-off picks, within 4 ps. The session
# drops the functional mode here and cannot return to it.
read_sdc -mode shift $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
puts [format "eco: before, shift hold %.1f ps" [sta::worst_slack -min]]
report_checks -path_delay min -group_path_count 10 -format end > $reports/eco_shift_before_hold.rpt

# Keep the shift repair to the scan inputs
# Every other shift path also exists in the functional mode and was
# repaired there with functional setup in view. A shift repair left free
# padded about 150 ingress registers behind the ingress valid's select and
# cost those paths 94 ps of functional setup at sign-off. Every cell, and
# every net but those after the input ports' buffers, is held for this
# repair only. The ingress data inputs are open too: their shift-mode hold
# counts from the scan clock's arrival and came out 13 ps below their
# functional hold, at -0.5 ps on an ingress register. Opening every input
# let the repair pad the ingress valid, which selects every ingress
# register, and cost 84 ps of functional setup.
puts "eco: repair shift hold"
global_route -start_incremental
set opened [repair_port_branch_hold {scan_in* s_axis_tdata*} 10]
puts "eco: [llength $opened] scan and ingress data nets open to the shift repair"
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "eco: detailed route"
detailed_route -output_drc $reports/eco_drc.rpt -droute_time_limit 1800 -verbose 1

# Check the ports again
set unbuffered [unbuffered_ports]
if {[llength $unbuffered] > 0} {
    error "eco: ports meet logic without a buffer: [lmap bterm $unbuffered {$bterm getName}]"
}

# Fill the rows
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

write_db $results/6_eco.odb
write_def $results/6_eco.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/6_eco.v
puts "eco: wrote $results/6_eco.odb, $results/6_eco.def and $results/6_eco.v"

# Report the shift mode on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_spef $results/6_eco.spef
report_checks -path_delay min -group_path_count 10 -format end > $reports/eco_shift_hold.rpt
puts $summary [format "shift_setup_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "shift_hold_ps %.1f" [sta::worst_slack -min]]
puts [format "eco: shift setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Count what the ECO changed
set added 0
set resized 0
set moved 0
set masters_after {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set masters_after $name $master
    if {[string match FILLER* $master]} {
        continue
    }
    if {![dict exists $masters_before $name]} {
        incr added
    } elseif {[dict get $masters_before $name] ne $master} {
        incr resized
    } elseif {[dict get $locations_before $name] ne [$inst getLocation]} {
        incr moved
    }
}
set removed 0
dict for {name master} $masters_before {
    if {![dict exists $masters_after $name] && ![string match FILLER* $master]} {
        incr removed
    }
}
close $summary
report_routing eco $reports $reports/eco_drc.rpt
set summary [open $reports/eco_summary.txt a]
puts $summary "cells_added $added"
puts $summary "cells_removed $removed"
puts $summary "cells_resized $resized"
puts $summary "cells_moved $moved"
puts $summary "ports_buffered [llength $repaired_ports]"
close $summary
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved"

# Time every mode at both corners
report_mode_slack eco $reports $results/6_eco.spef

# Fail on violations left by the router
set violations [expr {$func_violations + [router_violations $reports/eco_drc.rpt]}]
if {$violations > 0} {
    error "eco: $violations violations left after detailed route"
}
