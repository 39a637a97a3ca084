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

# Read the nets of one SPEF that reach a port or an engine pin
# Each net comes back as a dictionary with its name, its *CONN lines and its
# *CAP and *RES lines, with every name-map index replaced by its name.
proc spef_boundary_nets {path engine_names} {
    set channel [open $path]
    set names [dict create]
    set header {}
    set nets {}
    set section header
    while {[gets $channel line] >= 0} {
        if {$section eq "skip"} {
            if {[string match {\*END*} $line]} {
                set section between
            }
            continue
        }
        if {$section eq "names" && [scan $line {*%d %s} index name] == 2} {
            dict set names *$index $name
            continue
        }
        switch -glob -- $line {
            {\*NAME_MAP*} {
                set section names
                continue
            }
            {\*PORTS*} {
                set section ports
                continue
            }
            {\*D_NET *} {
                set section conn
                set fields [split $line]
                set net [spef_name $names [lindex $fields 1]]
                set conn {}
                set body {}
                set boundary 0
                continue
            }
            {\*CONN*} {
                continue
            }
            {\*CAP*} {
                if {!$boundary} {
                    set section skip
                } else {
                    set section body
                }
                continue
            }
            {\*RES*} {
                if {$section eq "body"} {
                    lappend body *RES
                }
                continue
            }
            {\*END*} {
                if {$section eq "body"} {
                    lappend nets [dict create name $net conn $conn body $body]
                }
                set section between
                continue
            }
        }
        switch -- $section {
            header {
                if {[string match {\**} $line]} {
                    lappend header $line
                }
            }
            conn {
                set fields [split [string trim $line]]
                set node [spef_name $names [lindex $fields 1]]
                set direction [lindex $fields 2]
                if {[lindex $fields 0] eq "*P"} {
                    lappend conn [list port $node $direction]
                    if {$engine_names eq ""} {
                        set boundary 1
                    }
                } elseif {[lindex $fields 0] eq "*I"} {
                    lappend conn [list pin $node $direction]
                    if {[lindex [split $node :] 0] in $engine_names} {
                        set boundary 1
                    }
                }
            }
            body {
                set fields [split [string trim $line]]
                lappend body [lmap field $fields { spef_name $names $field }]
            }
        }
    }
    close $channel
    return [dict create header $header nets $nets]
}

# Replace the name-map index at the start of a SPEF name
proc spef_name {names field} {
    if {[string index $field 0] ne "*"} {
        return $field
    }
    set colon [string first : $field]
    if {$colon < 0} {
        set index $field
        set rest ""
    } else {
        set index [string range $field 0 [expr {$colon - 1}]]
        set rest [string range $field $colon end]
    }
    if {[dict exists $names $index]} {
        return "[dict get $names $index]$rest"
    }
    return $field
}

# Write the nets that cross an engine pin with both levels' wires joined
# Each engine part is renamed into its instance. The engine pin becomes an
# inner node of the joined net, internal nodes are renumbered per level so
# that they stay apart, and coupling capacitance is grounded at the node of
# the net, as the timer does when it reads a SPEF.
proc join_boundary_nets {top_spef engine_spef engines out_path} {
    set top [spef_boundary_nets $top_spef $engines]
    set engine [spef_boundary_nets $engine_spef ""]
    foreach unit {T_UNIT C_UNIT R_UNIT} {
        set top_unit [lsearch -inline -glob [dict get $top header] "\\*$unit *"]
        if {$top_unit eq "" || $top_unit ne [lsearch -inline -glob [dict get $engine header] "\\*$unit *"]} {
            error "the top and engine SPEF files differ in $unit"
        }
    }

    # Index the engine's nets by their port
    set port_nets [dict create]
    foreach net [dict get $engine nets] {
        foreach entry [dict get $net conn] {
            if {[lindex $entry 0] eq "port"} {
                dict set port_nets [lindex $entry 1] $net
            }
        }
    }

    set out [open $out_path w]
    puts $out [join [dict get $top header] \n]
    set joined 0
    foreach net [dict get $top nets] {
        set top_name [dict get $net name]

        # Find the engine part behind each engine pin
        # The timer keys a net's parasitics on the net at the highest level,
        # so the joined net keeps the top's name.
        set key $top_name
        set parts {}
        foreach entry [dict get $net conn] {
            lassign [split [lindex $entry 1] :] instance pin
            if {[lindex $entry 0] eq "pin" && $instance in $engines && [dict exists $port_nets $pin]} {
                lappend parts [list $instance $pin [dict get $port_nets $pin]]
            }
        }
        if {![llength $parts]} {
            continue
        }

        # Name every node of the joined net
        set rename [dict create]
        set own [dict create]
        set conn {}
        set junction 2000000000
        foreach entry [dict get $net conn] {
            lassign $entry kind node direction
            if {$kind eq "pin" && [lindex [split $node :] 0] in $engines} {
                dict set rename top,$node "$key:[incr junction]"
            } else {
                dict set rename top,$node $node
                lappend conn "[expr {$kind eq "port" ? "*P" : "*I"}] $node $direction"
            }
            dict set own top,$node 1
        }
        foreach part $parts {
            lassign $part instance pin part_net
            foreach entry [dict get $part_net conn] {
                lassign $entry kind node direction
                if {$kind eq "port"} {
                    dict set rename $instance,$node [dict get $rename top,$instance:$node]
                } else {
                    dict set rename $instance,$node $instance/$node
                    lappend conn "*I $instance/$node $direction"
                }
                dict set own $instance,$node 1
            }
        }

        # Collect the capacitance and resistance of both levels
        set caps [dict create]
        set resistors {}
        set levels [concat [list [list top $top_name [dict get $net body]]] \
            [lmap part $parts { list [lindex $part 0] [dict get [lindex $part 2] name] [dict get [lindex $part 2] body] }]]
        set offset 0
        foreach level $levels {
            lassign $level scope local body
            set in_res 0
            foreach fields $body {
                if {$fields eq "*RES"} {
                    set in_res 1
                    continue
                }
                set nodes [lrange $fields 1 end-1]
                set value [lindex $fields end]
                set mapped {}
                foreach node $nodes {
                    set colon [string last : $node]
                    if {$colon > 0 && [string range $node 0 [expr {$colon - 1}]] eq $local
                        && [string is digit -strict [string range $node [expr {$colon + 1}] end]]} {
                        lappend mapped "$key:[expr {$offset + [string range $node [expr {$colon + 1}] end]}]"
                    } elseif {[dict exists $own $scope,$node]} {
                        lappend mapped [dict get $rename $scope,$node]
                    } else {
                        lappend mapped ""
                    }
                }
                if {$in_res} {
                    if {"" in $mapped} {
                        error "resistor of $local in $scope leaves the net: $fields"
                    }
                    lappend resistors [list {*}$mapped $value]
                } else {
                    set node [lsearch -inline -not -exact $mapped ""]
                    if {$node eq ""} {
                        error "capacitor of $local in $scope touches no node of the net: $fields"
                    }
                    if {[dict exists $caps $node]} {
                        set value [expr {[dict get $caps $node] + $value}]
                    }
                    dict set caps $node $value
                }
            }
            incr offset 100000000
        }

        # Write the joined net
        set total 0.0
        dict for {node value} $caps {
            set total [expr {$total + $value}]
        }
        puts $out "\n*D_NET $key [format %.6g $total]\n*CONN"
        puts $out [join $conn \n]
        puts $out "*CAP"
        set count 0
        dict for {node value} $caps {
            puts $out "[incr count] $node [format %.6g $value]"
        }
        puts $out "*RES"
        set count 0
        foreach resistor $resistors {
            puts $out "[incr count] [join $resistor { }]"
        }
        puts $out "*END"
        incr joined
    }
    close $out
    return $joined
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

# Join the parasitics of the nets that cross an engine pin
# The timer keeps each SPEF's network on its own side of a hierarchical pin,
# so a net between the levels loses the wire of the level that does not hold
# its driver. The script joins the top's part and each engine's part at the
# engine pin and reads the joined nets again.
if {!$::top_spef_missing} {
    set joined_spef [file join $reports joined.spef]
    puts "flat: joining the nets across the engine pins into $joined_spef"
    set joined [join_boundary_nets $top_spef $engine_spef $engines $joined_spef]
    puts "flat: joined $joined nets across the engine pins"
    read_spef $joined_spef
}

# Count the drivers without parasitics
# A driver with no load has no wire in either SPEF, such as an unused input
# port or an adder's unused carry output, so only drivers with loads count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set annotation_report [open [file join $reports annotation.rpt] w]
puts $annotation_report $annotation
close $annotation_report
if {![regexp {Found\s+(\d+)\s+unannotated} $annotation -> unannotated]
    || ![regexp {Found\s+(\d+)\s+partially unannotated} $annotation -> partial]} {
    error "can't read the parasitic annotation report"
}
set section [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found\s+\d+\s+partially} $annotation] 1]
set missing 0
set loadless 0
foreach name [split [string trim $section] \n] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr missing
    } else {
        incr loadless
    }
}
puts "flat: $unannotated drivers without parasitics, $loadless of them with no load, $missing with loads"
puts "flat: $partial drivers with a load that has no wire"

# Refuse parasitics that miss the netlist
set unannotated_limit 0
if {!$::top_spef_missing && $missing + $partial > $unannotated_limit} {
    lappend failures "[expr {$missing + $partial}] drivers with loads but without full parasitics"
}

# Read the top's constraints
# The SDC places its port budgets at the mean clock arrival of the built
# tree, which the procedures it sources measure only when told the tree exists.
# FLAT_BUDGETS_AT_PORT=1 counts them from the clock edge at the ports instead,
# as a chip does when it times the top by its timing view.
set ::clock_tree_built [expr {!([info exists ::env(FLAT_BUDGETS_AT_PORT)] && $::env(FLAT_BUDGETS_AT_PORT) eq "1")}]
read_sdc $sdc
set_propagated_clock [all_clocks]

# Derate the engines' own SRAMs
# Only the top's SDC is read, and it derates the staging banks alone, so
# the engines' other SRAM views get the same 10% as in their own SDC.
set engine_srams [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x28 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $engine_srams
set_timing_derate -cell_delay -late 1.10 $engine_srams
puts "flat: constraints read from $sdc"
