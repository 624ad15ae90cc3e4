=====================================================
Bump rows from the south edge: the top's VSS drop
=====================================================

Record 13 left the top's own drop over its 1.8% share on VSS once power
was taken over the workload's full-rate steps: the spread-load check
(``scripts/check_top_ir.py``, ``make check-top-ir``) read VSS 2.03% and
VDD 1.54% on run 23's DEF, with a partition at 109.42 mW and the top's own
cells and slot maps at 70.06 mW (estimates, SRAMs at the specification's
figure). This record finds where that drop falls and moves the bump rows.
The layouts of both levels are unchanged (top DEF sha256 1207da82, GDS
8c46c56b; partition DEF 77d307ff).

1. Where the drop falls
=======================

The check's node map (``--map``) of run 23, VSS, around ``u_part0``'s
south-west corner, drop in mV:

.. code-block:: text

   M9 strap x = 6.25 um (west edge)     y = 0: 12.5   30: 11.7   60: 8.2   80: 6.1
   M9 strap x = 27.08 (bump column 0)   y = 0: 12.0   30: 11.1   60: 7.3   80: 1.1
   M8 strap y = 36.76 (bump row 0)      x = 10: 11.1  40: 9.6    70: 4.4   80: 0.6
   box x 0..40, y 0..40 um              M6 pins 9.95 to 12.80, M9 10.03 to 12.55

At the worst pin (12.80 mV, M6 strap at local y = 9.153 um, x = 6.07 um)
the partition's M6, the top's M7 and M8 add only 0.25 mV over the M9
below them: the drop is lateral, in M8 and M9, from the bumps to the
corner. The array was centred on the die, with its first row 37.5 um from
the south edge. Both south corners of the die lie next to a VDD bump
(``B_00_00`` and ``B_16_00``), so the nearest VSS bumps to ``u_part0``'s
south-west corner, ``B_01_00`` at (75, 37.5) and ``B_00_01`` at (25, 87.5),
are 81 and 88 um away. VDD's worst point, 9.68 mV, lies on ``u_part1``'s
south edge. The four partitions stand along the south edge and draw
4 x 109.42 of the 507.7 mW, 86%.

2. Change
=========

The die is 850 x 425 um, 17 bump pitches wide and 8.5 high, so the array
is fixed in x (first column 25 um from the west edge) and has 25 um of
play in y. ``flow/kve/bumps.tcl`` now puts the first row half a pitch
from the south edge, as the first column is from the west edge: rows at
y = 25 + 50 r um, and 50 um free of bumps at the north edge, over the
top's own logic. The checkerboard, the pitch, the pad and the grid stay as
they were; the M9 straps run the whole core height and follow the bump
columns only. The same two bumps, ``B_11_06`` (VSS) and ``B_12_06`` (VDD),
touch the keep-out and are left out: 134 bumps, 67 a net. The floorplan
stage wrote the same database (sha256 631638e9), so no later stage ran.
``make power-sources``, ``make bump-map`` and ``make bump-picture`` wrote
the feed points (402 a net), ``doc/kve_bumps.txt`` and the bump picture
again.

3. Result
=========

``make check-top-ir`` on the same DEF with the new feed points, at the
workload's power (``--part-power 109.42 --top-power 70.063``, the powers
of record 13):

.. code-block:: text

   rail  where            drop mV  drop %  limit %  at
   VDD   partition pins      8.10   1.286     1.80  u_part3, VDD strap 36 of its 36 (M6 at y = 4.137), x = 768.555
   VDD   top cells           3.52   0.559     1.80  M1 (847.800, 200.610), followpin of row ROW_734
   VSS   partition pins     10.38   1.647     1.80  u_part0, VSS strap 36 of its 37 (M6 at y = 9.153), x = 6.073
   VSS   top cells           3.24   0.515     1.80  M1 (7.860, 200.880), followpin of row ROW_735
   VDD   worst               8.10   1.286     1.80  pass (estimate)
   VSS   worst              10.38   1.647     1.80  pass (estimate)

=====================================  ============  ============
Check, same DEF and power              VDD           VSS
=====================================  ============  ============
Own check, array centred (record 13)   1.536%        2.031%
Own check, rows from the south edge    1.286%        1.647%
Same, power of the whole bench run     1.073%        1.375%
Same, each partition at one terminal   4.512%        4.359%
=====================================  ============  ============

The last row loads each partition at one terminal at its centre, as the
sign-off's ir check does (``--point-load``); it is the figure that the
sign-off check is expected to come near. The drop at the top's own cells
near the north edge, now 50 um from the last row, is 0.52 to 0.56%.

``make check-ir-total IR_TOP_TERM=own``, with the partition's sign-off of
run 23 with the power window (0.381% and 0.361%, commit fbe2362):

.. code-block:: text

   rail      partition %    top %    sum %  scaled %  limit %  verdict
   VDD             0.381    1.286    1.668     2.084     3.00  pass
   VSS             0.361    1.647    2.008     2.510     3.00  pass
   IR TOTAL CHECK PASSED (estimate)

The own check meets the top's 1.8% share on both rails, with 0.15 points
to spare on VSS. The sign-off figure of the top's whole run on this bump
map is given in the runs table (``runs/README.rst``), and ``kve:ir`` in
``signoff/pending`` is now a row whose reason starts with ``tool:``.

Not covered here, as in record 13: package and bump resistance, current
density and dynamic drop.
