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

## Targets and results

The figures come from the layout runs of 02:09 to 02:24 UTC on 20 December
2026, on the RTL of commit `e63c883` (`build/flow_runs.txt`, summarized in
`runs/README.rst`), and from the testbench run through `signoff` on commit
`037aa90`. Timing is the flow's own report after routing, at SS with 5% OCV
and 33 ps of setup uncertainty and at FF with 8 ps of hold uncertainty. None
of it is signed off. The slice's one full `signoff run` passed 23 checks,
among them slack, clocks, electrical, equivalence, routing, DRC and LVS, and
failed 5 (`runs/2026-12-20_slice_first_signoff.rst`); the collector and the
top have not had one.

| Target | Limit | `mcs_slice` | `mcs_collector` | `mcs_top` |
|---|---|---|---|---|
| Setup slack at SS after placement | no worse than -55 ps | +43 ps | +4 ps | -168 ps |
| Setup slack at SS after routing | at least 0 | +35 ps | +23 ps | +85 ps |
| Hold slack at SS and FF after routing | at least 0 | +13 and +5 ps | +27 and +7 ps | +31 and +6 ps |
| Setup slack kept on the slice's decision loop | at least 60 ps | +35 ps (whole slice) | | |
| Router violations | 0 | 0 | 0 | 0 |
| SLVT share of cells | at most 35% | 2.4% | 9.6% | 4.4% |
| Utilization | 52% slice, 50% collector | 55.4% | 53.9% | channels at most 12 um wide |
| Static IR drop | 1% partition, 2% top | not yet run | not yet run | not yet run |
| Cells as placed | about 21,000, 20,000 and 12,000 | 26,588 | 42,138 | 26,903 (13,927 of them buffers) |
| Copy records a cycle, drain phase (`copies_per_cycle`) | at least 4 | | | 4.000 |
| Grant to copy issue (`grant_to_copy_cycles`) | at most 11 cycles | | | 7 |
| Sign-off (`signoff run`) | SIGNOFF PASS | FAIL: 23 checks pass, 5 fail | not yet run | not yet run |

The die is 376.3 x 187.9 um (2:1), each slice 81.6 x 129.1 um, and the
collector 356.4 x 28.6 um. The channels and strips are 9.2 to 10.8 um wide,
and sixteen 8 um M7 bands on a 24 um pitch reserve 34% of the M7 tracks.
The SRAM views are typical only, so every path through a memory is an
estimate, with a 10% derate on the macros.

## Status

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table,
  the reference model and the full-size RTL of every unit, with 24 queues a
  slice, the number that trial synthesis showed came nearest the planned size
  (`runs/2026-12-20_queue_count.rst`).
- The self-checking testbench: all 12 runs pass on the RTL in the compiled
  simulator and the four-state simulator, with the throughput and latency
  figures above.
- Every level synthesized, floorplanned, gridded, scanned, placed, given a
  clock tree and routed to GDS at 1.111 ns, with positive setup and hold
  slack in the flow's own reports.
- CI (`bash .ci/run`): locked limits, model tests, testbench, mutants,
  synthesis, the slice through global placement, the early sign-off checks
  of every level and the floorplan and scan checks.

Open, with the figures in `signoff/pending`:
- The equivalence proof of the placed slice against its RTL ends undecided
  at its 1,500 s budget on the 24-queue slice, which CI counts as open, not
  passed. The 32-queue slice before it was proved in 11 s, and sign-off's own
  equivalence and RTL checks pass on the routed slice.
- The slice's sign-off fails gate-level simulation, because the collector's
  RTL assertions fire on the random start state before the reset acts, and
  mutants (22 of 30 caught in that run), structure, IR feed points and the
  record.
- Control mutants: 11 of 20 are caught, against 14. The survivors sit in the
  collector's high-water margin and return-offer logic, restructured for
  timing; no bench run reaches them yet.
- The top misses the placement target (-168 ps) before its clock tree is
  built, although it routes with +85 ps. The slice keeps 35 ps, not 60 ps, on
  its worst path after routing.
- The full `signoff run` at every level, the IR analysis, coverage, the
  project's own scripts (flat timing, SLVT share, scan shift simulation, the
  four-state reset simulation), the RTL freeze and the aged-first ECO.
- The placed cell counts are above the requirements' estimates, most of all
  in the collector, whose restructuring for timing took it from 29,000 to
  42,000 cells.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification as a plan: levels, clocks, resets, pipeline, budgets, floorplan, power grid, scan, and the derivation of the sizes and margins |
| `doc/interface.rst` | what is seen at the ports and registers, enough to verify from |
| `doc/design_review.rst` | the plan's review findings, their fixes and the tests or runs that cover them |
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
reference model's tests, the testbench, mutants and the design check through
`signoff`, synthesizes every level, places the slice through global placement
and proves it equal to the RTL, runs `signoff run --early` on every level, and
holds the placed slice and the flow's settings to the floorplan and scan
targets. It ends with a line `N passed, N failed`.

| Command | Result |
|---|---|
| `make` | synthesis, floorplan, power grid, scan and placement of every level, and their pictures |
| `make place-mcs_slice` (or `mcs_collector`, `mcs_top`) | one level through detailed placement |
| `make final-mcs_slice` (or `mcs_collector`, `mcs_top`) | one level through its clock tree, routing and GDS |
| `make signoff` | every level from a clean checkout to GDS and its views, then `signoff run` on each |
| `make ci-place`, `make ci-equivalence` | the slice through global placement, then its equivalence proof, as CI runs them |

`build/` holds every result and is never committed. Point it at a cache
folder (`ln -s /var/cache/lichinga/build build`) to keep results between
checkouts; `make` creates a plain folder when it is missing.
