# RAM supply bar vias

# Trim the via pads on the RAMs' M4 bars
# The grid builder pads each M4 to M5 via out to the whole 96 nm bar, and a
# 96 nm M4 edge is an even multiple of the minimum width, which the kit's
# deck flags (M4.W.3). A real RAM's own bar would merge with the pad, but the
# kit's RAMs are black boxes without a layout, so the pad stands alone in the
# GDS. Each such via is replaced by a copy whose M4 pad is 72 nm tall, three
# minimum widths, centred in the bar.
proc trim_bar_vias {masters} {
  set block [ord::get_db_block]
  set pad_height [ord::microns_to_dbu 0.072]
  set least_width [[[[ord::get_db] getTech] findLayer M4] getWidth]
  set rams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend rams [$inst getBBox]
    }
  }
  set trimmed [dict create]
  set moves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} continue
        set pad ""
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] eq "M4"} { set pad $box }
        }
        set height [expr {[$pad yMax] - [$pad yMin]}]
        if {$height % $least_width || ($height / $least_width) % 2} continue
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        set inside 0
        foreach ram $rams {
          if {$x > [$ram xMin] && $x < [$ram xMax] && $y > [$ram yMin] && $y < [$ram yMax]} { set inside 1 }
        }
        if {!$inside} continue
        set name [$via getName]_trim
        if {![dict exists $trimmed $name]} {
          set copy [odb::dbVia_create $block $name]
          set centre [expr {([$pad yMin] + [$pad yMax]) / 2}]
          set low [expr {$centre - $pad_height / 2}]
          set high [expr {$centre + $pad_height / 2}]
          set cuts {}
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            switch [$layer getName] {
              M4 { odb::dbBox_create $copy $layer [$box xMin] $low [$box xMax] $high }
              M5 { odb::dbBox_create $copy $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
              default { lappend cuts $box }
            }
          }

          # Keep the cuts inside the pad, or one row of them at its centre
          set kept 0
          foreach box $cuts {
            if {[$box yMin] >= $low && [$box yMax] <= $high} {
              odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
              incr kept
            }
          }
          if {!$kept} {
            set box [lindex $cuts 0]
            set half [expr {([$box yMax] - [$box yMin]) / 2}]
            odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [expr {$centre - $half}] \
              [$box xMax] [expr {$centre + $half}]
          }
          dict set trimmed $name $copy
        }
        set origin_x [expr {[$sbox xMin] - [[$via getBBox] xMin]}]
        set origin_y [expr {[$sbox yMin] - [[$via getBBox] yMin]}]
        lappend moves [list $swire [dict get $trimmed $name] $origin_x $origin_y [$sbox getWireShapeType] $sbox]
      }
    }
  }
  foreach move $moves {
    lassign $move swire via x y shape sbox
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $swire $via $x $y $shape
  }
  puts "grid: [llength $moves] RAM bar vias trimmed to 72 nm pads"
}
