# Partition floorplan

source [file dirname [info script]]/setup.tcl
load_netlist $::env(NETLIST)
load_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Measure the scan netlist
# Each flop counts at the area of the SDFH twin that it becomes.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} twin]} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core
# The core holds the scan netlist grown by outline_growth and the RAMs at
# 54%. The outline's height is fixed at outline_rows, so that two rows and a
# channel make the die about half as tall as it is wide, and the width
# follows from the area.
set utilization 0.54
set site [[lindex [$db getLibs] 0] findSite $kit_site]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set margin_rows 2
set margin_sites 10
set core_area [expr {($cell_area * $outline_growth + $macro_area) / $utilization}]
set rows [expr {$outline_rows - 2 * $margin_rows}]
set core_width [expr {$core_area / ($rows * $row_height)}]
set sites [expr {round($core_width / $site_width)}]

# Keep the released outline
# A respin is a drop-in for the top, so the die is the reference's and the
# area above only reports the utilization that it gives. A level without a
# reference (a derivative's first layout) keeps the outline sized above.
set frozen [expr {$::env(FROZEN_REFERENCE) ne ""}]
if {$frozen} {
    source $flow_dir/common/frozen.tcl
    lassign [read_frozen_reference $::env(FROZEN_REFERENCE)] frozen_die frozen_pins
    lassign $frozen_die die_x1 die_y1 die_x2 die_y2
    set sites [expr {round(double($die_x2 - $die_x1) / $dbu / $site_width) - 2 * $margin_sites}]
    set rows [expr {round(double($die_y2 - $die_y1) / $dbu / $row_height) - 2 * $margin_rows}]
    set core_area [expr {$sites * $site_width * $rows * $row_height}]
}
puts [format "floorplan: scan cells %.1f um2, macros %.1f um2, core %.1f um2, %d rows of %d sites" \
    $cell_area $macro_area $core_area $rows $sites]
puts [format "floorplan: die %.3f x %.3f um" [expr {($sites + 2 * $margin_sites) * $site_width}] \
    [expr {($rows + 2 * $margin_rows) * $row_height}]]

# Make the rows
set margin_y [expr {$margin_rows * $row_height}]
set margin_x [expr {$margin_sites * $site_width}]
initialize_floorplan -site $kit_site -rows $rows -sites $sites \
    -core_space [list $margin_y $margin_y $margin_x $margin_x]
source $kit_tracks
set_layers

source $flow_dir/common/scan_swap.tcl

# Place the capture RAMs at the south edge
# Both stand at the core's south edge, 12 um apart about the middle. Their
# pins are on the west edge, so the gap and the area west of the first RAM
# carry their wiring.
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_mid [expr {($core_x + [$core xMax]) / 2}]
set rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }]]
if {[llength $rams] != 2} {
    error "floorplan: expected two capture RAMs, found [llength $rams]"
}
set ram_master [[lindex $rams 0] getMaster]
set ram_width [$ram_master getWidth]
set ram_gap [expr {round(12.0 * $dbu)}]
set site_step [$site getWidth]

# Put the RAM pins on the kit's tracks
# The pins lie on M4 at a whole track pitch from each other, but flush with
# the core their centres fall 12 nm off the M4 tracks. The RAMs are lifted
# to the first height at which every pin centre is on a track, because a
# shifted track grid leaves off-grid jogs beside them.
set pin_layer ""
set pin_y ""
foreach mterm [$ram_master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set geometry [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_layer [$geometry getTechLayer]
    set pin_y [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
    break
}
set grid [$block findTrackGrid $pin_layer]
lassign [$grid getGridPatternY 0] track_origin track_count track_step
set ram_y [expr {$core_y + (($track_origin - $core_y - $pin_y) % $track_step + $track_step) % $track_step}]
set ram_x [list [expr {$core_mid - $ram_gap / 2 - $ram_width}] [expr {$core_mid + $ram_gap / 2}]]
foreach ram $rams x $ram_x {
    set x [expr {$core_x + (($x - $core_x) / $site_step) * $site_step}]
    $ram setOrient R0
    $ram setLocation $x $ram_y
    $ram setPlacementStatus FIRM
}
puts [format "floorplan: capture RAMs at y %.3f um, pins on the %s tracks every %.3f um" \
    [expr {double($ram_y) / $dbu}] [$pin_layer getName] [expr {double($track_step) / $dbu}]]

set halo 2.0

# Insert taps and end caps
# Rows are cut 2 um around the RAMs, which is the halo.
tapcell -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell -distance 25 \
    -halo_width_x $halo -halo_width_y $halo

# Place the pins by interface
# Samples enter on the west, symbols and phases meet carrier recovery on the
# east, and everything else faces the top's row channel on the south.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
set west_pins [port_names {sample_*}]
set east_pins [port_names {symbol_* phase_*}]
set south_pins [port_names {tap_* capture_* gradient_* clk rst_n scan_* test_mode}]
set placed [concat $west_pins $east_pins $south_pins]
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed} {
        error "floorplan: port [get_full_name $port] has no edge"
    }
}
# The symbol and phase pins keep to the south part of the east edge, beside
# the row channel, within facing_edge of it. The rest of that edge faces a
# register file in the vertical channel, which blocks M1 to M4 at the west
# partitions. The samples take the part of the west edge that faces their
# register file.
set edge_length [expr {[[$block getDieArea] dy] / double($dbu)}]
set_io_pin_constraint -pin_names $west_pins -region "left:[expr {$facing_edge + 1.0}]-[expr {$edge_length - 2.0}]"
set_io_pin_constraint -pin_names $east_pins -region "right:2.0-[expr {$facing_edge - 1.0}]"
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
if {$frozen} {
    hold_frozen_pins $frozen_pins
} elseif {$pin_order_reference ne ""} {
    source $flow_dir/common/frozen.tcl
    order_pins_as {*}[read_frozen_reference [file join $flow_dir .. $pin_order_reference]]
}

source [file dirname [info script]]/pdn.tcl

report_stage floorplan
save_stage floorplan
