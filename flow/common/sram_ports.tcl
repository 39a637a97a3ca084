# Ports timed through an SRAM

# Read the design
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)

# Collect the SRAM pins
# The SRAM views are typical only, so any port arc that begins or ends at
# one of their data pins is an estimate at every corner. Clock pins are left
# out, since the tree to them is timed from the cells' own views.
set inputs {}
set outputs {}
set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
foreach pin [get_pins -quiet -of_objects $srams] {
    if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
    } elseif {[get_property $pin lib_pin_name] ne "clk"} {
        lappend inputs $pin
    }
}
puts "sram ports: [llength $srams] SRAMs, [llength $inputs] input and [llength $outputs] output pins"

# Add the pins of hardened blocks whose own view has such arcs
# BLOCK_ESTIMATES names the block's master and the list that its own run of
# this script wrote.
if {[info exists ::env(BLOCK_ESTIMATES)] && $::env(BLOCK_ESTIMATES) ne ""} {
    lassign [split $::env(BLOCK_ESTIMATES) =] master list
    set channel [open $list]
    set block_ports [split [string trim [read $channel]] \n]
    close $channel
    set copies [get_cells -quiet -filter "ref_name == $master" *]
    foreach line $block_ports {
        lassign $line direction name
        foreach copy $copies {
            set pin [get_pins -quiet [get_full_name $copy]/$name]
            if {$direction eq "input"} {
                lappend inputs {*}$pin
            } elseif {$direction eq "output"} {
                lappend outputs {*}$pin
            }
        }
    }
    puts "sram ports: [llength $block_ports] listed pins on each of [llength $copies] $master copies"
}

# Trace the SRAM pins back to inputs and forward to outputs
# Clock ports are left out, since a trace back through a register reaches them.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set found {}
set starts {}
set ends {}
if {[llength $inputs]} {
    set starts [get_fanin -to $inputs -startpoints_only -flat]
    foreach pin $starts {
        if {[$pin is_top_level_port] && [get_property $pin direction] eq "input" && [get_full_name $pin] ni $clock_ports} {
            dict set found "input [get_full_name $pin]" 1
        }
    }
}
if {[llength $outputs]} {
    set ends [get_fanout -from $outputs -endpoints_only -flat]
    foreach pin $ends {
        if {[$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            dict set found "output [get_full_name $pin]" 1
        }
    }
}
puts "sram ports: the SRAM inputs start at [llength $starts] pins, and the outputs end at [llength $ends]"

# Write the list
set out [open $::env(OUTPUT) w]
foreach line [lsort [dict keys $found]] {
    puts $out $line
}
close $out
puts "sram ports: [dict size $found] ports timed through an SRAM, written to $::env(OUTPUT)"
