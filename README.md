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

Figures below come from the layouts built from the flow of commit 1cff44d,
unless a row names another run. The RTL is frozen at commit 957c32a: from
there on an RTL change needs a reason from a report, a review or a failing
test, and says so in its commit. The clipping revision changes the RTL only
through `eco/clip.patch`.

- `ahm_slice`: **SIGNOFF PASS**, the whole sign-off command (28 checks).
- `ahm_stats`: **SIGNOFF PASS**, the whole sign-off command (28 checks).
- `ahm_top`: every check passes on one layout, in two runs: 28 checks
  (`levels` and `ir` among them) in one, and `drc` alone in the other
  (346 windows, no marker beyond the stock rules; the pending row that it
  replaced is gone). No single whole run gave SIGNOFF PASS
  (`runs/ahm_top_signoff_2.rst`).
- `ahm_slice_eco` (clipping revision of the slice): **SIGNOFF PASS**, the
  whole sign-off command (28 checks, `frozen` and `equiv` among them), with
  53 cells added and none moved (`runs/ahm_slice_eco_1.rst`).
- `ahm_top_eco` (clipping revision of the top): **not signed off**. Its own
  layout is the base top's byte for byte, over the revised slices. Every
  check but `frozen` and `drc` passes in one run (28 checks). `frozen` stops
  because its start layout equals the final one (a `tool:` row in
  `signoff/pending`; `make check-top-eco-unchanged` compares the files
  instead and passes), and `drc` was not run to the end.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock | 0.943 ns at SS, hold at FF, 5% OCV | slice setup +20.8 ps, hold +8.4 ps; stats setup +30.4 ps, hold +10.1 ps | whole sign-off, 1cff44d |
| core clock, top | as above | setup +4.0 ps, hold +18.3 ps, on the partitions' views | top sign-off, 1cff44d |
| flat timing | as above, all levels' netlists and parasitics | functional setup at SS +20.8 ps and hold at FF +9.9 ps inside the levels, shift hold at FF +11.9 ps; port paths, reported apart, -10.7 ps at SS (`runs/ahm_top_signoff_2.rst`) | `make check-flat-timing`, 1cff44d |
| throughput | 8 samples a cycle | 8.0 (bench `FIGURE samples_per_cycle`) | bench in sign-off |
| statistics pass | at most 40,000 cycles | 8,555 cycles | bench in sign-off |
| latency, lane to bank write | at most 12 cycles | 11 to 12 cycles | `make checks`, 1cff44d |
| SLVT share | at most 28% | slice 12.4%, stats 4.6%, top 6.1% of cells | `make check-floorplan CHECK_STAGE=final`, 1cff44d |
| utilization | 56% per partition | slice 58.33%, stats 59.83% (after tree and repair) | `make check-floorplan CHECK_STAGE=final`, 1cff44d |
| channels | at most 10 um | 4 x 9.99 um | `make check-floorplan LEVEL=ahm_top CHECK_STAGE=final`, 1cff44d |
| outlines | rectangles, as set at RTL freeze | slice 199.962 x 133.920 um, stats 79.434 x 79.110 um, top 953.478 x 171.450 um | `doc/specification.rst`, Outlines as built |
| routing layers | partitions M6, top M7 | met | sign-off `routing`, floorplan check |
| static IR drop | 2% per partition, 1% top | slice 0.59%, stats 1.06%, top 0.63% | sign-off `ir`, 1cff44d |
| DRC | no class beyond a stock block's | partitions pass; top passes (346 windows, run alone) | sign-off `drc` |
| SRAM power | 3 mW and 0.4 mW per macro assumed | 3.005 to 3.015 mW per 256x128, 2.40 mW per 64x21 | `make checks`, 1cff44d |
| cells (estimates) | slice 24,000, stats 20,000, top 10,000 | synthesis 20,152, 19,022, 7,668 | sign-off `size` |
| power | (none locked) | slice 33.0 mW, stats 15.6 mW, top 155.6 mW in all | sign-off, 1cff44d |
| scan | 8 chains a level, shifted through | all chains of all levels and of both revised levels shift | `make checks`, `make checks-eco`, 1cff44d |
| ECO | at most 150 cells added or moved per slice | 53 added (11 of them flops), 0 moved, 14 removed | sign-off `frozen` of `ahm_slice_eco` |

## Closed and open

Closed:

- Specification, interface, integration notes and the design review with
  every finding (R1 to R9, S1 to S4) tied to a bench run (`doc/`).
- RTL of every level, the reference model and the self-checking bench (12
  runs, BENCH PASS in Verilator and in the simulator); coverage and mutant
  scores pass at every level.
- Both partitions routed to GDS and signed off whole (SIGNOFF PASS).
- The top's static drop, which had read 1.039% at `u_slice1`, is 0.63%
  with the slices' supply pins twice as wide (`runs/ahm_top_ir_1.rst`).
- The M4.S.2 markers that the top's first DRC found inside every slice came
  from an M5 strap over a mirrored SRAM's pin edge; the floorplan now keeps
  every strap clear of the macros' pins (`runs/ahm_slice_drc_1.rst`).
- The clipping revision: patch, bench run `clip`, layout change on the
  routed slice by script (`flow/lib/functional_eco.tcl`), see `doc/eco.rst`.
- The project's own checks: scan shift through every chain of the routed
  netlists of all levels and of both revised levels, four-state reset of
  both revisions, latency, SRAM power, and the floorplan and scan targets.

Open (each with its figure in `signoff/pending` where the command judges it):

- The revised top's `frozen` (a `tool:` row, see above) and its `drc`, which
  was stopped to give the base top's run the machine.
- No single whole sign-off run of either top: each ran in two parts on one
  layout, `drc` alone and everything else together.
- `make signoff` as one command from a clean checkout was not run. The
  levels were rebuilt on an empty build folder stage by stage from the
  committed files and signed off as listed.
- Flat timing reports the top's port paths apart and does not judge them;
  they read -10.7 ps at SS, where the top's own sign-off, which times the
  ports as specified, passes.
- The slice's hold is +8.4 ps in sign-off, under the 10 ps that the flow
  keeps in hand for flat timing; flat hold inside the levels is +9.9 ps.
- Surviving mutants still want better tests. The sign-off `mutants` check
  passes its scores at every level but lists survivors in the runs of
  commit 1cff44d: slice 95, 104 and 111, stats 6, 9, 10, 16 and 103, top 4,
  12, 32, 102, 104 and 105, and in the revised slice 96 and 105, which the
  top-level bench cannot reach (`doc/eco.rst`).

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
