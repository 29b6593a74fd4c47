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
