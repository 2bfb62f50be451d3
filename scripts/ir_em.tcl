# ------------------------------------------------------------------------------
# ir_em.tcl : static IR drop and electromigration at peak load
# ------------------------------------------------------------------------------

# inputs, from the environment
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set check_db   $::env(CHECK_DB)
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef   [expr {[info exists ::env(TECH_LEF)] ? $::env(TECH_LEF) : "$platform/lef/sg13g2_tech.lef"}]
set cell_lefs  [expr {[info exists ::env(CELL_LEFS)] ? $::env(CELL_LEFS) : [glob $platform/lef/sg13g2_stdcell.lef $platform/lef/RM_*.lef]}]
set sdc_file   [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set activity   [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : ""}]
set scope      [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "vvp_tb/dut"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/checks/ir_em"}]
set estimate_w [expr {([info exists ::env(ESTIMATE_MW)] ? $::env(ESTIMATE_MW) : 200.0) / 1000.0}]
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
file mkdir $report_dir

# Limits. Static drop scales with current, so 2 % at 1.25 times the peak
# equals 1.6 % at the measured peak.
set peak_factor 1.25
set drop_share  0.02
set em_share    0.70

# corner, Liberty suffix, supply in volts
set corners {
    typ  typ_1p20V_25C   1.20
    slow slow_1p08V_125C 1.08
}
set supply_nets {VDD VSS}
set taps_per_net 5

set misses 0
set report [open $report_dir/ir_em.rpt w]

proc say {text} {
    global report
    puts $text
    puts $report $text
}

proc item {name pass text} {
    global misses
    say [format "%-4s %-26s %s" [expr {$pass ? "ok" : "MISS"}] $name $text]
    if {!$pass} { incr misses }
}

proc finish {} {
    global misses report
    say [expr {$misses ? "ir_em: $misses MISSES" : "ir_em: PASS"}]
    close $report
    exit [expr {$misses ? 1 : 0}]
}

proc fail {text} {
    item "cannot run" 0 $text
    finish
}

# ==============================================================================
# Technology limits
# ==============================================================================
# DCCURRENTDENSITY AVERAGE is in mA/um on a routing layer and mA a cut on a cut
# layer. The database keeps no record of it, so the LEF is read here and its
# layers are compared with the database's to show that it is the right one.

if {![file readable $tech_lef]} {
    fail "no technology LEF $tech_lef"
}
set dc_limit  {}
set lef_width {}
set lef_sheet {}
set lef_rules {}
set layer ""
set lef [open $tech_lef]
while {[gets $lef line] >= 0} {
    if {[regexp -nocase {^\s*VIARULE\s+(\S+)\s+GENERATE} $line -> name]} {
        lappend lef_rules $name
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set dc_limit $layer $value
    } elseif {$layer ne "" && [regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> value]} {
        dict set lef_width $layer $value
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set lef_sheet $layer $value
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set lef_sheet $layer $value
    }
}
close $lef

# ==============================================================================
# Design
# ==============================================================================

say "ir_em: database   $check_db"
say "ir_em: tech LEF   $tech_lef"
say "ir_em: SDC        $sdc_file"

if {![file readable $check_db]} {
    fail "no database $check_db"
}

if {[file extension $check_db] eq ".def"} {
    read_lef $tech_lef
    foreach path $cell_lefs {
        read_lef $path
    }
}

define_corners {*}[lmap {corner suffix volts} $corners { set corner }]
set stdcell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell
foreach {corner suffix volts} $corners {
    read_liberty -corner $corner ${stdcell_lib}_$suffix.lib
}

if {[file extension $check_db] eq ".def"} {
    read_def $check_db
} else {
    read_db $check_db
}
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# every macro in the database gets its Liberty view at each corner
set db_macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $db_macros} {
        lappend db_macros [$master getName]
    }
}
foreach {corner suffix volts} $corners {
    foreach macro $db_macros {
        set path $kit/sg13g2_sram/lib/${macro}_$suffix.lib
        if {![file readable $path]} {
            fail "no Liberty view of $macro at $corner"
        }
        read_liberty -corner $corner $path
    }
}
read_sdc $sdc_file

# the LEF must describe the database's layers
set lef_mismatch {}
foreach db_layer [$tech getLayers] {
    set name [$db_layer getName]
    if {[$db_layer getType] ni {ROUTING CUT}} continue
    if {![dict exists $dc_limit $name]} {
        if {[$db_layer getType] eq "ROUTING" || [string match *Via* $name]} {
            lappend lef_mismatch "$name has no DCCURRENTDENSITY"
        }
        continue
    }
    if {[$db_layer getType] eq "ROUTING"} {
        set width [expr {double([$db_layer getWidth]) / $dbu}]
        if {abs($width - [dict get $lef_width $name]) > 1e-3} {
            lappend lef_mismatch "$name width $width in the database, [dict get $lef_width $name] in the LEF"
        }
    }
}
foreach rule [$tech getViaGenerateRules] {
    if {[$rule getName] ni $lef_rules} {
        lappend lef_mismatch "via rule [$rule getName] is not in the LEF"
    }
}
item "technology LEF" [expr {[llength $lef_mismatch] == 0}] \
    [expr {[llength $lef_mismatch] ? [join $lef_mismatch "; "] : "layers, widths and via rules agree with the database"}]

# The flow's set_layer_rc overwrites the layers' resistance in the database for
# its wire estimates. The grid is solved with the kit's sheet and cut values,
# so they are put back here, in this session only.
set restored {}
foreach {name value} $lef_sheet {
    set db_layer [$tech findLayer $name]
    if {$db_layer eq "NULL"} continue
    if {abs([$db_layer getResistance] - $value) > 1e-6} {
        lappend restored [format "%s %.4g to %.4g" $name [$db_layer getResistance] $value]
        $db_layer setResistance $value
    }
}
say "ir_em: resistance [expr {[llength $restored] ? "kit values restored: [join $restored {, }]" : "the kit's, as in the database"}]"

say "ir_em: limits at [expr {round($em_share * 100)}] % of DCCURRENTDENSITY"
foreach {name value} $dc_limit {
    if {[$tech findLayer $name] eq "NULL"} continue
    set unit [expr {[[$tech findLayer $name] getType] eq "CUT" ? "mA a cut" : "mA/um"}]
    say [format "       %-10s %8.3f %s" $name [expr {$em_share * $value}] $unit]
}

# ==============================================================================
# Supply pins
# ==============================================================================
# The block is fed only at five VDD and five VSS pins on TopMetal2 at the east
# edge. Each pin becomes one source of its size in the source file.

set die      [$block getDieArea]
set top_name TopMetal2
set tap_boxes {}
foreach net_name $supply_nets {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        fail "no block pin $net_name"
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set east [lsearch -all -inline -index 0 $boxes $top_name]
    set east [lmap box $east { expr {[lindex $box 3] == [$die xMax] ? $box : [continue]} }]
    item "taps $net_name" [expr {[llength $east] == $taps_per_net && [llength $boxes] == $taps_per_net}] \
        "[llength $east] of [llength $boxes] pins on $top_name at the east edge, $taps_per_net wanted"
    dict set tap_boxes $net_name $east
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} && [$bterm getName] ni $supply_nets} {
        item "supply pins" 0 "unexpected supply pin [$bterm getName]"
    }
}

# ==============================================================================
# Instance power
# ==============================================================================
# Each instance's power is found at each corner and then multiplied by the peak
# factor. A VCD gives the two windows of the workload run and the heavier one
# is taken, and so do signoff's instance tables of the two windows. A SAIF or
# a single table is taken as the peak window.
# Without activity the estimate is spread over the cells by area. That puts
# about three quarters on the macros, near the first estimate's split, and
# avoids the default activity, which before the clock tree gives a clock gate
# the power of every clock pin behind it.

# odb keeps the escapes of bus bits in its names, the timer and signoff do not
set odb_name {}
foreach inst [$block getInsts] {
    dict set odb_name [string map {\\ {}} [$inst getName]] [$inst getName]
}

proc instance_powers {corner} {
    set powers {}
    foreach inst [sta::network_leaf_instances] {
        dict set powers [string map {\\ {}} [get_full_name $inst]] [lindex [sta::instance_power $inst [sta::find_scene $corner]] 3]
    }
    return $powers
}

proc total {powers} {
    tcl::mathop::+ 0.0 {*}[dict values $powers]
}

proc figure {log name} {
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp -line "^FIGURE $name (\[0-9.\]+)" $text -> value]} {
        fail "no FIGURE $name in $log"
    }
    return $value
}

set corner_power {}
switch -- [file extension [lindex $activity 0]] {
    "" {
        set areas {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[string match {sg13g2_fill*} [$master getName]] || [string match {sg13g2_decap*} [$master getName]]} continue
            dict set areas [string map {\\ {}} [$inst getName]] [expr {double([$master getWidth]) * [$master getHeight]}]
        }
        set scale [expr {$estimate_w / [total $areas]}]
        set macro_share [expr {[total [dict filter $areas script {name area} {
            [[$block findInst [dict get $odb_name $name]] getMaster] isBlock
        }]] / [total $areas]}]
        say [format "ir_em: activity   none: ESTIMATE of %.0f mW at each corner, spread over the cells by area (%.0f %% on the macros)" \
            [expr {$estimate_w * 1000}] [expr {100 * $macro_share}]]
        foreach {corner suffix volts} $corners {
            dict set corner_power $corner [dict map {name area} $areas { expr {$area * $scale} }]
            dict set corner_window $corner "estimate"
        }
    }
    ".vcd" {
        set log $::env(WORKLOAD_LOG)
        say "ir_em: activity   $activity (scope $scope), windows from $log"
        set handle [open $activity]
        set header [read $handle 4096]
        close $handle
        if {![regexp {\$timescale\s+(\d+)\s*(fs|ps|ns|us)} $header -> step unit]} {
            fail "no timescale in $activity"
        }
        set step_ns [expr {$step * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
        foreach window {acquire turnaround} {
            set from [expr {round([figure $log ${window}_from_ns] / $step_ns)}]
            set to   [expr {round([figure $log ${window}_to_ns] / $step_ns)}]
            read_vcd -scope $scope -begin_time $from -end_time $to $activity
            foreach {corner suffix volts} $corners {
                set powers [instance_powers $corner]
                say [format "ir_em: window     %-10s %s: %.1f mW" $window $corner [expr {1000 * [total $powers]}]]
                if {![dict exists $corner_power $corner] || [total $powers] > [total [dict get $corner_power $corner]]} {
                    dict set corner_power $corner $powers
                    dict set corner_window $corner $window
                }
            }
        }
    }
    ".saif" {
        say "ir_em: activity   $activity (scope $scope), taken as the peak window"
        read_saif -scope $scope $activity
        foreach {corner suffix volts} $corners {
            dict set corner_power $corner [instance_powers $corner]
            dict set corner_window $corner [file tail $activity]
        }
    }
    ".tsv" {
        # One table for each window that signoff measured; the heavier is taken.
        foreach table $activity {
            if {[file extension $table] ne ".tsv"} {
                fail "activity tables must all be .tsv: $table"
            }
            set handle  [open $table]
            set columns [split [gets $handle] \t]
            set name_column  [lsearch $columns instance]
            set power_column [lsearch $columns total_w]
            if {$name_column < 0 || $power_column < 0} {
                fail "$table has no instance and total_w columns"
            }
            set powers {}
            while {[gets $handle line] >= 0} {
                set fields [split $line \t]
                if {[llength $fields] != [llength $columns] || ![string is double -strict [lindex $fields $power_column]]} {
                    fail "unparsed line in $table: $line"
                }
                dict set powers [lindex $fields $name_column] [lindex $fields $power_column]
            }
            close $handle
            say [format "ir_em: activity   %s, signoff's instance power at its corner, used at both: %.1f mW" \
                $table [expr {1000 * [total $powers]}]]
            foreach {corner suffix volts} $corners {
                if {![dict exists $corner_power $corner] || [total $powers] > [total [dict get $corner_power $corner]]} {
                    dict set corner_power $corner $powers
                    dict set corner_window $corner $table
                }
            }
        }
    }
    default {
        fail "activity file $activity is neither .vcd, .saif nor .tsv"
    }
}

# ==============================================================================
# Drop and current per corner and net
# ==============================================================================

# shapes of a net on each layer, binned for lookup by point
set bin [expr {20 * $dbu}]

proc add_shape {index layer x1 y1 x2 y2 info} {
    upvar $index shapes
    global bin
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            dict lappend shapes "$layer,$bx,$by" [list $x1 $y1 $x2 $y2 $info]
        }
    }
}

proc shapes_at {index layer x y} {
    upvar $index shapes
    global bin
    set key "$layer,[expr {$x / $bin}],[expr {$y / $bin}]"
    if {![dict exists $shapes $key]} { return {} }
    set found {}
    foreach shape [dict get $shapes $key] {
        lassign $shape x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            lappend found $shape
        }
    }
    return $found
}

proc net_shapes {net_name} {
    global block
    set wires {}
    set vias  {}
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set cuts 0
                set cut_layer ""
                set metals {}
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                lassign [$box getViaXY] origin_x origin_y
                foreach shape [$via getBoxes] {
                    set layer [$shape getTechLayer]
                    if {[$layer getType] eq "CUT"} {
                        incr cuts
                        set cut_layer [$layer getName]
                    } else {
                        lappend metals [list [$layer getName] [$layer getRoutingLevel] \
                            [expr {$origin_x + [$shape xMin]}] [expr {$origin_y + [$shape yMin]}] \
                            [expr {$origin_x + [$shape xMax]}] [expr {$origin_y + [$shape yMax]}]]
                    }
                }
                set metals [lsort -integer -index 1 $metals]
                foreach metal $metals {
                    add_shape wires {*}[lreplace $metal 1 1] enclosure
                }
                lassign [lindex $metals 0] bottom level x1 y1 x2 y2
                add_shape vias $bottom $x1 $y1 $x2 $y2 [list $cut_layer $cuts [$box xMin] [$box yMin]]
            } else {
                add_shape wires [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] strap
            }
        }
    }
    return [list $wires $vias]
}

# Pieces inside an instance that lie on no shape of the net are its own supply
# pins, which the cell's or macro's maker rates.
set instance_boxes {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    add_shape instance_boxes inst [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$inst getMaster] isBlock]
}

# A diagonal piece joins a point of a cell's pin to the rail, so one end inside
# the cell is enough for it.
proc inside_instance {x0 y0 x1 y1} {
    global instance_boxes
    set diagonal [expr {$x0 != $x1 && $y0 != $y1}]
    foreach {x y other_x other_y} [list $x0 $y0 $x1 $y1 $x1 $y1 $x0 $y0] {
        foreach box [shapes_at instance_boxes inst $x $y] {
            lassign $box bx1 by1 bx2 by2
            if {$diagonal || $other_x >= $bx1 && $other_x <= $bx2 && $other_y >= $by1 && $other_y <= $by2} { return 1 }
        }
    }
    return 0
}

foreach net_name $supply_nets {
    lassign [net_shapes $net_name] wires vias
    dict set net_wires $net_name $wires
    dict set net_vias  $net_name $vias
}

foreach {corner suffix volts} $corners {
    set powers [dict get $corner_power $corner]
    set peak   [expr {$peak_factor * [total $powers]}]
    set limit_v [expr {$drop_share * $volts}]
    say ""
    say [format "ir_em: corner %s, %.2f V, window %s, peak %.1f mW, %.1f mW at %.2f times, %.1f mA a rail" \
        $corner $volts [dict get $corner_window $corner] [expr {1000 * [total $powers]}] [expr {1000 * $peak}] \
        $peak_factor [expr {1000 * $peak / $volts}]]

    set unplaced 0
    foreach {name watts} $powers {
        if {![dict exists $odb_name $name]} {
            incr unplaced
            continue
        }
        set_pdnsim_inst_power -inst [dict get $odb_name $name] -power [expr {$peak_factor * $watts}] -corner $corner
    }
    item "power $corner" [expr {$unplaced == 0 && $peak > 0}] \
        [format "%d instances with power, %d not in the database" [expr {[dict size $powers] - $unplaced}] $unplaced]

    foreach net_name $supply_nets {
        set level [expr {$net_name eq "VDD" ? $volts : 0.0}]
        set stem  $report_dir/${corner}_$net_name
        set_pdnsim_net_voltage -net $net_name -voltage $level -corner $corner

        set sources [open $stem.vsrc w]
        foreach box [dict get $tap_boxes $net_name] {
            lassign $box layer x1 y1 x2 y2
            set size [expr {min($x2 - $x1, $y2 - $y1) / double($dbu)}]
            puts $sources [format "%.3f, %.3f, %.3f, %.4f" [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}] $size $level]
        }
        close $sources

        if {[catch {analyze_power_grid -net $net_name -corner $corner -vsrc $stem.vsrc \
                        -enable_em -em_outfile $stem.em.csv -voltage_file $stem.voltage.csv} message]} {
            item "grid $corner $net_name" 0 "the analysis stopped with $message (the log names the faults)"
            continue
        }

        # drop from the voltage at every instance pin of the net
        set handle [open $stem.voltage.csv]
        gets $handle
        set worst $level
        set pins 0
        while {[gets $handle line] >= 0} {
            set fields [split $line ,]
            set value [lindex $fields 5]
            if {![string is double -strict $value]} {
                fail "unparsed line in $stem.voltage.csv: $line"
            }
            set worst [expr {$net_name eq "VDD" ? min($worst, $value) : max($worst, $value)}]
            incr pins
        }
        close $handle
        set drop [expr {abs($level - $worst)}]
        item "drop $corner $net_name" [expr {$pins > 0 && $drop <= $limit_v}] \
            [format "%.2f mV (%.2f %% of %.2f V) at %d pins, limit %.1f mV; %.2f %% at the measured peak" \
                [expr {1000 * $drop}] [expr {100 * $drop / $volts}] $volts $pins [expr {1000 * $limit_v}] \
                [expr {100 * $drop / $volts / $peak_factor}]]

        # Electromigration. The CSV gives each resistor's current in amperes at
        # the powers set above, which already hold the peak factor. A strap is a
        # chain of resistors along its middle, so its density is the current
        # over the width of the shape that holds the piece. A via array is
        # split into several parallel resistors, each standing for its share
        # of the cuts.
        set wires [dict get $net_wires $net_name]
        set vias  [dict get $net_vias $net_name]
        set worst_wire {}
        set worst_cut  {}
        set over {}
        set via_rows {}
        set pin_pieces   0
        set lost_pieces  0
        set lost_lines   {}
        set handle [open $stem.em.csv]
        gets $handle
        while {[gets $handle line] >= 0} {
            lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amperes
            if {![string is double -strict $amperes]} {
                fail "unparsed line in $stem.em.csv: $line"
            }
            set ix0 [expr {round($x0 * $dbu)}]
            set iy0 [expr {round($y0 * $dbu)}]
            set ix1 [expr {round($x1 * $dbu)}]
            set iy1 [expr {round($y1 * $dbu)}]
            set milliamps [expr {1000.0 * abs($amperes)}]
            if {$layer0 ne $layer1} {
                # via: the lower layer's end lies in the array's bottom metal
                set lower [expr {[[$tech findLayer $layer0] getRoutingLevel] < [[$tech findLayer $layer1] getRoutingLevel]}]
                set bottom [expr {$lower ? $layer0 : $layer1}]
                set bx [expr {$lower ? $ix0 : $ix1}]
                set by [expr {$lower ? $iy0 : $iy1}]
                set arrays [shapes_at vias $bottom $bx $by]
                if {[llength $arrays] == 0} {
                    if {[inside_instance $ix0 $iy0 $ix1 $iy1]} {
                        incr pin_pieces
                    } elseif {[incr lost_pieces] <= 3} {
                        lappend lost_lines $line
                    }
                    continue
                }
                set key [lindex $arrays 0 4]
                dict lappend via_rows $key $milliamps
                continue
            }
            set horizontal [expr {$iy0 == $iy1}]
            set mid_x [expr {($ix0 + $ix1) / 2}]
            set mid_y [expr {($iy0 + $iy1) / 2}]
            set width 0
            set shape_kind ""
            foreach shape [shapes_at wires $layer0 $mid_x $mid_y] {
                lassign $shape sx1 sy1 sx2 sy2 what
                if {$horizontal && $sx1 <= min($ix0, $ix1) && $sx2 >= max($ix0, $ix1)} {
                    set across [expr {$sy2 - $sy1}]
                } elseif {!$horizontal && $sy1 <= min($iy0, $iy1) && $sy2 >= max($iy0, $iy1)} {
                    set across [expr {$sx2 - $sx1}]
                } else {
                    continue
                }
                if {$across > $width} {
                    set width $across
                    set shape_kind $what
                }
            }
            if {$width == 0} {
                if {[inside_instance $ix0 $iy0 $ix1 $iy1]} {
                    incr pin_pieces
                } elseif {[incr lost_pieces] <= 3} {
                    lappend lost_lines $line
                }
                continue
            }
            set density [expr {$milliamps / ($width / double($dbu))}]
            set limit   [expr {$em_share * [dict get $dc_limit $layer0]}]
            if {![dict exists $worst_wire $layer0] || $density > [lindex [dict get $worst_wire $layer0] 0]} {
                dict set worst_wire $layer0 [list $density $limit $x0 $y0 $x1 $y1 [expr {$width / double($dbu)}] $shape_kind]
            }
            if {$density > $limit} {
                dict incr over $layer0
            }
        }
        close $handle

        foreach {key currents} $via_rows {
            lassign $key cut_layer cuts vx vy
            set per_cut [expr {[lindex [lsort -real -decreasing $currents] 0] * [llength $currents] / double($cuts)}]
            set limit   [expr {$em_share * [dict get $dc_limit $cut_layer]}]
            if {![dict exists $worst_cut $cut_layer] || $per_cut > [lindex [dict get $worst_cut $cut_layer] 0]} {
                dict set worst_cut $cut_layer [list $per_cut $limit [expr {$vx / double($dbu)}] [expr {$vy / double($dbu)}] $cuts [tcl::mathop::+ {*}$currents]]
            }
            if {$per_cut > $limit} {
                dict incr over $cut_layer
            }
        }

        foreach {layer worst} $worst_wire {
            lassign $worst density limit x0 y0 x1 y1 width shape_kind
            set count [expr {[dict exists $over $layer] ? [dict get $over $layer] : 0}]
            item "em $corner $net_name $layer" [expr {$count == 0}] \
                [format "%.3f mA/um worst, limit %.2f, on a %.2f um %s at (%.1f %.1f)-(%.1f %.1f); %d pieces over" \
                    $density $limit $width $shape_kind $x0 $y0 $x1 $y1 $count]
        }
        foreach {layer worst} $worst_cut {
            lassign $worst per_cut limit vx vy cuts array
            set count [expr {[dict exists $over $layer] ? [dict get $over $layer] : 0}]
            item "em $corner $net_name $layer" [expr {$count == 0}] \
                [format "%.4f mA a cut worst, limit %.2f, array of %d cuts carrying %.3f mA at (%.1f %.1f); %d arrays over" \
                    $per_cut $limit $cuts $array $vx $vy $count]
        }
        item "em $corner $net_name pieces" [expr {$lost_pieces == 0}] \
            "$lost_pieces pieces on no shape of the net; $pin_pieces on the pins of cells and macros (not judged)"
        foreach line $lost_lines {
            say "       on no shape: $line"
        }
    }
}

finish
