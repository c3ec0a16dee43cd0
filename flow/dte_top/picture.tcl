# Top layout picture

source [file dirname [file normalize [info script]]]/settings.tcl

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)

# Draw the die without the power grid
save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}] -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
puts "Picture written to $::env(PICTURE)"
