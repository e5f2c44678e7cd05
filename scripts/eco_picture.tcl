read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# CHANGED AREA
# The box around the ECO's new cells, with a margin, is drawn with the new cells in the first highlight
# colour, their own nets in the second and the old nets whose pins changed in the third.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match $::env(PICTURE_CELLS) [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend xs [expr {$x / double($units)}]
        lappend ys [expr {$y / double($units)}]
    }
}
if {![llength $xs]} {
    error "eco-picture: no cell matches $::env(PICTURE_CELLS)"
}
set margin 5.0
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]

select -type Inst -name $::env(PICTURE_CELLS) -highlight 0
foreach name [split [string trim [read [open $::env(PICTURE_NETS)]]] "\n"] {
    select -type Net -name $name -highlight [expr {[string match $::env(PICTURE_NEW_NETS) $name] ? 1 : 2}]
}
save_image -width $::env(PICTURE_WIDTH) -area $area \
    -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Clock} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Misc/Instances/Names} false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(PICTURE_PNG)
puts [format "eco-picture: %.1f %.1f to %.1f %.1f um" {*}$area]
