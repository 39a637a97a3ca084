# Engine setup

# Read the libraries
foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}

# Read the design
if {[info exists ::env(INPUT_DB)]} {
    puts "setup: reading $::env(INPUT_DB)"
    read_db $::env(INPUT_DB)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    puts "setup: reading $::env(NETLIST)"
    read_verilog $::env(NETLIST)
    link_design brotli_engine
}

# Read the constraints and wire values
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
