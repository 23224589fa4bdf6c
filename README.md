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

![routed layout](runs/route-10.png)

The routed layout of trial route-10, the base of release 1.2's design (main,
commit 910dff9 for the base): the two SRAM rows along the north and south
edges with their pins facing the spine, the read registers in a band along
every bank's pin edge, the datapath between the coefficient pairs, the
solver and the control at the west end, and the spare cells in blue: four
staggered rows of clusters over the spine, one in each pocket's port window,
one at the west end and the reserve along the writer's write multiplexers.
The clock trunk runs along the spine's centre line (*Specification*, *Clock
tree*). runs/route-8.png is the layout of release 1.1 and runs/route-7.png
that of release 1.0.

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
  change on the spares (doc/eco.rst). In trial route-10 (below, no release
  bars) its base passed every sign-off check but the record of figures,
  which was then renewed from it, and every project base check; its
  metal-only inhibit revision fails sign-off, so on main `make signoff`
  ends with the inhibit revision failing (runs eco-metal-1 and
  eco-metal-2). Release 1.1 stays the hand-off until a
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

Release 1.2's design, base revision (trial route-10, no release bars,
runs/route-10.rst), against release 1.1:

| figure | release 1.2 target | release 1.1 (release-1.1) | trial route-10 |
|---|---|---|---|
| setup, slow | slack >= 0 | +0.059 ns | +0.053 ns |
| hold, fast | slack >= 0 | +0.087 ns | +0.083 ns |
| `clock_skew_ns` | at most 0.5 ns | 0.539 ns | 0.501 ns, missed by 0.6 ps |
| `port_skew_ns` | at most 300 ps | 323 ps | **208 ps** |
| mean insertion, slow | no worse than 2.490 ns | 2.490 ns | 2.524 ns, **worse** |
| slow minus fast | no worse than 1.40 ns | 1.40 ns | 1.42 ns, **worse** |
| clock-pin slew, typical | no worse than 114.1 ps | 114.1 ps | **107.9 ps** |
| `clock_power_mw`, without the spare flip-flops' 0.445 mW | no worse than 7.46 mW | 7.46 mW | 7.51 mW, **worse** |
| spares: generic cluster within 150 um of every register | met | none | **144 um worst** over 5,876 registers |
| cell area, own cells placed / spares | | 751,408 um2 / none | 751,602 um2 / 26,467 um2 (2,205 cells) |
| utilization placed, own cells / with spares | 52% | 52.2% | 52.2% / 52.7% |
| sign-off verdict | SIGNOFF PASS, `--release` | PASS | 28 checks pass; `record` failed on release 1.1's figures, which are now renewed from it |
| inhibit revision | metal-only, SIGNOFF PASS | placement ECO, PASS | 0 cells added or moved, every clock wire kept, equivalence proved; fails `frozen` (Metal5 and Via4 on 23 nets) and has three shorts over spare pins (runs/eco-metal-1.rst, eco-metal-2) |

## What is closed and what is open

Closed:

- Release 1.1 clock structure: trunk from the pin to the centre of the
  strip on Metal4 and Metal5 with `sg13g2_buf_16` every 900 um (derived), a
  folded tree to eight taps on the macro columns, local trees per tile, 94
  clock gates cloned at tile edges, taps balanced by delay against a global
  route of the trunk (runs/cts-2.rst, runs/route-8.rst, design review rows
  K1 to K6).
- Release 1.1 (commit a412054), signed off from a clean checkout for both
  revisions with every project check passing (runs/release-1.1.txt).
- Spare cells in the base (*Specification*, *Spare cells*): 101 generic
  clusters on staggered rows over the spine, in both pockets and at the
  west end, two spare flip-flops on `clk_fabric`, and the reserve for the
  inhibit change at the write multiplexers and on its three clock leaves,
  2,205 cells and 26,467 um2 inserted after global placement, derived from
  the base's own placement. `make spare_reach` puts every register within
  150 um of a generic cluster (worst 144 um) and fails on a copy without
  the pocket clusters (runs/spares-1.rst). `res_flag` leaves through a port
  buffer. The spare list is a hand-off view (`mtd_spares.txt`,
  doc/integration.rst). Design review rows M1 to M5.
- The clock window's setup loss of trial window-1 is traced to a resized
  clock buffer that did not fit where it stood (runs/window-1.rst); the
  stage now runs in every timing ECO's second round, sizes a buffer up only
  where it fits, and keeps the block's worst clock-pin slew. The flow has
  no stage that runs only on an environment variable.
- The metal-only inhibit change as a flow (flow/eco_inhibit.tcl,
  flow/eco_spares.tcl, flow/eco_route.tcl, doc/eco.rst): the changed
  netlist's cells are cut into spare kinds and moved onto the nearest free
  spares, new registers onto spare flip-flops of their own clock gates,
  fanout through spare buffers, hold and antennas with spare delay cells and
  diodes, and a route on Metal1 to Metal4 in a session that reads every
  other net back with fixed wires. On the route-9 and route-10 bases it
  adds, moves and removes no cell, keeps every clock net's wires
  (`scripts/clock_wires.py`, which fails on a moved wire), and sign-off's
  equivalence check proves it.
- The repeat study (runs/repeat-1.rst): on this machine the global-route
  stage gives the same database under every perturbation tried, so the
  other machine's difference is not reproduced here. The change now checks
  the base's final DEF and GDS against `eco/base.sha256` (route-10's
  digests, written by `make base_digest`) and stops on a mismatch; the GDS
  is written without timestamps.
- The README names no issue.

Open:

- **Release 1.2 is not made**, and release 1.1 stays the hand-off. The
  metal-only inhibit revision fails sign-off's `[frozen]` layers: the 23
  sample-bit nets that lose the write multiplexer pin and gain the spare
  `nor2b` beside it lose their Metal5 and Via4 shapes with their wires.
  Three attempts are recorded (runs/eco-metal-1.rst): destroying and
  rerouting the nets (Metal5 and Via4 lost), leaving them routed for the
  router to mend (did not converge, DRT-0206), and keeping them fixed
  without the lost pins' vias (29 violations, stopped: the kept Metal2
  piece covers the multiplexer pin). Cutting the whole branch back to its
  junction is the next form and is not built.
- The metal-only route of eco-metal-1 left two Metal2 shorts over pins that
  it joined, one the output of a spare gate over which the base had routed
  a net, and its router did not report them. Spare outputs need their pin
  access kept free in the base's route, and the change's route needs a
  short check of its own.
- Release 1.2 clock targets on trial route-10: the spread is 0.501 ns (0.6
  ps over 0.5); the mean insertion delay (2.524 ns), the slow-minus-fast gap
  (1.42 ns) and the clock power without the spare flip-flops (7.51 mW) are
  worse than release 1.1's (2.490 ns, 1.40 ns, 7.46 mW), mostly by the
  window's 99 delay buffers. Clock power stays over 6.7 mW.
- runs/signoff.csv holds route-10's base figures (sign-off `--record` on
  its final database, `--only slack,power,routing,size,placement,constrained,exceptions`);
  its inhibit rows are still release 1.1's placement ECO and must be
  renewed once the metal-only revision passes.
- The kit's extra DRC rules ran on route-10's base GDS with no marker
  (runs/drc-extra-2-route10.txt, 40 min on 8 windows); they were not run on
  an inhibit revision of release 1.2's design, which does not pass yet, nor
  on release 1.1's GDS. Metal density is not checked.
- A rebuild of release 1.1 on another machine gave figures up to 3% off;
  the cause is not found (runs/repeat-1.rst).
- Sign-off's `rtl` check rests some compare points on random cycles; four
  mutants survive within the bars (runs/mutants.rst).
- The core is 3.31:1 against "about 3.5:1" (reason in the specification).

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
hand-off views (build/mtd/handoff, with the spare list), the known-risk
slacks and the spare reach, each own check also on a bad input where it has
one. Beside it, it builds the inhibit revision as a metal-only change on the
base's final database (mk/inhibit.mk, build/mtd_eco), which first checks
the base's DEF and GDS against `eco/base.sha256`, and runs its sign-off
(`signoff/mtd_inhibit.toml`), the change's cell count, scan shift, reset
simulation, floorplan check, hand-off views and the comparison of every
clock net's wires with the base's. `make base_digest` writes
`eco/base.sha256` from the base in build/. The results are in
build/mtd/checks and build/mtd_eco/checks. On 15 cores, with other runs
beside it, the base of route-10 took about 95 minutes from the global
placement to its final layout (placement 6 min, clock tree 6, global route
9, detailed route 26, two timing ECO rounds 21), its sign-off and own
checks about 30 minutes, and the metal-only change about 25 minutes
(mapping 5, route session 20) before its sign-off. `make SIGNOFF_FLAGS=--record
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
