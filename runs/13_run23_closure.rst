==============================================
Top grid within the deck's widths, and run 23
==============================================

Record 11 left the top's grid of run 22 failing DRC on M9.W.5: its M9
straps of 10.3 um and 9.24 um broke the 2.0 um maximum width. Run 23
rebuilds the top on a grid whose M9 straps are 2.0 um wide, mends the one
hold miss that sign-off then found, and signs off both levels on the
layouts of one commit.

1. Grid
=======

Every half bump pitch (25 um) now holds a group of six 2.0 um M9 straps at
a pitch of 4.166 um, three of VDD west of the group's centre and three of
VSS east of it (``flow/kve/grid.tcl``, commit e6f00c0). A group is centred
on every bump column, so each pad lands on two straps of its own net, and
another group stands between the columns. The west edge strip takes the
VSS straps of a group half a pitch west of the first column, as far as
they lie in the core. The grid generator drops a strap that lies 2.0 um or
less from another, so every gap is 2.166 or 2.168 um, which also keeps the
1.0 um spacing that the technology LEF asks of straps this wide. M9 now
covers 48% of the core, against about 80% on run 22. M1 to M8 are as on
run 22.

A first try with eight straps a group and 1.125 um gaps lost every second
strap in the generator; the grid check found the 137 missing straps on the
floorplan DEF before any layout ran. On the final grid it reads:

.. code-block:: text

   layer  net   planned  found  unplanned
   M8     VDD        50     50          0
   M8     VSS        50     50          0
   M9     VDD       101    101          0
   M9     VSS       101    101          0
   GRID CHECK PASSED

The sign-off feed points were written again from the new grid
(``make power-sources``): 402 a net, each bump feeding the two straps of
its net under its pad.

2. Layout and ECO
=================

Run 23 is ``make THREADS=8 final-kve`` from the floorplan on, with the
partition of run 21, which rebuilt byte for byte (DEF sha256 77d307ff).
Placement and global route gave the same figures as run 22 (129 gcell
edges over their adjusted capacity, 55.83% utilization); the ECO round's
results differ. The sign-off's slack check (``--only slack,electrical``,
``build/lead/top-slack``, commit 3c317a1) then failed one item:

.. code-block:: text

   fail hold/shift/FF: -0.000318 ns (at least 0), vic_ready to u_vic_out.count[2][2]$_DFF_P_/D

The path is three gates from the ``vic_ready`` port to a victim credit
counter. In the test modes, sign-off times the port's hold against the
test clock's mean register arrival, and this counter is clocked about
90 ps after that mean at FF, while the layout tool's timer read the same
end at +1.6 ps. The counters' setup slack at SS is 10 to 30 ps, so one
delay buffer fits. The ECO now takes a margin for each padded pattern
(commit 54a020c): the register port's crossings keep 40 ps, and the
counters take 8 ps, which put one buffer on ``count[2][2]`` alone. The
partition's ECO is unchanged and rebuilt byte for byte.

The merged GDS carried the time it was written, so a rebuilt partition
gave a new GDS checksum, and the top's levels check, which compares the
partition's GDS with its run's, would fail on it. The merge now writes no
timestamps (commit 6e141c9); two rebuilds give the same file.

The figures of the layout are listed below.

===============================  ==============  ==============
Figure                           Run 22          Run 23
===============================  ==============  ==============
Global route overflow (edges)    129             129
Detailed route DRC               0               0
Setup WNS at SS, final (flow)    +8.4 ps         +2.3 ps
Hold, final (flow)               +10.1 ps        +9.9 ps
Sign-off setup                   +11.5 ps        +8.5 ps
Sign-off hold                    +6.7 ps         +5.6 ps
Utilization                      56.00%          55.83%
===============================  ==============  ==============

The sign-off figures of run 23 come from ``--only slack,electrical`` after
the ECO (``build/lead/top-slack2``, commit 6e141c9): 63 of 63 slack items
and 19 of 19 electrical items. Hold is now +5.6 ps at FF in the test modes,
on ``prob_data`` inputs into the spine's edge registers, and setup +8.5 ps
at SS. The ten worst paths of each mode and corner are in
``runs/signoff/kve_paths.txt``; the own tables agree with the sign-off's
within 1 ps in all nine.

3. IR drop
==========

The power checks of the whole runs of run 23 took each level's power over
the whole ``workload`` run of the testbench, filling of the heads
included, because neither level's sign-off configuration named the power
window that the testbench marks (``FIGURE power_from_ns`` and
``power_to_ns``, the full-rate steps from 17,977 to 20,304 ns). The
specification asks for the power of the full-rate steps. The window is now
named in ``[power]`` of both configurations, and the power checks were run
again with it into their own folders (``build/lead/part-window``, with
``--only power,ir``, and ``build/lead/top-window``, with ``--only power``
on the window's partition run). Every figure rests on the specification's
SRAM power, so all are estimates.

=========================================  ================  ================
Figure                                     Whole bench run   Full-rate window
=========================================  ================  ================
Partition power                            91.31 mW          109.42 mW
Partition cells (without SRAMs)            28.3 mW           46.4 mW
Top's own cells and slot maps              55.92 mW          70.06 mW
Partition drop, sign-off, VDD / VSS        0.370 / 0.348%    0.381 / 0.361%
Top drop, own check, VDD / VSS             1.28 / 1.70%      1.54 / 2.03%
Top drop, sign-off, VDD / VSS              3.77 / 3.66%      not run
Sum at 1.25 x, own top term, VDD / VSS     2.06 / 2.55%      2.40 / 2.99%
=========================================  ================  ================

The top's own power in the whole run is 55.92 mW (421.15 mW less four
partitions at 91.31 mW), and the own check on the whole runs' reports reads
the same 1.28% and 1.70% as with run 22's 57.62 mW. With the window, the own check (``make check-top-ir
TOP_IR_ARGS="--part-power 109.42 --top-power 70.063"``) misses the top's
1.8% share on VSS:

.. code-block:: text

   VDD   partition pins      9.68   1.536     1.80  u_part1, VDD strap 36 of its 36 (M6 at y = 4.137), x = 369.591
   VSS   partition pins     12.80   2.031     1.80  u_part0, VSS strap 36 of its 37 (M6 at y = 9.153), x = 6.073
   TOP IR CHECK FAILED: estimated drop over 1.8% on VSS

The sum of both levels at 1.25 times, the requirement itself, passes at
2.99% on VSS, with no margin. The worst point is the south-west corner of
``u_part0``, 70 to 80 um from the nearest VSS bumps (the checkerboard puts
a VDD bump nearest both south corners of the die), and the narrower M9 of
this grid carries that current less well than run 22's, which read 1.30%
on the same load model and power. The sign-off check loads each partition
at one terminal and misses the share by about twice on both rails, as on
run 22. Because the own check now misses as well, ``kve:ir`` in
``signoff/pending`` is an ordinary open item and no longer a ``tool:``
row. The grid is not frozen.

4. Flat timing
==============

``make check-flat-timing`` on both levels' final netlists with the SPEF of
``make handoff`` (the layout tool's extraction) reads:

====  ==============  ==============
Run   Setup at SS     Hold at FF
====  ==============  ==============
20    +10.1 ps        +7.1 ps
23    -14.9 ps        +5.4 ps
====  ==============  ==============

The worst setup path runs from ``prob_data[2572]`` through ten hold
buffers into ``u_spine.edge_data[2572]``; the total negative slack is
-1,227 ps at SS. The port budgets count from the mean register arrival of
``clk_core``. In flat timing that mean takes in the partitions' 78,200
registers, whose clocks arrive 22 to 36 ps after the top's (record 09,
section 9), so the input budgets start later there than at sign-off, where
the partitions are timing models and only the top's 12,752 registers
count. The reference of this path's input delay is at 1,021.7 ps at SS in
flat timing and at 1,004.6 ps in the flow's timer, which reads the path at
+2.3 ps; sign-off's worst setup is +8.5 ps.
The check printed its figures and passed whatever they were; it now fails
on a negative slack (commit 3193844), and it fails on run 23. The cure is
in the top's clock tree: the spine's edge registers are clocked about
150 ps before the mean at SS, so their port paths need the hold buffers
that then cost setup. The miss stays open.

5. Whole runs
=============

The partition's whole run of run 23 (``runs/signoff/kve_part_run23.txt``,
started at commit 6e141c9 with the testbench of 78101c7) gives SIGNOFF
PASS: 28 checks pass, with the figures of run 21 (mutants 26 of 30 and 17
of 20, IR 0.370% and 0.348%, setup +18.0 ps, hold +6.8 ps, 91.31 mW).

The top's whole run of run 23 (``runs/signoff/kve_run23.txt``, commit
3193844, 4,514 s at ``-j 12``) passes 27 checks, among them slack (63 of
63: setup +8.5 ps, hold +5.6 ps), clocks (18), sdc (33), constrained (26),
exceptions, LVS, routing, equivalence, the gate-level check (24 of 24),
mutants (26 of 30 and 17 of 20), power (421.15 mW over the whole bench run)
and levels, which accepts the partition's run. Its verdict is FAIL: DRC
finds no marker in the rules it judges, but fails on the pending row
``kve:drc``, which no longer had anything to cover and was removed after
the run. IR is open under ``kve:ir`` (section 3). Both whole runs took
power over the whole bench run, before the window of section 3 was named.
A second whole run of the partition with the window, started at commit
fbe2362 (``runs/signoff/kve_part_run23_window.txt``), gives SIGNOFF PASS
with 109.42 mW and IR 0.381% and 0.361%; the top's whole run must be taken
again with it.

=============  ==============================  ==============================
Check          kve_part                        kve
=============  ==============================  ==============================
slack          pass, 54; +18.0 / +6.8 ps       pass, 63; +8.5 / +5.6 ps
drc            pass (84 of 420 windows)        fail on the stale row only
                                               (731 of 3,655 windows)
ir             pass; 0.370% / 0.348%           open; 3.77% / 3.66%
power          91.31 mW                        421.15 mW with the partitions
mutants        pass; 26 of 30, 17 of 20        pass; 26 of 30, 17 of 20
levels         n/a                             pass
verdict        SIGNOFF PASS                    FAIL (drc, stale pending row)
=============  ==============================  ==============================

6. Not covered
==============

The M9 straps were chosen from the deck's width rule, the generator's
spacing and the bump pitch; the IR figures above were taken after the
choice, not used to tune it. No probe of M9 widths below 2.0 um was run.
The flat timing miss of section 4 is not mended.
