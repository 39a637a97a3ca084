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

# Stitch the scan flops into chains by location
# The flops are cut into as many horizontal bands as there are chains, each
# with the same count, and each band is walked from west to east, so that
# chain i runs from scan_in[i] on the west edge to scan_out[i] on the east
# edge. SI of each flop takes QN of the one before it, so the chains invert
# at every stage, which the shift test allows for. Chains over the limit are
# still stitched, so that placement goes on, and the floorplan check fails
# them.
proc stitch_scan_chains {chain_count max_length scan_in scan_out} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flop_count [llength $flops]
    set length [expr {($flop_count + $chain_count - 1) / $chain_count}]
    puts "scan: $flop_count flops in $chain_count chains of at most $length"
    if {$length > $max_length} {
        puts "scan: WARNING chains of $length flops exceed the limit of $max_length"
    }

    # Walk each band from west to east
    set by_height [lsort -integer -index 2 $flops]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set band [lrange $by_height [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set band [lsort -integer -index 1 $band]
        set previous [$block findNet "${scan_in}\[$chain\]"]
        if {$previous eq "NULL"} {
            error "stitch_scan_chains: no net ${scan_in}\[$chain\]"
        }
        foreach flop $band {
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
        set tied [$port getNet]
        $port disconnect
        $port connect $previous
        remove_unloaded_tie $tied
    }
    puts "scan: stitched $chain_count chains"
}

# Remove a tie cell that lost its last load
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
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

# Write each chain's length and end points, traced through the SI pins
proc write_scan_chains {file} {
    set block [ord::get_db_block]
    set out [open $file w]
    foreach port [$block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> chain]} {
            continue
        }
        set net [$port getNet]
        set length 0
        set last ""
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
            set last [[$next getInst] getName]
            set net [[[$next getInst] findITerm QN] getNet]
        }
        set end [lmap bterm [expr {$net eq "NULL" ? {} : [$net getBTerms]}] {$bterm getName}]
        puts $out "chain $chain flops $length last $last out $end"
    }
    close $out
}
