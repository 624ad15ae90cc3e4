=============================
Baitfish-KVE IR Drop Report
=============================

1 Design
========

Baitfish-KVE is built in ASAP7 at 1.1 GHz as the top level ``kve`` with four
copies of the hardened partition ``kve_part``. It is fed from one supply of
0.63 V at the SS corner through a checkerboard of VDD and VSS bumps on M9
(Baitfish-KVE Specification, section 10.1). A partition takes its supply at its
M6 pins, which the top's M7 straps reach through vias at every crossing.

The Baitfish-KVE Requirements allow 3% static drop on each rail at 1.25 times
the power of the ``workload`` testbench run, with the drops of both levels
added. The Baitfish-KVE Specification, section 10.2, shares this out as 1.8% for
the top and 0.6% for the partition at the workload's own power. The limits used
in this report are listed below, in percent of 0.63 V.

==========  ==============  ==============  ==============
Level       At 1x power     At 1.25x        At 1.25x (mV)
==========  ==============  ==============  ==============
kve         1.8%            2.25%           14.2
kve_part    0.6%            0.75%           4.7
Both        2.4%            3.0%            18.9
==========  ==============  ==============  ==============

Static drop is linear in current, so every figure at 1.25 times is the
measured drop times 1.25. The power of the SRAMs is the specification's figure
for a macro accessed every cycle (section 7.1), because the kit's views carry
no characterized power. Every power, current and drop figure in this report
therefore rests on that figure and is an estimate.

The layout is run 23. Its partition is that of run 21, rebuilt byte for byte
(DEF sha256 77d307ff), and its top is built on the grid of commit e6f00c0
(DEF sha256 1207da82). The figures come from the sources below.

=============================================  ===============  ==============================
Source                                         Commit           Output
=============================================  ===============  ==============================
Partition, whole sign-off run                  6e141c9          ``build/signoff/kve_part``
Top, whole sign-off run                        3193844          ``build/signoff/kve``
Partition, power and IR at the window          fbe2362          ``build/lead/part-window``
Top, power at the window                       fbe2362          ``build/lead/top-window``
Own check of the top grid, load spread         a31d962          ``build/irmap/topir``
(``make check-top-ir``)
Own check of the top grid, load at one point   a31d962          ``build/irmap/topir_point``
a partition
Sum of both levels (``make check-ir-total``)   a31d962          Printed by the target
=============================================  ===============  ==============================

The partition's run started on 2026-12-22 at 19:38 and passed every check
(``runs/signoff/kve_part_run23.txt``), and the top's on the same day at 20:18
(``runs/signoff/kve_run23.txt``). The runs at the window ran the power and IR
checks alone with ``--only`` into their own folders, the top's with the
partition's window run as its partition run.

2 Workload and power window
===========================

The ``workload`` run fills every head and then sends twelve full-rate steps
back to back on full heads with every key stale, so that every heap slot
re-keys (Baitfish-KVE Specification, section 13.1). The testbench marks the
power window from the end of the second step to the end of the twelfth. Its
figures in the partition's run 23 are listed below.

======================  ==============  ==========================================
Figure                  Value           Meaning
======================  ==============  ==========================================
bench_power_from_ns     17,977 ns       Start of the window
bench_power_to_ns       20,304 ns       End of the window
Window                  2,327 ns        Ten steps of 256 cycles at 0.909 ns
bench_step_cycles       256             Cycles a step at full rate
workload_ns             20,751.1 ns     Time that the power check averaged over
======================  ==============  ==========================================

The whole runs of run 23 did not apply the window, because neither level's
``[power]`` settings named it then, so their toggles were counted over the whole
run from 0 to 20,751 ns, filling of the heads included. Both configurations now
take power from ``power_from_ns`` to ``power_to_ns`` (commit fbe2362), and the
power and IR checks were run again with the window. The window's figures are
the ones that the requirement asks for, and the whole runs' figures are kept
beside them for comparison.

3 Power
=======

The power checks count each SRAM once, at the specification's figure, and add
the leakage and pin switching of the SRAMs' Liberty views (runs/10_sram_power.rst).
The power of each level at SS, by class, is listed below. The classes of cells
add up with the SRAMs' fixed figures to the total. The SRAM rows are estimates
at the specification's figures, and so is every total.

=================================  ============  ============  ============  ============
Class (mW)                         kve_part,     kve_part,     kve own,      kve own,
                                   whole run     window        whole run     window
=================================  ============  ============  ============  ============
Internal                           17.82         28.67         19.18         26.31
Switching                          7.03          14.34         6.92          13.91
Leakage                            3.45          3.41          1.83          1.84
SRAMs at their fixed figures       63.00         63.00         28.00         28.00
Total (estimate)                   91.31         109.42        55.92         70.06
=================================  ============  ============  ============  ============

The top's whole run reports 421.15 mW with its four partitions at 91.31 mW
each, so its own cells and slot maps draw 55.92 mW; at the window the block
draws 4 x 109.42 + 70.06 = 507.7 mW, or 0.806 A at 0.63 V (0.670 A over the
whole run). The partition's check reports 65.98 mW as macro power: the 63.00 mW
of the specification's figures (16 x 3.0 + 2 x 1.5 + 3 x 2.0 + 2 x 3.0 mW) and
2.98 mW of the views' leakage and pin switching, which the leakage and
switching rows already hold. At the window the partition's cells draw 23.27 mW
in registers, 9.63 mW in the clock tree and 10.47 mW in combinational logic.

4 Partition drop
================

The partition's sign-off feeds VDD over its 36 M6 pin shapes and VSS over its
37, as ideal supplies, and loads each cell at its M1 rail and each SRAM at one
terminal at its centre. The drop on each rail is listed below.

======  ===================  ===================  ==============  ==========
Rail    At 1x                At 1.25x             Limit, 1.25x    Verdict
======  ===================  ===================  ==============  ==========
VDD     2.33 mV, 0.370%      2.91 mV, 0.462%      0.75%           Pass
VSS     2.19 mV, 0.348%      2.74 mV, 0.435%      0.75%           Pass
======  ===================  ===================  ==============  ==========

Both rails are worst at the clock leaf buffer ``clkbuf_leaf_5_clk_core`` at
(42.876, 102.870) um on VDD and (42.876, 102.600) um on VSS. The hottest points
are clock leaf buffers at the west end of rows that start against the east side
of head 1's score register files, at x = 42.9 um. Of the 193,952 terminals, 303
drop more than 1.0 mV and 17 more than 2.0 mV on VDD. The SRAMs' own terminals
drop 0.361 mV (level 9 heap memories) to 1.073 mV (score register files) on VDD
and 0.365 to 1.085 mV on VSS.

5 Top drop
==========

5.1 Sign-off
------------

The top's sign-off feeds each rail at 402 points on the M9 straps under the
bumps (``signoff/kve_power.toml``) and loads each partition at one terminal at
its centre with the partition's own run's power. Its drop in the whole run of
run 23, at the whole bench run's power, is listed below.

======  ==============================  ==============================  ==============  ==========
Rail    At 1x                           At 1.25x                        Limit, 1.25x    Verdict
======  ==============================  ==============================  ==============  ==========
VDD     23.73 mV, 3.767%                29.66 mV, 4.709%                2.25%           Fail
VSS     23.07 mV, 3.662%                28.84 mV, 4.578%                2.25%           Fail
======  ==============================  ==============================  ==============  ==========

5.2 Own check
-------------

``scripts/check_top_ir.py`` solves the top's VDD and VSS special nets from the
final DEF, from the M1 rails to M9, with the partitions' M6 pins from their
abstract. Sheet resistances come from the kit's extraction rules, and the feed
points are those of the sign-off. Each partition's power is spread along its M6
straps by length, and the top's own power over its rows by area
(runs/08_top_ir_partitions.rst, section 2). On run 23's DEF at the window's
powers of section 3 (``--part-power 109.42 --top-power 70.063``), it reads the
figures below.

======  ==========================  ===================  ===================  ==============  ==========
Rail    Worst at                    At 1x                At 1.25x             Limit, 1.25x    Verdict
======  ==========================  ===================  ===================  ==============  ==========
VDD     Partition pins (u_part1)    9.68 mV, 1.536%      12.10 mV, 1.920%     2.25%           Pass
VDD     Top cells                   3.91 mV, 0.620%      4.89 mV, 0.775%      2.25%           Pass
VSS     Partition pins (u_part0)    12.80 mV, 2.031%     16.00 mV, 2.539%     2.25%           Fail
VSS     Top cells                   3.35 mV, 0.531%      4.19 mV, 0.664%      2.25%           Pass
======  ==========================  ===================  ===================  ==============  ==========

VSS misses its share by 0.23 points of the supply. Both worst points lie on M6
straps near the die's south edge, below the first bump row at y = 37.5 um. The
VDD point is in ``u_part1`` at (369.6, 4.1) um, and the VSS point in ``u_part0``
near the die's south-west corner at (6.1, 9.2) um, where the checkerboard puts a
VDD bump nearest. At the whole run's powers (91.31 and 55.92 mW, from the two
whole runs' reports) the same check reads VDD 1.282% and VSS 1.695%, and
passes.

6 Both levels
=============

``make check-ir-total`` adds the partition's sign-off drop to the top's and
scales the sum by 1.25. With the top's term from the own check of section 5.2,
it reads the figures below.

======  ==============  ==============  ==============  ==============  ==========
Rail    kve_part        kve, own        Sum at 1x       At 1.25x        Verdict
                        check                                           (3.0%)
======  ==============  ==============  ==============  ==============  ==========
VDD     0.381%          1.536%          1.918%          2.397%          Pass
VSS     0.361%          2.031%          2.392%          2.990%          Pass
======  ==============  ==============  ==============  ==============  ==========

These are the window's figures, the partition's from ``build/lead/part-window``.
At the whole run's powers the sum is VDD 2.064% and VSS 2.554%. With the top's
term from its own sign-off, which the same target takes by default, the sum of
the whole runs is VDD 5.17% and VSS 5.01%, which fails through the sign-off's
load at one point a partition (section 8).

The worst points of both levels are listed below.

========  ======  ==============  ==================================================
Level     Rail    Source          Worst point
========  ======  ==============  ==================================================
kve_part  VDD     Sign-off        ``clkbuf_leaf_5_clk_core``, (42.876, 102.870) um
kve_part  VSS     Sign-off        ``clkbuf_leaf_5_clk_core``, (42.876, 102.600) um
kve       VDD     Sign-off        ``u_part3``'s load terminal, (746.371, 98.637) um
kve       VSS     Sign-off        ``u_part0``'s load terminal, (103.554, 100.953) um
kve       VDD     Own check       ``u_part1``, M6 strap 36 of 36 at y = 4.137 um,
                                  x = 369.591 um
kve       VSS     Own check       ``u_part0``, M6 strap 36 of 37 at y = 9.153 um,
                                  x = 6.073 um
kve       VDD     Own check       Top row ``ROW_734`` at (847.800, 200.610) um
                  (top cells)
kve       VSS     Own check       Top row ``ROW_735`` at (78.060, 200.880) um
                  (top cells)
========  ======  ==============  ==================================================

7 Drop maps
===========

The maps are drawn by ``make drop-maps`` (``scripts/drop_map.py``) from the
voltage files of each level's sign-off IR check (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``). Each map shows the worst drop in each bin of 1/250 of
the die's longer side, 0.81 um for the partition and 3.4 um for the top. A cell
terminal's drop is carried along its row to the next terminal within 3 um, so
that wide cells leave no gap. A framed square is the one terminal at which the
sign-off loads an SRAM or a partition, grey is area without a cell terminal, and
the worst point is ringed. The script checks the worst point against the
sign-off's report before it draws.

The partition's maps of run 23 (commit 6e141c9) are shown below.

.. image:: images/kve_part_drop_VDD.png
   :alt: VDD drop of kve_part on run 23, worst 2.33 mV at a clock leaf buffer beside head 1's score register files

.. image:: images/kve_part_drop_VSS.png
   :alt: VSS drop of kve_part on run 23, worst 2.19 mV at the same clock leaf buffer

The 300 worst terminals on VDD all lie in rows that end against
a macro's halo, beside the score register files (x = 11, 43, 159 and 192 um)
and the heap memories (x = 63 and 120 um).

The top's maps of run 23 (whole run at commit 3193844, over the whole bench
run's power) are shown below. They show the sign-off's load, which enters each
partition at one terminal, so the drop gathers around the four centres.

.. image:: images/kve_drop_VDD.png
   :alt: VDD drop of kve on run 23, worst 23.7 mV at u_part3's load terminal

.. image:: images/kve_drop_VSS.png
   :alt: VSS drop of kve on run 23, worst 23.1 mV at u_part0's load terminal

8 Sign-off and own check
========================

The sign-off and the own check give different drops for the top, because they
load the partitions differently. The sign-off ties one terminal at each
partition's centre to every M6 strap at the centre's x, so the partition's
whole current enters through the few M7 straps beside its centre (244 mA through
one strap of ``u_part1`` on run 20, runs/08_top_ir_partitions.rst, section 1).
The partition's cells draw their current along the whole length of the M6
straps, under the 37 or 38 M7 straps of each net that cross a partition on run
23, which the own check models. With the sign-off's load, the own check read
0.5% and 0.6% of the supply above the sign-off on run 22. The figures are listed
below.

===================================================  ===============  ===============
Figure (kve, at 1x)                                  VDD              VSS
===================================================  ===============  ===============
Sign-off, run 22, commit 38fd436 (record 11)         3.09%            2.87%
Own check, load at one point, run 22 (record 11)     3.59%            3.44%
Own check, load spread, run 22 (record 11)           1.03%            1.30%
Sign-off, run 23, commit 3193844                     3.77%            3.66%
Own check, load at one point, run 23, a31d962        3.84%            3.71%
Own check, load spread, run 23, a31d962              1.28%            1.70%
===================================================  ===============  ===============

Run 23 drops more than run 22 under either load. The grids differ only in M9,
whose straps are 2.0 um wide on run 23 (commit e6f00c0) and were 10.3 um on run
22, which raises the lateral resistance from a partition's far corner to the
bumps. With the sign-off's load the own check reads 3.84% and 3.71% on run 23,
and the sign-off's own figure misses the top's 1.8% share, as on run 22,
through its load at one point (records 08 and 11). The partition's sign-off
loads each SRAM at one point in the same way, but there the worst points are
clock buffers, not SRAM terminals (section 4).

9 Not covered
=============

The figures do not cover the following:

* The resistance of the package and the bumps. Every run feeds the rails as
  ideal supplies at the bumps or, for the partition, at its M6 pins.
* Current density in the straps, vias and bumps. The sign-off writes each
  segment's current (``ir/NET.current.csv``) but does not judge it, and no check
  of it was run.
* Dynamic drop. Every figure is static.
* Glitch power. The activity comes from a simulation without cell delays.
* A whole sign-off run with the window. The window's figures come from the
  power and IR checks run alone (section 2).

10 Rebuilding
=============

The figures and maps are regenerated by the targets below. None of them
rebuilds a layout.

=========================================  ================================================
Target                                     Result
=========================================  ================================================
``make drop-maps-kve_part``                ``doc/images/kve_part_drop_VDD.png`` and
                                           ``_VSS.png``
``make drop-maps-kve``                     ``doc/images/kve_drop_VDD.png`` and ``_VSS.png``,
                                           with ``DROP_MAP_LABEL_kve`` set to the run and
                                           commit of the top's sign-off
``make drop-maps``                         Both, the top's once its sign-off report exists
``make check-top-ir``                      Own check of the top grid, from both sign-off
                                           reports
``make check-ir-total``                    Sum of both levels at 1.25 times, the top from
                                           its sign-off (``IR_TOP_TERM=own`` for the own
                                           check)
=========================================  ================================================
