# Engine clock tree

source $::env(FLOW_DIR)/setup.tcl
source $::env(COMMON_DIR)/reports.tcl

set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]

# Strengthen the SRAM clock gates
# The wrappers' ICGx2 gates gave a slew of 200 ps at the SRAM clock pins and
# 115 ps of delay, so each becomes the LVT ICGx5, the same function.
set strong_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            [$driver getInst] swapMaster $strong_gate
            lappend sram_clocks [list $pin $net [$driver getInst]]
        }
    }
}
if {[llength $sram_clocks] == 0} {
    error "clock: no SRAM clock pin is driven by a clock gate"
}

# Take the SRAM clock pins off their nets
# The tree builder would put the SRAMs on a macro tree of their own and clock
# them far from the flops. Off the tree, each wrapper's clock gate is balanced
# as a register sink, and its SRAM hangs on the gate's output again afterwards.
foreach item $sram_clocks {
    [lindex $item 0] disconnect
}
puts "clock: [llength $sram_clocks] SRAM clock pins taken off the tree"

# Build the tree
# Clock wires are estimated on M5, where the tree is routed, since the
# platform's default is the resistance of the lower layers.
set_wire_rc -clock -layer M5
puts "clock: building the tree"
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -max_skew 30 -no_gate_clones

# Hang the SRAMs on their clock gates again
# Each gate then moves up two levels of the tree, which are about as much
# earlier as the gate's own delay of some 65 ps, so that the SRAMs are
# clocked with the flops.
set levels 2
foreach item $sram_clocks {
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
# The session holds the slow and the fast corner, and the 10 ps of hold
# margin cover the change from estimated to extracted wires.
puts "clock: repair timing"
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

write_db $results/4_clock.odb
puts "clock: wrote $results/4_clock.odb"

# Report
estimate_parasitics -placement
report_stage clock $reports
report_clock_tree clock $reports
