# Top clock tree

source $::env(FLOW_DIR)/setup.tcl
source $::env(COMMON_DIR)/reports.tcl
source $::env(FLOW_DIR)/clock_report.tcl

set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

# Add a placed clock buffer between a driver net and a new net
proc add_clock_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block ${name}_out]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    return $output_net
}

# Find the engines and their clock pins
# Each engine's clk pin sits on the middle of its SRAM-row edge, and the
# floorplan makes the pins of each pair face across an outer channel.
set port_net [[$block findBTerm clk] getNet]
set engine_pins {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "brotli_engine"} {
        set box [$iterm getBBox]
        lappend engine_pins [list $iterm [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$inst getName]]
    }
}
if {[llength $engine_pins] != 4} {
    error "clock: found [llength $engine_pins] engine clk pins on the clk net, not 4"
}
set engine_pins [lsort -real -index 2 $engine_pins]

# Check that the views carry the engines' insertion delay
# The tree builder balances the top's registers against the engines' own
# registers only if the engine model gives its clock pin a clock tree path.
# A view written with ideal clocks gives none, and the top would then be
# clocked about 230 ps before the engines.
set engine_view [lsearch -inline -glob $::env(LIBERTY) *brotli_engine_*.lib]
set view_file [open $engine_view]
set view_text [read $view_file]
close $view_file
if {![regexp {max_clock_tree_path;[^"]*"([0-9.]+)} $view_text -> engine_insertion] || $engine_insertion <= 0} {
    error "clock: $engine_view gives the engine clk pin no clock tree path; write the views from the routed engine with propagated clocks"
}
puts "clock: engine insertion from its view $engine_insertion ps"

# Find the channels
# The middle channel lies between the second and third engine from the
# south, and each outer channel between the engines of a pair.
set engine_boxes {}
foreach item $engine_pins {
    set box [[$block findInst [lindex $item 3]] getBBox]
    lappend engine_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set engine_boxes [lsort -real -index 1 $engine_boxes]
set middle_y [expr {([lindex $engine_boxes 1 3] + [lindex $engine_boxes 2 1]) / 2}]
set middle_x [expr {([lindex $engine_boxes 0 0] + [lindex $engine_boxes 0 2]) / 2}]
set west_x [expr {[lindex $engine_boxes 0 0] / 2}]
puts [format "clock: root at (%.2f, %.2f) in the middle channel" $middle_x $middle_y]

# Take the engine pins and the staging bank clock pins off the port net
# Each bank's ICGx2 gate becomes the LVT ICGx5, the same function, for the
# slew at the bank's clock pin.
# The banks hang behind their wrappers' clock gates. Off the tree, each gate
# is balanced as a register sink, and its bank hangs on the gate's output
# again afterwards, as in the engine.
set strong_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set bank_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set gate [[$net getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "clock: [$inst getName] is not clocked through a clock gate"
    }
    $gate swapMaster $strong_gate
    lappend bank_clocks [list $pin $net $gate]
    $pin disconnect
}
foreach item $engine_pins {
    [lindex $item 0] disconnect
}
puts "clock: [llength $bank_clocks] bank clock pins and [llength $engine_pins] engine clock pins taken off the tree"

# Build the trunk along the middle channel
# Two LVT buffers carry the port to the root in the middle channel, one in
# the west strip and one halfway along the channel.
set top_loads [$port_net getITerms]
set trunk_net [add_clock_buffer clock_trunk_west $trunk_master $west_x $middle_y $port_net]
set trunk_net [add_clock_buffer clock_trunk_middle $trunk_master [expr {($west_x + $middle_x) / 2}] $middle_y $trunk_net]
set root_net [add_clock_buffer clock_root $trunk_master $middle_x $middle_y $trunk_net]

# Drive each engine pair from its outer channel
# The root drives one LVT buffer in each outer channel, right between the
# facing clk pins of its pair, and that buffer drives both pins.
foreach {south north} $engine_pins side {south north} {
    set x [expr {([lindex $south 1] + [lindex $north 1]) / 2}]
    set y [expr {([lindex $south 2] + [lindex $north 2]) / 2}]
    set pair_net [add_clock_buffer clock_engines_$side $trunk_master $x $y $root_net]
    [lindex $south 0] connect $pair_net
    [lindex $north 0] connect $pair_net
    puts [format "clock: %s and %s fed from (%.2f, %.2f)" [lindex $south 3] [lindex $north 3] $x $y]
}

# Move the top's own sinks to the root
foreach iterm $top_loads {
    $iterm disconnect
    $iterm connect $root_net
}
puts "clock: [llength $top_loads] top sinks moved to the root"

# Build the top's tree from the root
# Clock wires are estimated on M5, where the tree is routed. The builder
# counts the engine's own insertion behind the pair buffers, so the top's
# registers and clock gates are balanced against the engines' registers.
set_wire_rc -clock -layer M5
puts "clock: building the tree"
clock_tree_synthesis -clk_nets [list [$root_net getName] [[[$block findBTerm axil_clk] getNet] getName]] \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -max_skew 30 -no_gate_clones

# Hang the banks on their clock gates again
# Each gate then moves up two levels of the tree, which are about as much
# earlier as the gate's own delay, so that the banks are clocked with the
# registers.
set levels 2
foreach item $bank_clocks {
    lassign $item pin net gate
    $pin connect $net
    set gate_clock [$gate findITerm CLK]
    set upper [$gate_clock getNet]
    for {set level 0} {$level < $levels} {incr level} {
        set driver [$upper getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set upper [[[$driver getInst] findITerm A] getNet]
    }
    $gate_clock disconnect
    $gate_clock connect $upper
}

# Legalize the tree buffers
detailed_placement
check_placement

# Source the constraints again
# With the tree built, the port delays count from the mean clock arrival at
# the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Repair setup and hold
# The session loads only the slow corner, so hold is repaired there with a
# 20 ps margin that is kept for the fast corner.
puts "clock: repair timing"
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 20
detailed_placement
check_placement

write_db $results/4_clock.odb
puts "clock: wrote $results/4_clock.odb"

# Report
estimate_parasitics -placement
report_stage clock $reports
report_clock_tree clock $reports
report_clock_latency -include_internal_latency -digits 1 > $reports/clock_latency_engines.rpt
report_clock_skew -include_internal_latency -digits 1 > $reports/clock_skew_engines.rpt
report_engine_clocks clock $reports $engine_insertion
