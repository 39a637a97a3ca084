# Top netlist

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Write the netlist with its scan chains
# Taps and fillers have no function, and simulation has no model for them.
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(NETLIST)
puts "netlist: wrote $::env(NETLIST)"

# Write a copy without the scan outputs
# The RTL ties the top's own chain outputs low while the netlist drives them
# from its chains, so the equivalence check compares no scan output. Layout
# keeps every port net from change, so each of these is released first.
set removed 0
foreach port $::env(REMOVE_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[string match $port [$bterm getName]] || [string match "$port\\\[*" [$bterm getName]]} {
            set net [$bterm getNet]
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
            }
            odb::dbBTerm_destroy $bterm
            incr removed
        }
    }
}
if {$removed == 0} {
    error "netlist: no port matches $::env(REMOVE_PORTS)"
}
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(EQUIVALENCE_NETLIST)
puts "netlist: wrote $::env(EQUIVALENCE_NETLIST) without $removed ports"
