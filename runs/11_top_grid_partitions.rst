=====================================
Top grid that carries the partitions
=====================================

Record 08 found the top grid of run 20 short of the top's 1.8% share
(Baitfish-KVE Specification, section 10.2) once the partitions' load was
counted: the drop was lateral in M8 and M9, from a partition's far corner
to bumps 35 to 85 um away, and VSS was the worse rail because its lowest
straps started higher than VDD's. Run 22 builds the grid of the record's
variant V5 on the same floorplan, with the SRAMs counted once (record 10).

1. Grid
=======

The straps are placed from the bump array. M9 holds a 10.3 um strap of
each net under every bump column, VDD under the west half of the pad and
VSS under the east half, so that each bump of either net lands on 6.9 um of
its own strap, and a second pair half a bump pitch on, between the columns.
A 9.24 um VSS strap fills the west edge strip, where the first pair leaves
VSS out, and the last VDD strap reaches over the east core edge. M8 runs at
its 2.0 um width limit at 8.4 um a net across the whole core, VSS lowest.
M7 stays at 10.8 um over the band, where the probability stream and the
other top signals take its tracks, and runs at 5.4 um over each partition
through a grid of its own. Every gap between two straps of a layer is
2.2 um, since the grid generator drops a strap 2.0 um or less from
another. The keep-out stays free of cells, M1 to M7 and bumps (the
floorplan check); M8 and M9 pass over it.

``make check-grid`` counts the placed DEF's straps against the requests
that ``flow/kve/grid.tcl`` wrote to ``grid_plan.txt``:

.. code-block:: text

   layer  net   planned  found  unplanned
   M7     VDD       229    229          0
   M7     VSS       230    230          0
   M8     VDD        50     50          0
   M8     VSS        50     50          0
   M9     VDD        34     34          0
   M9     VSS        34     34          0
   partition  net   crossings   vias
   u_part0    VDD        1332   1332
   u_part0    VSS        1406   1406
   GRID CHECK PASSED

M5 and M6 count 157 and 78 straps a net, all planned, and the other three
partitions match u_part0.

2. Layout
=========

Run 22 is ``make THREADS=8 final-kve`` from the floorplan on, with the
partition of run 21. Placement and global route took the new M7 and M8
metal without a change in the flow:

===============================  ==============  ==============
Figure                           Run 20          Run 22
===============================  ==============  ==============
Global route overflow (edges)    130             129
Detailed route DRC               0               0
Setup WNS at SS, final (flow)    +7.1 ps         +8.4 ps
Hold, final (flow)               +10.3 ps        +10.1 ps
Sign-off setup                   +23.3 ps        +11.5 ps
Sign-off hold                    +1.0 ps         +6.7 ps
Utilization                      55.92%          56.00%
===============================  ==============  ==============

The sign-off figures come from ``--only slack,electrical``
(``build/lead/top-slack``), which passed 63 of 63 slack and 19 of 19
electrical items. The worst setup path is now ``prob_data[514]`` into the
spine's edge register, and the worst hold path ``prob_data[3729]`` into
another at FF.

3. IR drop
==========

The own check (``make check-top-ir``) on run 22's DEF, with each
partition at 91.31 mW and the top's own cells at 57.62 mW, the powers of
the sign-off power checks of records 10 and 11:

=======  ================================  ===========  ===========
Rail     Worst at                          Spread load  Point load
=======  ================================  ===========  ===========
VDD      partition pins (u_part3)          1.03%        3.59%
VDD      top cells                         0.41%        0.75%
VSS      partition pins (u_part0)          1.30%        3.44%
VSS      top cells                         0.33%        0.80%
=======  ================================  ===========  ===========

The spread-load figures meet the 1.8% share on both rails. The point-load
column loads each partition at one terminal at its centre, as the
sign-off check does, and misses it. VSS stays the worse rail under the
spread load: both south corners of the die have a VDD bump nearest (the
bump rows' checkerboard, whose 17 columns put VDD at both ends of the
south row).

The top's own power check on run 22 (``build/lead/top-power``) reads
57.62 mW, of which the eight slot maps count 8 x 3.5 mW and their views'
leakage. Its IR check, which then read no partition run, gave VDD 0.79%
and VSS 0.67% for the top's own load.

The top's sign-off IR check on run 22, now with the partition's whole run
at 38fd436 (91.31 mW each) in ``build/signoff/kve_part``
(``signoff run signoff/kve.toml --only power,ir``, ``build/lead/top-ir``,
commit 38fd436): power 422.84 mW in all, VDD 3.09% at u_part3 and VSS
2.87% at u_part0 against 1.8%. The own check on the same reports
(``make check-top-ir TOP_IR_TOP_REPORT=build/lead/top-ir/report.json``)
reads VDD 1.03% and VSS 1.30% and passes; the sum with the partition's
sign-off drop (0.37% and 0.35%) scaled to 1.25 times
(``make check-ir-total IR_TOP_TERM=own``) is VDD 1.75% and VSS 2.06%
against 3%, and passes. The sign-off figure misses the share only through
its one-terminal load of each partition, so ``kve:ir`` stands in
``signoff/pending`` as a row whose reason starts with ``tool:``.

Every figure rests on the SRAMs' power as the specification states it, so
all are estimates.

4. DRC on the new grid
======================

The sign-off run ``--only parasitics,slack,levels,drc,clocks,sdc,constrained,exceptions``
on run 22 (``build/lead/top-rest``, commit 38fd436) fails DRC on one rule:
M9.W.5, maximum M9 width 2.0 um, 68 markers, each an M9 strap of this
grid (the 10.3 um pairs and the 9.24 um west edge strap). The comment in
``flow/kve/grid.tcl`` that M9 has no width limit is wrong; the probes of
record 08 were judged by the own IR check only, which reads no width rule.
The grid is therefore not frozen: it must be rebuilt with M9 straps of
2.0 um at most (for example three 2.0 um straps of a net under each pad,
2.2 um apart), and the top's IR figures taken again on it. The same run
passed slack (63 of 63: setup +11.5 ps at SS, hold +6.7 ps in the test
modes at FF, +7.8 ps functional), clocks (18 of 18), sdc (33 of 33),
constrained (26 of 26), exceptions and parasitics, and its levels check
passed the partition's whole run (the stale ``kve:levels`` row was its
only failing item, and is removed).
