Runs 09 to 15: the fixed outline
================================

The outline was fixed at about twice as wide as tall. The partition keeps
200 rows (54.0 um) and takes its width from its area, 105.6 um, and the die
is two rows of two partitions with 11.9 um channels, 246.9 by 123.9 um
(30,597 um2, 1.99 to 1). One register file stands in each row of the west
column and, mirrored, of the vertical channel. The read-side sample station
of subcarriers 2 and 3 was removed with the move of their buffers.

RAM pins on the kit's tracks
----------------------------

The top's merged GDS of run 08 carried 1,714 M4.W.3 markers beside the
capture RAMs. The partition flow had shifted its whole M4 track grid by 12 nm
onto the RAM pins, which sat off the kit's tracks flush with the core, and
the router left jogs of an even multiple of the minimum width where the two
grids met. The partition's own drc check had passed, because the deck
samples windows (36, or a fifth of a large die) and none of them fell
there. The RAMs now stand 36 nm above the core's edge, where every pin
centre lies on a kit track, and the grid is never moved. The floorplan
check reads the track grid and every macro pin against the kit's grid and
fails on a bad case with a shifted grid.

That was not the whole cause. Run 15, the top's whole sign-off on the new
layouts, still gave 1,448 markers:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 815 s
         fail rule/M4.W.3: 1448 of 'M4 vertical width may not be an even
         integer multiple of its minimum width' at (174.19, 55.37) ...

Every one lay over a capture RAM of the two sampled south partitions, on a
vertical edge 96 nm long at the supply straps' x. The grid's M4 to M5 vias
onto the RAMs' 96 nm supply bars had their M4 padded out to the whole bar,
and the deck flags a vertical M4 edge of 48, 96, 144 nm and so on. A real
RAM's bar would merge with the pad, but the kit's RAMs are black boxes, so
the pad stands alone in the GDS. After the grid is built, each via on a RAM
or register file bar is now replaced by a copy with a 72 nm pad and one cut
row at its centre (480 in a partition, 1,216 at the top). The flow's own
ASAP7 deck on a clip around a partition's RAMs gave two M4.W.3 edges on the
via cell (placed 480 times) before the change and none after, with every
other class of the clip unchanged.

Ring fence and global routing
-----------------------------

Run 10, the first top on the new outline, routed at +55.9 ps. With the reset
bypass built from kept cells (run 11), global routing overflowed:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 11745 tracks on 6144 gcell edges
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay at x 110 to 140 um and y 30 to 60 um, the vertical channel
above the south register file. The ring fence there had grown from 1,530 to
2,292 cells (the 137-bit status word, its crossing and the ring's read
multiplexers), about 340 um2 in a 219 um2 strip, where ``u_subcarrier0``'s
symbol and phase pins face the channel. The ring, its crossings and the
adaptation monitor, which fills most of the status word, moved to the east
half of the row channel, outside the 40 um either side of the crossing that
placement keeps sparse. The middle buffers' fences reach 8 um past their
register files, because detailed placement was 92 sites short in the 3 um
beside them. The south pins take M5 as well as M3.

The -171 ps placement of the first kept-cell attempt (commit f87200d) had the
same family of cause. The neighbour vote that fences unnamed cells took a
cell's vote from cells fenced earlier in the same pass, so the result
followed the netlist's order, and the threshold logic of three buffers
followed shared nets into the fourth buffer's region. Votes are now counted
against the fences at the start of each pass, and a tied cell stays free.

Supply grid and bumps
---------------------

The old map had 12 VDD and 8 VSS bumps and dropped 2.91% and 5.83%. The new
map is a 9 by 4 checkerboard, 18 bumps a rail, each a 16 um pad fed over
every M9 strap of its rail under it, with M8 and M9 over the channels and
macros and stacks onto the partitions' M6 pins. The sign-off command's ir
check, which adds its own macro power to the RAMs' Liberty power, read
1.51% (VDD) and 1.44% (VSS) on run 14's layout, against 2.5%.

Figures
-------

=== ========= ============= ====================== ========== ========= ======== ===== ==========
Run Commit    Level         Stage                  WNS (ps)   Hold (ps) Overflow DRC   Area (um2)
=== ========= ============= ====================== ========== ========= ======== ===== ==========
09  90300be   subcarrier_eq finish (flow)          +18.1      +5.7      0        0     2,792
10  90300be   cursa_eq      finish (flow)          +55.9      -         0        4     1,520
11  677e25a   cursa_eq      global route           -          -         6,144    -     1,354
12  ce0079f   cursa_eq      finish (flow)          +52.0      +8.4      3        4     1,411
13  90300be   subcarrier_eq sign-off (whole)       +23.7      +5.5      0        0     2,792
14  f82fff4   cursa_eq      finish (flow)          +67.4      +8.1      0        0     1,414
=== ========= ============= ====================== ========== ========= ======== ===== ==========

Run 15 passed every timing check (setup +68.8 ps, hold +7.6 ps), crossings
and ir (1.51% and 1.44%) outright, and stayed open on drc (above), levels
(run 13 had failed) and record. The DRC column counts the detailed router's
markers. The four of runs 10 and
12 were M8 spacing faults of the old grid over the tap store RAMs, which the
new grid removed. Run 13 was the partition's whole sign-off run: it passed
every check but coverage and mutants, whose bench build could not find the
kit cells of the reset bypass because the file list changed while the run
was going, and record, which runs without ``--record`` compare with the last
recorded figures. Both levels' last whole runs are in the table of
``runs/README.rst``.

Not checked here: the drc deck's sample windows on the partition alone, and
any layout other than these on the new outline.
