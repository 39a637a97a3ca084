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
# These are the literal-code SRAMs and the strip east of the last SRAM column.
set dense {}
set row_end $core_left
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set row_end [expr {max($row_end, double([$box xMax]) / $dbu)}]
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp $::env(LITERAL_CODE_PATH) [$inst getName]]} {
        lappend dense [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
}
lappend dense [list $row_end $core_right]

# Add the straps between the common ones
foreach stretch $dense {
    lassign $stretch from to
    set first [expr {ceil(($from - $core_left - 0.3 - $strap_pitch / 2) / $strap_pitch)}]
    set offset [expr {0.3 + $strap_pitch / 2 + $first * $strap_pitch}]
    set count [expr {int(floor(($to - $core_left - $offset) / $strap_pitch)) + 1}]
    if {$count < 1} {
        continue
    }
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
        -offset $offset -number_of_straps $count
    puts [format "power grid: %d added M5 straps from x = %.1f um" $count [expr {$core_left + $offset}]]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the SRAM supply pins on M4 from the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS)/2_power_grid.odb
puts "power grid: wrote $::env(RESULTS)/2_power_grid.odb"
