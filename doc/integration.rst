==============================
Baitfish-KVE Integration Notes
==============================

1 Design
========

Baitfish-KVE is delivered as one hard block, ``kve``, for each attention
cluster. It is built in ASAP7 for 1.1 GHz and contains four copies of the
hardened partition ``kve_part`` in a row along its south edge, with a band of
top-level logic and slot-map macros above them. Probabilities enter on the north
edge, commands enter and victim records leave on the east edge, and the register
port, test pins, clocks and resets are on the west edge. Power is fed from the
cluster's bump array alone, through a checkerboard of VDD and VSS bumps on M9.

The port behaviour is defined in the Baitfish-KVE Interface Specification and
the design in the Baitfish-KVE Specification. The outline below was fixed at RTL
freeze (Baitfish-KVE Specification, section 9). The layout described here is
run 23, whose top grid is that of commit e6f00c0 (section 8). Figures of the
top's sign-off on run 23 are not yet available and appear as placeholders in
square brackets.

The outline is given below, as the floorplan scripts set it and the routed top's
DEF holds it.

=============================  ====================================================
Item                           Value
=============================  ====================================================
Die                            850 x 425 um (361,250 um2), core from (2.16, 2.16)
                               to (847.80, 422.82) um
Partitions                     Four of 202.5 x 197.1 um, ``u_part0`` to ``u_part3``
                               from west to east at x = 2.304, 216.576, 430.848
                               and 645.120 um, y = 2.16 um, orientation N, with
                               channels of 11.77 um
Top band                       From y = 211.26 um, 12 um above the partitions, to
                               the top of the core
Keep-out                       40 x 40 um at (582.888, 297.04) to
                               (622.888, 337.04) um (section 9)
Signal layers                  M1 to M7 at the top level, M1 to M6 in a partition
Supply layers                  M8 and M9, power only
=============================  ====================================================

2 Hand-off views
================

``make handoff`` writes the views of each level into ``build/handoff/LEVEL/``
and a manifest that gives the size, SHA-256 checksum and origin of every file
and the commit of the tree. It reads the routed layouts as they stand and
reruns a flow stage only for a file that is missing. The views of ``kve`` are
listed below. Each Liberty model is written in a session that reads one
corner's libraries, from constraints that set no driving cell on the ports, so
that the port driver is not counted into the clock arcs. The kit's extraction
rules hold one model, so the three SPEF files are copies of one extraction of
the level.

====================  ==================================  ==============================  ========================================
View                  File under ``build/handoff/kve/``   Generator                       Checked by
====================  ==================================  ==============================  ========================================
Merged GDS            ``6_final.gds``                     ``make handoff``, from the      Sign-off drc and lvs of run 23 (DRC
                                                          flow's merge of both levels     finds no marker, LVS passes)
LEF abstract          ``kve.lef``                         ``make handoff``                Read back: outline 850 x 425 um and
                                                                                          4,412 pins; no sign-off check
Liberty, SS, TT, FF   ``kve_SS.lib``, ``kve_TT.lib``,     ``make handoff``                Read back, one cell of 4,410 pins; not
                      ``kve_FF.lib``                                                      compared with flat timing
Final netlist         ``6_final.v``                       ``make handoff``, from the      Sign-off equiv and gatesim of run 23
                                                          flow's final stage              (24 of 24), ``make bist-gate``
SPEF, each corner     ``6_final_SS.spef``,                ``make handoff``                Read by ``make check-flat-timing``;
                      ``6_final_TT.spef``,                                                not compared with the sign-off's own
                      ``6_final_FF.spef``                                                 extraction
SDC, each mode        ``kve_func.sdc``,                   ``make handoff``, copied from   Sign-off sdc, constrained and exceptions
                      ``kve_shift.sdc``,                  ``constraints/``                of run 23
                      ``kve_capture.sdc``
Bump map              ``bumps.txt``                       ``make handoff``, from          ``make check-bump-map`` against
                                                          ``flow/kve/bumps.tcl`` in the   ``doc/kve_bumps.txt``
                                                          floorplan stage
Manifest              ``manifest.json``                   ``make handoff``                ``scripts/handoff_manifest.py`` checks
                                                                                          each file's size and checksum
====================  ==================================  ==============================  ========================================

The top's timing models are written from constraints whose path exceptions
with ``-to`` are left out of the model by the layout tool, so a port arc that
one of them covers may read tighter in the model than at sign-off. The SPEF
comes from the layout tool's extraction, which totals 9.5% more wire
capacitance on the partition than the sign-off's.

``build/handoff/kve_part/`` holds the same views of the partition, less the bump
map. Its abstract and Liberty models are the views that the top was built
against (``make views-kve_part``). The top's GDS contains the four partitions,
but the top's netlist and SPEF stop at the ``kve_part`` instances, so a flat
netlist or flat timing of the block needs the partition's netlist and SPEF as
well.

3 Pins
======

3.1 Pins by edge
----------------

The pins of ``kve`` are placed as below, as read from the routed top's DEF. No
pin lies on the south edge, and the supplies have no pins, because they enter
at the bumps.

=====  ==========================================================  =====  ===================  ========================
Edge   Ports                                                       Pins   Layers               Span along edge (um)
=====  ==========================================================  =====  ===================  ========================
North  ``prob_valid``, ``prob_first``, ``prob_data[4095:0]``,      4,099  M5 (2,452),          x = 2.3 to 843.6
       ``prob_ready``                                                     M7 (1,647)
East   ``vic_valid``, ``vic_data[63:0]``, ``vic_ready``            66     M4, M6               y = 215.2 to 276.5
East   ``cmd_valid``, ``cmd_data[47:0]``, ``cmd_ready``            50     M4, M6               y = 281.3 to 351.2
West   ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``,   195    M4 (110), M6 (85)    y = 0.8 to 424.1
       ``reg_*`` (75), ``scan_en``, ``scan_mode``,
       ``scan_in[56:0]``, ``scan_out[56:0]``
=====  ==========================================================  =====  ===================  ========================

Each partition's 1,024 probability bits lie above its own slot, and the three
stream control pins at x = 430.7 um, between ``u_part1`` and ``u_part2``. The
victim and command pins face their port logic at the east end of the band.
Inside ``kve`` each partition has its 1,147 signal pins on its north edge, 676
on M3 and 471 on M5, as its abstract gives.

3.2 Port budgets
----------------

Every port is registered inside the block, and every input is modeled with a
``BUFx4_ASAP7_75t_R`` driver and every output with a 10 fF load. The budgets are
external delays, measured from the mean arrival of the clock at the block's port
registers, with a minimum of 0 throughout. They are listed below by mode, from
``constraints/kve_*.sdc`` and the sign-off's port items (``signoff/kve.toml``
and ``signoff/kve.limits.toml``).

=================================================  =========  ===========  ============  ==================
Ports                                              Clock      func input   func output   shift and capture
=================================================  =========  ===========  ============  ==================
``prob_valid``, ``prob_first``, ``prob_data``      clk_core   360 ps                     4.0 ns
``prob_ready``                                     clk_core                450 ps        4.0 ns
``cmd_valid``, ``cmd_data``, ``vic_ready``         clk_core   410 ps                     4.0 ns
``cmd_ready``, ``vic_valid``, ``vic_data``         clk_core                450 ps        4.0 ns
``reg_req``, ``reg_we``, ``reg_addr``,             clk_reg    2.5 ns                     4.0 ns
``reg_wdata``
``reg_ack``, ``reg_rdata``                         clk_reg                 2.5 ns        4.0 ns
``scan_in[55:0]``, ``scan_out[55:0]``              clk_core   360 ps       450 ps        4.0 ns
``scan_in[56]``, ``scan_out[56]``                  clk_reg    360 ps       450 ps        4.0 ns
=================================================  =========  ===========  ============  ==================

In shift and capture every data port is timed on ``clk_test``. In ``func`` the
paths from ``scan_in`` and to ``scan_out`` are false paths, because the scan
multiplexers are off, so their budgets there only set the port environment.
``scan_en`` and ``scan_mode`` are constants in every mode (section 6). Each
reset input is bounded at 900 ps from the port to its synchronizer, with the
clock latency ignored and hold not checked, in every mode.

The input budget leaves 909 - 360 - 25 = 524 ps for a ``prob_`` input wire and
its register's setup inside the block. The crossings between ``clk_reg`` and
``clk_core`` are bounded at 900 ps with hold not checked.

Every partition port is registered on both sides. The top takes 40% of the
period (364 ps) for its register's clock-to-output and the wire to the
partition pin, and the partition keeps 909 - 364 - 25 = 520 ps from the pin to
its own register. The partition's budgets are 364 ps for inputs and outputs in
``func`` and 4.0 ns in shift and capture. Flat timing across the hierarchy
checks both shares together.

4 Clocks
========

4.1 Clock definitions
---------------------

The clocks enter on the west edge and are listed below. Periods are in ns, and
the hold uncertainty is 8 ps for every clock.

============  ==============  ======  ================  ======================================
Clock         Port            Period  Setup             Relation
                                      uncertainty
============  ==============  ======  ================  ======================================
clk_core      ``clk_core``    0.909   25 ps             Core and memory BIST
clk_reg       ``clk_reg``     5.0     150 ps            Asynchronous to ``clk_core``
clk_test      both ports      10.0    300 ps            Scan shift and capture
============  ==============  ======  ================  ======================================

The ``prob_``, ``cmd_`` and ``vic_`` ports are on ``clk_core``, so the attention
engine, the sequencer and the KV-cache manager must run on the same clock at the
block's edge. A core-side register access needs both clocks running. In scan
modes the tester drives ``clk_test`` into both clock ports. Timing is signed off
at SS (0.63 V, 100 C) with 5% on-chip variation, and hold also at FF.

4.2 Insertion delay and skew
----------------------------

The insertion delay is the late arrival of the rising edge at each group of
sinks, counted from the clock's port with the derates taken off, from
``make clock-report`` on the sign-off's exports of both levels of run 23 with
the four partitions read in place (record 09, section 9,
``runs/09_clock_insertion.rst``). Skew is the spread within a group. The
partition rows give the lowest minimum and highest maximum of the four
copies, with the skew of each copy. The SS figures are listed below, in ps.

==========  ====================  ============  ======  ======  ======
Clock       Sinks                 Count         Min     Max     Skew
==========  ====================  ============  ======  ======  ======
clk_core    Top registers         12,752        897.3   971.3   74.0
clk_core    Partition registers   4 x 19,550    942.8   985.2   28.0
clk_core    Top slot maps         8             859.7   889.6   29.9
clk_core    Partition SRAMs       4 x 39        908.7   940.9   17.8
clk_core    Partition clock pins  4             596.8   611.5   14.7
clk_reg     Top registers         73            935.3   945.0   9.7
clk_test    Top registers         12,825        897.3   971.3   74.0
==========  ====================  ============  ======  ======  ======

The FF figures are listed below, in ps.

==========  ====================  ============  ======  ======  ======
Clock       Sinks                 Count         Min     Max     Skew
==========  ====================  ============  ======  ======  ======
clk_core    Top registers         12,752        519.3   549.3   29.9
clk_core    Partition registers   4 x 19,550    542.9   564.5   15.5
clk_core    Top slot maps         8             494.4   510.3   15.9
clk_core    Partition SRAMs       4 x 39        519.3   536.8   11.5
clk_core    Partition clock pins  4             347.1   353.0   6.0
clk_reg     Top registers         73            503.9   510.2   6.3
clk_test    Top registers         12,825        503.9   549.3   45.4
==========  ====================  ============  ======  ======  ======

The partition clock pins are read at the input of each partition's root buffer.
The top's registers are held back to meet the partitions' registers, which sit
behind the partitions' own trees (about 364 ps at SS), so the block's insertion
delay is about 1 ns at SS. The chip's clock tree must deliver ``clk_core``
and ``clk_reg`` to the west pins with this latency taken into account.

5 Resets
========

Both resets are active low and assert asynchronously. Each enters a synchronizer
in its own domain, of two flip-flops cleared by the input followed by two plain
flip-flops, and the block releases it synchronously. The sequence of a core
reset and the requirements on the reset sources are listed below, from the
Baitfish-KVE Interface Specification, section 7.

============================  ===============================================
Item                          Requirement or behaviour
============================  ===============================================
``rst_core_n`` low            At least 4 cycles of a running ``clk_core``
``rst_reg_n`` low             At least 4 cycles of a running ``clk_reg``,
                              and ``clk_core`` as the Baitfish-KVE Interface
                              Specification, section 7.2, requires
Ports during a core reset     ``prob_ready``, ``cmd_ready`` and ``vic_valid``
                              clear at the third ``clk_core`` edge after the
                              assertion (fourth when it falls within the
                              setup window of the first edge)
Core logic                    Cleared from the fourth edge on. The reset
                              reaches each partition through two registered
                              stages at the top and two more inside it
Release of a core reset       ``prob_ready`` and ``cmd_ready`` are first 1 at
                              edge 11, edge 0 being the first edge that
                              samples ``rst_core_n`` high
Order                         Either reset may be applied alone, and each
                              leaves the other domain running
============================  ===============================================

Transfers can still complete at the first three edges after the assertion. After
a core reset or a memory BIST the stream must mark beat 0 with ``prob_first``,
because earlier beats are discarded. While the core domain is in reset a
register access completes on the register side with ``reg_rdata`` = 0, and
software should wait for ``STATUS.READY`` before using the core registers.

6 Scan
======

Scan uses 57 chains of at most 2,000 flip-flops, 12 for each partition and nine
for the top level's own logic. Every flip-flop is scanned except the eight of
the two reset synchronizers. The chains are stitched by the layout flow, and
their lengths below are those of the chain reports of the layouts handed over.

=================  ==================================  ========  ======  ===============
Logic              Ports                               Clock     Chains  Flip-flops a
                                                                         chain
=================  ==================================  ========  ======  ===============
Partition *p*      ``scan_in`` and ``scan_out`` bits   clk_core  12      1,629 or 1,630
                   12\ *p* to 12\ *p*\ +11
Top level          Bits 48 to 55                       clk_core  8       1,593 or 1,594
Register side      Bit 56                              clk_reg   1       69
=================  ==================================  ========  ======  ===============

No chain mixes the two clocks, so no lockup latch is needed. In shift and
capture the tester drives ``clk_test`` into both clock ports. The modes are set
by ``scan_en`` and ``scan_mode`` as listed below.

=======  ===========  =============
Mode     ``scan_en``  ``scan_mode``
=======  ===========  =============
func     0            0
shift    1            1
capture  0            1
=======  ===========  =============

7 Register port and BIST
========================

The register port runs on ``clk_reg`` with a 4-phase level handshake on
``reg_req`` and ``reg_ack``. The master holds ``reg_we``, ``reg_addr`` and
``reg_wdata`` from raising ``reg_req`` until ``reg_ack`` rises, and
``reg_addr[1:0]`` must be 0. The acknowledge latency is not fixed, because a
core-side register crosses into ``clk_core`` and back. The registers are listed
below. Their bits are defined in the Baitfish-KVE Interface Specification,
section 6.

=============  ==============================  ======  =============================================
Address        Name                            Access  Use
=============  ==============================  ======  =============================================
0x00           ``ID``                          RO      ``0x4B564531``, served by the register side
0x04           ``CTRL``                        WO      Bit 0 ``BIST_START`` starts the memory BIST
0x08           ``STATUS``                      RO      BIST busy, done and fail, core reset, ready
0x0C           ``REKEY_LIMIT``                 RW      Re-key budget a step a head, reset value 30
0x10 to 0x1C   ``BIST_FAIL0`` to               RO      Fail bits of macros 0 to 99, 32 a register
               ``BIST_FAIL3``
0x20           ``STEP_COUNT``                  RO      Steps ended since the last core reset or BIST
=============  ==============================  ======  =============================================

Memory BIST needs no test pin. Writing 1 to ``CTRL.BIST_START`` runs March C- on
all 100 macros at ``clk_core`` speed in ``func`` mode. A run takes 20,496
``clk_core`` cycles, set by the top level's slot maps, and acts on the function
like a core reset. ``prob_ready``, ``cmd_ready`` and ``vic_valid`` stay 0 while
it runs, and the queues are dropped. ``STATUS.BIST_DONE`` rises when all five
controllers have finished, and each macro then has a sticky fail bit, numbered
as the Baitfish-KVE Interface Specification, section 6.4, gives.

8 Bumps and power grid
======================

8.1 Bumps
---------

Power comes only from a checkerboard of VDD and VSS bumps, written by
``flow/kve/bumps.tcl`` in the top's floorplan stage to ``build/kve/bumps.txt``.
The committed copy ``doc/kve_bumps.txt`` gives one line a bump with its name,
net, centre and pad size in um from the die's lower-left corner, and
``make check-bump-map`` fails when it differs from the floorplan's map. The bump
array is summarized below.

==============================  ==================================================
Item                            Value
==============================  ==================================================
Pitch                           50 um in both directions
Sites                           17 columns by 8 rows, the first column and
                                row half a pitch from the die's west and
                                south edges, 50 um free at the north edge
Origin                          ``B_00_00`` at (25.0, 25.0) um, ``B_cc_rr`` at
                                (25.0 + 50 cc, 25.0 + 50 rr) um
Pad                             16.0 um
Net                             VDD where column and row add up to an even
                                number, VSS where they add up to an odd one
Bumps                           134, 67 VDD and 67 VSS
Left out                        ``B_11_06`` (VSS) and ``B_12_06`` (VDD), whose
                                pads would touch the keep-out
==============================  ==================================================

A rail's nearest bumps are 71 um apart on the diagonal. The picture below shows
the bumps of commit c69a158 over the M8 and M9 straps of run 23's DEF, with the
whole die on the left and bump column 11, rows 4 to 7, enlarged on the right. It is drawn by
``make bump-picture`` (``scripts/bump_picture.py``).

.. image:: images/kve_bumps.png
   :alt: Bumps of commit c69a158 over the top's M8 and M9 straps of run 23, and bump column 11 enlarged beside the keep-out

8.2 Frozen grid
---------------

The grid of both levels is **frozen at commit c69a158**: the bump map
``doc/kve_bumps.txt`` (``flow/kve/bumps.tcl``), ``flow/kve/grid.tcl`` and
``flow/kve_part/grid.tcl``. A later change to any of them needs a reason from a
report. The top's straps are those of commit e6f00c0 (record 13), and commit
c69a158 moved the bump rows to start half a pitch from the south edge, which
brought the top's own drop at the workload's power within its 1.8% share on
both rails (record 14). The grid replaces that of run 22, whose 10.3 um and
9.24 um M9 straps broke the 2.0 um maximum width of M9 (record 11, section 4).
Each value below is set in ``flow/kve/grid.tcl`` and
``flow/kve_part/grid.tcl`` and was read back from the routed DEFs. Widths,
pitches and offsets are in um, and a pitch is that of one net. Offsets are
from the lower-left corner of the level's core. Where the straps of a layer
come in pairs, the VSS strap lies at the offset. The top's core grid is listed
below.

=====  =====  =======  =======  ==============================  ===================================
Layer  Runs   Width    Pitch    Offset                          Carries
=====  =====  =======  =======  ==============================  ===================================
M1     x      0.018    0.54     0, on the cell rows             Rails of the top's cells
M2     x      0.018    0.54     0, on the cell rows             Rails of the top's cells
M5     y      0.12     5.4      VSS 0.30, VDD 0.192 on          Rails to M7 in the band
M6     x      0.288    5.4      VSS 0.513, VDD 0.384 on         Rails to M7 in the band
M7     y      0.544    10.8     VSS 1.0, VDD 1.144 on           Supply from M8 down to the band,
                                                                stopped at the keep-out
M8     x      2.0      8.4      VSS 1.0, VDD 5.2                Current across the die between
                                                                the bump columns
M9     y      2.0      25.0     VDD 12.425, 16.591, 20.757,     Current from the bumps to M8
                                VSS 24.923, 29.089, 33.255
=====  =====  =======  =======  ==============================  ===================================

The M9 straps stand in groups of six, three of VDD west of the group's centre
and three of VSS east of it, at a pitch of 4.166 um. A group is centred on every
bump column (x = 25 + 50 cc um) and another halfway between the columns, so the
groups repeat every 25 um and every gap between M9 straps is 2.166 or 2.168 um.
Each pad lands on two straps of its own net, VDD under its west half and VSS
under its east half. Two more VSS straps, at x = 6.249 and 10.415 um, fill the
west edge strip. The DEF holds 101 M9 straps and 50 M8 straps of each net, and
``make check-grid GRID_DEF=build/kve/6_final.def`` finds every strap of the
plan and no other.

Over each partition a grid of its own replaces the core's M7. It carries 0.544
um M7 straps at 5.4 um a net, VDD 1.144 um east of VSS, in line with the core's
M7 and at twice its density. The offsets from each partition's outline are
0.856, 2.584, 4.312 and 0.640 um for ``u_part0`` to ``u_part3``, which puts
every VSS strap at x = 3.16 + 5.4 k um on the die. The slot maps have a grid
that ties their M4 supply bars to the core's M5 (halo 1.08 um). The partition's
grid is listed below.

=====  =====  =======  =======  ==============================  ===================================
Layer  Runs   Width    Pitch    Offset                          Carries
=====  =====  =======  =======  ==============================  ===================================
M1     x      0.018    0.54     0, on the cell rows             Rails of the cells
M2     x      0.018    0.54     0, on the cell rows             Rails of the cells
M5     y      0.12     2.7      VSS 0.30, VDD 0.192 on          Rails to M6
M5     y      0.12     2.16     1.08 from the halo's edge,      The memories' M4 supply bars
                                0.54 inside the memory
M6     x      0.288    5.4      VSS 0.513, VDD 0.384 on         Supply pins of the partition
=====  =====  =======  =======  ==============================  ===================================

The partition's supply pins are its M6 straps, which cross it from x = 1.08 to
201.4 um in its abstract, 37 of VDD and 38 of VSS. The top's M7 straps cross
them at right angles, and the grid check finds a via at every crossing (1,332
to 1,406 a net and partition on run 23's DEF).

The cut arrays of the grid's connections are listed below. The pitches given in
the grid scripts are marked, and the others are the grid generator's defaults as
read from the DEF's via definitions.

===============  ============  ===========  ==================================
Connection       Cut (um)      Cut pitch    Source
                               (um)
===============  ============  ===========  ==================================
M1 to M2         0.018         0.036        Default
M2 to M5         Stacked vias  n/a          Default
M5 to M6         0.024 x       0.058        Default
                 0.288
M6 to M7         0.032         0.078        ``-cut_pitch`` in the top's grid
M7 to M8         0.032         0.078        Default
M8 to M9         0.040         0.114        ``-cut_pitch`` in the top's grid
===============  ============  ===========  ==================================

9 Keep-out
==========

A 40 x 40 um keep-out for the cluster's thermal sensor and process monitor lies
at (582.888, 297.04) to (622.888, 337.04) um, in the top band above ``u_part2``
and east of its slot-map pair. It holds no cell, no M1 to M7 shape and no bump.
The floorplan blocks placement and M1 to M7 over it, and the M7 straps stop at
its edges. The M8 and M9 straps pass over it, and the two bump sites whose pads
would touch it are left out.

10 Power and IR drop
====================

The block runs from one supply of 0.63 V at the sign-off corner (SS, 100 C).
The drop budget starts at the bumps, where the top's sign-off feeds its supply
at three points on each strap under a pad (``signoff/kve_power.toml``, 402 a
net). Static drop may reach 1.8% a rail at the top and 0.6% in a partition at
the workload's power, and 3% for both levels at 1.25 times that power
(Baitfish-KVE Specification, section 10.2).

The SRAMs' power is the Baitfish-KVE Specification's figure for a macro accessed
every cycle (section 7.1), 3.0 mW for a score register file, 1.5, 2.0 and 3.0 mW
for the heap memories and 3.5 mW for a slot map. The kit's SRAM views carry
only placeholder power, so every power, current and drop figure below is an
estimate. The
figures are listed below.

==============================================  ===============================
Item                                            Value (estimate)
==============================================  ===============================
SRAMs of the block, plan                        0.28 W
Block at full-rate steps, plan                  0.55 W
Supply current at 0.63 V, plan                  0.87 A, 13 mA a VDD bump
One partition, release 1.0                      109.42 mW
Block with its four partitions, release 1.0     507.7 mW
Current a VDD bump, release 1.0                 12 mA (0.806 A over 67 bumps)
Partition drop, release 1.0                     VDD 0.38%, VSS 0.36%
Top drop, own check, release 1.0                VDD 1.29%, VSS 1.65%
Top drop, sign-off, release 1.0                 VDD 4.50%, VSS 4.24% (each
                                                partition loaded at one point)
Both levels at 1.25 times, release 1.0          VDD 2.08%, VSS 2.51%
==============================================  ===============================

The release 1.0 figures come from ``make signoff`` on a clean checkout of
commit f3c2fde and are taken over the workload's full-rate steps (record 15
and the Baitfish-KVE IR Drop Report). The top's sign-off check loads each
partition at one point at its centre, and ``make check-top-ir`` spreads each
partition's load along its M6 pins; the own check stands in for the
sign-off's (``kve:ir`` in ``signoff/pending``). The plan's current a bump
divides 0.87 A among the 67 VDD bumps.

The figures do not cover the following:

* The resistance of the package and the bumps, which the chip's own analysis
  must add on top of the block's drop.
* Current density in the straps, vias and bumps, for which no check was run.
* Dynamic drop. Every drop above is static, and the power analysis takes its
  activity from a simulation without cell delays, so glitch power is left out.

11 Rebuilding
=============

The flow is driven by make from the project's root. It reads the ASAP7 platform
of the open flow scripts (``$FLOW_HOME/platforms/asap7``) in place. The tools
that run each step, and their versions, are described in the ``tools/`` folder.
Every output goes under ``build/``, one folder a level, and ``THREADS`` sets the
thread count of the layout steps. The partition is built first, and the top is
built against its abstract and timing models at SS, TT and FF
(``make views-kve_part``). The make targets are listed below.

==================================  ==============================================
Target                              Result
==================================  ==============================================
``make synth``                      Netlist of each level,
                                    ``build/LEVEL/1_synth.v``
``make place``                      Floorplan, grid, bump map, scan cells and
                                    placement of each level
``make final``                      Routed, filled level with its merged GDS,
                                    ``build/LEVEL/6_final.gds``
``make place-kve_part``             One level alone (also ``synth-``,
                                    ``floorplan-``, ``cts-``, ``route-``,
                                    ``final-``, ``picture-`` and ``check-`` with a
                                    level name)
``make handoff``                    Hand-off views and manifest (section 2)
``make bump-map``                   ``doc/kve_bumps.txt`` from the floorplan's map
``make bump-picture``               ``doc/images/kve_bumps.png`` from the routed
                                    top's DEF and the committed bump map
==================================  ==============================================

The project's own checks are listed below. Each can be run from the Makefile, or
as ``make -f checks.mk TARGET`` for those of ``checks.mk``.

=======================  =========================================================
Target                   Result
=======================  =========================================================
``check-floorplan``      Check of each placed level against the floorplan and
                         scan targets
``check-grid``           Straps and partition vias of the top's DEF against the
                         grid's plan
``check-bump-map``       ``doc/kve_bumps.txt`` against the floorplan's bump map
``check-power-sources``  ``signoff/kve_power.toml`` against the bumps and grid
``check-scan``           Scan shift through every chain of each level
``check-four-state``     Four-state reset simulation of the RTL
``check-flat-timing``    Flat timing of the top level with the four partitions read
                         in place
``check-top-ir``         Static drop of the top grid with each partition's power
                         spread along its M6 pins, against the top's 1.8%
``check-ir-total``       Sum of both levels' static drop at 1.25 times power,
                         against 3%
``check-bad-inputs``     Each own check on a planted fault, which must fail
=======================  =========================================================

The bump map and picture targets read the routed top as it stands and run no
flow stage. After a change of the bump array, ``make floorplan-kve`` and then
``make bump-map`` and ``make bump-picture`` bring the committed files up to date.
