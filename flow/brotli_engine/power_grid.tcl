# Engine power grid

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

# Connect the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the rails and the straps
# M5 straps at 5.4 um everywhere, with a second set between them over the
# literal-code SRAMs and the packer strip, where the current peaks. The M6
# straps become the engine's supply pins, which the top's M7 straps land on.
set strap_pitch 5.4
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# Find the dense stretches
# These are the literal-code SRAMs and the strip east of the last SRAM column,
# at twice the common density, and the context-map SRAMs at four times. Each
# context-map SRAM draws as much as a literal-code SRAM from a sixth of the
# area, through M4 pins that only the M5 straps above reach.
set dense {}
set denser {}
set row_end $core_left
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set stretch [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    set row_end [expr {max($row_end, [lindex $stretch 1])}]
    if {[$master getName] eq "fakeram_256x128" && [regexp $::env(LITERAL_CODE_PATH) [$inst getName]]} {
        lappend dense $stretch
    }
    if {[$master getName] eq "fakeram7_64x28"} {
        lappend denser $stretch
    }
}
lappend dense [list $row_end $core_right]

# Add straps between the common ones
# Each set starts half its own pitch after a common strap, so that the sets
# interleave without touching.
set straps {}
for {set x [expr {$core_left + 0.3}]} {$x < $core_right} {set x [expr {$x + $strap_pitch}]} {
    lappend straps $x
}
foreach {stretches pitch} [list $dense [expr {$strap_pitch / 2}] $denser [expr {$strap_pitch / 4}]] {
    foreach stretch $stretches {
        lassign $stretch from to
        set first [expr {ceil(($from - $core_left - 0.3 - $pitch) / (2 * $pitch))}]
        set offset [expr {0.3 + $pitch + $first * 2 * $pitch}]
        set count [expr {int(floor(($to - $core_left - $offset) / (2 * $pitch))) + 1}]
        if {$count < 1} {
            continue
        }
        add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {2 * $pitch}] \
            -offset $offset -number_of_straps $count
        for {set i 0} {$i < $count} {incr i} {
            lappend straps [expr {$core_left + $offset + $i * 2 * $pitch}]
        }
        puts [format "power grid: %d added M5 straps from x = %.1f um" $count [expr {$core_left + $offset}]]
    }
}

# Feed the row ends beside the SRAMs
# A row that stops at an SRAM's halo can lie up to a strap pitch from its
# nearest rail via, and the 18 nm rails drop several millivolts over that
# length under a clock buffer. Each such row end without a strap within
# 1.2 um gets a strap pair of its own just inside it. A pair that straddles
# the row end reaches the rails of only one net, so the new pair goes on its
# inner side.
set row_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_left [expr {double([$box xMin]) / $dbu}]
    set row_right [expr {double([$box xMax]) / $dbu}]
    if {$row_left > $core_left + 1.0} {
        lappend row_ends [list [format %.3f $row_left] 1]
    }
    if {$row_right < $core_right - 1.0} {
        lappend row_ends [list [format %.3f $row_right] -1]
    }
}
set added 0
foreach row_end [lsort -unique $row_ends] {
    lassign $row_end edge side
    set pair [expr {$side > 0 ? $edge + 0.1 : $edge - 0.412}]
    set served 0
    foreach x $straps {
        if {$side > 0 ? ($x >= $edge && $x < $edge + 1.2) : ($x + 0.312 <= $edge && $x + 0.312 > $edge - 1.2)} {
            set served 1
        } elseif {abs($x - $pair) < 0.52} {
            set pair [expr {$side > 0 ? $x + 0.52 : $x - 0.52}]
        }
    }
    if {$served} {
        continue
    }
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
        -offset [expr {$pair - $core_left}] -number_of_straps 1
    lappend straps $pair
    puts [format "power grid: row end %.3f, straps at %.3f" $edge $pair]
    incr added
}
puts "power grid: $added M5 strap pairs at row ends"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the SRAM supply pins on M4 from the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Add M5 straps over the context-map SRAMs
# Each of these macros draws about 6 mA through M4 pins 96 nm wide, and the
# drop along those pins to the nearest strap and down the straps from the M6
# pins was over half of the engine's drop. A new strap pair goes halfway
# between each two pairs over the macro, and spans only the macro and its
# halo. This is done on the database because the grid generator cannot bound
# a core strap in y, and a macro grid of its own cuts the core straps at the
# halo and never reaches the M6 pins above the macro.
set half_pair [expr {round((0.12 + 0.072) / 2 * $dbu)}]
set halo [expr {round(2.16 * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]
set added 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x28"} {
        continue
    }
    set box [$inst getBBox]
    set left [$box xMin]
    set right [$box xMax]
    set bottom [expr {[$box yMin] - $halo}]
    set top [expr {[$box yMax] + $halo}]

    # Collect the straps and their vias over the macro
    set straps [dict create VDD {} VSS {}]
    set vias [dict create]
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
                set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
                if {$x < $left || $x > $right || [$wire yMin] > $top || [$wire yMax] < $bottom} {
                    continue
                }
                if {[$wire isVia]} {
                    set via [$wire getBlockVia]
                    if {$via ne "NULL" && [[$via getBottomLayer] getName] in {M4 M5} && $y >= $bottom && $y <= $top} {
                        dict lappend vias $name,$x [list $via $y]
                    }
                } elseif {[[$wire getTechLayer] getName] eq "M5"} {
                    dict lappend straps $name $x
                }
            }
        }
    }

    # Draw a pair between each two pairs
    # Each new strap takes the vias of the strap of its net to the west.
    set pairs [lsort -integer -unique [lmap x [dict get $straps VDD] {expr {$x - $half_pair}}]]
    for {set i 1} {$i < [llength $pairs]} {incr i} {
        set west [lindex $pairs [expr {$i - 1}]]
        set centre [expr {($west + [lindex $pairs $i]) / 2}]
        foreach name {VDD VSS} side {1 -1} {
            set x [expr {$centre + $side * $half_pair}]
            set neighbour [expr {$west + $side * $half_pair}]
            if {![dict exists $vias $name,$neighbour]} {
                continue
            }
            set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
            set ys {}
            foreach entry [dict get $vias $name,$neighbour] {
                lassign $entry via y
                odb::dbSBox_create $swire $via $x $y STRIPE
                lappend ys $y
            }
            odb::dbSBox_create $swire $m5 [expr {$x - round(0.06 * $dbu)}] [expr {[tcl::mathfunc::min {*}$ys] - round(0.2 * $dbu)}] \
                [expr {$x + round(0.06 * $dbu)}] [expr {[tcl::mathfunc::max {*}$ys] + round(0.2 * $dbu)}] STRIPE
            incr added
        }
    }
}
puts "power grid: $added M5 straps added over the context-map SRAMs"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS)/2_power_grid.odb
puts "power grid: wrote $::env(RESULTS)/2_power_grid.odb"
