# ------------------------------------------------------------------------------
# spares.tcl : spare cell clusters in the spine and the channels
# ------------------------------------------------------------------------------
# Sourced by place.tcl after the repair and before detailed placement, so the
# spares are legalized with the other cells and never offered to the repair.

set block [ord::get_db_block]
set db    [ord::get_db]

# ==============================================================================
# Cluster layout
# ==============================================================================
# Every input is tied low, which leaves every output at a known level and the
# flop held in reset. The flop's clock pin alone joins clk_core, and a leaf of
# the tree in the clock tree stage, because the constraint check refuses an
# unclocked register. A tie cell takes up to eight inputs, the library's fanout
# limit. The cells stand in two rows, widest first, each in the row that is
# shorter so far.

set members {}
set inputs  0
foreach {kind master number} $spare_mix {
    set cell [$db findMaster $master]
    for {set index 0} {$index < $number} {incr index} {
        lappend members [list $kind $index $cell]
    }
    foreach mterm [$cell getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        if {[$cell isSequential] && [$mterm getName] eq $spare_clock_pin} continue
        incr inputs $number
    }
}
set ties [expr {($inputs + $spare_fanout - 1) / $spare_fanout}]
for {set index 0} {$index < $ties} {incr index} {
    lappend members [list tie $index [$db findMaster $spare_tie_master]]
}

set by_width [lsort -decreasing -command {apply {{a b} {
    expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}
}}} $members]
set layout    {}
set row_width {0 0}
foreach member $by_width {
    set row [expr {[lindex $row_width 0] <= [lindex $row_width 1] ? 0 : 1}]
    lappend layout [list {*}$member [lindex $row_width $row] $row]
    lset row_width $row [expr {[lindex $row_width $row] + [[lindex $member 2] getWidth]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_width]
set extent        [expr {[microns $cluster_width] / 2 + $row_height}]

# ==============================================================================
# Cluster sites
# ==============================================================================
# A column of clusters runs up the middle of the spine, and a row along the
# middle of each band's channel from the spine to the east edge. Each line
# takes as many clusters as keep every cell of its strip within the spare
# distance of a whole cluster: half the strip's width, half the spacing of the
# clusters and the cluster's own extent.

set core       [$block getCoreArea]
set core_x1    [microns [$core xMin]]
set core_y1    [microns [$core yMin]]
set core_x2    [microns [$core xMax]]
set core_y2    [microns [$core yMax]]
set spine_east $core_x2
set channels   {}
foreach entry [plan_macros] {
    lassign $entry band column place name
    set box [[$block findInst $name] getBBox]
    set spine_east [expr {min($spine_east, [microns [$box xMin]] - $halo)}]
    if {$column ne "west"} continue
    if {$place eq "lower"} {
        dict set channels $band low [expr {[microns [$box yMax]] + $row_height}]
    } else {
        dict set channels $band high [expr {[microns [$box yMin]] - $row_height}]
    }
}

# sites {x y} of one line, along x or y from start to end, in the middle of a
# strip of the given width
proc line_sites {region axis start end middle width} {
    global spare_distance extent
    set reach [expr {$spare_distance - $width / 2.0 - $extent}]
    if {$reach <= 0} {
        error "spares: the $region is too wide for clusters $spare_distance um from every cell"
    }
    set count [expr {int(ceil(($end - $start) / (2.0 * $reach)))}]
    set step  [expr {($end - $start) / $count}]
    puts [format "spares: %-9s %2d clusters %6.1f um apart, strip %5.1f um wide" $region $count $step $width]
    set sites {}
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$start + ($index + 0.5) * $step}]
        if {$axis eq "x"} {
            lappend sites [list $along $middle]
        } else {
            lappend sites [list $middle $along]
        }
    }
    return $sites
}

set sites [line_sites spine y $core_y1 $core_y2 [expr {($core_x1 + $spine_east) / 2}] [expr {$spine_east - $core_x1}]]
dict for {band edges} $channels {
    set low  [dict get $edges low]
    set high [dict get $edges high]
    lappend sites {*}[line_sites "channel $band" x $spine_east $core_x2 [expr {($low + $high) / 2}] [expr {$high - $low}]]
}

# ==============================================================================
# Clusters
# ==============================================================================
# Each cluster is set down on the site and row grid around its site, held
# against repair and resizing, and tied. Detailed placement legalizes it next.

set site_dbu  [dbu $site_width]
set row_dbu   [dbu $row_height]
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set cluster   0
foreach site $sites {
    lassign $site x y
    set x0 [expr {[$core xMin] + round(([dbu $x] - $cluster_width / 2 - [$core xMin]) / double($site_dbu)) * $site_dbu}]
    set y0 [expr {[$core yMin] + round(([dbu $y] - $row_dbu - [$core yMin]) / double($row_dbu)) * $row_dbu}]
    set insts    {}
    set tie_nets {}
    set pins     {}
    foreach member $layout {
        lassign $member kind index master offset row
        set inst [odb::dbInst_create $block $master [format "%s%02d_%s_%d" $spare_prefix $cluster $kind $index]]
        $inst setLocation [expr {$x0 + $offset}] [expr {$y0 + $row * $row_dbu}]
        $inst setPlacementStatus PLACED
        lappend insts $inst
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {$kind eq "tie"} {
                if {[$iterm isOutputSignal]} {
                    set net [odb::dbNet_create $block "[$inst getName]_net"]
                    $iterm connect $net
                    lappend tie_nets $net
                }
            } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq $spare_clock_pin} {
                $iterm connect $clock_net
            } elseif {[$iterm isInputSignal]} {
                lappend pins $iterm
            }
        }
    }
    for {set index 0} {$index < [llength $pins]} {incr index} {
        [lindex $pins $index] connect [lindex $tie_nets [expr {$index / $spare_fanout}]]
    }
    foreach object [concat $insts $tie_nets] {
        $object setDoNotTouch 1
    }
    incr cluster
}
puts "spares: $cluster clusters of [llength $layout] cells, [format %.1f [microns $cluster_width]] um wide in two rows"
