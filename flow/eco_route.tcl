set scratch $::env(ECO_SCRATCH)
file mkdir $scratch
set_thread_count $::env(THREADS)

# LIBRARIES AND DESIGN
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]

# NETS TO ROUTE
set stream [open $::env(ECO_NETS)]
set lines [split [read $stream] \n]
close $stream
set names {}
foreach line $lines {
    if {[string trim $line] ne ""} {
        lappend names [string trim $line]
    }
}
set names [lsort -unique $names]

# Old nets that only gain pins, each with its new pins.
set branches {}
if {[info exists ::env(ECO_BRANCH)] && $::env(ECO_BRANCH) ne ""} {
    set stream [open $::env(ECO_BRANCH)]
    foreach line [split [string trim [read $stream]] \n] {
        if {[llength $line] > 1} {
            dict set branches [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $stream
}

set routed_nets {}
set dropped 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: net $name of $::env(ECO_NETS) is not in the design"
    }
    if {[$net isSpecial]} {
        error "eco_route: net $name is a special net"
    }
    if {[dict exists $branches $name]} {
        if {[$net getWire] eq "NULL"} {
            error "eco_route: net $name is to get a branch but has no wiring"
        }
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
    }
    dict set routed_nets $net 1
}
puts "eco_route: [dict size $routed_nets] nets to route, $dropped of them had wiring, which is dropped"

# SHAPES
# As {layer x1 y1 x2 y2} or {via x y}
proc wire_shapes {wire} {
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    set shapes {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list $via {*}[$shape getViaXY]]
        } else {
            set box [$shape getBox]
            lappend shapes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    rename $iterator ""
    rename $shape ""
    return $shapes
}

proc special_shapes {net} {
    set shapes {}
    foreach special_wire [$net getSWires] {
        foreach box [$special_wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend shapes [list $via {*}[$box getViaXY]]
            } else {
                lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# LAYERS
# The flow's layers, as flow/config.mk sets them, where the caller does not export them. The changed
# nets stay below the clock trunks' layers.
foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 CLOCK_TRUNK_LAYERS M6-M7} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
set top_layer $::env(MAX_ROUTING_LAYER)
if {[info exists ::env(ECO_MAX_ROUTING_LAYER)]} {
    set top_layer $::env(ECO_MAX_ROUTING_LAYER)
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]

# TRUNK SPACING
# The router keeps a non-default rule's spacing only around the nets that it routes, not around special
# wiring. Each held trunk shape under the rule (tapers are not) on a layer that the changed nets may use
# gets a blockage, grown by what the rule adds to the layer's spacing, for the time of the routing.
set blockages {}
set trunk_nets 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL" || [dict exists $routed_nets $net]} {
        continue
    }
    incr trunk_nets
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        set tapered [expr {[$path cget -rule] eq "NULL"}]
        while {[$paths getNextShape $path_shape]} {
            if {$tapered} {
                continue
            }
            set shape [$path_shape cget -shape]
            set boxes {}
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [$via getBoxes] {
                    lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
            } else {
                set box [$shape getBox]
                lappend boxes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            foreach box $boxes {
                lassign $box layer x1 y1 x2 y2
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule eq "NULL" || [$layer getRoutingLevel] > $top_level} {
                    continue
                }
                set grow [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
                if {$grow > 0} {
                    lappend blockages [odb::dbObstruction_create $block $layer \
                        [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
                }
            }
        }
    }
}
puts "eco_route: $trunk_nets held nets under a non-default rule, kept clear by [llength $blockages] blockages"

# BRANCHES
# A net that only gains pins keeps its wiring and gets a branch from its new pins to the old pin nearest
# them. For the time of the routing the new pins and that old pin move to a net of their own, which
# also takes the old wiring as its special wiring, so that the branch may end on it. The branch is added
# to the old net's wiring afterwards.
set branch_nets {}
set junction_spares {}
foreach {name new_pins} $branches {
    set net [$block findNet $name]
    set new_iterms {}
    set xs {}
    set ys {}
    foreach entry $new_pins {
        set slash [string last / $entry]
        set inst [$block findInst [string range $entry 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} [string range $entry 0 [expr {$slash - 1}]]]]
        }
        if {$inst eq "NULL"} {
            error "eco_route: no instance for the new pin $entry of $name"
        }
        set iterm [$inst findITerm [string range $entry [expr {$slash + 1}] end]]
        if {[$iterm getNet] ne $net} {
            error "eco_route: $entry is not on $name"
        }
        lappend new_iterms $iterm
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set old_pins {}
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $new_iterms $iterm] >= 0} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend old_pins [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $iterm]
    }
    if {![llength $old_pins]} {
        error "eco_route: net $name has no old pin"
    }
    set old_pins [lsort -real -index 0 $old_pins]
    lassign [lindex $old_pins 0] nearest junction
    dict set junction_spares $net [lrange $old_pins 1 end]
    set branch [odb::dbNet_create $block eco_branch_[dict size $branch_nets]]
    foreach iterm [concat $new_iterms [list $junction]] {
        $iterm connect $branch
    }
    set wire [$net getWire]
    set special_wire [odb::dbSWire_create $branch ROUTED]
    foreach shape [wire_shapes $wire] {
        odb::dbSBox_create $special_wire {*}$shape NONE
    }
    $wire detach
    $net setSpecial
    dict set branch_nets $net [list $branch $wire $new_iterms $junction]
    dict set routed_nets $branch 1
    dict unset routed_nets $net
    puts [format "eco_route: %s gets a branch from %d new pins to %s/%s, %.1f um from their centre" $name \
        [llength $new_iterms] [[$junction getInst] getName] [[$junction getMTerm] getName] [expr {$nearest / 1000.0}]]
}
set route_names {}
dict for {net flag} $routed_nets {
    lappend route_names [$net getName]
}

# HELD NETS
# Every other wired net becomes special, with its shapes as special boxes, because the router moves
# regular wires whatever their type. Each regular wire is detached, to be attached again after routing,
# and its shapes are kept, since a detached wire can't be read.
set held {}
set held_shapes 0
set unwired {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed_nets $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unwired [$net getName]
        }
        continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    set shapes [wire_shapes $wire]
    foreach shape $shapes {
        odb::dbSBox_create $special_wire {*}$shape NONE
        incr held_shapes
    }
    $wire detach
    $net setSpecial
    dict set held $net [list $wire $shapes]
}
if {[llength $unwired]} {
    error "eco_route: [llength $unwired] nets outside the list have no wiring, such as [lrange $unwired 0 4]"
}
puts "eco_route: [dict size $held] nets held as special wiring, $held_shapes shapes"

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock $::env(CLOCK_TRUNK_LAYERS)
set cell_count [llength [$block getInsts]]
set_nets_to_route $route_names

# A junction pin can be shut in by held metal, and then the router finds no access point on it. That
# branch ends at its net's next nearest old pin instead, and the routing starts again, up to three times.
set junction_moves 0
while 1 {
    global_route -congestion_report_file $scratch/congestion.rpt
    if {![catch {tee -variable route_output "detailed_route -output_drc $scratch/drc.rpt -verbose 1"} message]} {
        break
    }
    if {$junction_moves >= 3 || ![regexp {No access point for (\S+)/(\S+) } $route_output -> shut_inst shut_pin]} {
        error $message
    }
    set moved 0
    dict for {net kept} $branch_nets {
        lassign $kept branch wire new_iterms junction
        if {[[$junction getInst] getName] ne $shut_inst || [[$junction getMTerm] getName] ne $shut_pin} {
            continue
        }
        set spares [dict get $junction_spares $net]
        if {![llength $spares]} {
            error "eco_route: $shut_inst/$shut_pin has no access point and [$net getName] has no other old pin"
        }
        $junction connect $net
        lassign [lindex $spares 0] nearest next
        $next connect $branch
        dict set junction_spares $net [lrange $spares 1 end]
        dict set branch_nets $net [list $branch $wire $new_iterms $next]
        puts [format "eco_route: %s/%s has no access point, so the branch of %s ends at %s/%s, %.1f um from its new pins' centre" \
            $shut_inst $shut_pin [$net getName] [[$next getInst] getName] [[$next getMTerm] getName] [expr {$nearest / 1000.0}]]
        set moved 1
    }
    if {!$moved} {
        error $message
    }
    incr junction_moves
}

# The router's count includes each trunk shape against its own blockage, so only its markers on a
# routed net count here. While a branch routes, its old net's wiring belongs to the branch and the other
# old pins to the old net, so the checker marks shorts and small areas where that wiring meets those pins.
# A marker whose nets are only a branch and its own old net is counted apart: the two are one net again
# after the join, and the whole layout is checked once more after it.
set all_violations [detailed_route_num_drvs]
set violations $all_violations
set joined_markers 0
set branch_of {}
dict for {net kept} $branch_nets {
    dict set branch_of [lindex $kept 0] $net
}
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
    set violations 0
    foreach marker [$category getAllMarkers] {
        set on_routed 0
        set nets {}
        foreach source [$marker getSources] {
            if {[dict exists $routed_nets $source]} {
                set on_routed 1
            }
            lappend nets $source
        }
        if {!$on_routed} {
            continue
        }
        set within_branch 0
        foreach source $nets {
            if {[dict exists $branch_of $source]} {
                set within_branch 1
                foreach other $nets {
                    if {$other ne $source && $other ne [dict get $branch_of $source]} {
                        set within_branch 0
                    }
                }
            }
        }
        if {$within_branch} {
            incr joined_markers
        } else {
            incr violations
        }
    }
}
puts "eco_route: $violations router violations on the routed nets, $all_violations with the blockages"
puts "eco_route: $joined_markers markers between a branch and its own old net, which the join makes one net"

# HELD NETS BACK
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

# Each branch joins its old net's wiring, and the pins go back.
set branch_length 0
dict for {net kept} $branch_nets {
    lassign $kept branch wire new_iterms junction
    foreach special_wire [$branch getSWires] {
        odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    $wire attach $net
    set branch_wire [$branch getWire]
    if {$branch_wire eq "NULL"} {
        error "eco_route: the branch of [$net getName] was not routed"
    }
    set branch_length [expr {$branch_length + [$branch_wire getLength]}]
    $wire append $branch_wire
    foreach iterm [concat $new_iterms [list $junction]] {
        $iterm connect $net
    }
    odb::dbNet_destroy $branch
    dict unset routed_nets $branch
    dict set routed_nets $net 1
}
if {[dict size $branch_nets]} {
    puts [format "eco_route: %d branches added to old wiring, %.1f um" [dict size $branch_nets] \
        [expr {double($branch_length) / [$block getDbUnitsPerMicron]}]]
}
set moved {}
dict for {net kept} $held {
    lassign $kept wire shapes
    if {[special_shapes $net] ne $shapes} {
        lappend moved [$net getName]
    }
    foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    $wire attach $net
}
puts "eco_route: [llength $moved] held nets changed during routing"

# CHECKS
set added_cells [expr {[llength [$block getInsts]] - $cell_count}]
drt::check_drc -output_file $scratch/drc_check.rpt -marker_name eco_check
set markers [[$block findMarkerCategory eco_check] getMarkerCount]
set routed [design_is_routed -verbose]
set units [$block getDbUnitsPerMicron]
set wired 0
set length 0
dict for {net flag} $routed_nets {
    if {[$net getWire] ne "NULL"} {
        incr wired
        set length [expr {$length + [[$net getWire] getLength]}]
    }
}
puts [format "eco_route: %d of %d nets routed, %.1f um of wire" $wired [dict size $routed_nets] \
    [expr {double($length) / $units}]]
puts "eco_route: $markers rule violations on the whole layout, every pin reached: [expr {$routed ? "yes" : "no"}]"
write_def $scratch/scratch.def

# The DEF is written first, so that a failed route can be looked at.
if {$violations || $markers || !$routed || [llength $moved] || $added_cells} {
    error "eco_route: routing failed ($violations router violations, $markers rule violations,\
        [expr {$routed ? "no" : "some"}] pins unreached, [llength $moved] held nets changed, $added_cells cells added)"
}
