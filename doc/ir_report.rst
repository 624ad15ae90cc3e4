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
(DEF sha256 1207da82). The bump array is that of commit c69a158, whose rows
start half a pitch from the die's south edge (runs/14_bump_rows.rst); the
grid of both levels is frozen at that commit. Every figure comes from release
1.0: ``make signoff`` from a clean checkout of commit f3c2fde, which rebuilt
both layouts byte for byte and ran the sources below (``runs/15_release.rst``).

=============================================  ==============================
Source                                         Output
=============================================  ==============================
Partition, whole sign-off run                  ``build/signoff/kve_part``
Top, whole sign-off run                        ``build/signoff/kve``
Own check of the top grid, load spread         ``build/topir``
(``make check-top-ir``)
Sum of both levels (``make check-ir-total``)   Printed by the target
=============================================  ==============================

The partition's run started on 2026-12-23 at 00:01 UTC and passed every check
(``runs/signoff/kve_part_run23_release_signoff.txt``), and the top's at 00:38
(``runs/signoff/kve_run23_release_signoff.txt``); both take power over the
window of section 2. The own check with each partition loaded at one point
(``--point-load``) was run on the same DEF and bump map at commit c69a158
(``runs/14_bump_rows.rst``, section 3).

2 Workload and power window
===========================

The ``workload`` run fills every head and then sends twelve full-rate steps
back to back on full heads with every key stale, so that every heap slot
re-keys (Baitfish-KVE Specification, section 13.1). The testbench marks the
power window from the end of the second step to the end of the twelfth. Its
figures in the partition's whole run of release 1.0 are listed below.

======================  ==============  ==========================================
Figure                  Value           Meaning
======================  ==============  ==========================================
bench_power_from_ns     17,977 ns       Start of the window
bench_power_to_ns       20,304 ns       End of the window
Window                  2,327 ns        Ten steps of 256 cycles at 0.909 ns
bench_step_cycles       256             Cycles a step at full rate
workload_ns             2,327 ns        Time that the power check averaged over:
                                        the window (20,751.1 ns, the whole run,
                                        in the earlier whole runs of run 23)
======================  ==============  ==========================================

Both levels' ``[power]`` settings take power from ``power_from_ns`` to
``power_to_ns`` (commit fbe2362). The earlier whole runs of run 23 (commits
6e141c9 and 3193844) counted toggles over the whole run from 0 to 20,751 ns,
filling of the heads included; their figures are kept below for comparison.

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

The top's whole run of release 1.0 reports 507.72 mW with its four partitions
at 109.42 mW each, so its own cells and slot maps draw 70.06 mW: 0.806 A at
0.63 V. Over the whole bench run (commit 3193844) the top read 421.15 mW with
its partitions at 91.31 mW, 0.670 A. The partition's check reports 65.98 mW as macro power: the 63.00 mW
of the specification's figures (16 x 3.0 + 2 x 1.5 + 3 x 2.0 + 2 x 3.0 mW) and
2.98 mW of the views' leakage and pin switching, which the leakage and
switching rows already hold. At the window the partition's cells draw 23.27 mW
in registers, 9.63 mW in the clock tree and 10.47 mW in combinational logic.

4 Partition drop
================

The partition's sign-off feeds VDD over its 36 M6 pin shapes and VSS over its
37, as ideal supplies, and loads each cell at its M1 rail and each SRAM at one
terminal at its centre. The drop on each rail in the whole run of release 1.0
is listed below.

======  ===================  ===================  ==============  ==========
Rail    At 1x                At 1.25x             Limit, 1.25x    Verdict
======  ===================  ===================  ==============  ==========
VDD     2.40 mV, 0.381%      3.00 mV, 0.477%      0.75%           Pass
VSS     2.27 mV, 0.361%      2.84 mV, 0.451%      0.75%           Pass
======  ===================  ===================  ==============  ==========

Both rails are worst at the clock leaf buffer ``clkbuf_leaf_5_clk_core`` at
(42.876, 102.870) um on VDD and (42.876, 102.600) um on VSS. The hottest points
are clock leaf buffers at the west end of rows that start against the east side
of head 1's score register files, at x = 42.9 um. Of the 193,952 terminals,
1,450 drop more than 1.0 mV and 18 more than 2.0 mV on VDD. The SRAMs' own
terminals drop 0.361 mV (level 9 heap memories) to 1.074 mV (score register
files) on VDD and 0.365 to 1.086 mV on VSS. Over the whole bench run (commit
6e141c9) the partition read 0.370% and 0.348%.

5 Top drop
==========

5.1 Sign-off
------------

The top's sign-off feeds each rail at 402 points on the M9 straps under the
bumps (``signoff/kve_power.toml``) and loads each partition at one terminal at
its centre with the partition's own run's power. Its drop in the whole run of
release 1.0 is listed below. The check is open under the row ``kve:ir``,
whose reason starts with ``tool:``: the own check of section 5.2 stands in
for it (section 8).

======  ==============================  ==============================  ==============  ==========
Rail    At 1x                           At 1.25x                        Limit, 1.25x    Verdict
======  ==============================  ==============================  ==============  ==========
VDD     28.37 mV, 4.502%                35.46 mV, 5.628%                2.25%           Open (tool)
VSS     26.72 mV, 4.241%                33.40 mV, 5.302%                2.25%           Open (tool)
======  ==============================  ==============================  ==============  ==========

5.2 Own check
-------------

``scripts/check_top_ir.py`` solves the top's VDD and VSS special nets from the
final DEF, from the M1 rails to M9, with the partitions' M6 pins from their
abstract. Sheet resistances come from the kit's extraction rules, and the feed
points are those of the sign-off. Each partition's power is spread along its M6
straps by length, and the top's own power over its rows by area
(runs/08_top_ir_partitions.rst, section 2). In ``make signoff`` of release 1.0 it
reads the powers of section 3 from both whole runs' reports and gives the
figures below.

======  ==========================  ===================  ===================  ==============  ==========
Rail    Worst at                    At 1x                At 1.25x             Limit, 1.25x    Verdict
======  ==========================  ===================  ===================  ==============  ==========
VDD     Partition pins (u_part3)    8.10 mV, 1.286%      10.13 mV, 1.608%     2.25%           Pass
VDD     Top cells                   3.52 mV, 0.559%      4.40 mV, 0.699%      2.25%           Pass
VSS     Partition pins (u_part0)    10.38 mV, 1.647%     12.98 mV, 2.059%     2.25%           Pass
VSS     Top cells                   3.24 mV, 0.515%      4.05 mV, 0.644%      2.25%           Pass
======  ==========================  ===================  ===================  ==============  ==========

Both worst points lie on M6 straps near the die's south edge. The VDD point is
in ``u_part3`` at (768.6, 4.1) um, and the VSS point in ``u_part0`` near the
die's south-west corner at (6.1, 9.2) um, where both south corners of the die
lie next to a VDD bump. With the bump array centred on the die, as before
commit c69a158, the first row lay 37.5 um from the south edge, and the same
check read VDD 1.536% and VSS 2.031% at these powers, VSS over its share
(runs/14_bump_rows.rst). The drop there is lateral, in M8 and M9, from the
bumps to the corner: the partition's M6, the top's M7 and M8 add 0.25 mV over
the M9 below the worst point.

6 Both levels
=============

``make check-ir-total`` adds the partition's sign-off drop to the top's and
scales the sum by 1.25. With the top's term from the own check of section 5.2,
it reads the figures below.

======  ==============  ==============  ==============  ==============  ==========
Rail    kve_part        kve, own        Sum at 1x       At 1.25x        Verdict
                        check                                           (3.0%)
======  ==============  ==============  ==============  ==============  ==========
VDD     0.381%          1.286%          1.667%          2.084%          Pass
VSS     0.361%          1.647%          2.008%          2.510%          Pass
======  ==============  ==============  ==============  ==============  ==========

These are the figures of ``make signoff`` of release 1.0. With the top's term
from its own sign-off, which the same target takes by default, the sum is VDD
4.88% and VSS 4.60% at 1x (6.10% and 5.75% at 1.25 times), which fails through
the sign-off's load at one point a partition (section 8).

The worst points of both levels are listed below.

========  ======  ==============  ==================================================
Level     Rail    Source          Worst point
========  ======  ==============  ==================================================
kve_part  VDD     Sign-off        ``clkbuf_leaf_5_clk_core``, (42.876, 102.870) um
kve_part  VSS     Sign-off        ``clkbuf_leaf_5_clk_core``, (42.876, 102.600) um
kve       VDD     Sign-off        ``u_part3``'s load terminal, (746.371, 98.637) um
kve       VSS     Sign-off        ``u_part0``'s load terminal, (103.554, 100.953) um
kve       VDD     Own check       ``u_part3``, M6 strap 36 of 36 at y = 4.137 um,
                                  x = 768.555 um
kve       VSS     Own check       ``u_part0``, M6 strap 36 of 37 at y = 9.153 um,
                                  x = 6.073 um
kve       VDD     Own check       Top row ``ROW_734`` at (847.800, 200.610) um
                  (top cells)
kve       VSS     Own check       Top row ``ROW_735`` at (7.860, 200.880) um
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

The partition's maps of release 1.0 (the whole run of ``make signoff`` at
commit f3c2fde) are shown below.

.. image:: images/kve_part_drop_VDD.png
   :alt: VDD drop of kve_part in release 1.0, worst 2.40 mV at a clock leaf buffer beside head 1's score register files

.. image:: images/kve_part_drop_VSS.png
   :alt: VSS drop of kve_part in release 1.0, worst 2.27 mV at the same clock leaf buffer

On run 23 over the whole bench run, the 300 worst terminals on VDD all lay in
rows that end against a macro's halo, beside the score register files (x = 11,
43, 159 and 192 um) and the heap memories (x = 63 and 120 um); this was not
counted again on the window's maps.

The top's maps of release 1.0 (the whole run of ``make signoff`` at commit
f3c2fde) are shown below. They show the sign-off's load, which enters each
partition at one terminal, so the drop gathers around the four centres.

.. image:: images/kve_drop_VDD.png
   :alt: VDD drop of kve in release 1.0, worst 28.4 mV at u_part3's load terminal

.. image:: images/kve_drop_VSS.png
   :alt: VSS drop of kve in release 1.0, worst 26.7 mV at u_part0's load terminal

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
Own check, load at one point, window, c69a158        4.51%            4.36%
Own check, load spread, window, c69a158              1.29%            1.65%
Sign-off, window, release 1.0, f3c2fde               4.50%            4.24%
Own check, load spread, window, release 1.0          1.29%            1.65%
===================================================  ===============  ===============

The rows of run 23 take the whole bench run's power and the centred bump
array; the rows marked window take the workload's full-rate steps and the bump
rows of commit c69a158. On the same layout, power and bump map, the own check
with the sign-off's load reads within 0.12 points of the sign-off's figure,
and with the load spread along the pins it meets the top's 1.8% share on both
rails. The sign-off's figure therefore misses the share only through its load
model, and ``kve:ir`` in ``signoff/pending`` is a row whose reason starts with
``tool:``, with ``make check-top-ir`` standing in.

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
