# ------------------------------------------------------------------------------
# read_register_distance.tcl : each macro's read registers from their pins
# ------------------------------------------------------------------------------
# Usage: DEF=build/flow/final.def OUT=file.tsv openroad -no_splash -exit THIS

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(DEF)
set block [ord::get_db_block]

proc is_register {inst} {
    string match sg13g2_*df* [[$inst getMaster] getName]
}

set out [open $::env(OUT) w]
puts $out [join {macro pin pin_x_um pin_y_um register_x_um register_y_um cells_between} \t]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set distances {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        set net  [$iterm getNet]
        if {![string match A_DOUT* $name] || $net eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y

        # through buffers and gates to the first register
        set cells    0
        set register ""
        while {$register eq "" && $cells < 8} {
            set next ""
            foreach load [$net getITerms] {
                if {[$load isOutputSignal] || [$load getInst] eq $inst} continue
                if {[is_register [$load getInst]]} {
                    set register [$load getInst]
                    break
                }
                set next [$load getInst]
            }
            if {$register ne "" || $next eq ""} break
            incr cells
            set net ""
            foreach output [$next getITerms] {
                if {[$output isOutputSignal]} { set net [$output getNet] }
            }
            if {$net eq "" || $net eq "NULL"} break
        }
        if {$register eq ""} {
            error "read_register_distance: no register behind [$inst getName]/$name"
        }
        lassign [$register getLocation] register_x register_y
        puts $out [join [list [$inst getName] $name [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}] \
            [expr {$register_x / 1000.0}] [expr {$register_y / 1000.0}] $cells] \t]
        lappend distances [expr {abs($pin_x - $register_x) / 1000.0}]
    }
    set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
    puts [format "read_register_distance: %-26s %2d registers, along the edge mean %6.1f um, max %6.1f um" \
        [$inst getName] [llength $distances] $mean [tcl::mathfunc::max {*}$distances]]
}
close $out
