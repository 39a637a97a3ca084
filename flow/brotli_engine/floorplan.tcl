# Engine floorplan

source $::env(FLOW_DIR)/setup.tcl
source $::env(COMMON_DIR)/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the SRAMs by master and instance path
# Each query returns the instances in the order of the number in their path,
# which is the lane or table index.
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
            regexp {([0-9]+)[^0-9]*$} [regsub {u_ram$} $name ""] -> index
            if {![info exists index]} {
                set index 0
            }
            lappend found [list $index $name $inst]
            unset index
        }
    }
    return [lmap item [lsort -integer -index 0 $found] {lindex $item 2}]
}

set literal_codes [find_macros fakeram_256x128 $::env(LITERAL_CODE_PATH)]
set command_fifo [find_macros fakeram_256x128 $::env(COMMAND_FIFO_PATH)]
set context_maps [find_macros fakeram7_64x28 {.}]
set literal_fifo [find_macros fakeram_256x64 $::env(LITERAL_FIFO_PATH)]
set insert_copy [find_macros fakeram_256x64 $::env(INSERT_COPY_PATH)]
set distance_code [find_macros fakeram7_64x256 {.}]

set lanes [llength $literal_codes]
puts "floorplan: $lanes lanes, [llength $insert_copy] insert-and-copy tables"
if {$lanes != [llength $context_maps] || [llength $command_fifo] != 1 || [llength $literal_fifo] != 1
    || [llength $insert_copy] != 3 || [llength $distance_code] != 1} {
    error "floorplan: the SRAM queries found [llength $command_fifo] command FIFO, [llength $literal_fifo] literal FIFO,\
           [llength $insert_copy] insert-and-copy, [llength $distance_code] distance and $lanes lane SRAMs"
}

# Add up the cell and SRAM areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2" $cell_area $macro_area]

# Lay out the SRAM row as columns
# Each column is a list of macros stacked from the south edge up. An
# unmirrored macro (R0) has its pins on its west edge and a mirrored one (MY)
# on its east edge. The two end columns face outwards, the command FIFO to
# the loader strip on the west and the last lane to the packer strip on the
# east, and the columns between them stand in facing pairs, MY on the west
# and R0 on the east, around four pin channels. Backs of neighbouring
# columns touch. From west to east: the FIFOs, the command unit's tables,
# then the lanes, with each lane's context map above its literal codes.
set columns {}
lappend columns [list R0 $command_fifo]
lappend columns [list MY $literal_fifo]
lappend columns [list R0 [lrange $insert_copy 0 1]]
lappend columns [list MY [list [lindex $insert_copy 2] $distance_code]]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set orient [expr {$lane % 2 == 0 ? "R0" : "MY"}]
    lappend columns [list $orient [list [lindex $literal_codes $lane] [lindex $context_maps $lane]]]
}
if {[llength $columns] % 2} {
    error "floorplan: an odd number of SRAM columns ($lanes lanes) leaves an end column without a strip"
}

# Measure the columns
set macro_gap 2.16
set column_widths {}
set column_height 0.0
foreach column $columns {
    set width 0.0
    set height [expr {-$macro_gap}]
    foreach inst [lindex $column 1] {
        set master [$inst getMaster]
        set width [expr {max($width, double([$master getWidth]) / $dbu)}]
        set height [expr {$height + $macro_gap + double([$master getHeight]) / $dbu}]
    }
    lappend column_widths $width
    set column_height [expr {max($column_height, $height)}]
}
set macro_width [tcl::mathop::+ {*}$column_widths]

# Size the core
# The core holds cells and SRAMs at the specification's 62% starting
# utilization. The height is the tallest column, its halo and the band of
# logic beside the row; the width follows from the area. What the SRAM
# columns leave of the width goes to the two end strips and the four pin
# channels, the channels taking CHANNEL_SHARE times an end strip's width,
# since each serves two columns of pins and an end strip one.
set site_width 0.054
set row_height 0.27
set utilization 0.62
set band_depth $::env(BAND_DEPTH)
set channel_share $::env(CHANNEL_SHARE)
set halo 2.16
set least_channel 14.0
set core_height [expr {$column_height + $halo + $band_depth}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set channel_count [expr {[llength $columns] / 2 - 1}]
set spare [expr {$core_width - $macro_width}]
set end_width [expr {$spare / (2 + $channel_count * $channel_share)}]
set end_width [expr {floor($end_width / $site_width) * $site_width}]
set channel_width [expr {($spare - 2 * $end_width) / $channel_count}]
set channel_width [expr {floor($channel_width / $site_width) * $site_width}]
if {$channel_width < $least_channel} {
    error [format "floorplan: pin channels of %.1f um, under %.1f um" $channel_width $least_channel]
}
set loader_width $end_width
puts [format "floorplan: core %.2f x %.2f um, %.2f%% utilization, band %.1f um" $core_width $core_height \
      [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}] \
      [expr {$core_height - $column_height - $halo}]]
puts [format "floorplan: end strips %.2f um, %d pin channels of %.2f um" $end_width $channel_count $channel_width]

# Make the die and the rows
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS)

# Place the SRAM columns
# Backs of neighbouring columns touch, so no row sliver without taps is left
# between them.
set x [expr {$margin + $loader_width}]
set channels {}
set index 0
foreach column $columns width $column_widths {
    lassign $column orient insts
    set y $margin
    foreach inst $insts {
        set master [$inst getMaster]
        set inst_width [expr {double([$master getWidth]) / $dbu}]
        set inst_x [expr {$orient eq "MY" ? $x + $width - $inst_width : $x}]
        place_macro -macro_name [$inst getName] -location [list $inst_x $y] -orientation $orient
        $inst setPlacementStatus FIRM
        set y [expr {$y + double([$master getHeight]) / $dbu + $macro_gap}]
    }
    set x [expr {$x + $width}]
    if {$index % 2 == 1 && $index < [llength $columns] - 1} {
        lappend channels [list $x [expr {$x + $channel_width}]]
        set x [expr {$x + $channel_width}]
    }
    incr index
}
puts [format "floorplan: SRAM row ends at x = %.1f um, packer strip %.1f um wide" $x \
      [expr {$margin + $core_width - $x}]]

# Block the halos around the SRAMs
# The blockages keep the pin side free for access and cover the strips
# between stacked macros, whose rows would get no taps.
foreach column $columns {
    foreach inst [lindex $column 1] {
        set box [$inst getBBox]
        set spread [expr {int($halo * $dbu)}]
        odb::dbBlockage_create $block [expr {[$box xMin] - $spread}] [$box yMin] \
            [expr {[$box xMax] + $spread}] [expr {[$box yMax] + $spread}]
    }
}

# Place the pins
# Ingress and the control and test inputs on the west edge, the staging port
# and status on the east edge, and clk on the south edge in the channel
# nearest the middle, where the top's tree reaches it between the SRAMs.
set control_top 20.0
set_io_pin_constraint -region left:${margin}-[expr {$margin + $control_top}] \
    -pin_names [get_ports {rst_n cfg_gate_open mbist_en test_mode scan_en scan_in*}]
set_io_pin_constraint -region left:[expr {$margin + $control_top}]-[expr {$margin + $core_height}] \
    -pin_names [get_ports in_*]
set_io_pin_constraint -region right:${margin}-[expr {$margin + $control_top}] \
    -pin_names [get_ports {stat_* mbist_done mbist_fail mbist_fail_map* scan_out*}]
set_io_pin_constraint -region right:[expr {$margin + $control_top}]-[expr {$margin + $core_height}] \
    -pin_names [get_ports stage_*]
set middle [expr {$die_width / 2}]
set clock_channel [lindex [lsort -real -index 0 [lmap channel $channels {
    list [expr {abs(([lindex $channel 0] + [lindex $channel 1]) / 2 - $middle)}] {*}$channel
}]] 0]
set clock_x [expr {([lindex $clock_channel 1] + [lindex $clock_channel 2]) / 2}]
set_io_pin_constraint -region bottom:[expr {$clock_x - 1}]-[expr {$clock_x + 1}] -pin_names [get_ports clk]

# Keep every west and east pin on M4
# Engines 1 and 3 stand mirrored about the x axis in the top, where M4 and
# M6 pins cannot both land on their tracks, since the two pitches do not
# divide the engine's height alike.
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
puts [format "floorplan: clk at x = %.1f um" $clock_x]

# Insert the taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 4

# Route signals on M2 to M6
set_routing_layers -signal M2-M6 -clock M4-M6

# Swap in the scan flops
swap_scan_flops scan_en $::env(SCAN_SKIP)

write_db $::env(RESULTS)/1_floorplan.odb
puts "floorplan: wrote $::env(RESULTS)/1_floorplan.odb"
