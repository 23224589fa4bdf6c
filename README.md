# Otter-MTD

`mtd` is a moving-target Doppler filter bank for a staggered-PRI airport
surveillance radar, hardened as one block in IHP SG13G2 at 100 MHz. It stores
the twelve pulses of a coherent processing interval by range gate in twelve
1024x32 SRAMs, solves a clutter notch (constant, linear and quadratic in pulse
time) for each stagger pattern into 192 complex weights held in four 256x64
SRAMs, and forms sixteen Doppler bins per gate in four complex
multiply-accumulate lanes. Samples come in on the north edge, 16-bit
magnitudes with gate and bin tags leave on the south edge, and a 32-bit
AHB-Lite port on the west edge controls it.

![routed layout](runs/route-7.png)

The routed layout of run route-7 (flow of commit 1fcf85a): the two SRAM rows
along the north and south edges with their pins facing the spine, the read
registers in a band along every bank's pin edge, the datapath between the
coefficient pairs, the solver and the control at the west end.
runs/place-4.png is its placement, which route-6 and route-7 share.

## Targets and results

The base revision `mtd` is **signed off**: its full sign-off on the route-7
layout (run signoff-4, flow of commit 1fcf85a, RTL of commit 6a75cda) ends
SIGNOFF PASS with every check passed, and the project's own checks pass on
the same database. The inhibit revision, built by ECO on that layout, is
**signed off** too: its sign-off (run signoff-4-inhibit) ends SIGNOFF PASS,
with the ECO database proved equal to the patched RTL and the base frozen,
and its own checks pass. Both verdicts stand in the release run below.

| target | specification | base `mtd` (signoff-4) | inhibit revision (signoff-4-inhibit) |
|---|---|---|---|
| `clk_core` setup, slow corner, 5% OCV, 300 ps, func | slack >= 0 | +0.134 ns (typical +3.834, fast +4.787) | +0.133 ns (typical +3.834, fast +4.788) |
| hold, slow, typical and fast corners, func and shift | slack >= 0 | +0.218, +0.138, +0.083 ns | +0.218, +0.138, +0.083 ns |
| scan shift at 25 MHz | slack >= 0 | setup +1.297 ns slow, hold +0.083 ns fast | setup +1.297 ns slow, hold +0.083 ns fast |
| port registers against the mean clock arrival | within 500 ps (with macros) | 465.0 ps | 464.9 ps |
| clock-pin slew, typical corner | at most 150 ps | 98.1 ps | 98.1 ps (the base tree, frozen) |
| slew, capacitance, fanout (Liberty) | no miss | none | none |
| scan | eight chains, one clock each | 87 + 7 x 827 flip-flops; own shift simulation passes every chain on the final netlist | 87 + 827 to 829; own shift simulation passes every chain |
| reset | no control output unknown after reset | own four-state simulation passes on the final netlist, fails on a netlist with one unreset state bit | own four-state simulation passes on the revised netlist |
| throughput | at most 48 cycles a gate | 48 (bench `workload`) | 48 |
| size | about 31,000 cells | 32,160 logic cells at `LANES` = 4 | 32,195 logic cells |
| utilization | 52% (placed, before the clock tree) | 52.2% on the placed database; 54.4% on the final layout with tree and repairs | base's placement |
| outline | about 3.5:1 | core 4,220.16 x 1,273.86 um (3.31:1, reason in the specification's Floorplan section), die 4,229.76 x 1,281.42 um, 5.420 mm2 | frozen, kept |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5; 0 router violations | 0 router violations; 161 nets rerouted |
| antennas | none | 0 nets | 0 nets |
| static IR drop | 3% per rail (1.5% block budget) | 0.031% (0.377 mV), fed at the assumed chip grid crossings | 0.032% (0.378 mV) |
| power (workload) | | 14.5 mW | 14.5 mW |
| DRC, LVS | no marker, no fault | 0 markers over the kit's main rules (extra rules: see below); LVS passed | 0 markers over the kit's main rules; LVS passed |
| equivalence, gate-level simulation | proved, passing | RTL to netlist proved (scan_en = 0); 24 of 24 runs pass on the netlist | ECO database proved equal to the patched RTL; 24 of 24 runs of the patched bench pass on the netlist |
| ECO size | at most 200 cells added or moved | | 67 added (52 without diodes, as sign-off counts), 1 removed, 0 moved; macros, pins, outline and clock tree frozen |

runs/signoff-4.txt and runs/signoff-4-inhibit.txt have the sign-off verdicts of the two
runs, runs/signoff.csv the recorded figures, and runs/runs.rst the table of
runs with a record of each.

**Release 1.0** is commit 6364983 (tag `release-1.0`): `make -j2 signoff
SIGNOFF_FLAGS=--release` from that commit ended SIGNOFF PASS with the
release bars for both `signoff/mtd.toml` and `signoff/mtd_inhibit.toml`, and
every project check of both revisions passed (runs/release-1.0.txt). Its
build inputs are those of commit 1fcf85a, so the figures above are the
release's. Later commits change documents, run records and the extra-DRC
script only.

## What is closed and what is open

Closed:

- Clock-pin slew: after the tree, a leaf buffer beside every clock pin that
  stands over 400 um from its driver (runs/route-7.rst, three attempts).
- Release 1.0 with the release bars for both revisions
  (runs/release-1.0.txt), and the kit's extra DRC rules on both GDS in
  strips, 0 markers (runs/drc-extra-1.rst).
- The inhibit ECO's antennas: the antenna rounds check the whole block
  against the base's own list and repair the base nets that the incremental
  route rerouted over the ratio (four on the route-7 base).
- Setup, hold and the electrical checks (runs/route-4.rst,
  runs/signoff-3.rst, runs/route-7.rst); correlation of the flow's routed
  timing with sign-off's (run correlation-1); placement by data flow
  (runs/place-2.rst); the registered pattern-time compare (commit 6a75cda;
  design review row C1).
- IR drop at the chip grid's crossings, known-risk slacks on route-7 (`make
  risk`, runs/risk-paths.rst), hand-off at slow, typical and fast with a
  pin-order check, and integration notes with the pin table
  (doc/integration.rst).

Open:

Nothing of the sign-off is open: signoff/pending is empty. What sign-off
leaves out, and what stays a known weakness:

- Metal density was not checked, since the block carries no fill; the
  kit's extra rules ran in strips outside sign-off, which leaves them out at
  this size (runs/drc-extra-1.rst). doc/integration.rst gives what the chip
  must add and run.
- Sign-off's `rtl` check proves 20,771 of 21,043 compare points, and the
  other 272 (lane product registers) rest on 20,000 random cycles.
- Four mutants survive within the bars; runs/mutants.rst gives for each the
  reason that no test at the ports can see it (a reasoned case, not a
  proof).
- The core is 3.31:1 against the requirement's "about 3.5:1"; the
  specification's Floorplan section gives the reason.
- The inhibit ECO's block-wide antenna check runs `check_antennas` net by
  net and takes about 12 minutes a round, so the ECO took 51 minutes.

## Building and testing

The test command is

    make ci

which runs the sign-off's lock, design, bench, coverage and mutant checks, synthesis,
floorplan, power grid and global placement, the floorplan and scan target
check on the placed database and on a deliberately bad input, and the early
sign-off check on the placed database. `.ci/run` calls it.

`make -j2 signoff` builds every stage to the final layout and runs, for the
base revision, the full sign-off (`signoff run signoff/mtd.toml`, both modes,
all corners) and the project's own checks: the scan shift through every
chain, the four-state reset simulation, the floorplan and scan target check
(utilization on the placed database, the rest on the final one), the
hand-off views (build/mtd/handoff) and the known-risk slacks. Beside it, it
builds the inhibit revision by ECO on the base's final database
(mk/inhibit.mk, build/mtd_eco) and runs its sign-off
(`signoff/mtd_inhibit.toml`), the ECO's cell count, scan shift, reset
simulation, floorplan check and hand-off views (build/mtd_eco/handoff). The
results are in build/mtd/checks and build/mtd_eco/checks. From an empty
build/ it took 2 h 20 min on 15 cores in this session (placement 17 min,
clock tree to final layout 38 min, the ECO 51 min beside the base's
sign-off, then the inhibit revision's sign-off). `make SIGNOFF_FLAGS=--record
-j2 signoff` also renews runs/signoff.csv, and `SIGNOFF_FLAGS=--release`
applies the release bars. `make drc_extra` and `make eco_drc_extra` run the
kit's extra DRC rules on either GDS in vertical strips side by side
(`DRC_JOBS`, `DRC_WINDOWS`), and `make drc_extra_bad` shows that check
failing on a generated layout with four known markers.

The project needs these tools, as installed on the build machine:

- `signoff`, the project's sign-off command, which judges every check
  (`signoff help`);
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
  KLayout with its Python module;
- the IHP SG13G2 kit in `$PDK_ROOT` and the flow platform files in
  `$FLOW_HOME`.

`build/` holds every result and may be a link to a cache folder. A stage is
rebuilt when the content of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, solver algorithm, units, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and top-level testbench |
| `flow/` | synthesis, SDC and one OpenROAD script per stage, settings |
| `scripts/` | floorplan and scan target check, scan shift and reset simulations, GDS streaming, layout picture, sine table generator, solver model |
| `tests/` | unit bench of the solver and its cases, the bad inputs of the target check and the reset simulation |
| `eco/` | RTL and bench patches of the inhibit revision |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, records, layout picture and report excerpts |
