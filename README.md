# Quemado-AHM antenna health monitor

Quemado-AHM is the antenna health monitor of a 64-antenna massive-MIMO radio
unit, built in ASAP7 for 1.06 GHz. It takes the uplink frequency-domain
samples of every antenna from the FFT, eight samples a cycle, and accumulates
power, noise floor, IQ image, DC offset and reference correlation per antenna
and subband over each slot. After every slot it reduces them to five
log-domain metrics per antenna, flags each antenna whose metric stands apart
from its 3x3 panel neighbours, and sends the results on a 64-bit AXI4-Stream
and a 64-bit alarm vector. Four slices (`ahm_slice`) and a statistics
partition (`ahm_stats`) are hardened on their own and placed in one top
(`ahm_top`), with 35 SRAM macros in all. Two revisions ship: the base, and
the clipping revision (`eco/`), in which a sample flagged as ADC-clipped
updates no accumulator and is counted per slice.

![ahm_top, routed: four slices, the statistics partition on the east, the north and south strips](runs/ahm_top.png)

`ahm_top` as routed in make signoff 4, commit 9d6a7fc (supply straps
hidden; `scripts/image.tcl`).

## Where it stands

Figures below come from make signoff 4: `make -j3 -k signoff` in a clean
checkout of commit 9d6a7fc on an empty build folder, one run that carried
all five levels, the project's own checks, the flow's timing reports and
the hand-off of both revisions through (`runs/make_signoff_4.rst`), unless
a row names another run. The last commit with a change to the flow or the
checks is 9243ab5, which release 1.1 names; it changes only the flat
timing check, which crashed on the spare flops in make signoff 4 and was
run again on that run's databases. The RTL is frozen at commit 957c32a:
from there on an RTL change needs a reason from a report, a review or a
failing test, and says so in its commit. The clipping revision changes the
RTL only through `eco/clip.patch`.

- `ahm_slice`: **SIGNOFF PASS**, 28 checks (the run renewed
  `runs/signoff.csv`, so `record` was written, not compared).
- `ahm_stats`: **SIGNOFF PASS**, 28 checks.
- `ahm_top`: **SIGNOFF PASS**, 30 checks, `drc` (346 windows), `ir`,
  `levels`, the outline goals and the four planted faults among them.
- `ahm_slice_eco` (clipping revision of the slice): **SIGNOFF PASS**, 29
  checks, `frozen` and `equiv` among them, with 54 cells added, 13 removed
  and none moved.
- `ahm_top_eco` (clipping revision of the top): **not signed off**.
  Its whole sign-off, `drc` included (346 windows), passed 30 checks and
  left `frozen` open (SIGNOFF OPEN): `frozen` stops because its start
  layout equals the final one, since the revised top's own layout is the
  base top's byte for byte. It is a `tool:` row in `signoff/pending`, and
  `make check-top-eco-unchanged` compares the files in its place and
  passes. This alone keeps the revised top from SIGNOFF PASS.
- The release bars (`signoff run --release`, with `record` compared) pass at
  `ahm_slice`, `ahm_stats` and `ahm_slice_eco` on databases equal to make
  signoff 4's byte for byte; and at `ahm_top` (31 checks); it was not run at `ahm_top_eco`, where `frozen` would fail it (`runs/release_3.rst`).
- The project's own checks: spares, scan shift of every level, reset, latency,
  pass count, SRAM power and the revised top's files passed in make
  signoff 4; flat timing stopped there on the spare flops, and after
  commit 9243ab5 passed on the same databases for both tops.

## Releases

Releases are named by commit; the repository holds no tags
(`doc/release.rst`).

- Release 1.0, commit 3679051: both revisions signed off with their
  hand-off, make signoff 3 (`runs/make_signoff_3.rst`).
- Release 1.1, commit 9243ab5: spare cells in every level for metal-only
  changes, the timing ECO on sign-off's parasitics with 15 ps of setup kept
  at the top, and a hand-off that repeats byte for byte (36 of 36 files per
  revision from two builds, `runs/handoff_4.rst`). Its layouts and views
  are make signoff 4's.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock | 0.943 ns at SS, hold at FF, 5% OCV | slice setup +26.7 ps, hold +10.1 ps; stats setup +40.8 ps, hold +7.7 ps | whole sign-off, make signoff 4 |
| core clock, top | as above | setup +26.4 ps (release 1.0: +4.0 ps), hold +9.9 ps, on the partitions' views; the flow's timing report gives the same (`runs/ahm_top_timing_2.rst`) | whole top sign-off, make signoff 4 |
| flat timing | as above, all levels' netlists and parasitics | setup at SS +26.7 ps inside the levels and +26.4 ps on the port paths, against the top's own budgets; hold at FF +10.1 ps inside and +9.9 ps at the ports, in both modes, both tops; 218 spare flops, clock tied, left out | `make checks`, `make checks-eco` on make signoff 4's databases |
| throughput | 8 samples a cycle | 8.0 (bench `FIGURE samples_per_cycle`) | bench in sign-off, make signoff 4 |
| statistics pass | at most 40,000 cycles | 8,555 cycles at the bench's load; 6,554 with the input idle, as the specification's schedule gives | bench in sign-off; `ahm_top_extra_tb` |
| latency, lane to bank write | at most 12 cycles | 11 to 12 cycles | `make checks`, make signoff 4 |
| SLVT share | at most 28% | slice 11.0%, stats 5.2%, top 5.8% of cells | `make check-floorplan CHECK_STAGE=final`, make signoff 4 |
| utilization | 56% per partition | slice 58.54%, stats 60.27% (after tree, repair and spares) | `make check-floorplan CHECK_STAGE=final`, make signoff 4 |
| channels | at most 10 um | 4 x 9.99 um | `make check-floorplan LEVEL=ahm_top CHECK_STAGE=final`, make signoff 4 |
| outlines | as set at RTL freeze, locked as die-area goals | slice 199.962 x 133.920 um, stats 79.434 x 79.110 um, top 953.478 x 171.450 um | sign-off `goals`, make signoff 4 |
| routing layers | partitions M6, top M7 | met | sign-off `routing`, floorplan check |
| static IR drop | 2% per partition, 1% top | slice 0.53%, stats 1.06%, top 0.631% | sign-off `ir`, make signoff 4 |
| DRC | no class beyond a stock block's | every level passes (slice 56, stats 36, tops 346 windows); the router left 0 violations at every level | sign-off `drc`, make signoff 4 |
| SRAM power | 3 mW and 0.4 mW per macro assumed | 3.004 to 3.015 mW per 256x128, 2.40 mW per 64x21 | `make checks`, make signoff 4 |
| cells (estimates) | slice 24,000, stats 20,000, top 10,000 | synthesis 20,152, 19,022, 7,668 | sign-off `size`, make signoff 4 |
| placed instances | about 126,000 and 35 SRAMs | 167,637 standard cells with taps, tree, repair and spares, without fill and decap, and 35 SRAMs; of them 1,417 spare cells (`doc/specification.rst`, Sizes as built) | final DEFs, make signoff 4 |
| spare cells | (issue: about 1%, at most 2%) | slice 247, stats 234, top 195: 0.83%, 0.91%, 1.21% of the standard-cell area; furthest cell 39.8, 21.3, 142.7 um from a group against 52.2, 24.1, 201.6 um stated | `make check-spares`, make signoff 4 |
| power | (none locked) | slice 33.0 mW, stats 15.6 mW, top 155.4 mW in all | sign-off, make signoff 4 |
| scan | 8 chains a level, shifted through | all chains of all levels and of both revised levels shift; spare flops are on no chain | `make checks`, `make checks-eco`, make signoff 4 |
| ECO | at most 150 cells added or moved per slice | 54 added (11 of them flops, 1 a hold delay cell), 0 moved, 13 removed | sign-off `frozen` of `ahm_slice_eco`, make signoff 4 |
| hand-off | views of both revisions | 36 files per revision, read back; two builds of one commit equal byte for byte | make signoff 4, `runs/handoff_4.rst` |

## Closed and open

Closed:

- Specification, interface, integration notes, release notes and the design
  review with every finding (R1 to R9, S1 to S4) tied to a bench run
  (`doc/`).
- RTL of every level, the reference model and the self-checking top-level
  bench (12 runs); coverage and mutant scores pass at every level.
- Spare cells in every level (release 1.1): groups of 13 cells beside the
  likeliest fixes and on a grid, fixed before the clock tree by the flow
  stage `spares`, with their mix, reason, places and distances in the
  specification (Spare cells), their places in `runs/spare_groups_4.rst`,
  and `make check-spares`, seen to fail on a moved column of groups (the
  planted fault `spare_column_moved`, caught inside the top's sign-off).
- The timing ECO repairs on OpenROAD's extraction, as sign-off times: the
  slice's hold rose from +8.4 to +10.1 ps, and the top's worst setup is
  +26.4 ps, above the 15 ps target (`runs/ahm_top_timing_2.rst`).
- The hand-off repeats byte for byte: its SPEF files carry the commit's
  date, and two builds of commit d94e4e6 from empty folders gave the same
  36 files in each revision (`runs/handoff_4.rst`).
- One `make -j3 -k signoff` run in a clean checkout, make signoff 4 of
  commit 9d6a7fc, carried all five levels, the timing reports and the
  hand-off through on an empty build folder, each level's sign-off whole
  with `drc`, the extra benches and the planted faults. Its layouts equal
  byte for byte those of a first run of commit d94e4e6, whose top failed
  only on a planted fault that named a net renamed by the respin.
- The flow's final timing report extracts the final layout with OpenROAD,
  as sign-off does, and gives sign-off's figures to 0.1 ps, at all five
  levels, the revised ones included (`runs/make_signoff_4.rst`).
- Flat timing judges the top's port paths against the budgets of the top's
  own sign-off, and each own check was seen to fail once on a bad input;
  five of those faults are `[[fault]]` entries that sign-off plants
  (`runs/own_checks_1.rst`, `runs/make_signoff_4.rst`).
- Benches of each partition alone and a second top bench, given to
  sign-off as `[[extra_bench]]`: they catch slice mutants 95, 104 and 111,
  revised slice 96 and 105, stats 103 and top 104 (the revised top's 106)
  (`runs/ahm_slice_bench_1.rst`, `runs/ahm_stats_bench_1.rst`,
  `runs/ahm_top_bench_1.rst`). `make check-pass-count` runs 256 passes of
  the statistics partition and catches stats 16.
- The clipping revision: patch, bench run `clip`, layout change on the
  routed slice by script (`flow/lib/functional_eco.tcl`), see `doc/eco.rst`;
  the revised slice gives SIGNOFF PASS. It takes no spare cells.
- The floorplan check prints the top's utilization without a verdict, since
  the top has no target.

Open (each with its figure in `signoff/pending` where the command judges it):

- The revised top's `frozen`, a `tool:` row (see above), tried again with
  sign-off 1.6d in make signoff 4; it still stops. `signoff run --release`
  at the revised top was not run for release 1.1; it failed on this row
  alone at release 1.0 (`runs/release_2.rst`).
- No whole `make -j3 -k signoff` ran on the release commit 9243ab5 itself:
  make signoff 4 ran its parent 9d6a7fc, and 9243ab5 changes only the flat
  timing check, which then passed on that run's databases. A second build
  of 9d6a7fc's or 9243ab5's hand-off was not made; two builds of d94e4e6
  were (`runs/handoff_4.rst`).
- The lane capture clock gate reads +118.9 ps because the tree builder
  clocks it from a late branch in this respin; no step holds it there, and
  its enable still runs 173 um east and back (`runs/ahm_top_timing_2.rst`).
  The top's worst setup, +26.4 ps, is now on `res_tready` into the result
  registers, whose paths carry hold delay cells from the flow's 30 ps hold
  margin at the top.
- The statistics partition's hold is +7.7 ps in its sign-off, under the
  10 ps that the flow keeps in hand for flat timing; it has no timing ECO.
  It passes, and flat hold inside the levels reads +10.1 ps.
- Surviving mutants, each with the reason found by running it (the
  revised top's 12, 32, 104 and 107 are the base top's four below); make
  signoff 4 gave the same survivors as release 1.0:
  - top 12 and 102: a hold path through the register's own output whose
    flips cancel over the even spacing of an antenna's records, and a
    beat index that is only corrupted at a pass start that resets it. Only
    a test of the statistics partition with readback beats spaced unlike
    the slices' could reach them.
  - top 32: the ring's reset synchronizer releases one edge early, and the
    first status copy still lands before the earliest possible read.
  - top 105 and stats 6: an extra SRAM read whose data no output takes.
  - stats 10: bit 20 of a metric macro is written and never read.
  - stats 9: a clock gate's test pin; it only matters on an edge where a
    metric macro is enabled with the gate's enable low, and the next pass
    rewrites every word those edges write. A run with `scan_en` high also
    passed under it.
  - stats 16 survives in sign-off, whose bench budget cannot hold 255
    passes, and is caught by `make check-pass-count`.
  - At a release only the main benches count, so top 104 survives there
    too; the bars still pass.
- Note on the limits: the locked cell limits are twice the requirements'
  estimates, and synthesis may hold 1.5 times that, so a level up to three
  times its estimate would pass. Nothing fails under them, so it is not a
  pending row.

## Tools

The sign-off command `signoff` is required: it judges every level and
compares the locked limits itself. Synthesis, place and route, simulation
and equivalence checking use the tools listed, with their versions and the
step each one runs, in `tools/README.rst`. Pictures and the GDS merge use
OpenROAD and KLayout. The ASAP7 kit and its SRAM macros are read where they
are installed and are never copied into the repository.

## Running

```sh
make ci           # the test command: what CI (.ci/run) calls
make -j3 -k signoff  # every level and both revisions from a clean checkout to GDS, sign-off and the own checks
make eco LEVEL=ahm_top_eco ABSTRACT_FROM=final   # the clipping revision, from the base's routed databases
make checks-eco   # spares, scan shift, reset and flat timing of the clipping revision
make check-spares # the spare groups of every level's final layout
make handoff      # hand-off views of both revisions, read back, with manifests
make timing-reports  # every level's final timing as sign-off takes it
```

`make -j3 -k signoff` took 2 h 15 min in make signoff 4 (a clean checkout
of commit 9d6a7fc) on a 15-core machine with 47 GB of memory, the hand-off
and the flow's timing reports included, with release runs beside it. The
layouts of all five levels are built in the first 13 minutes, and the
rest is sign-off: the partitions side by side (16 to 26 minutes each), then
the two tops one after the other (40 and 38 minutes, `drc` most of it), and
the own checks and the hand-off (25 minutes). make signoff 3 took 4 h 35 min for release 1.0.
It needs the `signoff` command, OpenROAD, KLayout, Verilator, the tools of
`tools/README.rst`, the ASAP7 kit where it is installed, and about 20 GB
under `build/`. After a change that moves the figures, add
`SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`.

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at
every level, the patched bench of the clipping revision, the slice's flow
through placement with its checks and the equivalence proof,
`signoff run --early` at every level, and the floorplan and scan checks.
Generated files go to `build/`; make it a link to a folder outside the
checkout before the first run, for example
`mkdir -p /var/cache/quemado/build && ln -s /var/cache/quemado/build build`.
A make call that reaches the top's floorplan takes `ABSTRACT_FROM=final`, or
the partitions' views are written again from their placed layouts.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module a file, with wrappers for SRAMs, clock gates and synchronizers |
| `model/` | reference model |
| `tb/` | top-level testbench, runs selected with `+test=NAME`, the benches of each partition alone and a second top bench, and the scan, reset, latency and pass count benches |
| `eco/` | the clipping revision as a patch to `rtl/`, `tb/` and `model/`, and its make include |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts per level |
| `designs/`, `signoff/` | sign-off configuration, limits and pending list per level and revision |
| `scripts/` | the project's own checks, the hand-off and the ECO's cone listing |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `doc/` | specification, interface, design review, ECO, integration and release notes |
| `runs/` | table and records of the runs that decided something, layout pictures |
| `tests/faults/` | faults that sign-off plants to see the own checks fail |
| `.ci/` | the CI script |
