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
=== ========= ============= ============ ========== ====== ========= ======== ===== ========== ===================

Run 01 used the flow's scripts of the working tree just before commit
b6b42f8, with the plan's aspect of 132:69. Run 04 is the layout of commit
4310c18 with the core sized for 15% growth (the state before its last
change), and run 05 the same commit as committed, with the core sized for
the measured 8.3%.

``signoff.csv`` holds the figures of the last recorded sign-off run of each
level, written by the sign-off command with ``--record``.
