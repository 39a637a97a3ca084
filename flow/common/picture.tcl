# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# Draw cells and macros without the grid and the routing
set image [file normalize $::env(IMAGE)]
save_image -width $::env(WIDTH) -display_option {Layers/* false} -display_option {Blockages/* false} $image
if {![file exists $image]} {
    puts "picture: no image written"
    exit 1
}
puts "picture: wrote $image"
