# Engine routing

source $::env(FLOW_DIR)/setup.tcl
source $::env(COMMON_DIR)/reports.tcl
source $::env(COMMON_DIR)/mode_slack.tcl

set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Buffer the BIST enable's port
# mbist_en switches in the memory BIST mode, so it needs a port buffer, but
# the functional constraints hold it, and placement leaves held ports alone.
# Buffering it here, after the clock tree, keeps the placement and tree that
# the functional constraints gave; buffering it in placement moved the
# engine's insertion delay from 270 to 288 ps and cost the top 11 ps of setup.
set mbist_loads {}
foreach iterm [[[ord::get_db_block] findNet mbist_en] getITerms] {
    lappend mbist_loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $mbist_loads \
    -buffer_name port_buffer_mbist_en -net_name port_net_mbist_en
detailed_placement
puts "route: mbist_en buffered for [llength $mbist_loads] loads"

# Route globally
# Signals use M2 to M6 and reach the cell pins on M1. The clock tree keeps to
# M4 to M6, as the floorplan set it. Without -allow_congestion the route stops
# with an error on any overflow, so detailed routing never starts on one.
puts "route: global route"
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $reports/route_congestion.rpt

# Check the antennas
# The kit's technology LEF has no antenna rules and no diode cell, so the
# check counts nothing and there is nothing for a repair to insert.
check_antennas -report_file $reports/route_antennas_global.rpt

# Repair slew and timing on global routes
# The 10% slew margin covers the extracted wires, on which an inverter's
# long net broke the 320 ps limit by 20 ps in run 088.
# The 20 ps hold margin covers the input delays, which count from the mean
# clock arrival. Sign-off takes that mean on its own extracted wires, and in
# run 087 it put a scan input's hold at -1.4 ps where this stage had seen no
# hold slack under +5.5 ps.
puts "route: repair timing"
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt

# Count the congested gcell edges
# These exceed the capacity left after the 25% adjustment, not the tracks.
set report [open $reports/route_congestion.rpt]
set congested [regexp -all -line {^violation type:} [read $report]]
close $report
puts "route: no overflow, $congested gcell edges above the adjusted capacity"

# Report at global route
estimate_parasitics -global_routing
report_stage global_route $reports
set summary [open $reports/global_route_summary.txt a]
puts $summary "congested_gcells $congested"
puts $summary "overflow 0"
close $summary
write_db $results/5_global_route.odb

# Route in detail
# A route that has not closed after half an hour stops with its violations
# left, so that the report shows where it stuck.
puts "route: detailed route"
detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit 1800 -verbose 1

# Take the supply vias off the SRAMs' pin edges
# A quarter-pitch M5 strap can fall on an SRAM's pin edge, and its vias onto
# the SRAM's M4 supply pins then stand 32 nm from the signal wires that end
# on the pins there (M4.S.2, run 109). The router keeps its own spacing to
# them, so they come out after routing; the other straps over the SRAM still
# reach the same M4 supply pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
        lappend pin_edges [list $edge [$box yMin] [$box yMax] [expr {[$inst getOrient] eq "MY" ? -1 : 1}]]
    }
}
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ne "M4"} {
                continue
            }
            lassign [$sbox getViaXY] x y
            foreach pin_edge $pin_edges {
                lassign $pin_edge edge low high side
                set inside [expr {$side * ($x - $edge)}]
                if {$y >= $low && $y <= $high && $inside >= 0 && $inside < 0.2 * $dbu} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
}
puts "route: $removed supply vias taken off SRAM pin edges"

# Fill the rows
# Every gap gets a filler so that each n-well runs on to a tap.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

write_db $results/5_route.odb
write_def $results/5_route.def
puts "route: wrote $results/5_route.odb and $results/5_route.def"

# Report on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_spef $results/5_route.spef
report_stage route $reports
report_clock_tree route $reports
report_routing route $reports $reports/route_drc.rpt

# Time every mode at both corners
report_mode_slack route $reports $results/5_route.spef

# Fail on violations left by the router
set report [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
    error "route: $violations violations left after detailed route"
}
