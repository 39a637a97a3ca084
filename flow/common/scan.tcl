# Scan insertion procs

# Swap every DFFHQN for the SDFH of the same drive and threshold voltage
# Both have QN only, so the function and the polarity of every register stay
# as synthesized. SE goes to the scan enable and SI is left open until the
# chains are stitched. Flops whose names match one of the skip patterns
# stay plain, as the synchronizers must.
proc swap_scan_flops {scan_enable skip_patterns} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [$block findNet $scan_enable]
    if {$enable_net eq "NULL"} {
        error "swap_scan_flops: no net $scan_enable"
    }
    set swapped 0
    set skipped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
            continue
        }
        set name [$inst getName]
        set skip 0
        foreach pattern $skip_patterns {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {$skip} {
            incr skipped
            continue
        }

        # Keep the nets of the plain flop
        set nets {}
        foreach pin {CLK D QN} {
            set iterm [$inst findITerm $pin]
            dict set nets $pin [$iterm getNet]
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]

        # Replace it by the scan flop under the same name
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
        if {$scan_master eq "NULL"} {
            error "swap_scan_flops: no SDFHx${drive}_ASAP7_75t_${flavour}"
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $scan_inst setLocation {*}$location
            $scan_inst setOrient $orient
            $scan_inst setPlacementStatus PLACED
        }
        incr swapped
    }
    puts "scan: swapped $swapped flops, left $skipped plain"
    return $swapped
}

# Find the root of a clock net
# The trace goes back through buffers, inverters and clock gates to a port,
# or stops at any other driver, whose output net is then the root. Roots
# already found are kept in the dictionary named by cache.
proc clock_root {net cache_name} {
    upvar $cache_name cache
    set name [$net getName]
    if {[dict exists $cache $name]} {
        return [dict get $cache $name]
    }
    set root $name
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set source ""
        if {[string match ICG* $master]} {
            set source [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    set source $input
                }
            }
        }
        if {$source ne "" && [$source getNet] ne "NULL"} {
            set root [clock_root [$source getNet] cache]
        }
    }
    dict set cache $name $root
    return $root
}

# Stitch the scan flops into chains by location
# Chains are numbered from first_chain and take their ports from the scan_in
# and scan_out buses at those indices. Flops are grouped by the root of their
# clock, so that no chain mixes two clock trees. Each group gets one chain,
# and each further chain goes to the group whose chains are then the longest.
# Flops whose names match one of the skip patterns are left out, so that no
# chain runs through or ends on a synchronizer. Each group is cut into as
# many horizontal bands as it has chains, each with the same count, and each
# band is walked from west to east. SI of each flop takes QN of the one
# before it, so the chains invert at every stage, which the shift test
# allows for. Chains over the limit are still stitched, so that placement
# goes on, and the floorplan check fails them.
proc stitch_scan_chains {first_chain chain_count max_length scan_in scan_out skip_patterns} {
    set block [ord::get_db_block]

    # Group the scan flops by clock root
    set groups [dict create]
    set roots [dict create]
    set skipped 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        set skip 0
        foreach pattern $skip_patterns {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {$skip} {
            incr skipped
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL"} {
            error "stitch_scan_chains: $name has no clock"
        }
        lassign [$inst getLocation] x y
        dict lappend groups [clock_root $clock_net roots] [list $inst $x $y]
    }
    if {[dict size $groups] > $chain_count} {
        error "stitch_scan_chains: [dict size $groups] clock trees need more than $chain_count chains"
    }
    puts "scan: [dict size $groups] clock trees, $skipped scan flops left out"

    # Share out the chains
    set order [lsort -integer -decreasing -index 1 [lmap {root flops} $groups {list $root [llength $flops]}]]
    set shares [dict create]
    foreach item $order {
        dict set shares [lindex $item 0] 1
    }
    for {set spare [expr {$chain_count - [dict size $groups]}]} {$spare > 0} {incr spare -1} {
        set longest ""
        set longest_length -1
        foreach item $order {
            lassign $item root count
            set length [expr {($count + [dict get $shares $root] - 1) / [dict get $shares $root]}]
            if {$length > $longest_length} {
                set longest $root
                set longest_length $length
            }
        }
        dict incr shares $longest
    }

    # Walk each band from west to east
    set chain $first_chain
    foreach item $order {
        set root [lindex $item 0]
        set flops [dict get $groups $root]
        set share [dict get $shares $root]
        set length [expr {([llength $flops] + $share - 1) / $share}]
        puts "scan: clock $root, [llength $flops] flops in $share chains of at most $length from chain $chain"
        if {$length > $max_length} {
            puts "scan: WARNING chains of $length flops exceed the limit of $max_length"
        }
        set by_height [lsort -integer -index 2 $flops]
        for {set band 0} {$band < $share} {incr band} {
            set members [lrange $by_height [expr {$band * $length}] [expr {($band + 1) * $length - 1}]]
            set members [lsort -integer -index 1 $members]
            set previous [$block findNet "${scan_in}\[$chain\]"]
            if {$previous eq "NULL"} {
                error "stitch_scan_chains: no net ${scan_in}\[$chain\]"
            }
            foreach flop $members {
                set inst [lindex $flop 0]
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
                    [$inst findITerm QN] connect $previous
                }
            }

            # Drive the chain's output port from the last flop
            set port [$block findBTerm "${scan_out}\[$chain\]"]
            if {$port eq "NULL"} {
                error "stitch_scan_chains: no port ${scan_out}\[$chain\]"
            }
            set tied [$port getNet]
            $port disconnect
            $port connect $previous
            remove_unloaded_tie $tied
            incr chain
        }
    }
    puts "scan: stitched chains $first_chain to [expr {$chain - 1}]"
}

# Remove a tie cell that lost its last load
# Synthesis may drive a tied port through buffers, so each buffer left
# without a load goes too, back to the tie cell.
proc remove_unloaded_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        return
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $inst
        } elseif {[string match BUF* $master]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            remove_unloaded_tie $input
        }
    }
}

# Write each chain's clock, length and end points, traced through the SI pins
# Scan inputs that reach no flop of this level, such as those that pass
# straight to a hardened block, are left out.
proc write_scan_chains {file} {
    set block [ord::get_db_block]
    set roots [dict create]
    set chains {}
    foreach port [$block getBTerms] {
        if {[regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> chain]} {
            lappend chains [list $chain $port]
        }
    }
    set out [open $file w]
    foreach item [lsort -integer -index 0 $chains] {
        lassign $item chain port
        set net [$port getNet]
        set length 0
        set last ""
        set clocks {}
        while {$net ne "NULL"} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next $iterm
                }
            }
            if {$next eq "NULL"} {
                break
            }
            incr length
            set inst [$next getInst]
            set last [$inst getName]
            lappend clocks [clock_root [[$inst findITerm CLK] getNet] roots]
            set net [[$inst findITerm QN] getNet]
        }
        if {$length == 0} {
            continue
        }
        set end [lmap bterm [expr {$net eq "NULL" ? {} : [$net getBTerms]}] {$bterm getName}]
        puts $out "chain $chain clocks [lsort -unique $clocks] flops $length last $last out $end"
    }
    close $out
}

# Buffer the scan enable by location
# Buffers and inverters that an earlier repair put on the net are removed
# first, and their loads, all of the port's polarity, joined to the port.
# The loads are then split at the median of their wider extent until each
# group has at most leaf_fanout, and each group gets a buffer at its centre.
# The buffers are grouped the same way, level by level, by trunk_fanout,
# which is smaller, since their wires are longer, until the port drives no
# more than that, through one buffer beside it. The buffers are left for
# the next legalization.
proc buffer_scan_enable {port_name leaf_fanout trunk_fanout buffer_name} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $buffer_name]
    if {$buffer_master eq "NULL"} {
        error "buffer_scan_enable: no cell $buffer_name"
    }
    set port [$block findBTerm $port_name]
    if {$port eq "NULL"} {
        error "buffer_scan_enable: no port $port_name"
    }
    set root [$port getNet]

    # Remove the old tree
    set pending [list [list $root 0]]
    set leaves {}
    set old_cells {}
    set old_nets {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV)} $master]} {
                if {$inverted} {
                    error "buffer_scan_enable: [$inst getName] takes $port_name inverted"
                }
                lappend leaves $iterm
                continue
            }
            lappend old_cells $inst
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend old_nets [$output getNet]
                lappend pending [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
            }
        }
    }
    foreach iterm $leaves {
        $iterm disconnect
        $iterm connect $root
    }
    foreach inst $old_cells {
        odb::dbInst_destroy $inst
    }
    foreach net $old_nets {
        odb::dbNet_destroy $net
    }
    puts "scan: $port_name lost [llength $old_cells] old buffers and inverters"

    # Collect the loads with their locations
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            set box [$inst getBBox]
            lappend loads [list $iterm [$box xCenter] [$box yCenter]]
        }
    }
    set total [llength $loads]

    # Add one level of buffers at a time
    set level 0
    set buffers 0
    set fanout $leaf_fanout
    while {[llength $loads] > $fanout} {
        set inputs {}
        set index 0
        foreach group [split_by_location $loads $fanout] {
            set name "${port_name}_tree_${level}_${index}"
            set net [odb::dbNet_create $block $name]
            set inst [odb::dbInst_create $block $buffer_master "${name}_buffer"]
            set x 0
            set y 0
            foreach load $group {
                lassign $load iterm load_x load_y
                $iterm disconnect
                $iterm connect $net
                incr x $load_x
                incr y $load_y
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            [$inst findITerm Y] connect $net
            set input [$inst findITerm A]
            $input connect $root
            lappend inputs [list $input $x $y]
            incr index
        }
        puts "scan: $port_name level $level has $index buffers"
        incr buffers $index
        set loads $inputs
        set fanout $trunk_fanout
        incr level
    }

    # Drive the tree from a buffer at the port
    set box [$port getBBox]
    set name "${port_name}_tree_root"
    set net [odb::dbNet_create $block $name]
    set inst [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
    }
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $root
    incr buffers
    global_connect
    puts "scan: $port_name reaches $total pins through $buffers buffers in $level levels"
}

# Split located items into groups of at most max_size
# Items are lists of an object, x and y. Each split halves a group at the
# median of its wider extent.
proc split_by_location {items max_size} {
    if {[llength $items] <= $max_size} {
        return [list $items]
    }
    set xs [lsort -integer [lmap item $items {lindex $item 1}]]
    set ys [lsort -integer [lmap item $items {lindex $item 2}]]
    set axis 1
    if {[lindex $ys end] - [lindex $ys 0] > [lindex $xs end] - [lindex $xs 0]} {
        set axis 2
    }
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $max_size] \
        [split_by_location [lrange $sorted $half end] $max_size]]
}
