# Engine feed points at the top's landings

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set nets {VDD VSS}

# Find the engine copies
set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "brotli_engine"} {
        lappend engines $inst
    }
}
if {[llength $engines] == 0} {
    error "landings: no brotli_engine instance in $::env(INPUT_DB)"
}
set master [[lindex $engines 0] getMaster]
set engine_height [$master getHeight]

# Collect the engine's M6 supply pins in its own coordinates
set pins [dict create]
foreach name $nets {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        error "landings: the engine has no $name pin"
    }
    dict set pins $name {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] eq "M6"} {
                dict lappend pins $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    puts "landings: [llength [dict get $pins $name]] M6 pin shapes on $name"
}

# Collect the top's M7 straps and M6 to M7 vias of each net
set straps [dict create]
set vias [dict create]
foreach name $nets {
    dict set straps $name {}
    dict set vias $name {}
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "landings: $::env(INPUT_DB) has no $name net"
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
                    dict lappend vias $name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                }
            } elseif {[[$wire getTechLayer] getName] eq "M7"} {
                dict lappend straps $name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    puts "landings: [llength [dict get $straps $name]] M7 straps and [llength [dict get $vias $name]] M6 to M7 vias on $name"
}

# Sort the via centres under their straps
set strap_vias [dict create]
foreach name $nets {
    foreach strap [dict get $straps $name] {
        lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
        set centres {}
        foreach via [dict get $vias $name] {
            lassign $via via_x0 via_y0 via_x1 via_y1
            set via_x [expr {($via_x0 + $via_x1) / 2}]
            set via_y [expr {($via_y0 + $via_y1) / 2}]
            if {$via_x >= $strap_x0 && $via_x <= $strap_x1 && $via_y >= $strap_y0 && $via_y <= $strap_y1} {
                lappend centres [list $via_x $via_y]
            }
        }
        dict set strap_vias $name $strap $centres
    }
}

# Find the landings of each engine copy
# A landing is a crossing of a top M7 strap with an engine M6 pin that holds
# at least one via. Its centre is taken back into the engine's coordinates,
# which for the copies mirrored about the x axis flips y within the outline.
set landings [dict create]
foreach inst $engines {
    set instance [$inst getName]
    set orient [$inst getOrient]
    lassign [$inst getLocation] origin_x origin_y
    if {$orient ni {R0 MX}} {
        error "landings: $instance has orientation $orient, not R0 or MX"
    }
    foreach name $nets {
        set points {}
        set bare 0
        foreach pin [dict get $pins $name] {
            lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
            set x0 [expr {$origin_x + $pin_x0}]
            set x1 [expr {$origin_x + $pin_x1}]
            if {$orient eq "R0"} {
                set y0 [expr {$origin_y + $pin_y0}]
                set y1 [expr {$origin_y + $pin_y1}]
            } else {
                set y0 [expr {$origin_y + $engine_height - $pin_y1}]
                set y1 [expr {$origin_y + $engine_height - $pin_y0}]
            }
            foreach strap [dict get $straps $name] {
                lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
                set left [expr {max($x0, $strap_x0)}]
                set right [expr {min($x1, $strap_x1)}]
                set bottom [expr {max($y0, $strap_y0)}]
                set top [expr {min($y1, $strap_y1)}]
                if {$left >= $right || $bottom >= $top} {
                    continue
                }
                set cuts 0
                foreach centre [dict get $strap_vias $name $strap] {
                    lassign $centre via_x via_y
                    if {$via_x >= $left && $via_x <= $right && $via_y >= $bottom && $via_y <= $top} {
                        incr cuts
                    }
                }
                if {$cuts == 0} {
                    incr bare
                    continue
                }
                set x [expr {($left + $right) / 2 - $origin_x}]
                set y [expr {($bottom + $top) / 2 - $origin_y}]
                if {$orient eq "MX"} {
                    set y [expr {$engine_height - $y}]
                }
                lappend points [list $x $y]
            }
        }
        set points [lsort -unique $points]
        dict set landings $instance $name $points
        puts "landings: $instance ($orient) $name has [llength $points] landings, $bare crossings without a via"
        if {[llength $points] == 0} {
            error "landings: $instance has no landing on $name"
        }
    }
}

# Choose the feed of the engine
# Every copy is fed alike in sign-off. Where the copies differ, the copy
# with the fewest landings on a net stands for all, since it is the worst.
set sources [dict create]
foreach name $nets {
    set reference [dict get $landings [[lindex $engines 0] getName] $name]
    set fewest [[lindex $engines 0] getName]
    set same 1
    foreach inst [lrange $engines 1 end] {
        set points [dict get $landings [$inst getName] $name]
        if {$points ne $reference} {
            set same 0
        }
        if {[llength $points] < [llength [dict get $landings $fewest $name]]} {
            set fewest [$inst getName]
        }
    }
    if {$same} {
        puts "landings: every copy has the same $name landings"
    } else {
        puts "landings: the copies differ on $name, so $fewest stands for all"
    }
    dict set sources $name [dict get $landings $fewest $name]
}

# Measure the spacing of the landings along each pin
foreach name $nets {
    set ends [dict create]
    foreach pin [dict get $pins $name] {
        lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
        dict set ends [expr {($pin_y0 + $pin_y1) / 2}] [list $pin_x0 $pin_x1]
    }
    set rows [dict create]
    foreach point [dict get $sources $name] {
        lassign $point x y
        dict lappend rows $y $x
    }
    set widest 0
    set overhang 0
    dict for {y columns} $rows {
        set columns [lsort -integer $columns]
        for {set i 1} {$i < [llength $columns]} {incr i} {
            set gap [expr {[lindex $columns $i] - [lindex $columns [expr {$i - 1}]]}]
            set widest [expr {max($widest, $gap)}]
        }
        if {[dict exists $ends $y]} {
            lassign [dict get $ends $y] pin_x0 pin_x1
            set overhang [expr {max($overhang, [lindex $columns 0] - $pin_x0, $pin_x1 - [lindex $columns end])}]
        }
    }
    puts [format "landings: %s has %d of %d pins landed, at most %.2f um apart and %.2f um from a pin end" \
        $name [dict size $rows] [llength [dict get $pins $name]] \
        [ord::dbu_to_microns $widest] [ord::dbu_to_microns $overhang]]
}

# Write the sources as a TOML fragment
set out [open $::env(OUTPUT) w]
puts $out "# Feed points of the engine where the top's M7 straps land on its M6 supply pins"
puts $out "# Generated by flow/brotli_encoder/engine_landings.tcl from the top's power grid."
puts $out "\[power\]"
foreach name $nets {
    set entries {}
    foreach point [lsort -index 1 -integer [lsort -index 0 -integer [dict get $sources $name]]] {
        lassign $point x y
        lappend entries [format {["M6", %.3f, %.3f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    puts $out "sources.$name = \["
    puts $out "  [join $entries ",\n  "],"
    puts $out "\]"
    puts "landings: [llength $entries] feed points on $name"
}
close $out
puts "landings: wrote $::env(OUTPUT)"
