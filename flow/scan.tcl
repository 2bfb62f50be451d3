# ------------------------------------------------------------------------------
# scan.tcl : scan flop swap, and chain stitching by placement
# ------------------------------------------------------------------------------
# The swap runs as a stage of its own after the floorplan and before the power
# grid (the scan replacement crashes once the grid exists on IHP). The stitch
# is sourced by place.tcl after the first global placement.

if {![info exists scan_step]} {
    set scan_step swap
}

if {$scan_step eq "swap"} {
    source [file dirname [info script]]/setup.tcl
    load_stage 3_pins
}

set block       [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop_master]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no net scan_en"
}

# ==============================================================================
# Swap
# ==============================================================================
# Every flip-flop becomes the mux-D scan flop with reset. D, CLK, RESET_B, Q
# and Q_N keep their nets; SCE goes to scan_en, SCD waits for the stitch.

if {$scan_step eq "swap"} {
    set flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master getName] in [list $clock_gate_master $scan_flop_master]} continue
        if {[$master isBlock]} continue
        if {![string match sg13g2_df* [$master getName]]} {
            error "scan: no scan twin for [$master getName] ([$inst getName])"
        }
        lappend flops $inst
    }

    set swapped 0
    foreach inst $flops {
        # the scan flop has two more pins, so the instance is made anew under its name
        set name  [$inst getName]
        set nets  {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $nets {
            set iterm [$scan_flop findITerm $pin]
            if {$iterm eq "NULL"} {
                error "scan: $scan_flop_master has no pin $pin ($name)"
            }
            $iterm connect $net
        }
        [$scan_flop findITerm SCE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flip-flops swapped to $scan_flop_master"

    stage_done 4_scan
} else {

    # ==============================================================================
    # Stitch
    # ==============================================================================

    # the clock port that reaches a register, through buffers, inverters and gates
    proc clock_root {iterm} {
        set net [$iterm getNet]
        for {set depth 0} {$depth < 64} {incr depth} {
            if {$net eq "NULL"} { return "" }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
            }
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver $candidate }
            }
            if {$driver eq ""} { return "" }
            set inst [$driver getInst]
            set next ""
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} { set next $input; break }
            }
            if {$next eq ""} { return "" }
            set net [$next getNet]
        }
        return ""
    }

    # A synchronizer's first stage samples a register of the other clock or an
    # asynchronous port; its name also ends in stage1 in the sync_2ff and
    # reset_sync wrappers.
    proc first_stage {inst root roots} {
        if {[string match *stage1* [$inst getName]]} { return 1 }
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL"} { return 0 }
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            set driver [$candidate getInst]
            if {[dict exists $roots [$driver getName]] && [dict get $roots [$driver getName]] ne $root} {
                return 1
            }
        }
        return 0
    }

    # A chain ends on a flop with a functional reset, so that scan_out is known
    # after reset in functional mode. Data flops have RESET_B on a tie cell,
    # which placement may already have buffered through buffers and inverters.
    proc has_reset {inst} {
        set net [[$inst findITerm RESET_B] getNet]
        for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
            }
            if {$driver eq ""} { return 1 }
            set master [[$driver getMaster] getName]
            if {[string match sg13g2_tie* $master]} { return 0 }
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { return 1 }
            set net [[$driver findITerm A] getNet]
        }
        return 0
    }

    proc good_end {inst root roots} {
        expr {![first_stage $inst $root $roots] && [has_reset $inst]}
    }

    set core_flops {}
    set ring_flops {}
    set roots      {}
    # timing repair may have sized some scan flops up, so every master with a scan
    # data pin counts
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        set root [clock_root [$inst findITerm CLK]]
        dict set roots [$inst getName] $root
        switch -- $root {
            clk_core { lappend core_flops $inst }
            clk_ring { lappend ring_flops $inst }
            default  { error "scan: [$inst getName] is clocked from '$root'" }
        }
    }

    # Seven core chains of equal length in horizontal strips from north to south,
    # each walked in a serpentine over columns of the strip; the ring chain alone.
    proc location {inst} {
        set box [$inst getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    proc serpentine {insts column_width} {
        set keyed {}
        foreach inst $insts {
            lassign [location $inst] x y
            set column [expr {$x / $column_width}]
            set key    [expr {$column % 2 ? -$y : $y}]
            lappend keyed [list $column $key $inst]
        }
        lmap entry [lsort -integer -index 0 [lsort -integer -index 1 -decreasing $keyed]] { lindex $entry 2 }
    }

    set core_chains 7
    set by_height [lmap entry [lsort -integer -index 0 -decreasing [lmap inst $core_flops {
        list [lindex [location $inst] 1] $inst
    }]] { lindex $entry 1 }]

    # The clock gate or port that drives a register's clock net. Neighbours on
    # different gates sit on branches that part near the root of the tree, so a
    # link between them needs hold delay for the on-chip variation of the whole
    # branch. A strip's flops are therefore stitched gate by gate, each gate's
    # in serpentine order, and the gates in the order in which the serpentine
    # first meets them.
    proc clock_group {iterm gate_master} {
        set net [$iterm getNet]
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
            }
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
            }
            if {$driver eq ""} { return "" }
            if {[[$driver getMaster] getName] eq $gate_master} { return [$driver getName] }
            set next ""
            foreach pin {CLK A} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} { set next $input; break }
            }
            if {$next eq ""} { return "" }
            set net [$next getNet]
        }
        return ""
    }

    proc by_gate {insts gate_master} {
        set order  {}
        set groups [dict create]
        foreach inst $insts {
            set group [clock_group [$inst findITerm CLK] $gate_master]
            if {![dict exists $groups $group]} { lappend order $group }
            dict lappend groups $group $inst
        }
        set result {}
        foreach group $order {
            lappend result {*}[dict get $groups $group]
        }
        return $result
    }

    set chains {}
    set total  [llength $by_height]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $total / $core_chains}]
        set last  [expr {($chain + 1) * $total / $core_chains - 1}]
        lappend chains [by_gate [serpentine [lrange $by_height $first $last] [dbu 60]] $clock_gate_master]
    }
    lappend chains [by_gate [serpentine $ring_flops [dbu 60]] $clock_gate_master]

    # A core strip without any flop that may end a chain takes the last good
    # one of the strip below it, or above it for the lowest strip.
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set members [lindex $chains $chain]
        set has_end 0
        foreach inst $members {
            if {[good_end $inst clk_core $roots]} {
                set has_end 1
                break
            }
        }
        if {$has_end} continue
        set donor [expr {$chain + 1 < $core_chains ? $chain + 1 : $chain - 1}]
        set given [lindex $chains $donor]
        for {set index [expr {[llength $given] - 1}]} {$index >= 0} {incr index -1} {
            if {[good_end [lindex $given $index] clk_core $roots]} break
        }
        if {$index < 0} continue
        lset chains $chain [linsert $members end [lindex $given $index]]
        lset chains $donor [lreplace $given $index $index]
        puts "scan: chain $chain takes [[lindex $given $index] getName] from chain $donor to end on"
    }

    # no chain ends on a synchronizer's first stage or on a flop without reset:
    # move such an end to the front
    set ordered {}
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set members [lindex $chains $chain]
        set root    [expr {$chain < $core_chains ? "clk_core" : "clk_ring"}]
        for {set tries 0} {$tries < [llength $members] && ![good_end [lindex $members end] $root $roots]} {incr tries} {
            set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
        }
        if {![good_end [lindex $members end] $root $roots]} {
            error "scan: chain $chain has no flop with reset outside a synchronizer's first stage to end on"
        }
        lappend ordered $members
    }

    # the port nets; scan_out is freed from its tie cell
    proc port_net {name} {
        set block [ord::get_db_block]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "scan: no port $name" }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            $bterm connect $net
        }
        return $net
    }

    # scan_out is gated by scan_en, so that it reads 0 in functional mode as the
    # interface specification states
    set gate_master   [[ord::get_db] findMaster sg13g2_and2_2]
    set enable_net    [port_net scan_en]
    set list_file     [open $build_dir/scan_chains.txt w]
    puts $list_file "# scan chains of vvp, written by flow/scan.tcl: chain, position, scan flop (scan_in\[chain\] first)"

    for {set chain 0} {$chain < [llength $ordered]} {incr chain} {
        set members [lindex $ordered $chain]
        set in_net  [port_net "scan_in\[$chain\]"]
        set out_net [port_net "scan_out\[$chain\]"]

        foreach iterm [$out_net getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$tie getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} { set used 1 }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }

        set previous $in_net
        set position 0
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
                [$inst findITerm Q] connect $previous
            }
            puts $list_file "$chain $position [$inst getName]"
            incr position
        }

        set buffer [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm B] connect $enable_net
        [$buffer findITerm X] connect $out_net
        lassign [location [lindex $members end]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        puts "scan: chain $chain has [llength $members] flops ([expr {$chain < $core_chains ? "clk_core" : "clk_ring"}])"
    }
    close $list_file
}
