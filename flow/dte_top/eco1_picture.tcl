# ECO 1 region picture

source [file dirname [file normalize [info script]]]/settings.tcl

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)

# Frame the cells that the ECO copied in, with a margin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match eco1_cell* [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
if {[llength $xs] == 0} {
    error "no ECO cells in $::env(DEF)"
}
set margin [expr {10 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
puts "ECO region: $area um, [expr {[llength $xs] / 2}] copied cells"

# Highlight the copied cells and draw the region without the power grid
select -type Inst -name eco1_cell* -highlight 0
save_image -area $area -resolution 0.05 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $::env(PICTURE)
puts "Picture written to $::env(PICTURE)"
