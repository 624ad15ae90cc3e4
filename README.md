# Baitfish-KVE

Baitfish-KVE is the heavy-hitter KV-cache eviction engine of one attention
cluster of a long-context LLM decode accelerator. It tracks the 16 KV heads
of one layer at 1,024 cache slots a head, accumulates each slot's attention
probabilities into a 26-bit score, protects each head's newest 32 tokens,
and names one victim slot a head a step from a pipelined min-heap. It is
built in ASAP7 at 1.1 GHz as a top level `kve` and four copies of one
hardened partition `kve_part`, with 100 SRAM macros.

![Routed top level: four partitions along the south edge, slot-map pairs in the top band, the command intake and victim queue at the east end](doc/images/kve_layout.png)

The picture is the routed top level of release 1.1, with the designed clock
trunk, drawn by `make final-kve` and scaled down by `make readme-picture`.
The routed partition is in `doc/images/kve_part_layout.png`, and the bumps
over the top's M8 and M9 straps in `doc/images/kve_bumps.png`.

## Release 1.1

Release 1.1 is commit ad980cf. From a clean checkout of commit ec50e33,
which differs from it only in the top's rows of `runs/signoff.csv`,
`make signoff` ran once: it rebuilt both levels to GDS and the hand-off
views, byte for byte the layouts of commit 335f4ed (DEF sha256 77d307ff
and 5277d275), ran the whole sign-off of each level with `--record`, and
then the own checks. The two runs of `make release` then ran with the
release bars, from a clean checkout that lies beside the specification's
locked limits (`runs/18_release_1_1.rst`).

| Run | kve_part | kve |
|---|---|---|
| `signoff run` (whole, `--record`) | **SIGNOFF PASS**, 27 checks (lock N/A, see below) | **SIGNOFF OPEN**: 27 checks pass, levels among them; ir open on its `tool:` row only |
| `signoff run --release` | **SIGNOFF PASS**, 29 checks | **SIGNOFF FAIL**: 29 checks pass, lock, record and levels among them; ir fails on its `tool:` row, since the release bars allow no open item |
| Own checks of `make signoff` (both levels) | 8 of 9 steps pass; flat timing of the top with its partitions fails hold at FF (below) | |

The clone of `make signoff` did not lie beside the locked limits, so lock
reads N/A in both whole runs; both release runs compared them and passed.

Release 1.0 (commit f3c2fde, `runs/15_release.rst`) had run 23's top, whose
clock tree the tree builder made alone. A second `make signoff` from a
clean checkout of commit df2b175 then read SIGNOFF FAIL on the partition's
mutants (25 of 30), because the proof that mutant 16 (`rtl/kve_lane.sv:507`,
a lost reset of `u_head0.u_lane2.held_valid`) is equivalent did not finish
within the check's time, and no run asserts the core reset while the lanes
hold state. In the whole run and the release run of release 1.1, as in the
two whole runs before them, the proof finished and the partition read 26 of
30. The check stays at its bar, so a
run in which that proof does not finish still reads 25 of 30.

The grid of both levels is frozen at commit c69a158: the bump map
(`flow/kve/bumps.tcl`, `doc/kve_bumps.txt`) and the grid scripts
`flow/kve/grid.tcl` and `flow/kve_part/grid.tcl` (Baitfish-KVE
Specification, section 10.1). A later change to any of them needs a reason
from a report.

### Changes since release 1.0

* The top's `clk_core` is distributed by a designed trunk from the west pin
  to the four partition pins, with taps for the top registers of each
  partition's column, and the tree builder builds only below the taps
  (Baitfish-KVE Specification, section 8.4; `flow/lib/trunk.tcl`; record
  16). The clock report on the top's parasitics gives partition pins at
  385.2 to 390.3 ps at SS (5.1 ps apart, 596.8 to 611.5 in release 1.0),
  the top's register mean at 748.0 ps against the partitions' 748.0 to
  753.2 ps, and every register of the hierarchy within 33.4 ps (88.5 ps).
  Sign-off setup rose from +8.5 to +19.3 ps, and hold fell from +5.6 to
  +0.1 ps, on the probability inputs at FF in shift and capture.
* `flow/lib/spef.tcl` extracts each level's final DEF in OpenROAD with the
  sign-off's settings, and its SPEF equals the sign-off's (`make
  check-spef`); the hand-off SPEF comes from it. The layout tool's own
  extraction reads 9.5% more capacitance and 54% less resistance on the
  partition, and the partition's timing views still use it: views written
  on the new SPEF led to a top that missed setup by 39.6 ps at sign-off on
  the `vic_ready` paths, where the flow saw no miss, and the cause is open
  (record 16, section 3).
* The flat timing check reads each level's constraints, times through the
  head clock gates in shift, fails on any untimed register or endpoint,
  runs func, shift and capture at SS and FF in OpenROAD, the sign-off's
  timer, and fails on negative slack (record 16, section 4).
* The routed check (`make check-routed`) runs in CI on each level's final
  database (record 17).
* The clock report gives every mode and corner (`make clock-report`), and
  `make layout-figures` checks the floorplan targets on the routed layouts.
* The interface specification states the clocks that a register reset
  needs (sections 6.1 and 7.2).

## Targets and results

The table gives each target of the specification against the measured
figure. Unless a row says otherwise, the figures come from release 1.1:
`make signoff` from a clean checkout of commit ec50e33, on the layouts of
commit 335f4ed (`runs/signoff/kve_part_rel11_signoff.txt`,
`runs/signoff/kve_rel11_signoff.txt`). Records are listed in
`runs/README.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, clk_core | 0.909 ns at SS, 5% OCV, 25 ps uncertainty | partition setup +18.0 ps; top setup +19.3 ps (func at SS), every mode and corner | sign-off slack check, whole runs of release 1.1 |
| Hold, SS, TT and FF | 8 ps uncertainty | partition +6.8 ps; top +0.1 ps (shift and capture at FF, `prob_data[1731]` into `u_spine.edge_data[1731]`; func +1.4 ps) | same |
| Clock trees, port skew, constraints | no miss in any mode | partition and top pass clocks, sdc, constrained and exceptions in func, shift and capture (top: 18, 33 and 26 items) | same |
| Flat timing, top with four partitions | no miss | **fail**: FF hold -9.9 ps (func) and -10.0 ps (shift, capture) on `prob_data`, SS setup +18.0 ps (func), listed as `flat-timing`; release 1.0 read SS setup -14.9 ps by the layout tool's timer, -1.2 ps by the present check | `make check-flat-timing` in `make signoff` of release 1.1 (record 18, section 2.2); release 1.0: record 15, section 4 |
| Step time | 256 cycles a step | 256 | bench `workload` run, both levels |
| Victim latency | 40 cycles | 34 | bench `latency` run, both levels |
| Partition utilization | 63% | 62.00% after routing | sign-off figure, partition's whole run |
| Die outline | 2:1, 850 x 425 um | 850.000 x 425.000 um (2.000:1) | `make layout-figures` on the final top DEF, and the sign-off die figures of the top's whole run |
| Partition outline | 202.5 x 197.1 um | 202.500 x 197.100 um (39,912.8 um2), as in the partition's abstract | `make layout-figures` on the final partition DEF, and the sign-off die figures of the partition's whole run |
| Channels between partitions | 11.77 um, at most 12 um (Baitfish-KVE Requirements, Floorplan and supply) | 11.772 um in all three, with the partitions at x = 2.304, 216.576, 430.848 and 645.120 um on y = 2.160 um | `make layout-figures` on the final top DEF |
| Keep-out | 40 x 40 um above partition 2 with no cell, no M1 to M7 shape and no bump | from (582.888, 297.040) to (622.888, 337.040) um with routing blockages on M1 to M7, and in it 0 instances (fill and taps included), 0 of 4,626,213 wire and via shapes on M1 to M7 and 0 of 134 bumps | `make layout-figures` on the final top DEF and the bump map |
| SLVT share | at most 32% of cells (Baitfish-KVE Requirements, Targets) | partition 3.79% (3,412 of 90,099 cells), top 4.24% (3,698 of 87,132) and both levels 3.88%, with fill, decap and taps left out | `make layout-figures` on the final DEFs (the placed DEFs read 6.15% and 3.23% in the floorplan check of `make signoff`) |
| Scan chains | at most 2,000 flops, balanced | 12 x 1,629 to 1,630 a partition, 8 x 1,593 to 1,594 and 1 x 69 at the top | chain reports of release 1.1; `make check-scan` shifts every chain on the final netlists |
| Clock gates | one `ICGx1` a head engine | one in each of u_head0 to u_head3 of the partition, 16 in all and none in the top's own logic, sized by the clock tree stage to `ICGx8DC` (u_head0 to u_head2) and `ICGx6p67DC` (u_head3), both SLVT | `make layout-figures` on the final netlists |
| Full scan | every flip-flop on a chain but those of the reset synchronizers | partition 19,550 of 19,550 flops on 12 chains, top 12,817 of 12,825 on 9 chains with the 8 others in `u_core_reset_sync` and `u_reg_reset_sync`, and 91,017 of 91,025 in all | `make layout-figures` on the final netlists and chain reports, and `make check-scan SCAN_STAGE=6_final` in `make signoff`, which shifted all 57 chains |
| Memory BIST | every macro, from the register port, on the final netlist | 12 of 12 gate-level runs pass: no fault, and each macro type faulted in turn, reported at exactly its macros | `make bist-gate` in `make signoff` of release 1.1 (record 12 gives the runs) |
| Static IR drop, partition | 0.6% a rail | VDD 0.381%, VSS 0.361% | sign-off IR check, partition's whole run |
| Static IR drop, top | 1.8% a rail, fed at the bumps | VDD 1.286%, VSS 1.647% by the own spread-load check, which stands in for the sign-off check (`kve:ir`, a `tool:` row); sign-off, loading each partition at one terminal: VDD 4.50%, VSS 4.24% | `make check-top-ir` in `make signoff`; sign-off IR check (record 14, record 18) |
| Static IR drop, both levels | 3% a rail at 1.25 x the workload's power | VDD 2.084%, VSS 2.510% | `make check-ir-total IR_TOP_TERM=own` in `make signoff` |
| Power at SS | estimate only | 109.42 mW a partition (63 mW of SRAMs at the specification's figures) and 68.80 mW of the top's own, 506.46 mW in all, over the workload's full-rate steps; estimates | sign-off power checks, whole runs of release 1.1 |
| Cells | about 290,000 (estimate) | 340,790 synthesized logic cells (4 x 76,783 + 33,658) | sign-off levels figure, top's whole run |
| Macros | 100 | 100 (4 x 23 + 8) | floorplan check |
| Mutants | 85% of all, 70% of control | partition 26 of 30 (87%) and 17 of 20 (85%); top 26 of 30 (87%) and 17 of 20 (85%) | sign-off mutants check, whole runs of release 1.1 |
| Coverage | 90% of lines and branches | partition 99.1% of lines and 97.5% of branches; top 99.3% and 98.0% | sign-off coverage check, whole runs of release 1.1 |

The rows measured by `make layout-figures` read the final DEFs and
netlists that `make signoff` of release 1.1 built, with its chain reports
and the bump map. The command (`scripts/layout_figures.py`) builds
nothing, takes its limits from the floorplan check and writes its figures to
`build/docs/layout_figures.txt`. Rerun after `make signoff`, it measures the
layouts that run built.

All power and IR figures rest on the SRAMs' power as the specification
states it, so all are estimates. The die is 850 x 425 um (361,250 um2)
with a core of 355,726.9 um2, and the partition 202.5 x 197.1 um
(39,912.8 um2) with a core of 39,054.3 um2.

## Status

The partition is signed off: SIGNOFF PASS in the whole run and in the
release run of release 1.1. The top is **not signed off**: its whole run
is SIGNOFF OPEN on the `tool:` row `kve:ir` alone, and its release run
fails on that row, because the release bars allow no open item

Closed:

* The partition: SIGNOFF PASS in the whole run of release 1.1 with
  `--record` (27 checks: slack, IR, DRC, LVS, equivalence, the gate-level
  check with 24 of 24, coverage and mutants among them; lock N/A) and in
  its release run (29 checks, lock and record among them).
* The top: 27 checks pass in the whole run of release 1.1, among them
  slack, clocks, sdc, constrained, exceptions, DRC, LVS, routing,
  equivalence, the gate-level check (24 of 24), mutants and levels.
* The top's own drop meets its 1.8% share on both rails at the workload's
  power (VDD 1.286%, VSS 1.647%), and the sum of both levels at 1.25 times
  meets 3% (2.084% and 2.510%), since the bump rows start half a pitch from
  the south edge (record 14). The grid is frozen at c69a158.
* Memory BIST on the final netlists of both levels (record 12), 12 of 12
  runs in `make signoff` of release 1.1.
* Hand-off views of both levels (`make handoff`, built by `make signoff`):
  GDS, LEF, Liberty at SS, TT and FF written one corner a session,
  netlist, SPEF, mode SDCs, bump map and a manifest of checksums. The bump
  map is committed as `doc/kve_bumps.txt`, and CI fails when it is stale.
* The interface specification gives the outcome of every pair of requests
  that can meet on one slot, head or resource (section 8).
* Own checks on the final netlists in `make signoff`: scan shift through
  every chain, the four-state reset simulation, the floorplan and grid
  checks, equivalence, BIST, the top grid's IR and the sum of both levels.
  On run 23's layouts the worst-path tables of the top agreed with the
  sign-off within 1 ps in all nine modes and corners (record 13); they
  were not run again on the trunk's top. Each own check fails on its bad
  input in `make check-bad-inputs`.

Open, with the rows of `signoff/pending`:

* kve:ir, a `tool:` row. The sign-off's IR check loads each hardened
  partition at one terminal at its centre, so a few M7 straps carry a
  partition's whole current, and reads VDD 4.50% and VSS 4.24% in release
  1.0, on commit 335f4ed's layouts and again in release 1.1, with signoff
  1.6d. On release 1.0's layout, power and bumps the own check reads 4.51%
  and 4.36% with that load, and 1.29% and 1.65% with each partition's
  current spread along its M6 pins. `scripts/check_top_ir.py` (`make
  check-top-ir`) stands in for the sign-off check (doc/ir_report.rst,
  section 8).
* flat-timing, the own check `make check-flat-timing`, which `make
  signoff` runs. On the layouts of release 1.1 (top DEF sha256
  5277d275, partition 77d307ff) it fails hold at FF in every mode: -9.9 ps
  in func and -10.0 ps in shift and capture, on the `prob_data` inputs
  into `u_spine.edge_data`; at SS every mode passes (func setup +18.0 ps).
  The input budgets count from the mean clock arrival of all registers of
  the hierarchy, whose reference register at FF lies in a partition, and
  the inputs' window of about 28 ps is not centred on it (record 16,
  section 4; record 17).

These two rows are all that `signoff/pending` holds.

Weaknesses found and not yet mended:

* The register crossing needs `clk_core` running, at a period of at most
  that of `clk_reg`, while a register reset can meet a core-side access.
  A slower or stopped `clk_core` lets the late acknowledge of the
  abandoned access complete the next one, after which each access returns
  the data of the one before it (Interface Specification, sections 6.1 and
  7.2). The rated clocks meet this, and no bench run drives the case.
* The sign-off's top power check counts each `kve_part` at 0.0 mW when
  `part_run` names a run of the partition's power and ir checks alone, and
  its ir check then passes (VDD 0.998%, VSS 0.977% on commit 335f4ed's
  layouts) with no failure or warning. In the runs seen, only a whole
  partition run gave the top its partitions' power (record 17, section 5).
* The partition's worst-path tables miss the port paths in shift mode at
  FF: the sign-off's reference register there lies behind a head's clock
  gate whose test enable is held at 1, and the timer passes no clock edge
  through such a gate, so the own session finds no output hold path
  (`make worst-paths-kve_part` fails on it).
* The interface specification states four behaviours that may deserve a
  design decision: a BIST start during a run restarts only the finished
  partitions; register writes during a core reset are acknowledged and
  dropped; an access at a core reset's edges can read mixed status; and a
  long PREFILL holds back every other head's commands.
* The BIST models fault every instance of a type at once, so a fail bit
  exchanged between two macros of one type would go unseen.
* The partition's timing views come from the layout tool's extraction,
  which totals 9.5% more capacitance on the partition than the sign-off's
  (the hand-off SPEF no longer does).
* The layout tool's timer keeps one clock a port, so the flow reads some
  test-mode hold paths better than sign-off does; the ECO pads named ends
  by a margin instead (`flow/kve/eco.tcl`).
* The partition units' assertions start once the partition's reset input
  has been low at five edges in a row and then released; a core reset that
  is not asserted at power-up can still start them early from some
  power-up states.
* Package and bump resistance, current density and dynamic drop are not
  covered by any IR figure (doc/ir_report.rst, section 9).

## RTL freeze

The RTL is frozen at commit b28e57d (Baitfish-KVE Specification, section
12.1), with the outline fixed from the placed, hold-repaired partition
(section 9.1). After freeze an RTL change needs a reason from a report, a
review or a failing test, written in its commit. Two such changes followed,
cdc45c4 and b89dc6c, each for a failing gate-level check; both change only
when simulation checks start, and leave the synthesized netlists unchanged
byte for byte.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's bench, coverage and mutant checks at both
levels, the flow at full size to the routed and filled database and its GDS,
the flow's slack and router markers against `signoff/pending`, the routed
check of each level's final database, the early sign-off of each placed
level, the floorplan, grid, feed-point and bump-map checks, the equivalence
proofs of both final netlists, BIST on the final netlists and every own
check's bad input.

The routed check (`make check-routed`, `flow/lib/check_routed.tcl`) fails
on a signal net with no wire, an open in the routed wires, a cell supply
pin off VDD and VSS, and a supply net in pieces or with a cell that no
shape of it reaches; it takes about two seconds for both levels. The
sign-off's own routing and grid checks do this fully, but took 431 s on the
partition and 1,348 s on the top with four jobs each, which CI's aim of 30
minutes can't hold, so they run in `make signoff` only (record 17).

CI passed from a fresh clone of commit ad980cf (release 1.1) with an empty
home folder in 1,946 s (32 minutes), and from a fresh clone of 5ae1da7 in
2,160 s on an otherwise idle machine; both rebuilt the final DEFs byte for
byte (partition sha256 77d307ff, top 5277d275). The routed check takes
about two seconds of it, and CI stands a few minutes over its aim of 30.

`make signoff` rebuilds both levels from a clean checkout to GDS with the
hand-off views, runs the whole sign-off of the partition and then of the
top (`SIGNOFF_FLAGS=--record` records their figures), and runs the own
checks (floorplan, equivalence, scan shift, four-state reset, BIST, flat
timing, the top grid's IR drop with the partitions' load spread, and the
summed IR drop). Every step runs, `build/signoff_steps.txt` lists each
outcome, and the target fails when any step failed. `make release` then
runs both levels with the release bars into `build/release`. Both run
outside CI; for release 1.1 they took 3 hours 47 minutes on 15 cores, the
partition's release run beside the top's whole run.

`build/` is where everything is built; make it a link to a scratch folder if
the checkout is on a small disk.

## Tools

The project needs the sign-off command `signoff`, which judges what the
project builds. Its IR check at the top loads each hardened partition at
one terminal at its centre, which the design's partitions, fed along their
M6 pins, can't meet; `scripts/check_top_ir.py` (`make check-top-ir`) stands
in for it, and the item stays open as the `tool:` row `kve:ir` in
`signoff/pending`. The project also needs the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, with their versions and the step each one
runs. The own checks need Python 3 with numpy, and the pictures a Python
with KLayout's module (`PYTHON_EXE`). OpenROAD draws the layout pictures
and KLayout merges the GDS.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | RTL, one module a file, with the package `kve_pkg` |
| `tb/` | Testbench, reference model and the macros' behavioural models |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts by stage and level, and the hand-off views |
| `tools/` | Tool commands, synthesis script, hooks and versions |
| `scripts/`, `checks.mk`, `doc.mk` | Own checks and generated documents: floorplan, grid, routed databases, scan shift, four-state reset, BIST, flat timing, top grid IR, IR total, worst paths, clocks, bump map, drop maps |
| `signoff/`, `designs/` | Sign-off configuration, the top's feed points and the open items |
| `doc/` | Specification, interface, design review, integration notes, IR report |
| `runs/` | Table of runs, their records and excerpts of the sign-off reports |
| `tests/cases/` | Bad inputs that each own check must fail on |
