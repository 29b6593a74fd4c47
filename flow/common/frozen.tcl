# Drop-in outline and pins

# Read the die and the signal pins of a drop-in reference DEF
# The reference holds the released layout's die, rows, macro places and pin
# shapes (scripts/frozen_reference.py). Supply pins are left out, because the
# grid makes its own.
proc read_frozen_reference {path} {
    if {![file readable $path]} {
        error "frozen: missing reference $path"
    }
    set die {}
    set pins [dict create]
    set in_pins 0
    set name ""
    set boxes {}
    set signal 1
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
            set die [list $x1 $y1 $x2 $y2]
        } elseif {[regexp {^PINS } $line]} {
            set in_pins 1
        } elseif {[regexp {^END PINS} $line]} {
            set in_pins 0
        } elseif {$in_pins} {
            if {[regexp {^\s*- (\S+) } $line -> name]} {
                set name [string map {\\ {}} $name]
                set boxes {}
                set signal [expr {![regexp {USE (POWER|GROUND)} $line]}]
            }
            if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer a b c d]} {
                lappend boxes [list $layer $a $b $c $d]
            }
            if {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
                if {!$signal} continue
                if {$orient ne "N"} {
                    error "frozen: pin $name of $path has orientation $orient"
                }
                set shapes {}
                foreach box $boxes {
                    lassign $box layer a b c d
                    lappend shapes [list $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
                }
                dict set pins $name $shapes
            }
        }
    }
    close $file
    if {[llength $die] != 4 || [dict size $pins] == 0} {
        error "frozen: $path has no DIEAREA or no signal pins"
    }
    return [list $die $pins]
}

# Give every signal port its pin shapes from the reference
# A port that the reference lacks keeps the pin placer's place, and one that
# the design lacks stops the stage.
proc hold_frozen_pins {pins} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set held 0
    dict for {name shapes} $pins {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "frozen: the reference has pin $name, which the design lacks"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2
            odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
        }
        $bpin setPlacementStatus PLACED
        incr held
    }
    puts "frozen: $held pins held at the reference's shapes"
}

# Put the pins in the reference's order
# A derivative with an outline of its own keeps each pin on its reference
# edge and in its reference order along that edge. The pin placer's places
# on each edge are kept as slots, and the pins are dealt to them in the
# reference's order, so that every slot stays inside its group's region.
proc pin_side {shapes die} {
    lassign $die die_x1 die_y1 die_x2 die_y2
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {$x1 <= $die_x1} { return [list left [expr {($y1 + $y2) / 2}]] }
        if {$x2 >= $die_x2} { return [list right [expr {($y1 + $y2) / 2}]] }
        if {$y1 <= $die_y1} { return [list bottom [expr {($x1 + $x2) / 2}]] }
        if {$y2 >= $die_y2} { return [list top [expr {($x1 + $x2) / 2}]] }
    }
    return {}
}

proc order_pins_as {reference_die reference_pins} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die_box [$block getDieArea]
    set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
    set wanted [dict create]
    set slots [dict create]
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {![dict exists $reference_pins $name]} {
            error "frozen: pin $name is not in the order reference"
        }
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lassign [pin_side $shapes $die] side place
        lassign [pin_side [dict get $reference_pins $name] $reference_die] reference_side reference_place
        if {$side eq "" || $side ne $reference_side} {
            error "frozen: pin $name is on the '$side' edge, and on the '$reference_side' edge in the order reference"
        }
        dict lappend wanted $side [list $reference_place $name]
        dict lappend slots $side [list $place $shapes]
    }
    set moved 0
    dict for {side names} $wanted {
        set names [lsort -integer -index 0 $names]
        set places [lsort -integer -index 0 [dict get $slots $side]]
        foreach entry $names slot $places {
            set bterm [$block findBTerm [lindex $entry 1]]
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
            set bpin [odb::dbBPin_create $bterm]
            foreach shape [lindex $slot 1] {
                lassign $shape layer x1 y1 x2 y2
                odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
            }
            $bpin setPlacementStatus PLACED
            incr moved
        }
        puts "frozen: [llength $names] pins on the $side edge in the reference's order"
    }
    return $moved
}
