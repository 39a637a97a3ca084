# Top views

# Time the top after the ECO with its clock trees
# The engines stand as their own views of the same corner, which carry their
# insertion on clk, so the top's clock pins get the top's tree and the
# engines' together.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# Drop the port transitions and loads
# The chip times its own drivers and wires into the top's pins.
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]

file mkdir $::env(VIEWS)
write_timing_model -library_name brotli_encoder_$::env(CORNER) $::env(VIEWS)/brotli_encoder_$::env(CORNER).lib
puts "views: wrote $::env(VIEWS)/brotli_encoder_$::env(CORNER).lib"

# Write the abstract
# The M9 straps are the supply pins, where the chip's bumps land.
if {$::env(CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/brotli_encoder.lef
    puts "views: wrote $::env(VIEWS)/brotli_encoder.lef"
}
