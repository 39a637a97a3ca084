# Flat design load

# Read one required setting from the environment
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

# Read one required input file
proc input_file {name} {
    set path [setting $name]
    if {![file readable $path]} {
        error "$name: $path can't be read"
    }
    return $path
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set reports [setting FLAT_REPORTS]
file mkdir $reports
puts "flat: mode $mode, corner $corner, reports in $reports"

# Check every input before the long reads
# A run without the top's parasitics serves only to develop these scripts
# on a placed top, so it is refused unless FLAT_NO_TOP_SPEF says so.
set engine_netlist [input_file FLAT_ENGINE_NETLIST]
set top_netlist [input_file FLAT_TOP_NETLIST]
set engine_spef [input_file FLAT_ENGINE_SPEF]
set sdc [input_file FLAT_SDC]
set ::top_spef_missing [expr {[info exists ::env(FLAT_NO_TOP_SPEF)] && $::env(FLAT_NO_TOP_SPEF) eq "1"}]
if {!$::top_spef_missing} {
    set top_spef [input_file FLAT_TOP_SPEF]
}

# Read the cell and SRAM views
# The kit's cells carry timing groups on output pins that the timer skips
# with a warning each, so that warning is silenced.
suppress_msg 1212
foreach library [setting FLAT_LIBERTY] {
    if {![file readable $library]} {
        error "FLAT_LIBERTY: $library can't be read"
    }
    read_liberty $library
}
puts "flat: read [llength $::env(FLAT_LIBERTY)] Liberty files"

# Read and link both levels
read_verilog $engine_netlist
read_verilog $top_netlist
link_design -no_black_boxes brotli_encoder
set engines [lsort [lmap cell [get_cells -filter "ref_name == brotli_engine" *] { get_full_name $cell }]]
if {![llength $engines]} {
    error "the top netlist holds no brotli_engine instance"
}
puts "flat: linked brotli_encoder with [llength $engines] engines: $engines"

# Read the parasitics of each level
foreach engine $engines {
    puts "flat: reading $engine_spef into $engine"
    read_spef -path $engine $engine_spef
}
if {$::top_spef_missing} {
    puts "flat: WARNING no parasitics for the top's own nets, development run only"
} else {
    puts "flat: reading $top_spef"
    read_spef $top_spef
}

# Count the nets without parasitics
with_output_to_variable annotation { report_parasitic_annotation }
puts [string trim $annotation]
if {![regexp {Found\s+(\d+)\s+unannotated} $annotation -> unannotated]} {
    error "can't read the parasitic annotation report"
}

# Refuse parasitics that miss the netlist
# A few drivers, such as tie cells, carry no wire. Far more means that a
# SPEF does not belong to its netlist.
set unannotated_limit 100
if {!$::top_spef_missing && $unannotated > $unannotated_limit} {
    lappend failures "$unannotated drivers without parasitics"
}

# Read the top's constraints
# The SDC places its port budgets at the mean clock arrival of the built
# tree, which the procedures it sources measure only when told the tree exists.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Derate the engines' own SRAMs
# Only the top's SDC is read, and it derates the staging banks alone, so
# the engines' other SRAM views get the same 10% as in their own SDC.
set engine_srams [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x28 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $engine_srams
set_timing_derate -cell_delay -late 1.10 $engine_srams
puts "flat: constraints read from $sdc"
