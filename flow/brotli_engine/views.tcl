# Engine views

# Time the routed engine with its clock tree
# The views then carry the tree's insertion on the clk pin, which the top's
# tree is balanced against.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# Drop the port transitions and loads
# The top times its own drivers and wires into the engine's pins.
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]

file mkdir $::env(VIEWS)
write_timing_model -library_name brotli_engine_$::env(CORNER) $::env(VIEWS)/brotli_engine_$::env(CORNER).lib
puts "views: wrote $::env(VIEWS)/brotli_engine_$::env(CORNER).lib"

# Split the supply pins into pieces
# The top's IR analysis draws a block's current at the middle of each pin
# shape, so each long M6 pin would take the whole engine's current at one
# point. Abutting pieces the length of the top's strap pitch spread it over
# the landings, as the engine's own grid does.
set block [ord::get_db_block]
set piece [ord::microns_to_dbu 5.4]
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
        set split [odb::dbBPin_create $bterm]
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            if {$x1 - $x0 >= $y1 - $y0} {
                for {set x $x0} {$x < $x1} {incr x $piece} {
                    odb::dbBox_create $split $layer $x $y0 [expr {min($x + $piece, $x1)}] $y1
                }
            } else {
                for {set y $y0} {$y < $y1} {incr y $piece} {
                    odb::dbBox_create $split $layer $x0 $y [expr {min($y + $piece, $y1)}] $y1
                }
            }
        }
        $split setPlacementStatus FIRM
    }
}

if {$::env(CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/brotli_engine.lef
    puts "views: wrote $::env(VIEWS)/brotli_engine.lef"
}
