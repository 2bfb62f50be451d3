# ------------------------------------------------------------------------------
# cts.tcl : clock trunk, branch trees, macro clock lead, repair
# ------------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage 6_place
source $build_dir/floorplan_settings.tcl
read_flow_sdc
set_flow_rc

set block [ord::get_db_block]
set db    [ord::get_db]
set report_dir $build_dir/reports
file mkdir $report_dir

set_dont_use {sg13g2_lgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_max_fanout 8 [current_design]

# ==============================================================================
# Port buffers
# ==============================================================================
# Every signal port gets a buffer of its own at its pin, since sign-off asks
# for one at each port that switches. The stream inputs that the sequencer
# leaves unread get a buffer as their load: without one, each such port counts
# as an unconstrained endpoint once its delay refers to the built tree.

buffer_ports -buffer_cell sg13g2_buf_4

set unread 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] > 0} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set name    "unread_[string map {[ _ ] {}} [$bterm getName]]"
    set inst    [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] $name]
    [$inst findITerm A] connect $net
    $inst setLocation [$pin_box xMin] [$pin_box yMin]
    $inst setPlacementStatus PLACED
    incr unread
}
set port_buffers [get_cells -quiet {input* output* unread_*}]
set_dont_touch $port_buffers
puts "cts: [llength $port_buffers] port buffers, $unread of them on unread inputs"

# ==============================================================================
# Settings
# ==============================================================================

set trunk_master  sg13g2_buf_16
set branch_master sg13g2_buf_8
set leaf_master   sg13g2_buf_4
set delay_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}

set delay_of      {}
set tree_slew     0.15
# The tree's estimate reads the lead about 0.04 ns shorter than the clock check
# does on the routed wires, so the target lies below the band's middle.
set lead_target   0.38
set lead_step     0.05
set leaf_sizes    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set lead_min      0.3
set lead_max      0.5
set hold_margin   0.05
set setup_margin  0.0

# ==============================================================================
# Helpers
# ==============================================================================

proc center {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a clock buffer driven from a net, placed at x y; returns its output net. The
# net takes a name of its own, since a netlist reader refuses a cell and a net
# of one name.
proc clock_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net   [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $net
}

proc sta_pin {inst pin} {
    get_pins [string map {\\ {}} "[$inst getName]/$pin"]
}

# The tree is measured at the slow corner without the OCV derates, so that
# the late arrival is the nominal one, as the clock check reads it.
proc arrival {pin} {
    get_property $pin arrival_max_rise
}

proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc mean_arrival {pins} {
    mean [lmap pin $pins { arrival $pin }]
}

proc spread {pins} {
    set values [lsort -real [lmap pin $pins { arrival $pin }]]
    list [lindex $values 0] [lindex $values end] [mean $values]
}

# Delay cells go in front of a load pin, each time the largest that keeps the
# group's mean arrival within the tolerance of the target, until it is within
# half of it or no cell fits. A cell that overshoots is taken out again, and its measured
# delay replaces the guess, so a smaller one is tried next.
proc delay_to {load_pin group_pins target tolerance name} {
    global delay_masters
    set added 0
    for {set round 0} {$round < 32} {incr round} {
        set before [mean_arrival $group_pins]
        set short  [expr {$target - $before}]
        if {$short < $tolerance / 2} break
        set chosen ""
        foreach master $delay_masters {
            if {[dict get $::delay_of $master] < $short + $tolerance} {
                set chosen $master
                break
            }
        }
        if {$chosen eq ""} break
        set inst [$load_pin getInst]
        lassign [center $inst] x y
        set cell [insert_buffer -buffer_cell $chosen -load_pins [list [get_full_name [sta_pin $inst [[$load_pin getMTerm] getName]]]] \
            -location [list $x $y] -buffer_name ${name}_delay -net_name ${name}_delay_net]
        set after [mean_arrival $group_pins]
        dict set ::delay_of $chosen [expr {$after - $before}]
        if {$after - $target > $tolerance} {
            remove_buffers [list [get_name $cell]]
            continue
        }
        incr added
    }
    return $added
}

# delay that each delay cell adds in front of a load pin, from a trial
proc calibrate {load_pin group_pins} {
    global delay_masters
    set inst [$load_pin getInst]
    set pin  [get_full_name [sta_pin $inst [[$load_pin getMTerm] getName]]]
    foreach master $delay_masters {
        set before [mean_arrival $group_pins]
        set cell   [insert_buffer -buffer_cell $master -load_pins [list $pin] -buffer_name clock_trial -net_name clock_trial_net]
        dict set ::delay_of $master [expr {[mean_arrival $group_pins] - $before}]
        remove_buffers [list [get_name $cell]]
    }
    set ::delay_masters [lsort -decreasing -command {apply {{a b} {
        expr {[dict get $::delay_of $a] < [dict get $::delay_of $b] ? -1 : 1}
    }}} $delay_masters]
    return [join [lmap master $::delay_masters { format "%s %.3f" $master [dict get $::delay_of $master] }] ", "]
}

# ==============================================================================
# Geometry of the bands
# ==============================================================================
# Each band's channel lies between its lower (MX) and upper (R0) macros. The
# clock stripe of a band reaches halfway into the gaps to its neighbours, so
# it serves the channel, its spine section and the backs of its macros.

set bands {}
foreach entry [plan_macros] {
    lassign $entry band column place name
    if {$column ne "west"} continue
    set box [[$block findInst $name] getBBox]
    dict set bands $band $place [list [microns [$box yMin]] [microns [$box yMax]]]
}

set channel_y {}
foreach band {1 2 3 4} {
    set lower [dict get $bands $band lower]
    set upper [dict get $bands $band upper]
    dict set channel_y $band [expr {([lindex $lower 1] + [lindex $upper 0]) / 2.0}]
}

set stripe_limits {}
foreach band {1 2 3} {
    set below [expr {$band + 1}]
    lappend stripe_limits [expr {([lindex [dict get $bands $band lower] 0] + [lindex [dict get $bands $below upper] 1]) / 2.0}]
}

proc stripe_of {y} {
    global stripe_limits
    set band 1
    foreach limit $stripe_limits {
        if {$y >= $limit} { return $band }
        incr band
    }
    return $band
}

foreach band {1 2 3 4} {
    puts [format "cts: band %d channel at y %.1f um" $band [dict get $channel_y $band]]
}

# ==============================================================================
# Sinks of clk_core
# ==============================================================================
# Macro clock pins and clock gates leave the port net. Registers stay on it
# until the trunk takes them over. A macro's BIST clock pin follows its A_CLK
# onto the same leaf net: the kit's Liberty times A_DOUT from A_CLK alone, so
# a BIST clock balanced as a sink of its own would move the read's lead unseen.

set port_net [[$block findBTerm clk_core] getNet]
set macros   {}
set gates    {}
set macro_followers {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        if {[[$iterm getMTerm] getName] eq "A_CLK"} {
            lappend macros [list $inst A_CLK]
        } else {
            dict lappend macro_followers [$inst getName] $iterm
        }
        $iterm disconnect
    } elseif {[[$inst getMaster] getName] eq $clock_gate_master} {
        lappend gates $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $macros] macro clock pins, [llength $gates] clock gates on clk_core"

# registers on each side of every macro, as the clock check finds them
set macro_registers {}
foreach entry $macros {
    lassign $entry inst clock_pin
    set inputs  {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getName] eq $clock_pin} continue
        # the BIST pins come from the test controller, not the register rows
        if {[string match A_BIST_* [[$iterm getMTerm] getName]]} continue
        set pin [sta_pin $inst [[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            lappend outputs $pin
        } else {
            lappend inputs $pin
        }
    }
    set pins {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[string match $test_controller.* [get_full_name [get_cells -of_objects $pin]]]} continue
        if {[get_property $pin is_register_clock]} { lappend pins $pin }
    }
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        foreach other [get_pins -quiet -of_objects [get_cells -of_objects $pin]] {
            if {[get_property $other is_register_clock]} { lappend pins $other }
        }
    }
    dict set macro_registers [$inst getName] [lsort -unique $pins]
}

# ==============================================================================
# Trunk
# ==============================================================================
# clk_core enters at the middle of the west edge, between bands 2 and 3. The
# trunk runs north and south along the middle of the spine to a point halfway
# between two channels, and each band's branch starts at its channel mouth.
# The clock gates, which sit near the middle of the block, get a branch of
# their own from the root, since their trees are deeper than a band's.

set port_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set port_y   [microns [[$port_pin getBBox] yMin]]
set trunk_x  [expr {$spine / 2.0}]
set mouth_x  [expr {$spine - 10.0}]
set north_y  [expr {([dict get $channel_y 1] + [dict get $channel_y 2]) / 2.0}]
set south_y  [expr {([dict get $channel_y 3] + [dict get $channel_y 4]) / 2.0}]

set root  [clock_buffer clock_root $trunk_master $port_net 2.0 $port_y]
set north [clock_buffer clock_trunk_north_1 $trunk_master $root $trunk_x [expr {($port_y + $north_y) / 2.0}]]
set north [clock_buffer clock_trunk_north_2 $trunk_master $north $trunk_x $north_y]
set south [clock_buffer clock_trunk_south_1 $trunk_master $root $trunk_x [expr {($port_y + $south_y) / 2.0}]]
set south [clock_buffer clock_trunk_south_2 $trunk_master $south $trunk_x $south_y]

set band_nets {}
foreach band {1 2 3 4} {
    set trunk [expr {$band <= 2 ? $north : $south}]
    dict set band_nets $band [clock_buffer clock_band_$band $trunk_master $trunk $mouth_x [dict get $channel_y $band]]
}

# Gate branches run from the root to the gates' mean position. The gates are
# shared evenly among the fewest branch buffers that take at most seven each,
# so the branches carry like loads, and each net stays under the library's
# fanout limit of eight when the route stage's antenna repair adds a diode.
set gate_groups {}
set index 0
set group_count [expr {([llength $gates] + 6) / 7}]
foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $gates] {
    dict lappend gate_groups [expr {$index * $group_count / [llength $gates]}] $iterm
    incr index
}
dict for {group members} $gate_groups {
    set gate_x [mean [lmap iterm $members { lindex [center [$iterm getInst]] 0 }]]
    set gate_y [mean [lmap iterm $members { lindex [center [$iterm getInst]] 1 }]]
    set gate_net [clock_buffer clock_gates_$group $trunk_master $root $gate_x $gate_y]
    foreach iterm $members {
        $iterm connect $gate_net
    }
}

# Spare flops are sinks of their band's tree like the other registers, so
# each gets a leaf beside it. Joined to a finished tree, they hung up to 1.4 mm
# from the nearest leaf with room, and their clock slew reached 147 ps at the
# typical corner against sign-off's 150 ps. They are open to the tree only while
# it connects them.
set spare_flops [lsearch -all -inline -not [lmap inst [concat {*}[dict values [spare_clusters]]] {
    expr {[[$inst getMaster] isSequential] ? $inst : ""}
}] {}]
foreach inst $spare_flops {
    $inst setDoNotTouch 0
}

# registers move to the branch of their stripe
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq "clock_root"} continue
    $iterm disconnect
    $iterm connect [dict get $band_nets [stripe_of [lindex [center $inst] 1]]]
}

# ==============================================================================
# Branch trees
# ==============================================================================
# The tree builder works below the trunk only: on each band branch, behind
# each clock gate and on the local clk_ring tree in the north-west corner.

set tree_nets [lmap band {1 2 3 4} { [dict get $band_nets $band] getName }]
foreach iterm $gates {
    lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
set ring_net [[$block findBTerm clk_ring] getNet]
lappend tree_nets [$ring_net getName]
foreach iterm [$ring_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $clock_gate_master} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size 8 -max_slew $tree_slew
foreach inst $spare_flops {
    $inst setDoNotTouch 1
}

# Timing of the tree at the slow corner, ideal data, no derates, on the
# wires of a global route. Estimated from the placement alone, the clock wires
# of two branches differed by up to 0.1 ns from what the router then gave them,
# which undid the balance below.
set ::clock_tree_built 1
read_flow_sdc
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
set_global_routing
global_route -allow_congestion
estimate_parasitics -global_routing

# ==============================================================================
# Balance of the branches
# ==============================================================================
# Every band branch and every gate is a group, entered at one pin (the band
# buffer's input or the gate's clock pin). The earlier groups are delayed at
# that pin until their mean arrival meets the latest group's.

proc entry_of {iterm} {
    global clock_gate_master
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $clock_gate_master} { return [$inst findITerm CLK] }
        if {[string match clock_band_* [$inst getName]]} { return [$inst findITerm A] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set groups {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [$block findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set entry [entry_of [$inst findITerm CLK]]
    if {$entry eq ""} continue
    dict lappend groups $entry $pin
}

# Every group is brought to one target arrival by moves at its entry, each
# tried and kept only if it brings the group's mean closer without passing
# the target by more than the tolerance: one more cell in front of the entry
# pin, another master for such a cell, or another size for the group's first
# buffers (the band buffer, or the buffers behind a gate) within the tree's
# slew. The target lies 0.12 ns above the latest group, so that every group
# reaches it from below, and direct paths between two groups need no hold
# delay. A move on one group loads the trunk that it shares with others, so
# the groups are taken again until they agree.
proc first_buffers {entry} {
    set inst [$entry getInst]
    if {[string match clock_band_* [$inst getName]]} {
        return [list $inst]
    }
    set buffers {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match sg13g2_buf_* [[$load getMaster] getName]]} { lappend buffers $load }
    }
    return $buffers
}

proc worst_slew {buffers} {
    set worst 0.0
    foreach buffer $buffers {
        foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [get_property [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]] slew_max]
            if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

proc resize {buffers master} {
    foreach buffer $buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master]
    }
}

set sizes       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tolerance   0.01
set fine_cells  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set means       [lsort -real [lmap {entry pins} $groups { mean_arrival $pins }]]
set target      [expr {[lindex $means end] + 0.12}]
set delay_cells 0
set inserted    {}

# The packer's output buffer takes the merge engine's side and top
# accumulators directly, with one clock-to-output and a short wire between
# them. Balanced at the slow corner, its branch still reached those registers
# 0.15 ns after the merge branch at the fast corner, where its longer wires
# shrink less than the merge branch's buffers, and the 1,536 paths took some
# 1,300 hold cells. Its branch is therefore aimed 0.25 ns before the others at
# the slow corner. Its own loads are the packer's output registers, whose
# paths keep more than 3 ns of setup slack (gate_early in setup.tcl).
proc group_target {entry} {
    global target gate_early
    set name [[$entry getInst] getName]
    expr {$target - ([dict exists $gate_early $name] ? [dict get $gate_early $name] : 0.0)}
}

for {set pass 0} {$pass < 4} {incr pass} {
    set errors [lmap {entry pins} $groups { expr {abs([mean_arrival $pins] - [group_target $entry])} }]
    if {[tcl::mathfunc::max {*}$errors] < $tolerance} break
    dict for {entry pins} $groups {
        set goal    [group_target $entry]
        set name    [string map {. _ / _} [[$entry getInst] getName]]
        set buffers [first_buffers $entry]
        set pin     [get_full_name [sta_pin [$entry getInst] [[$entry getMTerm] getName]]]
        if {![dict exists $inserted $name]} { dict set inserted $name {} }
        for {set move 0} {$move < 12} {incr move} {
            set error [expr {abs([mean_arrival $pins] - $goal)}]
            if {$error < $tolerance / 2} break
            set best [list $error ""]

            # one more cell in front of the entry
            foreach master [concat $delay_masters $fine_cells] {
                set cell [insert_buffer -buffer_cell $master -load_pins [list $pin] \
                    -location [center [$entry getInst]] -buffer_name clock_trial -net_name clock_trial_net]
                set mean  [mean_arrival $pins]
                remove_buffers [list [get_name $cell]]
                set trial [expr {abs($mean - $goal)}]
                if {$mean < $goal + $tolerance && $trial < [lindex $best 0] - 0.002} { set best [list $trial delay $master] }
            }

            # another master for a cell already in front of the entry
            foreach cell [dict get $inserted $name] {
                set inst     [$block findInst $cell]
                set original [[$inst getMaster] getName]
                foreach master [concat $delay_masters $fine_cells] {
                    if {$master eq $original} continue
                    $inst swapMaster [$db findMaster $master]
                    set mean  [mean_arrival $pins]
                    set trial [expr {abs($mean - $goal)}]
                    if {$mean < $goal + $tolerance && $trial < [lindex $best 0] - 0.002} { set best [list $trial swap $master $cell] }
                }
                $inst swapMaster [$db findMaster $original]
            }

            # another size of the first buffers
            if {[llength $buffers]} {
                set original [[[lindex $buffers 0] getMaster] getName]
                foreach master $sizes {
                    if {$master eq $original} continue
                    resize $buffers $master
                    set mean  [mean_arrival $pins]
                    set trial [expr {abs($mean - $goal)}]
                    if {[worst_slew $buffers] <= $tree_slew && $mean < $goal + $tolerance && $trial < [lindex $best 0] - 0.002} {
                        set best [list $trial size $master]
                    }
                }
                resize $buffers $original
            }

            # Where no single move helps, a cell already there takes another
            # master and one more cell follows it, since the step between two
            # delay cells can be larger than the distance left.
            if {[lindex $best 1] eq ""} {
                foreach cell [dict get $inserted $name] {
                    set inst     [$block findInst $cell]
                    set original [[$inst getMaster] getName]
                    foreach master [concat $delay_masters $fine_cells] {
                        if {$master eq $original} continue
                        $inst swapMaster [$db findMaster $master]
                        foreach other [concat $delay_masters $fine_cells] {
                            set trial_cell [insert_buffer -buffer_cell $other -load_pins [list $pin] \
                                -location [center [$entry getInst]] -buffer_name clock_trial -net_name clock_trial_net]
                            set mean  [mean_arrival $pins]
                            remove_buffers [list [get_name $trial_cell]]
                            set trial [expr {abs($mean - $goal)}]
                            if {$mean < $goal + $tolerance && $trial < [lindex $best 0] - 0.002} {
                                set best [list $trial pair $master $cell $other]
                            }
                        }
                    }
                    $inst swapMaster [$db findMaster $original]
                }
            }

            lassign $best error kind master cell other
            if {$kind eq ""} break
            switch -- $kind {
                delay {
                    set cell [insert_buffer -buffer_cell $master -load_pins [list $pin] -location [center [$entry getInst]] \
                        -buffer_name clock_balance_${name}_delay -net_name clock_balance_${name}_delay_net]
                    dict lappend inserted $name [get_name $cell]
                    incr delay_cells
                }
                swap {
                    [$block findInst $cell] swapMaster [$db findMaster $master]
                }
                pair {
                    [$block findInst $cell] swapMaster [$db findMaster $master]
                    set cell [insert_buffer -buffer_cell $other -load_pins [list $pin] -location [center [$entry getInst]] \
                        -buffer_name clock_balance_${name}_delay -net_name clock_balance_${name}_delay_net]
                    dict lappend inserted $name [get_name $cell]
                    incr delay_cells
                }
                size {
                    resize $buffers $master
                }
            }
        }
    }
}

dict for {entry pins} $groups {
    lassign [spread $pins] first last average
    puts [format "cts: group %-32s %5d registers, %.3f to %.3f ns, mean %.3f" \
        [[$entry getInst] getName] [llength $pins] $first $last $average]
}
puts "cts: $delay_cells delay cells balance the branches"

# ==============================================================================
# Macro clock lead
# ==============================================================================
# Each macro's clock leads its read, write and address registers. A macro
# branch leaves the trunk at the band's junction, runs along the channel to the
# west and east macro pins, and ends in one buffer per macro, which is then
# delayed until the lead is on target.

set macro_bands {}
foreach entry [plan_macros] {
    lassign $entry band column place name
    dict set macro_bands $name [list $band $column]
}

set channel_nets {}
foreach band {1 2 3 4} {
    set trunk [expr {$band <= 2 ? $north : $south}]
    dict set channel_nets $band mouth [clock_buffer clock_channel_$band $branch_master $trunk $mouth_x [dict get $channel_y $band]]
}

foreach entry $macros {
    lassign $entry inst clock_pin
    lassign [dict get $macro_bands [$inst getName]] band column
    set pin_box [[$inst findITerm $clock_pin] getBBox]
    set pin_x   [microns [$pin_box xMin]]
    set pin_y   [microns [$pin_box yMin]]
    if {![dict exists $channel_nets $band $column]} {
        set source [dict get $channel_nets $band mouth]
        if {$column eq "east"} {
            if {![dict exists $channel_nets $band west]} {
                set west_x [expr {[lindex [center $inst] 0] - $macro_width - $macro_gap}]
                dict set channel_nets $band west [clock_buffer clock_channel_${band}_west $branch_master $source \
                    [expr {$west_x + $macro_width / 2}] [dict get $channel_y $band]]
            }
            set source [dict get $channel_nets $band west]
        }
        dict set channel_nets $band $column [clock_buffer clock_channel_${band}_$column $branch_master $source \
            $pin_x [dict get $channel_y $band]]
    }
    set name  [string map {. _ / _} [$inst getName]]
    set leaf  [clock_buffer clock_macro_$name $leaf_master [dict get $channel_nets $band $column] $pin_x $pin_y]
    [$inst findITerm $clock_pin] connect $leaf
    if {[dict exists $macro_followers [$inst getName]]} {
        foreach iterm [dict get $macro_followers [$inst getName]] {
            $iterm connect $leaf
        }
    }
}

# The middle of each macro's register spread is set to the target lead: delay
# cells first, then the size of the leaf buffer for the last few picoseconds.
proc lead_error {inst clock_pin} {
    global macro_registers lead_target
    lassign [spread [dict get $macro_registers [$inst getName]]] first last
    expr {($first + $last) / 2.0 - [arrival [sta_pin $inst $clock_pin]] - $lead_target}
}

lassign [lindex $macros 0] inst clock_pin
set leaf [$block findInst clock_macro_[string map {. _ / _} [$inst getName]]]
puts "cts: delay cells at a macro: [calibrate [$leaf findITerm A] [list [sta_pin $inst $clock_pin]]]"

# leaf size that brings the lead nearest the target: error, master, signed error
proc best_leaf {leaf inst clock_pin} {
    global leaf_sizes db
    set best {}
    foreach master $leaf_sizes {
        $leaf swapMaster [$db findMaster $master]
        set error [lead_error $inst $clock_pin]
        if {$best eq "" || abs($error) < [lindex $best 0]} {
            set best [list [expr {abs($error)}] $master $error]
        }
    }
    $leaf swapMaster [$db findMaster [lindex $best 1]]
    return $best
}

set lead_cells 0
foreach entry $macros {
    lassign $entry inst clock_pin
    set name [string map {. _ / _} [$inst getName]]
    set leaf [$block findInst clock_macro_$name]
    set macro_pin [sta_pin $inst $clock_pin]
    set error [lead_error $inst $clock_pin]
    if {$error < -$lead_step} {
        error [format "cts: %s is clocked %.3f ns too late for its lead" [$inst getName] [expr {-$error}]]
    }
    incr lead_cells [delay_to [$leaf findITerm A] [list $macro_pin] [expr {[arrival $macro_pin] + $error}] $lead_step clock_lead_$name]

    set best [best_leaf $leaf $inst $clock_pin]

    # A macro still early by more than the half step tries one more small
    # delay cell, which the leaf size then evens out; it stays if that is closer.
    if {[lindex $best 2] > $lead_step / 2} {
        set cell [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [get_full_name [sta_pin $leaf A]]] \
            -location [center $leaf] -buffer_name clock_lead_${name}_delay -net_name clock_lead_${name}_delay_net]
        set other [best_leaf $leaf $inst $clock_pin]
        if {[lindex $other 0] < [lindex $best 0]} {
            set best $other
            incr lead_cells
        } else {
            remove_buffers [list [get_name $cell]]
            $leaf swapMaster [$db findMaster [lindex $best 1]]
        }
    }
}
puts "cts: $lead_cells delay cells set the macro clock lead"

# lead of every macro over each of its registers
proc report_lead {stream} {
    global macros macro_registers lead_min lead_max
    set misses 0
    foreach entry $macros {
        lassign $entry inst clock_pin
        set macro_arrival [arrival [sta_pin $inst $clock_pin]]
        set leads [lmap pin [dict get $macro_registers [$inst getName]] { expr {[arrival $pin] - $macro_arrival} }]
        set leads [lsort -real $leads]
        set first [lindex $leads 0]
        set last  [lindex $leads end]
        set state [expr {$first >= $lead_min && $last <= $lead_max ? "ok" : "MISS"}]
        if {$state ne "ok"} { incr misses }
        set line [format "cts: lead %-26s %4d registers, %.3f to %.3f ns, mean %.3f  %s" \
            [$inst getName] [llength $leads] $first $last [mean $leads] $state]
        puts $line
        puts $stream $line
    }
    return $misses
}

set stream [open $report_dir/clock_lead.rpt w]
puts $stream "# macro clock lead at the slow corner after the tree, nominal delays"
set lead_misses [report_lead $stream]
close $stream
if {$lead_misses} {
    puts "cts: $lead_misses macros miss the lead band before repair"
}

# ==============================================================================
# Timing repair at both corners
# ==============================================================================
# The constraints are read again with the tree built, which restores the
# derates and moves the port budgets to the registers' mean clock arrival.
# The clock network is kept out of the repair, so the lead stays as built.

set clock_cells [get_cells -quiet {clock_* clkbuf_* clkload*}]
set_dont_touch $clock_cells
puts "cts: [llength $clock_cells] clock tree cells held"

read_flow_sdc
estimate_parasitics -placement
repair_design

repair_timing -setup -setup_margin $setup_margin

set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts "cts: hold repair added $hold_cells cells"

detailed_placement
check_placement -verbose
global_connect
check_supply_pins cts

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 3 > $report_dir/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits 3 > $report_dir/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_drv.rpt
report_clock_skew > $report_dir/cts_skew.rpt

set summary [open $report_dir/cts_summary.txt w]
proc figure {stream key value} {
    puts $stream "$key $value"
    puts "cts: $key $value"
}
foreach corner $corners {
    set scene [sta::find_scene $corner]
    figure $summary ${corner}_wns_ns  [format %.3f [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
    figure $summary ${corner}_tns_ns  [format %.3f [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
    figure $summary ${corner}_hold_ns [format %.3f [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}

# functional mode as sign-off reads it
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 3 > $report_dir/cts_setup_paths_func.rpt
figure $summary func_wns_ns  [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]
figure $summary func_tns_ns  [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
figure $summary func_hold_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]
unset_case_analysis [get_ports {test_mode scan_en}]

figure $summary hold_cells $hold_cells
figure $summary balance_cells $delay_cells
figure $summary lead_cells $lead_cells

# lead after repair, measured as before the repair
foreach edge {-early -late} {
    set_timing_derate $edge 1.0 -cell_delay
    set_timing_derate $edge 1.0 -net_delay
}
set stream [open $report_dir/clock_lead.rpt a]
puts $stream "# after repair and detailed placement"
set lead_misses [report_lead $stream]
close $stream
figure $summary lead_misses $lead_misses
read_flow_sdc

# spare cells apart from the function's
lassign [check_spares] spare_faults spare_cells spare_area
if {[llength $spare_faults]} {
    error "cts: spare cells: [join [lrange $spare_faults 0 4] {, }]"
}

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
figure $summary cells [expr {[llength [$block getInsts]] - $spare_cells}]
figure $summary cell_area_um2 [format %.0f [expr {$area - $spare_area}]]
figure $summary spare_cells $spare_cells
figure $summary spare_area_um2 [format %.0f $spare_area]
close $summary

stage_done 7_cts
