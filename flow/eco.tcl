set stage $::env(ECO_DIR)
file mkdir $stage
set_thread_count $::env(THREADS)
source flow/stage.tcl

# LIBRARIES AND DESIGN
read_libraries
read_db $::env(ECO_BASE_DB)
keep_logic
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# FILL
# The routed layout has filler in every free site, so none of the new cells could be placed. It goes
# back after routing. A change of the metal layers alone keeps it, as every other base cell.
set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY) eq "1"}]
if {!$metal_only} {
    remove_fillers
}
set fill_removed [expr {$start_cells - [llength [$block getInsts]]}]
puts "eco: $fill_removed filler cells removed"

# NETLIST EDITS
# Names come from the netlist, where the DEF's escaped brackets are plain.
proc eco_find {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "eco: no [string tolower $kind] $name"
}

proc eco_disconnect {instance pin} {
    [[eco_find Inst $instance] findITerm $pin] disconnect
}

proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master} {
    set library_master [[ord::get_db] findMaster $master]
    if {$library_master eq "NULL"} {
        error "eco: no master $master"
    }
    lappend ::eco_cells [odb::dbInst_create [ord::get_db_block] $library_master $name]
}

proc eco_connect {instance pin net} {
    [[eco_find Inst $instance] findITerm $pin] connect [eco_find Net $net]
}

# A spare that the patch takes is freed from dont_touch, so that its pins can be edited, and its inputs
# leave the tie nets.
proc eco_take {name} {
    set inst [eco_find Inst $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net isDoNotTouch]} {
                $net setDoNotTouch 0
            }
            $iterm disconnect
        }
    }
    lappend ::eco_taken $inst
    puts "eco: spare $name taken, dont_touch cleared"
}

set eco_cells {}
set eco_taken {}
source $::env(ECO_EDITS)
global_connect
puts "eco: [llength $eco_cells] cells added, [llength $eco_taken] spares taken"

if {[llength $eco_cells]} {
    # PLACEMENT
    # Each new cell starts at the median of the cells that drive its inputs and, counted three times, the
    # cells that its output drives, so that it sits near the register it feeds. Cells are taken from the
    # registers backwards, so that a cell whose loads are new cells follows them.
    proc median {values} {
        set sorted [lsort -real $values]
        lindex $sorted [expr {[llength $sorted] / 2}]
    }

    set eco_names {}
    foreach cell $eco_cells {
        lappend eco_names [$cell getName]
    }

    set waiting [lreverse $eco_cells]
    while {[llength $waiting]} {
        set next {}
        foreach cell $waiting {
            set xs {}
            set ys {}
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set output [$iterm isOutputSignal]
                foreach other [$net getITerms] {
                    set inst [$other getInst]
                    if {$inst eq $cell || ![$inst isPlaced] || [$other isOutputSignal] == $output} {
                        continue
                    }
                    lassign [$inst getLocation] x y
                    foreach copy [expr {$output ? {1 2 3} : {1}}] {
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {[llength $xs]} {
                $cell setLocation [median $xs] [median $ys]
                $cell setPlacementStatus PLACED
            } else {
                lappend next $cell
            }
        }
        if {[llength $next] == [llength $waiting]} {
            error "eco: [llength $next] new cells connect to no placed cell"
        }
        set waiting $next
    }

    # DRIVE STRENGTH
    # A new cell whose output net spans more than ECO_LONG_NET um from its target takes the x2 version of its
    # function, which keeps the net's slew under the limit without adding a cell.
    set upsized 0
    set units [$block getDbUnitsPerMicron]
    foreach cell $eco_cells {
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
        set master [[$cell getMaster] getName]
        set stronger [[ord::get_db] findMaster [regsub {x1_ASAP7} $master {x2_ASAP7}]]
        if {$span > $::env(ECO_LONG_NET) && $stronger ne "NULL" && [$stronger getName] ne $master} {
            $cell swapMaster $stronger
            incr upsized
            puts [format "eco: %s from %s to %s for a net of %.1f um" [$cell getName] $master [$stronger getName] $span]
        }
    }
    puts "eco: $upsized new cells take a stronger drive"

    # The medians lie among the register block's cells, under M2 wires that the routed layout keeps. A cell
    # placed there without regard to them left the router with spacing faults between its own input nets,
    # so each one moves to the nearby free sites where the fewest M2 tracks over it are taken, with free
    # sites kept on either side.
    write_def $stage/targets.def
    set site_command [list python3 -B scripts/eco_sites.py --def $stage/targets.def \
        --lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) --prefix $::env(ECO) --nets $::env(ECO_NETS) \
        --padding $::env(ECO_CELL_PADDING) --out $stage/sites.tcl]
    puts [exec {*}$site_command 2>@1]

    proc eco_site {name x y orient} {
        set cell [eco_find Inst $name]
        $cell setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    source $stage/sites.tcl
    set_placement_padding -instances [get_cells $eco_names] -left $::env(ECO_CELL_PADDING) -right $::env(ECO_CELL_PADDING)


    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_names [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set moved 0.0
    foreach cell $eco_cells {
        lassign [$cell getLocation] x y
        puts [format "eco: placed %s %s at %.3f %.3f um" [$cell getName] [[$cell getMaster] getName] \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
}

# WIRES OF THE CHANGED NETS
# Every net whose pins changed loses its wiring and is routed again, but for an old net that only gains
# pins, which keeps its wires and gets a branch, and in a change of the metal layers alone an old net
# that loses a pin, which keeps its wires to be cut at that pin. Every other net keeps its wires.
set changed_nets [split [string trim [read [open $::env(ECO_NETS)]]] "\n"]
set branched {}
if {[info exists ::env(ECO_BRANCH)] && $::env(ECO_BRANCH) ne ""} {
    foreach line [split [string trim [read [open $::env(ECO_BRANCH)]]] "\n"] {
        lappend branched [lindex $line 0]
    }
}
set cut {}
if {[info exists ::env(ECO_CUT)] && $::env(ECO_CUT) ne ""} {
    set stream [open $::env(ECO_CUT)]
    foreach line [split [string trim [read $stream]] "\n"] {
        if {[llength $line]} {
            dict set cut [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $stream
}

# Pin shapes of each net to be cut, its lost pins and the pins that it keeps, in database units, for
# the cut that follows on the DEF.
proc pin_shapes {stream kind net_name label iterm} {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set rect [$box getBox]
            $transform apply $rect
            puts $stream "$kind $net_name $label [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
        }
    }
}
set stream [open $stage/cut_pins.txt w]
dict for {name lost} $cut {
    set net [eco_find Net $name]
    foreach entry $lost {
        set slash [string last / $entry]
        set iterm [[eco_find Inst [string range $entry 0 [expr {$slash - 1}]]] findITerm [string range $entry [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq $net} {
            error "eco: the lost pin $entry of $name is missing or still on it"
        }
        pin_shapes $stream lost $name $entry $iterm
    }
    foreach iterm [$net getITerms] {
        pin_shapes $stream kept $name [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $stream "kept $name PIN/[$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}
close $stream

set unwired 0
foreach name $changed_nets {
    if {[lsearch -exact $branched $name] >= 0 || [dict exists $cut $name]} {
        continue
    }
    set net [eco_find Net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "eco: [llength $changed_nets] nets changed, $unwired of them had wires, [llength $branched] keep them and get a branch,\
    [dict size $cut] keep them and are cut at a lost pin"

# RESULTS
write_db $stage/eco.odb
write_def $stage/eco.def
set flavour [lindex $::env(VT_FLAVOURS) 0]
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_$flavour {*}$::env(FILL_CELLS)] $stage/eco.v
