# Spare cell clusters

# Register places
# Clusters follow the level's own scan flops, so that they stand where a
# later change to the registers will need them.
proc spare_register_points {} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
    return [lsort -index 0 -integer [lsort -index 1 -integer $points]]
}

# Choose the cluster sites
# Each new site is the register farthest from every site so far, which
# spreads the clusters evenly over the registers. Sites are added until
# there are at least count of them and no register is farther than reach
# (in um, measured along x plus y).
proc spare_sites {points count reach} {
    set reach_dbu [ord::microns_to_dbu $reach]
    set sites [list [lindex $points 0]]
    set nearest [lmap point $points { expr {1 << 40} }]
    while 1 {
        lassign [lindex $sites end] site_x site_y
        set farthest -1
        set farthest_index 0
        set index 0
        foreach point $points distance $nearest {
            lassign $point x y
            set to_site [expr {abs($x - $site_x) + abs($y - $site_y)}]
            if {$to_site < $distance} {
                set distance $to_site
                lset nearest $index $distance
            }
            if {$distance > $farthest} {
                set farthest $distance
                set farthest_index $index
            }
            incr index
        }
        if {[llength $sites] >= $count && $farthest <= $reach_dbu} break
        lappend sites [lindex $points $farthest_index]
    }
    return [list $sites [ord::dbu_to_microns $farthest]]
}

# Box that a cluster must stay inside
# At the top a cluster keeps to the fence of the register that it stands
# on. A level without fences keeps it in the core.
proc spare_bounds {register x y} {
    set block [ord::get_db_block]
    set group [$register getGroup]
    if {$group ne "NULL"} {
        foreach box [[$group getRegion] getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set core [$block getCoreArea]
    return [list NULL [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

# Lay down one cluster
# The cells stand in two rows centred on the site, and detailed placement
# legalizes them with the rest. Every input is tied low, at most
# spare_tie_fanout inputs to a tie, and every output stays open. A tie's net
# takes another name than the tie, since a netlist can't give a cell and a
# net one name. Gates and
# ties are dont_touch, so that repair keeps them. Flops are left free,
# because a dont_touch flop stops the tree builder; their clock pins are on a
# tie, so no tree reaches them.
proc spare_cluster {name x y register} {
    global kit_spare_cells kit_tie_low spare_tie_fanout
    set block [ord::get_db_block]
    set db [ord::get_db]
    set site_width [ord::microns_to_dbu 0.054]
    set row_height [ord::microns_to_dbu 0.27]
    lassign [spare_bounds $register $x $y] group x_min y_min x_max y_max

    set cells {}
    foreach {kind master_name} $kit_spare_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        lappend cells [odb::dbInst_create $block $master ${name}_$kind]
    }

    set inputs {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} {
                lappend inputs $iterm
            }
        }
    }
    lassign $kit_tie_low tie_master_name tie_pin
    set tie_master [$db findMaster $tie_master_name]
    set ties {}
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
        set tie_index [llength $ties]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie$tie_index]
        set net [odb::dbNet_create $block ${name}_low$tie_index]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend ties $tie
    }

    set members [concat $cells $ties]
    set half [expr {([llength $members] + 1) / 2}]
    set rows [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]]
    set row_y [expr {$y - $row_height}]
    set row_y [expr {max($y_min, min($row_y, $y_max - 2 * $row_height))}]
    foreach row $rows {
        set width 0
        foreach inst $row {
            incr width [[$inst getMaster] getWidth]
        }
        set cell_x [expr {max($x_min, min($x - $width / 2, $x_max - $width))}]
        set cell_x [expr {$cell_x / $site_width * $site_width}]
        foreach inst $row {
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus PLACED
            incr cell_x [[$inst getMaster] getWidth]
            if {![string match SDFH* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
            if {$group ne "NULL"} {
                $group addInst $inst
            }
        }
        incr row_y $row_height
    }
    return [llength $members]
}

# Lay down every cluster of the level
proc place_spares {count reach} {
    set points [spare_register_points]
    lassign [spare_sites $points $count $reach] sites farthest
    set total 0
    set index 0
    foreach site $sites {
        lassign $site x y register
        set name [format spare_c%02d $index]
        incr total [spare_cluster $name $x $y $register]
        puts [format "spares: %s at (%.1f, %.1f) um" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr index
    }
    global_connect
    puts [format "spares: %d clusters, %d cells, every register within %.1f um of a cluster" \
        [llength $sites] $total $farthest]
}
