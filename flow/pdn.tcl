# ------------------------------------------------------------------------------
# pdn.tcl : power grid and east-edge supply pins
# ------------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage 4_scan
source $build_dir/floorplan_settings.tcl
set block [ord::get_db_block]

# ==============================================================================
# Supply nets
# ==============================================================================

foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================
# TopMetal2 runs east-west over the whole die at half its area (30 um straps on
# a 120 um pitch, a quarter for each net) to carry the current from the east
# pins; the 30 um spaces keep the 5 um rule for wide TopMetal2 lines. TopMetal1
# runs north-south at 40 % (10 um on 50 um) and joins every crossing.

set tm2_width 30.0
set tm2_pitch 120.0
set tm1_width 10.0
set tm1_pitch 50.0

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
    -spacing [expr {$tm1_pitch / 2 - $tm1_width}] -offset 5.0 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
    -spacing [expr {$tm2_pitch / 2 - $tm2_width}] -offset 15.0 -extend_to_boundary
# The rails reach TopMetal1 through narrow via stacks, two cuts wide, since
# a stack as wide as the strap would close every Metal2 to Metal5 track under
# it, 40 % of the die, at every row. A rail carries a few microamperes into
# each stack.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ==============================================================================
# Macro grid
# ==============================================================================
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 columns. Metal5 straps
# across each macro join them and reach the TopMetal1 straps above.

define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 20.0 -spacing 6.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ==============================================================================
# East-edge supply pins
# ==============================================================================
# Five pins a net on TopMetal2, on the straps nearest to five evenly spread
# heights, each the strap's full 30 um wide and 30 um deep from the edge.

set pin_depth 30.0
set layer [[[ord::get_db] getTech] findLayer TopMetal2]

foreach name {VDD VSS} {
    set net    [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer || [$box xMax] < [dbu $width]} continue
            if {[$box getDY] < [dbu $tm2_width]} continue
            lappend straps [list [$box yMin] [$box yMax]]
        }
    }
    set straps [lsort -integer -index 0 -unique $straps]
    if {[llength $straps] < 5} {
        error "pdn: only [llength $straps] TopMetal2 straps of $name reach the east edge"
    }

    # the grid generator may already have made the port, without pins
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial

    set used {}
    for {set tap 0} {$tap < 5} {incr tap} {
        set want [expr {[dbu $height] * (2 * $tap + 1) / 10.0}]
        set best ""
        foreach strap $straps {
            if {$strap in $used} continue
            set distance [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2.0 - $want)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $strap
                set best_distance $distance
            }
        }
        lappend used $best
        lassign $best y1 y2
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [expr {[dbu $width] - [dbu $pin_depth]}] $y1 [dbu $width] $y2
        $pin setPlacementStatus FIRM
        puts [format "pdn: %s pin %d at y %.2f to %.2f um" $name $tap [microns $y1] [microns $y2]]
    }
}

# ==============================================================================
# Checks
# ==============================================================================

# strap coverage of the two top layers over the die
foreach layer_name {TopMetal1 TopMetal2} {
    set covered 0.0
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                set covered [expr {$covered + [microns [$box getDX]] * [microns [$box getDY]]}]
            }
        }
    }
    puts [format "pdn: %s covers %.1f %% of the die" $layer_name [expr {100 * $covered / ($width * $height)}]]
}

check_supply_pins pdn

# the only block pins on a supply net are the ten east pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    if {[$bterm getName] ni {VDD VSS} || [llength [$bterm getBPins]] != 5} {
        error "pdn: unexpected supply pin [$bterm getName]"
    }
}

stage_done 5_pdn
