Runs
====

Each row is one run of the layout flow or of the sign-off command that
decided something. WNS and TNS are setup at SS with 5% OCV at 889 ps, hold is
the worst hold slack at FF, overflow is the global router's last count of
tracks over capacity, DRC is the detailed router's count of violations, and
area is the standard-cell area without taps and fill. A figure marked
"flow" comes from the flow's own report at that stage, with estimated or
extracted parasitics as the stage has them, and "sign-off" from the sign-off
command's run. A dash means the stage did not produce the figure.

=== ========= ============= ============ ========== ====== ========= ======== ===== ========== ===================
Run Commit    Level         Stage        WNS (ps)   TNS    Hold (ps) Overflow DRC   Area (um2) Record
=== ========= ============= ============ ========== ====== ========= ======== ===== ========== ===================
01  a6e085d   subcarrier_eq place        +26.3 flow 0      -         -        -     2,660      ``r01_partition_outline.rst``
02  b6b42f8   subcarrier_eq place        +28.7 flow 0      -         -        -     2,659      ``r01_partition_outline.rst``
03  1513c61   cursa_eq      place        +57.7 flow 0      -         -        -     1,341      ``r03_top_placement.rst``
04  4310c18   subcarrier_eq sign-off     +32.8      0      +6.1      0        0     2,793      ``r04_partition_signoff.rst``
05  4310c18   subcarrier_eq finish       +20.3 flow 0      +6.9 flow 2        0     2,810      ``r04_partition_signoff.rst``
06  7b675b6   cursa_eq      sign-off     +84.8      0      +7.5      0        0     1,608      ``r03_top_placement.rst``
07  f259474   subcarrier_eq sign-off     +27.7      0      +3.1      2        0     2,810      ``r04_partition_signoff.rst``
08  474739d   cursa_eq      sign-off     +37.9 flow 0      +7.6 flow 0        0     1,605      ``r03_top_placement.rst``
09  90300be   subcarrier_eq finish       +18.1 flow 0      +5.7 flow 0        0     2,792      ``r09_fixed_outline.rst``
10  90300be   cursa_eq      finish       +55.9 flow 0      -         0        4     1,520      ``r09_fixed_outline.rst``
11  677e25a   cursa_eq      global route -          -      -         6,144    -     1,354      ``r09_fixed_outline.rst``
12  ce0079f   cursa_eq      finish       +52.0 flow 0      +8.4 flow 3        4     1,411      ``r09_fixed_outline.rst``
13  90300be   subcarrier_eq sign-off     +23.7      0      +5.5      0        0     2,792      ``r09_fixed_outline.rst``
14  f82fff4   cursa_eq      finish       +67.4 flow 0      +8.1 flow 0        0     1,414      ``r09_fixed_outline.rst``
15  f82fff4   cursa_eq      sign-off     +68.8      0      +7.6      0        0     1,414      ``r09_fixed_outline.rst``
16  1a143e2   subcarrier_eq sign-off     +23.7      0      +5.5      0        0     2,792      ``r16_signoff.rst``
16  1a143e2   cursa_eq      sign-off     +72.6      0      +8.3      0        0     1,400      ``r16_signoff.rst``
17  999067c   subcarrier_eq sign-off     +23.7      0      +5.5      0        0     2,792      ``r17_release.rst``
17  999067c   cursa_eq      sign-off     +72.6      0      +8.3      0        0     1,400      ``r17_release.rst``
18  999067c   cursa_eq      east hold    +72.7      0      +8.3      -        -     1,400      ``r18_east_input_hold.rst``
19  9228e51   subcarrier_eq sign-off     +27.6      0      +3.4      0        0     2,847      ``r19_spare_cells.rst``
19  9228e51   cursa_eq      sign-off     +78.6      0      +8.3      0        0     1,461      ``r19_spare_cells.rst``
20  b484fbd   subcarrier_eq sign-off     +27.6      0      +3.4      0        0     2,847      ``r20_release_1_1.rst``
20  b484fbd   cursa_eq      sign-off     +78.6      0      +8.3      0        0     1,461      ``r20_release_1_1.rst``
21  f47eff3   subcarrier_eq sign-off     +27.6      0      +3.4      0        0     2,847      ``r20_release_1_1.rst``
21  f47eff3   cursa_eq      sign-off     +78.6      0      +8.3      0        0     1,461      ``r20_release_1_1.rst``
22  203cb2c   subcarrier_eq sign-off     +27.6      0      +3.4      0        0     2,847      ``r22_release_1_2.rst``
22  203cb2c   cursa_eq      sign-off     +79.0      0      +2.8      0        0     1,461      ``r22_release_1_2.rst``
23  ca0b555   subcarrier_eq sign-off     +27.6      0      +3.4      0        0     2,847      ``r22_release_1_2.rst``
23  ca0b555   cursa_eq      sign-off     +79.0      0      +2.8      0        0     1,461      ``r22_release_1_2.rst``
24  45801e9   subcarrier_eq sign-off     +32.3      0      +5.7      0        0     2,849      ``r24_release_1_3.rst``
24  45801e9   cursa_eq      route        +54.6 flow 0      -         0        871   1,530      ``r24_release_1_3.rst``
25  a6a8da1   subcarrier_eq sign-off     +27.7      0      +5.1      0        0     2,875      ``r24_release_1_3.rst``
25  a6a8da1   cursa_eq      sign-off     +32.0      0      +8.4      0        0     1,499      ``r24_release_1_3.rst``
26  0aadf67   subcarrier_eq finish       +20.8 flow 0      -         0        0     2,860      ``r24_release_1_3.rst``
26  0aadf67   cursa_eq      finish       +75.2 flow 0      -         0        0     1,489      ``r24_release_1_3.rst``
27  0aadf67   subcarrier_eq sign-off     +24.9      0      +5.9      0        0     2,860      ``r24_release_1_3.rst``
27  0aadf67   cursa_eq      sign-off     +79.2      0      +8.3      0        0     1,489      ``r24_release_1_3.rst``
28  07d69ae   subcarrier_eq sign-off     +24.9      0      +5.9      0        0     2,860      ``r24_release_1_3.rst``
28  07d69ae   cursa_eq      sign-off     +79.2      0      +8.3      0        0     1,489      ``r24_release_1_3.rst``
29  445d28a   sc_eq_1g2     sign-off     +31.1      0      +6.0      0        0     2,873      ``r29_release_1_4.rst``
29  445d28a   cursa_eq_1g2  sign-off     +20.9      0      +7.3      0        0     1,517      ``r29_release_1_4.rst``
30  2b7ba6f   sc_eq_1g2     sign-off     +35.5      0      +1.4      0        0     2,860      ``r29_release_1_4.rst``
30  2b7ba6f   cursa_eq_1g2  sign-off     +53.1      0      +8.7      0        0     1,513      ``r29_release_1_4.rst``
31  1b5c9fd   cursa_eq_1g2  sign-off     +57.7      0      +8.6      0        0     1,530      ``r29_release_1_4.rst``
32  1b5c9fd   subcarrier_eq sign-off     +24.9      0      +5.9      0        0     2,860      ``r29_release_1_4.rst``
32  1b5c9fd   cursa_eq      sign-off     +79.2      0      +8.3      0        0     1,489      ``r29_release_1_4.rst``
32  1b5c9fd   sc_eq_1g2     sign-off     +35.5      0      +1.4      0        0     2,860      ``r29_release_1_4.rst``
32  1b5c9fd   cursa_eq_1g2  sign-off     +57.7      0      +8.6      0        0     1,530      ``r29_release_1_4.rst``
33  e93aaa3   subcarrier_eq sign-off     +24.9      0      +5.9      0        0     2,860      ``r33_release_1_4_1.rst``
33  e93aaa3   cursa_eq      sign-off     +79.2      0      +8.3      0        0     1,489      ``r33_release_1_4_1.rst``
33  e93aaa3   sc_eq_1g2     sign-off     +35.5      0      +1.4      0        0     2,860      ``r33_release_1_4_1.rst``
33  e93aaa3   cursa_eq_1g2  sign-off     +57.7      0      +8.6      0        0     1,530      ``r33_release_1_4_1.rst``
34  ccb96b9   subcarrier_eq sign-off     +24.9      0      +5.9      0        0     2,860      ``r34_release_1_4_1_rerun.rst``
34  ccb96b9   cursa_eq      sign-off     +79.2      0      +8.3      0        0     1,489      ``r34_release_1_4_1_rerun.rst``
34  ccb96b9   sc_eq_1g2     sign-off     +35.5      0      +1.4      0        0     2,860      ``r34_release_1_4_1_rerun.rst``
34  ccb96b9   cursa_eq_1g2  sign-off     +57.7      0      +8.6      0        0     1,530      ``r34_release_1_4_1_rerun.rst``
35  4294739   cursa_eq      sign-off     +78.4      0      +8.2      0        0     1,489      ``r35_release_1_5.rst``
35  4294739   cursa_eq_1g2  sign-off     +56.2      0      +7.2      0        0     1,530      ``r35_release_1_5.rst``
36  8da490f   subcarrier_eq sign-off     +24.9      0      +5.9      0        0     2,860      ``r35_release_1_5.rst``
36  8da490f   cursa_eq      sign-off     +78.4      0      +8.2      0        0     1,489      ``r35_release_1_5.rst``
36  8da490f   sc_eq_1g2     sign-off     +35.5      0      +1.4      0        0     2,860      ``r35_release_1_5.rst``
36  8da490f   cursa_eq_1g2  sign-off     +56.2      0      +7.2      0        0     1,530      ``r35_release_1_5.rst``
37  16db2f5   sc_eq_t3      place        +30.8 flow 0      -         -        -     2,222      ``r37_release_1_6_step1.rst``
37  16db2f5   cursa_eq_t3   place        +78.4 flow 0      -         -        -     1,262      ``r37_release_1_6_step1.rst``
37  8328329   sc_eq_t3      global route -          -      -         0        -     2,315      ``r37_release_1_6_step1.rst``
37  8328329   cursa_eq_t3   global route -          -      -         0        -     1,354      ``r37_release_1_6_step1.rst``
38  43b1693   subcarrier_eq sign-off     +24.9      0      +5.9      0        0     2,860      ``r37_release_1_6_step1.rst``
38  43b1693   cursa_eq      sign-off     +78.4      0      +8.2      0        0     1,489      ``r37_release_1_6_step1.rst``
38  43b1693   sc_eq_1g2     sign-off     +35.5      0      +1.4      0        0     2,860      ``r37_release_1_6_step1.rst``
38  43b1693   cursa_eq_1g2  sign-off     +56.2      0      +7.2      0        0     1,530      ``r37_release_1_6_step1.rst``
=== ========= ============= ============ ========== ====== ========= ======== ===== ========== ===================

Run 01 used the flow's scripts of the working tree just before commit
b6b42f8, with the plan's aspect of 132:69. Run 04 is the layout of commit
4310c18 with the core sized for 15% growth (the state before its last
change), and run 05 the same commit as committed, with the core sized for
the measured 8.3%.

Run 07 is the partition's whole sign-off on the layout of run 05, which
gave SIGNOFF PASS. Run 08 is the top on the grid that joins the macro and
partition grids on M8 (flow figures; its whole sign-off run is quoted in
runs/excerpts/signoff_cursa_eq.txt). In run 08 the flat timing of both
levels gave setup +20.3 ps at SS and hold +6.9 ps at FF, and the clock
report a skew of 47.6 ps and an insertion of 338 ps at SS.

Runs 09 to 15 moved the design onto the fixed outline and cleared the four
open items of run 08. Run 16 is the whole ``make signoff`` from a clean
checkout, which gave SIGNOFF PASS at both levels, and run 17 the same on the
release commit.

Run 18 times the release's layout again on the sign-off parasitics, with
and without the hold cells of the phase inputs (``make east-hold``), and
changes nothing.

Run 19 adds the spare cells at both levels, with whole sign-off runs of
both and six more drc runs of the partition with other seeds. Run 20 is
the whole ``make signoff`` of release 1.1 from a clean checkout, which gave
SIGNOFF PASS at both levels with the layouts of run 19, byte for byte, and
run 21 the same on the release commit f47eff3.

``signoff.csv`` holds the figures of the last recorded sign-off run of each
level, written by the sign-off command with ``--record`` (run 27).

Run 22 is the whole sign-off of release 1.2, the adaptation hold made in
metal only on the top of release 1.1, which the run rebuilt from its commit,
and run 23 the same on the release commit ca0b555. Its record gives the
figures of both releases side by side, the spares used, the masks changed
and the DRC windows of the changed metal.

Runs 24 to 27 made release 1.3, the power recovery of both levels as a
full-layer respin. Run 24 clocked the 64x28 RAMs only on an access and
moved the die and every pin, which the frozen check caught. Run 25 took the
die and the pins from release 1.2's layout and passed the sign-off of both
levels but its record. Run 26 hung the RAM clock gates one tree level
higher, and run 27 is the whole ``make signoff`` from a clean checkout,
which gave SIGNOFF PASS at both levels, and run 28 the same on the release
commit 07d69ae, where every check passed too (``r24_release_1_3.rst``).

Runs 29 to 31 made release 1.4, the 1.2 GHz grade (levels
``subcarrier_eq_1g2``, written ``sc_eq_1g2`` in the table, and
``cursa_eq_1g2``), whose WNS is at 833 ps. Run 29 laid release 1.3's netlists
out at 833 ps with release 1.3's settings and met timing, but clocked the
east-edge registers 23.6 ps after their target. Run 30 gave the partition's
tree register leaves of up to 40 pins, which brought them back to 283.7 ps.
A first release run then showed that the top's tree had read the partition
view of the wrong grade, and run 31 is the top read with its own grade's
view. Run 32 is the whole ``make signoff`` of both grades from a clean
checkout of the release commit (``r29_release_1_4.rst``).

Run 33 is the whole ``make signoff`` of both grades from a clean checkout of
e93aaa3, whose top bench judges the control crossing by the specification's
bound (``r33_release_1_4_1.rst``). It rebuilt release 1.4's four layouts byte
for byte. Run 34 is the same on the release commit ccb96b9 of release 1.4.1,
after the top model and bench were tidied with the same output line for line
(``r34_release_1_4_1_rerun.rst``).

Runs 35 and 36 made release 1.5, the phase hold at the top of both grades
in metal only on release 1.4.1's layouts (``r35_release_1_5.rst``). Run 35
is the development of the change: the bench and its mutants, the patch,
whose first mapping missed setup by 558 and 672 ps, the route of the
touched nets alone and the sign-off timing of both tops. Run 36 is the whole
``make signoff`` from a clean checkout of the release commit 8da490f, which
rebuilt the base, made the change and gave SIGNOFF PASS for all four
configurations.

Runs 37 and 38 are step one of release 1.6, the three-tap derivative
(``r37_release_1_6_step1.rst``). Run 37 synthesized ``subcarrier_eq_t3`` and
``cursa_eq_t3``, fixed their outline and placed them. Its global-route rows
are ``make congestion`` on the clock-tree stage, with no repair, and their
area is that stage's. Run 38 is the whole ``make signoff`` of the four
released configurations from a clean checkout of 43b1693, which rebuilt
release 1.5's four layouts byte for byte and gave SIGNOFF PASS for each.

Runs 39 and 40 are release 1.6, the three-tap derivative through sign-off
(``r39_release_1_6.rst``). Run 39 took ``subcarrier_eq_t3`` and
``cursa_eq_t3`` through the clock trees, routing, the ECO stage and
sign-off in the development build, and found three faults of the first
pass: the register files' pin access, the east-edge arrival of the
shallower tree and the VSS drop of the vertical channel. Run 40 is the
whole ``make signoff`` of all six configurations from a clean checkout of
the release commit 02c7499.

Runs 41 and 42 are release 1.7, two RTL faults mended in every
configuration (``r41_release_1_7.rst``): STEP's reset value, whose tracking
step was coarser than its acquisition step, and the ring copy of the status
word, which a ring reset alone cleared. Run 41 is the development: the
locked bench and model against the old RTL, the crossing bench with resets
in its traffic, the proof of the status take survivor, and the three tops
laid out afresh, with the east-edge arrival brought to its targets on an
extraction with the kit's cut resistances. Run 42 is the whole ``make
signoff`` of all six configurations from a clean checkout of the release
commit 90f4a9b, with three runs side by side.
