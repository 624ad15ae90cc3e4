# Baitfish-KVE

Baitfish-KVE is the heavy-hitter KV-cache eviction engine of one attention
cluster of a long-context LLM decode accelerator. It tracks the 16 KV heads
of one layer at 1,024 cache slots a head, accumulates each slot's attention
probabilities into a 26-bit score, protects each head's newest 32 tokens,
and names one victim slot a head a step from a pipelined min-heap. It is
built in ASAP7 at 1.1 GHz as a top level `kve` and four copies of one
hardened partition `kve_part`, with 100 SRAM macros.

![Routed top level: four partitions along the south edge, slot-map pairs in the top band, the command intake and victim queue at the east end](doc/images/kve_layout.png)

The picture is the routed top level of run 20 (see `runs/`), drawn by
`make final-kve` and scaled down by `make readme-picture`. The routed
partition is in `doc/images/kve_part_layout.png` (run 15, the same layout as
run 21).

## Status

The design is **not signed off**. Both levels are routed to GDS at full
size. The partition (run 21, layout of commit 1499025, rebuilt byte for
byte at 38fd436) has **SIGNOFF PASS** in its whole run at commit 38fd436
(`runs/signoff/kve_part_run21_third.txt`: mutants 26 of 30 and 17 of 20,
IR 0.37% and 0.35%, power 91.31 mW with each SRAM counted once, setup
+18.0 ps, hold +6.8 ps). The top is run 22 (the grid of
`runs/11_top_grid_partitions.rst`, commit 81ae807); its whole sign-off
has not run on it. Group runs at 38fd436 pass slack (setup +11.5 ps, hold
+6.7 ps), clocks, sdc, constrained, exceptions, levels, parasitics and
power, and fail DRC: 68 M9 straps of the new grid break the 2.0 um
maximum width (M9.W.5), so the grid is not frozen and must be rebuilt
(row kve:drc). The top's sign-off IR check reads VDD 3.09% and VSS 2.87%
through its one-terminal load of each partition, while
`scripts/check_top_ir.py` (`make check-top-ir`), which stands in for it,
reads 1.03% and 1.30% against 1.8% (row kve:ir, a `tool:` row). Figures
below marked with older runs predate these; `runs/README.rst` and records
09 to 11 give the newer ones.

The table gives each target of the specification against the measured
figure, with the run and commit that produced it. Runs are listed in
`runs/README.rst`, and excerpts of the sign-off reports are in
`runs/signoff/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, clk_core | 0.909 ns at SS, 5% OCV, 25 ps uncertainty | partition: setup +18.0 ps; top: setup +23.3 ps, every mode and corner | sign-off slack check, whole runs on partition run 21 and top run 20 (layout of commit 1499025, runs started at 315a1a9) |
| Hold, SS, TT and FF | 8 ps uncertainty | partition +6.8 ps; top +1.0 ps, every mode and corner | same |
| Clock trees, port skew, constraints | no miss in any mode | partition and top pass clocks, sdc, constrained and exceptions in func, shift and capture | same |
| Step time | 256 cycles a step | 256 | bench `workload` run, both levels (same runs) |
| Victim latency | 40 cycles | 34 | bench `latency` run, both levels (same runs) |
| Partition utilization | 63% | 62.00% after routing | flow report, run 21 (same layout as run 15) |
| SLVT share | at most 32% of cells | 3.8% (partition), 4.8% (top) | final cell reports, runs 21 and 20 |
| Scan chains | at most 2,000 flops, balanced | 12 x 1,629 to 1,630 a partition, 8 x 1,593 to 1,594 and 1 x 69 at the top | chain reports, runs 21 and 20; scan shift check on the final netlists |
| Static IR drop, partition | 0.6% a rail (its share) | VDD 0.49%, VSS 0.50% (pass; an estimate) | sign-off IR check, whole partition run on run 21 |
| Static IR drop, top | 1.8% a rail (its share), fed at the bumps | **fail**: sign-off VDD 14.48%, VSS 15.10% with each partition loaded at one point; own check with the load spread VDD 4.82%, VSS 8.08% (estimates) | sign-off IR check, whole top run on run 20; `make check-top-ir` on run 20 (`runs/08_top_ir_partitions.rst`) |
| Static IR drop, both levels | 3% a rail at 1.25 x the workload's power | **fail**: VDD 6.64%, VSS 10.73% (an estimate) | `make check-ir-total IR_TOP_TERM=own` on the partition's sign-off drop and the own top check |
| Power at SS | estimate only | partition 206.9 mW, of it 181.5 mW in the SRAMs (their Liberty views' power plus the specification's figures, see limits-macro-power); top 909.3 mW with its four partitions (81.8 mW of its own); estimates | sign-off power check, whole runs on runs 21 and 20 |
| Cells | about 290,000 (estimate) | about 341,000 synthesized (4 x 76,862 + 33,681) | synthesis reports; runs/01_first_synthesis.rst |
| Macros | 100 | 100 (4 x 23 + 8) | floorplan check |
| Mutants | 85% of all, 70% of control | partition 25 of 30 (83%) and 17 of 20; top 26 of 30 (87%) and 17 of 20 | sign-off mutants check, whole runs on runs 21 and 20 (survivors and why no port sees them in `runs/signoff/kve_part_mutants.txt` and `runs/signoff/kve_mutants.txt`) |
| Coverage | 90% of lines and branches | met at both levels | sign-off coverage check, whole runs |
| Flat timing, top with four partitions | no miss | SS setup +10.1 ps, hold +8.9 ps; FF setup +212.3 ps, hold +7.1 ps | `make check-flat-timing` on the final netlists and SPEF of runs 20 and 21 |

The die is 850 x 425 um (361,250 um2) with a core of 355,726.9 um2, and the
partition 202.5 x 197.1 um (39,912.8 um2) with a core of 39,054.3 um2.

## Closed and open

Closed (each figure from the runs named in the table above):

* RTL and bench at full size: all twelve bench runs pass at both levels,
  and coverage passes at both levels.
* Both levels routed to merged GDS on the designed floorplan, with the
  partition's hand-off views (LEF and Liberty at SS, TT and FF, one corner a
  session) used by the top, and no router marker at either level.
* Whole sign-off of the partition on run 21, started at commit 315a1a9
  (`runs/signoff/kve_part_run21_second.txt`): every check passes except
  mutants, which is open (25 of 30, `signoff/pending`), slack (54 items),
  IR drop, DRC, LVS, routing, clocks, crossings, equivalence, the
  gate-level check (24 of 24) and coverage among them.
* Whole sign-off of the top on run 20, started at commit 315a1a9
  (`runs/signoff/kve_run20_second.txt`): 27 checks pass in every mode,
  among them slack (63 items), clocks (18), sdc (33), constrained (26),
  exceptions, electrical, DRC, LVS, routing, equivalence, crossings, the
  gate-level check (24 of 24) and mutants. ir fails and levels is open
  (below). Its figures are in `runs/signoff.csv`.
* Own checks on the final netlists: scan shift through all 12 partition
  chains and all 57 chains of the top (its own 9 and the partitions' 48) passes, the
  four-state reset simulation passes, the floorplan check passes at both
  levels (20 items at the top), and flat timing of the top with its four
  partitions passes at SS and FF. Each own check fails on its bad input in
  `make check-bad-inputs`.
* Equivalence of each level's final netlist with the RTL (sign-off's equiv
  and rtl checks at both levels, and `make equiv` in CI).
* CI: `make ci` passed from a fresh clone of commit 7f01247 with an empty
  home folder (46 minutes, both levels to GDS, equivalence of both final
  netlists, every bad input), and rebuilt the final netlists of both levels
  byte for byte (the same MD5 sums as the layouts of runs 20 and 21).
  The later change to the IR scripts (commit 1acd437) was run through
  `make check-bad-inputs` and `check-ir-arithmetic` only.

Open:

* Top DRC on the run 22 grid (`signoff/pending`, kve:drc;
  `runs/11_top_grid_partitions.rst`, section 4): M9.W.5, 68 M9 straps wider
  than 2.0 um. The grid is to be rebuilt from straps of 2.0 um at most and
  the IR drop taken again; until then no grid is frozen.
* Top IR on run 22 (kve:ir, a `tool:` row): sign-off VDD 3.09%, VSS 2.87%
  with its one-terminal load; own spread-load check VDD 1.03%, VSS 1.30%
  (pass); summed at 1.25 times, VDD 1.75%, VSS 2.06% against 3% (pass). All
  estimates; the item below gives the older run 20 figures.
* Top whole sign-off with `--record` on one commit's layouts: not run on
  run 22.
* Own worst-path tables (`make worst-paths-LEVEL`,
  `runs/signoff/*_paths.txt`) agree with the sign-off's slacks within 0.05
  ps in the functional and capture modes, but at the partition's shift
  mode the FF session times 90 fewer endpoints and misses the port paths
  (setup 3.78 ns apart), and one TT output item is 3.7 ps apart: the
  check fails there, cause not yet found.
* Top clock: run 22's top registers spread 74.5 ps at SS against 46.5 ps
  on run 20 (`runs/09_clock_insertion.rst`, section 8); hold stays +6.7 ps.

* Top IR drop (`signoff/pending`, kve:ir; `runs/08_top_ir_partitions.rst`).
  With each partition's 206.9 mW counted, the top's sign-off check reads VDD
  14.48% and VSS 15.10% against the top's 1.8% share. The check loads a
  partition at one terminal at its centre, so most of its current enters
  through one M7 strap; `scripts/check_top_ir.py`, which spreads the load
  along the partitions' pins, still reads VDD 4.82% and VSS 8.08%, and the
  summed drop of both levels at 1.25 times the workload's power is VDD
  6.64% and VSS 10.73% against 3%. Probes of denser M8 and M9 grids reach
  2.33% and 2.94% at best; the share is met only with partition power at
  or below about 126 mW (the partitions draw 5.2 W/mm2, where the
  specification's estimate plans 2.5 W/mm2). The whole top run read the
  pending file before the kve:ir row existed, so its verdict is FAIL on
  ir rather than open; the ir check rerun alone with the row reads the
  same figures and is open (`runs/signoff/kve_run20_second.txt`).
* SRAM power counted twice (`signoff/pending`, limits-macro-power). The
  locked power settings add the specification's power of each SRAM to the
  power that its Liberty view already gives, so a partition's SRAMs count
  181.5 mW where the specification estimates 63 mW. With the SRAMs at the
  specification's figures alone (88.4 mW a partition), the own check reads
  VDD 2.06% and VSS 3.46% on the present grid, and 1.00% and 1.26% on the
  best probed grid, which has not been built or checked beyond this.
* Partition mutants: 25 of 30 caught against the 85% bar (26). No test
  that follows the interface reaches the five survivors; the reasons are in
  `runs/signoff/kve_part_mutants.txt`.
* The top's levels check needs a whole partition run that passes; the
  partition stays open on mutants (`signoff/pending`, kve:levels).
* The top's mutant survivors (4 of 30 over all and 3 of 20 in control) pass
  the bars; each was applied to a private copy of the RTL and activated, and
  no port-level sequence of the interface shows it. One of them (a lane's
  clear_in_match) is seen only by the lane's own assertion, which the mutant
  check does not run, and the case that reaches it is not in the bench,
  which is near its 40 s budget.
* The lock's planned cell counts are twice the specification's
  (`signoff/pending`, limits-cells).

Weaknesses found and not yet mended:

* The top's clock tree puts its registers about 1 ns after the root, to meet
  the partitions' insertion delay, so every port path pays about 100 ps of
  derated skew against its reference register (runs/06_top_port_paths.rst).
  The top's hold slack at sign-off is +1.0 ps on run 20.
* The grid generator drops, without a message, a strap that lies 2.0 um or
  less from another strap of its layer; `flow/kve/grid.tcl` keeps its
  straps 2.4 um apart, and nothing checks the strap count against the
  script other than the feed-point list that follows the DEF.
* The sign-off IR check loads a hardened partition at one point, which
  overstates the top's drop about threefold on this design; the own check
  stands in, and its top-row figures spread the top's own load by area, so
  single hot cells are not seen.
* The layout tool's timer keeps one clock a port, so the flow reads the test
  clock's paths between the core and register trees about 25 ps better than
  sign-off does; the ECO pads those registers by a fixed margin instead.
* The partition units' assertions start once the partition's reset input
  has been low at five edges in a row and then released, because the top's
  reset input cannot be named when the partition is elaborated alone and
  five top-level stages can hold power-up values at the first edge. A core
  reset that is not asserted at power-up can still start them early from
  some power-up states; the benches always assert it from time zero.

## RTL freeze

The RTL is frozen at commit b28e57d (Baitfish-KVE Specification, section
12.1), with the outline fixed from the placed, hold-repaired partition
(section 9.1): 202.5 x 197.1 um a partition, a core of 39,054.3 um2, and a
die of 850 x 425 um (361,250 um2, core 355,726.9 um2). After freeze an RTL
change needs a reason from a report, a review or a failing test, written in
its commit. Two such changes followed, cdc45c4 and b89dc6c, each for a
failing gate-level check; both change only when simulation checks start,
and leave the synthesized netlists unchanged byte for byte (specification,
section 12.1).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's bench, coverage and mutant checks at both
levels, the flow at full size to the routed and filled database and its GDS,
the early sign-off of each placed level, the floorplan check, the check of
the top's sign-off feed points, the equivalence proofs of both final
netlists and every own check's bad input.

`make signoff` rebuilds both levels from a clean checkout to GDS with the
hand-off views, runs the whole sign-off of the partition and then of the
top, and runs the own checks (floorplan, scan shift, four-state reset, flat
timing, the top grid's IR drop with the partitions' load spread, and the
summed IR drop). It runs outside CI.

`build/` is where everything is built; make it a link to a scratch folder if
the checkout is on a small disk.

## Tools

The project needs the sign-off command `signoff`, which judges what the
project builds, and the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, with their versions and the step each one
runs. The own checks need Python 3 with numpy. OpenROAD draws the pictures and KLayout merges the GDS.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | RTL, one module a file, with the package `kve_pkg` |
| `tb/` | Testbench, reference model and the macros' behavioural models |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts by stage and level |
| `tools/` | Tool commands, synthesis script, hooks and versions |
| `scripts/`, `checks.mk` | Own checks: floorplan, scan shift, four-state reset, flat timing, top grid IR, IR total, flow results |
| `signoff/`, `designs/` | Sign-off configuration, the top's feed points and the open items |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Table of runs, their records and excerpts of the sign-off reports |
| `tests/cases/` | Bad inputs that each own check must fail on |
