set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set flavour [lindex $::env(VT_FLAVOURS) 0]
set chain_count [llength [get_ports scan_in*]]

proc master {name} {
    set found [[ord::get_db] findMaster ${name}_ASAP7_75t_$::flavour]
    if {$found eq "NULL"} {
        error "scan: no cell ${name}_ASAP7_75t_$::flavour"
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_cell {name cell x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [master $cell] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock port behind a register's clock pin, through clock gates and buffers.
proc clock_root {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $cell]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
}

# Serpentine order: bands of rows taken north or south, each band swept the other way from the last.
proc sweep {flops direction} {
    set band [expr {5.4 * $::micron}]
    set keyed {}
    foreach flop $flops {
        lassign [lrange $flop 1 2] x y
        set row [expr {int($y / $band)}]
        if {$direction eq "south"} {
            set row [expr {-$row}]
        }
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    lmap entry [lsort -real -index 1 [lsort -integer -index 0 $keyed]] { lindex $entry 2 }
}

# SCAN FLOPS AND THEIR CLOCKS
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [centre $inst] x y
    set clock_net [[$inst findITerm CLK] getNet]
    set domain [clock_root $clock_net]
    if {$domain eq ""} {
        error "scan: [$inst getName] has no clock port behind its clock pin"
    }
    lappend flops [list $inst $x $y $domain]
}
set flop_count [llength $flops]
puts "scan: $flop_count scan flops in $chain_count chains"

# CHAINS
# Each chain starts and ends at the free axi_clk flops nearest to its own pins, since the functional
# constraints give the scan pins the south edge's budget against axi_clk. A chain that began at a clk
# flop had a window of 7 to 25 ps there, and one timed on clk that began at an axi_clk flop missed hold
# at its input by 60 ps. The other flops are cut into vertical
# strips of equal count, taken in the order of the chains' pins from the west. Between its ends a chain
# climbs the west half of its strip and comes down the east half. Each clock domain of a strip is swept
# on its own, so a chain changes clock only where its domains meet and at its ends.
proc pin_location {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest {flops location domain} {
    lassign $location px py
    set best -1
    set best_distance 0
    set index -1
    foreach flop $flops {
        incr index
        if {[lindex $flop 3] ne $domain} {
            continue
        }
        set distance [expr {abs([lindex $flop 1] - $px) + abs([lindex $flop 2] - $py)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    return $best
}

set ends {}
set free $flops
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pair {}
    foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
        set index [nearest $free [pin_location $port] axi_clk]
        lappend pair [lindex $free $index]
        set free [lreplace $free $index $index]
    }
    lappend ends $pair
}

set by_pin {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend by_pin [list $chain [lindex [pin_location scan_in\[$chain\]] 0]]
}
set by_pin [lsort -real -index 1 $by_pin]
set by_x [lsort -real -index 1 $free]
set inner_count [llength $free]
set chains [lrepeat $chain_count {}]
set strip_index 0
foreach entry $by_pin {
    set chain [lindex $entry 0]
    set first [expr {$strip_index * $inner_count / $chain_count}]
    set last [expr {($strip_index + 1) * $inner_count / $chain_count - 1}]
    set strip [lrange $by_x $first $last]
    incr strip_index
    set domains [lsort -unique [lmap flop $strip { lindex $flop 3 }]]
    set sized {}
    foreach domain $domains {
        lappend sized [list [llength [lsearch -all -index 3 $strip $domain]] $domain]
    }
    set order [list [lindex $ends $chain 0]]
    foreach entry [lsort -integer -decreasing -index 0 $sized] {
        set members [lsort -real -index 1 [lsearch -all -inline -index 3 $strip [lindex $entry 1]]]
        set middle [expr {[llength $members] / 2}]
        lappend order {*}[sweep [lrange $members 0 [expr {$middle - 1}]] north]
        lappend order {*}[sweep [lrange $members $middle end] south]
    }
    lappend order [lindex $ends $chain 1]
    lset chains $chain $order
}

# B0 takes A0's chains flop for flop, so that the two outlines keep one netlist. Its lockup latches then
# fall where A0's do.
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) ne ""} {
    set by_name [dict create]
    foreach flop $flops {
        dict set by_name [[lindex $flop 0] getName] $flop
    }
    set chains [lrepeat $chain_count {}]
    set stream [open $::env(SCAN_ORDER) r]
    foreach line [split [read $stream] \n] {
        if {[regexp {^chain (\d+) } $line -> chain]} {
            continue
        }
        if {[regexp {^  (true|inverted) (\S+) (\S+)$} $line -> phase name domain]} {
            if {![dict exists $by_name $name]} {
                error "scan: $name of $::env(SCAN_ORDER) is not a scan flop here"
            }
            lset chains $chain [linsert [lindex $chains $chain] end [dict get $by_name $name]]
            dict unset by_name $name
        }
    }
    close $stream
    if {[dict size $by_name] > 0} {
        error "scan: [dict size $by_name] scan flops are on no chain of $::env(SCAN_ORDER)"
    }
    puts "scan: chains taken from $::env(SCAN_ORDER)"
}

# STITCHING
# SDFH has only QN, so every flop inverts the chain. A chain with an odd count of flops ends in an
# inverter, so that its output repeats its input. A lockup latch, transparent while the launching
# clock is low, sits wherever a chain passes from one clock to the other.
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(STAGE_DIR)/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set in_port [$block findBTerm scan_in\[$chain\]]
    set out_port [$block findBTerm scan_out\[$chain\]]

    lassign [pin_location scan_in\[$chain\]] x y
    set buffer [add_cell scan_in_buffer_$chain BUFx2 $x $y]
    [$buffer findITerm A] connect [$in_port getNet]
    set net [add_net scan_in_$chain]
    [$buffer findITerm Y] connect $net

    set previous ""
    set position 0
    puts $report "chain $chain from scan_in\[$chain\] to scan_out\[$chain\], [llength $order] flops"
    foreach flop $order {
        lassign $flop inst x y domain
        if {$previous ne "" && [lindex $previous 3] ne $domain} {
            set launch [lindex $previous 0]
            set latch [add_cell scan_lockup_${chain}_$lockups DLLx1 [lindex $previous 1] [lindex $previous 2]]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            set net [add_net scan_lockup_out_${chain}_$lockups]
            [$latch findITerm Q] connect $net
            puts $report "  lockup [$latch getName] [lindex $previous 3] to $domain"
            incr lockups
        }
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [add_net scan_out_of_[$inst getName]]
            [$inst findITerm QN] connect $net
        }
        # whether the flop holds the bit shifted in or its complement
        puts $report "  [expr {$position % 2 ? "inverted" : "true"}] [$inst getName] $domain"
        incr position
        set previous $flop
    }

    # The netlist drives the unused output from a tie, maybe through a buffer; both go.
    set out_net [$out_port getNet]
    set driver [driver_of $out_net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set input NULL
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set input [[$inst findITerm A] getNet]
        }
        $driver disconnect
        odb::dbInst_destroy $inst
        if {$input ne "NULL" && [llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
            set tie [[driver_of $input] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $input
            }
        }
    }
    set cell [expr {[llength $order] % 2 ? "INVx2" : "BUFx2"}]
    lassign [pin_location scan_out\[$chain\]] x y
    set buffer [add_cell scan_out_buffer_$chain $cell $x $y]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    puts $report "  output through $cell, so scan_out repeats scan_in [llength $order] shifts later"
}
close $report
puts "scan: chains of [lmap order $chains { llength $order }] flops, $lockups lockup latches"

# SCAN ENABLE TREE
# Synthesis may have buffered scan_en; its sinks are gathered, the old buffers go, and a tree of
# buffers, each near the centre of its sinks, takes their place.
set sinks {}
set old_buffers {}
set old_nets {}
set queue [list $scan_enable]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend queue $output
                lappend old_nets $output
            }
        } else {
            lappend sinks [list $iterm {*}[centre $inst]]
        }
    }
}
foreach sink $sinks {
    [lindex $sink 0] disconnect
}
foreach inst $old_buffers {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}

# Clusters split at the median of their longer side until each fits one buffer.
proc clusters {members limit} {
    if {[llength $members] <= $limit} {
        return [list $members]
    }
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $members]
    set half [expr {[llength $sorted] / 2}]
    concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] [clusters [lrange $sorted $half end] $limit]
}

set level 0
set buffers 0
set members $sinks
set limit 24
set cell BUFx4f
while {[llength $members] > 1} {
    set next {}
    foreach group [clusters $members $limit] {
        set x [tcl::mathop::/ [tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] [llength $group]]
        set y [tcl::mathop::/ [tcl::mathop::+ {*}[lmap member $group { lindex $member 2 }]] [llength $group]]
        set buffer [add_cell scan_enable_buffer_${level}_$buffers $cell $x $y]
        set net [add_net scan_enable_${level}_$buffers]
        [$buffer findITerm Y] connect $net
        foreach member $group {
            [lindex $member 0] connect $net
        }
        lappend next [list [$buffer findITerm A] $x $y]
        incr buffers
    }
    set members $next
    set limit 12
    set cell BUFx8
    incr level
}
[lindex $members 0 0] connect $scan_enable
puts "scan: scan_en reaches [llength $sinks] pins through $buffers buffers in $level levels"

global_connect
