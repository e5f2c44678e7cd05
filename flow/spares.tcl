set layout $::env(LAYOUT_DIR)
set stage $layout/spares
file mkdir $stage
set_thread_count $::env(THREADS)

# DESIGN
read_db $::env(PLACE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# PLAN
# The sets' sites are chosen from the placed layout: free sites outside the macros, their keep-out and
# the macro channels, nearest each set's target.
set plan $stage/plan.txt
exec python3 -B scripts/spare_plan.py --def $::env(PLACE_DEF) --lef {*}$::env(TECH_LEF) {*}$::env(CELL_LEFS) \
    --reach $::env(SPARE_REACH) --margin $::env(SPARE_MARGIN) --out $plan > $stage/plan.log
puts [exec grep -E {sets,|farthest} $stage/plan.log]

# CELLS AND TIES
# Every gate input is held by its own set's tie cells, and the outputs stay open. The cells are firm, so
# that no later legalization moves them, and dont_touch, so that no repair sizes, buffers or removes
# them or their tie nets.
set stream [open $plan]
set entries [split [string trim [read $stream]] "\n"]
close $stream
set orientations {N R0 FS MX S R180 FN MY}
set spare_cells {}
foreach entry $entries {
    lassign $entry command kind number role master tie x y orient
    set name spare_$kind${number}_$role
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient [dict get $orientations $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend spare_cells [list $inst $kind$number $tie]
}
foreach entry $spare_cells {
    lassign $entry inst set tie
    if {$tie ne "-"} {
        continue
    }
    set net [odb::dbNet_create $block spare_${set}_[expr {[string match *TIELO* [[$inst getMaster] getName]] ? "low" : "high"}]]
    [$inst findITerm [expr {[string match *TIELO* [[$inst getMaster] getName]] ? "L" : "H"}]] connect $net
}
set inputs 0
foreach entry $spare_cells {
    lassign $entry inst set tie
    if {$tie eq "-"} {
        continue
    }
    set net [$block findNet spare_${set}_$tie]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
            incr inputs
        }
    }
}
global_connect
foreach entry $spare_cells {
    [lindex $entry 0] setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# PIN ACCESS
# Input pins lie on M1 and are reached from M2. A spare can't move once the base is made, so the M2
# tracks over its input pins are kept from other nets while the layout is first routed: one blockage
# each side of the track that the tie reaches the pin on, as wide as the pin. The two middle tracks of a row cross every input pin of
# these cells in either row orientation, and the upper one is left to the tie.
set m2 [[$db getTech] findLayer M2]
set wire_half [expr {[$m2 getWidth] / 2}]
set tracks [lsort -integer -unique [[$block findTrackGrid $m2] getGridY]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_offset [lindex [lsort -integer -unique [lmap track [lrange $tracks 0 20] { expr {$track % $row_height} }]] end-2]
set blockages 0
foreach entry $spare_cells {
    lassign $entry inst set tie
    if {$tie eq "-"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        set pin_low [$box yMin]
        set pin_high [$box yMax]
        set below {}
        set above {}
        set reached 0
        foreach track $tracks {
            if {$track - $wire_half < $pin_low || $track + $wire_half > $pin_high} {
                continue
            }
            set offset [expr {$track % $row_height}]
            if {$offset < $tie_offset} {
                lappend below $track
            } elseif {$offset > $tie_offset} {
                lappend above $track
            } else {
                set reached 1
            }
        }
        if {!$reached} {
            error "spares: the tie track misses [$inst getName]/[[$iterm getMTerm] getName]"
        }
        foreach group [list $below $above] {
            if {![llength $group]} {
                continue
            }
            odb::dbObstruction_create $block $m2 [$box xMin] [expr {[lindex $group 0] - $wire_half}] [$box xMax] \
                [expr {[lindex $group end] + $wire_half}]
            incr blockages
        }
    }
}

# RESULTS
check_placement -verbose
write_db $stage/spares.odb
write_def $stage/spares.def
set area 0.0
foreach entry $spare_cells {
    set master [[lindex $entry 0] getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "spares: %d cells, %.1f um2, %d tied inputs, %d M2 blockages over input pins, tie track %d nm into the row" \
    [llength $spare_cells] $area $inputs $blockages $tie_offset]
