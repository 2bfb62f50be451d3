# ------------------------------------------------------------------------------
# check_floorplan.tcl : placed design held to the floorplan and scan plan
# ------------------------------------------------------------------------------
# Fails on a bad input, e.g. a macro turned to R180 in a copy of the DEF:
#   sed '/u_lane0.u_slab0.u_macro RM_/s/ FS ;/ S ;/' build/flow/6_place.def > build/flow/rotated.def
#   make check-floorplan CHECK_INPUT=build/flow/rotated.def

source [file join [file dirname [info script]] .. flow setup.tcl]
source $build_dir/floorplan_settings.tcl

set input $::env(CHECK_DB)
if {[file extension $input] eq ".def"} {
    read_def $input
} else {
    read_db $input
}
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set misses 0

proc item {name pass text} {
    global misses
    puts [format "%-4s %-22s %s" [expr {$pass ? "ok" : "MISS"}] $name $text]
    if {!$pass} { incr misses }
}

proc box_um {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 - 1e-3 && $bx1 < $ax2 - 1e-3 && $ay1 < $by2 - 1e-3 && $by1 < $ay2 - 1e-3}
}

set die   [box_um [$block getDieArea]]
set core  [box_um [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set die_width  [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]

# ==============================================================================
# Outline and utilization
# ==============================================================================

# Spare cells are counted apart from the function's, but their area is part
# of the starting utilization, since they stand in the placed design.
set macro_area 0.0
set flops      0
set cells      {}
set spares     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    } elseif {[string match $spare_prefix* [$inst getName]]} {
        lappend spares $inst
    } elseif {![llength [lmap pattern $cells_not_counted { if {![string match $pattern [$master getName]]} continue; set pattern }]]} {
        lappend cells $inst
        if {[$master findMTerm SCD] ne "NULL"} { incr flops }
    }
}
lassign $core core_x1 core_y1 core_x2 core_y2
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
# a DEF carries no hold flags, so they are judged on a database only
lassign [check_spares [expr {[file extension $input] ne ".def"}]] spare_faults spare_count spare_area
set utilization [expr {$utilization + $spare_area / $core_area}]

item aspect [expr {abs($die_height / $die_width - $aspect) < 0.01}] \
    [format "outline %.2f x %.2f um, height/width %.3f" $die_width $die_height [expr {$die_height / $die_width}]]
if {[llength $frozen_outline] == 2} {
    item utilization [expr {$utilization <= $target_utilization + 0.005}] \
        [format "%.1f %% of the frozen core (macros, the scan-inserted netlist and the spare cells, no fill, decap or tap)" [expr {100 * $utilization}]]
} elseif {$widened} {
    item utilization [expr {$utilization < $target_utilization && abs($spine - $least_spine) < $site_width}] \
        [format "%.1f %% of the core: outline widened to keep the spine at %.0f um" [expr {100 * $utilization}] $least_spine]
} else {
    item utilization [expr {abs($utilization - $target_utilization) < 0.005}] \
        [format "%.1f %% of the core (macros and the scan-inserted netlist, no fill, decap or tap)" [expr {100 * $utilization}]]
}
item macro_area [expr {abs($macro_area - $planned_macro_area) < 1}] [format "%.0f um2 placed, %.0f planned" $macro_area $planned_macro_area]
item scan_flops [expr {$flops == $planned_flops}] "$flops scan flops placed, $planned_flops counted in the outline"

# ==============================================================================
# Spare cells
# ==============================================================================

item "spare cells" [expr {[llength $spare_faults] == 0}] [expr {[llength $spare_faults]
    ? [join [lrange $spare_faults 0 2] {, }]
    : [format "%d cells in %d clusters, %.0f um2 (%.2f %% of the core), tied and clocked, outputs open, fixed" \
        $spare_count [dict size [spare_clusters]] $spare_area [expr {100 * $spare_area / $core_area}]]}]
lassign [spare_reach] reach reach_cell
item "spare reach" [expr {$reach <= $spare_distance}] \
    [format "every cell within %.1f um of a whole cluster (at most %.0f), farthest %s" $reach $spare_distance $reach_cell]

# ==============================================================================
# Macros: bands, orientation, pins toward the channel, spine
# ==============================================================================

set west_edge Inf
set boxes {}
foreach entry [plan_macros] {
    lassign $entry band column place name
    set inst   [$block findInst $name]
    set box    [box_um [$inst getBBox]]
    set orient [$inst getOrient]
    set want   [expr {$place eq "lower" ? "MX" : "R0"}]
    lassign $box x1 y1 x2 y2
    set west_edge [expr {min($west_edge, $x1)}]
    dict set boxes $band $column $place $box

    # the clock pin shows which edge the pins are on after the orientation
    set pin [box_um [[$inst findITerm A_CLK] getBBox]]
    set facing [expr {abs([lindex $pin 3] - $y2) < 1 ? "up" : (abs([lindex $pin 1] - $y1) < 1 ? "down" : "sideways")}]
    set pins_ok [expr {$facing eq ($place eq "lower" ? "up" : "down")}]

    set status  [$inst getPlacementStatus]
    set on_grid [expr {[[$inst getBBox] xMin] % [dbu 0.005] == 0 && [[$inst getBBox] yMin] % [dbu 0.005] == 0}]
    item "macro band $band" [expr {$orient eq $want && $pins_ok && $status in {FIRM LOCKED} && $on_grid}] \
        "$name $column $place $orient pins $facing $status"
}

foreach band {1 2 3 4} {
    foreach column {west east} {
        if {![dict exists $boxes $band $column upper]} continue
        set channel [expr {[lindex [dict get $boxes $band $column upper] 1] - [lindex [dict get $boxes $band $column lower] 3]}]
        item "channel band $band" [expr {$channel >= 0.9 * $least_channel}] [format "%s column %.1f um between the facing pin edges" $column $channel]
    }
    if {$band < 4} {
        set order [expr {[lindex [dict get $boxes $band west lower] 1] > [lindex [dict get $boxes [expr {$band + 1}] west upper] 3]}]
        item "band order $band" $order "band $band lies north of band [expr {$band + 1}]"
    }
}

set spine_width [expr {$west_edge - $macro_gap - $die_x1}]
item spine [expr {$spine_width >= $least_spine - 1e-3}] [format "%.2f um (at least %.0f)" $spine_width $least_spine]

# ==============================================================================
# Keep-outs
# ==============================================================================
# No cell in a macro's halo, but on its pin side, where the channel's register
# rows stand.

set zones {}
foreach entry [plan_macros] {
    lassign $entry band column place name
    lassign [box_um [[$block findInst $name] getBBox]] x1 y1 x2 y2
    if {$place eq "lower"} {
        lappend zones [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] $y2] $name
    } else {
        lappend zones [list [expr {$x1 - $halo}] $y1 [expr {$x2 + $halo}] [expr {$y2 + $halo}]] $name
    }
}
set intruders 0
set example ""
foreach inst [concat $cells $spares] {
    set box [box_um [$inst getBBox]]
    foreach {zone name} $zones {
        if {[overlap $box $zone]} {
            incr intruders
            set example "[$inst getName] in the halo of $name"
            break
        }
    }
}
item keep-outs [expr {$intruders == 0}] "$intruders cells in macro halos $example"

# ==============================================================================
# Pins
# ==============================================================================

proc side {box} {
    global die_x1 die_y1 die_x2 die_y2
    lassign $box x1 y1 x2 y2
    if {abs($x1 - $die_x1) < 0.01} { return west }
    if {abs($x2 - $die_x2) < 0.01} { return east }
    if {abs($y2 - $die_y2) < 0.01} { return north }
    if {abs($y1 - $die_y1) < 0.01} { return south }
    return inside
}

set wrong {}
set supply_pins {}
set middle [expr {($die_y1 + $die_y2) / 2}]
foreach bterm [$block getBTerms] {
    set name   [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set shape [box_um $box]
            set where [side $shape]
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                lappend supply_pins $name [expr {[lindex $shape 3] - [lindex $shape 1]}] $where $layer
                continue
            }
            set y [expr {([lindex $shape 1] + [lindex $shape 3]) / 2}]
            if {$where ni {west north} || $layer eq $supply_only_layer} {
                lappend wrong "$name $where $layer"
            } elseif {[string match s_axis_* $name] && ($where ne "west" || $y <= $middle)} {
                lappend wrong "$name not in the north half of the west edge"
            } elseif {[string match m_axis_* $name] && ($where ne "west" || $y >= $middle)} {
                lappend wrong "$name not in the south half of the west edge"
            } elseif {$name in {clk_core rst_core_n} && ($where ne "west" || abs($y - $middle) > 20)} {
                lappend wrong "$name not at the middle of the west edge"
            } elseif {[regexp {^(ring_|clk_ring|rst_ring_n|test_mode|scan_)} $name] && $where ne "north"} {
                lappend wrong "$name not on the north edge"
            }
        }
    }
}
item "signal pins" [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [lrange $wrong 0 4] : "west and north only, streams and clocks by the plan"}]

set supply_ok 1
foreach net {VDD VSS} {
    set count 0
    foreach {name width where layer} $supply_pins {
        if {$name ne $net} continue
        incr count
        if {$width < 30 - 1e-3 || $where ne "east" || $layer ne $supply_only_layer} { set supply_ok 0 }
    }
    if {$count != 5} { set supply_ok 0 }
}
item "supply pins" [expr {$supply_ok && [llength $supply_pins] == 40}] \
    "[expr {[llength $supply_pins] / 4}] pins, five a net, 30 um or wider on $supply_only_layer at the east edge"

# ==============================================================================
# Scan chains
# ==============================================================================
# Each chain is traced from scan_in[i] through scan data pins and buffers to
# scan_out[i], which is gated by scan_en at the end of the chain.

proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next ""
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            foreach pin {CLK A} {
                set input [[$candidate getInst] findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} { set next [$input getNet]; break }
            }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

# scan data pins and output ports behind a net, through buffers
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $iterm
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $pin eq "A"} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_and2_* [[$inst getMaster] getName]] && $pin eq "A"
                      && [clock_root [$inst findITerm B]] eq "scan_en"} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

set chained 0
set chain_ok 1
set chain_text {}
for {set chain 0} {$chain < 8} {incr chain} {
    set want [expr {$chain < 7 ? "clk_core" : "clk_ring"}]
    set net  [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length < 100000} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} { set chain_ok 0; lappend chain_text "chain $chain forks or stops after $length"; break }
        set load [lindex $loads 0]
        if {[string match *BTerm* $load]} {
            set ended [expr {[$load getName] eq "scan_out\[$chain\]"}]
            break
        }
        set inst [$load getInst]
        if {[clock_root [$inst findITerm CLK]] ne $want} {
            set chain_ok 0
            lappend chain_text "[$inst getName] in chain $chain is not on $want"
        }
        set last $inst
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    if {!$ended} { set chain_ok 0; lappend chain_text "chain $chain does not reach scan_out\[$chain\]" }
    if {$last ne "" && [string match *stage1* [$last getName]]} {
        set chain_ok 0
        lappend chain_text "chain $chain ends on synchronizer stage [$last getName]"
    }
    incr chained $length
    lappend chain_text "$chain:$length"
}
item "scan chains" [expr {$chain_ok && $chained == $flops}] "$chained of $flops scan flops in eight chains ([join $chain_text { }])"

# scan_en reaches every scan enable through a buffer tree of limited fanout
set reached 0
set widest  0
set queue   [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            incr reached
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            lappend queue [[lindex [lmap out [$inst getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }] 0] getNet]
        }
    }
    set widest [expr {max($widest, $loads)}]
}
set enables 0
foreach inst $cells {
    if {[[$inst getMaster] findMTerm SCE] ne "NULL"} { incr enables }
}
item "scan enable tree" [expr {$reached == $enables && $widest <= 8}] \
    "$reached of $enables scan enable pins behind scan_en, largest fanout $widest"

# ==============================================================================
# Routing layers
# ==============================================================================

set layer_ok [expr {$signal_layers eq "Metal1-TopMetal1" && $supply_only_layer eq "TopMetal2"}]
set top_signal ""
catch { set top_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] }
if {$top_signal ne "" && $top_signal ne "TopMetal1"} { set layer_ok 0 }
set stray 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq $supply_only_layer} { incr stray }
        }
    }
    foreach swire [$net getSWires] { incr stray }
}
item "routing layers" [expr {$layer_ok && $stray == 0}] \
    "signals $signal_layers (block top [expr {$top_signal eq "" ? "unset" : $top_signal}]), $supply_only_layer supply only, $stray signal shapes there"

# ==============================================================================

if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all items pass"
