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
(`ahm_top`), with 35 SRAM macros in all.

![ahm_top, routed: four slices, the statistics partition on the east, the north and south strips](runs/ahm_top.png)

`ahm_top` as routed at commit a55a5a0 (supply straps hidden; `scripts/image.tcl`).

## Where it stands

Figures below come from the layouts rebuilt from clean at commit a55a5a0
(the RTL, constraints and partition flows are those of commit 2081771), unless
a row names another run. The RTL is frozen at commit 957c32a: from there on an
RTL change needs a reason from a report, a review or a failing test, and says
so in its commit.

- `ahm_slice`: **SIGNOFF PASS**, the whole sign-off command (28 checks),
  `runs/ahm_slice_signoff_1.rst`.
- `ahm_stats`: **SIGNOFF PASS**, the whole sign-off command (28 checks).
- `ahm_top`: **not signed off**. Every check but `drc` ran in one run on the
  top layout of commit a55a5a0: 27 pass, `levels` among them, and `ir` is
  open (VDD 1.039% against 1%). `drc` ran alone on the same layout and fails
  on 40 M4.S.2 markers that lie inside the slices
  (`runs/ahm_top_signoff_1.rst`).
- The functional ECO has not started.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock | 0.943 ns at SS, hold at FF, 5% OCV | slice setup +27.3 ps, hold +9.8 ps; stats setup +30.4 ps, hold +10.1 ps (sign-off) | whole sign-off, a55a5a0 |
| core clock, top | as above | setup +18.8 ps, hold +23.9 ps (sign-off, on the partitions' views) | `ahm_top_signoff_1.rst`, a55a5a0 |
| throughput | 8 samples a cycle | 8.0 (bench `FIGURE samples_per_cycle`) | bench in sign-off, a55a5a0 |
| statistics pass | at most 40,000 cycles | 8,555 cycles | bench in sign-off, a55a5a0 |
| latency, lane to bank write | at most 12 cycles | 11 to 12 cycles | `make checks`, a55a5a0 |
| SLVT share | at most 28% | slice 11.0%, stats 4.6%, top 8.4% of cells | `make check-floorplan CHECK_STAGE=final` at each level, a55a5a0 |
| utilization | 56% per partition | slice 58.36%, stats 59.83% (after tree and repair) | `make check-floorplan CHECK_STAGE=final`, a55a5a0 |
| channels | at most 10 um | 4 x 9.99 um | `make check-floorplan LEVEL=ahm_top CHECK_STAGE=final`, a55a5a0 |
| outlines | rectangles | slice 199.962 x 133.920 um, stats 79.434 x 79.110 um, top 953.478 x 171.450 um | `doc/specification.rst`, Outlines as built |
| routing layers | partitions M6, top M7 | met | sign-off `routing` (partitions), floorplan check (top) |
| static IR drop | 2% per partition, 1% top | partitions pass; top VDD **1.039%**, VSS 0.984% | sign-off `ir`, a55a5a0 |
| DRC | clean | partitions pass; top **40 M4.S.2 markers** | sign-off `drc`, a55a5a0 |
| SRAM power | 3 mW and 0.4 mW per macro assumed | 3.004 to 3.015 mW per 256x128, 2.40 mW per 64x21 | `make checks`, a55a5a0 |
| cells (estimates) | slice 24,000, stats 20,000, top 10,000 | synthesis 20,152, 19,022, 7,668 | sign-off `size` |
| power | (none locked) | slice 33.0 mW, stats 15.6 mW, top 155.45 mW in all | sign-off, a55a5a0 |
| ECO | at most 150 cells per slice | not started | |

## Closed and open

Closed:

- Specification, interface, integration notes and the design review with
  every finding (R1 to R9, S1 to S4) tied to a bench run (`doc/`).
- RTL of every level, the reference model and the self-checking bench (12
  runs, BENCH PASS in Verilator and in the simulator); coverage 99.5% of
  lines and 99.1% of branches; mutant scores pass at every level.
- Both partitions routed to GDS and signed off whole (SIGNOFF PASS).
- The project's own checks: scan shift through every chain of the routed
  netlists of all three levels, four-state reset, latency, SRAM power, and
  the floorplan and scan targets.
- Flat timing across the hierarchy (`make check-flat-timing`: every level's
  sign-off netlist and parasitics, the slices by path) on the layouts of
  commit a55a5a0: functional setup at SS +26.5 ps inside and +12.5 ps at the
  ports, hold at FF +10.2 ps inside; shift hold at FF +11.9 ps. The script
  reports 200 drivers without parasitics, which drive nothing.

Open (each with its figure in `signoff/pending`):

- Top IR drop: VDD 1.039% against 1%, at the centre of `u_slice1`, where the
  slices' own power enters the top's grid. Halving the M7 strap pitch to
  5.4 um was tried on this layout and made it worse (2.07% at a clock buffer
  in the north strip), so it was taken back; the cause is not yet read.
- Top DRC: 40 M4.S.2 markers. They repeat 166.07 um into each slice it
  sampled (x = 183.2, 393.2 and 603.1 um, 210 um apart), every 2.304 um up
  the pin edge of the mirrored SRAM `g_bank[3].u_bank.u_sram_low`, so the
  fault is inside the slice's layout, in a window that the slice's own
  sign-off (36 of its 64 windows drawn) did not sample. The slice's PASS
  therefore does not show its M4 is clean. Whether the mirrored macros'
  pins lie off the routing grid is not yet checked.
- A single whole top sign-off run (drc with the rest) on one layout: not run;
  the two parts ran on the same layout.
- The functional ECO (`eco/` patch, frozen configuration) has not started.
- Surviving mutants, listed by the sign-off `mutants` check (for example
  stats survivors 6, 9, 10, 16 and 103), still want better tests.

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
make signoff      # every level from a clean checkout to GDS, the ECO stage included, then sign-off and the own checks
```

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at
every level, the slice's flow through placement with its checks and the
equivalence proof, `signoff run --early` at every level, and the floorplan
and scan checks. Generated files go to `build/`; make it a link to a folder
outside the checkout before the first run, for example
`mkdir -p /var/cache/quemado/build && ln -s /var/cache/quemado/build build`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module a file, with wrappers for SRAMs, clock gates and synchronizers |
| `model/` | reference model |
| `tb/` | top-level testbench, runs selected with `+test=NAME`, and the scan, reset and latency benches |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts per level |
| `designs/`, `signoff/` | sign-off configuration, limits and pending list per level |
| `scripts/` | the project's own checks |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table and records of the runs that decided something, layout pictures |
| `.ci/` | the CI script |
