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

`ahm_top` as routed from the flow of commit 1cff44d (supply straps hidden;
`scripts/image.tcl`).

## Where it stands

Figures below come from make signoff 3: `make -j3 -k signoff` in a clean
checkout of the release commit 3679051 (tag `release-1.0`) on an empty
build folder, one run that carried all five levels, the project's own
checks, the flow's timing reports and the hand-off of both revisions
through (`runs/make_signoff_3.rst`), unless a row names another run. Its
layouts equal, byte for byte, those of make signoffs 1 and 2 and of every
build since the flow of commit 1cff44d. The RTL is frozen at commit 957c32a:
from there on an RTL change needs a reason from a report, a review or a
failing test, and says so in its commit. The clipping revision changes the
RTL only through `eco/clip.patch`.

- `ahm_slice`: **SIGNOFF PASS**, 29 checks.
- `ahm_stats`: **SIGNOFF PASS**, 29 checks.
- `ahm_top`: **SIGNOFF PASS**, 31 checks, `drc` (346 windows), `ir`,
  `levels`, the outline goals and the three planted faults among them.
  The release bars pass too (`signoff run --release`, `runs/release_2.rst`).
- `ahm_slice_eco` (clipping revision of the slice): **SIGNOFF PASS**, 30
  checks, `frozen` and `equiv` among them, with 53 cells added and none
  moved (`runs/ahm_slice_eco_1.rst`).
- `ahm_top_eco` (clipping revision of the top): **not signed off**.
  In make signoff 3 its whole sign-off, `drc` included (346 windows), passed
  31 checks and left `frozen` open (SIGNOFF OPEN).
  `frozen` stops because its start layout equals the final one: the revised
  top's own layout is the base top's byte for byte, over the revised
  slices. It is a `tool:` row in `signoff/pending`, and
  `make check-top-eco-unchanged` compares the files in its place and
  passes. This alone keeps the revised top from SIGNOFF PASS.
- The project's own checks pass in the same run: `make checks` and
  `make checks-eco`, flat timing of both tops and `make check-pass-count`
  among them.

## Release 1.0

Release 1.0 is commit 3679051, tagged `release-1.0`. It holds both
revisions, base and clipping, with their hand-off views (`make handoff`:
GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of `ahm_top`,
`ahm_slice` and `ahm_stats`, each read back, and a manifest), the
integration notes (`doc/integration.rst`) and the release notes
(`doc/release.rst`). A clean checkout of that commit rebuilt every layout,
sign-off and view with `make -j3 -k signoff` (make signoff 3). The three
base levels and the revised slice are signed off; the revised top is not,
for its `frozen` row alone. `signoff run --release` passes at `ahm_slice`,
`ahm_stats`, `ahm_slice_eco` (`runs/release_1.rst`) and `ahm_top`
(`runs/release_2.rst`); at `ahm_top_eco` it gives SIGNOFF FAIL for
`frozen` alone, since a release holds nothing open, and every other check
passes its bar.
Figures are from make signoff 3, and the hand-off views of
`runs/handoff_3.rst` are that run's.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock | 0.943 ns at SS, hold at FF, 5% OCV | slice setup +20.8 ps, hold +8.4 ps; stats setup +30.4 ps, hold +10.1 ps | whole sign-off, make signoff 3 |
| core clock, top | as above | setup +4.0 ps, hold +18.3 ps, on the partitions' views; the flow's final report gives the same (`runs/ahm_top_timing_1.rst`) | whole top sign-off, make signoff 3 |
| flat timing | as above, all levels' netlists and parasitics | setup at SS +20.8 ps inside the levels and +4.0 ps on the port paths, against the top's own budgets; hold at FF +9.9 ps inside (revised top +10.3 ps) and +28.9 ps at the ports, in both modes | `make checks`, `make checks-eco`, make signoff 3 |
| throughput | 8 samples a cycle | 8.0 (bench `FIGURE samples_per_cycle`) | bench in sign-off, make signoff 3 |
| statistics pass | at most 40,000 cycles | 8,555 cycles at the bench's load; 6,554 with the input idle, as the specification's schedule gives | bench in sign-off; `ahm_top_extra_tb` |
| latency, lane to bank write | at most 12 cycles | 11 to 12 cycles | `make checks`, make signoff 3 |
| SLVT share | at most 28% | slice 12.4%, stats 4.6%, top 6.1% of cells | `make check-floorplan CHECK_STAGE=final`, make signoff 3 |
| utilization | 56% per partition | slice 58.33%, stats 59.83% (after tree and repair) | `make check-floorplan CHECK_STAGE=final`, make signoff 3 |
| channels | at most 10 um | 4 x 9.99 um | `make check-floorplan LEVEL=ahm_top CHECK_STAGE=final`, make signoff 3 |
| outlines | as set at RTL freeze, locked as die-area goals | slice 199.962 x 133.920 um, stats 79.434 x 79.110 um, top 953.478 x 171.450 um | sign-off `goals`, make signoff 3 |
| routing layers | partitions M6, top M7 | met | sign-off `routing`, floorplan check |
| static IR drop | 2% per partition, 1% top | slice 0.59%, stats 1.06%, top 0.631% | sign-off `ir`, make signoff 3 |
| DRC | no class beyond a stock block's | every level and both revisions pass (tops: 346 windows) | sign-off `drc`, make signoff 3 |
| SRAM power | 3 mW and 0.4 mW per macro assumed | 3.005 to 3.015 mW per 256x128, 2.40 mW per 64x21 | `make checks`, make signoff 3 |
| cells (estimates) | slice 24,000, stats 20,000, top 10,000 | synthesis 20,152, 19,022, 7,668 | sign-off `size`, make signoff 3 |
| placed instances | about 126,000 and 35 SRAMs | 164,871 standard cells with taps, tree and repair, without fill and decap, and 35 SRAMs (`doc/specification.rst`, Sizes as built) | final DEFs, make signoff 3 |
| power | (none locked) | slice 33.0 mW, stats 15.6 mW, top 155.6 mW in all | sign-off, make signoff 3 |
| scan | 8 chains a level, shifted through | all chains of all levels and of both revised levels shift | `make checks`, `make checks-eco`, make signoff 3 |
| ECO | at most 150 cells added or moved per slice | 53 added (11 of them flops), 0 moved, 14 removed | sign-off `frozen` of `ahm_slice_eco`, make signoff 3 |

## Closed and open

Closed:

- Specification, interface, integration notes, release notes and the design
  review with every finding (R1 to R9, S1 to S4) tied to a bench run
  (`doc/`).
- RTL of every level, the reference model and the self-checking top-level
  bench (12 runs); coverage and mutant scores pass at every level.
- One `make -j3 -k signoff` run in a clean checkout of the release commit,
  make signoff 3, carried all five levels, the own checks, the timing
  reports and the hand-off through on an empty build folder, each level's
  sign-off whole with `drc`, the extra benches and the planted faults.
  Four levels give SIGNOFF PASS; the revised top is open for `frozen`
  alone. make signoff 2, of commit 3fab8a7, gave the same layouts and
  figures without the extra benches and faults.
- The flow's final timing report now extracts the final layout with
  OpenROAD, as sign-off does, and gives sign-off's figures to 0.1 ps; the
  router's own extraction had read the top's worst path 12 ps better
  (`runs/ahm_top_timing_1.rst`).
- Flat timing judges the top's port paths against the budgets of the top's
  own sign-off, and each own check was seen to fail once on a bad input;
  four of those faults are `[[fault]]` entries that sign-off plants
  (`runs/own_checks_1.rst`).
- Benches of each partition alone and a second top bench, given to
  sign-off as `[[extra_bench]]`: they catch slice mutants 95, 104 and 111,
  revised slice 96 and 105, stats 103 and top 104 (the revised top's 106),
  inside the whole sign-offs of make signoff 3
  (`runs/ahm_slice_bench_1.rst`, `runs/ahm_stats_bench_1.rst`,
  `runs/ahm_top_bench_1.rst`, `runs/make_signoff_3.rst`). `make check-pass-count` runs 256 passes of
  the statistics partition and catches stats 16.
- Hand-off views of both revisions, built and read back by `make handoff`
  (`runs/handoff_1.rst`, `runs/handoff_2.rst`), and inside make signoff 3
  (`runs/handoff_3.rst`).
- The release bars (`signoff run --release`) pass at `ahm_slice`,
  `ahm_stats`, `ahm_slice_eco` and `ahm_top` (`runs/release_1.rst`,
  `runs/release_2.rst`).
- The clipping revision: patch, bench run `clip`, layout change on the
  routed slice by script (`flow/lib/functional_eco.tcl`), see `doc/eco.rst`;
  the revised slice gives SIGNOFF PASS.

Open (each with its figure in `signoff/pending` where the command judges it):

- The revised top's `frozen`, a `tool:` row (see above), tried again with
  sign-off 1.6d in make signoff 3 and by `--only frozen`; it still stops.
  At a release the row cannot hold the item open: `signoff run --release`
  at the revised top fails on it alone (`runs/release_2.rst`).
- The hand-off SPEF files carry the time they were written (`*DATE`), so
  their sha256 changes from build to build; the other 30 files of each
  revision repeat byte for byte (`runs/handoff_3.rst`).
- The slice's hold is +8.4 ps in sign-off, under the 10 ps that the flow
  keeps in hand for flat timing; flat hold inside the levels is +9.9 ps.
  Both pass.
- The top's thinnest setup margin is +4.0 ps, at the lane capture clock
  gate's enable. The top's timing ECO repaired on the router's parasitics,
  12 ps more optimistic than sign-off's; repairing on OpenROAD's
  extraction is the next step (`runs/ahm_top_timing_1.rst`).
- Surviving mutants, each with the reason found by running it (the
  revised top's 12, 32, 104 and 107 are the base top's four below):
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
    too (`runs/release_2.rst`); the bars still pass.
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
make checks-eco   # scan shift, reset and flat timing of the clipping revision
make handoff      # hand-off views of both revisions, read back, with manifests
make timing-reports  # every level's final timing as sign-off takes it
```

`make -j3 -k signoff` took 4 h 35 min in make signoff 3 (a clean checkout
of the release commit) on a 15-core machine with 47 GB of memory, the
hand-off and the flow's timing reports included, with two release runs of
five jobs each beside it. The layouts of all five levels are built in the
first 23 minutes (16 in make signoff 2, alone), and the rest is sign-off:
the partitions side by side (35 to 50 minutes each), then the two tops one
after the other (82 and 75 minutes, `drc` most of it), and the hand-off
(35 minutes). It needs the `signoff` command, OpenROAD, KLayout,
Verilator, the tools of `tools/README.rst`, the ASAP7 kit where it is
installed, and about 20 GB under `build/`.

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
