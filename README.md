# Quemado-AHM antenna health monitor

Quemado-AHM is the antenna health monitor of a 64-antenna massive-MIMO radio
unit, built in ASAP7 for 1.06 GHz. It takes the uplink frequency-domain
samples of every antenna from the FFT, eight samples a cycle, and accumulates
power, noise floor, IQ image, DC offset and reference correlation per antenna
and subband over each slot. After every slot it reduces them to five
log-domain metrics per antenna, flags each antenna whose metric stands apart
from its 3x3 panel neighbours, and sends the results on a 64-bit AXI4-Stream
and a 64-bit alarm vector. Four slices and a statistics partition are
hardened on their own and placed in one top, with 35 SRAM macros in all.

The layout picture of `ahm_top` will be added as `runs/layout_top.png` once
the top is routed.

The design is not signed off. No target below has been measured yet.

## Targets and results

| target | required | measured | run | commit |
|---|---|---|---|---|
| core clock | 1.06 GHz (0.943 ns) at SS, 0.63 V, 100 C, 5% OCV, hold also at FF | not measured yet | | |
| ring and scan shift clocks | 100 MHz | not measured yet | | |
| clock uncertainty | setup 28 ps, hold 8 ps | not measured yet | | |
| input budgets | lanes 380 ps, reference 470 ps, ring 4 ns | not measured yet | | |
| output budgets | results 425 ps, alarms 500 ps, ring 4 ns | not measured yet | | |
| SLVT cells | at most 28% | not measured yet | | |
| utilization | 56% in each partition, rectangular outlines | not measured yet | | |
| channels between partitions | at most 10 um | not measured yet | | |
| routing layers | partitions to M6, top to M7 | not measured yet | | |
| static IR drop | 3% per rail, 2% in each partition and 1% at the top | not measured yet | | |
| throughput | 8 samples a cycle without stall | not measured yet | | |
| statistics pass | within 40,000 cycles of a swap at the carrier's load | not measured yet | | |
| latency | lane input to accumulator write in at most 12 cycles | not measured yet | | |
| cells | slice 24,000, statistics partition 20,000, top 10,000 (estimates) | not measured yet | | |
| outlines | slice 205 x 136 um, statistics 80 x 80 um, top 970 x 171 um (estimates) | not measured yet | | |
| ECO | at most 150 cells added or moved per slice | not measured yet | | |

## Status

Closed:

- The plan's design review. Every finding is fixed in the specification or
  found to be handled by it (`doc/design_review.rst`).
- The specification with its derived sizes and margins, floorplan, clocking
  and power plan, the interface with the port tables of every level, and the
  integration notes.

Open:

- The RTL, the reference model and the testbench are being written.
- Constraints, synthesis, layout, sign-off, the ECO and the hand-off views
  have not run yet.
- A few cases where requests meet are not fixed by the specification yet.
  They are marked open in the interface document.

## Tools

The sign-off command `signoff` judges every level. Synthesis, place and
route, simulation and equivalence checking use the tools listed, with their
versions and the step each one runs, in `tools/README.rst`. Pictures and the
GDS merge use the open tools (OpenROAD and KLayout). The ASAP7 kit and its
SRAM macros are read where they are installed and are never copied into the
repository.

## Running

```sh
bash .ci/run      # the CI checks
make signoff      # every level from a clean checkout to GDS, the ECO included, then sign-off
```

Generated files go to `build/`, a link to `/var/cache/quemado/build` that is
not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module a file, with wrappers for SRAMs, clock gates and synchronizers |
| `model/` | reference model |
| `tb/` | top-level testbench, runs selected with `+test=NAME` |
| `tests/cases/` | test inputs the project writes |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts per level |
| `designs/`, `signoff/` | sign-off configuration and limits per level |
| `scripts/` | the project's own checks |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `eco/` | the ECO's RTL and test patches (to come) |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table and records of the runs that decided something |
| `.ci/` | the CI script |
