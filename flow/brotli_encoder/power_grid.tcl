# Top power grid

read_db $::env(INPUT_DB)

# Join every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M9 is the bump layer, so its straps become the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and lower straps in the strips
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps
# Over the west strip and the engines each net has a strap every 5.4 um, so
# that the engines' M6 pins are landed every 5.4 um. Each context-map SRAM
# draws about 6 mA from 15 um of pin, and with landings 10.8 um apart the
# drop along those pins alone took the engine past its limit. The dense set
# ends on a whole 10.8 um period, so the east strip keeps its strap every
# 10.8 um, which is enough for the top's own cells.
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set engine_right $core_left
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "brotli_engine"} {
        set engine_right [expr {max($engine_right, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
    }
}
set dense_count [expr {2 * int(floor(($engine_right - $core_left - 2.0) / 10.8))}]
set east_offset [expr {2.0 + $dense_count * 5.4}]
set east_count [expr {int(floor(($core_right - $core_left - $east_offset - 5.944) / 10.8)) + 1}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0 \
    -number_of_straps $dense_count
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset $east_offset \
    -number_of_straps $east_count
puts [format "power grid: %d M7 strap pairs at 5.4 um up to x = %.2f um, %d at 10.8 um east of it" \
    $dense_count [expr {$core_left + $east_offset}] $east_count]

# Add a VSS strap at the east edge
# The last pair ends on VDD about 8 um inside the core's east edge, so the
# egress register and its port buffers there reached VSS 13 um away, and the
# top's virus window, a stitch at full rate, dropped VSS by 2.05% at that
# edge. One more strap, 5.4 um after the last, carries on the alternation.
set edge_offset [expr {$east_offset + $east_count * 10.8}]
if {$edge_offset + 0.272 < $core_right - $core_left} {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset $edge_offset \
        -number_of_straps 1 -nets VSS
    puts [format "power grid: VSS strap at the east edge, x = %.2f um" [expr {$core_left + $edge_offset}]]
}

# M8 and M9 mesh
# The 2 um straps alternate VDD and VSS every 3.75 um, so each net has a
# strap every 7.5 um and about half of each layer carries supply. A 16 um
# bump pad then covers at least two straps of its own net.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.75 -pitch 7.5 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.75 -pitch 7.5 -offset 1.0

# Vias of the core grid
# The cut pitches keep the V6, V7 and V8 arrays inside the deck's spacing,
# which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Land the M7 straps on the engines' M6 supply pins
define_pdn_grid -name engines -macro -cells brotli_engine -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the banks' M4 supply pins to the M5 straps above them
define_pdn_grid -name banks -macro -cells fakeram_256x128 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M5}

# Build and check the grid
pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "power grid: built and checked"

write_db $::env(RESULTS)/2_power_grid.odb
puts "power grid: wrote $::env(RESULTS)/2_power_grid.odb"
