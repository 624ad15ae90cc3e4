====
Runs
====

1. Table of runs
================

Each row below is one flow run that decided something. Timing is at the SS
corner (0.63 V, 100 C) with 5% OCV, 25 ps setup uncertainty, scan flops and
clock gates in, on estimated wire parasitics; the SRAM libraries are
typical-only views, so every slack here is an estimate. Hold is the worst
hold slack at SS (ideal clocks before the clock tree) and, from global
route on, the worst over SS and FF. Utilization counts standard cells,
taps and macros over the core. Overflow is the global router's count of
edges over their reduced capacity; DRC is the detailed router's marker
count.

====  ========  ========  ===========  =========  ========  ========  =========  =====  ===========  =========================
Run   Commit    Level     Stage        WNS (ps)   TNS (ps)  Hold      Overflow   DRC    Utilization  Outline (um)
====  ========  ========  ===========  =========  ========  ========  =========  =====  ===========  =========================
1     (trial)   kve_part  placement    0          0         +20.2     n/a        n/a    74.11%       182.0 x 178.2
2     (trial)   kve_part  clock tree   0          0         +16.5     n/a        n/a    75.78%       182.0 x 178.2
3     (trial)   kve       placement    -25.5      -59.8     +20.8     n/a        n/a    55.73%       775.0 x 388.0
4     (trial)   kve       clock tree   -82        n/a       n/a       n/a        n/a    n/a          775.0 x 388.0
5     c3f62f0   kve_part  placement    0          0         +20.2     n/a        n/a    60.14%       202.5 x 197.1
6     c3f62f0   kve_part  clock tree   0          0         +10.3     n/a        n/a    61.32%       202.5 x 197.1
7     c3f62f0   kve       placement    0          0         +21.0     n/a        n/a    54.76%       850.0 x 425.0
8     8d3f9d2   kve_part  global rt.   0 (+19.5)  0         +10.0     1 edge     n/a    62.29%       202.5 x 197.1
9     (trial)   kve_part  detail rt.   n/a        n/a       n/a       n/a        2,985  62.29%       202.5 x 197.1
10    8d3f9d2   kve_part  final        0 (+18.3)  0         +9.0      n/a        0      62.29%       202.5 x 197.1
11    (trial)   kve       final        -1.5       -2.4      -129      n/a        0      n/a          850.0 x 425.0
12    8d3f9d2   kve       global rt.   -0.5       -0.5      +10.7     94 edges   n/a    n/a          850.0 x 425.0
13    8d3f9d2   kve       final        0 (+5.4)   0         +11.8     n/a        0      55.52%       850.0 x 425.0
14    (trial)   kve_part  final        0 (+19.3)  0         +2.9      n/a        0      62.70%       202.5 x 197.1
15    9fa3e33   kve_part  final        0 (+12.4)  0         +7.1      4 edges    0      62.00%       202.5 x 197.1
16    (trial)   kve       final        -1.3       -3.7      +13.4     n/a        0      55.65%       850.0 x 425.0
17    103d798   kve       final        -3.0       -5.4      +13.3     n/a        0      n/a          850.0 x 425.0
18    (trial)   kve       placement    -250.8     -10,244   +21.1     n/a        n/a    54.90%       850.0 x 425.0
19    df6317e   kve       final        0 (+8.6)   0         +10.5     115 edges  0      55.83%       850.0 x 425.0
20    1499025   kve       final        0 (+7.1)   0         +10.3     130 edges  0      55.92%       850.0 x 425.0
21    1499025   kve_part  final        0 (+12.4)  0         +7.1      4 edges    0      62.00%       202.5 x 197.1
22    81ae807   kve       final        0 (+8.4)   0         +10.1     129 edges  0      56.00%       850.0 x 425.0
23    6e141c9   kve       final        0 (+2.3)   0         +9.9      129 edges  0      55.83%       850.0 x 425.0
24    e9cb931   kve       final        0 (+11.8)  0         +9.0      120 edges  0      55.73%       850.0 x 425.0
====  ========  ========  ===========  =========  ========  ========  =========  =====  ===========  =========================

Runs marked (trial) ran on working copies of the RTL and flow that
preceded their commits, so they have no commit of their own; their
records give the figures and causes. Runs 5 to 7 ran on commit c3f62f0
with ``make THREADS=8 place-kve check-floorplan pictures``, and runs 8,
10, 12 and 13 with ``make THREADS=8 final-kve`` on the flow of commit
8d3f9d2 (the partition's stages were checked to rebuild byte for byte).
Runs 14 to 19 ran with ``make THREADS=8 final-kve``. Run 15's partition was
rebuilt byte for byte (same DEF checksum) in a second build folder, where
runs 17 to 19 built the top on it. Run 16 is the top on run 14's views.
Records 05 and 06 give the causes and fixes of runs 14 to 19. Runs 20 and
21 ran on commit 1499025 in one build folder, with ``make THREADS=8
final-kve_part views-kve_part`` and then ``make THREADS=8 final-kve``; the
partition of run 21 has the same DEF checksum as run 15's, so its figures
are run 15's. Record 07 gives the cause and fix of run 20's grid. Run 22
is the top on the grid of record 11, built with ``make THREADS=8
final-kve`` on the flow of commit 81ae807 from the floorplan on, with run
21's partition; its floorplan DEF is byte-identical to the one built
before the grid script recorded its plan.

Run 23 is the top on the grid of 2.0 um M9 straps (record 13), built with
``make THREADS=8 final-kve`` from the floorplan on at commit e6f00c0, and
its ECO stage again at commit 54a020c, with run 21's partition, which
rebuilt byte for byte (DEF sha256 77d307ff). The GDS of both levels was
written again without timestamps at commit 6e141c9.

Run 24 is the top on the designed clock trunk (record 16), built with
``make THREADS=8 final-kve`` at commit e9cb931 on run 21's partition; it
rebuilt byte for byte at commits 335f4ed and ec50e33 (DEF sha256
5277d275). Its overflow is the count of edges in the global router's
congestion report (``5_1_grt_congestion.rpt``), and its slack is the
flow's own after the ECO stage; the sign-off reads setup +19.3 ps and hold
+0.1 ps.

Release 1.1 (record 18) is ``make signoff`` from a clean checkout of
commit ec50e33, which rebuilt run 21's partition and run 24's top byte for
byte, with the release runs from a second clean checkout at ad980cf:

===========  ======================================  ======================================
Check        kve_part (release 1.1, whole run)       kve (release 1.1, whole run)
===========  ======================================  ======================================
slack        pass, 54 items; setup +18.0 ps,         pass, 63 items; setup +19.3 ps,
             hold +6.8 ps                            hold +0.1 ps
electrical   pass, 19 items                          pass, 19 items
routing      pass, 6 items                           pass, 6 items
drc          pass                                    pass
lvs          pass                                    pass
power        109.42 mW (estimate)                    506.46 mW with the partitions, 68.80
                                                     mW of its own (estimate)
ir           pass; VDD 0.381%, VSS 0.361%            open (tool: row kve:ir); VDD 4.50%,
                                                     VSS 4.24%; own check 1.29%, 1.65%
clocks       pass, 15 items                          pass, 18 items
sdc          pass, 29 items                          pass, 33 items
constrained  pass, 26 items                          pass, 26 items
gatesim      pass, 24 of 24                          pass, 24 of 24
mutants      pass; 26 of 30, 17 of 20                pass; 26 of 30, 17 of 20
levels       n/a                                     pass
lock         n/a (see record 18)                     n/a (see record 18)
verdict      SIGNOFF PASS, 27 checks                 SIGNOFF OPEN, 27 checks pass, ir open
                                                     on its tool: row only
--release    SIGNOFF PASS, 29 checks                 SIGNOFF FAIL: 29 checks pass; ir fails
                                                     on its tool: row, as the release bars
                                                     allow no open item
===========  ======================================  ======================================

The excerpts are ``runs/signoff/kve_part_rel11_signoff.txt``,
``kve_rel11_signoff.txt``, ``kve_part_rel11_release.txt`` and
``kve_rel11_release.txt``.

Release 1.0 (record 15) is ``make signoff`` from a clean checkout of commit
f3c2fde, which rebuilt both levels of run 23 byte for byte (DEF sha256
77d307ff and 1207da82) and signed them off with the bump rows of commit
c69a158 (record 14) and power over the workload's full-rate steps. Its
whole runs, with ``--record``, and its release runs are given first:

===========  ======================================  ======================================
Check        kve_part (release 1.0, whole run)       kve (release 1.0, whole run)
===========  ======================================  ======================================
slack        pass, 54 items; setup +18.0 ps,         pass, 63 items; setup +8.5 ps,
             hold +6.8 ps                            hold +5.6 ps
electrical   pass, 19 items                          pass, 19 items
routing      pass, 6 items                           pass, 6 items
drc          pass                                    pass
lvs          pass                                    pass
power        109.42 mW (estimate)                    507.72 mW with the partitions, 70.06
                                                     mW of its own (estimate)
ir           pass; VDD 0.381%, VSS 0.361%            open (tool: row kve:ir); VDD 4.50%,
                                                     VSS 4.24%; own check 1.29%, 1.65%
clocks       pass, 15 items                          pass, 18 items
sdc          pass, 29 items                          pass, 33 items
constrained  pass, 26 items                          pass, 26 items
gatesim      pass, 24 of 24                          pass, 24 of 24
mutants      pass; 26 of 30, 17 of 20                pass; 26 of 30, 17 of 20
levels       n/a                                     pass
verdict      SIGNOFF PASS, 28 checks                 SIGNOFF OPEN, 28 checks pass, ir open
                                                     on its tool: row only
--release    SIGNOFF PASS, 29 checks                 SIGNOFF FAIL: 29 checks pass; ir fails
                                                     on its tool: row, as the release bars
                                                     allow no open item
===========  ======================================  ======================================

The excerpts are ``runs/signoff/kve_part_run23_release_signoff.txt``,
``kve_run23_release_signoff.txt``, ``kve_part_run23_release.txt`` and
``kve_run23_release.txt``.

The earlier whole runs of run 23 follow (records 13, section 5). The
partition's started at commit 6e141c9 and the top's at 3193844, both on the
layouts of run 23, with the bump array centred on the die and power over
the whole bench run.

===========  ======================================  ======================================
Check        kve_part (run 23, whole run)            kve (run 23, whole run)
===========  ======================================  ======================================
slack        pass, 54 items; setup +18.0 ps,         pass, 63 items; setup +8.5 ps,
             hold +6.8 ps                            hold +5.6 ps
electrical   pass, 19 items                          pass, 19 items
routing      pass, 6 items                           pass, 6 items
drc          pass (84 of 420 windows)                fail on its stale pending row only
                                                     (731 of 3,655 windows)
lvs          pass                                    pass
power        91.31 mW over the whole bench run       421.15 mW with the partitions, over
             (estimate)                              the whole bench run (estimate)
ir           pass; VDD 0.370%, VSS 0.348%            open; VDD 3.77%, VSS 3.66% (kve:ir)
clocks       pass                                    pass, 18 items
sdc          pass                                    pass, 33 items
constrained  pass                                    pass, 26 items
gatesim      pass, 24 of 24                          pass, 24 of 24
mutants      pass; 26 of 30, 17 of 20                pass; 26 of 30, 17 of 20
levels       n/a                                     pass
verdict      SIGNOFF PASS, 28 checks                 FAIL on drc (stale row), ir open
===========  ======================================  ======================================

With the full-rate window that the configurations now name, the
partition's second whole run (commit fbe2362,
``runs/signoff/kve_part_run23_window.txt``) gives SIGNOFF PASS with 109.42
mW a partition and IR 0.381% and 0.361%, and the top's power check alone
gives 70.06 mW for the top's own cells (record 13, section 3).

The sign-off command's checks on the routed levels are given below, first
the last whole runs (the partition on run 21 and the top on run 20, both
started at commit 315a1a9 on the layout of commit 1499025), then the earlier
ones, each with its own output folder. Excerpts of the reports are in
``runs/signoff/``, and record 08 gives the cause of the top's IR failure.

===========  ======================================  ======================================
Check        kve_part (run 21, second whole run)     kve (run 20, second whole run)
===========  ======================================  ======================================
slack        pass, 54 items; setup +18.0 ps,         pass, 63 items; setup +23.3 ps,
             hold +6.8 ps                            hold +1.0 ps
electrical   pass, 19 items                          pass, 19 items
placement    pass                                    pass
grid         pass                                    pass
routing      pass, 6 items                           pass, 6 items
drc          pass (84 of 420 windows)                pass (731 of 3,655 windows)
lvs          pass                                    pass
power        206.9 mW (estimate)                     909.3 mW with the partitions (estimate)
ir           pass; VDD 0.49%, VSS 0.50%              fail; VDD 14.48%, VSS 15.10% (record 08)
clocks       pass, 15 items                          pass, 18 items
sdc          pass, 29 items                          pass, 33 items
constrained  pass, 26 items                          pass, 26 items
exceptions   pass, 3 items                           pass, 3 items
crossings    pass, 4 items                           pass, 11 items
structure    pass                                    pass
equiv, rtl   pass                                    pass
gatesim      pass, 24 of 24                          pass, 24 of 24
bench        pass                                    pass
coverage     pass                                    pass
mutants      open: 25 of 30 (pending)                pass, 2 items (26 of 30, 17 of 20)
levels       n/a                                     open (pending): the partition is open
record       16 figures written to runs/signoff.csv  17 figures written to runs/signoff.csv
verdict      OPEN: 26 pass, mutants open (pending)   FAIL on ir, which the pending file
                                                     did not yet list when the run began
===========  ======================================  ======================================

The first whole runs on the same layouts (the partition at commit 1499025,
the top at b89dc6c, whose netlists are those of 1499025 byte for byte):

===========  ======================================  ======================================
Check        kve_part (run 21, first whole run)      kve (run 20, first whole run)
===========  ======================================  ======================================
slack        pass, 54 items; setup +18.0 ps,         pass, 63 items; setup +23.3 ps,
             hold +6.8 ps                            hold +1.0 ps
electrical   pass, 19 items                          pass, 19 items
placement    pass                                    pass
grid         pass                                    pass
routing      pass, 6 items                           pass, 6 items
drc          pass                                    not finished at landing
lvs          pass                                    pass
power        206.9 mW (estimate)                     81.8 mW (estimate)
ir           pass; VDD 0.49%, VSS 0.50%              pass; VDD 0.92%, VSS 1.02%
clocks       pass, 15 items                          not finished at landing
sdc          pass, 29 items                          not finished at landing
crossings    pass, 4 items                           pass, 11 items
structure    pass                                    pass
equiv, rtl   pass                                    pass
gatesim      fail from a random start (allocator's   pass, 24 of 24
             check); rerun on b89dc6c passes 24
bench        pass                                    pass
coverage     pass                                    pass
mutants      open: 25 of 30 (pending)                pass, 2 items
levels       n/a                                     not finished at landing
record       fail on the stale pending row only;     not finished at landing
             figures written to runs/signoff.csv
===========  ======================================  ======================================

The earlier whole runs:

===========  ======================================  ======================================
Check        kve_part (run 15)                       kve (run 19)
===========  ======================================  ======================================
slack        pass, 54 items; setup +18.0 ps,         pass, 63 items; setup +5.8 ps,
             hold +6.8 ps                            hold +9.2 ps
electrical   pass, 19 items                          pass, 19 items
placement    pass                                    pass
grid         pass                                    pass
routing      pass                                    pass, 6 items
drc          pass                                    not finished at landing
lvs          pass                                    pass
power        206.9 mW (estimate)                     79.7 mW (estimate)
ir           pass; rerun VDD 0.49%, VSS 0.50%         fail: VDD 1.817% (1.8%), VSS 1.127%
clocks       pass, 15 items                          not finished at landing
crossings    pass                                    fail, then pass (11 items) once listed
structure    pass                                    fail, then pass (7 items) once listed
equiv, rtl   pass                                    pass
gatesim      fail from random starts, then           fail at 0 ns, then pass (24 of 24)
             rerun not finished at landing
bench        pass                                    pass
coverage     pass                                    pass
mutants      open: 21 of 30, then 25 of 30           not finished at landing
record       error: no row in runs/signoff.csv       not finished at landing
===========  ======================================  ======================================

2. Records
==========

The records below give the cause and fix of each decision.

==================================  ==========================================
Record                              Decision
==================================  ==========================================
``01_first_synthesis.rst``          Cell counts and the sizing parameter
``02_partition_outline.rst``        Partition outline and die grown to 63%
``03_top_clock_tree.rst``           Top clock tree against partition latency
``04_partition_route.rst``          Register-file pin access in detailed route
``05_partition_ir.rst``             Partition IR drop over its 0.6% share
``06_top_port_paths.rst``           Top port paths, fences and ECO rounds
``07_top_grid.rst``                 Top M8 and M9 straps and the VDD drop
``08_top_ir_partitions.rst``        Top IR drop with the partitions' load
``09_clock_insertion.rst``          Clock insertion and skew; trunk not adopted
``10_sram_power.rst``               Each SRAM counted once in the power check
``11_top_grid_partitions.rst``      Top grid that carries the partitions
``12_bist_gate.rst``                Memory BIST on the final netlists
``13_run23_closure.rst``            M9 within its width rule, run 23 sign-off
``14_bump_rows.rst``                Bump rows from the die's south edge
``15_release.rst``                  Release 1.0: make signoff from a clean
                                    checkout, release runs
``16_clock_trunk.rst``              Designed clock trunk at the top
``17_routed_check.rst``             Routed databases in CI; flat timing listed
``18_release_1_1.rst``              Release 1.1: make signoff from a clean
                                    checkout, release runs
==================================  ==========================================
