set corner $::env(CHECK_CORNER)
set out_dir $::env(CHECK_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)
set failures {}

# LIBRARIES AND DESIGN
# One corner a session, so that no arrival mixes the delays of two corners.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# PARASITICS
# Every routed net is extracted with the platform's rules, unless a SPEF is named. A net left without parasitics would be
# timed as a bare pin load, so any such driver fails the check. The report lists each unannotated
# driver; one whose pin is on no net, or alone on its net, drives nothing (an unused spare cell's open output) and has
# nothing to extract, so it is counted apart. Every other listed driver fails, and so does a report
# whose counts or list can't be read.
# A driver is alone when its pin is on no net or on a net with no other pin.
proc driver_alone {pin_name} {
    set slash [string last / $pin_name]
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        return 0
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        return 0
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 1
    }
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1}]
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    puts "clock-check: parasitics from $::env(CHECK_SPEF)"
} else {
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    extract_parasitics -for_timing
}
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> bare]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
    lappend failures "the parasitic annotation report could not be read"
} else {
    set listed {}
    set section ""
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set section bare
        } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
            set section partial
        } elseif {[regexp {^\s+(\S+)\s*$} $line -> pin_name] && $section ne ""} {
            lappend listed $section $pin_name
        } elseif {[string trim $line] ne ""} {
            lappend failures "unread line in the parasitic annotation report: $line"
        }
    }
    if {[llength $listed] / 2 != $bare + $partial} {
        lappend failures "the parasitic annotation report lists [expr {[llength $listed] / 2}] drivers against $bare + $partial counted"
    }
    set open_outputs 0
    set bare_nets {}
    foreach {section pin_name} $listed {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            lappend failures "unannotated driver $pin_name is not a pin of the design"
        } elseif {$section eq "bare" && [driver_alone $pin_name]} {
            incr open_outputs
        } else {
            lappend bare_nets "$pin_name ($section)"
        }
    }
    puts "clock-check: $open_outputs unannotated drivers with no load (open outputs), [llength $bare_nets] on a net"
    if {[llength $bare_nets] > 0} {
        lappend failures "[llength $bare_nets] drivers on a net without full parasitics, first [lindex $bare_nets 0]"
    }
}

# CLOCK PINS
# Flop clock pins come from the timer, clock gates aside. Every macro clock pin is taken from the
# database, because the timer names only one clock pin of a two-port macro as a register's.
set pins_by_clock [dict create clk {} axi_clk {}]
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property [get_property $inst liberty_cell] is_clock_gate]} {
        continue
    }
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] == 0} {
        lappend unclocked [get_full_name $pin]
    }
    foreach clock $clocks {
        dict lappend pins_by_clock $clock [list flop $pin]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [sta::db_to_sta_pin $iterm]
        if {![get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
            continue
        }
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {[llength $clocks] == 0} {
            lappend unclocked [get_full_name $pin]
        }
        foreach clock $clocks {
            dict lappend pins_by_clock $clock [list macro $pin]
        }
    }
}
if {[llength $unclocked] > 0} {
    lappend failures "[llength $unclocked] clock pins reached by no clock, first [lindex $unclocked 0]"
}

# INSERTION AND SKEW
# Insertion is the late rising arrival at each pin from the clock port, with the constraints' derates.
set cap $::env(INSERTION_CAP)
set skew_cap $::env(SKEW_CAP)
set aim $::env(INSERTION_AIM)
set skew_aim $::env(SKEW_AIM)
set arrivals [open $out_dir/arrivals_$corner.txt w]
set means [dict create]
dict for {clock entries} $pins_by_clock {
    set times [dict create flop {} macro {}]
    set low_pin ""
    set high_pin ""
    foreach entry $entries {
        lassign $entry kind pin
        set time [get_property $pin arrival_max_rise]
        if {![string is double -strict $time]} {
            lappend failures "no arrival at [get_full_name $pin]"
            continue
        }
        if {$low_pin eq "" || $time < $low} {
            set low $time
            set low_pin [get_full_name $pin]
        }
        if {$high_pin eq "" || $time > $high} {
            set high $time
            set high_pin [get_full_name $pin]
        }
        dict lappend times $kind $time
        puts $arrivals [format "%-8s %-6s %8.1f %s" $clock $kind $time [get_full_name $pin]]
    }
    set all [concat {*}[dict values $times]]
    if {[llength $all] == 0} {
        lappend failures "clock $clock reaches no flop or macro clock pin"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set skew [expr {$high - $low}]
    dict set means $clock $mean
    puts [format "clock-check: %s %s %d pins, insertion min %.1f max %.1f mean %.1f ps, skew %.1f ps" \
        $corner $clock [llength $all] $low $high $mean $skew]
    dict for {kind kind_times} $times {
        if {[llength $kind_times] > 0} {
            puts [format "clock-check: %s %s %d %s pins from %.1f to %.1f ps" $corner $clock [llength $kind_times] $kind \
                [tcl::mathfunc::min {*}$kind_times] [tcl::mathfunc::max {*}$kind_times]]
        }
    }
    puts [format "clock-check: %s %s earliest %s, latest %s" $corner $clock $low_pin $high_pin]
    set cap_state [expr {$high <= $cap && $skew <= $skew_cap ? "met" : "MISSED"}]
    set aim_state [expr {$high <= $aim && $skew <= $skew_aim ? "met" : "missed"}]
    puts [format "clock-check: %s %s caps of %s and %s ps %s, aims of %s and %s ps %s" \
        $corner $clock $cap $skew_cap $cap_state $aim $skew_aim $aim_state]
    if {$high > $cap} {
        lappend failures [format "%s insertion %.1f ps over the %s ps cap at %s" $clock $high $cap $high_pin]
    }
    if {$skew > $skew_cap} {
        lappend failures [format "%s skew %.1f ps over the %s ps cap" $clock $skew $skew_cap]
    }
}
close $arrivals
if {[dict size $means] == 2} {
    puts [format "clock-check: %s axi_clk mean arrival %+.1f ps from clk's" $corner \
        [expr {[dict get $means axi_clk] - [dict get $means clk]}]]
}

# VERDICT
foreach failure $failures {
    puts "clock-check: $corner FAIL $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "clock-check: $corner PASS"
