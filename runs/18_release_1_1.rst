===============================================
Release 1.1: make signoff from a clean checkout
===============================================

Release 1.1 is commit ad980cf: the partition of run 21, unchanged since
release 1.0, and the top on the designed clock trunk of record 16 (run
24), with the routed check of record 17. This record gives what ``make
signoff`` and the release runs gave on clean checkouts, and what stays
open.

1. What ran
===========

A clean clone of commit ec50e33, with ``build/`` a link to an empty
scratch folder, ran from 2026-12-24 at 05:20 UTC:

.. code-block:: text

   make THREADS=8 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8

``make signoff`` ended at 08:44 UTC. It rebuilt both levels from the RTL to GDS and the hand-off views, byte
for byte the layouts of commit 335f4ed, ran the whole sign-off of each
level with ``--record`` and then the own checks. The top's whole run wrote
its new figures to ``runs/signoff.csv`` (the partition's rows did not
change), and commit ad980cf is ec50e33 with that file.

==============================  ==========  ==========
File (sha256, first 8 digits)   kve_part    kve
==============================  ==========  ==========
``6_final.def``                 77d307ff    5277d275
``6_final.gds``                 44435c91    52d5745b
==============================  ==========  ==========

The clone did not lie beside the specification's locked limits, so the
lock check reads N/A in both whole runs. The release runs ran in a second
clean clone that does, on the same build folder, with the two commands of
``make release`` started one at a time so that the partition's could run
beside the top's whole run:

.. code-block:: text

   signoff run signoff/kve_part.toml --release -j 6 --out build/release/kve_part   (ec50e33, 06:21 UTC)
   signoff run signoff/kve.toml --release -j 8 --out build/release/kve             (ad980cf, 07:53 UTC)

The partition's run read commit ec50e33, whose files differ from ad980cf
only in the top's rows of ``runs/signoff.csv``, which it does not read.

2. make signoff
===============

The step list (``build/signoff_steps.txt``):

.. code-block:: text

   PASS  signoff run signoff/kve_part.toml -j 8 --record
   PASS  signoff run signoff/kve.toml -j 8 --record
   PASS  make check-floorplan
   PASS  make equiv
   PASS  make check-scan SCAN_STAGE=6_final
   PASS  make check-four-state
   PASS  make bist-gate
   PASS  make spef
   FAIL  make check-flat-timing FLAT_TOP_RUN=build/signoff/kve FLAT_PART_RUN=build/signoff/kve_part
   PASS  make check-top-ir
   PASS  make check-ir-total IR_TOP_TERM=own
   a step failed: build/signoff_steps.txt

The top's whole run exits 0 with SIGNOFF OPEN, so its step reads PASS.

2.1 Whole sign-off runs
-----------------------

Excerpts: ``runs/signoff/kve_part_rel11_signoff.txt`` and
``runs/signoff/kve_rel11_signoff.txt``.

===========  ======================================  ======================================
Check        kve_part (3,119 s)                      kve (5,179 s)
===========  ======================================  ======================================
slack        pass, 54 items; setup +18.0 ps,         pass, 63 items; setup +19.3 ps (func,
             hold +6.8 ps                            SS), hold +0.1 ps (shift and capture,
                                                     FF; func +1.4 ps)
electrical   pass, 19 items                          pass, 19 items
routing      pass, 6 items                           pass, 6 items
drc          pass (84 of 420 windows)                pass (731 of 3,655 windows)
lvs          pass                                    pass
power        109.42 mW (estimate)                    506.46 mW with the partitions, 68.80
                                                     mW of its own (estimate)
ir           pass; VDD 0.381%, VSS 0.361%            open (tool: row); VDD 4.503%,
                                                     VSS 4.241%
clocks       pass, 15 items                          pass, 18 items
sdc          pass, 29 items                          pass, 33 items
constrained  pass, 26 items                          pass, 26 items
exceptions   pass, 3 items                           pass, 3 items
gatesim      pass, 24 of 24                          pass, 24 of 24
mutants      pass; 26 of 30, 17 of 20                pass; 26 of 30, 17 of 20
coverage     pass                                    pass
levels       n/a                                     pass (the partition's run says PASS)
lock         n/a (no locked limits beside the        n/a (the same)
             clone)
verdict      SIGNOFF PASS, 27 checks                 SIGNOFF OPEN, 27 checks pass, open:
                                                     ir only
===========  ======================================  ======================================

The partition's mutant survivors are release 1.0's (1, 9, 10 and 26 of
all, 96, 102 and 105 of control), and mutant 16, which did not repeat at
commit df2b175, was proved equivalent again. The top's are those of
``runs/signoff/kve_mutants.txt``. Power is taken over the workload's
full-rate steps (17,977 to 20,304 ns), and every power and IR figure rests
on the SRAMs' power as the specification states it.

Against release 1.0 the top reads setup +19.3 ps for +8.5 ps and hold
+0.1 ps for +5.6 ps, the trunk's result of record 16, and its own cells
take 68.80 mW for 70.06 mW.

2.2 Own checks
--------------

=====================================  =====================================================
Check                                  Result
=====================================  =====================================================
Floorplan and grid (check-floorplan)   pass, 14 and 20 items; SLVT share of the placed
                                       DEFs 6.15% (partition) and 3.23% (top)
Equivalence of both final netlists     equivalent, both levels
Scan shift on the final netlists       pass: the partition's 12 chains, and the top's 57
                                       through its four partitions (91,017 flops), no
                                       mismatch
Four-state reset                       pass; ports ready 11 cycles after reset release
BIST on the final netlists             12 of 12 runs pass
Hand-off SPEF (make spef)              pass
Flat timing                            **fail** at FF in every mode, pass at SS (below)
Top grid IR, load spread               pass: VDD 1.286%, VSS 1.647% against 1.8%, the
                                       top's own cells 0.557% and 0.512% (estimate)
IR of both levels at 1.25 times        pass: VDD 2.084%, VSS 2.510% against 3% (estimate)
=====================================  =====================================================

The flat check timed both levels' netlists and SPEF of the whole runs
(``FLAT_TOP_RUN=build/signoff/kve``, ``FLAT_PART_RUN=build/signoff/kve_part``)
in all six pairs, 91,025 registers timed of 91,025:

==========  ==========  ==========  ==================================================
Pair        Setup (ps)  Hold (ps)   Port reference register, clock arrival
==========  ==========  ==========  ==================================================
func SS     +18.0       +22.3       ``u_alloc2.u_map0.pattern_qq``, 724.3 ps
func FF     +224.6      **-9.9**    ``u_part2/u_head1.u_lane0.in_data[53]``, 464.2 ps
shift SS    +694.0      +22.3       ``u_spine.edge_data[2021]``, 724.1 ps
shift FF    +793.2      **-10.0**   ``u_part3/u_head0.u_lane1.read_hold_hi[6]``,
                                    464.1 ps
capture SS  +694.0      +22.3       as shift SS
capture FF  +793.2      **-10.0**   as shift FF
==========  ==========  ==========  ==================================================

These are the figures of record 17 on the same layouts, and the row
``flat-timing`` of ``signoff/pending`` stands. The probability inputs
carry 31,145 hold cells.

3. Release runs
===============

``signoff run --release`` applies the release bars, under which an open
item fails. Excerpts: ``runs/signoff/kve_part_rel11_release.txt`` and
``runs/signoff/kve_rel11_release.txt``.

=========  ================================================================
Level      Verdict
=========  ================================================================
kve_part   SIGNOFF PASS: 29 checks pass, lock and record among them (the
           figures within 2% of ``runs/signoff.csv``), mutants 26 of 30
           and 17 of 20 with mutant 16 proved equivalent; 4,696 s at 6
           jobs, from 06:21 to 07:40 UTC
kve        SIGNOFF FAIL: 29 checks pass, lock, record and levels among
           them; ir fails on the row ``kve:ir``, whose reason starts with
           ``tool:``, because an open item fails under the release bars
           (VDD 4.5027%, VSS 4.2405%); 4,426 s at 8 jobs, from 07:53 to
           09:07 UTC
=========  ================================================================

``make signoff`` and the release runs took 3 hours 47 minutes in all, from
05:20 to 09:07 UTC.

4. The sign-off's IR check at the top
=====================================

The top's ir check in the whole run loads each partition at one terminal
at its centre, as before, and reads VDD 4.5027% (28.4 mV, at ``u_part3``)
and VSS 4.2405% (26.7 mV, at ``u_part0``), with the 402 feed points of
``designs/``. These are the figures of release 1.0 and of commit 335f4ed
(record 17, section 5). ``kve:ir`` stays a ``tool:`` row, and the own
check with the partitions' load spread along their pins stands in for it
(section 2.2).

5. Not run or not covered
=========================

* The lock check in the whole runs, which read N/A (section 1); both
  release runs compared the locked limits and passed them.
* The sign-off's DRC runs its deck on a sample of windows: 84 of the
  partition's 420 and 731 of the top's 3,655. Other seeds were not run.
* ``make ci`` is not part of ``make signoff``; CI's run on the landing
  commit is given in the README.
* The drop maps and the pictures were not drawn again from this checkout;
  the committed top picture is run 23's layout.
