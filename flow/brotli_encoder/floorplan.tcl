# Top floorplan

source $::env(FLOW_DIR)/setup.tcl
source $::env(COMMON_DIR)/scan.tcl

set block [ord::get_db_block]
set engine_master [[ord::get_db] findMaster brotli_engine]
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set engine_width [ord::dbu_to_microns [$engine_master getWidth]]
set engine_height [ord::dbu_to_microns [$engine_master getHeight]]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
puts "floorplan: engine $engine_width x $engine_height um, bank $bank_width x $bank_height um"

# Strips and channels
set south_strip 20.0
set west_strip 22.0
set east_strip_least 105.0
set channel 10.0
set north_margin 2.0
set core_margin 1.08
set row_height 0.27
set site_width 0.054

# Derive the outline
# The height stacks the south strip, four engines and three channels, with a
# small margin above the north engine. The width follows from the 1.3:1
# ratio, and the east strip takes what is left beside the engines.
set height [expr {$south_strip + 4 * $engine_height + 3 * $channel + $north_margin}]
set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
set width [expr {ceil($height / 1.3 / $site_width - 1e-6) * $site_width}]
set east_strip [expr {$width - $west_strip - $engine_width}]
puts [format "floorplan: outline %.3f x %.3f um (%.3f:1), east strip %.2f um" $width $height [expr {$height / $width}] $east_strip]
if {$east_strip < $east_strip_least} {
    error "floorplan: the east strip of $east_strip um cannot hold four banks and the stitcher"
}

# Make the die, rows and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $::env(TRACKS)

# Signals route on M2 to M7
# M1 holds the cell pins and rails, and M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# Order the engines so that their clk pins face across the outer channels
# Engines 1 and 3 are mirrored about the x axis. With the clk pin on the
# south edge of an unmirrored engine, a mirrored engine must stand south of
# its unmirrored partner.
set clk_box [[$engine_master findMTerm clk] getBBox]
set clk_on_south [expr {[$clk_box yMax] < [$engine_master getHeight] / 2}]
if {$clk_on_south} {
    set engine_rows {3 2 1 0}
} else {
    set engine_rows {0 1 2 3}
}

# Find the middle of the staging write pins on the engine
set stage_low 1e9
set stage_high -1e9
foreach mterm [$engine_master getMTerms] {
    if {[string match stage_wdata* [$mterm getName]]} {
        set box [$mterm getBBox]
        set stage_low [expr {min($stage_low, [$box yMin])}]
        set stage_high [expr {max($stage_high, [$box yMax])}]
    }
}
set stage_middle [ord::dbu_to_microns [expr {($stage_low + $stage_high) / 2}]]

# Place the engines from south to north
# Engines are placed exactly on the M4 and M5 track grid: x on a multiple of
# 0.432 um (sites and M5 tracks), y of an unmirrored engine on a multiple of
# 0.192 um (M4 and M6 tracks). A mirrored engine can keep only one of M4 and
# M6 on track, because the two pitches do not divide its height alike, so
# its y keeps the M4 pins on track (its top edge 0.024 um off the M4 grid)
# and its M6 pins are counted.
set engine_x [expr {round($west_strip / 0.432) * 0.432}]
set engine_bottom {}
set off_track 0
foreach engine $engine_rows row {0 1 2 3} {
    set y [expr {$south_strip + $row * ($engine_height + $channel)}]
    if {$engine % 2} {
        set orientation MX
        set y [expr {round(($y + $engine_height - 0.024) / 0.048) * 0.048 + 0.024 - $engine_height}]
        foreach mterm [$engine_master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName] eq "M6"} {
                incr off_track
            }
        }
    } else {
        set orientation R0
        set y [expr {round($y / 0.192) * 0.192}]
    }
    place_macro -macro_name u_engine$engine -location [list $engine_x $y] -orientation $orientation -exact
    dict set engine_bottom $engine $y
    puts [format "floorplan: u_engine%d in row %d at (%.3f, %.3f), %s" $engine $row $engine_x $y $orientation]
}
if {$off_track} {
    puts "floorplan: WARNING $off_track M6 pins of the mirrored engines are off their tracks"
}

# Place each engine's four staging banks beside its east edge
# Bank 0 faces the engine's staging pins across the first channel, banks 1
# and 2 face each other across the second, and bank 3 faces the stitcher.
# Banks of a mirrored engine are mirrored too, so that their bit order
# follows the engine's pins. Each bank is centred on the engine's staging
# pins, as far as the engine's height allows.
set engine_channel 8.0
set bank_channel 10.0
set east_edge [expr {$engine_x + $engine_width}]
set slot_x [list \
    [expr {$east_edge + $engine_channel}] \
    [expr {$east_edge + $engine_channel + $bank_width}] \
    [expr {$east_edge + $engine_channel + 2 * $bank_width + $bank_channel}] \
    [expr {$east_edge + $engine_channel + 3 * $bank_width + $bank_channel}]]
set stitcher_x [expr {[lindex $slot_x 3] + $bank_width}]
puts [format "floorplan: stitcher and egress strip %.2f um wide" [expr {$width - $core_margin - $stitcher_x}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    if {![regexp {staging\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "floorplan: [$inst getName] is no staging bank"
    }
    set engine [expr {$bank / 4}]
    set slot [expr {$bank % 4}]
    set mirrored [expr {$engine % 2}]
    if {$mirrored} {
        set middle [expr {$engine_height - $stage_middle}]
        set orientation [lindex {MX R180 MX R180} $slot]
    } else {
        set middle $stage_middle
        set orientation [lindex {R0 MY R0 MY} $slot]
    }
    set bottom [dict get $engine_bottom $engine]
    set y [expr {$bottom + $middle - $bank_height / 2}]
    set y [expr {min(max($y, $bottom), $bottom + $engine_height - $bank_height)}]
    set y [expr {round($y / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list [lindex $slot_x $slot] $y] -orientation $orientation
}

# Check that the clk pins of each engine pair face across their channel
foreach {south north} $engine_rows {
    set centres {}
    foreach engine [list $south $north] {
        set box [[[$block findInst u_engine$engine] findITerm clk] getBBox]
        lappend centres [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set distance [expr {[lindex $centres 1] - [lindex $centres 0]}]
    puts [format "floorplan: clk pins of u_engine%d and u_engine%d %.2f um apart" $south $north $distance]
    if {$distance < 0 || $distance > $channel + 1.0} {
        error "floorplan: the clk pins of u_engine$south and u_engine$north do not face each other"
    }
}

# Swap in the scan flops
# The swap replaces each flop by a new instance, which would drop it from
# its port band, so it comes before the bands are drawn.
swap_scan_flops scan_en $::env(SCAN_SKIP)

# Find the top's registers on an engine pin
# An engine port leaves only about 250 ps outside the engine, so the register
# at the other end must stand beside the pin. The search follows up to two
# gates (buffers, inverters, reset gating) from the pin.
proc port_registers {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return {}
    }
    set found {}
    foreach other [$net getITerms] {
        if {$other eq $iterm} {
            continue
        }
        if {[$iterm isOutputSignal] && ![$other isInputSignal]} {
            continue
        }
        if {[$iterm isInputSignal] && ![$other isOutputSignal]} {
            continue
        }
        set inst [$other getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master isSequential]} {
            lappend found $inst
        } elseif {$depth > 0} {
            set direction [expr {[$iterm isOutputSignal] ? "isOutputSignal" : "isInputSignal"}]
            foreach next [$inst getITerms] {
                if {[$next $direction]} {
                    lappend found {*}[port_registers $next [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

# Keep each engine's port registers beside its pins
# Registers on the west pins go into a narrow band along the engine's west
# edge, those on the east pins into a band along its east edge. A register
# that serves more than one engine stays free. The placer keeps other cells
# out of the bands, so they are only as wide as the registers need.
set band_width 5.0
set owner {}
foreach engine {0 1 2 3} {
    set inst [$block findInst u_engine$engine]
    set engine_middle [expr {[ord::dbu_to_microns [lindex [$inst getLocation] 0]] + $engine_width / 2}]
    foreach iterm [$inst getITerms] {
        set x [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
        set side [expr {$x < $engine_middle ? "west" : "east"}]
        foreach register [lsort -unique [port_registers $iterm 2]] {
            set name [$register getName]
            if {[dict exists $owner $name] && [lindex [dict get $owner $name] 0] != $engine} {
                dict set owner $name [list shared]
            } elseif {![dict exists $owner $name]} {
                dict set owner $name [list $engine $side]
            }
        }
    }
}
set region_count {}
foreach engine {0 1 2 3} {
    set bottom [dict get $engine_bottom $engine]
    set top [expr {$bottom + $engine_height}]
    set boxes [dict create \
        west [list [expr {$engine_x - $band_width}] $bottom $engine_x $top] \
        east [list $east_edge $bottom [expr {$east_edge + $band_width}] $top]]
    dict for {side box} $boxes {
        set region [odb::dbRegion_create $block u_engine${engine}_$side]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
        dict set regions $engine $side $region
    }
}
dict for {name entry} $owner {
    if {[lindex $entry 0] eq "shared"} {
        dict incr region_count shared
        continue
    }
    lassign $entry engine side
    [dict get $regions $engine $side] addInst [$block findInst $name]
    dict incr region_count "u_engine$engine $side"
}
dict for {key count} $region_count {
    puts "floorplan: $count port registers $key"
}

# Cut the rows and place the taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 \
    -halo_width_y 1.08

# Pin the clock and reset of the core on the middle channel
# The clk trunk runs east along the middle channel, so the pin sits on that
# channel's centre line, a few um from the exact middle of the west edge.
set lower_top [expr {[dict get $engine_bottom [lindex $engine_rows 1]] + $engine_height}]
set upper_bottom [dict get $engine_bottom [lindex $engine_rows 2]]
set middle_channel [expr {($lower_top + $upper_bottom) / 2}]
place_pin -pin_name clk -layer M4 -location [list 0 $middle_channel] -force_to_die_boundary
place_pin -pin_name rst_n -layer M4 -location [list 0 [expr {$middle_channel - 2.0}]] -force_to_die_boundary
puts "floorplan: clk and rst_n at y $middle_channel um on the west edge"

# Pin the AXI4-Lite clock and reset in the middle of the south edge
set south_middle [expr {$width / 2}]
place_pin -pin_name axil_clk -layer M5 -location [list $south_middle 0] -force_to_die_boundary
place_pin -pin_name axil_rst_n -layer M5 -location [list [expr {$south_middle + 2.0}] 0] -force_to_die_boundary

# Give each interface its edge
# Ingress and egress take the middle of their edges, where the distributor
# and the stitcher reach every engine row alike. Test pins take the west
# half of the south edge, below the engines' test pins, and AXI4-Lite the
# east half, below the register file.
set ingress_ports [get_ports {s_axis_*}]
set egress_ports [get_ports {m_axis_*}]
set axil_ports [get_ports {s_axil_* axil_irq}]
set test_ports [get_ports {test_mode scan_en scan_in* scan_out* mbist_*}]
set_io_pin_constraint -pin_names $ingress_ports -region [format "left:%.1f-%.1f" [expr {$middle_channel - 140}] [expr {$middle_channel + 140}]]
set_io_pin_constraint -pin_names $egress_ports -region [format "right:%.1f-%.1f" [expr {$height / 2 - 160}] [expr {$height / 2 + 160}]]
set_io_pin_constraint -pin_names $test_ports -region [format "bottom:%.1f-%.1f" $west_strip [expr {$south_middle - 10}]]
set_io_pin_constraint -pin_names $axil_ports -region [format "bottom:%.1f-%.1f" [expr {$south_middle + 10}] [expr {$width - 10}]]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 4 -min_distance_in_tracks

write_db $::env(RESULTS)/1_floorplan.odb
puts "floorplan: wrote $::env(RESULTS)/1_floorplan.odb"
