read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# MACRO CHANNELS
# As in the spare check: the gap of at most 30 um between two macros side by side, with no third
# macro in it, where every signal pin of both macros lies on the edge that faces the gap.
proc pins_face {inst side} {
    set box [$inst getBBox]
    set edge [expr {$side eq "east" ? [$box xMax] : [$box xMin]}]
    set found 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {$side eq "east" ? [$pin xMax] : [$pin xMin]}]
        if {abs($x - $edge) > 1} {
            return 0
        }
        set found 1
    }
    return $found
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set channel_width [expr {30.0 * $units}]
set channels {}
foreach west $macros {
    set a [$west getBBox]
    foreach east $macros {
        set b [$east getBBox]
        set gap [expr {[$b xMin] - [$a xMax]}]
        set y0 [expr {max([$a yMin], [$b yMin])}]
        set y1 [expr {min([$a yMax], [$b yMax])}]
        if {$west eq $east || $gap <= 0 || $gap > $channel_width || $y1 <= $y0} {
            continue
        }
        set x0 [$a xMax]
        set x1 [$b xMin]
        set blocked 0
        foreach other $macros {
            set c [$other getBBox]
            if {$other ne $west && $other ne $east && [$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
                set blocked 1
            }
        }
        if {!$blocked && [pins_face $west east] && [pins_face $east west]} {
            lappend channels [list $x0 $y0 $x1 $y1]
        }
    }
}

# The channels are drawn as regions, which exist only in this session.
set index 0
foreach channel $channels {
    set region [odb::dbRegion_create $block channel_[incr index]]
    odb::dbBox_create $region {*}$channel
}

# SPARE SETS
# General sets in the first highlight colour, register-width sets in the second.
set names [lmap inst [$block getInsts] {$inst getName}]
set general [llength [lsearch -all -glob $names spare_general*]]
set wide [llength [lsearch -all -glob $names spare_wide*]]
if {!$general && !$wide} {
    error "spare-map: no spare cell in $::env(PICTURE_DEF)"
}
if {$general} {
    select -type Inst -name spare_general* -highlight 0
}
if {$wide} {
    select -type Inst -name spare_wide* -highlight 1
}

# The whole die, with only the macros, the channels and the spare cells drawn.
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($units)}}]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width $::env(PICTURE_WIDTH) -area $area $::env(PICTURE_PNG)
puts "spare-map: $general general and $wide register-width spare cells, [llength $channels] channels"
