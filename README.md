# Baitfish-KVE

Baitfish-KVE is the heavy-hitter KV-cache eviction engine of one attention
cluster of a long-context LLM decode accelerator. It tracks the 16 KV heads
of one layer at 1,024 cache slots a head, accumulates each slot's attention
probabilities into a 26-bit score, protects each head's newest 32 tokens,
and names one victim slot a head a step from a pipelined min-heap. It is
built in ASAP7 at 1.1 GHz as a top level `kve` and four copies of one
hardened partition `kve_part`, with 100 SRAM macros.

![Routed top level: four partitions along the south edge, slot-map pairs in the top band, the command intake and victim queue at the east end](doc/images/kve_layout.png)

The picture is the routed top level of run 23 (see `runs/`), drawn by
`make final-kve` and scaled down by `make readme-picture`. The routed
partition is in `doc/images/kve_part_layout.png`, and the bumps over the
top's M8 and M9 straps in `doc/images/kve_bumps.png`.

## Targets and results

The table gives each target of the specification against the measured
figure. Unless a row says otherwise, the figures come from run 23: the
partition of run 21 (rebuilt byte for byte) and the top on the grid of
2.0 um M9 straps, the layouts of commit 3193844. The partition's whole
sign-off run started at commit 6e141c9 with the testbench of 78101c7
(`runs/signoff/kve_part_run23.txt`), and the top's at 3193844
(`runs/signoff/kve_run23.txt`). Records are listed in `runs/README.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, clk_core | 0.909 ns at SS, 5% OCV, 25 ps uncertainty | partition setup +18.0 ps; top setup +8.5 ps, every mode and corner | sign-off slack check, whole runs of run 23 |
| Hold, SS, TT and FF | 8 ps uncertainty | partition +6.8 ps; top +5.6 ps (test modes at FF, `prob_data` into the spine) | same |
| Clock trees, port skew, constraints | no miss in any mode | partition and top pass clocks, sdc, constrained and exceptions in func, shift and capture (top: 18, 33 and 26 items) | same |
| Flat timing, top with four partitions | no miss | **fail**: SS setup -14.9 ps (TNS -1,227 ps), hold +22.7 ps; FF setup +199.4 ps, hold +5.4 ps | `make check-flat-timing` on the final netlists and hand-off SPEF of run 23 (record 13, section 4) |
| Step time | 256 cycles a step | 256 | bench `workload` run, both levels |
| Victim latency | 40 cycles | 34 | bench `latency` run, both levels |
| Partition utilization | 63% | 62.00% after routing | flow report, run 21 |
| Scan chains | at most 2,000 flops, balanced | 12 x 1,629 to 1,630 a partition, 8 x 1,593 to 1,594 and 1 x 69 at the top | chain reports, runs 21 and 23 |
| Memory BIST | every macro, from the register port, on the final netlist | 12 of 12 gate-level runs pass: no fault, and each macro type faulted in turn, reported at exactly its macros | `make bist-gate` on run 23's final netlists (record 12) |
| Static IR drop, partition | 0.6% a rail | VDD 0.381%, VSS 0.361% at the full-rate window (0.370% and 0.348% over the whole bench run) | sign-off IR check (`build/lead/part-window`; whole run of run 23) |
| Static IR drop, top | 1.8% a rail, fed at the bumps | **fail**: own spread-load check VDD 1.54%, VSS 2.03% at the full-rate window; sign-off, loading each partition at one point, VDD 3.77%, VSS 3.66% over the whole bench run | `make check-top-ir`; sign-off IR check, whole run of run 23 (record 13, section 3) |
| Static IR drop, both levels | 3% a rail at 1.25 x the workload's power | VDD 2.40%, VSS 2.99% (pass, no margin) | `make check-ir-total IR_TOP_TERM=own` at the full-rate window |
| Power at SS | estimate only | 109.42 mW a partition (63 mW of SRAMs at the specification's figures) and 70.06 mW of the top's own, 507.7 mW in all, at the full-rate window; estimates | sign-off power checks with the window (record 13, section 3) |
| Cells | about 290,000 (estimate) | 340,790 synthesized logic cells (4 x 76,783 + 33,658) | sign-off levels figure, top whole run of run 23 |
| Macros | 100 | 100 (4 x 23 + 8) | floorplan check |
| Mutants | 85% of all, 70% of control | partition 26 of 30 (87%) and 17 of 20 (85%); top 26 of 30 (87%) and 17 of 20 (85%) | sign-off mutants check, whole runs of run 23 |
| Coverage | 90% of lines and branches | partition 99.1% of lines and 97.5% of branches; top 99.3% and 98.0% | sign-off coverage check, whole runs of run 23 |

All power and IR figures rest on the SRAMs' power as the specification
states it, so all are estimates. The die is 850 x 425 um (361,250 um2)
with a core of 355,726.9 um2, and the partition 202.5 x 197.1 um
(39,912.8 um2) with a core of 39,054.3 um2.

## Status

The design is **not signed off**, and the top grid is **not frozen**.

Closed:

* The partition has **SIGNOFF PASS** in its whole run of run 23 with
  `--record`: 28 checks pass, among them slack, IR, DRC, LVS, equivalence,
  the gate-level check (24 of 24), coverage and mutants. A second whole run
  with the power window, started at commit fbe2362, passes as well
  (`runs/signoff/kve_part_run23_window.txt`: 109.42 mW, IR 0.381% and
  0.361%).
* The top's whole run of run 23 with `--record` passes 27 checks, among
  them slack, clocks, sdc, constrained, exceptions, LVS, routing,
  equivalence, the gate-level check (24 of 24), mutants and levels. Its
  verdict is FAIL only because DRC, which finds no marker, failed on the
  pending row `kve:drc` that it no longer needed (removed since); IR is
  open under `kve:ir`.
* The top's M9 straps are 2.0 um wide, within the deck's maximum, and
  the top's DRC passes on the sign-off's 731 of 3,655 windows. The grid
  check finds every strap that the grid script requests (101 M9 straps a
  net).
* Memory BIST on the final netlists of both levels (record 12).
* Hand-off views of both levels (`make handoff`): GDS, LEF, Liberty at SS,
  TT and FF written one corner a session, netlist, SPEF, mode SDCs, bump
  map and a manifest of checksums. The bump map is committed as
  `doc/kve_bumps.txt`, and CI fails when it is stale.
* The interface specification gives the outcome of every pair of requests
  that can meet on one slot, head or resource (section 8).
* Own checks on the final netlists: scan shift through every chain, the
  four-state reset simulation, the floorplan and grid checks, BIST and the
  worst-path tables of the top, which agree with the sign-off within 1 ps
  in all nine modes and corners. Each own check fails on its bad input in
  `make check-bad-inputs`.

Open, with the rows of `signoff/pending`:

* kve:ir. With power taken over the workload's full-rate steps, the own
  check misses the top's 1.8% share on VSS (2.03%) at the south-west
  corner of `u_part0`, the farthest point from the VSS bumps; the sum of
  both levels at 1.25 times is 2.99% against 3%. The sign-off check loads
  each partition at one terminal and reads 3.77% and 3.66%. The grid must
  carry the south-west corner better before it can freeze (record 13,
  section 3).
* Power window. The top's whole run of run 23 took power over the whole
  bench run (91.31 mW a partition); the sign-off configurations now name
  the full-rate window that the testbench marks. The partition's second
  whole run uses it; the top's power at the window comes from its power
  check alone, and the top's whole run must be taken again with it.
* Flat timing fails at SS by 14.9 ps on `prob_data` port paths that carry
  ten hold buffers: in flat timing the port budgets count from the mean
  arrival of all registers, the partitions' included, which lies about
  20 ps after the top's own. The cure is in the top's clock tree, whose
  spine registers are clocked about 150 ps before the mean (record 13,
  section 4; record 09, section 9).
* The top's registers spread 74.0 ps at SS (record 09, section 9).
* Release 1.0 (`make signoff` from a clean checkout and `signoff run
  --release`) has not run.

Weaknesses found and not yet mended:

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
* The hand-off SPEF comes from the layout tool's extraction, which totals
  9.5% more capacitance on the partition than the sign-off's.
* The layout tool's timer keeps one clock a port, so the flow reads some
  test-mode hold paths better than sign-off does; the ECO pads named ends
  by a margin instead (`flow/kve/eco.tcl`).
* The partition units' assertions start once the partition's reset input
  has been low at five edges in a row and then released; a core reset that
  is not asserted at power-up can still start them early from some
  power-up states.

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
the early sign-off of each placed level, the floorplan, grid, feed-point and
bump-map checks, the equivalence proofs of both final netlists, BIST on the
final netlists and every own check's bad input. CI passed from a fresh
clone of commit fbe2362 with an empty home folder (34 minutes), and rebuilt
both levels' final netlists, DEFs and GDS byte for byte (the top's netlist
sha256 c146d286, the partition's 2474ca52).

`make signoff` rebuilds both levels from a clean checkout to GDS with the
hand-off views, runs the whole sign-off of the partition and then of the
top, and runs the own checks (floorplan, scan shift, four-state reset,
BIST, flat timing, the top grid's IR drop with the partitions' load spread,
and the summed IR drop). It runs outside CI.

`build/` is where everything is built; make it a link to a scratch folder if
the checkout is on a small disk.

## Tools

The project needs the sign-off command `signoff`, which judges what the
project builds, and the synthesis, layout, simulation and equivalence tools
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
| `scripts/`, `checks.mk`, `doc.mk` | Own checks and generated documents: floorplan, grid, scan shift, four-state reset, BIST, flat timing, top grid IR, IR total, worst paths, clocks, bump map, drop maps |
| `signoff/`, `designs/` | Sign-off configuration, the top's feed points and the open items |
| `doc/` | Specification, interface, design review, integration notes, IR report |
| `runs/` | Table of runs, their records and excerpts of the sign-off reports |
| `tests/cases/` | Bad inputs that each own check must fail on |
