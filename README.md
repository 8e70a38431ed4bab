# Lichinga-MCS

Lichinga-MCS is the multicast credit scheduler of a VOQ fabric-interface chip.
It holds every multicast queue of the chip (24 queues in each of four slices),
collects credits for 64 destinations from four grant streams of the egress
schedulers, and turns queued descriptors into copy records on four
replication lanes, one copy record per slice per cycle while credits last.
Credits that no queue needs go back on two credit-return streams, and an
8-bit register ring reads and writes its settings and counts. It is written in
SystemVerilog and built in the ASAP7 kit at 900 MHz as a top level
(`mcs_top`) with four copies of a slice partition (`mcs_slice`, three SRAM
macros each) and one credit collector partition (`mcs_collector`).

![The routed top level: four slices along the south and the collector along
the north](doc/images/mcs_top.png)

Pictures of the routed slice and collector are in `doc/images/`.

## Targets and results

Two revisions are built. The base revision was frozen at commit `b29bb89`
(netlist freeze, below). Its figures come from the layouts of 14:58 to
15:06 UTC on 20 December 2026, built by `make` from that commit, and from
`make signoff SIGNOFF_FLAGS=--record` run from a clean checkout of the same
commit with an empty `build/`, which rebuilt the same layouts byte for byte
(the GDS files apart from their date records) and passed whole at 16:27 UTC
(`runs/2026-12-20_closure_signoff.rst`, `runs/signoff.csv`). The revision
`eco` adds the aged-first pick to the slice by a scripted ECO on the frozen
slice (`runs/2026-12-20_eco_signoff.rst`). Layout timing is the flow's own
report after routing, at SS with 5% OCV and 33 ps of setup uncertainty and
at FF with 8 ps of hold uncertainty. Where the sign-off run measures the
same figure, its value is given in parentheses.

| Target | Limit | `mcs_slice` | `mcs_collector` | `mcs_top` |
|---|---|---|---|---|
| Setup slack at SS after placement | no worse than -55 ps | +44.9 ps | +25.5 ps | +84.1 ps |
| Setup slack at SS after routing | at least 0 | +27.8 ps (+37.4) | +27.2 ps (+48.5) | +50.1 ps (+52.1) |
| Hold slack at SS and FF after routing | at least 0 | +8.5 and +9.3 ps (+8.9 at FF) | +22.9 and +9.9 ps (+9.6 at FF) | +25.3 and +5.9 ps (+4.6 at FF) |
| Setup slack in the slice's decision loop (`make loop-timing`) | at least 60 ps | +83.4 ps | | |
| Flat timing across the die, setup SS and hold FF | at least 0 | | | functional +27.2 and +5.9 ps, shift +883.5 and +5.9 ps |
| Router violations | 0 | 0 | 0 | 0 |
| SLVT share of cells | at most 35% | 1.8% | 8.2% | 3.6% |
| Utilization after placement | 52% and 50%, within 3 points | 53.8% | 49.8% | |
| Utilization after routing | sizing figure plus 6 points | 56.6% | 50.1% | channels 8.6 to 10.8 um |
| Outline (`die_area_um2` goal) | at most 11,000, 11,200 and 74,000 um2 | 10,750 um2 | 10,934 um2 | 72,507 um2 |
| Static IR drop (sign-off) | 1% a partition, 2% the top | 0.91% | 0.28% | 1.73% |
| Cells as routed | about 21,000, 20,000 and 12,000 | 28,488 | 41,648 | 21,299 |
| Copy records a cycle, drain phase (`copies_per_cycle`) | at least 4 | | | 4.000 |
| Grant to copy issue (`grant_to_copy_cycles`) | at most 11 cycles | | | 7 |
| Coverage of lines and branches | at least 90% | 100% and 100% | 100% and 100% | 99.8% and 99.5% |
| Mutants caught, all and control | at least 85% and 70% | 100% and 95% | 93% and 100% | 93% and 80% |
| Sign-off (`signoff run`) | SIGNOFF PASS | PASS, 28 checks | PASS, 27 checks | PASS, 29 checks |

The die is 381.456 x 190.08 um (2:1), each slice 82.944 x 129.6 um, and the
collector 361.584 x 30.24 um. The channels and strips are 8.6 to 10.8 um
wide, and sixteen 8 um M7 bands on a 24 um pitch reserve 34% of the M7
tracks. The block holds 176,899 cells as routed (four slices, the collector
and the top; `runs/cell_classes.rst`). The SRAM views are typical only, so
every path through a memory is an estimate, with a 10% derate on the
macros.

The revision `eco` (aged-first pick), by the scripted ECO on the frozen
slice (`make eco-mcs_slice`, then `make eco-mcs_top`, which keeps the top's
layout and re-times and re-merges it with the ECO slice) and `signoff run`
on its configurations (`runs/2026-12-20_eco_signoff.rst`):

| Target | Limit | `mcs_slice` (eco) | `mcs_top` (eco) |
|---|---|---|---|
| Cells added or moved by the ECO | at most 150 | 50 added, none moved, resized or removed | none (layout unchanged) |
| Setup slack at SS after the ECO | at least 0 | +25.0 ps (+34.7) | +50.1 ps (+52.1) |
| Hold slack at FF after the ECO | at least 0 | +9.3 ps (+8.8) | +5.9 ps (+4.6) |
| Setup slack in the decision loop | | +70.8 ps | |
| Flat timing, setup SS and hold FF | at least 0 | | functional +25.0 and +5.9 ps, shift +883.5 and +5.9 ps |
| Frozen clock tree, outline, ports and pins | unchanged | PASS, the aged pointer's two flops excepted | PASS, the whole top against the base |
| Scan chains | two flops longer a slice | 33,552 flops in eight chains | |
| Static IR drop (sign-off) | 1% a partition, 2% the top | 0.91% | 1.73% |
| Mutants caught, all and control | at least 85% and 70% | 100% and 95% | 97% and 85% |
| Sign-off (`signoff run`) | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks |

## Status

Netlist freeze of the base revision is declared at commit `b29bb89`. From
there the base revision's RTL, constraints and flow scripts change only for
a reason from a report, a review or a failing test, and `make` rebuilds the
base databases exactly; the clean-checkout run above did so. The revision
`eco` starts from those databases.

Before the freeze, in this closure:
- The slice's decision loop was restructured with every register kept, and
  the plain logic stays in `reference/` as the loop's reference: `make
  equivalence-loop` proves the two equal, register by register through
  their netlists, and fails on a planted difference. The loop keeps
  +83.4 ps at SS by its structure, with no setup repair margin
  (`runs/2026-12-20_loop_restructuring.rst`).
- The rotating order ranked the slot two after the pointer first, where the
  interface ranks the pointer's own slot first; the slice's pick and its
  memory port arbiter now follow the interface (commit `ca35b52`), and the
  bench checks the order between fresh heads.
- The collector is sized for its 7.4% placement growth and places at
  49.8%; the top's clock tree taps each channel on its own buffer, and the
  top pads hold on the extracted wires after routing
  (`runs/2026-12-20_top_clock_tree.rst`).
- The repair after detailed placement had used barred `xp` cells in the
  collector and the top; it now names the barred cells.
- The register block has its own copy of the port reset, whose path from
  the east edge had missed setup after global routing.
- Flat timing runs in the functional and shift modes at SS and FF; the
  decision loop's timing is an own check; the cells of every level are
  counted by class (`runs/cell_classes.rst`,
  `runs/2026-12-20_cell_classes.rst`).
- Surviving mutants were answered with better tests or shown equivalent
  (`tests/README.rst`, section on survivors).

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`, with the
  revision `eco`'s pick), the review table with both reviews (DR-1 to
  DR-24), the reference model and the full-size RTL of every unit.
- The self-checking testbench, run in the compiled simulator by sign-off
  and in the four-state simulator.
- The base revision signed off by the project's measure: one `make signoff`
  from a clean checkout passed whole, SIGNOFF PASS at every level, every
  floorplan check, and every own check (flat timing in both modes at SS and
  FF, SLVT share, utilization and channels, the decision loop's timing, the
  top's equivalence proof, the scan shift through all eight chains of
  33,544 flops, the four-state reset run and the grant-to-copy figure).
- Equivalence: the slice placed in CI, the routed top and the restructured
  loop are proved equal to their RTL; the ECO slice to the patched RTL.
- The revision `eco`: the aged-first pick specified in the interface, its
  RTL, model and bench as patches in `eco/`, and the ECO by netlist edits on
  the frozen routed slice, 50 cells added and none moved, proved equal to
  the patched RTL, with the clock tree, outlines, pins and the top unchanged
  and the two new flops on the rotating pointer's clock leaf and scan chain
  (`runs/2026-12-20_eco_signoff.rst`).
- Hand-off views of both revisions (`make handoff`, `make handoff
  HANDOFF_REVISION=eco`), each with a checked manifest of 36 files, and the
  integration notes (`doc/integration.rst`).
- CI (`bash .ci/run`): locked limits, model tests, testbench, mutants and
  coverage, the revision `eco`'s bench, synthesis, the slice through global
  placement and its equivalence proof, the loop's proof, the early sign-off
  checks of every level, the floorplan and scan checks, and the own
  scripts' bad inputs.

Open:
- The cell counts are above the requirements' estimates (176,899 against
  about 116,000), most of all in the collector, whose restructuring for
  timing took it from 29,000 to 42,000 cells, and at the top, whose hold and
  slew buffers take 5,747 cells. The plan now states the measured size.
- Hold at FF is thin at the top, +4.6 ps at sign-off, from `scan_in[6]`.
- The slice's IR drop reads 0.91% against sign-off's 0.70 V basis; against
  the plan's 630 mV basis its VDD drop is 1.01%. The partitions' feed
  points were written for the earlier outlines and leave one strap of each
  partition unfed, so their figures are pessimistic
  (`doc/integration.rst`, section on power).
- Mutants that survive the bench of `b29bb89`: the collector's 25 and 28
  and the top's 90, 91 and 99, each of which shifts a credit return by one
  cycle in a narrow state that no port check reaches yet; the top's 6, in
  the slice's decision loop (a credit counted up when an award meets a
  release that is due), not yet analysed; and the slice's 108, shown
  equivalent. The top's 24 and 105 are caught by the bench since
  (`tests/README.rst`, section on survivors).
- The loop's room varies with the nets kept for the ECO, from +55.8 to
  +123.2 ps over six routed slices; the committed set keeps +83.4 ps.
- After the freeze, the bench gained the order check between fresh heads
  and a check of paired destinations (commits `5e98ee1`, `882d933`); the
  clean-checkout sign-off ran the bench of `b29bb89`. CI runs the new bench
  at the top.
- `make signoff` signs off the base revision; the revision `eco` is signed
  off by `make signoff-eco` after it, which has not yet run whole from a
  clean checkout: its levels' runs and own checks were run one by one on
  the main build, where the revision's top first failed `levels` because
  the collector's GDS differed from the clean checkout's judged one in its
  date records (`runs/2026-12-20_eco_signoff.rst`).
- A rebuild repeats every database byte for byte except the GDS files,
  whose date records carry the time of the run.
- Release 1.0 is not marked, and `signoff run --release` has not run.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification as a plan: levels, clocks, resets, pipeline, budgets, floorplan, power grid, scan, and the derivation of the sizes and margins |
| `doc/interface.rst` | what is seen at the ports and registers, enough to verify from |
| `doc/design_review.rst` | the plan's review findings, their fixes and the tests or runs that cover them |
| `doc/integration.rst` | the integration notes: ports, budgets, clocks and resets, M7 bands, power, scan chains, the hand-off views and the two revisions |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tests/README.rst` | the testbench's runs and the generated cases |
| `tools/README.rst` | the tools, their versions and which tool runs each step |

## Building and testing

The tools are named in `tools/`, which holds every command line of the
synthesis, place-and-route, simulation and equivalence tools; the rest of the
project reaches them through `tools/tools.mk`. The project also needs the
installed sign-off command `signoff`, which judges every level, and
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`.

The test command is `bash .ci/run`. It checks the locked limits, runs the
reference model's tests, the testbench, mutants, coverage and the design
check through `signoff`, runs the own scripts on their bad inputs, the
four-state reset run on the RTL and the grant-to-copy figure, synthesizes
every level, places the slice through global placement and proves it equal
to the RTL, runs `signoff run --early` on every level, and holds the placed
slice and the flow's settings to the floorplan and scan targets. It ends
with a line `N passed, N failed`.

| Command | Result |
|---|---|
| `make` | synthesis, floorplan, power grid, scan and placement of every level, and their pictures |
| `make place-mcs_slice` (or `mcs_collector`, `mcs_top`) | one level through detailed placement |
| `make final-mcs_slice` (or `mcs_collector`, `mcs_top`) | one level through its clock tree, routing and GDS |
| `make views-mcs_slice` (or `mcs_collector`, `mcs_top`) | a level's LEF and its Liberty views, one corner a session |
| `make handoff` (add `HANDOFF_REVISION=eco` for the ECO) | every level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and constraints in `build/handoff/<revision>/`, with a checked manifest of sizes and sha256 |
| `make signoff` | every level from a clean checkout to GDS and views, then `signoff run` on the two partitions side by side and then on the top, the floorplan checks and the own checks below (add `SIGNOFF_FLAGS=--record` to renew `runs/signoff.csv`) |
| `make flat-timing`, `make slvt-share`, `make utilization` | flat timing at SS and FF in the functional and shift modes (`make flat-timing-slow`, `flat-timing-shift-fast` and so on for one run), the SLVT share, utilization and channels, on the routed levels |
| `make scan-shift`, `make four-state`, `make grant-to-copy` | the scan shift through every chain, the four-state reset run, the grant-to-copy figure |
| `make equivalence-top` | the proof of the routed top against the RTL |
| `make loop-timing`, `make bad-input-loop-timing` | the slice's decision loop at SS on the routed slice, against its 60 ps, and the same check against 500 ps, which must fail |
| `make equivalence-loop`, `make bad-input-equivalence-loop` | the proof of the restructured decision loop against the plain one, and the same proof on a planted difference, which must fail |
| `make cell-classes` | the routed cells of every level by class, written to `runs/cell_classes.rst` |
| `make check-bad-inputs`, `make bad-input-equivalence-top` | every own check on its bad input, which must fail |
| `make ci-place`, `make ci-equivalence` | the slice through global placement, then its equivalence proof, as CI runs them |
| `make routed-pictures` | the pictures in `doc/images/` |
| `make eco-sources`, `make eco-bench`, `make eco-function`, `make eco-bench-base` | the revision `eco`'s sources (the patches in `eco/` applied to a copy in `build/eco/src`), its bench, coverage and mutants through `signoff`, and its bench on the base RTL, which must fail |
| `make eco-mcs_slice`, `make eco-mcs_top` | the aged-first ECO on the base's routed slice, by netlist edits with incremental placement and routing, and the top's final report and GDS merge with the ECO slice, its layout unchanged |
| `make equivalence-mcs_slice_eco`, `make bad-inputs-eco`, `make eco-scan-shift` | the proof of the ECO slice against the patched RTL, the ECO's comparisons on their bad inputs, and the scan shift through the ECO slices |
| `make signoff-eco` | after `make signoff`: `signoff run` on the ECO slice and the top with it, then the own checks on the revision `eco`'s levels |

`build/` holds every result and is never committed. Point it at a cache
folder (`ln -s /var/cache/lichinga/build build`) to keep results between
checkouts; `make` creates a plain folder when it is missing.
