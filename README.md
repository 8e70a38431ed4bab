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

## Release 1.0

Release 1.0 is commit `1a645fd`: both revisions, the
base and the revision `eco` with the aged-first pick, signed off at every
level. `make -j2 signoff SIGNOFF_FLAGS=--release` ran from a clean checkout
of that commit,
with an empty `build/` and an empty environment but for the tools' paths,
from 20:26 to 21:58 UTC on 20 December 2026. It rebuilt both
revisions from the committed files, ran `signoff run --release` on every
level of each (the release bars: no item may be open, and the main figures
must lie within 2% of `runs/signoff.csv`), the floorplan checks and every
own check, and ended with `sign-off: both revisions, every level and every
own check passed` (`runs/2026-12-20_release_1.0.rst`). Every figure below
comes from that run unless it names another. The layouts it built are
byte for byte those of the frozen base (commit `b29bb89`, layouts of 14:58
to 15:06 UTC) and of the ECO on it (15:08 UTC), the GDS files now included.

## Targets and results

Layout timing is the flow's own report after routing, at SS with 5% OCV and
33 ps of setup uncertainty and at FF with 8 ps of hold uncertainty. Where
the sign-off run measures the same figure, its value is given in
parentheses. Where the revision `eco` differs from the base, its value
follows the base's after a slash; the collector is the same in both.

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
| Mutants caught, all and control | at least 85% and 70% | 100% and 95% / 100% and 95% | 100% and 100% | 96.7% and 90% / 96.7% and 90% |
| Sign-off (`signoff run --release`) | SIGNOFF PASS | PASS, 29 / 30 checks | PASS, 28 checks | PASS, 30 / 31 checks |

The die is 381.456 x 190.08 um (2:1), each slice 82.944 x 129.6 um, and the
collector 361.584 x 30.24 um. The channels and strips are 8.6 to 10.8 um
wide, and sixteen 8 um M7 bands on a 24 um pitch reserve 34% of the M7
tracks. The block holds 176,899 cells as routed in the base and 177,099 in
the revision `eco` (four slices, the collector and the top;
`runs/cell_classes.rst`). The SRAM views are typical only, so every path
through a memory is an estimate, with a 10% derate on the macros. The
revision `eco` is made by a scripted ECO on the frozen slice (`make
eco-mcs_slice`, then `make eco-mcs_top`, which keeps the top's layout and
re-times and re-merges it with the ECO slice;
`runs/2026-12-20_eco_signoff.rst`).

## Status

Signed off: both revisions, at every level, by the release run above:
SIGNOFF PASS with the release bars on `mcs_slice`, `mcs_collector` and
`mcs_top` of the base and on `mcs_slice_eco` and `mcs_top_eco`, every
floorplan check, and every own check of each revision (flat timing in both
modes at SS and FF, SLVT share, utilization and channels, the decision
loop's timing, the top's equivalence proof, the ECO slice's proof against
the patched RTL, the scan shift through all eight chains, the four-state
reset run on the routed netlists and the grant-to-copy figure). No item is
pending (`signoff/pending` holds no row). The commits after `1a645fd` add
own proofs of the routed partitions to `make signoff` (run on the release
build, both equivalent), add bench phases that catch the top's three
surviving mutants (commit `5e40692`), and change documents and reports.
With that bench the mutant checks catch 100% and 95% in the slice of each
revision (108 shown equivalent), 96.7% and 100% in the collector (14 shown
equivalent, its proof unfinished under load) and 100% and 100% at the top
of each revision (CI of 22:32 UTC and the checks of 22:32 to 23:06 UTC on
the release build).

Netlist freeze of the base revision was declared at commit `b29bb89`. From
there the base revision's RTL, constraints and flow scripts change only for
a reason from a report, a review or a failing test, and `make` rebuilds the
base databases exactly. Since the freeze, the flow writes each GDS with
fixed date records, since a rebuilt collector GDS that differed from the
judged one in its dates alone had failed the revision `eco`'s `levels`
check (commit `5835c7a`), and the IR analyses feed every M7 strap and M6
row that the top joins to a partition (commits `acb1523`, `88f50ba`). The
bench gained phases that answer the surviving mutants, and the routed
partitions' own proofs joined `make signoff`.

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`, with the
  revision `eco`'s pick), the review table with both reviews (DR-1 to
  DR-24), the reference model and the full-size RTL of every unit.
- The self-checking testbench, run in the compiled simulator by sign-off
  and in the four-state simulator.
- The decision loop restructured with every register kept, the plain logic
  kept in `reference/`, and `make equivalence-loop` proving the two equal
  (`runs/2026-12-20_loop_restructuring.rst`); the loop keeps +83.4 ps at SS
  by its structure, +70.8 ps after the ECO.
- Equivalence: every routed level against its RTL in one full proof, the
  restructured loop against the plain logic, and the ECO slice against the
  patched RTL (below, and `tools/proofs.rst` for the reports' lines).
- The revision `eco`: the aged-first pick specified in the interface, its
  RTL, model and bench as patches in `eco/`, and the ECO by netlist edits
  on the frozen routed slice, 50 cells added and none moved, with the clock
  tree, outlines, pins and the top unchanged and the two new flops on the
  rotating pointer's clock leaf and scan chain.
- Mutants: every survivor of the sign-off draws is caught by a bench run or
  shown equivalent (`tests/README.rst`, section on mutant survivors); the
  release's draw left the top's 6, 90 and 91, which the bench of commit
  `5e40692` catches.
- Hand-off views of both revisions (`make handoff`, `make handoff
  HANDOFF_REVISION=eco`), each with a checked manifest of 36 files, and the
  integration notes (`doc/integration.rst`).
- CI (`bash .ci/run`): locked limits, model tests, testbench, mutants and
  coverage, the revision `eco`'s bench, synthesis, the slice through global
  placement and its equivalence proof, the loop's proof, the early sign-off
  checks of every level, the floorplan, feed-point and scan checks, and the
  own scripts' bad inputs.

Open:
- Release 1.0 was signed off with the bench of `1a645fd`, whose top draw
  left mutants 6, 90 and 91 (96.7% and 90%, above their bars); the bench
  that catches them came after the release and has not been through a
  whole `make signoff`, only the bench, coverage and mutant checks.
- Sign-off's RTL proof of the slice rests 6 of its 18,991 compare points
  (the drop counters `u_output.stat_drop`) and that of the top 6 of 17,237
  (`u_registers.grant_increment`) on 20,000 random cycles. The project's
  own proofs of the routed slice and top against the RTL cover those points
  in full.
- The cell counts are above the requirements' estimates (176,899 against
  about 116,000), most of all in the collector, whose restructuring for
  timing took it from 29,000 to 42,000 cells, and at the top, whose hold and
  slew buffers take 5,747 cells. The plan states the measured size.
- Hold at FF is thin at the top, +4.6 ps at sign-off, from `scan_in[6]`.
- The loop's room varies with the nets kept for the ECO, from +55.8 to
  +123.2 ps over six routed slices; the committed set keeps +83.4 ps.
- The bench's twelve runs take 47 s together on a quiet machine and up to
  62 s under load, over the 40 s that sign-off advises for its gate-level
  and mutant runs (a note, not a failure).
- The SRAM macros are the kit's abstract memories, with typical timing
  views only and no layout in the GDS (`doc/integration.rst`, open items).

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
| `make signoff` | both revisions from a clean checkout to GDS and views (the revision `eco` by its ECO), then `signoff run` on the three partitions (`mcs_slice`, `mcs_collector`, `mcs_slice_eco`) side by side and then on both tops, the floorplan checks and every own check of each revision; add `SIGNOFF_FLAGS=--release` for the release bars or `SIGNOFF_FLAGS=--record` to renew `runs/signoff.csv`. `make signoff-base` and `make signoff-eco` judge one revision |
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

### Equivalence proofs

| Proof | How to rerun it | Report |
|---|---|---|
| The restructured decision loop against the plain logic in `reference/` | `make equivalence-loop`; `make bad-input-equivalence-loop` must fail | `build/equivalence_loop/report.json` |
| Each routed level against its RTL | `make equivalence-top`, `make equivalence-mcs_slice EQ_NETLIST=build/mcs_slice/final.v` and `make equivalence-mcs_collector EQ_NETLIST=build/mcs_collector/final.v`, each in one step (`make bad-input-equivalence-top` and `make bad-input-equivalence-slice` must fail); and sign-off's own pair, `signoff run signoff/LEVEL.toml --only rtl,equiv --out build/proofs/LEVEL` (`rtl`: the synthesized netlist against the RTL, `equiv`: the routed netlist against the synthesized one) | `build/LEVEL/equivalence/check.log`, `build/proofs/LEVEL/report.json` |
| The ECO slice against the patched RTL | `make equivalence-mcs_slice_eco`, and `signoff run signoff/mcs_slice_eco.toml --only rtl,equiv --out build/proofs/mcs_slice_eco`; `make bad-input-equivalence-mcs_slice_eco` must fail | `build/eco/mcs_slice/equivalence/check.log` |

`make signoff` runs all of them but the loop's proof, which CI runs (the
partitions' one-step proofs from commit `4269d91` on; they were run on the
release build at 22:00 to 22:02 UTC). The lines of their reports from the
release are in `tools/proofs.rst`.

`build/` holds every result and is never committed. Point it at a cache
folder (`ln -s /var/cache/lichinga/build build`) to keep results between
checkouts; `make` creates a plain folder when it is missing.
