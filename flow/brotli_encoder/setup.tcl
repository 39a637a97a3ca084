# Top setup

# Read the libraries
# Stages given FAST_LIBERTY time a slow and a fast corner, so that hold is
# repaired against the fast cells that sign-off judges it with. The
# constraints then take the mean clock arrival of the slow one.
if {[info exists ::env(FAST_LIBERTY)]} {
    define_corners slow fast
    set ::slow_corner slow
    foreach liberty $::env(LIBERTY) {
        read_liberty -corner slow $liberty
    }
    foreach liberty $::env(FAST_LIBERTY) {
        read_liberty -corner fast $liberty
    }
} else {
    foreach liberty $::env(LIBERTY) {
        read_liberty $liberty
    }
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
    link_design brotli_encoder
}

# Read the constraints and wire values
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
