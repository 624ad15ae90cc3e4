==========================
SRAM power counted once
==========================

Record 08 found each SRAM counted twice by the sign-off power check. The
locked power settings give each SRAM the specification's power for IR
(``[power] macro_mw``, Baitfish-KVE Specification, section 10.3), and the
check adds it to the power of the macro's Liberty view. The kit's SRAM
views carry generator placeholder internal power, not a characterization:
6.05 mW a 128x64 register file and about 3.1 mW for the other macros at the
workload's access rate. A partition's 23 macros then counted 181.5 mW of its
206.9 mW, against the specification's 63 mW.

Fix. ``scripts/macro_liberty.py`` writes, at build time, a copy of each SRAM
view without its ``internal_power`` groups into ``build/macro_libs/``
(``make macro-libs``). Timing arcs, constraints, capacitances and leakage
stay as in the kit's file, which is left where it is. Both sign-off
configurations name the copy as the macro's ``lib``, so the power check
counts each SRAM once, at the figure of ``macro_mw``. The script fails on a
group that does not close or on braces that do not balance after the cut
(``tests/cases/macro_liberty``, run by ``make check-bad-inputs``), and on a
view with no power group to remove. The copies were read back by the
static timer without a message.

The partition's power and IR checks on the layout of run 21:

.. code-block:: text

   signoff run signoff/kve_part.toml --only power,ir --out build/lead/part-power -j 3
   PASS  power        3 of 3 items passed, 1154 s
   PASS  ir           2 of 2 items passed, 1468 s
   figures: power_mw=91.306

The macros now count 65.98 mW: the specification's 63 mW and 0.129 mW of
leakage a macro, which the views give as cell leakage (23 x 0.129 mW).

The power by class, before and after:

=================================  ==============  ==============
Figure (kve_part, SS)              Before          After
=================================  ==============  ==============
Total power                        206.86 mW       91.31 mW
SRAM macros                        181.53 mW       65.98 mW
Registers                          15.00 mW        15.00 mW
Clock tree                         7.05 mW         7.05 mW
Combinational logic                3.27 mW         3.27 mW
IR drop, VDD                       0.49%           0.37%
IR drop, VSS                       0.50%           0.35%
=================================  ==============  ==============

The "before" column is the partition's whole run on run 21 (record 08).
Every figure rests on the SRAMs' power as the specification states it, so
all are estimates.
