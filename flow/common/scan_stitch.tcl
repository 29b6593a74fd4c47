# Scan chain stitch

# Order flops along the core
# Flops are taken in bands of rows, west to east and back in turn, so that
# every link of the chain is short.
proc scan_order {insts {band_um 5.4}} {
    set block [ord::get_db_block]
    set band [expr {round($band_um * [$block getDbUnitsPerMicron])}]
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Keep an unwanted flop off the end of a chain
# A chain that ends on a synchronizer's first stage fails the crossing check,
# so such a flop trades places with the nearest allowed one before it.
proc scan_avoid_end {insts patterns} {
    set last [expr {[llength $insts] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        set name [[lindex $insts $index] getName]
        set avoided 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set avoided 1 }
        }
        if {!$avoided} break
    }
    if {$index < 0} {
        error "scan stitch: every flop of the chain is barred from its end"
    }
    if {$index != $last} {
        set allowed [lindex $insts $index]
        lset insts $index [lindex $insts $last]
        lset insts $last $allowed
    }
    return $insts
}

# Net of a port, made if missing
proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Net at a flop's QN, made if missing
proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# Stitch one chain from its scan input to its scan output
# The output port is taken off its tie cell and driven by the last QN. Every
# link carries the inverted value, as SDFH has no Q.
proc scan_stitch_chain {scan_in scan_out insts} {
    set block [ord::get_db_block]
    set previous [scan_port_net $scan_in]
    foreach inst $insts {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $inst]
    }

    set bterm [$block findBTerm $scan_out]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $scan_out"
    }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set rest [$old getITerms]
        if {[llength [$old getBTerms]] == 0 && [llength $rest] <= 1} {
            foreach iterm $rest {
                set driver [$iterm getInst]
                if {[string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$old getITerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
    }
    $bterm connect $previous
    puts "scan stitch: $scan_in to $scan_out through [llength $insts] flops"
}

# Scan flops of the design
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Stitch a level whose chains share its flops evenly
# Chain j runs from scan_in[j] to scan_out[j], the first chain in the south.
if {[info exists scan_chain_count]} {
    set ordered [scan_order [scan_flops]]
    set total [llength $ordered]
    set avoid [expr {[info exists scan_end_avoid] ? $scan_end_avoid : {}}]
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set first [expr {$chain * $total / $scan_chain_count}]
        set last [expr {($chain + 1) * $total / $scan_chain_count - 1}]
        set members [scan_avoid_end [lrange $ordered $first $last] $avoid]
        scan_stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $members
    }
}
