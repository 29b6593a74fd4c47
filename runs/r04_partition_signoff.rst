Run 04 and 05: first routed partition and its sign-off
=======================================================

The partition went from placement through the clock tree, routing, the ECO
stage, finish, GDS and views in about a minute. The first whole sign-off runs
on it failed on four items, each fixed at its cause in the flow:

============================== ============================================= ===================================================
Item                           What the report said                          Fix
============================== ============================================= ===================================================
routing                        the router could not reach the RAM pins        the M4 tracks are aligned to the RAM pins, which
                               (DRT-0073)                                     sat 12 nm off the kit's grid at the core's edge
electrical                     ``sample_valid`` and ``phase_valid`` drove     a buffer behind every input that reaches logic
                               clock-gate enables straight from the pins
ir                             1.6% drop at the RAMs against 0.5%             M5 straps every 0.96 um over each RAM, tied to M6
                                                                              (0.41% after)
rtl                            644 filter and slicer registers unproved       listed under ``[[retimed]]``: the equivalence
                               by the RTL reader                              check proves them, and the reader flattens the
                                                                              2-D arrays that repair rebuilds behind them
============================== ============================================= ===================================================

After these the run was open on its record alone (27 checks passed, none
failed). Its main figures at sign-off: setup +32.8 ps (func, SS), hold +6.1 ps
(FF, both modes), clock latency 164 ps at SS and 95 ps at FF, skew 27.6 ps,
clock-pin slew 28.6 ps at TT, hold buffers 106.8 um2 (3.8% of the cells),
drop 0.41%, power 17.5 mW, 18,663 cells.

The utilization of that layout was 51.5%, outside 54% within 2 points,
because the scan netlist grew by 8.3% to the routed layout and not by the
15% that the plan assumed. Run 05 sizes the core for 9% growth: the core
shrank from 5,820 to 5,533 um2, the die from 86.6 to 82.4 um wide, and the
final utilization is 54.46% with setup +20.3 ps and hold +6.9 ps at FF in
the flow's own extracted report.

The partition's insertion is 165 to 190 ps at SS, not the plan's 250 ps. The
root was not padded; the top's tree reads the real figure from the timing
views.
