# Scan flop swap

# Swap every DFFHQNxN for its twin SDFHxN
# Both have only QN and store D inverted, so the function is unchanged while
# SE is low. SE joins scan_en now and SI stays open until the stitch. This
# runs before any placement, so no location is kept.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^DFFHQN(x[0-9]+)_} $name {SDFH\1_} twin]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
        error "scan swap: no twin $twin for [$inst getName]"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    # Rebuild the instance under its own name, because the twin has more pins
    # and odb swaps only masters of equal pins
    set inst_name [$inst getName]
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $inst_name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    $inst setDoNotTouch $dont_touch
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"
