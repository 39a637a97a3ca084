# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set image [file normalize $::env(IMAGE)]
set work [file rootname $image]

# Frame the die with room for the pin marks
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set border [expr {0.04 * max($die_width, $die_height)}]
set x0 [expr {double([$die xMin]) / $dbu - $border}]
set y0 [expr {double([$die yMin]) / $dbu - $border}]
set x1 [expr {double([$die xMax]) / $dbu + $border}]
set y1 [expr {double([$die yMax]) / $dbu + $border}]
set area [list $x0 $y0 $x1 $y1]
set width $::env(WIDTH)
set scale [expr {$width / ($x1 - $x0)}]
set height [expr {int(round(($y1 - $y0) * $scale))}]

# Draw the placed cells at a fine resolution
# The viewer leaves out every cell under a few pixels, so the cells are drawn
# at 0.05 um a pixel and scaled down afterwards.
puts "picture: drawing the cells"
save_image -area $area -resolution 0.05 -display_option {Nets/* false} -display_option {Blockages/* false} \
    -display_option {Layers/* false} -display_option {Layers/M1 true} ${work}_cells.png

# Draw the macros with their names at the final width
puts "picture: drawing the macros"
save_image -area $area -width $width -display_option {Nets/* false} -display_option {Blockages/* false} \
    -display_option {Layers/* false} -display_option {{Misc/Instances/Names} true} ${work}_macros.png

# Mark each bus's pins outside its edge
# Each bus gets a bar over the span of its pins, in alternating colours along
# an edge, so that the pin sides and their order show at this size.
set spans [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } else {
        set edge north
    }
    set position [expr {$edge in {west east} ? [$box yCenter] : [$box xCenter]}]
    set key [list $edge [regsub {\[.*$} [$bterm getName] ""]]
    if {[dict exists $spans $key]} {
        lassign [dict get $spans $key] low high count
        dict set spans $key [list [expr {min($low, $position)}] [expr {max($high, $position)}] [incr count]]
    } else {
        dict set spans $key [list $position $position 1]
    }
}
set draw {}
set colours {#ff6060 #60c0ff}
set edge_counts [dict create west 0 east 0 south 0 north 0]
foreach item [lsort -real -index 1 [lmap {key span} $spans {list $key [lindex $span 0]}]] {
    set key [lindex $item 0]
    lassign $key edge bus
    lassign [dict get $spans $key] low high count
    set colour [lindex $colours [expr {[dict get $edge_counts $edge] % 2}]]
    dict incr edge_counts $edge
    set low [expr {double($low) / $dbu}]
    set high [expr {double($high) / $dbu}]
    set bar [expr {0.5 * $border}]
    switch $edge {
        west  { set box [list [expr {[$die xMin] / double($dbu) - $bar}] $low [expr {[$die xMin] / double($dbu)}] $high] }
        east  { set box [list [expr {[$die xMax] / double($dbu)}] $low [expr {[$die xMax] / double($dbu) + $bar}] $high] }
        south { set box [list $low [expr {[$die yMin] / double($dbu) - $bar}] $high [expr {[$die yMin] / double($dbu)}]] }
        north { set box [list $low [expr {[$die yMax] / double($dbu)}] $high [expr {[$die yMax] / double($dbu) + $bar}]] }
    }
    lassign $box left bottom right top
    set pixels [format "%d,%d %d,%d" \
        [expr {int(($left - $x0) * $scale)}] [expr {int(($y1 - $top) * $scale)}] \
        [expr {int(ceil(($right - $x0) * $scale))}] [expr {int(ceil(($y1 - $bottom) * $scale))}]]
    lappend draw -fill $colour -draw "rectangle $pixels"
}

# Join the layers into one small image
puts "picture: joining the layers"
exec magick ${work}_cells.png -resize ${width}x${height}! ( ${work}_macros.png -resize ${width}x${height}! ) \
    -compose lighten -composite {*}$draw -colors 64 $image 2>@ stderr
file delete ${work}_cells.png ${work}_macros.png
if {![file exists $image]} {
    puts "picture: no image written"
    exit 1
}
puts "picture: wrote $image, [file size $image] bytes"
