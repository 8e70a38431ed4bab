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

Release 1.0.1 is commit `5365638`, signed off by its release run of 02:57 to
04:37 UTC on 21 December 2026
([runs/2026-12-21_release_1.0.1.rst](runs/2026-12-21_release_1.0.1.rst)).
Release 1.1 takes cells out of the block with the same function and targets
([runs/2026-12-21_area_recovery.rst](runs/2026-12-21_area_recovery.rst)); its
figures come from `make signoff SIGNOFF_FLAGS=--record` on a clean checkout
of commit `d7ba40e`, started at 12:56 UTC on 21 December 2026, whose layouts
(12:57 to 13:10) every later commit rebuilds unchanged. Layout timing is the
flow's report, at SS with 5% OCV and 33 ps of uncertainty and at FF with 8
ps. Sign-off's value is in parentheses, and the revision `eco`'s follows a
slash. Paths through the SRAMs, which have typical views only, are
estimates.

| Target | Limit | `mcs_slice` 1.0.1 (base / eco) | `mcs_slice` 1.1 (base / eco) | `mcs_collector` 1.0.1 | `mcs_collector` 1.1 | `mcs_top` 1.0.1 (base / eco) | `mcs_top` 1.1 (base / eco) |
|---|---|---|---|---|---|---|---|
| Setup slack at SS after placement | no worse than -55 ps | +44.9 ps | +44.9 ps | +25.5 ps | +22.1 ps | +84.1 ps | +72.6 ps |
| Setup slack at SS after routing (and the ECO) | at least 0 | +27.8 / +25.0 ps (+37.4 / +34.7) | +36.6 / +36.8 ps (+48.4 / +45.9) | +27.2 ps (+48.5) | +34.3 ps (+37.3) | +50.1 ps (+52.1) | +57.8 ps (+58.8 / +58.8) |
| Hold slack at SS and FF after routing (and the ECO) | at least 0 | +8.5 and +9.3 / +9.3 ps (+8.9 / +8.8 at FF) | +12.4 and +11.3 / +11.3 ps (+10.1 / +10.3 at FF) | +22.9 and +9.9 ps (+9.6 at FF) | +17.5 and +11.0 ps (+10.2 at FF) | +25.3 and +5.9 ps (+4.6 at FF) | +25.1 and +10.4 ps (+7.2 / +7.2 at FF) |
| Setup slack in the slice's decision loop | at least 60 ps | +83.4 / +70.8 ps | +70.3 / +68.1 ps | | | | |
| Flat timing across the die, setup SS and hold FF | at least 0 | | | | | functional +27.2 / +25.0 and +5.9 ps, shift +883.5 and +5.9 ps | functional +35.1 / +35.1 and +6.6 / +8.4 ps, shift +865.6 and +6.6 / +8.4 ps |
| Router violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| SLVT share of cells | at most 35% | 1.8% | 1.9% | 8.2% | 10.3% | 3.6% | 1.9% |
| Utilization after placement | 52% and 50%, within 3 points | 53.8% | 53.8% | 49.8% | 49.7% | | |
| Utilization after routing | sizing figure plus 6 points | 56.6% | 54.6% | 50.1% | 49.8% | channels 8.6 to 10.8 um | channels 9.9 to 10.8 um |
| Outline (`die_area_um2` goal) | at most 11,000, 11,200 and 74,000 um2 | 10,750 um2 | 10,750 um2 | 10,934 um2 | 10,251 um2 | 72,507 um2 | 72,507 um2 |
| Static IR drop (sign-off), worst rail | 1% a partition, 2% the top | 0.66% | 0.66% | 0.28% | 0.35% | 1.73% | 1.77% |
| Power at TT on the workload (sign-off), no rise | 26.1, 7.1 and 115.7 mW | 26.084 / 26.088 mW | 26.072 / 26.076 mW | 7.084 mW | 6.987 mW | 115.713 / 115.729 mW | 115.609 / 115.626 mW |
| Cells as routed (`placed_cells` goal) | 26,500, 36,000 and 18,000 | 28,488 / 28,538 | 26,103 / 26,153 | 41,648 | 36,691, **over by 691** | 21,299 | 16,822 |
| Cells added or moved by the ECO | at most 150 | 50 added, none moved | 50 added, none moved | | | none (layout unchanged) | none (layout unchanged) |
| Frozen clock tree, outline, ports and pins (revision `eco`) | unchanged | PASS | PASS | | | PASS | PASS |
| Scan chains | every flop, two flops longer a slice in `eco` | | | | | 33,544 / 33,552 flops in eight chains | 33,544 / 33,552 flops in eight chains, in clock tree order |
| Copy records a cycle, drain phase (`copies_per_cycle`) | at least 4 | | | | | 4.000 | 4.000 |
| Grant to copy issue (`grant_to_copy_cycles`) | at most 11 cycles | | | | | 7 | 7 |
| Coverage of lines and branches | at least 90% | 100% and 100% / 100% and 99.5% | 100% and 100% / 100% and 99.5% | 100% and 100% | 100% and 100% | 99.8% and 99.5% / 99.8% and 99.3% | 99.8% and 99.5% / 99.8% and 99.3% |
| Mutants caught, all and control | at least 85% and 70% | 100% and 95% / 100% and 95% | 100% and 95% / 96.7% and 95% | 100% and 100% | 96.7% and 90% | 100% and 100% / 100% and 100% | 100% and 95% / 100% and 95% |
| Sign-off | SIGNOFF PASS | PASS, 29 / 30 checks (`--release`) | PASS, 28 / 29 checks (`--record`) | PASS, 28 checks (`--release`) | OPEN, 26 checks passed, the cell goal open (`--record`) | PASS, 30 / 31 checks (`--release`) | OPEN, 28 / 29 checks passed, `levels` open on the collector (`--record`) |

The block holds 157,925 cells as routed in release 1.1 (176,899 in 1.0.1),
of which 2,118 are hold buffers (13,459) and 209 slew buffers (3,194)
([runs/cell_classes.rst](runs/cell_classes.rst)).

Release 1.0.1 builds from its commit: `git checkout 5365638`, then `make -j2
signoff SIGNOFF_FLAGS=--release` with an empty `build/`. A clean checkout of
it rebuilt its layouts at 13:25 to 13:40 UTC on 21 December 2026 with every
cell count and flow slack of the table above, and sign-off's power of each
partition equal to its release run's (run record *Area recovery for release
1.1*, section "Power by group"). The resolved constraints of its hand-off came
from scripts of later commits (`11f9218` to `26ded06`); release 1.1 ships
only what its own commit builds.

## Status

Main now mends seven defects at the ports (register access across resets,
ring reset in mid-traffic, enqueue rate into one slice, bad entries in the
port buffer, set rotation, one copy a cycle from one slice, checkers in mode
`shift`), each with a testbench test that failed before the mend
([runs/2026-12-22_port_defects.rst](runs/2026-12-22_port_defects.rst)). The
bench passes in both revisions. `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of commit `27d1891` (05:33 to 08:29 UTC, 22 December 2026,
`runs/signoff.csv`) gave:
- `mcs_slice` FAIL, 27 checks passed, only the release 1.1 goals missed:
  26,997 cells against 26,500 and 26.198 mW against 26.084 mW; setup +55.8
  ps, hold +10.2 ps at FF, mutants 100% and 100%
- `mcs_slice_eco` FAIL, 28 passed, the same goals (26.202 mW); ECO 51 cells
  added, none moved; setup +42.0 ps
- `mcs_collector` OPEN, 26 passed, its cell goal (36,691) as listed
- `mcs_top` and `mcs_top_eco` FAIL on `electrical` (45 scan-enable pins
  over the slew limit, worst 375 ps against 320 ps), `levels` and `goals`
- own checks: flat timing failed in every mode and corner on one hold path
  (`enq_queue[6]` into `u_enqueue_steer.skid_record[6]`, -8.4 ps at SS);
  the four-state run in both release orders, scan shift, grant to copy
  (7), hand-offs (90 checks each), equivalence and utilization passed

After that run two changes went into the top's flow, and neither has had a
full sign-off or a record run. The routed hold ECO repairs the scan-enable
tree's slew with `scan_en` free first, and it pads the input ports' hold
against minimum delays 25 ps lower, because flat timing takes the mean
clock arrival 11 to 23 ps earlier than the top alone does. The top rebuilt
at commit `6a04c5d` passed `make flat-timing` in all four runs (hold +34.4 ps
at SS, +10.0 ps at FF). A partial sign-off run on that top, `--only
slack,electrical,clocks,constrained`, passed all four checks: setup +31.3
ps, hold +2.1 ps. Open: the release 1.1 goals that the mends' logic exceeds
(slice cells and power), which the lock does not let the pending list name,
and a clean-checkout record run of both revisions at every level. The table
above still gives releases 1.0.1 and 1.1 (`d7ba40e`), not these runs.

Release 1.0.1 (commit `5365638`) is signed off at every level of both
revisions, the base and `eco` with the aged-first pick. Release 1.1 is not
signed off. Its record run of commit `d7ba40e` gave SIGNOFF PASS on both
slices and SIGNOFF OPEN on the collector, whose cell goal is 691 cells over
its aim of 36,000 (`signoff/pending`), and on both tops, whose `levels`
check reads the collector's OPEN. The release bars admit no open item, so
no release run was made; every other check of every level passed, with
every floorplan check and own check. [doc/status.rst](doc/status.rst) gives
the reasons and the work since.

Closed in release 1.1:
- the testbench and its data locked, and passing in both revisions
- scan chains stitched again in clock tree order, hold aims from routed
  trials: 2,118 hold buffers in the block against 13,459
- the top's slew buffers at their cause (the router's crosstalk cures): 209
  against 3,194
- the collector's comparators and counters as plain operators, proved equal
  to release 1.0.1's collector and reviewed: 33,284 cells after synthesis
  against 37,642
- the ECO on the new slice, 50 cells added and none moved
- power at every level below release 1.0.1's
- the hand-off's constraints read at each corner alone

Open:
- the collector's cell aim, 36,691 against 36,000 after eight attempts; it
  keeps release 1.1 from the release bars at the collector and both tops
- the collector's setup at sign-off, +37.3 ps against +48.5 ps in release
  1.0.1, from its clock tree in the lower strip
- mutant survivors under the locked bench: the collector's 12, 105 and 109,
  the `eco` slice's 0 and both tops' 100
- 157,925 cells as routed, against about 116,000 estimated
- sign-off's RTL proofs leave 6 points of the slice and of the top to random
  cycles, which the project's own proofs cover
- the SRAM macros are abstract, with typical timing views only
- CI takes 2,322 s on a quiet machine (35 of 35 steps at `de4c62c`), against
  about 20 minutes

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
