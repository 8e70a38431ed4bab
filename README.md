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

The figures are those of release 1.0.1, commit `5365638`, from its release
run of 02:57 to 04:37 UTC on 21 December 2026
([runs/2026-12-21_release_1.0.1.rst](runs/2026-12-21_release_1.0.1.rst)). Layout
timing is the flow's report after routing, at SS with 5% OCV and 33 ps of
uncertainty and at FF with 8 ps. Sign-off's value is in parentheses, and the
revision `eco`'s follows a slash. Paths through the SRAMs, which have typical
views only, are estimates.

| Target | Limit | `mcs_slice` (base / eco) | `mcs_collector` | `mcs_top` (base / eco) |
|---|---|---|---|---|
| Setup slack at SS after placement | no worse than -55 ps | +44.9 ps | +25.5 ps | +84.1 ps |
| Setup slack at SS after routing (and the ECO) | at least 0 | +27.8 / +25.0 ps (+37.4 / +34.7) | +27.2 ps (+48.5) | +50.1 ps (+52.1) |
| Hold slack at SS and FF after routing (and the ECO) | at least 0 | +8.5 and +9.3 / +9.3 ps (+8.9 / +8.8 at FF) | +22.9 and +9.9 ps (+9.6 at FF) | +25.3 and +5.9 ps (+4.6 at FF) |
| Setup slack in the slice's decision loop | at least 60 ps | +83.4 / +70.8 ps | | |
| Flat timing across the die, setup SS and hold FF | at least 0 | | | functional +27.2 / +25.0 and +5.9 ps, shift +883.5 and +5.9 ps |
| Router violations | 0 | 0 | 0 | 0 |
| SLVT share of cells | at most 35% | 1.8% | 8.2% | 3.6% |
| Utilization after placement | 52% and 50%, within 3 points | 53.8% | 49.8% | |
| Utilization after routing | sizing figure plus 6 points | 56.6% | 50.1% | channels 8.6 to 10.8 um |
| Outline (`die_area_um2` goal) | at most 11,000, 11,200 and 74,000 um2 | 10,750 um2 | 10,934 um2 | 72,507 um2 |
| Static IR drop (sign-off), worst rail | 1% a partition, 2% the top | 0.66% | 0.28% | 1.73% |
| Cells as routed | about 21,000, 20,000 and 12,000 | 28,488 / 28,538 | 41,648 | 21,299 |
| Cells added or moved by the ECO | at most 150 | 50 added, none moved, resized or removed | | none (layout unchanged) |
| Frozen clock tree, outline, ports and pins (revision `eco`) | unchanged | PASS, the aged pointer's two flops excepted | | PASS, the whole top against the base |
| Scan chains | every flop, two flops longer a slice in `eco` | | | 33,544 / 33,552 flops in eight chains |
| Copy records a cycle, drain phase (`copies_per_cycle`) | at least 4 | | | 4.000 |
| Grant to copy issue (`grant_to_copy_cycles`) | at most 11 cycles | | | 7 |
| Coverage of lines and branches | at least 90% | 100% and 100% / 100% and 99.5% | 100% and 100% | 99.8% and 99.5% / 99.8% and 99.3% |
| Mutants caught, all and control | at least 85% and 70% | 100% and 95% / 100% and 95% | 100% and 100% | 100% and 100% / 100% and 100% |
| Sign-off (`signoff run --release`) | SIGNOFF PASS | PASS, 29 / 30 checks | PASS, 28 checks | PASS, 30 / 31 checks |

## Status

Both revisions, the base and `eco` with the aged-first pick, are signed off
at every level by the release run of commit `5365638` (release 1.0.1), and
`signoff/pending` is empty. Release 1.0 (commit `1a645fd`) had the same
layouts and an older bench. [doc/status.rst](doc/status.rst) gives the
reasons and the work since.

Closed:
- specification, review, reference model, full-size RTL and testbench
- the decision loop restructured and proved equal to the plain logic
- every routed level and the ECO slice proved equal to their RTL
- the ECO, 50 cells added and none moved, frozen items unchanged
- every mutant of the tops' draws caught, and the netlist runs of every level passing
- hand-off views of both revisions, with each mode's constraints resolved to numbers

Open:
- Sign-off's RTL proofs leave 6 points of the slice and of the top to random
  cycles, which the project's own proofs cover.
- 176,899 cells as routed, against about 116,000 estimated.
- Hold at FF is thin at the top, +4.6 ps.
- The SRAM macros are abstract, with typical timing views only.
- The resolved constraints keep one reference register for both corners, so
  a port's slack read one corner at a time moves by up to 2.4 ps.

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
