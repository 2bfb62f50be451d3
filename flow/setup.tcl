# ------------------------------------------------------------------------------
# setup.tcl : libraries, layers and settings shared by all stages
# ------------------------------------------------------------------------------

set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build_dir $::env(FLOW_DIR)
set sdc_file  $::env(FLOW_SDC)
set_thread_count $::env(THREADS)

# Physical views are read in place from the flow platform of the kit, whose
# LEFs sign-off reads back with the DEF; its technology LEF names the via
# rules differently from the kit's and lacks the wide TopMetal2 spacing rule,
# which pdn.tcl keeps by construction.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# Timing corners: the slow one up to placement, slow and fast from the clock
# tree on (FLOW_CORNERS). The SRAM's fast view is characterized at -55 C.
set corners slow
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
    set corners $::env(FLOW_CORNERS)
}
set corner_libraries {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    lassign [dict get $corner_libraries $corner] cell_suffix macro_suffix
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$corner_option $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
    read_liberty {*}$corner_option $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$macro_suffix.lib
    read_liberty {*}$corner_option $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$macro_suffix.lib
}

# floorplan settings
set macro_width        784.48
set macro_gap          10.0
set least_spine        220.0
set target_utilization 0.52
set aspect             1.5
set least_channel      150.0
set edge_gap           10.0
set halo               10.0
set mouth_depth        20.0
set register_rows      2
set site_width         0.48
set row_height         3.78

# outline {width height} in um, fixed at RTL freeze from 52% starting
# utilization (block specification, section 7.1)
set frozen_outline     {1906.56 2861.46}

# routing layers
set signal_layers      Metal1-TopMetal1
set supply_only_layer  TopMetal2

# masters
set scan_flop_master   sg13g2_sdfrbp_1
set clock_gate_master  sg13g2_slgcp_1
set sram_masters       {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# memory test controller, whose bus and hold register reach every macro
set test_controller    u_mbist

# clock gate branches aimed before the others, in ns (flow/cts.tcl)
set gate_early         {u_pack.u_buffer_gate.u_cell 0.25}
set cells_not_counted  {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}

# Spare cells: kind, master and count in one cluster, the tie cell that holds
# their inputs, the flop's clock, and the distance from a logic cell within
# which a whole cluster stands. Instances are named spare_CLUSTER_KIND_INDEX.
# A tie net or clock leaf that takes spares stays within the library's fanout
# limit, which sign-off holds every net to.
set spare_prefix       spare_
set spare_mix {
    nand2 sg13g2_nand2_2  2
    nor2  sg13g2_nor2_2   2
    inv   sg13g2_inv_2    2
    mux2  sg13g2_mux2_1   1
    aoi21 sg13g2_a21oi_2  1
    buf   sg13g2_buf_4    1
    flop  sg13g2_sdfrbp_1 1
}
set spare_tie_master   sg13g2_tielo
set spare_fanout       8
set spare_clock_pin    CLK
set spare_clock_port   clk_core
set spare_distance     550.0

# macro plan: band (1 is north), column, place in the band, instance path
# The lower macro of a band is mirrored (MX) so its pins face up into the
# channel; the upper one stays R0 with its pins facing down. A path separator
# may be . or /, and a top-view macro may also stand in the generate block
# g_top[N].
set macro_plan {
    1 west lower u_lane0/u_slab0/u_macro
    1 west upper u_lane0/u_slab1/u_macro
    1 east lower u_lane1/u_slab0/u_macro
    1 east upper u_lane1/u_slab1/u_macro
    2 west lower u_lane2/u_slab0/u_macro
    2 west upper u_lane2/u_slab1/u_macro
    2 east lower u_lane3/u_slab0/u_macro
    2 east upper u_lane3/u_slab1/u_macro
    3 west lower u_proj/u_end0/u_macro
    3 west upper u_proj/u_end1/u_macro
    3 east lower u_proj/(u_top0|g_top[0]/u_top)/u_macro
    3 east upper u_proj/(u_top1|g_top[1]/u_top)/u_macro
    4 west lower u_proj/(u_top2|g_top[2]/u_top)/u_macro
    4 west upper u_proj/(u_top3|g_top[3]/u_top)/u_macro
    4 east lower u_seq/u_law/u_macro
}

# tracks on the cell grid
proc make_flow_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# wire values of the kit's flow, slow corner
proc set_flow_rc {} {
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
    set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
    set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
    set_layer_rc -via Via1 -resistance 2.0E-3
    set_layer_rc -via Via2 -resistance 2.0E-3
    set_layer_rc -via Via3 -resistance 2.0E-3
    set_layer_rc -via Via4 -resistance 2.0E-3
    set_layer_rc -via TopVia1 -resistance 0.4E-3
    set_layer_rc -via TopVia2 -resistance 0.22E-3
}

# Extraction as sign-off makes it: the kit's pattern rules, and the cut
# resistance of the technology LEF, which the estimates above overwrite in the
# database. Sign-off times the slow corner at maximum and the fast corner at
# minimum wire capacitance, 12% above and below the nominal extraction (the
# capacitance unit of its parasitics files, run 53); resistance stays nominal.
set extraction_rules $platform/IHP_rcx_patterns.rules
set corner_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc extraction_setup {} {
    global platform
    set stream [open $platform/lef/sg13g2_tech.lef]
    set layer ""
    set cut   0
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut   0
        }
        if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        }
        if {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
    }
    close $stream
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# macros of the plan, found by master and instance name
proc plan_macros {} {
    global macro_plan sram_masters
    set found {}
    set srams [lsearch -all -inline -regexp [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] getName] in $sram_masters ? [$inst getName] : ""}
    }] {.}]
    foreach {band column place pattern} $macro_plan {
        set expression "^[string map [list {[} {\\?\[} {]} {\\?\]} / {[./]}] $pattern]\$"
        set matches [lsearch -all -inline -regexp $srams $expression]
        if {[llength $matches] != 1} {
            error "macro pattern $pattern matches [llength $matches] SRAM instances"
        }
        lappend found [list $band $column $place [lindex $matches 0]]
    }
    if {[llength $found] != [llength $srams]} {
        error "[llength $srams] SRAM instances in the netlist, [llength $found] in the plan"
    }
    return $found
}

# every supply pin of every instance on a net
proc check_supply_pins {stage} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "$stage: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        error "$stage: $open supply pins are unconnected"
    }
}

# Global routing layers and capacity, the same in the route and ECO stages.
# Signals use Metal1 to TopMetal1. Metal2 and Metal3 keep some capacity for
# pin access, which the cells' Metal1 pins reach through them. Metal4 keeps
# all of it, since it carries the spine's vertical routes between the bands
# (the column gaps are closed to them, flow/floorplan.tcl). Over the macros
# only Metal5 and TopMetal1 are left, and their straps are already out of the
# capacity.
proc set_global_routing {} {
    global signal_layers
    set_routing_layers -signal $signal_layers
    set_global_routing_layer_adjustment Metal2    0.15
    set_global_routing_layer_adjustment Metal3    0.15
    set_global_routing_layer_adjustment Metal4    0.0
    set_global_routing_layer_adjustment Metal5    0.0
    set_global_routing_layer_adjustment TopMetal1 0.0
}

# A global route call that counts the gcell edges it leaves over capacity.
# The router keeps the markers of an earlier call when a later one ends clean,
# so they are cleared first and counted afterwards.
proc counted_global_route {args} {
    set block    [ord::get_db_block]
    set category [$block findMarkerCategory "Global route"]
    if {$category ne "NULL" && $category ne ""} {
        odb::dbMarkerCategory_destroy $category
    }
    global_route {*}$args
    set category [$block findMarkerCategory "Global route"]
    if {$category eq "NULL" || $category eq ""} {
        return 0
    }
    return [$category getMarkerCount]
}

# spare cells by cluster
proc spare_clusters {} {
    global spare_prefix
    set pattern  [format {^%s([0-9]+)_[a-z0-9]+_[0-9]+$} $spare_prefix]
    set clusters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName] -> cluster]} {
            dict lappend clusters $cluster $inst
        }
    }
    return $clusters
}

# Every cluster keeps its whole mix at its sizes, fixed and held against
# repair, with each input on one of its own tie cells, the flop's clock pin on
# the clock tree and each output open, so no repair has removed, resized or
# used a spare. Returns the faults, then the count and area of the spare cells.
proc check_spares {{held 1}} {
    global spare_prefix spare_mix spare_tie_master spare_fanout spare_clock_pin
    set faults {}
    set count  0
    set area   0.0
    set clusters [spare_clusters]
    if {[dict size $clusters] == 0} {
        lappend faults "no spare cells"
    }
    dict for {cluster insts} $clusters {
        set masters {}
        foreach inst $insts {
            set master [$inst getMaster]
            dict incr masters [$master getName]
            incr count
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            if {$held && ![$inst isDoNotTouch]} {
                lappend faults "[$inst getName] is open to repair"
            }
            if {![$inst isFixed]} {
                lappend faults "[$inst getName] is [$inst getPlacementStatus], not fixed"
            }
            set tie [expr {[$master getName] eq $spare_tie_master}]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                if {[$iterm isOutputSignal]} {
                    if {$net eq "NULL"} {
                        if {$tie} { lappend faults "[$inst getName] drives nothing" }
                        continue
                    }
                    foreach load [$net getITerms] {
                        if {$load eq $iterm} continue
                        if {!$tie || ![string match $spare_prefix${cluster}_* [[$load getInst] getName]]} {
                            lappend faults "[$inst getName] drives [[$load getInst] getName]"
                        }
                    }
                    if {[llength [$net getBTerms]] || ($tie && [llength [$net getITerms]] > $spare_fanout + 1)} {
                        lappend faults "[$inst getName] drives [$net getName] beyond its cluster or limit"
                    }
                    continue
                }
                set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
                set tied   [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $spare_tie_master
                                  && [string match $spare_prefix${cluster}_* [[$driver getInst] getName]]}]
                if {[$master isSequential] && [[$iterm getMTerm] getName] eq $spare_clock_pin} {
                    set clocked [expr {$net ne "NULL" && ([llength [$net getBTerms]]
                                       || ($driver ne "NULL" && ![string match $spare_prefix* [[$driver getInst] getName]]))}]
                    if {!$clocked} {
                        lappend faults "[$inst getName]/$spare_clock_pin is not on the clock"
                    }
                } elseif {!$tied} {
                    lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a tie cell of its cluster"
                }
            }
        }
        foreach {kind master number} $spare_mix {
            set found [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
            if {$found != $number} {
                lappend faults "cluster $cluster holds $found $master, not $number"
            }
        }
        set logic [expr {[llength $insts] - ([dict exists $masters $spare_tie_master] ? [dict get $masters $spare_tie_master] : 0)}]
        if {$logic != [tcl::mathop::+ {*}[lmap {kind master number} $spare_mix { set number }]]} {
            lappend faults "cluster $cluster holds $logic spare cells besides its tie cells"
        }
    }
    list $faults $count $area
}

# Worst Manhattan distance from a standard cell of the function to the
# farthest cell of its nearest cluster, between cell centres, so that a spare
# of every kind lies within it: distance and cell.
proc spare_reach {} {
    global cells_not_counted spare_prefix
    set boxes {}
    dict for {cluster insts} [spare_clusters] {
        set xs {}
        set ys {}
        foreach inst $insts {
            lassign [cell_center $inst] x y
            lappend xs $x
            lappend ys $y
        }
        lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
    set worst {0.0 ""}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match $spare_prefix* [$inst getName]]} continue
        set counted 1
        foreach pattern $cells_not_counted {
            if {[string match $pattern [$master getName]]} { set counted 0 }
        }
        if {!$counted} continue
        lassign [cell_center $inst] x y
        set nearest Inf
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            set distance [expr {max(abs($x - $x1), abs($x - $x2)) + max(abs($y - $y1), abs($y - $y2))}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > [lindex $worst 0]} {
            set worst [list $nearest [$inst getName]]
        }
    }
    return $worst
}

proc cell_center {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc stage_done {name} {
    global build_dir
    write_db $build_dir/$name.odb
    puts "stage $name written"
}

proc load_stage {name} {
    global build_dir
    read_db $build_dir/$name.odb
}

# The constraints leave test_mode and scan_en free in the flow, so that shift
# paths and the reset bypass are timed at the functional clocks.
proc read_flow_sdc {} {
    global sdc_file
    set ::test_ports_free 1
    read_sdc $sdc_file
}
