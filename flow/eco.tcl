# ------------------------------------------------------------------------------
# eco.tcl : repair round on the routed database
# ------------------------------------------------------------------------------

set flow_scripts [file dirname [file normalize [info script]]]
source $flow_scripts/setup.tcl
load_stage 8_route
set ::clock_tree_built 1
read_flow_sdc
set_flow_rc

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

set_dont_use {sg13g2_lgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_max_fanout 8 [current_design]
set_dont_touch [get_cells -quiet {clock_* clkbuf_* clkload*}]
set_global_routing

set setup_margin 0.1
set hold_margin  0.03
set slew_margin  40
set cap_margin   35
set wire_length  800
set clock_slew   0.20
set clock_sizes  {
    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
}
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc figure {stream key value} {
    puts $stream "$key $value"
    puts "eco: $key $value"
}

# ==============================================================================
# Parasitics
# ==============================================================================
# The routed wires are extracted as sign-off extracts them: OpenROAD's
# extractor on the DEF, and one file a corner with that corner's capacitance.
# The router's own extraction of the same wires with the same rules reads 2.6%
# more capacitance, and 7% more on the clock nets (run 28), which moved the
# macro clock leads by up to 0.03 ns. The files are read back, so that they
# stay with the nets that a round leaves alone.

proc read_routed_parasitics {} {
    global build_dir corners
    write_def $build_dir/8_eco_extract.def
    set env_names [list EXTRACT_DEF=$build_dir/8_eco_extract.def EXTRACT_PREFIX=$build_dir/8_eco]
    set log $build_dir/logs/8_eco_extract.log
    if {[catch {exec env {*}$env_names {*}$::env(EXTRACT_COMMAND) [file join $::flow_scripts extract.tcl] > $log 2>@1} message]} {
        error "eco: extraction failed ($log): $message"
    }
    foreach corner $corners {
        set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$corner_option $build_dir/8_eco_$corner.spef
    }
}

# ==============================================================================
# What is left to fix
# ==============================================================================
# Functional mode as sign-off reads it decides; shift mode runs at 50 ns.

proc misses {} {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set setup [expr {[sta::worst_slack_cmd max] < $::setup_margin * 1e-9 / 2}]
    set hold  [expr {[sta::worst_slack_cmd min] < 0}]
    puts [format "eco: func mode setup %.3f ns, hold %.3f ns" \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
    unset_case_analysis [get_ports {test_mode scan_en}]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    list $setup $hold $limits [dict size [slow_clock_drivers]] [llength [macros_off_lead]]
}

# Register clock pins whose slew at the slow corner exceeds the aim, which
# keeps sign-off's 150 ps at the typical corner, and their drivers.
proc slow_clock_drivers {} {
    global clock_slew clock_sizes
    set drivers {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= $clock_slew} continue
        set inst [[ord::get_db_block] findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]
        set net  [[$inst findITerm [get_name [get_property $pin liberty_port]]] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        dict set drivers [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]
    }
    return $drivers
}

# the next size of a clock buffer or inverter, or the same at the largest
proc next_size {master} {
    global clock_sizes
    foreach family $clock_sizes {
        set index [lsearch $family $master]
        if {$index >= 0 && $index < [llength $family] - 1} {
            return [lindex $family [expr {$index + 1}]]
        }
    }
    return $master
}

# Buffers and inverters that still drive a net over its slew or load limit
# take the largest size of their kind. A route between bands in the east
# column runs through the spine, since the column gaps are closed, and some
# repeaters from the route stage's estimate end on 2 to 4 mm of wire, whose
# resistance a small driver cannot charge within the limits, while the
# repair's new buffers are routed the same long way again.

proc strengthen_limit_drivers {} {
    global clock_sizes report_dir
    set block [ord::get_db_block]
    report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_limits.rpt
    set stream [open $report_dir/eco_limits.rpt]
    set text [read $stream]
    close $stream
    set drivers {}
    foreach line [split $text "\n"] {
        if {![string match *VIOLATED* $line]} continue
        set pin [get_pins -quiet [lindex [regexp -inline {\S+} $line] 0]]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set db_net [$block findNet [string map {\\ {}} [get_full_name $net]]]
        if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
        set driver [$db_net getFirstOutput]
        if {$driver ne "NULL"} { dict set drivers [[$driver getInst] getName] 1 }
    }
    set count 0
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        if {[$inst isDoNotTouch]} continue
        foreach family $clock_sizes {
            set largest [lindex $family end]
            if {[lsearch $family [[$inst getMaster] getName]] >= 0 && [[$inst getMaster] getName] ne $largest} {
                $inst swapMaster [[ord::get_db] findMaster $largest]
                incr count
            }
        }
    }
    puts "eco: $count drivers of nets over their slew or load limit set to the largest size"
}

# Macro inputs whose slew at the slow corner lies above a share of the macro's
# own limit get a buffer beside the pin. A long net that ends on a macro pin
# keeps a slow edge there even after repair_design has met its margin, because
# sign-off's extraction reads such nets about 10% heavier.

set macro_pin_slew    0.30
set macro_pin_buffers 0

proc buffer_slow_macro_inputs {} {
    global macro_pin_slew macro_pin_buffers
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin  [get_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew] || $slew <= $macro_pin_slew} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            incr count
            set name "macro_input_[incr macro_pin_buffers]"
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [get_full_name $pin]] \
                -location [list [microns $x] [microns $y]] -buffer_name ${name} -net_name ${name}_net
        }
    }
    puts "eco: $count macro inputs buffered at the pin"
}

# ==============================================================================
# Macro clock lead
# ==============================================================================
# The tree stage sets each macro's lead on a global route. The routed clock
# nets reach some registers later or earlier than that, so the lead is
# measured again on the extracted wires as the project's clock check reads it:
# at the slow corner, midway between the early and the late arrival, derates
# included. A macro whose register spread comes within the aim of either end
# of the band has the middle of its spread set to the middle of the band: by
# the size of its leaf clock buffer, by another master for a lead cell already
# in front of the leaf, or by one more delay cell there.

set lead_min    0.3
set lead_max    0.5
set lead_aim    0.03
set leaf_sizes  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set lead_cells  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

proc sta_pin {inst pin} {
    get_pins [string map {\\ {}} "[$inst getName]/$pin"]
}

# The timer's pin properties give the extremes over both corners, so the
# rising edge's paths of the slow corner are read one by one, in ns.
proc lead_arrival {pin} {
    set early {}
    set late  {}
    foreach vertex [$pin vertices] {
        foreach min_max {min max} {
            set iterator [$vertex path_iterator rise $min_max]
            while {[$iterator has_next]} {
                set path [$iterator next]
                if {[lindex [$path tag] 1] ne "slow"} continue
                if {$min_max eq "min"} {
                    lappend early [expr {[$path arrival] * 1e9}]
                } else {
                    lappend late [expr {[$path arrival] * 1e9}]
                }
            }
            $iterator finish
        }
    }
    if {[llength $early] == 0 || [llength $late] == 0} {
        error "eco: no slow-corner clock arrival at [get_full_name $pin]"
    }
    expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0}
}

# macro, its clock pin and the clock pins of the registers on both sides
proc macro_lead_registers {} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set clock_pin ""
        set inputs  {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set pin [sta_pin $inst [[$iterm getMTerm] getName]]
            if {[[$iterm getMTerm] getName] eq "A_CLK"} {
                set clock_pin $pin
            } elseif {[string match A_BIST_* [[$iterm getMTerm] getName]]} {
                continue
            } elseif {[$iterm isOutputSignal]} {
                lappend outputs $pin
            } else {
                lappend inputs $pin
            }
        }
        set pins {}
        foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
            if {[string match $::test_controller.* [get_full_name [get_cells -of_objects $pin]]]} continue
            if {[get_property $pin is_register_clock]} { lappend pins $pin }
        }
        foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
            foreach other [get_pins -quiet -of_objects [get_cells -of_objects $pin]] {
                if {[get_property $other is_register_clock]} { lappend pins $other }
            }
        }
        lappend result [list $inst $clock_pin [lsort -unique $pins]]
    }
    return $result
}

# first and last lead of a macro's registers
proc lead_span {clock_pin registers} {
    sta::find_timing
    set macro_arrival [lead_arrival $clock_pin]
    set leads [lsort -real [lmap pin $registers { expr {[lead_arrival $pin] - $macro_arrival} }]]
    list [lindex $leads 0] [lindex $leads end]
}

proc off_aim {span} {
    global lead_min lead_max lead_aim
    lassign $span first last
    expr {$first < $lead_min + $lead_aim || $last > $lead_max - $lead_aim}
}

# macros whose lead comes within the aim of either end of the band
proc macros_off_lead {} {
    set off {}
    foreach entry [macro_lead_registers] {
        lassign $entry inst clock_pin registers
        set span [lead_span $clock_pin $registers]
        puts [format "eco: lead %-26s %.3f to %.3f ns" [$inst getName] {*}$span]
        if {[off_aim $span]} {
            lappend off $entry
        }
    }
    return $off
}

# distance of a span's middle from the band's middle, plus one where the
# span comes within the aim of either end
proc lead_cost {span} {
    global lead_min lead_max
    lassign $span first last
    expr {abs(($first + $last) / 2.0 - ($lead_min + $lead_max) / 2.0) + [off_aim $span]}
}

# leaf size with the lowest cost: cost and master
proc best_leaf_size {leaf clock_pin registers} {
    global leaf_sizes
    set best {}
    foreach master $leaf_sizes {
        $leaf swapMaster [[ord::get_db] findMaster $master]
        set cost [lead_cost [lead_span $clock_pin $registers]]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $master]
        }
    }
    $leaf swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    return $best
}

# the lead cells in front of a leaf, nearest first
proc cells_before {leaf name} {
    set cells {}
    set net [[$leaf findITerm A] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match clock_lead_${name}_* [$inst getName]]} break
        lappend cells $inst
        set net [[$inst findITerm A] getNet]
    }
    return $cells
}

proc center_macro_leads {} {
    global lead_cells
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set centered 0
    set off [macros_off_lead]
    foreach entry $off {
        lassign $entry inst clock_pin registers
        set name [string map {. _ / _} [$inst getName]]
        set leaf [$block findInst clock_macro_$name]
        if {$leaf eq "NULL"} {
            error "eco: no leaf clock buffer clock_macro_$name"
        }
        $leaf setDoNotTouch 0
        set best [concat [best_leaf_size $leaf $clock_pin $registers] {{} {}}]

        # another master for a lead cell already there, with each leaf size
        foreach cell [cells_before $leaf $name] {
            set original [[$cell getMaster] getName]
            $cell setDoNotTouch 0
            foreach master $lead_cells {
                if {$master eq $original} continue
                $cell swapMaster [$db findMaster $master]
                set other [best_leaf_size $leaf $clock_pin $registers]
                if {[lindex $other 0] < [lindex $best 0]} {
                    set best [list {*}$other $cell $master]
                }
            }
            $cell swapMaster [$db findMaster $original]
            $cell setDoNotTouch 1
        }
        lassign $best cost leaf_master cell master
        if {$cell ne ""} {
            $cell setDoNotTouch 0
            $cell swapMaster [$db findMaster $master]
            $cell setDoNotTouch 1
        }
        $leaf swapMaster [$db findMaster $leaf_master]

        # one more delay cell, where the macro is still early
        if {$cost >= 1.0} {
            foreach master [lreverse $lead_cells] {
                set new [insert_buffer -buffer_cell $master -load_pins [list [get_full_name [sta_pin $leaf A]]] \
                    -location [center_of $leaf] -buffer_name clock_lead_${name}_late -net_name clock_lead_${name}_late_net]
                set other [best_leaf_size $leaf $clock_pin $registers]
                if {[lindex $other 0] < $cost} {
                    lassign $other cost leaf_master
                    [$block findInst [get_name $new]] setDoNotTouch 1
                    break
                }
                remove_buffers [list [get_name $new]]
                $leaf swapMaster [$db findMaster $leaf_master]
            }
        }
        $leaf setDoNotTouch 1
        lassign [lead_span $clock_pin $registers] first last
        puts [format "eco: lead of %s set to %.3f to %.3f ns (leaf %s)" [$inst getName] $first $last $leaf_master]
        incr centered
    }
    puts "eco: $centered macro clock leads set again"
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ==============================================================================
# Balance of the gated branches
# ==============================================================================
# The tree stage brings every band branch and clock gate to one arrival on a
# global route. Routed and extracted, the branches behind the gates of one
# layout reached their registers up to 0.4 ns before the band branches did,
# which spread a lane's registers over more than its macro's lead band and
# took that much from the port registers' budgets. Each gate whose registers'
# mean arrival lies more than the tolerance from the band branches' mean, less
# its planned early arrival, has its balance cells take other masters, one
# cell at a time, while that brings the mean closer. Arrivals are read as the
# leads are.

set balance_tolerance 0.03
set balance_masters   {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# band buffer or clock gate that a register's clock comes through
proc clock_entry {inst} {
    global clock_gate_master
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        if {[[$cell getMaster] getName] eq $clock_gate_master} { return $cell }
        if {[string match clock_band_* [$cell getName]]} { return $cell }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

# entry cell name and the clock pins of its registers
proc clock_groups {} {
    set groups {}
    set block [ord::get_db_block]
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set inst [$block findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
        set entry [clock_entry $inst]
        if {$entry eq "" || [get_name [get_property $pin clocks]] ne "clk_core"} continue
        dict lappend groups [$entry getName] $pin
    }
    return $groups
}

proc mean_lead_arrival {pins} {
    sta::find_timing
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [lead_arrival $pin]}]
    }
    expr {$sum / [llength $pins]}
}

# the balance cells in front of a gate's clock pin, nearest first
proc balance_cells {gate} {
    set tag [string map {. _ / _} [$gate getName]]
    set cells {}
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match clock_balance_${tag}_delay* [$inst getName]]} break
        lappend cells $inst
        set net [[$inst findITerm A] getNet]
    }
    return $cells
}

proc balance_gates {} {
    global balance_tolerance balance_masters gate_early
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set groups [clock_groups]
    set band_pins {}
    dict for {name pins} $groups {
        if {[string match clock_band_* $name]} { lappend band_pins {*}$pins }
    }
    set band_mean [mean_lead_arrival $band_pins]
    set moved 0
    dict for {name pins} $groups {
        if {[string match clock_band_* $name]} continue
        set goal [expr {$band_mean - ([dict exists $gate_early $name] ? [dict get $gate_early $name] : 0.0)}]
        set error [expr {abs([mean_lead_arrival $pins] - $goal)}]
        if {$error < $balance_tolerance} continue
        set before $error
        foreach cell [balance_cells [$block findInst $name]] {
            set original [[$cell getMaster] getName]
            set best [list $error $original]
            $cell setDoNotTouch 0
            foreach master $balance_masters {
                if {$master eq $original} continue
                $cell swapMaster [$db findMaster $master]
                set trial [expr {abs([mean_lead_arrival $pins] - $goal)}]
                if {$trial < [lindex $best 0] - 0.002} { set best [list $trial $master] }
            }
            lassign $best error master
            $cell swapMaster [$db findMaster $master]
            $cell setDoNotTouch 1
        }

        # A branch still early, with too few balance cells to resize, gets a
        # new one in front of its gate, of the master that comes nearest.
        set gate [$block findInst $name]
        set pin  [get_full_name [sta_pin $gate CLK]]
        set tag  [string map {. _ / _} $name]
        for {set added 0} {$added < 3 && $error >= $balance_tolerance && [mean_lead_arrival $pins] < $goal} {incr added} {
            set best [list $error ""]
            foreach master $balance_masters {
                set trial_cell [insert_buffer -buffer_cell $master -load_pins [list $pin] -location [center_of $gate] \
                    -buffer_name clock_balance_trial -net_name clock_balance_trial_net]
                set trial [expr {abs([mean_lead_arrival $pins] - $goal)}]
                remove_buffers [list [get_name $trial_cell]]
                if {$trial < [lindex $best 0] - 0.002} { set best [list $trial $master] }
            }
            lassign $best trial master
            if {$master eq ""} break
            set cell [insert_buffer -buffer_cell $master -load_pins [list $pin] -location [center_of $gate] \
                -buffer_name clock_balance_${tag}_delay -net_name clock_balance_${tag}_delay_net]
            [$block findInst [get_name $cell]] setDoNotTouch 1
            set error $trial
        }
        puts [format "eco: gate %-30s %4d registers, %.3f ns from the band mean, now %.3f" $name [llength $pins] $before $error]
        incr moved
    }
    puts [format "eco: %d gated branches balanced again to the band mean of %.3f ns" $moved $band_mean]
}

# ==============================================================================
# Rounds
# ==============================================================================
# Cells that stand are locked, so only new and resized cells move. The wires of
# every net on a new, resized or moved cell are removed and routed again. A
# round can leave new long nets of its own, so up to three rounds are made.
# Slew and load keep a wide margin, because sign-off's extraction reads some
# nets about 10% heavier than the estimate of a new net.

proc eco_round {summary round {kind repair}} {
    global block report_dir fill_masters slew_margin cap_margin wire_length setup_margin hold_margin
    remove_fillers

    # Fixed macros stand too, so that their nets keep their wires.
    set standing {}
    foreach inst [$block getInsts] {
        dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }

    global_route -start_incremental
    if {$kind eq "limits"} {
        strengthen_limit_drivers
    } else {
        dict for {name master} [slow_clock_drivers] {
            set inst [$block findInst $name]
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster [next_size $master]]
            $inst setDoNotTouch 1
        }
        balance_gates
        center_macro_leads
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $wire_length
        buffer_slow_macro_inputs
        repair_timing -setup -setup_margin $setup_margin
        repair_timing -hold -hold_margin $hold_margin
    }

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $standing $name] && [lindex [dict get $standing $name] 0] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
            continue
        }
        if {[dict exists $standing $name] && [dict get $standing $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    figure $summary round_${round}_rerouted_nets [dict size $touched]

    figure $summary round_${round}_overflow_edges [counted_global_route -end_incremental -allow_congestion \
        -congestion_report_file $report_dir/congestion_eco_$round.rpt]
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement
    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
    filler_placement $fill_masters
    global_connect
    check_supply_pins eco
}

set summary [open $report_dir/eco_summary.txt w]
read_routed_parasitics
set found [misses]
figure $summary before [join $found /]
for {set round 1} {$round <= 3 && [tcl::mathop::+ {*}$found] > 0} {incr round} {
    eco_round $summary $round
    read_routed_parasitics
    set found [misses]
    figure $summary round_$round [join $found /]
}

# Nets still over a slew or load limit get the largest driver, in rounds that
# move nothing else, since a full round routes its new buffers the long way
# again.
for {set round 1} {$round <= 2 && [lindex $found 2] > 0} {incr round} {
    eco_round $summary limits_$round limits
    read_routed_parasitics
    set found [misses]
    figure $summary limits_$round [join $found /]
}
figure $summary misses_setup_hold_limits_clocks_leads [join $found /]

# spare cells apart from the function's
lassign [check_spares] spare_faults spare_cells spare_area
if {[llength $spare_faults]} {
    error "eco: spare cells: [join [lrange $spare_faults 0 4] {, }]"
}
lassign [spare_reach] reach reach_cell

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
figure $summary cells [expr {[llength [lsearch -all -inline -not -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] sg13g2_fill_*]] - $spare_cells}]
figure $summary cell_area_um2 [format %.0f [expr {$area - $spare_area}]]
figure $summary spare_cells $spare_cells
figure $summary spare_area_um2 [format %.0f $spare_area]
figure $summary spare_reach_um [format %.1f $reach]
puts "eco: farthest from a spare cluster: $reach_cell"

# placed cells by origin, fill and decap apart, for the planned size
proc cell_class {inst} {
    global clock_gate_master spare_prefix
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {[[$inst getMaster] isBlock]} { return macros }
    if {[string match $spare_prefix* $name]} { return spares }
    if {[string match sg13g2_tie* $master]} { return tie }
    if {$master eq "sg13g2_antennanp"} { return antenna }
    if {[regexp {^(clock_|clkbuf_|clkload)} $name]} { return clock_tree }
    if {[string match hold* $name]} { return hold }
    if {[regexp {^(input|output|unread_|scan_out_gate_)} $name]} { return port_buffers }
    if {[regexp {^(rebuffer|fanout|load_slew|max_cap|max_length|wire[0-9]|split|remap|macro_input_)} $name]} { return repair_buffers }
    if {[[$inst getMaster] isSequential] && $master ne $clock_gate_master} { return scan_flops }
    return logic
}
set classes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} continue
    dict incr classes [cell_class $inst]
}
foreach class {logic scan_flops port_buffers repair_buffers clock_tree hold tie antenna macros spares} {
    figure $summary cells_$class [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
}
close $summary

# ==============================================================================
# Spare cell list for the hand-off
# ==============================================================================

set stream [open $build_dir/spare_cells.tsv w]
puts $stream "# spare cells of vvp, written by flow/eco.tcl: inputs on the tie cells of their cluster, the flop's $spare_clock_pin on $spare_clock_port, outputs open, placement fixed"
puts $stream "# [dict size [spare_clusters]] clusters, $spare_cells cells, [format %.0f $spare_area] um2; lower left corner in um"
puts $stream [join {cluster kind master instance x_um y_um orient} \t]
set pattern [format {^%s([0-9]+)_([a-z0-9]+)_[0-9]+$} $spare_prefix]
foreach name [lsort [lmap inst [concat {*}[dict values [spare_clusters]]] { $inst getName }]] {
    set inst [$block findInst $name]
    regexp $pattern $name -> cluster kind
    lassign [$inst getLocation] x y
    puts $stream [join [list $cluster $kind [[$inst getMaster] getName] $name \
        [format %.2f [microns $x]] [format %.2f [microns $y]] [$inst getOrient]] \t]
}
close $stream

stage_done 8_eco
write_def $build_dir/8_eco.def

# final views of the layout for sign-off, the GDS merge and the hand-off
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
