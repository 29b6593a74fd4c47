Run 18: hold of the carrier-recovery inputs at the east registers
==================================================================

Question (release 1.0 review): the top's worst setup path at SS,
``phase3_data[5]`` to ``u_east_stations.east_phase_data[35]`` (+72.6 ps at
sign-off), passes through four hold delay cells, about 148 ps late at SS.
What sets that delay?

What was run
------------

No layout was changed. The database is release 1.0's (commit 999067c, run 17),
``build/cursa_eq/final.odb``, and the parasitics are the sign-off command's
own ``build/signoff/cursa_eq/parasitics/{SS,FF}.spef``. The partition view is
``subcarrier_eq_CORNER.lib`` of the same build. ``scripts/east_hold.tcl``
reads them one corner at a time, sources ``constraints/cursa_eq.func.sdc``
after the tree (5% OCV, 10 ps hold uncertainty, budgets from
``at_mean_arrival clk``), sets propagated clocks, and reports every
``phasek_data``/``phasek_valid`` hold path split into its terms. It runs a
second time with ``remove_buffers`` on the hold cells of those paths (each
drives its path alone). The register then stays on the port's net and its
extracted wire. That wire runs within 3 um of the pin, so nothing was routed
again. To repeat the run::

    make east-hold

in a built checkout, or with ``EAST_HOLD_DB``, ``EAST_HOLD_SPEF_DIR`` and
``EAST_HOLD_VIEWS`` naming another build, as here the build of a clean
checkout of the release.

The rule runs ``$(PNR) scripts/east_hold.tcl`` for SS and FF, with and
without the cells, and writes ``build/checks/east_hold_CORNER_{with,without}.txt``.
With the cells in place, the run gives the sign-off command's figures to
0.1 ps: hold +32.9 ps on ``phase3_data[5]`` at FF (+32.875 in sign-off),
worst hold +8.3 ps at FF, and worst setup +72.7 ps at SS (+72.6). The kit's
Liberty and the sign-off command's patched SEQ views give the same figures.

Report lines
------------

FF, ``phase3_data[5]``, hold, with the cells (sign-off ``hold.rpt`` form)::

    148.4743 ^ u_status_crossing.held_word[33]$_DFF_P_/CLK   (reference, early)
      0.0000   input external delay
    149.3789 v phase3_data[5] (in)
    182.0739 v hold5823/Y (HB4xp67)   192.9509 v hold5824/Y (HB1xp67)
    203.2003 v hold7874/Y (HB1xp67)   214.6310 v hold8116/Y (HB1xp67)
    214.6858   data arrival time
    165.6678 ^ u_east_stations.east_phase_data[35]$_DFF_P_/CLK   (late)
     10.0000   clock uncertainty,  0.0000 clock reconvergence pessimism
      6.1428   library hold time,  181.8106 data required time
     32.8752   slack (MET)

Without the cells: FF arrival 149.4, required 181.9, slack -32.5 ps. SS
arrival 254.9, required 298.9, slack -44.0 ps.

Terms of the hold path (ps, all 44 ports)
-----------------------------------------

========================================= ============= =============
Term                                      FF            SS
========================================= ============= =============
Reference clk, early (top's mean reg)     148.5         253.5
  mid, early, late of that register       158.7         271.7
East phase registers, mean mid            155.8         264.3
Capture clk at the east register, late    164.7-166.6   279.4-282.7
Hold uncertainty                          10.0          10.0
Reconvergence credit                      0             0
Library hold, without / with the cells    5.2-6.3 /     5.1-7.0 /
                                          5.6-6.2       -8.6 to -7.8
Port pin and wire (data ports)            0.6-3.0       1.1-7.2
Delay needed for zero slack, data ports   27.2-33.5     33.8-44.7
Delay needed for 20 ps port margin        47.2-53.5     53.8-64.7
Hold cells on the path (hold delay)       54.0-65.3     88.5-109.3
========================================= ============= =============

Before and after
----------------

=============================== ============== ============== ============== ==============
Phase ports (44)                FF hold        FF setup       SS hold        SS setup
=============================== ============== ============== ============== ==============
data, with the cells (40)       +21.6 to +32.9 +175.2 min     +60.1 to +81.0 +72.7 min
data, cells removed             -33.5 to -27.2 +240.9 min     -44.7 to -33.8 +204.6 min
valid, with the cells (4)       +23.2 to +24.2 +184.7 min     +67.3 to +68.7 +92.7 min
valid, cells removed            -12.2 to -10.7 +221.3 min     -3.1 to -0.9   +169.5 min
whole top, with / removed       +8.3 / -33.5   +175.2 / +197  +29.2 / -44.7  +72.7 / +79.8
=============================== ============== ============== ============== ==============

Of the 40 data ports, 16 have three cells (FF hold +21.6 to +26.1, SS setup
+89.8 to +97.3) and 24 have four (+30.0 to +32.9, +72.7 to +78.5). The valid
ports have two, after a gate that gives them 21 ps at FF already. There are
152 cells in all. 92 came from the clock tree stage's hold repair (an HB3 or
HB4 and an HB1 or HB2 on each port) and 60 HB1 from the route stage's.
Neither ECO round padded a phase port: the four ends of "4 input port ends
under the port hold margin" are ``g_buffer[0]`` ``input_data[11]`` and
``input_valid``, and ``g_buffer[1]`` ``input_data[0]`` and ``[1]`` (nets
``hold_port7839`` to ``7842`` in ``eco.v``).

Diagnosis
---------

Every phase input needs its own delay, because the SDC's minimum input delay
of 0 counts from the reference register's early edge, with no reconvergence
credit, while the east register captures on its late edge. The two OCV
halves (about 10 + 10 ps at FF, 18 + 18 ps at SS), the 10 ps uncertainty and
the 6 to 7 ps library hold come to 32.5 ps at FF and 44 ps at SS on
``phase3_data[5]``, and to 27 to 34 ps and 34 to 45 ps over the 40 data ports. The east
registers arriving 2.9 ps (FF) and 7.4 ps (SS) before the reference, and the
1 ps of pin and wire, are already taken off. Without cells SS binds. With
cells FF binds, because the cells' slow edge turns the SS library hold
negative. The 20 ps port margin would ask for about 53 ps at FF. The cells
give 54 to 65 ps. The stage repairs put them in (``hold_margin`` 6, on
the stage's estimated wires and its own reference register), not
``port_hold_margin``. One HB4 (32.7 ps at FF) alone would leave about
0 ps. The four-cell chains cost about 142 ps of the phase path's setup at
SS (+214.8 ps without them on ``phase3_data[5]``), and the path still meets
with +72.7 ps.

Sample inputs, briefly: ``sample0_*`` and ``sample1_*`` (98 ports) carry 225
hold cells, one to three each, and ``sample2_*``/``sample3_*`` none. At FF
their hold slack is +14.2 ps at least (``sample0_data[4]``, ``sample1_data[3]``),
and 40 of the 98 sit under 20 ps, although the ECO found only four ends under
the margin. The ECO's session picks its reference register over both corners
and times on the flow's extraction, while sign-off picks one register for
each corner. All the sample inputs meet hold (+40.8 ps at SS at least). The
flow's margin is left as it is. The gap between the ECO's view and sign-off's
is an open point for the flow, not a violation.

What was not checked
--------------------

The design with the cells removed was not routed or extracted again. The
stage-level slacks that made the repairs add a third and fourth cell were
not read back from the cts and route databases. The flow's own SPEF and the
flat timing of both levels were not run for these ports. TT was not run. The shift mode was not run.
