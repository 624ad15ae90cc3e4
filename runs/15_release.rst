===============================================
Release 1.0: make signoff from a clean checkout
===============================================

Release 1.0 is commit f3c2fde: the layouts of run 23 with the bump rows of
commit c69a158 (record 14), on which the grid of both levels is frozen, and
the top's power record over the workload's full-rate steps. This record
gives what ``make signoff`` and the release runs gave on a clean checkout
of that commit, and what stays open.

1. What ran
===========

A clean clone of commit f3c2fde, with ``build/`` a link to an empty scratch
folder, ran from 2026-12-22 at 23:50 UTC:

.. code-block:: text

   make THREADS=8 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8
   make release SIGNOFF_JOBS=6        (started once the partition's whole run had ended)

``make signoff`` ended on 2026-12-23 at 02:09 UTC and ``make release`` at 03:33 UTC.

``make signoff`` first built both levels from the RTL to GDS and the
hand-off views (``make handoff``, about 10 minutes), then ran the two whole
sign-off runs with ``--record``, then the own checks. ``make release`` ran
``signoff run --release`` on each level into ``build/release``, the
partition's beside the top's whole run, and the top's after it. The
rebuilt layouts are those of run 23 byte for byte:

==============================  ==========  ==========
File (sha256, first 8 digits)   kve_part    kve
==============================  ==========  ==========
``6_final.def``                 77d307ff    1207da82
``6_final.gds``                 44435c91    8c46c56b
==============================  ==========  ==========

Both whole runs wrote the same figures as the committed
``runs/signoff.csv``, so the file is unchanged.

2. make signoff
===============

Each step ran whatever the steps before it gave; the step list
(``build/signoff_steps.txt``):

.. code-block:: text

   PASS  signoff run signoff/kve_part.toml -j 8 --record
   PASS  signoff run signoff/kve.toml -j 8 --record
   PASS  make check-floorplan
   PASS  make equiv
   PASS  make check-scan SCAN_STAGE=6_final
   PASS  make check-four-state
   PASS  make bist-gate
   PASS  make spef
   FAIL  make check-flat-timing FLAT_STAGE=6_final FLAT_CLOCKS=propagated FLAT_TOP_SPEF_SS=... FLAT_PART_SPEF_FF=...
   PASS  make check-top-ir
   PASS  make check-ir-total IR_TOP_TERM=own
   a step failed: build/signoff_steps.txt

2.1 Whole sign-off runs
-----------------------

Excerpts: ``runs/signoff/kve_part_run23_release_signoff.txt`` and
``runs/signoff/kve_run23_release_signoff.txt``.

===========  ======================================  ======================================
Check        kve_part (2,208 s)                      kve (4,926 s)
===========  ======================================  ======================================
slack        pass, 54 items; setup +18.0 ps,         pass, 63 items; setup +8.5 ps,
             hold +6.8 ps                            hold +5.6 ps
electrical   pass, 19 items                          pass, 19 items
routing      pass, 6 items                           pass, 6 items
drc          pass (0 markers)                        pass (0 markers)
lvs          pass                                    pass
power        109.42 mW (estimate)                    507.72 mW with the partitions, 70.06
                                                     mW of its own (estimate)
ir           pass; VDD 0.381%, VSS 0.361%            open (tool: row); VDD 4.502%,
                                                     VSS 4.241%
clocks       pass, 15 items                          pass, 18 items
sdc          pass, 29 items                          pass, 33 items
constrained  pass, 26 items                          pass, 26 items
gatesim      pass, 24 of 24                          pass, 24 of 24
mutants      pass; 26 of 30, 17 of 20                pass; 26 of 30, 17 of 20
coverage     pass; 99.1% lines, 97.5% branches       pass; 99.3% lines, 98.0% branches
levels       n/a                                     pass (the partition's run says PASS)
verdict      SIGNOFF PASS, 28 checks                 SIGNOFF OPEN, 28 checks pass, open:
                                                     ir only
===========  ======================================  ======================================

Power is taken over the workload's full-rate steps (17,977 to 20,304 ns).
The top's ir check is open only on ``kve:ir``, whose reason starts with
``tool:``: the sign-off loads each partition at one terminal at its centre,
and on the same layout the own check with that load reads VDD 4.51% and VSS
4.36%, with the load spread along the partition's pins VDD 1.29% and VSS
1.65% (record 14, section 3).

2.2 Own checks
--------------

=====================================  =====================================================
Check                                  Result
=====================================  =====================================================
Floorplan and grid (check-floorplan)   pass
Equivalence of both final netlists     equivalent, both levels
Scan shift on the final netlists       pass: the partition's 12 chains, and the top's 57
                                       through its four partitions (91,017 flops), no
                                       mismatch
Four-state reset                       pass; ports ready 11 cycles after reset release
BIST on the final netlists             12 of 12 runs pass (record 12)
Flat timing, SS                        **fail**: setup -14.9 ps, hold +22.7 ps (section 4)
Flat timing, FF                        not run in make signoff, which stops the target at
                                       the SS corner's failure; run afterwards in the same
                                       checkout (``FLAT_CORNERS=FF``): pass, setup
                                       +199.4 ps, hold +5.4 ps
Top grid IR, load spread               pass: VDD 1.286%, VSS 1.647% against 1.8% (estimate)
IR of both levels at 1.25 times        pass: VDD 2.084%, VSS 2.510% against 3% (estimate)
=====================================  =====================================================

3. Release runs
===============

``signoff run --release`` applies the release bars, under which an open
item fails. Excerpts: ``runs/signoff/kve_part_run23_release.txt`` and
``runs/signoff/kve_run23_release.txt``.

=========  ================================================================
Level      Verdict
=========  ================================================================
kve_part   SIGNOFF PASS: 29 checks pass, record among them (the figures
           within 2% of ``runs/signoff.csv``), 4,174 s at 6 cores beside
           the top's whole run
kve        SIGNOFF FAIL: 29 checks pass, record and levels among them;
           ir fails on the row ``kve:ir``, whose reason starts with
           ``tool:``, because an open item fails under the release bars;
           6,402 s at 6 cores, after the partition's release run
=========  ================================================================

4. Flat timing
==============

The flat check times the top's final netlist with the four partitions'
final netlists and the SPEF of each level's final layout (``make spef``),
with the top's functional constraints (``constraints/kve_func.sdc``). Its
SS miss is on the probability stream's input ports. The worst path, from
``prob_data[2572]`` to ``u_spine.edge_data[2572]``, compared with the top's
own timing on the partition views (``runs/signoff/kve_paths.txt``, func SS):

==========================  ==============  ==============  ==============
Figure (ps)                 Top, own        Flat            Flat - own
==========================  ==============  ==============  ==============
Data arrival                1,712.9         1,749.6         +36.7
Data required               1,723.4         1,734.7         +11.3
Setup slack                 +10.4           -14.9           -25.3
==========================  ==============  ==============  ==============

The input budget counts from the port's reference register, the register
whose clock arrival lies nearest the mean arrival of the clock's registers
(the sign-off's ``at_mean_arrival``, which the SDC sources). At the top with
partition views the mean covers the top's own registers; flat, it covers
the partitions' 78,200 registers as well, which arrive later, so the
reference latency and with it every input's arrival move 36.7 ps later,
while the capture register moves 11.3 ps.

The same ports bound hold: the top's worst hold in its own sign-off is
+5.6 ps at FF in the capture mode, on ``prob_data[2779]``, and the ten worst
func hold endpoints at FF are ``prob_data`` paths at +6.1 to +7.4 ps. The window between the SS
setup and FF hold bounds of these paths is 16 ps wide in the top's own
timing, less than the 25 ps by which the flat reference moves, so no change
to their data paths meets both. What narrows the window is the derate on
the clock's insertion delay, about 950 ps at SS to both the reference and
the capture register, which a shorter top tree would shorten; the trial of
a separate trunk to the partitions saved about 100 ps of insertion delay,
about 10 ps of that spread (record 09, section 5). Flat timing stays a
listed miss.

5. Not run or not covered
=========================

* The FF corner of the flat check within ``make signoff`` (section 2.2); it
  was run afterwards on its own.
* The drop maps were drawn from the whole runs' voltage files of this
  checkout with ``make drop-maps``; the own check's node map was not drawn.
* ``make ci`` is not part of ``make signoff``. It passed from a fresh clone
  of commit f3c2fde with an empty home folder in 33 minutes, beside the
  release runs, and rebuilt both levels byte for byte.
