# Layout reading of the project's checks

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# Check a level's inputs and read its layout
# A DEF needs the kit's LEFs, and the top's DEF the partition's abstract too.
proc read_level_layout {check level database partition_figures partition_lef} {
    global repository
    puts "$check: $level from $database"
    if {$level ni {subcarrier_eq cursa_eq}} {
        stop "unknown level $level"
    }
    if {![file readable $database]} {
        stop "missing input $database"
    }
    if {$level eq "cursa_eq" && ![file readable $partition_figures]} {
        stop "missing input $partition_figures, so the partition must be measured first"
    }
    if {[file extension $database] eq ".def"} {
        if {$level eq "cursa_eq" && ![file readable $partition_lef]} {
            stop "missing input $partition_lef"
        }
        # Source the kit at global level, since its procs read the kit folders there
        uplevel #0 [list source $repository/flow/common/kit.tcl]
        read_lef $::kit_tech_lef
        foreach file [concat $::kit_cell_lefs [kit_macro_lef {fakeram7_64x28 fakeregfile_128x64}]] {
            read_lef $file
        }
        if {$level eq "cursa_eq"} {
            read_lef $partition_lef
        }
        read_def $database
    } else {
        read_db $database
    }
}

# Read the figures that the partition's own run wrote
# Every line up to the first blank one is a name and a number, the first
# names the level, and each name asked for must be there, or the check
# stops. The figures come back as a dictionary.
proc read_partition_figures {file names} {
    set source [open $file]
    set number 0
    set figures [dict create]
    foreach line [split [read $source] "\n"] {
        incr number
        if {[string trim $line] eq ""} break
        if {[regexp {^level (\S+)$} $line -> name]} {
            dict set figures level $name
        } elseif {[regexp {^([a-z_0-9]+) ([0-9.eE+-]+)$} $line -> name value] && [string is double -strict $value]} {
            dict set figures $name $value
        } else {
            stop "[file tail $file]:$number: unparsed line '$line'"
        }
    }
    close $source
    foreach name [concat level $names] {
        if {![dict exists $figures $name]} {
            stop "[file tail $file] has no $name"
        }
    }
    if {[dict get $figures level] ne "subcarrier_eq"} {
        stop "[file tail $file] is for [dict get $figures level], not subcarrier_eq"
    }
    return $figures
}
