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

![routed layout](runs/route-8.png)

The routed layout of run route-8 (release 1.1; run release-1.1 rebuilt it
from a clean checkout with the same sign-off figures): the two SRAM rows along the north and south edges with their pins facing the spine, the read
registers in a band along every bank's pin edge, the datapath between the
coefficient pairs, the solver and the control at the west end. The clock
trunk runs along the spine's centre line (*Specification*, *Clock tree*).
runs/route-7.png is the layout of release 1.0.

## Releases and what is signed off

- **Release 1.1** is commit a412054 and is **the hand-off**: `make -j2
  signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit,
  with an empty build/, built both revisions to GDS and ended SIGNOFF PASS
  with the release bars for both, every project check passing (run
  release-1.1, runs/release-1.1.txt: 2 h 35 min on 15 cores). Its figures
  equal those of runs signoff-5 and signoff-5-inhibit to the last digit
  shown. Release 1.1 is the clock structure designed from the floorplan;
  three of its six clock targets are missed and listed under *Open*. Its
  inhibit revision is a placement ECO (54 cells added, one removed).
- **Release 1.2 is not made.** Main now builds release 1.2's design: spare
  cells in the base (*Specification*, *Spare cells*), the clock window in
  the timing ECO's second round, and the inhibit revision as a metal-only
  change on the spares (doc/eco.rst). Its base signs off in trial route-10
  (below); its metal-only inhibit revision does not yet, and on main `make
  signoff` ends with the inhibit revision failing sign-off (runs
  eco-metal-1 and eco-metal-2). Release 1.1 stays the hand-off until a
  clean-checkout release run of both revisions passes.
- **Release 1.0** is commit 6364983. `make -j2 signoff
  SIGNOFF_FLAGS=--release` from that commit ended SIGNOFF PASS with the
  release bars for both revisions (runs/release-1.0.txt). It stays
  buildable from its commit. (The tag `release-1.0` that an earlier README
  named is not in the repository; the commit is the release.)

## Targets and results

Clock figures of the two releases, base revision, mode `func`, sign-off's
parasitics (release 1.1: run release-1.1, equal to signoff-5):

| figure | release 1.0 (signoff-4) | release 1.1 target | release 1.1 (release-1.1) |
|---|---|---|---|
| mean `clk_core` insertion delay, slow corner | 4.636 ns | at most 3.0 ns | **2.490 ns** |
| slow-minus-fast mean insertion delay | 2.65 ns | at most 1.7 ns | **1.40 ns** (2.490 - 1.092) |
| spread of the `clk_core` clock pins, slow (`clock_skew_ns`) | 1.108 ns | at most 0.5 ns | 0.539 ns, **missed** |
| sign-off's `port_skew_ns` | 465 ps (last flip-flop of scan chain 2) | at most 300 ps | 323 ps, **missed** (`u_writer.smp_data_q[0]`) |
| clock-pin slew, typical corner | 98.1 ps with 22 leaf buffers | at most 150 ps, no buffer after the tree | **114.1 ps**, no leaf buffer |
| clock network power, workload (`clock_power_mw`) | 8.39 of 14.54 mW | at most 6.7 mW | 7.46 of 13.60 mW, **missed** |
| trunk delay to the taps, slow (budget) | | 1.9 ns | 1.01 to 1.45 ns (`make risk`) |
| deepest local tree, slow (budget) | | 1.1 ns | about 1.8 ns on global routes, **missed** (runs/cts-2.rst) |

Requirement targets, base revision (release 1.1 beside release 1.0; the
release 1.1 figures are run release-1.1's, equal to signoff-5's):

| target | specification | release 1.0 (signoff-4) | release 1.1 base (release-1.1) |
|---|---|---|---|
| `clk_core` setup, slow corner, 5% OCV, 300 ps, func | slack >= 0 | +0.134 ns | +0.059 ns (typical +3.764, fast +4.910) |
| hold, slow, typical and fast corners, func and shift | slack >= 0 | +0.218, +0.138, +0.083 ns | +0.286, +0.164, +0.087 ns |
| scan shift at 25 MHz | slack >= 0 | setup +1.297 ns | setup +1.403 ns slow, hold +0.087 ns fast |
| port registers against the mean clock arrival | within 500 ps (with macros) | 465 ps | 323 ps |
| clock-pin slew, typical corner | at most 150 ps | 98.1 ps | 114.1 ps |
| slew, capacitance, fanout (Liberty) | no miss | none | none |
| scan | eight chains, one clock each | own shift simulation passes | own shift simulation passes every chain |
| reset | no control output unknown after reset | passes | own four-state simulation passes, fails on the bad input |
| size | about 31,000 cells | 32,160 logic cells at `LANES` = 4 | 32,160 |
| utilization | 52% (placed) | 52.2% placed, 54.4% final | 52.2% placed (same placement), 54.0% final |
| outline | about 3.5:1 | core 4,220.16 x 1,273.86 um (3.31:1, reason in the specification) | same |
| antennas, DRC, LVS | none | 0, 0, passed | 0, 0, passed |
| static IR drop | 3% per rail (1.5% block budget) | 0.031% | 0.035% (0.422 mV) |
| power (workload) | | 14.5 mW | 13.6 mW |
| equivalence, gate-level simulation | proved, passing | proved; 24 of 24 | proved (94 cloned clock gates); 24 of 24 |

The lane multiplier path stays the worst setup path: +0.134 ns at release
1.0 (`weight_re_q[9]` to `product_qa_q[27]` of lane 0), +0.059 ns at release
1.1 (`digits_q_q[4]` to `product_qa_q[27]` of lane 0, after the timing ECO
delayed the clock pins of `product_qa_q[25..27]`). The hold decision into
the twelve banks' enables and addresses keeps at least 0.234 ns at the fast
corner (bank 9 enable; release 1.0: 0.083 ns, bank 2 address), and the
least hold of the block is +0.087 ns at an SRAM write-data pin
(runs/risk-route-8.txt).

## What is closed and what is open

Closed:

- Release 1.1 clock structure (issue 14): trunk from the pin to the centre
  of the strip on Metal4 and Metal5 with `sg13g2_buf_16` every 900 um
  (derived), a folded tree to eight taps on the macro columns, local trees
  per tile, 94 clock gates cloned at tile edges (equivalence tried on a trial
  netlist first), taps balanced by delay against a global route of the
  trunk; trial trees recorded (runs/cts-2.rst), the routed run and its fixes
  (runs/route-8.rst), specification's Clock tree section, design review rows
  K1 to K6.
- Release 1.1 (commit a412054): one clean-checkout `make -j2 signoff
  SIGNOFF_FLAGS=--release` built both revisions and ended SIGNOFF PASS for
  both with every project check passing (runs/release-1.1.txt). The inhibit
  ECO ran on the new base with the same script, limits and frozen table (69
  cells added or moved against 200; ports, pins, outline, clock tree and
  placement unchanged), and its figures were recorded before the run
  (runs/signoff.csv: setup +0.057 ns, hold +0.087 ns, clock spread 0.535 ns,
  port registers 313 ps, IR 0.035% fed at the chip grid's crossings).
- K5: sign-off's 465 ps of release 1.0 is the scan-out register of chain 2;
  `make risk` now counts the scan ports too, gives sign-off's clock spread,
  mean and port figures, and fails on a SPEF without a clock net's
  parasitics (`tests/cases/spef_drop_net.py`).
- Both sign-off configurations read the same `power.sources`.
- Release 1.0, its extra-DRC results and everything closed with it
  (runs/release-1.0.txt, runs/drc-extra-1.rst).

Open:

- Release 1.1 targets missed after the attempts recorded in runs/cts-2.rst
  and runs/route-8.rst: the spread of the clock pins (0.539 ns against 0.5;
  trials with balancing by latest sink, by mean and by leaf, 0.39 to 0.58 ns
  on global routes), sign-off's port figure (323 ps against 300; the sample
  input register `smp_data_q[0]` on the latest leaf of its tile), and the
  clock power (7.46 mW against 6.7: buf_8 leaves, buf_4 leaves, buf_4 and
  buf_8 without dummy loads, and buf_4 throughout, which met the power but
  added 0.47 ns of latency and 0.19 ns of spread). The local trees' budget
  of 1.1 ns is missed by about 0.7 ns: a centre tile of 1,000 to 1,440 sinks
  puts three to four levels ahead of its clock gates and up to five below.
- A fourth attempt at the spread and the port figure, a clock window ECO
  in the timing ECO's second round (flow/clock_window.tcl, run only where
  `CLOCK_WINDOW` is set), met both on the routed release 1.1 database
  (trial window-1, runs/window-1.rst: spread 0.487 ns, port registers
  256 ps; sign-off of the base without the release bars: SIGNOFF PASS)
  but took setup from +0.059 to +0.010 ns, a loss not yet traced, and
  left the clock power at 7.45 mW.
  It is not part of release 1.1: a clean-checkout release run of both
  revisions with it has not been made.
- The trunk's non-default rule is taken off for the timing ECO's
  incremental route (it left a trunk net open under the rule); the final
  trunk keeps the wide wires of the route stage, but a net that the ECO
  router touches gets default-width wires.
- Metal density is not checked (no fill; the kit's density deck not run);
  the kit's extra DRC rules were not run on the release 1.1 GDS.
- Sign-off's `rtl` check rests 274 of 21,043 compare points on random
  cycles (275 of 21,054 for the inhibit revision); four mutants survive within the bars (runs/mutants.rst).
- The core is 3.31:1 against "about 3.5:1" (reason in the specification).
- The inhibit ECO's block-wide antenna check runs net by net (about 12
  minutes a round).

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
build/ the base to its final layout took about 80 minutes on 15 cores
(placement 10 min, clock tree 7 min, global route 7 min, detailed route 16
min, two timing ECO rounds 14 min), its sign-off and own checks about 25
minutes, and the inhibit ECO about 50 minutes beside them, then the inhibit
revision's sign-off. `make SIGNOFF_FLAGS=--record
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
