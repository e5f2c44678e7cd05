set layout $::env(LAYOUT_DIR)
set stage $layout/cts
file mkdir $stage
set_thread_count $::env(THREADS)
source flow/stage.tcl

# LIBRARIES AND DESIGN
read_libraries
read_db $::env(PLACE_DB)
keep_logic
sta::redirect_file_begin $stage/sdc_ideal.log
read_sdc -mode func $::env(FUNC_SDC)
sta::redirect_file_end
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)

# CLOCK TREE
# The platform prices clock wires at 51 ohm/um, while the tree routes on M5 and above at about 19.
# The macros' clock pins stay sinks of the tree builder. Hung on the nearest register leaf nets after
# the tree instead, they came 120 ps late and the leaves' own registers 80 ps late.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# RAIL ENDS
# A rail is fed at the M2 to M7 stacks under its net's straps, and beyond the last one from one side
# only, so a clock buffer near a rail end that stops at a macro's halo can draw the worst drop of the
# block. The tree builder keeps its cells off placement blockages, so while it runs each row end more
# than CLOCK_RAIL_END_REACH um beyond the last stack of either rail is blocked. An empty setting blocks
# nothing.
set block [ord::get_db_block]
set rail_end_blockages {}
if {$::env(CLOCK_RAIL_END_REACH) ne ""} {
    set reach [expr {round($::env(CLOCK_RAIL_END_REACH) * [$block getDbUnitsPerMicron])}]
    set stacks [dict create]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getBlockVia]
                set bottom [expr {$via eq "NULL" ? [[$box getTechVia] getBottomLayer] : [$via getBottomLayer]}]
                if {[$bottom getName] eq "M2"} {
                    lassign [$box getViaXY] x y
                    dict lappend stacks $y $x
                }
            }
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set west [$box xMin]
        set east [$box xMax]
        set free_west $west
        set free_east $east
        foreach rail [list [$box yMin] [$box yMax]] {
            set xs {}
            if {[dict exists $stacks $rail]} {
                foreach x [dict get $stacks $rail] {
                    if {$x >= $west && $x <= $east} {
                        lappend xs $x
                    }
                }
            }
            if {![llength $xs]} {
                set free_west $east
                set free_east $east
                continue
            }
            set xs [lsort -integer $xs]
            set free_west [expr {max($free_west, [lindex $xs 0] - $reach)}]
            set free_east [expr {min($free_east, [lindex $xs end] + $reach)}]
        }
        if {$free_west > $west} {
            lappend rail_end_blockages [odb::dbBlockage_create $block $west [$box yMin] $free_west [$box yMax]]
        }
        if {$free_east < $east} {
            lappend rail_end_blockages [odb::dbBlockage_create $block $free_east [$box yMin] $east [$box yMax]]
        }
    }
    puts "cts: [llength $rail_end_blockages] row ends blocked beyond $::env(CLOCK_RAIL_END_REACH) um from the last stack"
}

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none
foreach blockage $rail_end_blockages {
    odb::dbBlockage_destroy $blockage
}
report_cts -out_file $stage/cts.rpt

# PROPAGATED CLOCKS
estimate_parasitics -placement
read_constraints $stage
estimate_parasitics -placement

# AXI CLOCK BALANCE
# The AXI tree is shallower than the core tree. Paths between the domains are timed at the core period,
# so buffers ahead of its root bring its registers to the core registers' mean arrival.
set axi_port [[$block findBTerm axi_clk] getNet]
set root_buffer ""
foreach iterm [$axi_port getITerms] {
    set root_buffer [$iterm getInst]
}
lassign [$root_buffer getLocation] root_x root_y
set delay_count 0
set gap [expr {[mean_insertion clk] - [mean_insertion axi_clk]}]
puts [format "cts: axi_clk arrives %.1f ps ahead of clk" $gap]
while {$gap > $::env(CLOCK_BALANCE_TOLERANCE) && $delay_count < 12} {
    set net [[$block findBTerm axi_clk] getNet]
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -net [$net getName] \
        -location [list [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}]] \
        -buffer_name axi_clock_delay -net_name axi_clock_delay
    foreach iterm [[[$block findBTerm axi_clk] getNet] getITerms] {
        set buffer [$iterm getInst]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        set_dont_touch [$buffer getName]
    }
    incr delay_count
    estimate_parasitics -placement
    set gap [expr {[mean_insertion clk] - [mean_insertion axi_clk]}]
    puts [format "cts: axi_clk after %d delay buffers, %.1f ps ahead of clk" $delay_count $gap]
}
detailed_placement

# TIMING REPAIR
# Hold repair may use the platform's delay cells, which the general bar on weak cells would keep out.
estimate_parasitics -placement
report_stage cts_tree $stage
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]

# INPUT DELAY CELLS
puts "cts: [delay_inputs $::env(HOLD_MARGIN)] input buffers become delay cells"

# Repair pads only the ends under the margin. Left to itself it also pads ends that meet the margin
# narrowly, which at global route gave 1,700 delay cells to ends with 10 to 25 ps in hand.
repair_hold $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_design
detailed_placement
check_placement -verbose

# TRUNK RULE
# Clock nets that drive only other clock buffers form the trunk, which set_routing_layers -clock keeps
# on the upper layers. The rule doubles their spacing and keeps their width, because the platform's
# width tables hold no double width and the router wrote double-width trunks as plain tapers.
create_ndr -name clock_trunk -spacing *2
set trunk_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr sinks
        if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            incr buffers
        }
    }
    if {$sinks > 0 && $sinks == $buffers} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_count
    }
}
puts "cts: $trunk_count trunk nets take the double rule"

# RESULTS
write_db $stage/cts.odb
write_def $stage/cts.def

# REPORTS
estimate_parasitics -placement
report_stage cts $stage
