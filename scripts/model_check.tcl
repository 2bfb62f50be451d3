# ------------------------------------------------------------------------------
# model_check.tcl : timing models against the block netlist
# ------------------------------------------------------------------------------

# Tolerance on every arc, ns. The model is written by the layout tool's timer
# and the netlist is timed here by OpenSTA, from the same SPEF and libraries.
# On run 28's views the two differed by 10.4 ps at most (a ring input's hold,
# slow corner), while the models written from the unscaled extraction were up
# to 0.36 ns off, and a model of another corner is off by far more. 20 ps is
# twice the first and 0.24% of the clk_core period.
set tolerance 0.020

set side     $::env(CHECK_SIDE)
set corner   $::env(CORNER)
set mode     $::env(MODE)
set work_dir $::env(WORK_DIR)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set measured_file $work_dir/netlist_${mode}_$corner.tsv
set ports_file    $work_dir/ports_${mode}_$corner.tsv

proc fail {text} {
    global corner mode
    puts "MISS cannot run: $text"
    puts "model_check: $corner $mode: FAILED"
    exit 1
}

proc need_file {path} {
    if {![file readable $path]} {
        fail "no file $path"
    }
}

# ==============================================================================
# Measurement
# ==============================================================================
# Both sides are timed alike: each input on its own, with a zero input delay
# on the clock that captures it, and each output against the clock that
# launches it. An input's setup is its data arrival less the capturing
# clock's latency plus the check, and its hold the latency less the arrival
# plus the check, the worst over all endpoints. An output's clock-to-output
# is its arrival from the clock edge at the port, latest and earliest.

set all_paths 1000000

proc nanoseconds {seconds} {
    return [format %.5f [expr {$seconds * 1e9}]]
}

proc clock_name {path_end} {
    set clock [$path_end target_clk]
    if {$clock eq "NULL" || $clock eq ""} {
        return ""
    }
    return [get_name $clock]
}

proc measure_input {port clock} {
    global all_paths
    set items {}
    set_input_delay 0 -clock $clock $port
    foreach edge {rise fall} {
        foreach {path_delay check} {max setup min hold} {
            set worst ""
            foreach path_end [find_timing_paths -${edge}_from $port -path_delay $path_delay \
                                  -group_path_count $all_paths -endpoint_path_count 1] {
                if {[$path_end is_unconstrained] || [clock_name $path_end] ne $clock} {
                    continue
                }
                set arrival [$path_end data_arrival_time]
                set latency [$path_end target_clk_delay]
                set margin  [$path_end margin]
                set value [expr {$check eq "setup" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
                if {$worst eq "" || $value > $worst} {
                    set worst $value
                }
            }
            if {$worst ne ""} {
                lappend items [list [get_full_name $port] $clock $check $edge [nanoseconds $worst]]
            }
        }
    }
    unset_input_delay -clock $clock $port
    return $items
}

proc measure_output {port clock} {
    set items {}
    set_output_delay 0 -clock $clock $port
    foreach edge {rise fall} {
        foreach {path_delay check} {max clock_to_output_max min clock_to_output_min} {
            set path_ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port \
                               -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
            foreach path_end $path_ends {
                if {![$path_end is_unconstrained]} {
                    lappend items [list [get_full_name $port] $clock $check $edge \
                                       [nanoseconds [$path_end data_arrival_time]]]
                }
            }
        }
    }
    unset_output_delay -clock $clock $port
    return $items
}

proc measure {clocks clock_ports} {
    set items {}
    foreach port [get_ports *] {
        if {[get_full_name $port] in $clock_ports} {
            continue
        }
        foreach clock $clocks {
            if {[get_property $port direction] eq "input"} {
                lappend items {*}[measure_input $port $clock]
            } else {
                lappend items {*}[measure_output $port $clock]
            }
        }
    }
    return $items
}

# ==============================================================================
# Netlist side
# ==============================================================================
# The block netlist with the corner's libraries and SPEF, and the view's
# constraints without port delays, which a model leaves out and this check
# sets one port at a time.

if {$side eq "netlist"} {
    set suffixes [dict get {
        slow {slow_1p08V_125C slow_1p08V_125C}
        typ  {typ_1p20V_25C   typ_1p20V_25C}
        fast {fast_1p32V_m40C fast_1p32V_m55C}
    } $corner]
    lassign $suffixes cell_suffix macro_suffix
    set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib]
    foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
        lappend libraries $kit/sg13g2_sram/lib/${macro}_$macro_suffix.lib
    }
    foreach path [list {*}$libraries $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
        need_file $path
    }

    foreach library $libraries {
        read_liberty $library
    }
    read_verilog $::env(NETLIST)
    link_design vvp
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    read_spef $::env(SPEF)

    set clocks {}
    set clock_ports {}
    set stream [open $ports_file w]
    foreach clock [all_clocks] {
        set source [get_full_name [lindex [get_property $clock sources] 0]]
        lappend clocks [get_name $clock]
        lappend clock_ports $source
        puts $stream [join [list clock [get_name $clock] $source [get_property $clock period]] \t]
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
        puts $stream [join [list port $name [get_property $port direction] [format %.6g [expr {$load * 1e12}]]] \t]
    }

    # The model's checks already hold the derates and its delay arcs do not,
    # so the model side applies the constraints' derates, as the top will.
    set constraints_file $work_dir/constraints_${mode}_$corner.sdc
    write_sdc $constraints_file
    set constraints [open $constraints_file]
    foreach line [split [read $constraints] \n] {
        if {[string match "set_timing_derate *" $line]} {
            puts $stream "derate\t$line"
        }
    }
    close $constraints
    close $stream

    set items [measure $clocks $clock_ports]
    set stream [open $measured_file w]
    foreach item $items {
        puts $stream [join $item \t]
    }
    close $stream
    puts "model_check: $corner $mode: [llength $items] arcs of the netlist in $measured_file"
    exit 0
}

# ==============================================================================
# Model side
# ==============================================================================
# The model in a wrapper with the block's ports, clocked at its pins with no
# latency and zero slew, and with the constraints' output loads and derates.

need_file $::env(MODEL)
need_file $ports_file
need_file $measured_file

set clock_ports {}
set buses {}
set loads {}
set derates {}
set stream [open $ports_file]
foreach line [split [string trim [read $stream]] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "derate"} {
        lappend derates [lindex $fields 1]
        continue
    }
    if {[lindex $fields 0] eq "clock"} {
        lassign $fields - clock source period
        dict set clock_ports $clock [list $source $period]
        continue
    }
    lassign $fields - name direction load
    dict set loads $name $load
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        set base $name
        set bit ""
    }
    dict lappend buses $base [list $direction $bit]
}
close $stream

set wrapper_file $work_dir/wrapper_${mode}_$corner.v
set stream [open $wrapper_file w]
puts $stream "module vvp_wrapper ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
    set direction [lindex $bits 0 0]
    set indices [lmap bit $bits {lindex $bit 1}]
    if {[lindex $indices 0] eq ""} {
        puts $stream "  $direction $base;"
    } else {
        puts $stream "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
    }
}
puts $stream "  vvp model ([join [lmap base [dict keys $buses] {string cat .$base ($base)}] {, }]);"
puts $stream "endmodule"
close $stream

read_liberty $::env(MODEL)
read_verilog $wrapper_file
link_design vvp_wrapper
dict for {clock settings} $clock_ports {
    lassign $settings source period
    create_clock -name $clock -period $period [get_ports $source]
}
set_propagated_clock [all_clocks]
foreach derate $derates {
    eval $derate
}
dict for {name load} $loads {
    if {$load > 0} {
        set_load $load [get_ports $name]
    }
}
set model_items [measure [dict keys $clock_ports] [lmap settings [dict values $clock_ports] {lindex $settings 0}]]

# ==============================================================================
# Comparison
# ==============================================================================

set netlist {}
set stream [open $measured_file]
foreach line [split [string trim [read $stream]] \n] {
    if {$line eq ""} {
        continue
    }
    lassign [split $line \t] port clock check edge value
    dict set netlist [list $port $clock $check $edge] $value
}
close $stream
if {![dict size $netlist]} {
    fail "no arc measured on the netlist"
}
set model {}
foreach item $model_items {
    lassign $item port clock check edge value
    dict set model [list $port $clock $check $edge] $value
}

proc port_group {port} {
    foreach {pattern group} {
        {^s_axis_}                          s_axis
        {^m_axis_}                          m_axis
        {^ring_}                            ring
        {^rst_}                             reset
        {^(test_mode|scan_en|scan_in|scan_out)} test
    } {
        if {[regexp $pattern $port]} {
            return $group
        }
    }
    return other
}

set misses 0
set rows {}
foreach key [lsort -unique [concat [dict keys $netlist] [dict keys $model]]] {
    lassign $key port clock check edge
    set row [list [port_group $port] $check]
    if {![dict exists $model $key]} {
        puts "MISS $corner $mode [lindex $row 0] $check: $port $clock $edge in the netlist, not in the model"
        incr misses
        continue
    }
    if {![dict exists $netlist $key]} {
        puts "MISS $corner $mode [lindex $row 0] $check: $port $clock $edge in the model, not in the netlist"
        incr misses
        continue
    }
    set model_value   [dict get $model $key]
    set netlist_value [dict get $netlist $key]
    set difference    [expr {$model_value - $netlist_value}]
    if {abs($difference) > $tolerance} {
        puts [format "MISS %s %s %s %s: %s %s %s model %.3f netlist %.3f difference %+.3f ns" \
                  $corner $mode [lindex $row 0] $check $port $clock $edge $model_value $netlist_value $difference]
        incr misses
    }

    # worst of each group: the largest setup, hold and latest output, the earliest output
    set larger [expr {$check ne "clock_to_output_min"}]
    if {![dict exists $rows $row]} {
        dict set rows $row [list 0 $model_value $netlist_value 0.0]
    }
    lassign [dict get $rows $row] count worst_model worst_netlist largest
    incr count
    if {$larger ? $model_value > $worst_model : $model_value < $worst_model} {
        set worst_model $model_value
    }
    if {$larger ? $netlist_value > $worst_netlist : $netlist_value < $worst_netlist} {
        set worst_netlist $netlist_value
    }
    if {abs($difference) > abs($largest)} {
        set largest $difference
    }
    dict set rows $row [list $count $worst_model $worst_netlist $largest]
}

puts [format "%-7s %-20s %5s %9s %9s %9s %9s" group check arcs model netlist largest tolerance]
foreach row [lsort -index 0 [dict keys $rows]] {
    lassign [dict get $rows $row] count worst_model worst_netlist largest
    puts [format "%-7s %-20s %5d %9.3f %9.3f %+9.4f %9.3f" {*}$row $count $worst_model $worst_netlist $largest $tolerance]
}
if {$misses} {
    puts "model_check: $corner $mode: $misses MISSES"
    exit 1
}
puts "model_check: $corner $mode: PASS"
exit 0
