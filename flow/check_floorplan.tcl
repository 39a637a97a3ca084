# Floorplan and scan check

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {text} {
    global failures
    puts "check: FAIL $text"
    incr failures
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Targets of each level
# Engine: the specification's 62% starting utilization, within half a point.
# Top: the engines and banks fill 72% of the core. Below 70% the outline has
# grown past them, and above 85% the strips and channels are too full for the
# port registers and the trunk buffers.
set design [$block getName]
set scan_skip $::env(SCAN_SKIP)
set chain_limit 800
switch $design {
    brotli_engine {
        set utilization_range {61.5 62.5}
        set halo 2.16
        set least_channel 14.0
        set least_strip 10.0
        set first_chain 0
        set chain_count 16
        set top_signal_layer M6
        set sides {
            in_* west rst_n west cfg_* west mbist_en west test_mode west scan_en west scan_in* west
            stage_* east stat_* east mbist_done east mbist_fail* east scan_out* east clk south
        }
    }
    brotli_encoder {
        set utilization_range {70.0 85.0}
        set halo 1.08
        set most_engine_channel 12.0
        set outline_ratio 1.3
        set ratio_tolerance 0.01
        set first_chain 64
        set chain_count 12
        set passed_chains 64
        set top_signal_layer M7
        set sides {
            s_axis_* west clk west rst_n west
            m_axis_* east
            s_axil_* south axil_* south test_mode south scan_en south scan_in* south scan_out* south mbist_* south
        }
    }
    default {
        puts "check: FAIL no targets for $design"
        exit 1
    }
}
puts "check: $design"

# Check the starting utilization
# Only the synthesized cells and the macros count. The taps and the buffers
# that placement adds carry a source of their own in the database, and each
# scan flop counts at the size of a plain flop of its drive (at most x3,
# the largest plain flop).
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^SDFHx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
        set master [[ord::get_db] findMaster DFFHQNx[expr {min($drive, 3)}]_ASAP7_75t_${flavour}]
    }
    if {[$inst getSourceType] ni {DIST TIMING}} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
lassign $utilization_range least most
if {$utilization < $least || $utilization > $most} {
    fail [format "starting utilization %.1f%% outside %.1f to %.1f%%" $utilization $least $most]
} else {
    puts [format "check: starting utilization %.1f%%" $utilization]
}

# Check that the SRAMs stand on the south edge in facing pairs
# The pins are on the west edge of an R0 macro and on the east edge of an MY
# macro. The nearest macro beside the pin edge must face it with the opposite
# orientation, or turn its back to it, across a channel of at least 14 um.
# A column with no macro on
# its pin side is an end column and faces a strip of at least 10 um to the
# core edge.
if {$design eq "brotli_engine"} {
    set facing 0
    set ends 0
    foreach inst $macros {
        set box [$inst getBBox]
        set orient [$inst getOrient]
        if {$orient ni {R0 MY}} {
            fail "[$inst getName] is $orient, not R0 or MY"
            continue
        }

        # Stand on the south edge or on another SRAM
        if {[$box yMin] - [$core yMin] > 0.1 * $dbu} {
            set below 0
            foreach other $macros {
                set other_box [$other getBBox]
                if {$other ne $inst && [$other_box yMax] <= [$box yMin]
                    && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
                    set below 1
                }
            }
            if {!$below} {
                fail "[$inst getName] stands off the south edge"
            }
        }

        # Find the neighbour on the pin side
        set partner ""
        set gap 1e9
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
                continue
            }
            if {$orient eq "R0"} {
                set distance [expr {[$box xMin] - [$other_box xMax]}]
            } else {
                set distance [expr {[$other_box xMin] - [$box xMax]}]
            }
            if {$distance >= 0 && $distance < $gap} {
                set gap $distance
                set partner $other
            }
        }
        if {$partner eq ""} {
            set strip [expr {$orient eq "R0" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
            if {[microns $strip] < $least_strip} {
                fail [format "%s (%s) faces a %.1f um strip to the core edge" [$inst getName] $orient [microns $strip]]
            } else {
                incr facing
                incr ends
            }
        } elseif {[microns $gap] < $least_channel} {
            fail [format "%s faces %s across %.1f um" [$inst getName] [$partner getName] [microns $gap]]
        } else {
            incr facing
        }
    }
    puts "check: [llength $macros] SRAMs, $facing facing a channel, [expr {$facing - $ends}] of them between columns and $ends at the row ends"
}

# Check the engines, banks and outline of the top
# Engines 1 and 3 are mirrored about the x axis and the others stand in R0.
# Each engine's four banks follow its orientation, with slots 1 and 3 turned
# to face their neighbours.
if {$design eq "brotli_encoder"} {
    set engines {}
    set banks 0
    set turned 0
    foreach inst $macros {
        set name [$inst getName]
        set orient [$inst getOrient]
        if {[regexp {^u_engine([0-9])$} $name -> engine]} {
            set wanted [expr {$engine % 2 ? "MX" : "R0"}]
            lappend engines [list $inst [[$inst getBBox] yMin]]
        } elseif {[regexp {staging\\?\[([0-9]+)\\?\]} $name -> bank]} {
            set slot [expr {$bank % 4}]
            set wanted [lindex [expr {($bank / 4) % 2 ? {MX R180 MX R180} : {R0 MY R0 MY}}] $slot]
            incr banks
        } else {
            fail "$name is neither an engine nor a staging bank"
            continue
        }
        if {$orient ne $wanted} {
            fail "$name is $orient, not $wanted"
            incr turned
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "$name reaches outside the core"
        }
    }
    if {[llength $engines] != 4 || $banks != 16} {
        fail "[llength $engines] engines and $banks banks, not 4 and 16"
    } elseif {$turned == 0} {
        puts "check: 4 engines and 16 banks in their orientations"
    }

    # Check the channels between the engines
    set previous ""
    foreach item [lsort -integer -index 1 $engines] {
        set inst [lindex $item 0]
        if {$previous ne ""} {
            set gap [microns [expr {[[$inst getBBox] yMin] - [[$previous getBBox] yMax]}]]
            if {$gap < 0 || $gap > $most_engine_channel} {
                fail [format "channel of %.2f um between %s and %s" $gap [$previous getName] [$inst getName]]
            } else {
                puts [format "check: channel of %.2f um between %s and %s" $gap [$previous getName] [$inst getName]]
            }
        }
        set previous $inst
    }

    # Check the outline ratio
    set ratio [expr {double([$die dy]) / [$die dx]}]
    if {abs($ratio / $outline_ratio - 1.0) > $ratio_tolerance} {
        fail [format "outline ratio %.4f, not %.2f within %.0f%%" $ratio $outline_ratio [expr {100 * $ratio_tolerance}]]
    } else {
        puts [format "check: outline %.2f x %.2f um, ratio %.4f" [microns [$die dx]] [microns [$die dy]] $ratio]
    }
}

# Check the keep-outs around the macros
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set spread [expr {int($halo * $dbu) - 1}]
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || [[$other getMaster] getType] eq "CORE_WELLTAP"} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMax] > [$box xMin] - $spread && [$other_box xMin] < [$box xMax] + $spread
            && [$other_box yMax] > [$box yMin] - $spread && [$other_box yMin] < [$box yMax] + $spread} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$other getName] lies inside the halo of [$inst getName]"
            }
        }
    }
}
if {$intruders == 0} {
    puts "check: halos of $halo um around [llength $macros] macros clear"
} elseif {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells inside halos"
}

# Check the pin sides
proc side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    set actual [side $bterm]
    if {$wanted eq "" || $actual ne $wanted} {
        incr misplaced
        if {$misplaced <= 5} {
            fail "pin $name on the $actual edge, wanted [expr {$wanted eq {} ? {none} : $wanted}]"
        }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getRoutingLevel]
            if {$layer > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
                fail "pin $name on [[$box getTechLayer] getName]"
            }
        }
    }
}
if {$misplaced == 0} {
    puts "check: every pin on its edge"
}

# Check that the west and east pins share one layer and its tracks
# Engines 1 and 3 stand mirrored about the x axis in the top. Pins of one
# layer, all on its tracks, land on the top's tracks in both orientations,
# while M4 and M6 pitches cannot both fit the mirrored height.
if {$design eq "brotli_engine"} {
    set side_layers [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [side $bterm] ni {west east}} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict lappend side_layers [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    if {[dict size $side_layers] != 1} {
        fail "west and east pins on [dict size $side_layers] layers: [dict keys $side_layers]"
    } else {
        dict for {layer_name positions} $side_layers {
            set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
            set tracks [dict create]
            foreach y [$grid getGridY] {
                dict set tracks $y 1
            }
            set off_track 0
            foreach y $positions {
                if {![dict exists $tracks $y]} {
                    incr off_track
                }
            }
            if {$off_track} {
                fail "$off_track west and east pins off the $layer_name tracks"
            } else {
                puts "check: [llength $positions] west and east pins on $layer_name tracks"
            }
        }
    }
}

# Check the routing layers of the flow and of any wires
set limit [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set setting ""
foreach script [glob $::env(FLOW_DIR)/*.tcl] {
    set file [open $script]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*set_routing_layers\s.*-signal\s+(\S+)-(\S+)} $line -> low high]} {
            set setting $high
        }
    }
    close $file
}
if {$setting eq ""} {
    fail "no set_routing_layers -signal in the flow"
} elseif {[[[ord::get_db_tech] findLayer $setting] getRoutingLevel] > $limit} {
    fail "the flow routes signals up to $setting"
} else {
    puts "check: signals routed up to $setting"
}
set file [open $::env(DEF)]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
set high_layers [lmap layer [[ord::get_db_tech] getLayers] {
    expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit ? [$layer getName] : [continue]}
}]
if {$start >= 0} {
    foreach layer $high_layers {
        if {[regexp "\\s(ROUTED|NEW)\\s+$layer\\s" [string range $text $start $end]]} {
            fail "signal wires on $layer"
        }
    }
}

# Trace the scan chains through SI, across buffers and inverters
proc next_scan_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found [list flop $iterm]
        } elseif {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found [list buffer [$output getNet]]
                }
            }
        }
    }
    return $found
}

proc follow_chain {net visited_name} {
    upvar $visited_name visited
    set flops {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set next_flop ""
        foreach item [next_scan_pins $net] {
            lassign $item kind value
            if {$kind eq "flop"} {
                set next_flop [$value getInst]
            } else {
                lappend pending $value
            }
        }
        if {$next_flop ne ""} {
            if {[info exists visited([$next_flop getName])]} {
                break
            }
            set visited([$next_flop getName]) 1
            lappend flops $next_flop
            set pending [list [[$next_flop findITerm QN] getNet]]
        }
    }
    return $flops
}

source $::env(COMMON_DIR)/scan.tcl
array set visited {}
set roots [dict create]
set chains 0
set last_chain [expr {$first_chain + $chain_count - 1}]
for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "no net on scan_in\[$chain\]"
        continue
    }
    set flops [follow_chain [$port getNet] visited]
    if {[llength $flops] == 0 || [llength $flops] > $chain_limit} {
        fail "chain $chain has [llength $flops] flops"
    } else {
        incr chains
    }
    set chain_clocks [lsort -unique [lmap flop $flops {clock_root [[$flop findITerm CLK] getNet] roots}]]
    if {[llength $chain_clocks] > 1} {
        fail "chain $chain mixes the clocks $chain_clocks"
    }
    foreach flop $flops {
        foreach pattern $scan_skip {
            if {[string match $pattern [$flop getName]]} {
                fail "chain $chain runs through [$flop getName]"
            }
        }
    }
}
# Check that the engines' chains pass to their pins, across port buffers
if {$design eq "brotli_encoder"} {
    set passed 0
    for {set chain 0} {$chain < $passed_chains} {incr chain} {
        foreach bus {scan_in scan_out} {
            set port [$block findBTerm "$bus\[$chain\]"]
            set engine_pin "$bus\[[expr {$chain % 16}]\]"
            set reached 0
            set pending [expr {$port eq "NULL" ? {} : [list [$port getNet]]}]
            set seen {}
            while {[llength $pending]} {
                set net [lindex $pending 0]
                set pending [lrange $pending 1 end]
                if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                    continue
                }
                dict set seen [$net getName] 1
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isBlock]} {
                        if {[[$iterm getMTerm] getName] eq $engine_pin
                            && [string match u_engine[expr {$chain / 16}] [$inst getName]]} {
                            set reached 1
                        }
                    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                        foreach other [$inst getITerms] {
                            if {[$other isInputSignal] || [$other isOutputSignal]} {
                                lappend pending [$other getNet]
                            }
                        }
                    }
                }
            }
            if {$reached} {
                incr passed
            } else {
                fail "$bus\[$chain\] reaches no engine scan pin"
            }
        }
    }
    puts "check: $passed engine scan ports on engine pins"
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {![info exists visited([$inst getName])]} {
            fail "[$inst getName] is in no chain"
        }
    } elseif {[string match DFFHQN* $master]} {
        set skipped 0
        foreach pattern $scan_skip {
            if {[string match $pattern [$inst getName]]} {
                set skipped 1
            }
        }
        if {!$skipped} {
            incr plain_flops
        }
    }
}
if {$plain_flops > 0} {
    fail "$plain_flops flops were not swapped for scan flops"
}
puts "check: $chains chains of at most $chain_limit over $scan_flops scan flops"

if {$failures > 0} {
    puts "check: $failures failures"
    exit 1
}
puts "check: floorplan and scan targets met"
