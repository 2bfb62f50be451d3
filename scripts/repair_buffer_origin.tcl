# ------------------------------------------------------------------------------
# repair_buffer_origin.tcl : repair buffers by reason and served unit
# ------------------------------------------------------------------------------
# Usage: DEF=build/flow/final.def OUT=file.tsv openroad -no_splash -exit THIS
#
# The reason is the prefix that the repair gives a buffer's name. The unit is
# that of the first named driver upstream through other repair buffers, or,
# behind a logic cell of the flat netlist, the unit that most of the named
# cells in its fan-out (the first 300 cells) belong to. A buffer whose fan-out
# reaches no named cell gets the unit "top".

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(DEF)
set block [ord::get_db_block]

set reasons {rebuffer split load_slew max_cap fanout max_length wire hold}

proc reason_of {name} {
    foreach reason $::reasons {
        if {[regexp "^${reason}\[0-9\]" $name]} { return $reason }
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# unit of a named cell: the top module's instance, and one level more in the
# lanes, the engine and the ring
proc unit_of {name} {
    set parts [split [string map {\\ {}} $name] .]
    if {[llength $parts] < 2} { return top }
    set unit [lindex $parts 0]
    if {[llength $parts] >= 3 && [regexp {^(u_lane[0-9]|u_proj|u_ring)$} $unit] && [string match u_* [lindex $parts 1]]} {
        return $unit.[lindex $parts 1]
    }
    return $unit
}

# unit that most named cells in a cell's fan-out belong to
proc unit_ahead {start} {
    set queue   [list $start]
    set seen    [dict create]
    set count   [dict create]
    set visited 0
    while {[llength $queue] > 0 && $visited < 300} {
        set inst  [lindex $queue 0]
        set queue [lrange $queue 1 end]
        incr visited
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                set cell [$load getInst]
                set name [$cell getName]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                if {[string match _* $name] || [reason_of $name] ne ""} {
                    lappend queue $cell
                } else {
                    dict incr count [unit_of $name]
                }
            }
        }
    }
    set best top
    set most 0
    dict for {unit number} $count {
        if {$number > $most} {
            set best $unit
            set most $number
        }
    }
    return $best
}

# first driver upstream that is not a repair buffer: instance name or port
proc source_of {inst} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq ""} { return "" }
        set driver [driver_of $input]
        if {$driver eq ""} { return port:[$input getName] }
        set inst [$driver getInst]
        if {[reason_of [$inst getName]] eq ""} { return [$inst getName] }
    }
    return ""
}

set out [open $::env(OUT) w]
puts $out [join {buffer reason source unit macro_output} \t]
foreach inst [$block getInsts] {
    set reason [reason_of [$inst getName]]
    if {$reason eq ""} continue
    set source [source_of $inst]
    set macro_output 0
    if {[string match port:* $source]} {
        set unit port
    } elseif {$source eq "" || [string match _* $source]} {
        set unit [unit_ahead $inst]
    } else {
        set unit [unit_of $source]
        set macro_output [[[$block findInst $source] getMaster] isBlock]
    }
    puts $out [join [list [$inst getName] $reason $source $unit $macro_output] \t]
}
close $out
