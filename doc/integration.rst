==============================
Baitfish-KVE Integration Notes
==============================

1 Design
========

Baitfish-KVE is delivered as one hard block, ``kve``, for each attention cluster.
It is built in ASAP7 for 1.1 GHz and contains four copies of the hardened
partition ``kve_part`` in a row along its south edge, with a band of top-level
logic and slot-map macros above them. Probabilities enter on the north edge,
commands enter and victim records leave on the east edge, and the register port,
test pins, clocks and resets are on the west edge. Power is fed from the
cluster's bump array alone.

The port behaviour is defined in the Baitfish-KVE Interface Specification and the
design in the Baitfish-KVE Specification. The outline and the die below are
planned and will be fixed at RTL freeze.

2 Hand-off views
================

The views handed to chip integration are listed below. None of them has been
built from a routed design yet.

=====================  ==================================================================
View                   Content
=====================  ==================================================================
GDS                    ``kve`` with the four partitions merged in
LEF                    Abstract of ``kve`` with outline, pins, keep-out and M8/M9 supply straps
Liberty                Timing model of ``kve`` at SS and FF, in ``func`` mode
Netlist                Routed gate-level netlist of ``kve`` and ``kve_part``
SPEF                   Parasitics of both levels, for flat timing across the hierarchy
SDC                    One constraint set a mode (``func``, ``shift``, ``capture``)
Bump map               Net and position of every VDD and VSS bump
IR report              Static drop of both levels, and their sum scaled to 1.25 times
=====================  ==================================================================

The constraint sets are in ``constraints/``, one file for each level and mode,
plus one for the layout flow of each level.

3 Outline, pins and edges
=========================

3.1 Outline
-----------

The outline is fixed at RTL freeze, as the Baitfish-KVE Specification, section
9.1, derives, and is given below.

=============================  ====================================================
Item                           Value
=============================  ====================================================
Die                            850 x 425 um (361,250 um2), a 2:1 rectangle, with a
                               core of 355,726.9 um2
Partitions                     Four of 202.5 x 197.1 um (3,750 sites by 730 rows),
                               ``u_part0`` to ``u_part3`` from west to east, pins
                               north, channels of 11.77 um
Top band                       About 220 um above the partitions
Keep-out                       40 x 40 um in the top band above ``u_part2``, east of
                               its slot-map pair. No cell, no M1 to M7 shape, no bump
Signal layers                  M1 to M7 in the top level, M1 to M6 in a partition
Supply layers                  M8 and M9, power only
=============================  ====================================================

3.2 Pins
--------

The pins are grouped by edge as below. The pitch is the length of edge that the
pins use divided by their count. The victim port's pins use the 70 um of the
east edge above the foot of the top band, and the command port's the 70 um
above those, each beside its own logic.

=====  ==========================================================  =====  ==========
Edge   Ports                                                       Pins   Pitch (um)
=====  ==========================================================  =====  ==========
North  ``prob_valid``, ``prob_first``, ``prob_data[4095:0]``,      4,099  0.19
       ``prob_ready``
East   ``cmd_valid``, ``cmd_data[47:0]``, ``cmd_ready``,           116    1.2
       ``vic_valid``, ``vic_data[63:0]``, ``vic_ready``
West   ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``,   195    2.0
       ``reg_*`` (75), ``scan_en``, ``scan_mode``,
       ``scan_in[56:0]``, ``scan_out[56:0]``
=====  ==========================================================  =====  ==========

A pitch of 0.19 um on the north edge is about four tracks of M5 (48 nm pitch),
so the north pins can be spread over M5 and M7. Inside ``kve``, each partition
has 1,148 pins on its 202.5 um north edge (0.18 um a pin), placed on M3 and M5.

Every input is modeled with a ``BUFx4_ASAP7_75t_R`` driver and every output
with a 10 fF load.

4 Clocks
========

The clocks enter on the west edge and are listed below.

============  ==============  ======  ===============  =================================
Clock         Port            Period  Uncertainty      Relation
============  ==============  ======  ===============  =================================
clk_core      ``clk_core``    0.909   25 ps setup      Core and memory BIST
clk_reg       ``clk_reg``     5.0     150 ps setup     Asynchronous to ``clk_core``
clk_test      both ports      10.0    300 ps setup     Scan shift and capture
============  ==============  ======  ===============  =================================

Periods are in ns, and the hold uncertainty is 8 ps for every clock. The
``prob_``, ``cmd_`` and ``vic_`` ports are on ``clk_core``, so the attention
engine, the sequencer and the KV-cache manager must run on the same clock at the
block's edge. A core-side register access needs both clocks running. In scan
modes the tester drives ``clk_test`` into both clock ports.

5 Resets
========

Both resets are active low and assert asynchronously. Each enters a synchronizer
in its own domain, and the block releases it synchronously. The requirements on
the reset sources are listed below.

============================  ===============================================
Item                          Requirement or behaviour
============================  ===============================================
``rst_core_n`` low            At least 4 cycles of a running ``clk_core``
``rst_reg_n`` low             At least 4 cycles of a running ``clk_reg``
Ports during a core reset     ``prob_ready``, ``cmd_ready`` and ``vic_valid``
                              clear at the third ``clk_core`` edge after the
                              assertion (fourth when it falls within the
                              setup window of the first edge)
Release of a core reset       ``prob_ready`` and ``cmd_ready`` rise within 32
                              cycles
Order                         Either reset may be applied alone, and each
                              leaves the other domain running
============================  ===============================================

After a core reset or a memory BIST the stream must mark beat 0 with
``prob_first``, because earlier beats are discarded.

6 Power and bumps
=================

Power comes only from a 50 um checkerboard of VDD and VSS bumps on M9, with no
bump over the keep-out. A rail's nearest bumps are 71 um apart on the diagonal.
Under every bump column two 1.6 um M9 straps of each net run beneath the pad,
VDD in its west half and VSS in its east half, and under every bump row two M8
straps of each net, VDD below the centre and VSS above; a second group of each
stands half a bump pitch on, between the bumps. M7 straps carry the supply down
to the partitions' M6 pins.

The bump grid has 17 x 8 sites centred on the die. The top level's floorplan step
writes the bump map (``build/kve/bumps.txt``), with one line a bump giving its
name, net, position and pad size. In the current floorplan two sites, B_11_06
(VSS) and B_12_06 (VDD), fall on the keep-out and are left out, which leaves
67 VDD and 67 VSS bumps.

The supply figures are listed below. The power and current rest on the SRAM
power figures and the plan's cell count, and are estimates.

==============================================  ===========================
Item                                            Value
==============================================  ===========================
Supply at the sign-off corner                   0.63 V (SS, 100 C)
Power at full-rate steps, every key stale       0.55 W (estimate)
Of which SRAMs                                  0.28 W (estimate)
Supply current                                  0.87 A (estimate)
Current a VDD bump, 53 bumps                    16 mA (estimate)
Static drop, top level, at 1x power             1.8% (11.3 mV)
Static drop, partition, at 1x power             0.6% (3.8 mV)
Sum at 1.25 times power                         3.0%
==============================================  ===========================

The drop budget starts at the bumps. Any drop in the package or the cluster's
bump feed is outside it.

7 Timing budgets
================

7.1 Top-level ports
-------------------

The port budgets are external delays, measured from the mean arrival of the clock
at the block's port registers. They are listed below.

============  ==============  ===========  ============  =====
Ports         Clock           Input delay  Output delay  Mode
============  ==============  ===========  ============  =====
``prob_*``    ``clk_core``    360 ps       450 ps        func
``cmd_*``     ``clk_core``    410 ps       450 ps        func
``vic_*``     ``clk_core``    410 ps       450 ps        func
``reg_*``     ``clk_reg``     2.5 ns       2.5 ns        func
``scan_in``   ``clk_test``    4.0 ns                     shift
``scan_out``  ``clk_test``                 4.0 ns        shift
============  ==============  ===========  ============  =====

Every port is registered inside the block, so the input budget leaves
909 - 360 - 25 = 524 ps for a ``prob_`` input wire and its register's setup, and
the neighbours keep the rest. The crossings between ``clk_reg`` and ``clk_core``
are bounded at 0.9 ns with hold not checked. The asynchronous reset inputs are
bounded in the same way from the port to their synchronizers.

7.2 Partition ports
-------------------

Every partition port is registered on both sides. The top level takes 40% of the
period (364 ps) for its register's clock-to-output and the wire to the partition
pin, and the partition keeps 909 - 364 - 25 = 520 ps from the pin to its own
register. Outputs are budgeted in the same way. Flat timing across the hierarchy,
with the partition's parasitics read in place, checks both shares together.

8 Test
======

Scan uses 57 chains of at most 2,000 flip-flops, 12 for each partition and nine
for the top level's own logic. ``scan_in[12p+11:12p]`` and ``scan_out[12p+11:12p]``
belong to partition *p*, and bits 56 to 48 to the top level, of which one chain
holds the register side's ``clk_reg`` flip-flops. The modes are set
by ``scan_en`` and ``scan_mode`` as listed below.

=======  ===========  =============
Mode     ``scan_en``  ``scan_mode``
=======  ===========  =============
func     0            0
shift    1            1
capture  0            1
=======  ===========  =============

Memory BIST needs no test pin. It is started through the register port and
reports a fail bit for each of the 100 macros, as the Baitfish-KVE Interface
Specification, section 6, describes.

9 Rebuilding
============

The flow is driven by make from the project's root. It reads the ASAP7 platform
of the open flow scripts (``$FLOW_HOME/platforms/asap7``) in place. The tools
that run each step, and their versions, are described in the ``tools/`` folder.
Every output goes under ``build/``, one folder a level. The make targets are
listed below.

==================================  ==============================================
Target                              Result
==================================  ==============================================
``make synth``                      Netlist of each level,
                                    ``build/LEVEL/1_synth.v``
``make place``                      Floorplan, grid, scan cells and placement of
                                    each level, ``build/LEVEL/3_place.odb`` and
                                    ``.def``
``make cts``                        Clock tree of each level,
                                    ``build/LEVEL/4_cts.odb``
``make pictures``                   Picture of each placed level, in
                                    ``build/LEVEL/reports/``
``make check-floorplan``            Check of each placed level against the
                                    floorplan and scan targets
``make place-kve_part``             One level alone (also ``synth-``,
                                    ``floorplan-``, ``cts-``, ``picture-`` and
                                    ``check-`` with a level name)
==================================  ==============================================

The project's own checks are run as ``make -f checks.mk TARGET``, with the
targets listed below.

=======================  =========================================================
Target                   Result
=======================  =========================================================
``check-scan``           Scan shift through every chain of each level
``check-four-state``     Four-state reset simulation of the RTL
``check-flat-timing``    Flat timing of the top level with the four partitions read
                         in place
``check-top-ir``         Static drop of the top grid with each partition's power
                         spread along its M6 pins, against the top's 1.8%
``check-ir-total``       Sum of both levels' static drop at 1.25 times power,
                         against 3%
=======================  =========================================================

The partition is built first. Until it is routed, the top level is placed against
an abstract and timing models (SS, TT and FF) written from the placed partition
(``make views-kve_part``). ``THREADS``
sets the thread count of the layout steps. ``make handoff`` collects the hand-off
views of both levels once they are routed.
