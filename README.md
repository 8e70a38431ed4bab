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

The figures come from the routed runs of 10:01 to 10:06 UTC on 20 December
2026, built by `make` from commit `cf4b941` (`build/flow_runs.txt`,
summarized in `runs/README.rst`), and from the full `signoff run` of each
level on those layouts (`runs/2026-12-20_full_signoff.rst`). Layout timing is
the flow's own report after routing, at SS with 5% OCV and 33 ps of setup
uncertainty and at FF with 8 ps of hold uncertainty. Where the sign-off run
measures the same figure, its value is given in parentheses.

| Target | Limit | `mcs_slice` | `mcs_collector` | `mcs_top` |
|---|---|---|---|---|
| Setup slack at SS after placement | no worse than -55 ps | +68 ps | +24 ps | +46 ps |
| Setup slack at SS after routing | at least 0 | +99 ps (+108) | +27 ps (+41) | +38 ps (+44.0) |
| Hold slack at SS and FF after routing | at least 0 | +13 and +5 ps (+4.7 at FF) | +23 and +9 ps (+9.0 at FF) | +21 and +6 ps (+10.8 at FF) |
| Setup slack in the slice's decision loop | at least 60 ps | +99 ps (whole slice) | | |
| Flat timing across the die, setup SS and hold FF, functional and shift modes | at least 0 | | | +29.5 and +11.4 ps, shift +860.9 and +11.4 ps (run of 13:07 from commit `99ecf8c`) |
| Router violations | 0 | 0 | 0 | 0 |
| SLVT share of cells | at most 35% | 2.3% | 9.3% | 4.1% |
| Utilization after placement | 52% and 50%, within 3 points | 53.8% | 53.3% (missed) | |
| Utilization after routing | sizing figure plus 6 points | 56.6% | 53.7% | channels 9.9 to 10.8 um |
| Static IR drop, VDD and VSS | 1% a partition, 2% the top | 0.74% and 0.72% | 0.28% and 0.27% | 1.72% and 1.74% |
| Cells as routed | about 21,000, 20,000 and 12,000 | 27,976 | 41,893 | 22,959 |
| Copy records a cycle, drain phase (`copies_per_cycle`) | at least 4 | | | 4.000 |
| Grant to copy issue (`grant_to_copy_cycles`) | at most 11 cycles | | | 7 |
| Coverage of lines and branches | at least 90% | 100% and 99.5% | 100% and 100% | 99.8% and 99.3% |
| Mutants caught, all and control | at least 85% and 70% | 90% and 80% | 93% and 95% | 97% and 75% |
| Sign-off (`signoff run`) | SIGNOFF PASS | PASS, 27 checks | PASS, 26 checks | PASS, 29 checks |

The die is 378.0 x 190.08 um (2:1), each slice 82.08 x 129.87 um, and the
collector 358.128 x 28.62 um. The channels and strips are 9.9 to 10.8 um
wide, and sixteen 8 um M7 bands on a 24 um pitch reserve 34% of the M7
tracks. The block holds 176,756 cells as routed (four slices, the collector
and the top). The SRAM views are typical only, so every path through a
memory is an estimate, with a 10% derate on the macros.

## Status

RTL freeze was declared at commit `03d7c73`. One RTL change followed, for a
case of a second review of the plan (design review DR-22): a set's place now
passes at a finish to a head that has reached `AGE_LIMIT` or `DROP_LIMIT`,
whichever is less, so that a queue served steadily no longer keeps a
set-mate waiting until its head is dropped (commit `769c96c`,
`runs/2026-12-20_turn_rule.rst`). The frozen RTL had passed sign-off at the
slice and the collector and failed only the top's IR drop (VSS 2.51%); those
runs are recorded too.

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table
  with both reviews (DR-1 to DR-24), the reference model and the full-size
  RTL of every unit, with 24 queues a slice.
- The self-checking testbench, with the throughput and latency figures above
  and a directed test for each case of the second review, run in the
  compiled simulator by sign-off and in the four-state simulator.
- Every level scanned, given its clock tree, routed to GDS with no router
  violation and written out as views, one corner a session.
- SIGNOFF PASS on every level: the slice, the collector and the top, with the
  partitions' reports read by the top's run. `make signoff` from a clean
  checkout rebuilt every level and repeated these verdicts and figures in
  112 minutes, and every own check passed in it. It still ends with a
  failure, the collector's placed utilization below, so the design is not
  signed off by the project's measure until that closes.
- Equivalence: the slice placed in CI and the routed top are proved equal to
  the RTL (`make ci-equivalence`, `make equivalence-top`).
- The project's own checks, each seen to fail on a bad input: flat timing at
  SS and FF, the SLVT share, utilization and channels, a scan shift through
  all eight chains (33,544 flops), a four-state reset simulation on the RTL
  and on the routed netlists, the grant-to-copy figure and the top's
  equivalence proof. All of them pass on the build of 10:06.
- CI (`bash .ci/run`): locked limits, model tests, testbench, mutants,
  coverage, synthesis, the slice through global placement and its
  equivalence proof, the early sign-off checks of every level, the floorplan
  and scan checks, and the own scripts' bad inputs.

Open, with the figures in `signoff/pending`:
- The placed collector fills 53.3% of its core, where the floorplan check
  allows 50% and 3 points. The outline is sized at 49.6% from the
  synthesized area, and repair at placement adds 3.7 points. A trial that
  sized the collector for that growth met the window, but the top's tree
  then spread its own port registers, and the top missed hold at FF by
  21 ps (`runs/2026-12-20_collector_sizing_trial.rst`).
- The cell counts are above the requirements' estimates, most of all in the
  collector, whose restructuring for timing took it from 29,000 to 42,000
  cells as routed.
- Hold at FF is thin in the slice, +4.7 ps at sign-off.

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
