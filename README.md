# Lichinga-MCS

Lichinga-MCS is the multicast credit scheduler of a VOQ fabric-interface chip.
It holds the chip's multicast queues (24 in each of four slices), collects
credits for 64 destinations from four grant streams, and issues one copy
record per slice per cycle while credits last, on four replication lanes.
Unused credits go back on two credit-return streams. It is written in SystemVerilog and built
in ASAP7 at 900 MHz as a top level (`mcs_top`) with four slice partitions
(`mcs_slice`, three SRAM macros each) and one credit collector partition
(`mcs_collector`).

![The routed top: slices south, collector north](doc/images/mcs_top.png)

## Targets and results

**Main is not signed off.** Every level of both revisions ends in SIGNOFF
OPEN, because rows of `signoff/pending` stand open: the outline goals of the
slice and the die, the cell and power aims of release 1.1 for the slice and
the tops, and the collector's cell goal. The block is signed off only when
none stands. Release 1.0.1 (below) is the release that is signed off.

The figures come from `make -j2 signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit `2f16071`, run from 06:48 to 08:40 UTC on 23 December
2026. Later commits change only documents, CI's bad input and the reasons of
the pending rows. Layout timing is the flow's report, at SS with 5% OCV and
33 ps of uncertainty and at FF with 8 ps. Sign-off's value is in
parentheses, and the revision `eco`'s follows a slash. Paths through the
SRAMs, which have typical views only, are estimates.

| Target | Limit | `mcs_slice` (base / eco) | `mcs_collector` | `mcs_top` (base / eco) |
|---|---|---|---|---|
| Setup slack at SS after placement | no worse than -55 ps | +58.3 ps | +42.7 ps | +44.8 ps |
| Setup slack at SS after routing (and the ECO) | at least 0 | +11.8 / +11.8 ps (+30.0 / +30.0) | +32.2 ps (+49.3) | +21.8 ps (+17.6 / +17.6) |
| Hold slack at SS and FF after routing (and the ECO) | at least 0 | +13.4 and +11.0 / +11.0 ps (+10.3 / +10.3 at FF) | +13.7 and +10.9 ps (+9.0 at FF) | +37.9 and +10.6 ps (+10.4 / +10.4 at FF) |
| Setup slack in the slice's decision loop | at least 60 ps | +111.4 ps | | |
| Flat timing across the die, setup SS and hold FF | at least 0 | | | functional +11.8 / +11.8 and +10.6 / +10.6 ps, shift +849.7 / +849.7 and +10.6 / +10.6 ps |
| Router violations | 0 | 0 | 0 | 0 |
| SLVT share of cells | at most 35% | 1.8% | 11.0% | 1.7% |
| Utilization after placement | 52% and 50%, within 3 points | 53.8% | 50.1% | |
| Utilization after routing | sizing figure plus 6 points | 54.4% | 49.9% | channels 8.6 to 10.8 um |
| Outline (`die_area_um2` goal) | at most 11,000, 11,200 and 74,000 um2 | **12,130.6 um2, over** | 10,237.4 um2 | **77,696.2 um2, over** |
| Static IR drop (sign-off), worst rail | 1% a partition, 2% the top | 0.66% | 0.28% | 1.995% |
| Power at TT on the workload (sign-off), no rise | 26.084 / 26.088, 7.085 and 115.714 / 115.730 mW | **26.627 / 26.630 mW, over** | 6.982 mW | **117.794 / 117.809 mW, over** |
| Cells as routed (`placed_cells` goal) | 26,500, 36,000 and 18,000 | **31,763, over** / 31,813 | **36,903, over** | 16,654 |
| Cells added or moved by the ECO | at most 150 | 50 added, none moved | | none (layout unchanged) |
| Frozen clock tree, outline, ports and pins (revision `eco`) | unchanged | PASS | | PASS |
| Scan chains | every flop, two flops longer a slice in `eco` | | | 36,483 / 36,491 flops in eight chains, in clock tree order |
| Copy records a cycle, drain phase (`copies_per_cycle`) | at least 4 | | | 4.000 |
| Grant to copy issue (`grant_to_copy_cycles`) | at most 11 cycles | | | 7 |
| Coverage of lines and branches | at least 90% | 100% and 100% / 100% and 100% | 100% and 100% | 99.8% and 99.6% / 99.8% and 99.6% |
| Mutants caught, all and control | at least 85% and 70% | 100% and 90% / 100% and 90% | 100% and 100% | 96.7% and 90% / 96.7% and 90% |
| Sign-off | SIGNOFF PASS | OPEN, 27 / 28 passed, `goals` open on the listed rows | OPEN, 26 passed, `goals` open on the listed row | OPEN, 27 / 28 passed, `goals` open on the listed rows and `levels` on the partitions |

The block holds 180,609 cells as routed.

Release 1.0.1 (commit `5365638`) is the release that is signed off at every
level of both revisions, by its release run of 02:57 to 04:37 UTC on 21
December 2026 ([runs/2026-12-21_release_1.0.1.rst](runs/2026-12-21_release_1.0.1.rst)).
It builds from its commit: `git checkout 5365638`, then `make -j2 signoff
SIGNOFF_FLAGS=--release` with an empty `build/`. Its resolved constraints
came from scripts of later commits (`11f9218` to `26ded06`), so a rebuild of
its hand-off from its commit lacks them.

## Status

Closed on main:
- one copy a cycle per slice with entries that each name another
  destination, on one, two or three busy sets, and with one set flowing
  beside sets that wait on a destination never granted
  ([runs/2026-12-23_larger_outline.rst](runs/2026-12-23_larger_outline.rst))
- a credit that serves the open request of a dropped entry comes back
  within `RETURN_TIMEOUT` + 40 cycles while another set of the slice reads
  (DR-33)
- the seven port defects of the run record *Port defects*, each with a
  bench test that failed before its mend

Open, in `signoff/pending`:
- the outlines: the slice needs 12,130.6 um2 (86.4 x 140.4 um) at 52%
  utilization against the target of 11,000, and the die around it is
  77,696.2 um2 (395.28 x 196.56 um) against 74,000; the targets stay
- the slice's cells (31,763 against the aim of 26,500) and power (26.627 mW
  against 26.084, and 26.630 against 26.088 in `eco`), and the tops' power
  (117.794 mW against 115.714, and 117.809 against 115.730 in `eco`), which the queued-entry counts exceed
- the collector's cells (36,903 against 36,000)

Open besides:
- in a search of the workload run at 16 seeds with eight more preloaded
  drains each (not in the bench), 1 of 160 drain windows with four busy sets
  fell one copy short of 512, as on the RTL before the mend; the bench's own
  drains give 4.000 at every seed that sign-off runs
- the credits run at seed 43, which sign-off does not run, fails its check
  of unwanted credits above `HIGH_WATER` (2 of 4 back within 40 cycles), on
  main and on the RTL before the mend; not analysed
- two control mutants survive in both slices, 95 (an own prefetch in the
  cycle that an overdue head is found) and 100 (the early read of slot 0
  never armed again), and three in both tops, 4 and 90 (the early read of one slot never taken, or taken again at every turn) and 104, shown equivalent by reasoning and a probe
  ([tests/README.rst](tests/README.rst), section "Mutant survivors")
- DR-36: a turn given with one busy set releases a credit and asks for it
  again
- the top's input ports are padded for hold against a fixed 25 ps
  allowance, the difference measured between the top's mean clock arrival
  and the flat one; a layout whose trees shift needs it measured again, and
  `make flat-timing` would show the miss
- the reference model has no set places, so set rotation is checked by the
  bench's directed rounds alone
- the bench's twelve runs take 70 to 87 s in sign-off's simulator, over its
  40 s advisory
- 180,609 cells as routed, against about 116,000 estimated
- sign-off's RTL proofs leave 6 points of the slice and of the top to random
  cycles, which the project's own proofs cover
- the SRAM macros are abstract, with typical timing views only

CI took 1,244 s on a clean checkout of commit `532c974` (35 steps passed).

[doc/status.rst](doc/status.rst) gives the history of releases 1.0 to 1.1.

## Building and testing

The commands of synthesis, the router, the simulator and the equivalence
checker are kept in [tools/](tools/README.rst). The project also needs the
installed sign-off command `signoff`, and OpenROAD-flow-scripts with ASAP7 in
`$FLOW_HOME` (default `/opt/orfs/flow`).

| Command | Result |
|---|---|
| `make` | synthesis, floorplan, power grid, scan and placement of every level |
| `make final-mcs_slice` (or `mcs_collector`, `mcs_top`) | one level through routing and GDS |
| `make handoff` | the hand-off views |
| `bash .ci/run` | the CI tests |
| `signoff run signoff/mcs_top.toml --only lock,design,bench,mutants,coverage` | the top's bench, as CI runs it |
| `make gatesim-top gatesim-top-eco` | sign-off's netlist simulation of each top, run before a bench change lands |
| `make signoff SIGNOFF_FLAGS=--release` | both revisions rebuilt and signed off |

[doc/building.rst](doc/building.rst) lists every target and how to rerun the
proofs.
