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

Main mends seven defects at the block's ports
([runs/2026-12-22_port_defects.rst](runs/2026-12-22_port_defects.rst)). Its
figures come from `make -j2 signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit `d3cd57a`, run from 01:39 to 03:10 UTC on 23 December
2026 (the same layouts and figures as the record run of `ecb28ad` on 22
December, whose RTL it keeps), and are set beside release 1.1's record run
of commit `d7ba40e` (21 December 2026), which had the same targets and aims.
Layout timing is the flow's report, at SS with 5% OCV and 33 ps of uncertainty and
at FF with 8 ps. Sign-off's value is in parentheses, and the revision
`eco`'s follows a slash. Paths through the SRAMs, which have typical views
only, are estimates.

| Target | Limit | `mcs_slice` 1.1 (base / eco) | `mcs_slice` main (base / eco) | `mcs_collector` 1.1 | `mcs_collector` main | `mcs_top` 1.1 (base / eco) | `mcs_top` main (base / eco) |
|---|---|---|---|---|---|---|---|
| Setup slack at SS after placement | no worse than -55 ps | +44.9 ps | +58.3 ps | +22.1 ps | +22.1 ps | +72.6 ps | +58.7 ps |
| Setup slack at SS after routing (and the ECO) | at least 0 | +36.6 / +36.8 ps (+48.4 / +45.9) | +38.8 / +16.2 ps (+55.8 / +42.0) | +34.3 ps (+37.3) | +34.3 ps (+37.3) | +57.8 ps (+58.8 / +58.8) | +21.1 ps (+31.3 / +31.3) |
| Hold slack at SS and FF after routing (and the ECO) | at least 0 | +12.4 and +11.3 / +11.3 ps (+10.1 / +10.3 at FF) | +12.6 and +11.2 / +11.2 ps (+10.2 / +10.2 at FF) | +17.5 and +11.0 ps (+10.2 at FF) | +17.5 and +11.0 ps (+10.2 at FF) | +25.1 and +10.4 ps (+7.2 / +7.2 at FF) | +34.4 and +10.1 ps (+2.1 / +2.1 at FF) |
| Setup slack in the slice's decision loop | at least 60 ps | +70.3 / +68.1 ps | +88.8 / +69.4 ps | | | | |
| Flat timing across the die, setup SS and hold FF | at least 0 | | | | | functional +35.1 / +35.1 and +6.6 / +8.4 ps, shift +865.6 and +6.6 / +8.4 ps | functional +35.1 / +15.0 and +10.0 / +8.7 ps, shift +851.9 and +10.0 / +8.7 ps |
| Router violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| SLVT share of cells | at most 35% | 1.9% | 3.1% | 10.3% | 10.3% | 1.9% | 2.4% |
| Utilization after placement | 52% and 50%, within 3 points | 53.8% | 53.8% | 49.7% | 49.7% | | |
| Utilization after routing | sizing figure plus 6 points | 54.6% | 54.7% | 49.8% | 49.8% | channels 9.9 to 10.8 um | channels 8.9 to 10.8 um |
| Outline (`die_area_um2` goal) | at most 11,000, 11,200 and 74,000 um2 | 10,750 um2 | 10,906 um2 | 10,251 um2 | 10,251 um2 | 72,507 um2 | 72,507 um2 |
| Static IR drop (sign-off), worst rail | 1% a partition, 2% the top | 0.66% | 0.72% | 0.35% | 0.35% | 1.77% | 1.74% |
| Power at TT on the workload (sign-off), no rise | 26.084 / 26.088, 7.085 and 115.714 / 115.730 mW | 26.072 / 26.076 mW | **26.198 / 26.202 mW, over** | 6.987 mW | 6.856 mW | 115.609 / 115.626 mW | **115.922 / 115.938 mW, over** |
| Cells as routed (`placed_cells` goal) | 26,500, 36,000 and 18,000 | 26,103 / 26,153 | **26,997, over by 497** / 27,048 | 36,691, **over by 691** | 36,691, **over by 691** | 16,822 | 16,933 |
| Cells added or moved by the ECO | at most 150 | 50 added, none moved | 51 added, none moved | | | none (layout unchanged) | none (layout unchanged) |
| Frozen clock tree, outline, ports and pins (revision `eco`) | unchanged | PASS | PASS | | | PASS | PASS |
| Scan chains | every flop, two flops longer a slice in `eco` | | | | | 33,544 / 33,552 flops in eight chains, in clock tree order | 33,591 / 33,599 flops in eight chains, in clock tree order |
| Copy records a cycle, drain phase (`copies_per_cycle`) | at least 4 | | | | | 4.000 | 4.000 |
| Grant to copy issue (`grant_to_copy_cycles`) | at most 11 cycles | | | | | 7 | 7 |
| Coverage of lines and branches | at least 90% | 100% and 100% / 100% and 99.5% | 100% and 100% / 100% and 100% | 100% and 100% | 100% and 100% | 99.8% and 99.5% / 99.8% and 99.3% | 99.8% and 99.5% / 99.8% and 99.6% |
| Mutants caught, all and control | at least 85% and 70% | 100% and 95% / 96.7% and 95% | 100% and 100% / 100% and 100% | 96.7% and 90% | 100% and 100% | 100% and 95% / 100% and 95% | 96.7% and 95% / 96.7% and 95% |
| Sign-off | SIGNOFF PASS | PASS, 28 / 29 checks (`--record`) | OPEN, 27 / 28 passed, `goals` open on the listed aims | OPEN, 26 checks passed, the cell goal open | OPEN, 26 checks passed, the cell goal open | OPEN, 28 / 29 checks passed, `levels` open on the collector | OPEN, 27 / 28 passed, `goals` open on the listed aims and `levels` on the partitions |

The decision loop of the revision `eco` (+69.4 ps) was measured after that
run by the loop's own check on the record run's `eco` slice; the run itself
measures the base's. The block holds 161,612 cells as routed (157,925 in
release 1.1), of which 2,031 are hold buffers and 246 slew buffers
([runs/cell_classes.rst](runs/cell_classes.rst)).

Release 1.0.1 (commit `5365638`) is the release that is signed off at every
level of both revisions, by its release run of 02:57 to 04:37 UTC on 21
December 2026 ([runs/2026-12-21_release_1.0.1.rst](runs/2026-12-21_release_1.0.1.rst)).
It builds from its commit: `git checkout 5365638`, then `make -j2 signoff
SIGNOFF_FLAGS=--release` with an empty `build/`. Its resolved constraints
came from scripts of later commits (`11f9218` to `26ded06`), so a rebuild of
its hand-off from its commit lacks them.

## Status

Main holds the mends of the seven port defects (register access across
resets, ring reset in mid-traffic, enqueue rate into one slice, bad entries
in the port buffer, set rotation, one copy a cycle from one slice for
entries that share destinations, checkers in mode `shift`), each with a
testbench test that failed before the mend. Both revisions pass every
sign-off check and every own check except the aims of release 1.1, which
stand in `signoff/pending` and leave every level OPEN:
- the slice's cells (26,997 against 26,500) and power (26.198 mW against
  26.084, and 26.202 against 26.088 in `eco`), which the mends' logic
  exceeds: 388 logic cells and 8 registers more after synthesis, 547 cells
  with synthesis's buffers (run record *Port defects*, section "Cells of
  each mend")
- the top's power (115.922 mW against 115.714, and 115.938 against 115.730
  in `eco`), through its slices
- the collector's cells (36,691 against 36,000), listed since release 1.1

Open besides:
- one copy a cycle when entries each name a new destination: with one or
  two busy sets a slice gives 36 and 72 copies in 128 cycles, and with three
  busy sets on random queues one or two lanes give 110 to 127 in about half
  of the drains. A credit need that counts every queued entry of a
  destination, with guards for stalled heads and scarce destinations, mends
  every case and passes the bench with checks for them (branch
  `spread-rate`, commit `8dad417`). Its slice needs an outline of 12,138 um2
  against the limit of 11,000, and the top's die of 381.456 x 190.08 um no
  longer holds the slices, so it is not on main, and neither are its checks,
  which fail here ([runs/2026-12-23_spread_rate.rst](runs/2026-12-23_spread_rate.rst))
- a credit that serves the open request of a dropped entry can stay in a
  slice while another of its sets reads: 192 cycles after its grant at a
  `RETURN_TIMEOUT` of 16, where the interface gives 56 (DR-33; mended on the
  branch)
- two mutant survivors in both tops: 104, shown equivalent by reasoning and
  a probe, and 20, for which a search of 85 rounds found no difference at
  the ports ([tests/README.rst](tests/README.rst), section "Mutant
  survivors")
- the top's input ports are padded for hold against a fixed 25 ps
  allowance, the difference measured between the top's mean clock arrival
  and the flat one; a layout whose trees shift needs it measured again, and
  `make flat-timing` would show the miss
- the reference model has no set places, so set rotation is checked by the
  bench's directed rounds alone
- the bench's twelve runs take 55 to 65 s in sign-off's simulator, over its
  40 s advisory
- 161,612 cells as routed, against about 116,000 estimated
- sign-off's RTL proofs leave 6 points of the slice and of the top to random
  cycles, which the project's own proofs cover
- the SRAM macros are abstract, with typical timing views only

CI took 1,168 s on a clean checkout of commit `db41594` (35 steps passed).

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
