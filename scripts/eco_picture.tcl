read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# CHANGED AREA
# The box around the ECO's cells (new cells, spares taken and the registers whose inputs moved, each a
# name or pattern of PICTURE_CELLS), with a margin, is drawn with those cells in the first highlight
# colour, the new nets in the second and the old nets whose pins changed in the third.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set xs {}
set ys {}
set matched {}
foreach inst [$block getInsts] {
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    foreach pattern $::env(PICTURE_CELLS) {
        if {$pattern eq $name || [string match $pattern $name]} {
            lassign [$inst getLocation] x y
            lappend xs [expr {$x / double($units)}]
            lappend ys [expr {$y / double($units)}]
            lappend matched [$inst getName]
            break
        }
    }
}
if {![llength $xs]} {
    error "eco-picture: no cell matches $::env(PICTURE_CELLS)"
}
puts "eco-picture: [llength $matched] cells"
set margin 5.0
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]

foreach name $matched {
    select -type Inst -name $name -highlight 0
}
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
