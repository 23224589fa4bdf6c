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

![routed layout](runs/route-11.png)

The routed layout of trial route-11, the base of release 1.3 (RTL of commit
cdea12a, flow of commit b2629f4): the two SRAM rows along the north and
south edges with their pins facing the spine, the read registers in a band
along every bank's pin edge, the datapath between the coefficient pairs, the
solver and the control at the west end, and the spare cells in blue, on four
staggered rows over the spine, in each pocket's port window, at the west end
and along the writer's write multiplexers. The clock trunk runs along the
spine's centre line (*Specification*, *Clock tree*). runs/route-8.png is the
layout of release 1.1 and runs/route-7.png that of release 1.0.

## Releases and what is signed off

- **Release 1.3** is commit b2629f4 (RTL of commit cdea12a) and is **the
  hand-off**: release 1.1's clock structure with spare cells in the base,
  three RTL faults mended (the bus outputs in fabric reset, the
  pattern-time compare at a start event right after slot 11's header, the
  inhibit flag of a CPI's last results; runs/faults-1.rst), and the
  inhibit revision as a placement ECO again. `make -j2 signoff
  SIGNOFF_FLAGS=--release` from a clean clone with an empty build/ and an
  empty HOME built both revisions to GDS and ended **SIGNOFF PASS with the
  release bars for both** (run release-1.3, runs/release-1.3.txt, 2 h 9
  min). Every project check of that run passed but the spare reach, which
  misses by 6 um (below), so `make signoff` ended with an error and the
  release is not signed off in full; that item stands in signoff/pending.
  The clone
  was brought forward to commit 2a5d846, which changes only runs/ (the
  recorded figures and records), before its sign-off stages. Its final DEF
  and GDS equal those of trials route-11 and eco-inhibit-2 byte for byte,
  and the kit's extra DRC rules found no marker on the base GDS
  (runs/drc-extra-3-route11.txt).
- **Release 1.2 is not made.** Its metal-only inhibit revision failed
  sign-off's `[frozen]` layers (runs/eco-metal-1.rst), and the mended
  inhibit patch needs 16 flip-flops on leaves where the base has no spare.
  The metal-only scripts stay in eco/metal/, outside the build and CI, and
  run at commit 04e7935.
- **Release 1.1** is commit a412054. `make -j2 signoff
  SIGNOFF_FLAGS=--release` from a clean checkout of that commit ended
  SIGNOFF PASS for both revisions (runs/release-1.1.txt). It carries the
  three RTL faults that release 1.3 mends, and stays buildable from its
  commit.
- **Release 1.0** is commit 6364983 (runs/release-1.0.txt), with the same
  faults.

## Targets and results

Base revision, mode `func`, sign-off's parasitics. Release 1.3's figures are
those of run release-1.3, equal to trial route-11's (runs/route-11.rst);
release 1.1's those of run release-1.1.

| target | specification | release 1.1 | release 1.3 |
|---|---|---|---|
| `clk_core` setup, slow corner, 5% OCV, 300 ps, func | slack >= 0 | +0.059 ns | +0.231 ns (typical +3.835, fast +4.984) |
| hold, slow, typical and fast corners, func and shift | slack >= 0 | +0.286, +0.164, +0.087 ns | +0.277, +0.159, +0.082 ns |
| scan shift at 25 MHz | slack >= 0 | setup +1.403 ns | setup +1.987 ns slow, hold +0.082 ns fast |
| port registers against the mean clock arrival (`port_skew_ns`) | within 500 ps; 300 ps (release 1.1 target) | 323 ps | **186 ps** |
| spread of the `clk_core` clock pins, slow (`clock_skew_ns`) | at most 0.5 ns | 0.539 ns | **0.377 ns** |
| mean `clk_core` insertion delay, slow; slow minus fast | at most 3.0 ns; at most 1.7 ns | 2.490 ns; 1.40 ns | 2.503 ns; 1.40 ns |
| clock-pin slew, typical corner | at most 150 ps | 114.1 ps | 121.4 ps |
| clock network power, workload (`clock_power_mw`) | at most 6.7 mW | 7.46 of 13.60 mW | 7.72 of 14.29 mW (7.27 without the spare flip-flops' 0.45), **missed** |
| slew, capacitance, fanout (Liberty) | no miss | none | none |
| scan | eight chains, one clock each | own shift simulation passes | own shift simulation passes every chain |
| reset | no control output unknown after reset | passes | own four-state simulation passes, fails on the bad input |
| size | about 31,000 cells | 32,160 logic cells at `LANES` = 4 | 32,207 logic cells |
| utilization | 52% (placed) | 52.2% | 52.2% own cells, 52.7% with the 2,205 spares |
| outline | about 3.5:1 | core 4,220.16 x 1,273.86 um (3.31:1, reason in the specification) | same |
| antennas, DRC, LVS | none | 0, 0, passed | 0, 0, passed |
| static IR drop | 3% per rail (1.5% block budget) | 0.035% | 0.039% (0.47 mV) |
| spare cluster within 150 um of every register | release 1.2 plan | none | 156 um at one of 5,877 registers, **missed** |
| equivalence, gate-level simulation, mutants | proved, passing, 85% / 70% | proved; 24 of 24 | proved; 24 of 24; 93.3% / 90.0% |

The inhibit revision (run release-1.3, equal to eco-inhibit-2,
runs/eco-inhibit-2.rst) adds 100 cells
(limit 200) and moves and removes none, keeps the base's ports, pins, pin
order, outline, clock tree and placement (sign-off's `[frozen]`), is proved
equivalent to the patched RTL, and has setup +0.231 ns, hold +0.082 ns,
`port_skew_ns` 195 ps and power 14.31 mW.

The lane multiplier path stays the worst setup path
(`u_lane[2].u_mac.digits_q_q[4]` to `product_qa_q[27]`), and the least hold
is +0.082 ns at a lane's hold register.

## What is closed and what is open

Closed:

- Three RTL faults, each with a test in the project's bench that failed
  before the mend and passes after it (runs/faults-1.rst): `ahb_hreadyout`
  is 1 and `ahb_hresp` 0 in fabric reset, and an address phase is taken
  from the third `clk_fabric` edge after the release, which *Interface* and
  the integration notes give as the first at which a master may address
  the block (`reset_fabric_bus`, and a bus-protocol monitor in every run);
  slot 11's time is compared with the value that its register takes at the
  edge before a start event (`pattern_edge`); in the inhibit patch the flag
  travels with each pass, so the last results of a CPI keep its flag when
  the next CPI starts early (`inhibit_boundary`).
- *Interface* states six rules that a reader had to guess (`GATES` refused
  on bits 10:0, when a `SCALE` write applies, ERROR right after the address
  phase, `START` at the solver's last edge, `GATES` at a time-0 header's
  edge, the core's release and `core alive`).
- The inhibit revision is a placement ECO again, on the base with spares,
  with the release 1.1 script and two changes for that base (doc/eco.rst).
- The timing ECO sizes the driver of an output port with a slew miss; on
  route-11 it stopped there before.
- Release 1.1's clock targets on route-11: spread 0.377 ns and port
  registers 186 ps are now met, with insertion delay and its slow-to-fast
  gap as in release 1.1.

Open:

- Clock power is 7.72 mW on the workload, 7.27 mW without the spare
  flip-flops, against 6.7 mW.
- The spare reach misses by 6 um: `u_lane[0].u_mac.product_qb_q[20]` was
  placed in the 50 um gap between the south coefficient pair's banks, at
  (2107, 316) um, 155 um from the nearest spine cluster and 171 um from the
  south pocket's. A cluster in each pair's gap would cover it, which needs
  a new placement (signoff/pending).
- The flow's own slew report after detailed routing shows pins over 1.5 ns
  at the slow corner that sign-off's electrical check does not find on the
  final database; the difference is not traced (runs/route-11.rst).
- The inhibit bench's runs took 41 s on a loaded machine, over the 40 s that
  sign-off asks for; sign-off notes it.
- The kit's extra DRC rules were not run on release 1.3's inhibit GDS (the
  base GDS had no marker). Metal density is not checked.
- A rebuild of release 1.1 on another machine gave figures up to 3% off;
  the cause is not found (runs/repeat-1.rst). Here, the release run's
  final databases equal the trials' byte for byte.
- Sign-off's `rtl` check rests some compare points on random cycles; four
  mutants survive within the bars (runs/mutants.rst).
- Weaknesses of the new tests: whether the core carried out each write
  that a fabric reset dropped is not checked access by access;
  `inhibit_boundary` predicts the end of processing and was run at four
  and five lanes only; the bench releases resets at fixed phases, so the
  edge count of *Interface* assumes that the synchronizer's first flip-flop
  takes the release at the first edge. Mutant draws held to the inhibit
  change's modules were not repeated on the mended patch (doc/eco.rst).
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
one. Beside it, it builds the inhibit revision by ECO on the base's final
database (mk/inhibit.mk, build/mtd_eco) and runs its sign-off
(`signoff/mtd_inhibit.toml`), the change's cell count, scan shift, reset
simulation, floorplan check and hand-off views. The results are in
build/mtd/checks and build/mtd_eco/checks. On 15 cores, with other runs
beside it, route-11 took about 65 minutes from synthesis to its final
layout (placement 4 min, clock tree 7, global route 8, detailed route 14,
two timing ECO rounds 13 with their extractions), the ECO about 62 minutes,
and the sign-off of both revisions with the own checks about 40 minutes.
`make SIGNOFF_FLAGS=--record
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
| `eco/` | RTL, bench and design patches of the inhibit revision; `eco/metal/`, the metal-only form of the change, outside the build |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, records, layout picture and report excerpts |
