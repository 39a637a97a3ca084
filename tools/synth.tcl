# Synthesis script

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Read libraries, macros last
puts "synthesis: reading [llength $::env(SYNTH_LIBERTY)] Liberty files"
read_liberty $::env(SYNTH_LIBERTY)
set_dont_use -quiet $::env(SYNTH_DONT_USE)

# Keep every register of the RTL under its own name and polarity
# Sign-off and the equivalence check pair registers by name, so constant and
# equal registers stay as written (about 5% more cells).
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
foreach folder $::env(SYNTH_RTL_FOLDERS) {
    lappend options -library_dir $folder
}
read_rtl {*}$options {*}$::env(SYNTH_RTL)
if {$::env(SYNTH_RESETS) ne ""} {
    set_reset_inputs $::env(SYNTH_RESETS)
}
link_design $top

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build the netlist
puts "synthesis: building $top"
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/netlist.v
report_results
report_cell_usage -flat
report_checks -path_count 5
puts "synthesis: wrote $out/netlist.v"
