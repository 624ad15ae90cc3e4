==========================================
Clock insertion delay across the hierarchy
==========================================

The top's registers are clocked close to 1 ns after the clock root at SS,
so that they meet the partitions' registers behind their own trees. The
clock report times the top of run 20 with the four partitions of run 21
flat and gives the propagated arrival of each group of sinks. At SS the
top's registers arrive 933.0 to 979.5 ps after the ``clk_core`` port and
the partitions' registers 949.5 to 988.9 ps, 55.9 ps apart over the whole
hierarchy.

.. code-block:: text

   group                  sinks       min      mean       max      skew
   top registers          12752     933.0     959.4     979.5      46.5
   u_part1 registers      19550     960.9     979.2     988.9      28.0
   boundary                   4     603.5     609.9     615.3      11.8

1. Measurement
==============

``make clock-report`` runs ``scripts/clock_report.tcl`` once a corner. It
reads each level's final netlist and the corner's SPEF from the sign-off's
export of the routed level (``build/signoff/kve`` for run 20 and
``build/signoff/kve_part`` for run 21, both of commit 1499025), gives each
partition instance its own copy of the partition's parasitics, and reads
the libraries in the same way as the flat timing check, with which it
shares ``scripts/flat_design.tcl``. The functional constraints time
``clk_core`` and ``clk_reg``, and the shift constraints ``clk_test``. Each
figure is the late arrival of the rising edge at the pin, counted from the
clock's source port, with the derates taken off. The boundary is read at the
input of each partition's root buffer (``u_partN/clkbuf_0_clk_core/A``),
because the timer has no node at the partition's pin itself. The report and
its lists of the ten earliest and latest sinks of each group are in
``build/clock/CORNER.txt``, and the rows in ``build/clock/summary.csv``.

The three corners took 74 s together, with a peak of 2.5 GB. The
sign-off extracts the same parasitics for every corner (its three SPEF
files of a level are equal byte for byte), so only the libraries change
between the corners.

The flow's final netlist of the top in ``build/kve`` had been rewritten by
a later flow run when the report was first run, and it no longer matched
run 20's ``6_final.spef``. The parasitics named 1,001 pins that the netlist
lacks, and 25,211 nets had none. The report now checks the annotation and
fails on that pair with 593 faults (325 nets whose parasitics miss some of
their loads, and 134 unannotated clock drivers in each mode). The
sign-off's exports come from one layout each, and every figure below is
taken from them.

2. Results
==========

The tables below give the figures of each corner in ps. In the shift mode
every group except the top's registers has the same figures as under
``clk_core``, so only that row is given for ``clk_test``. It holds the
registers of both clock ports.

SS (0.63 V, 100 C):

==========  ====================  ======  ======  ======  ======  ======
Clock       Group                 Sinks   Min     Mean    Max     Skew
==========  ====================  ======  ======  ======  ======  ======
clk_core    top registers         12,752   933.0   959.4   979.5    46.5
clk_core    u_part0 registers     19,550   956.3   974.6   984.3    28.0
clk_core    u_part1 registers     19,550   960.9   979.2   988.9    28.0
clk_core    u_part2 registers     19,550   955.8   974.1   983.8    28.0
clk_core    u_part3 registers     19,550   949.5   967.8   977.4    28.0
clk_core    top slot maps              8   891.7   906.4   932.4    40.7
clk_core    u_part0 macros            39   922.2   933.9   940.0    17.8
clk_core    u_part1 macros            39   926.8   938.5   944.5    17.8
clk_core    u_part2 macros            39   921.7   933.4   939.5    17.8
clk_core    u_part3 macros            39   915.3   927.0   933.1    17.8
clk_core    boundary                   4   603.5   609.9   615.3    11.8
clk_reg     top registers             73   930.5   936.2   938.7     8.2
clk_test    top registers         12,825   930.5   959.3   979.5    48.9
==========  ====================  ======  ======  ======  ======  ======

TT:

==========  ====================  ======  ======  ======  ======  ======
Clock       Group                 Sinks   Min     Mean    Max     Skew
==========  ====================  ======  ======  ======  ======  ======
clk_core    top registers         12,752   681.3   698.8   713.5    32.2
clk_core    u_part0 registers     19,550   696.5   708.3   715.4    18.9
clk_core    u_part1 registers     19,550   700.6   712.4   719.5    18.9
clk_core    u_part2 registers     19,550   695.6   707.4   714.4    18.9
clk_core    u_part3 registers     19,550   693.0   704.8   711.9    18.9
clk_core    top slot maps              8   653.6   661.2   676.6    23.0
clk_core    u_part0 macros            39   668.9   678.3   683.0    14.1
clk_core    u_part1 macros            39   673.1   682.4   687.1    14.1
clk_core    u_part2 macros            39   668.0   677.3   682.1    14.1
clk_core    u_part3 macros            39   665.4   674.8   679.5    14.1
clk_core    boundary                   4   442.7   446.3   450.6     7.9
clk_reg     top registers             73   658.6   662.7   664.8     6.2
clk_test    top registers         12,825   658.6   698.6   713.5    54.9
==========  ====================  ======  ======  ======  ======  ======

FF:

==========  ====================  ======  ======  ======  ======  ======
Clock       Group                 Sinks   Min     Mean    Max     Skew
==========  ====================  ======  ======  ======  ======  ======
clk_core    top registers         12,752   536.9   549.3   561.7    24.9
clk_core    u_part0 registers     19,550   548.2   556.2   563.7    15.5
clk_core    u_part1 registers     19,550   552.0   560.1   567.6    15.5
clk_core    u_part2 registers     19,550   547.1   555.2   562.7    15.5
clk_core    u_part3 registers     19,550   546.3   554.3   561.8    15.5
clk_core    top slot maps              8   516.8   520.3   528.8    12.0
clk_core    u_part0 macros            39   524.6   532.1   536.1    11.5
clk_core    u_part1 macros            39   528.4   535.9   539.9    11.5
clk_core    u_part2 macros            39   523.5   531.0   535.0    11.5
clk_core    u_part3 macros            39   522.6   530.2   534.1    11.5
clk_core    boundary                   4   350.2   352.5   356.2     6.0
clk_reg     top registers             73   501.9   505.2   507.2     5.3
clk_test    top registers         12,825   501.9   549.0   561.7    59.9
==========  ====================  ======  ======  ======  ======  ======

Inside a partition the four copies agree to 0.4 ps. At SS the registers
arrive 345.6 to 374.0 ps after the root buffer's input (mean 363.9 to
364.3), nine stages on the latest path, and the macros 311.5 to 329.7 ps.
The macros lead the registers by about 41 ps, where Baitfish-KVE
Specification, section 9.3 plans 50 ps. The
partition's SS view gives 374 to 434 ps for its clock pin
(``max_clock_tree_path``, rising, over its slew range). The spread between
the partitions comes from the top's tree, which delivers the four root
buffers within 11.8 ps. The top's slot maps lead the top's registers by
53.0 ps on the mean, close to the 50 ps that ``flow/kve/clock.tcl`` of
commit 1499025 asks for.

3. What sets the top's insertion delay
======================================

The top's ``clk_core`` tree has 1,255 buffers (878 BUFx12f, 377 BUFx16f),
641 of them leaf buffers, in 32 levels above the leaves. Levels 0 to 3 hold
one buffer each in a chain from the port, and every sink of the hierarchy
hangs below the fourth of them, so these four are the only common part of
any two paths. The table below follows the path to u_part3's root buffer at
SS, with the places of the top's DEF and the Manhattan distance from the
``clk_core`` pin at (0.0, 291.0) on the west edge.

=========================  ==================  ========  ========  =========
Stage                      Place (um)          From pin  Arrival   Stage
=========================  ==================  ========  ========  =========
clkbuf_0_clk_core          (84.8, 288.4)       87 um     69.1 ps   69.1 ps
clkbuf_1_0_0_clk_core      (191.1, 282.7)      199 um    114.9 ps  45.9 ps
clkbuf_2_0_0_clk_core      (299.1, 279.7)      310 um    159.6 ps  44.6 ps
clkbuf_3_0_0_clk_core      (385.5, 268.4)      408 um    203.9 ps  44.3 ps
levels 4 to 12, east       to (723.3, 200.9)   813 um    486.1 ps  282.2 ps
levels 13 to 16 and leaf   to (726.9, 201.2)   817 um    596.8 ps  110.7 ps
u_part3/clkbuf_0 input     (726.6, 199.3)      818 um    603.5 ps  6.7 ps
=========================  ==================  ========  ========  =========

The first four buffers form the trunk to the middle of the die, about
100 um and 45 ps a stage. From there each branch runs out to its region
with 25 to 45 ps stages, and the far branch reaches u_part3 at 486.1 ps.
The rest of each path is delay. The five buffers in front of u_part3's
pin each stand within 3 um of the one before, at 20 to 25 ps a stage. The
path to u_part0, whose pin is 175 um from the clock pin, also turns at
(385.5, 268.4), comes back west and ends in five such buffers about 1 um
apart. The latest top register (``u_alloc3.pending_slot[2][3]`` at the east end)
leaves the same branch at 486.1 ps and passes 19 more stages, 14 of them
within 5 um of the one before (332 ps), to arrive at 979.5 ps.

So the top's insertion delay is the partitions' boundary (about 610 ps) plus
the partition's own tree (364 ps), and the top's registers are held back to
meet the partitions' registers. The boundary in turn is the far branch's
486 ps plus about 110 ps of balance delay, so the tree builder's target for
the partition pins lies that much beyond what the far partition needs. The
view's insertion of 374 to 434 ps against the 364 ps measured flat may
account for part of that gap, which was not traced further.

4. A shorter tree
=================

The figures bound what a low-skew trunk from the west clock pins to the
four partition pins can save. The partitions' pins lie on their north
edges at y = 199.3 um, at x = 83.8, 298.1, 512.3 and 726.6 um. At the
measured trunk pitch of about 100 um and 45 ps a BUFx12f stage, the far
pin, 731 um from the root buffer, is seven or eight stages away, some 385
to 430 ps at SS against 603.5 ps now. With the three nearer pins delayed to
match and the partition's 364 ps behind them, the partitions' registers
would arrive at about 760 to 800 ps instead of 968 to 979 ps. The top's
registers, whose far end is reached at about 500 ps through the present
branches, would then need about 260 to 300 ps of balance delay in place of
about 490 ps. The partition's own tree stays a floor of about 365 ps under
any top tree that balances the top's registers to the partitions' ones.

The shorter tree also cuts the on-chip variation that the crossing paths
pay. Two sinks now share only the first 203.9 ps, so some 770 ps of each
path is not common, and the 5% derates on both sides of a path take about
77 ps of it (record 06, Top port paths and the fences, reads about 100 ps
between a port's reference register and the far end of the band). With an
insertion of about 780 ps and a trunk shared up to each partition's pin, a
crossing between a partition and the allocator slice above it would share
about 400 ps, and the derates would take about 40 ps. These figures are
estimates from the measured stage delays. No such tree was built or
timed.

5. Trunk trial
==============

A trial of the clock tree stage gave the partitions' clock pins and the
top's sinks trees of their own: the ``clk_core`` port drove two root
buffers, one for the four partition pins and one for every other sink, and
the tree builder was run on those two nets and on ``clk_reg``
(``clock_tree_synthesis -clk_nets``), on the placed database of run 22.
Its figures at SS, from the tree builder's report after the tree stage:

=====================================  ==============  ==============
Tree                                   Latency (ps)    Depth
=====================================  ==============  ==============
Partition pins, own tree               505.0 to 508.5  9
Top registers, own tree                761.4 to 789.5  17 to 19
Top registers, insertion delays off    674.6 to 697.7  11 to 13
``clk_reg``                            346.4 to 348.7  7
=====================================  ==============  ==============

The partitions' pins came to 505 ps against 610 ps in the shared tree, and
their registers would arrive near 870 ps, so the top's registers needed
some 90 ps of delay at their root to meet them. The trial would have saved
about 100 ps of insertion delay, and about 10 ps of the derates' spread on
a crossing path, for a new clock structure and a full rebuild. It was not
adopted. The partition pins' tree took 1,383 um of wire and nine stages to
reach four pins, so the floor under any tree fed from the west pins is the
distance to u_part3 and the partition's own 364 ps. Hold at sign-off
already passes with more than 5 ps at both levels on run 22 (the top
+6.7 ps, the partition +6.8 ps on run 21), which the Runs table gives.
A second trial with the tool's option against balancing the trees with
one another gave the same latencies.

6. Other findings
=================

The register port's tree starts with 19 BUFx4 balance buffers
(``clkbal_clk_reg_*``, 629.1 ps at SS before its root buffer), which the
clock tree stage of commit 1499025 inserts. Its
registers arrive 23.2 ps ahead of the mean of the top's ``clk_core``
registers at SS, 36.1 ps at TT and 44.1 ps at FF, where the clock tree
stage aims at a 150 ps lead. The sign-off's hold check passes in the test
modes on this layout (Runs, section 1), and the cause of the smaller lead
was not examined.

7. Checks and what was not run
==============================

``make check-bad-inputs`` holds four cases of the report under
``tests/cases/clock_report/``: a slot map clocked from a data port (no
propagated arrival), ``clk_reg`` with no register (a group with no sinks),
a missing SPEF, and a top SPEF without the clock buffer's net (parasitics
that miss some loads). Each was seen to fail with its message, and the
flat timing check's two cases still fail as before. The whole target was
not run.

The flat timing check was run before and after its reading moved into
``scripts/flat_design.tcl``, on the sign-off's exports at SS, and the two
reports are equal apart from the run times. It was not rerun on the flow's
finals, which no longer hold run 20. The report gives late arrivals with
the derates taken off. Early arrivals and the places inside the partitions
are not reported.

8. Run 22
=========

``make clock-report CLOCK_TOP=build/lead/top-rest CLOCK_DIR=build/clock22``
times the top of run 22 (the grid of record 11) from the exports of the
sign-off run ``--only parasitics,slack,levels,drc,clocks,sdc,constrained,exceptions``
(``build/lead/top-rest``, commit 38fd436), with the partitions of the
partition's whole run at 38fd436 (``build/signoff/kve_part``). Figures in
ps, functional mode; the shift mode's groups match except the top's
registers, given as ``clk_test``.

SS:

==========  ====================  ======  ======  ======  ======  ======
Clock       Group                 Sinks   Min     Mean    Max     Skew
==========  ====================  ======  ======  ======  ======  ======
clk_core    top registers         12,752   894.6   936.9   969.1    74.5
clk_core    u_part0 registers     19,550   951.7   970.0   979.7    28.0
clk_core    u_part1 registers     19,550   955.1   973.4   983.1    28.0
clk_core    u_part2 registers     19,550   944.4   962.7   972.4    28.0
clk_core    u_part3 registers     19,550   940.3   958.6   968.3    28.0
clk_core    top slot maps              8   857.2   877.6   887.1    29.9
clk_core    u_part0 macros            39   917.6   929.3   935.3    17.8
clk_core    u_part1 macros            39   921.0   932.7   938.8    17.8
clk_core    u_part2 macros            39   910.3   922.0   928.1    17.8
clk_core    u_part3 macros            39   906.2   917.9   924.0    17.8
clk_core    boundary                   4   594.3   602.1   609.4    15.1
clk_reg     top registers             73   935.3   943.1   945.0     9.7
clk_test    top registers         12,825   894.6   936.9   969.1    74.5
==========  ====================  ======  ======  ======  ======  ======

FF:

==========  ====================  ======  ======  ======  ======  ======
Clock       Group                 Sinks   Min     Mean    Max     Skew
==========  ====================  ======  ======  ======  ======  ======
clk_core    top registers         12,752   517.8   535.7   547.9    30.1
clk_core    u_part0 registers     19,550   545.6   553.6   561.1    15.5
clk_core    u_part1 registers     19,550   547.8   555.9   563.4    15.5
clk_core    u_part2 registers     19,550   541.6   549.7   557.2    15.5
clk_core    u_part3 registers     19,550   544.0   552.0   559.5    15.5
clk_core    top slot maps              8   493.0   503.1   508.6    15.6
clk_core    u_part0 macros            39   522.0   529.5   533.5    11.5
clk_core    u_part1 macros            39   524.2   531.7   535.7    11.5
clk_core    u_part2 macros            39   518.0   525.5   529.5    11.5
clk_core    u_part3 macros            39   520.3   527.9   531.8    11.5
clk_core    boundary                   4   345.8   348.9   351.9     6.1
clk_reg     top registers             73   503.9   508.9   510.2     6.3
clk_test    top registers         12,825   503.9   535.5   547.9    44.0
==========  ====================  ======  ======  ======  ======  ======

Against run 20, the top's registers now start 38 ps earlier at SS
(894.6 against 933.0 ps) and end 10 ps earlier, so their skew grew from
46.5 to 74.5 ps; the partitions' registers and SRAM pins sit 4 to 9 ps
earlier, and the slot maps 34 ps earlier. The boundary pins are 9 ps
earlier. The cause of the wider spread at the top was not examined; the
sign-off's slack check on the same exports passed 63 of 63 items
(setup +11.5 ps, hold +6.7 ps, record 11).

9. Run 23
=========

``make clock-report CLOCK_TOP=build/lead/top-slack2`` times the top of run
23 (the 2.0 um M9 straps of commit e6f00c0 and the ECO of commit 54a020c)
from the exports of the sign-off run ``--only slack,electrical``
(``build/lead/top-slack2``, commit 6e141c9), with the partitions of the
partition's whole run of run 23 (``build/signoff/kve_part``). Figures in
ps, functional mode; the partitions' four copies are given as their range.

SS:

==========  ====================  ==========  ======  ======  ======  ======
Clock       Group                 Sinks       Min     Mean    Max     Skew
==========  ====================  ==========  ======  ======  ======  ======
clk_core    top registers         12,752       897.3   939.3   971.3    74.0
clk_core    partition registers   4 x 19,550   942.8   961.1   985.2    28.0
                                               to      to
                                               957.2   975.5
clk_core    top slot maps         8            859.7   880.3   889.6    29.9
clk_core    partition macros      4 x 39       908.7   920.4   940.9    17.8
                                               to      to
                                               923.1   934.8
clk_core    boundary              4            596.8   604.4   611.5    14.7
clk_reg     top registers         73           935.3   943.1   945.0     9.7
clk_test    top registers         12,825       897.3   939.4   971.3    74.0
==========  ====================  ==========  ======  ======  ======  ======

FF:

==========  ====================  ==========  ======  ======  ======  ======
Clock       Group                 Sinks       Min     Mean    Max     Skew
==========  ====================  ==========  ======  ======  ======  ======
clk_core    top registers         12,752       519.3   537.0   549.3    29.9
clk_core    partition registers   4 x 19,550   542.9   551.0   564.5    15.5
                                               to      to
                                               548.9   557.0
clk_core    top slot maps         8            494.4   504.5   510.3    15.9
clk_core    partition macros      4 x 39       519.3   526.8   536.8    11.5
                                               to      to
                                               525.3   532.8
clk_core    boundary              4            347.1   350.1   353.0     6.0
clk_reg     top registers         73           503.9   508.8   510.2     6.3
clk_test    top registers         12,825       503.9   536.8   549.3    45.4
==========  ====================  ==========  ======  ======  ======  ======

The grid change moved every group by 1 to 3 ps against run 22 and left the
spreads as they were: the top's registers still spread 74.0 ps at SS. The
partitions' registers sit 22 to 36 ps later on average than the top's, so
the mean arrival over the whole block (about 962 ps at SS, with 78,200
partition registers against 12,752 top registers) lies about 23 ps after
the top's own mean of 939.3 ps. The port budgets count from the mean of
the registers that the timer sees: the top's own at sign-off, where the
partitions are timing models, and all of them in flat timing (record 13,
section 4).
