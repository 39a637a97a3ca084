# Top clock tree

source $::env(FLOW_DIR)/setup.tcl
source $::env(COMMON_DIR)/reports.tcl
source $::env(FLOW_DIR)/clock_report.tcl

set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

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

# Put a delay buffer in front of a clock buffer's input
proc add_delay_buffer {name master target} {
    set pin [$target findITerm A]
    set net [$pin getNet]
    set location [$target getLocation]
    $pin disconnect
    set output_net [add_clock_buffer $name $master [ord::dbu_to_microns [lindex $location 0]] \
        [ord::dbu_to_microns [lindex $location 1]] $net]
    $pin connect $output_net
}

# Mean late clock arrival over the registers of one clock
proc mean_register_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[get_property $pin name] ne "CLK"} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Mean late clock arrival over some pins
proc mean_pin_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Read the engine's late insertion from its view
# The longest clock tree path at the pin's slew, interpolated in the view's
# table.
proc view_insertion {text slew} {
    regexp {lu_table_template\(template_3\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> index
    regexp {timing_type : max_clock_tree_path;\s*cell_rise\(template_3\)\s*\{\s*values\("([^"]+)"\)} $text -> values
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index]} {incr i} {
        if {$slew <= [lindex $index $i]} {
            set x0 [lindex $index [expr {$i - 1}]]
            set x1 [lindex $index $i]
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
    return [lindex $values end]
}

# Mean late clock arrival at the engines' registers
# Each engine's registers are clocked at its pin's arrival plus the view's
# insertion.
proc engine_register_arrival {engine_pins view_text} {
    set total 0.0
    foreach item $engine_pins {
        set pin [get_pins [lindex $item 3]/clk]
        set total [expr {$total + [get_property $pin arrival_max_rise] + [view_insertion $view_text [get_property $pin slew_max_rise]]}]
    }
    return [expr {$total / [llength $engine_pins]}]
}

# Delay one side of the tree until it meets the other
# Each round puts a delay buffer in front of every named buffer and stops
# once the gap is under half a round's delay.
proc delay_until_matched {name early_script late_script buffers} {
    global delay_master
    set block [ord::get_db_block]
    set first_arrival [uplevel #0 $early_script]
    set bases $buffers
    for {set count 0} {$count < 40} {incr count} {
        set early [uplevel #0 $early_script]
        set late [uplevel #0 $late_script]
        set gap [expr {$late - $early}]
        puts [format "clock: %s at %.1f ps against %.1f ps after %d delay buffers" $name $early $late $count]
        if {$gap <= 0} {
            break
        }
        if {$count > 0 && $gap < ($early - $first_arrival) / $count / 2} {
            break
        }
        set delayed {}
        foreach buffer $buffers base $bases {
            add_delay_buffer ${base}_delay_$count $delay_master [$block findInst $buffer]
            lappend delayed ${base}_delay_$count
        }
        set buffers $delayed
        estimate_parasitics -placement
    }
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
# A view written with ideal clocks gives the clk pin no clock tree path, and
# the top would then be clocked about 230 ps before the engines.
set engine_view [lsearch -inline -glob $::env(LIBERTY) *brotli_engine_*.lib]
set view_file [open $engine_view]
set view_text [read $view_file]
close $view_file
if {![regexp {max_clock_tree_path;[^"]*"([0-9.]+)} $view_text -> first_insertion] || $first_insertion <= 0} {
    error "clock: $engine_view gives the engine clk pin no clock tree path; write the views from the routed engine with propagated clocks"
}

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
# slew at the bank's clock pin. Off the tree, each gate is balanced as a
# register sink, and its bank hangs on the gate's output again afterwards.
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
# facing clk pins of its pair, and that buffer drives both pins. The tree
# builder never sees these nets, so the H-tree stays as built here.
foreach {south north} $engine_pins side {south north} {
    set x [expr {([lindex $south 1] + [lindex $north 1]) / 2}]
    set y [expr {([lindex $south 2] + [lindex $north 2]) / 2}]
    set pair_net [add_clock_buffer clock_engines_$side $trunk_master $x $y $root_net]
    [lindex $south 0] connect $pair_net
    [lindex $north 0] connect $pair_net
    puts [format "clock: %s and %s fed from (%.2f, %.2f)" [lindex $south 3] [lindex $north 3] $x $y]
}

# Branch the top's own trees from the root
# The bank clock gates get a branch of their own, since each bank's clock
# pin comes a gate delay and a heavy pin after its gate and so needs an
# earlier tap than the registers.
set top_net [add_clock_buffer clock_top $trunk_master $middle_x $middle_y $root_net]
set bank_net [add_clock_buffer clock_banks $trunk_master $middle_x $middle_y $root_net]
set bank_gate_pins [lmap item $bank_clocks {[lindex $item 2] findITerm CLK}]
foreach iterm $top_loads {
    $iterm disconnect
    if {$iterm in $bank_gate_pins} {
        $iterm connect $bank_net
    } else {
        $iterm connect $top_net
    }
}
puts "clock: [llength $top_loads] top sinks moved to the top and bank branches"

# Build the top's trees
# Clock wires are estimated on M5, where the trees are routed. The builder
# gets only the top and bank branches and the axil_clk port, and each of
# these trees is balanced to the others afterwards. With BANK_GATES set to
# beside, the bank branch is built on its own further down.
set_wire_rc -clock -layer M5
set axil_net [[$block findBTerm axil_clk] getNet]
set gates_beside_banks [expr {[info exists ::env(BANK_GATES)] && $::env(BANK_GATES) eq "beside"}]
puts "clock: building the trees"
if {!$gates_beside_banks} {
    clock_tree_synthesis -clk_nets [list [$top_net getName] [$bank_net getName] [$axil_net getName]] \
        -root_buf BUFx16f_ASAP7_75t_L \
        -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
        -max_skew 30 -no_gate_clones
} else {
    clock_tree_synthesis -clk_nets [list [$top_net getName] [$axil_net getName]] \
        -root_buf BUFx16f_ASAP7_75t_L \
        -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
        -max_skew 30 -no_gate_clones

    # Move each bank clock gate beside its bank's clock pin
    # The floorplan keeps the engines' port registers in bands beside the
    # engines, and that takes in the gates of the middle banks, whose enables
    # come from engine ports. Up to 85 um from their banks, those gates set
    # the banks' clock pins apart by their wires. Out of the band and beside
    # the pin, each gate drives its bank alone. The gates move only after the
    # top's trees are built, so that those stay as they were, and they stay
    # firm while the bank tree is built, since the tree builder would
    # otherwise move them back toward their enables.
    set bank_halo [ord::microns_to_dbu 1.08]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    foreach item $bank_clocks {
        lassign $item pin net gate
        set region [$gate getRegion]
        if {$region ne "NULL"} {
            $region removeInst $gate
        }
        set bank_box [[$pin getInst] getBBox]
        set pin_box [$pin getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set gate_width [[$gate getMaster] getWidth]
        set gate_height [[$gate getMaster] getHeight]
        if {$pin_x - [$bank_box xMin] < [$bank_box xMax] - $pin_x} {
            set gate_x [expr {([$bank_box xMin] - $bank_halo - $gate_width) / $site_width * $site_width}]
        } else {
            set gate_x [expr {([$bank_box xMax] + $bank_halo + $site_width - 1) / $site_width * $site_width}]
        }
        set gate_y [expr {$pin_y / $gate_height * $gate_height}]
        $gate setLocation $gate_x $gate_y
        $gate setPlacementStatus FIRM
    }

    # Build the bank tree
    # Only the strong buffers are offered, since with the weak ones the tree
    # came out six levels deep along the bank column and 60 ps late.
    clock_tree_synthesis -clk_nets [list [$bank_net getName]] \
        -root_buf BUFx16f_ASAP7_75t_L \
        -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
        -max_skew 30 -no_gate_clones
    foreach item $bank_clocks {
        [lindex $item 2] setPlacementStatus PLACED
    }
}

# Time the trees
set_propagated_clock [all_clocks]
foreach item $bank_clocks {
    lassign $item pin net gate
    $pin connect $net
}
estimate_parasitics -placement
set register_arrival [mean_register_arrival clk]
puts [format "clock: top registers at %.1f ps" $register_arrival]

# Balance the top's registers to the engines' registers
# Whichever side is early gets delay buffers, the top branch or both pair
# buffers.
set engine_script [list engine_register_arrival $engine_pins $view_text]
set top_script {mean_register_arrival clk}
if {[uplevel #0 $engine_script] > [uplevel #0 $top_script]} {
    delay_until_matched "top registers" $top_script $engine_script clock_top
} else {
    delay_until_matched "engine registers" $engine_script $top_script {clock_engines_south clock_engines_north}
}

# Balance the banks to the top's registers
# The banks' clock pins aim 20 ps before the registers' mean arrival. Their
# read paths start 240 ps after the clock, at SS, and the fail compare of
# each bank ends at a register, while their write paths start at registers.
# Sign-off also puts each bank's clock pin, behind its clock gate, about
# 16 ps later than the layout's extracted wires do.
set bank_pins [lmap item $bank_clocks {get_pins [[[lindex $item 0] getInst] getName]/clk}]
if {!$gates_beside_banks} {
    set bank_script [list mean_pin_arrival $bank_pins]
    delay_until_matched "bank clock pins" $bank_script {expr {[mean_register_arrival clk] - 20.0}} clock_banks
} else {
    # Balance each leaf of the bank tree on its own
    # The tree reaches the gates of the middle bank rows, near its root,
    # about 50 ps before those of the outer rows. Each round puts a delay
    # buffer in front of every leaf buffer whose banks are still more than
    # 10 ps before the aim on average.
    set bank_leaves [dict create]
    foreach item $bank_clocks pin $bank_pins {
        set leaf [[[[lindex $item 2] findITerm CLK] getNet] getFirstOutput]
        dict lappend bank_leaves [[$leaf getInst] getName] $pin
    }
    set bank_aim [expr {[mean_register_arrival clk] - 20.0}]
    for {set count 0} {$count < 12} {incr count} {
        set delayed 0
        dict for {leaf pins} $bank_leaves {
            if {[mean_pin_arrival $pins] < $bank_aim - 10.0} {
                add_delay_buffer ${leaf}_delay_$count $delay_master [$block findInst $leaf]
                incr delayed
            }
        }
        puts [format "clock: %d of %d bank leaf buffers delayed in round %d, aim %.1f ps" $delayed [dict size $bank_leaves] $count $bank_aim]
        if {$delayed == 0} {
            break
        }
        estimate_parasitics -placement
    }
}
foreach pin $bank_pins {
    puts [format "clock: %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# Balance the axil_clk tree to the clk registers
# The two clocks are timed as synchronous, so their trees are built to the
# same insertion.
if {[llength [$axil_net getITerms]] != 1} {
    error "clock: the axil_clk port drives [llength [$axil_net getITerms]] pins, not one root buffer"
}
set axil_root [[lindex [$axil_net getITerms] 0] getInst]
delay_until_matched "axil_clk registers" {mean_register_arrival axil_clk} {mean_register_arrival clk} [$axil_root getName]

# Legalize the tree buffers
detailed_placement
check_placement

# Check that the bank clock gates stayed beside their banks
if {$gates_beside_banks} {
    foreach item $bank_clocks {
        lassign $item pin net gate
        set pin_box [$pin getBBox]
        set gate_box [$gate getBBox]
        set distance [ord::dbu_to_microns [expr {abs([$gate_box xMin] - [$pin_box xMin]) + abs([$gate_box yMin] - [$pin_box yMin])}]]
        if {$distance > 5.0} {
            error [format "clock: %s stands %.1f um from its bank's clock pin" [$gate getName] $distance]
        }
    }
    puts "clock: every bank clock gate within 5 um of its bank's clock pin"
}

# Source the constraints again
# With the tree built, the port delays count from the mean clock arrival at
# the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Repair setup and hold
# Setup is repaired with a 10 ps margin for the wires to come, and hold at
# both corners with a 20 ps margin.
puts "clock: repair timing"
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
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
report_engine_clocks clock $reports [view_insertion $view_text 20]
