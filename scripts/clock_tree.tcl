# ------------------------------------------------------------------------------
# clock_tree.tcl : insertion delay, skew, macro clock lead and slew
# ------------------------------------------------------------------------------

# One corner and one mode a session, since with several corners loaded the
# timer can mix their clock latencies.
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set check_db $::env(CHECK_DB)
set corner   $::env(CORNER)
set sdc_file $::env(MODE_SDC)
set mode     [file rootname [file tail $sdc_file]]
set spef     [expr {[info exists ::env(SPEF_$corner)] ? $::env(SPEF_$corner) : ""}]
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# Lead of each macro's clock pin over its register rows, ns. The band is set
# for the slow corner, where the read path and the macro's input hold bind; the
# lead shrinks with the cell delays at the fast corner, where it must stay
# positive.
set lead_min   0.3
set lead_max   0.5
set fanout_max 8

set misses 0

proc item {name pass text} {
    global misses
    puts [format "%-4s %-30s %s" [expr {$pass eq "info" ? "" : ($pass ? "ok" : "MISS")}] $name $text]
    if {$pass ne "info" && !$pass} { incr misses }
}

proc finish {} {
    global misses corner mode tree_built
    if {$misses} {
        puts "clock_tree: $corner $mode: $misses MISSES"
    } elseif {[info exists tree_built] && !$tree_built} {
        puts "clock_tree: $corner $mode: NOT JUDGED, no clock tree"
    } else {
        puts "clock_tree: $corner $mode: PASS"
    }
    exit [expr {$misses ? 1 : 0}]
}

proc fail {text} {
    item "cannot run" 0 $text
    finish
}

set liberty_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set macro_suffix   [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

puts "clock_tree: database $check_db"
puts "clock_tree: corner   $corner ($liberty_suffix), mode $mode ($sdc_file)"
foreach path [list $check_db $sdc_file] {
    if {![file readable $path]} {
        fail "no file $path"
    }
}

# ==============================================================================
# Design
# ==============================================================================

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$liberty_suffix.lib
if {[file extension $check_db] eq ".def"} {
    read_lef [expr {[info exists ::env(TECH_LEF)] ? $::env(TECH_LEF) : "$platform/lef/sg13g2_tech.lef"}]
    foreach path [expr {[info exists ::env(CELL_LEFS)] ? $::env(CELL_LEFS) : [glob $platform/lef/sg13g2_stdcell.lef $platform/lef/RM_*.lef]}] {
        read_lef $path
    }
    read_def $check_db
} else {
    read_db $check_db
}
set block [ord::get_db_block]

set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macro_masters} {
        lappend macro_masters [$master getName]
        read_liberty $kit/sg13g2_sram/lib/[$master getName]_$macro_suffix.lib
    }
}

# A tree exists once no clock port drives more than the fanout limit.
set clock_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk_core clk_ring}} {
        lappend clock_ports $bterm
    }
}
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) ne ""} {
    set tree_built [expr {$::env(CLOCK_TREE) eq "built"}]
} else {
    set tree_built 1
    foreach bterm $clock_ports {
        if {[llength [[$bterm getNet] getITerms]] > $fanout_max} {
            set tree_built 0
        }
    }
}
set ::clock_tree_built $tree_built

# the constraints' clock-path slew limits, caught as the file sets them
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global clock_slew_limits
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -not -regexp $args {^-}]
        set limit  [lindex $values 0]
        foreach clock [get_clocks -quiet [lrange $values 1 end]] {
            dict set clock_slew_limits [get_name $clock] $limit
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
read_sdc $sdc_file
rename set_max_transition ""
rename sdc_set_max_transition set_max_transition

if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "clock_tree: parasitics $parasitics"
if {$tree_built} {
    puts "clock_tree: clocks propagated through the built tree"
} else {
    puts "clock_tree: NO CLOCK TREE in this database: the constraints keep the clocks ideal, and the"
    puts "            figures below are those of the unbuffered clock nets, reported but not judged"
}

# ==============================================================================
# Clock networks
# ==============================================================================
# Each clock is walked from its port through buffers, inverters and gates down
# to the register and macro clock pins. Every net on the way is a tree net.

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set sink_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    dict set sink_pins [string map {\\ {}} [get_full_name $pin]] 1
}

proc walk_clock {bterm} {
    global sink_pins
    set nets  [list [$bterm getNet]]
    set tree  {}
    set sinks {}
    set fanouts {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend tree [pin_name $iterm]
                continue
            }
            incr loads
            set name [pin_name $iterm]
            if {[dict exists $sink_pins [string map {\\ {}} $name]]} {
                lappend sinks $name
                continue
            }
            lappend tree $name
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
                    lappend nets [$output getNet]
                }
            }
        }
        lappend fanouts [list [$net getName] $loads]
    }
    return [list $tree $sinks $fanouts]
}

proc sta_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_pins -quiet [string map {\\ {}} $name]]
    }
    return $pin
}

# midway between the early and the late arrival of the rising edge
proc arrival {name} {
    set pin [sta_pin $name]
    if {$pin eq ""} {
        fail "the timer has no pin $name"
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        return ""
    }
    expr {($late + $early) / 2.0}
}

proc stats {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

set arrival_of {}
set macro_clock_pins {}
foreach bterm $clock_ports {
    set clock_name [$bterm getName]
    lassign [walk_clock $bterm] tree sinks fanouts
    dict set clock_sinks $clock_name $sinks

    # insertion delay at the register clock pins, macros apart
    set register_arrivals {}
    set unclocked 0
    foreach name $sinks {
        set inst [[ord::get_db_block] findInst [lindex [split $name /] 0]]
        set value [arrival $name]
        if {$value eq ""} {
            incr unclocked
            continue
        }
        dict set arrival_of [string map {\\ {}} $name] $value
        if {[[$inst getMaster] isBlock]} {
            dict set macro_clock_pins [string map {\\ {}} $name] 1
        } else {
            lappend register_arrivals $value
        }
    }
    if {[llength $register_arrivals] == 0} {
        item "$clock_name registers" 0 "no register clock pin is reached from the port"
        continue
    }
    lassign [stats $register_arrivals] first last mean
    item "$clock_name insertion" info [format "%d register clock pins, midway between early and late: min %.3f, max %.3f, mean %.3f ns" \
        [llength $register_arrivals] $first $last $mean]
    item "$clock_name skew" info [format "%.3f ns between the earliest and the latest register" [expr {$last - $first}]]
    if {$unclocked} {
        item "$clock_name unclocked" [expr {$tree_built ? 0 : "info"}] \
            "$unclocked sink pins get no edge of $clock_name in this mode"
    }

    # fanout of every tree net
    set worst {"" 0}
    set over {}
    foreach entry $fanouts {
        lassign $entry net loads
        if {$loads > [lindex $worst 1]} { set worst $entry }
        if {$loads > $fanout_max} { lappend over $entry }
    }
    item "$clock_name fanout" [expr {$tree_built ? [llength $over] == 0 : "info"}] \
        [format "%d tree nets, largest fanout %d on %s, limit %d; %d nets over" \
            [llength $fanouts] [lindex $worst 1] [lindex $worst 0] $fanout_max [llength $over]]
    foreach entry [lrange [lsort -integer -decreasing -index 1 $over] 0 9] {
        puts [format "       %-40s fanout %d" {*}$entry]
    }

    # slew at every pin of the tree
    set slews {}
    foreach name [concat $tree $sinks] {
        set pin [sta_pin $name]
        if {$pin eq ""} {
            fail "the timer has no pin $name"
        }
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} {
            lappend slews [list $name $slew]
        }
    }
    set slews [lsort -real -decreasing -index 1 $slews]
    if {[dict exists $clock_slew_limits $clock_name]} {
        set limit [dict get $clock_slew_limits $clock_name]
        set over [lmap entry $slews { expr {[lindex $entry 1] > $limit ? $entry : [continue]} }]
        item "$clock_name slew" [expr {[llength $over] == 0}] \
            [format "%d pins, worst %.3f ns at %s, limit %.3f ns (set_max_transition -clock_path); %d over" \
                [llength $slews] [lindex $slews 0 1] [lindex $slews 0 0] $limit [llength $over]]
        foreach entry [lrange $over 0 9] {
            puts [format "       %-60s %.3f ns" {*}$entry]
        }
    } else {
        item "$clock_name slew" info [format "%d pins, worst %.3f ns at %s; the constraints set no clock-path limit, so none applies" \
            [llength $slews] [lindex $slews 0 1] [lindex $slews 0 0]]
    }
}

# ==============================================================================
# Macro clock lead
# ==============================================================================
# The registers of a macro are its read registers, which its data outputs
# reach, and the write, mask and address registers that reach its inputs. Each
# should see the clock 0.3 to 0.5 ns after the macro's clock pin. A_DOUT is
# timed from A_CLK alone, so the lead is taken at A_CLK, and A_BIST_CLK must
# sit on the same leaf net at the same arrival. The BIST inputs come from the
# test controller and are left out of the register rows.

set bist_clock_skew 0.005

# The memory test controller's hold register gates every macro's A_MEN from
# the spine, so it is no register of the rows either.
set test_controller u_mbist

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set clock_pin ""
    set outputs {}
    set inputs  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        set pin_name [pin_name $iterm]
        set mterm [[$iterm getMTerm] getName]
        if {$mterm eq "A_CLK"} {
            if {[dict exists $macro_clock_pins [string map {\\ {}} $pin_name]]} {
                set clock_pin [string map {\\ {}} $pin_name]
            }
        } elseif {[string match A_BIST_* $mterm]} {
            continue
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs [sta_pin $pin_name]
        } else {
            lappend inputs [sta_pin $pin_name]
        }
    }
    if {$clock_pin eq ""} {
        item "lead $name" 0 "its clock pin is on no clock tree"
        continue
    }
    set bist_clock [$inst findITerm A_BIST_CLK]
    if {$bist_clock ne "NULL"} {
        set bist_pin [string map {\\ {}} [pin_name $bist_clock]]
        set clock_net [[$inst findITerm A_CLK] getNet]
        if {[$bist_clock getNet] ne $clock_net} {
            item "bist clock $name" 0 "A_BIST_CLK is not on the leaf net of A_CLK ([$clock_net getName])"
        } elseif {[set bist_arrival [arrival $bist_pin]] eq ""} {
            item "bist clock $name" 0 "no clock arrives at A_BIST_CLK"
        } else {
            set skew [expr {$bist_arrival - [dict get $arrival_of $clock_pin]}]
            item "bist clock $name" [expr {abs($skew) <= $bist_clock_skew}] \
                [format "A_BIST_CLK on %s, %.3f ns from A_CLK (limit %.3f)" [$clock_net getName] $skew $bist_clock_skew]
        }
    }
    set launch_pins {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[string match $test_controller.* [get_full_name [get_cells -of_objects $pin]]]} continue
        lappend launch_pins [string map {\\ {}} [get_full_name $pin]]
    }
    set capture_pins {}
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        foreach other [get_pins -quiet -of_objects [get_cells -of_objects $pin]] {
            lappend capture_pins [string map {\\ {}} [get_full_name $other]]
        }
    }
    set all_leads {}
    set groups {}
    foreach {group pins} [list read $capture_pins "write and address" $launch_pins] {
        set leads {}
        foreach key [lsort -unique $pins] {
            if {[dict exists $arrival_of $key] && ![dict exists $macro_clock_pins $key]} {
                lappend leads [expr {[dict get $arrival_of $key] - [dict get $arrival_of $clock_pin]}]
            }
        }
        if {[llength $leads]} {
            lassign [stats $leads] first last mean
            lappend groups [format "%s %d, %.3f to %.3f" $group [llength $leads] $first $last]
            lappend all_leads {*}$leads
        } else {
            lappend groups "$group none"
        }
    }
    if {[llength $all_leads] == 0} {
        item "lead $name" 0 "no register found on its pins"
        continue
    }
    lassign [stats $all_leads] first last mean
    if {$corner eq "slow"} {
        set pass   [expr {$first >= $lead_min - 1e-6 && $last <= $lead_max + 1e-6}]
        set target [format "target %.1f to %.1f" $lead_min $lead_max]
    } else {
        set pass   [expr {$first >= 0.0}]
        set target "target above 0"
    }
    item "lead $name" [expr {$tree_built ? $pass : "info"}] [format "min %.3f, max %.3f, mean %.3f ns, %s (registers: %s)" \
        $first $last $mean $target [join $groups "; "]]
}

finish
