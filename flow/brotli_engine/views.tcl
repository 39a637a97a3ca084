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

if {$::env(CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/brotli_engine.lef
    puts "views: wrote $::env(VIEWS)/brotli_engine.lef"
}
