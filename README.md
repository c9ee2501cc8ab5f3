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

Figures below come from `make -j3 -k signoff` run in a clean checkout of
commit e437904 (`runs/make_signoff_1.rst`), unless a row names another run.
Its layouts equal, byte for byte, those built before from the flow of
commit 1cff44d, which the commits since have not changed. The RTL is frozen
at commit 957c32a: from there on an RTL change needs a reason from a
report, a review or a failing test, and says so in its commit. The clipping
revision changes the RTL only through `eco/clip.patch`.

- `ahm_slice`: **SIGNOFF PASS**, the whole sign-off command (28 checks).
- `ahm_stats`: **SIGNOFF PASS**, the whole sign-off command (28 checks).
- `ahm_top`: **SIGNOFF PASS**, the whole sign-off command in one run (30
  checks, `drc`, `ir` and `levels` among them).
- `ahm_slice_eco` (clipping revision of the slice): **SIGNOFF PASS**, the
  whole sign-off command (29 checks, `frozen` and `equiv` among them), with
  53 cells added and none moved (`runs/ahm_slice_eco_1.rst`).
- `ahm_top_eco` (clipping revision of the top): **not signed off**. Its own
  layout is the base top's byte for byte, over the revised slices. Every
  check but `frozen` passes, in two runs on that layout: `drc` alone (346
  windows) and the 29 others together.
  `frozen` stops because its start layout equals the final one (a `tool:`
  row in `signoff/pending`; `make check-top-eco-unchanged` compares the
  files instead and passes).
- The project's own checks pass on that build: `make checks` and
  `make checks-eco`.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock | 0.943 ns at SS, hold at FF, 5% OCV | slice setup +20.8 ps, hold +8.4 ps; stats setup +30.4 ps, hold +10.1 ps | whole sign-off, make signoff 1 |
| core clock, top | as above | setup +4.0 ps, hold +18.3 ps, on the partitions' views | whole top sign-off, make signoff 1 |
| flat timing | as above, all levels' netlists and parasitics | setup at SS +20.8 ps and hold at FF +9.9 ps inside the levels in both modes; port paths against the top's own budgets, setup at SS +4.0 ps, hold at FF +28.9 ps (`runs/own_checks_1.rst`) | `make check-flat-timing` at commit d80497f on the databases of make signoff 1 |
| throughput | 8 samples a cycle | 8.0 (bench `FIGURE samples_per_cycle`) | bench in sign-off |
| statistics pass | at most 40,000 cycles | 8,555 cycles | bench in sign-off |
| latency, lane to bank write | at most 12 cycles | 11 to 12 cycles | `make checks`, make signoff 1 |
| SLVT share | at most 28% | slice 12.4%, stats 4.6%, top 6.1% of cells | `make check-floorplan CHECK_STAGE=final`, make signoff 1 |
| utilization | 56% per partition | slice 58.33%, stats 59.83% (after tree and repair) | `make check-floorplan CHECK_STAGE=final`, make signoff 1 |
| channels | at most 10 um | 4 x 9.99 um | `make check-floorplan LEVEL=ahm_top CHECK_STAGE=final`, make signoff 1 |
| outlines | rectangles, as set at RTL freeze | slice 199.962 x 133.920 um, stats 79.434 x 79.110 um, top 953.478 x 171.450 um | `doc/specification.rst`, Outlines as built |
| routing layers | partitions M6, top M7 | met | sign-off `routing`, floorplan check |
| static IR drop | 2% per partition, 1% top | slice 0.59%, stats 1.06%, top 0.63% | sign-off `ir`, make signoff 1 |
| DRC | no class beyond a stock block's | every level and both revisions pass (tops: 346 windows) | sign-off `drc`, make signoff 1 |
| SRAM power | 3 mW and 0.4 mW per macro assumed | 3.005 to 3.015 mW per 256x128, 2.40 mW per 64x21 | `make checks`, make signoff 1 |
| cells (estimates) | slice 24,000, stats 20,000, top 10,000 | synthesis 20,152, 19,022, 7,668 | sign-off `size` |
| power | (none locked) | slice 33.0 mW, stats 15.6 mW, top 155.6 mW in all | sign-off, make signoff 1 |
| scan | 8 chains a level, shifted through | all chains of all levels and of both revised levels shift | `make checks`, `make checks-eco`, make signoff 1 |
| ECO | at most 150 cells added or moved per slice | 53 added (11 of them flops), 0 moved, 14 removed | sign-off `frozen` of `ahm_slice_eco` |

## Closed and open

Closed:

- Specification, interface, integration notes and the design review with
  every finding (R1 to R9, S1 to S4) tied to a bench run (`doc/`).
- RTL of every level, the reference model and the self-checking bench (12
  runs, BENCH PASS in Verilator and in the simulator); coverage and mutant
  scores pass at every level.
- Every base level signed off whole in one `make signoff` run from a clean
  checkout: `ahm_slice`, `ahm_stats` and `ahm_top` each give SIGNOFF PASS,
  the top's in a single run with `drc` (`runs/make_signoff_1.rst`).
- The top's static drop, which had read 1.039% at `u_slice1`, is 0.63%
  with the slices' supply pins twice as wide (`runs/ahm_top_ir_1.rst`).
- The M4.S.2 markers that the top's first DRC found inside every slice came
  from an M5 strap over a mirrored SRAM's pin edge; the floorplan now keeps
  every strap clear of the macros' pins (`runs/ahm_slice_drc_1.rst`).
- The clipping revision: patch, bench run `clip`, layout change on the
  routed slice by script (`flow/lib/functional_eco.tcl`), see `doc/eco.rst`;
  the revised slice gives SIGNOFF PASS.
- The project's own checks: scan shift through every chain of the routed
  netlists of all levels and of both revised levels, four-state reset of
  both revisions, latency, SRAM power, flat timing of both tops, and the
  floorplan and scan targets. Each was seen to fail once on a bad input,
  and flat timing now judges the top's port paths against the budgets of
  the top's own sign-off (`runs/own_checks_1.rst`).

Open (each with its figure in `signoff/pending` where the command judges it):

- The revised top's `frozen`, a `tool:` row (see above). Its other checks
  passed in two runs, `drc` alone and the rest together, not in one.
- In `make signoff 1` the floorplan check of `ahm_slice_eco` stopped on a
  script fault (fixed in commit 75043b1), so make did not start the revised
  top's sign-off, which then ran by hand in the same checkout. No single
  `make signoff` run has yet carried all five levels through.
- The slice's hold is +8.4 ps in sign-off, under the 10 ps that the flow
  keeps in hand for flat timing; flat hold inside the levels is +9.9 ps.
- Surviving mutants. The reset run now reads the ready bits while the core
  alone is in reset, which catches top mutant 4 (a status snapshot taken
  during reset): the top's score rose from 27 to 28 of 30 (bench, coverage,
  mutants and gatesim of top, slice and stats run again on commit 8af76fd,
  all pass). The others survive, each for a reason found by running it:
  - top 12 and 102, slice 95, 104 and 111, stats 103: the effect cannot
    reach a port with the inputs that the top gives the partition (for
    example, an epoch that only ever changes together with its request,
    or a clear that runs every cycle instead of every other one before
    READY). A bench of each partition alone could vary those inputs where
    the specification allows it; none is written.
  - top 32: the ring's reset synchronizer releases one edge early, and the
    first status copy still lands before the earliest possible read.
  - top 104: the median engine waits one cycle more a window (8,874 cycles
    a pass against 8,555); the specification gives only the bound of
    40,000 cycles, so no exact figure can be tested.
  - top 105, stats 6 and 10: extra or wrong SRAM reads or write bits that
    no output uses.
  - stats 9: a clock gate's test pin, which the bench never raises (scan is
    tested by the scan shift check).
  - stats 16: PASS_COUNT saturating at 254 needs 255 passes, about 1.6
    million cycles, far beyond the bench's time budget.
  - revised slice 96 and 105: the same lines as slice 95 and 104.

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
```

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
| `tb/` | top-level testbench, runs selected with `+test=NAME`, and the scan, reset and latency benches |
| `eco/` | the clipping revision as a patch to `rtl/`, `tb/` and `model/`, and its make include |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts per level |
| `designs/`, `signoff/` | sign-off configuration, limits and pending list per level and revision |
| `scripts/` | the project's own checks and the ECO's cone listing |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `doc/` | specification, interface, design review, ECO and integration notes |
| `runs/` | table and records of the runs that decided something, layout pictures |
| `.ci/` | the CI script |
