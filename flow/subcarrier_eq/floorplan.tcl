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
# Clock tree, repair and hold buffers add 8.3% to the scan netlist, as
# measured on the first routed partition (2,579 um2 to 2,793 um2), so the
# core is sized for 9% growth and a final layout 54% full. The top stacks two
# 33.6 um register files beside each row of partitions, so the partition is
# at least 69 um tall, and its width follows from the area.
set growth 1.09
set utilization 0.54
set least_height 69.0
set site [[lindex [$db getLibs] 0] findSite $kit_site]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set margin_rows 2
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set rows [expr {2 * int(ceil(($least_height / $row_height - 2 * $margin_rows) / 2))}]
set core_width [expr {$core_area / ($rows * $row_height)}]
set sites [expr {round($core_width / $site_width)}]
puts [format "floorplan: scan cells %.1f um2, macros %.1f um2, core %.1f um2, %d rows of %d sites" \
    $cell_area $macro_area $core_area $rows $sites]

# Make the rows
set margin_y [expr {$margin_rows * $row_height}]
set margin_x [expr {10 * $site_width}]
initialize_floorplan -site $kit_site -rows $rows -sites $sites \
    -core_space [list $margin_y $margin_y $margin_x $margin_x]
source $kit_tracks
align_tracks
set_layers

source $flow_dir/common/scan_swap.tcl

# Place the capture RAMs at the south edge
# Both sit flush with the core's south edge, 12 um apart about the middle.
# Their pins are on the west edge, so the gap and the area west of the first
# RAM carry their wiring.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_mid [expr {($core_x + [$core xMax] / double($dbu)) / 2}]
set rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }]]
if {[llength $rams] != 2} {
    error "floorplan: expected two capture RAMs, found [llength $rams]"
}
set ram_width [expr {[[[lindex $rams 0] getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[[lindex $rams 0] getMaster] getHeight] / double($dbu)}]
set ram_gap 12.0
set ram_x [list [expr {$core_mid - $ram_gap / 2 - $ram_width}] [expr {$core_mid + $ram_gap / 2}]]
foreach ram $rams x $ram_x {
    set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
    place_macro -macro_name [$ram getName] -location [list $x $core_y] -orientation R0 -exact
    $ram setPlacementStatus FIRM
}

# Move the M4 tracks onto the RAM pins
# The RAMs sit flush with the core, which leaves their M4 pins 12 nm off the
# kit's M4 tracks, and the router finds no way into a pin off its track. The
# grid keeps its pitch and shifts in y alone, because no cell has M4 pins.
set ram [lindex $rams 0]
set ram_pin [lindex [lmap mterm [[$ram getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set mterm
}] 0]
set pin_layer [[lindex [[lindex [$ram_pin getMPins] 0] getGeometry] 0] getTechLayer]
set pin_box [$ram_pin getBBox]
set pin_y [expr {[lindex [$ram getLocation] 1] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
set old_grid [$block findTrackGrid $pin_layer]
lassign [$old_grid getGridPatternX 0] x_origin x_count x_step
lassign [$old_grid getGridPatternY 0] y_origin y_count y_step
odb::dbTrackGrid_destroy $old_grid
set y_origin [expr {$pin_y % $y_step}]
set die [$block getDieArea]
set y_count [expr {([$die yMax] - $y_origin) / $y_step + 1}]
set grid [odb::dbTrackGrid_create $block $pin_layer]
$grid addGridPatternX $x_origin $x_count $x_step
$grid addGridPatternY $y_origin $y_count $y_step
puts [format "floorplan: %s tracks from y %.3f um, every %.3f um" [$pin_layer getName] \
    [expr {double($y_origin) / $dbu}] [expr {double($y_step) / $dbu}]]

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
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

source [file dirname [info script]]/pdn.tcl

report_stage floorplan
save_stage floorplan
