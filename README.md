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
(`ahm_top`), with 35 SRAM macros in all. Three revisions ship: the base,
and two implementations of the clipping change (`eco/`), in which a sample
flagged as ADC-clipped updates no accumulator and is counted per slice.
The all-layer revision adds cells to each slice; the metal-only revision
wires the same change from the slices' spare cells in metal and vias
alone, for use once the base layers are committed.

![ahm_top, routed: four slices, the statistics partition on the east, the north and south strips](runs/ahm_top.png)

`ahm_top` as routed in make signoff 8, commit 61680d9 (supply straps
hidden; `scripts/image.tcl`, drawn from make signoff 7's `final.def`, which
is make signoff 8's byte for byte). The metal-only slice's changed wires over the
base slice, as built by make signoff 8, are in `runs/ahm_slice_metal.png`
(`scripts/image_metal.py`).

## Where it stands

Figures below come from make signoff 8: `make -j3 -k signoff` in a clean
checkout of commit 61680d9 on an empty build folder, one run that carried
all seven levels, the own checks of the three revisions, the flow's timing
reports and the hand-off of the three revisions
(`runs/make_signoff_8.rst`), unless a row names another run. Commit
61680d9 is release 1.4; later commits hold records, documents and the pending rows' reason text only. The
top's RTL changed at commit 4e62008: `lane_tready` and `res_tvalid` close
from registers at the first `clk` edge after `rst_n` falls, and
`PASS_CYCLES_HI` returns the byte latched by the `PASS_CYCLES_LO` read
(`runs/reset_handshake_1.rst`). The partitions' RTL is unchanged, and the
clipping revisions change it only through `eco/clip.patch`. The base slice
and the statistics partition keep release 1.3's layouts byte for byte
(sha256 of `final.def`, `final.v` and `final.gds`); the top's layout is
new, and the partitions' port budgets are restated from it. Every ECO and
metal-change script and patch of the revisions still runs in this build;
none was left behind by the new layout.

- `ahm_slice`: **SIGNOFF PASS**, 28 checks (the run renewed
  `runs/signoff.csv`, so `record` was written, not compared).
- `ahm_stats`: **SIGNOFF PASS**, 28 checks.
- `ahm_top`: **SIGNOFF PASS**, 30 checks, `drc`, `ir`, `levels`, the
  outline goals and the four planted faults among them; setup +34.6 ps at
  SS, hold +13.0 ps at FF.
- `ahm_slice_eco` (all-layer clipping revision): **SIGNOFF PASS**, 29
  checks, `frozen` and `equiv` among them, with 54 cells added, 13 removed
  and none moved.
- `ahm_slice_metal` (metal-only clipping revision): **SIGNOFF PASS**, 29
  checks, `frozen` (base layers, ports, pins, outline, clock tree but the
  eleven new sinks) and `equiv` among them; 96 spare cells taken, no cell
  added, moved, removed or resized; setup +26.7 ps at SS, hold +9.0 ps at
  FF, against the restated port budgets.
- `ahm_top_eco` and `ahm_top_metal`: **not signed off**. Each passed 30
  checks, `drc` included, and left `frozen` open (SIGNOFF OPEN): `frozen`
  stops because the start layout equals the final one, since each revised
  top's own layout is the base top's byte for byte. That is a `tool:` row
  in `signoff/pending` for each, and `make check-top-eco-unchanged`
  compares the files in its place and passes for both.
- Own checks: `make checks`, `make checks-eco` and `make checks-metal` all
  passed in the run. Flat timing of the three tops passes in both modes at
  SS and FF (setup +26.7 ps inside and +34.6 ps at the ports, hold +9.0
  ps inside the metal-only top and +10.1 ps in the others), and the
  boundary check passes on all three (least margin 6.1 ps, `ahm_top_eco`).
- The release bars (`signoff run --release`, `record` compared) pass at
  `ahm_top` (31 checks), `ahm_slice_metal` (30), `ahm_stats` (29),
  `ahm_slice` (29) and `ahm_slice_eco` (30), on make signoff 8's
  databases; they were not run at the two revised tops, whose `frozen` row
  fails a release (`runs/release_6.rst`).
- The partitions are signed off against port budgets restated from the
  top's layout: 51 buses of the slice and the statistics partition take
  more than 150 ps outside the partition (up to 570 ps in `func`), since
  the top's pipe registers stand in strips up to 570 um from the pins and
  the scan chains join pin to pin (timing budgets document,
  `constraints/*.restated.sdc`, written by `scripts/restate_budgets.py`).

## Releases

Releases are named by commit; the repository holds no tags
(`doc/release.rst`).

- Release 1.0, commit 3679051: both revisions signed off with their
  hand-off, make signoff 3 (`runs/make_signoff_3.rst`).
- Release 1.1, commit 9243ab5: spare cells in every level, the timing ECO
  on sign-off's parasitics, a hand-off that repeats byte for byte. Its
  layouts and views are make signoff 4's, a run of its parent commit.
- Release 1.2, commit 5377557: the metal-only clipping revision with its
  hand-off set, and the top's lane enable placed on the path from its
  port; make signoff 5 is a run of that commit itself.
- Release 1.3, commit 2bd1e3c: the metal-only revision respun to close
  flat timing, partition budgets measured at the boundary and restated,
  the clock leaves check mended; make signoff 6 is a run of that commit
  itself, and every own check passed in it.
- Release 1.4, commit 61680d9: the top's handshakes close from registers
  on a core reset, `PASS_CYCLES_HI` is latched, the routing stage's
  incremental session spans legalization, and the partition budgets are
  restated from the new top; make signoff 8 is a run of that commit itself.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock | 0.943 ns at SS, hold at FF, 5% OCV | slice setup +26.7 ps, hold +10.1 ps; stats setup +40.8 ps, hold +7.7 ps; metal-only slice setup +26.7 ps, hold +9.0 ps (release 1.3: +4.8 and +8.9 ps) | whole sign-off, make signoff 8 |
| core clock, top | as above | setup +34.6 ps, hold +13.0 ps, on the partitions' views, in all three revisions (release 1.3: +26.4 and +12.8 ps) | whole top sign-offs, make signoff 8 |
| flat timing | as above, all levels' netlists and parasitics | base and all-layer tops: setup at SS +26.7 ps inside the levels and +34.6 ps on the port paths, hold at FF +10.1 and +13.0 ps, both modes. Metal-only top: setup +26.7 ps inside (release 1.3: +4.8 ps), +34.6 ps at the ports; hold +9.0 and +13.0 ps | `make checks`, `checks-eco`, `checks-metal`, make signoff 8 |
| partition port budgets | 150 ps at every partition port (timing budgets document) | 24 slice and 27 statistics buses past 150 ps in `func` on the top's layout, one of each in `shift`; restated per bus as the measured figure plus 10 ps from the top of make signoff 7, and every pin within its restated budget in all three tops, least margin 6.1 ps (10.2 ps at the base top) | boundary check in `make checks`, `checks-eco`, `checks-metal`, make signoff 8 |
| lane capture gate | (review: enable on the path from the port) | enable 103.4 ps from the port at SS (was 165.3 ps), slack +129.6 ps (was +118.9 ps) | `runs/ahm_top_timing_3.rst` |
| throughput | 8 samples a cycle | 8.0 (bench `FIGURE samples_per_cycle`) | bench in sign-off, make signoff 8 |
| statistics pass | at most 40,000 cycles | 8,555 cycles at the bench's load; 6,554 with the input idle, as the specification's schedule gives | bench in sign-off; `ahm_top_extra_tb` |
| latency, lane to bank write | at most 12 cycles | 11 to 12 cycles | `make checks`, make signoff 8 |
| SLVT share | at most 28% | slice 11.0%, stats 5.2%, top 4.9% of cells | `make check-floorplan CHECK_STAGE=final`, make signoff 8 |
| utilization | 56% per partition | slice 58.54%, stats 60.27% (after tree, repair and spares) | `make check-floorplan CHECK_STAGE=final`, make signoff 8 |
| channels | at most 10 um | 4 x 9.99 um | `make check-floorplan LEVEL=ahm_top CHECK_STAGE=final`, make signoff 8 |
| outlines | as set at RTL freeze, locked as die-area goals | slice 199.962 x 133.920 um, stats 79.434 x 79.110 um, top 953.478 x 171.450 um | sign-off `goals`, make signoff 8 |
| routing layers | partitions M6, top M7 | met | sign-off `routing`, floorplan check |
| static IR drop | 2% per partition, 1% top | slice 0.53%, stats 1.06%, top 0.631% | sign-off `ir`, make signoff 8 |
| DRC | no class beyond a stock block's | every level passes (slices 56, stats 36, tops 346 windows); the router left 0 violations at every level | sign-off `drc`, make signoff 8 |
| SRAM power | 3 mW and 0.4 mW per macro assumed | 3.004 to 3.015 mW per 256x128, 2.40 mW per 64x21 | `make checks`, make signoff 8 |
| cells (estimates) | slice 24,000, stats 20,000, top 10,000 | synthesis 20,152, 19,022, 7,729 | sign-off `size`, make signoff 8 |
| placed instances | about 126,000 and 35 SRAMs | 168,714 standard cells with taps, tree, repair and spares, without fill and decap, and 35 SRAMs; of them 1,417 spare cells | final DEFs, make signoff 8 |
| spare cells | (requested: about 1%, at most 2%) | slice 247, stats 234, top 195: 0.91%, 1.10%, 1.25% of the standard cells; furthest cell 39.8, 21.3, 142.9 um from a group against 52.2, 24.1, 201.6 um stated | `make check-spares`, make signoff 8 |
| power | (none locked) | slice 33.0 mW, stats 15.6 mW, top 155.4 mW in all | sign-off, make signoff 8 |
| scan | 8 chains a level, shifted through | all chains of all levels and of the four revised levels shift; spare flops are on no chain unless taken | `make checks`, `checks-eco`, `checks-metal`, make signoff 8 |
| ECO, all-layer | at most 150 cells added or moved per slice | 54 added (11 of them flops, 1 a hold delay cell), 0 moved, 13 removed | sign-off `frozen` of `ahm_slice_eco`, make signoff 8 |
| ECO, metal-only | no cell added or moved; at most 150 spares | 96 spares taken (11 flops, 85 gates), 0 added, moved, removed or resized; M2 to M6 and V1 to V5 changed (10 masks), nothing below V1 | sign-off `frozen` of `ahm_slice_metal`, `make check-gds-layers`, make signoff 8 |
| hand-off | views of every revision | 36 files per revision in three revisions, each read back (links, GDS, top timing equal to sign-off's); no second build of this commit's hand-off; the partitions' constraints carry the 150 ps port budgets, not the restated ones | make signoff 8 |

## Closed and open

Closed:

- Specification, interface, integration notes, release notes and the design
  review with every finding (R1 to R9, S1 to S4, and M1 to M19 of the
  metal-only plan) tied to a bench run or a check (`doc/`).
- RTL of every level, the reference model and the self-checking top-level
  bench (12 runs); coverage and mutant scores pass at every level.
- Spare cells in every level: groups of 13 cells beside the likeliest
  fixes and on a grid, fixed before the clock tree (specification, Spare
  cells; `make check-spares`).
- The all-layer clipping revision: patch, bench run `clip`, layout change on
  the routed slice by script (`flow/lib/functional_eco.tcl`); the revised
  slice gives SIGNOFF PASS.
- The metal-only clipping revision: the change wired from 96 spare cells
  of the base slice's final database by `flow/lib/metal_eco.tcl` and
  `flow/ahm_slice_metal/metal_eco.tcl`, with spares picked by
  `scripts/spare_assign.py` at each input's restated budget; the clear of
  the clip count takes the reset from pins of the slice's reset tree
  beside its gates (release 1.3). The slice gives SIGNOFF PASS with
  `frozen` on its base layers; the change alters M2 to M6 and V1 to V5
  alone (`make check-gds-layers`, seen to fail on a copy with one moved
  cell); every chain shifts with its new length; flat timing of the
  metal-only top passes in every mode and corner; its hand-off set is
  built and read back. See `doc/eco.rst`.
- Partition boundary budgets: the boundary check in flat timing measures
  every partition pin against its partition's budget (seen to fail on a
  budget 1 ps under a measured figure), the budgets are restated from the
  top's layout, and every revision of the partitions is signed off against
  them (timing budgets document).
- `make check-clock-leaves` reads its figures and passes, bound 10 fF and
  15 ps per leaf (ECO notes), seen to fail on 12 fF added.
- The top's lane capture gate: its enable logic is found from the gate by
  query and placed on the path from `lane_tvalid`; the enable takes
  103.4 ps at SS instead of 165.3 ps (`runs/ahm_top_timing_3.rst`).
- Release 1.4 is the commit that its whole run built (make signoff 8 of
  61680d9), with all seven levels, the own checks of every revision, all
  passing, and the hand-off of the three revisions in that one run.
- The flow's final timing report gives sign-off's figures and, for the
  metal-only slice, the paths through the spares taken.
- Core reset at the top's ports: `lane_tready` and `res_tvalid` come from
  registers that the synchronized core reset clears at the first `clk`
  edge after `rst_n` falls, so no pulse of `rst_n` reopens a port early and
  neither output changes between clock edges; the bench run
  `r5_r6_s4_resets` covers resets of 0.3 ns to 3.3 cycles at three phases
  in lane and result streams, and fails on release 1.3's RTL
  (`runs/reset_handshake_1.rst`).
- `PASS_CYCLES_HI` returns the high byte latched by the last
  `PASS_CYCLES_LO` read, through a new pass, a core reset and a ring reset
  (same bench run and record).
- The routing stage's incremental global route spans the legalization
  after timing repair, and the stage prints how many nets it routes again
  (none in make signoff 8, since legalization moved no cell at any level).

Open (each with its figure in `signoff/pending` where the command judges it):

- The metal-only slice's wires follow the restated budgets: the places
  where its new loads join base nets are chosen by arrival estimates that
  count the ports at those budgets, so each restatement routes the change
  anew (139 nets in release 1.4, 152 in 1.3; the count's path through the
  spares went from +4.8 to +27.4 ps at SS).
- The partitions' hand-off constraints carry the layout's 150 ps port
  budgets, not the restated ones that their sign-off reads; an integrator
  who times a partition alone from the hand-off must add
  `constraints/LEVEL.MODE.restated.sdc` (integration notes).
- The restated port budgets describe one top layout. The new top of
  release 1.4 put 52 pin checks past those of release 1.3 (by up to 63 ps,
  `runs/make_signoff_7.rst`), so every new top layout needs the budgets
  measured again and the partitions signed off again. A later top should
  move its pipe registers beside the partitions (timing budgets document).
- The lane and result port registers sample the asynchronously asserted
  core reset with no second stage, as the close at the first edge needs. A
  fall of `rst_n` just before an edge can leave them metastable for that
  cycle; the FFT and the result sink see the same register as the port's
  own logic, and the port is closed at the next edge either way. The
  bench runs RTL and netlists with no cell or wire delay, so the ports
  always close at the first edge there, and the main bench's reset
  rule (`core_reset_edge` in `tb/ahm_tb.sv`) counts a transfer at that
  edge as lost but not one at the second: the second-edge close is not
  simulated.
- Both revised tops' `frozen`, a `tool:` row each (see above), tried again
  with sign-off 1.6d in make signoff 8, and at `ahm_top_eco` alone on make
  signoff 8's databases (`runs/frozen_retry_1.rst`); it still stops.
- `signoff run --release` at `ahm_top_eco` and `ahm_top_metal` was not run for release 1.4 (their `frozen` row fails it).
- The statistics partition's hold is +7.7 ps in its sign-off, under the
  10 ps that the flow keeps in hand for flat timing; it has no timing ECO.
  It passes, and flat hold inside the levels reads +10.1 ps.
- The top's worst setup, +34.6 ps, is on `res_tready` into the result
  port's skid buffer clock gate, with `ref_tdata` into the lane port next
  (+35.0 ps); the top's paths carry hold delay cells from the flow's 30 ps
  hold margin.
- Surviving mutants, at the top as drawn on the RTL of commit 4e62008
  (make signoff 8) and at the statistics partition as in release 1.3:
  - top 12 and 103: a hold path through the register's own output whose
    flips cancel over the even spacing of an antenna's records, and a lane
    that accepts on every beat index of the statistics partition, which
    only a pass start that resets it corrupts (reasons found by running
    them, `runs/ahm_top_bench_1.rst`, where they are 12 and 102). Only a
    test of the statistics partition with readback beats spaced unlike the
    slices' could reach them.
  - top 31: the ring's reset synchronizer releases one edge early, and the
    first status copy still lands before the earliest possible read (32
    before the RTL change).
  - top 106: the median engine's fetch stays on after the last antenna and
    reads at most nine more words of antenna 0's metrics before the next
    pass start clears it; no stage takes them (found by reading the RTL,
    not run one by one).
  - top 93: slice 3's subband width latch held open. The top changes
    `cfg_subband_width` only with a slot-end beat or before the lanes
    open, so a slice that follows it in every cycle counts the same
    subbands; the slice's own bench, which moves the width freely, covers
    the latch (found by reading the RTL, not run one by one).
  - stats 6, 10: an extra SRAM read whose data no output takes, and bit 20
    of a metric macro that is written and never read.
  - stats 9: a clock gate's test pin; it only matters on an edge where a
    metric macro is enabled with the gate's enable low, and the next pass
    rewrites every word those edges write. A run with `scan_en` high also
    passed under it.
  - stats 16 survives in sign-off, whose bench budget cannot hold 255
    passes, and is caught by `make check-pass-count`.
  - At a release the control sample is scored with the main bench alone.
    There top 105 survives as well, the median engine's take in the flag
    phase, which the second top bench's `reference` run catches
    (`runs/ahm_top_bench_1.rst`, as 104), and so do slice 95, 104 and 111,
    both clipping slices' 96 and 105 and statistics 103
    (`runs/release_6.rst`, as in release 1.3); the partitions' six were not run one
    by one, and no reason is known for them.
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
make -j3 -k signoff  # every level and the three revisions from a clean checkout to GDS, sign-off and the own checks
make eco LEVEL=ahm_top_eco ABSTRACT_FROM=final   # the clipping revision, from the base's routed databases
make checks-eco   # spares, scan shift, reset and flat timing of the all-layer clipping revision
make checks-metal # the same of the metal-only revision, with its GDS layers against the base
make check-spares # the spare groups of every level's final layout
make handoff      # hand-off views of the three revisions, read back, with manifests
make timing-reports  # every level's final timing as sign-off takes it
```

`make -j3 -k signoff` took 2 h 39 min in make signoff 8 (a clean checkout
of commit 61680d9) on a 15-core machine with 47 GB of memory, the hand-off
and the flow's timing reports included. The layouts of all seven levels
are built in the first 40 minutes or so, and the rest is sign-off: the
partitions side by side (20 to 35 minutes each), then the three tops one
after the other (about 25 to 40 minutes each), and the own checks and the
hand-off.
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
