=====================================
Top IR drop with the partitions' load
=====================================

The top's second whole sign-off on run 20, started at commit 315a1a9, counts each kve_part with the 206.9 mW of its own
sign-off run, so the top grid now carries 909 mW, 1.44 A at 0.63 V. Earlier
top runs on the same layout counted the top's own 81.8 mW only and read
0.92% and 1.02%. The IR check now fails on both rails against the top's
1.8% share (Baitfish-KVE Specification, section 10.2):

.. code-block:: text

   fail drop/VDD: 14.478 % (at most 1.8), 91.2 mV at u_part3 (746.371, 98.637)
   fail drop/VSS: 15.095 % (at most 1.8), 95.1 mV at u_part0 (103.554, 100.953)

1. Load model of the check
==========================

The check loads each partition at one terminal at its centre, which its
voltage file lists as one row a partition, and ties that terminal to each
of the partition's 36 M6 supply straps at the centre's x. Its current file
shows where u_part1's current enters the partition pins:

===========================  =============
M7 strap (x, um)             VDD current
===========================  =============
317.504, beside the centre   244 mA
328.304                      32 mA
306.704                      18 mA
16 other straps              40 mA
===========================  =============

The partition's cells draw their current along the whole length of the M6
straps, under 19 M7 straps of each net, so this load is not the physical
case, and the check's figure overstates the drop.

2. Own check with the load spread
=================================

``scripts/check_top_ir.py`` (``make check-top-ir``) solves the top's VDD
and VSS special nets from the final DEF: M1 and M2 rails, the via stacks,
M5 to M9, and the partitions' M6 pins from their LEF, at about 470,000
nodes a net. Sheet resistances come from the kit's extraction rules
(``rcx_patterns.rules``), since the flow's layer settings give M8 and M9
none, and cut resistances from the platform's layer settings. The feed
points are those of ``signoff/kve_power.toml``. Each partition's power is
spread along its M6 straps by length, and the top's own power over its
rows by area.

Loaded at one terminal a partition, as the sign-off check does, the own
check reads VDD 14.05% and VSS 13.94%, and 231 mA through u_part1's centre
strap, close to the sign-off figures above. With the load spread:

=======  ================================  ===========  =============================
Rail     Worst at                          Drop         Point
=======  ================================  ===========  =============================
VDD      partition pins                    4.82%        u_part3, M6 at (765.9, 20.3)
VDD      top rows                          1.74%        ROW_734 at (847.8, 200.6)
VSS      partition pins                    8.08%        u_part0, M6 at (8.8, 3.8)
VSS      top rows                          1.61%        ROW_735 at (78.1, 200.9)
=======  ================================  ===========  =============================

Most of the drop is lateral, in M8 and M9 over the 25 to 50 um from a
partition's far corner to the nearest bumps of its net, at about 0.21 ohm a
micron for a 1.6 um strap. The south-west corner of u_part0 is about 50 um
from the nearest VSS bumps, and the lowest VSS straps start at 13.7 um (M9)
and 14.5 um (M8), while VDD has M8 straps at 6.5 um and 10.5 um, so VSS is
the worse rail.

3. Grid probes
==============

Grid variants were built on copies of the floorplan database of run 20,
with the grid generator alone, and solved by the own check with the load
spread (206.9 mW a partition, 81.8 mW in the top). The unchanged script
reproduced the floorplan's special wiring exactly and the figures above.
No variant lost a strap; straps 2.0 um or less apart are dropped by the
generator, 2.2 um apart are kept.

=======  ==========================================================  =========  =========
Variant  Change                                                      VDD pins   VSS pins
=======  ==========================================================  =========  =========
V0       the present grid                                            4.82%      8.08%
V1       M8 at its 2.0 um width limit over the core, 2.4 um gaps,     2.72%      3.96%
         lowest VSS strap at 3.2 um; one 10.1 um M9 strap a net
         every half bump pitch
V2       V1 and a 9.1 um VSS strap on M9 along the west core edge    2.72%      3.32%
V4       V2 and M7 at 5.4 um over the partitions                     2.41%      3.01%
V5       V4 with every M8 and M9 gap at 2.2 um                       2.33%      2.94%
=======  ==========================================================  =========  =========

The top's rows stay under 1% on every variant. The drop is lateral in M8
and M9, from a partition's south strip to bumps 35 to 85 um away: with
M9's sheet resistance cut tenfold the pins read 0.93% and 0.97%, and with
M8's cut tenfold 1.03% and 1.18%. Neither layer can grow much further, as
M8 is at its width limit with the generator's gap (45% of the layer) and
M9 of V5 covers about 82% of the core. By superposition of a full-load and
a top-only solve, V5 meets the 1.8% share on both rails up to 126.5 mW a
partition, 61% of the present power, and the present grid up to 46.1 mW.
Loaded at one point a partition, as the sign-off check does, V5 reads
8.13% and 7.79%, so that check fails on any of these grids. None of the
variants has been through DRC, routing or timing.

4. Outcome
==========

The item stays open in ``signoff/pending`` (kve:ir). The grid does not
carry the partitions' load within the top's share, and none of the probed
grids does. Each partition draws 206.9 mW at
SS, 5.2 W/mm2 over its area, where the specification's estimate (section
10.3) plans 2.5 W/mm2, and 0.55 W for the whole block against the 0.91 W
measured. The fix needs partition power at or below about 126 mW together
with the grid of variant V5, and then the top's rebuild and DRC on the new
M8 and M9 metal.

Most of the partition's power is SRAM power, and most of that is counted
twice. The partition's power check gives 181.5 mW to its 23 macros: each
macro's Liberty view gives 6.05 mW for a 128x64 register file and 3.1 mW
for the others at the workload's access rate (118.5 mW in all), and the
locked power settings add the specification's own figure of each macro
(63 mW in all) on top. At the top the 8 slot maps count 52.7 mW where the
specification gives 28 mW. The item stands in ``signoff/pending`` as
limits-macro-power. With the SRAMs at the specification's figures alone,
a partition draws 88.4 mW and the top's own cells 57.1 mW, and the own
check reads:

=================  ===============  ===============
Grid               VDD pins         VSS pins
=================  ===============  ===============
present (V0)       2.06%            3.46%
V5                 1.00%            1.26%
=================  ===============  ===============

The top's rows read under 0.9% on both grids. These runs used
``--part-power 88.4 --top-power 57.1`` on run 20's DEF and on the probe
DEF of V5, and are estimates like every other figure here.

The figures of this record:

=========================  ===============  ===============
Figure                     VDD              VSS
=========================  ===============  ===============
Sign-off, top alone        0.92%            1.02%
Sign-off, whole run        14.48%           15.10%
Own check, point load      14.05%           13.94%
Own check, spread load     4.82%            8.08%
=========================  ===============  ===============

Every figure rests on the SRAMs' power as the specification states it, so
all are estimates. Not covered by the own check: the partition's interior
drop (its own sign-off gives 0.49% and 0.50%), package and bump
resistance, current density and dynamic drop. The top's own load is spread
by area, so single hot cells such as clock buffers are not seen.
