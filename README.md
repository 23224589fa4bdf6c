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

![routed layout](runs/route-6.png)

The routed layout of run route-6 (flow of commit 9ebebdf): the two SRAM rows
along the north and south edges with their pins facing the spine, the read
registers in a band along every bank's pin edge, the datapath between the
coefficient pairs, the solver and the control at the west end.
runs/place-4.png is its placement.

## Targets and results

The design is **not signed off**. The base revision's full sign-off on the
route-6 layout (run signoff-3, flow of commit 9ebebdf, RTL of commit 6a75cda)
ends SIGNOFF OPEN: it meets setup and hold at every corner in both modes and
every electrical, physical and logical check, and misses one target, the
clock-pin slew at the typical corner on 2 of 5,876 pins (256.8 ps against
150), which signoff/pending lists with its cause. The inhibit revision is
built by ECO on that layout; its sign-off (signoff-3-inhibit, SIGNOFF FAIL
on antenna and clocks, run before signoff/pending had rows for it) proves it
equivalent to the patched RTL and keeps the base frozen, and misses one
antenna net that the ECO rerouted, besides the base's clock slew. Release
1.0 is not made.

| target | specification | measured | run |
|---|---|---|---|
| `clk_core` setup, slow corner, 5% OCV, 300 ps, func | slack >= 0 | +0.230 ns (typical +3.812, fast +4.714) | signoff-3 |
| hold, slow, typical and fast corners, func and shift | slack >= 0 | +0.216, +0.134, +0.082 ns | signoff-3 |
| scan shift at 25 MHz | slack >= 0 | setup +1.340 ns slow, hold +0.082 ns fast | signoff-3 |
| port registers against the mean clock arrival | within 500 ps (with macros) | 483.0 ps | signoff-3 |
| clock-pin slew, typical corner | at most 150 ps | **256.8 ps on 2 of 5,876 pins** (`u_gate_seq.zero_q[5]`, `zero_q[4]`) | signoff-3 |
| slew, capacitance, fanout (Liberty) | no miss | none | signoff-3 |
| scan | eight chains, one clock each | 87 + 7 x 826 to 827 flip-flops; own shift simulation passes every chain on the final netlist | signoff-3 |
| reset | no control output unknown after reset | own four-state simulation passes on the final netlist, fails on a netlist with one unreset state bit | signoff-3 |
| throughput | at most 48 cycles a gate | 48 | bench `workload` |
| size | about 31,000 cells | 32,160 logic cells at `LANES` = 4 | sign-off `size` |
| utilization | 52% (placed, before the clock tree) | 52.2% on the placed database; 54.3% on the final layout with tree and repairs | signoff-3 |
| outline | about 3.5:1 | core 4,220.16 x 1,273.86 um (3.31:1, reason in the specification's Floorplan section), die 4,229.76 x 1,281.42 um, 5.420 mm2 | signoff-3 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5; 0 router violations | signoff-3 |
| antennas | none | 0 nets | signoff-3 |
| static IR drop | 3% per rail (1.5% block budget) | 0.032% (0.379 mV), fed at the assumed chip grid crossings | signoff-3 |
| DRC, LVS | no marker, no fault | 0 markers over the kit's main rules (extra rules left out, see below); LVS passed | signoff-3 |
| equivalence, gate-level simulation | proved, passing | RTL to netlist proved (scan_en = 0); 24 of 24 runs pass on the netlist | signoff-3 |
| inhibit revision | signed off | ECO of 81 cells on the route-6 base (limit 200); equivalence with the patched RTL proved, frozen ports, pins, outline and clock tree kept; **one antenna net** (net31749, ratio 296 against 200) and the base's clock slew open; see signoff-3-inhibit | signoff-3-inhibit |

runs/signoff-3.txt has the sign-off verdicts of the recorded run, runs/signoff.csv the recorded
figures, and runs/runs.rst the table of runs with a record of each. The
base figures above are of the route-6 layout built by the flow of commit
9ebebdf, and the inhibit revision's of the ECO script of commit 5293a4b on
that layout; later commits change no flow stage or ECO step, only the
floorplan check's reading of utilization, documents and signoff/pending.

## What is closed and what is open

Closed:

- Setup, hold and the electrical checks on the new layout (runs/route-4.rst,
  runs/signoff-3.rst). The timing ECO's `repair_design` made buffers without
  wires on the routed database (a buf_1 for 16 and then 41 loads, setup
  -0.722 and -1.209 ns); it is gone, and slew, capacitance and fanout are
  repaired before routing, including once more after the global-route
  antenna diodes, followed by setup repair by sizing and hold repair.
- Correlation: the flow's routed timing is sign-off's (run correlation-1).
- Placement by data flow (runs/place-2.rst, place-1.png to place-4.png).
- The pattern-time compare is registered (commit 6a75cda; design review
  row C1).
- IR drop at the chip grid's crossings, known-risk slack script (`make
  risk`), hand-off at slow, typical and fast with a pin-order check, and
  integration notes with the pin table (doc/integration.rst).
- `make signoff` runs both revisions' sign-off and own checks (`make -j2
  signoff` runs them side by side).

Open:

- Clock-pin slew at the typical corner on two registers that the clock tree
  hung on one distant leaf (signoff/pending, runs/signoff-3.rst). The fix is
  in the clock-tree stage and needs a rerun from there.
- The inhibit revision: one base net (net31749) that the ECO rerouted
  breaks the antenna rule, since the ECO's antenna rounds repair only the
  change's own nets; the fix is to check and repair every net whose route
  the ECO changed. Its equivalence miss of the trials is closed
  (runs/eco-inhibit-1.rst, attempt 4).
- The kit's extra DRC rules: scripts/drc_extra.sh in the deck's deep mode
  with three threads did not finish in 2 h 44 min on the route-3 GDS and was
  stopped; they are unchecked on every layout.
- Release 1.0 (`signoff run --release`) is not made.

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
results are in build/mtd/checks and build/mtd_eco/checks. It takes about
four hours from a clean build. `make SIGNOFF_FLAGS=--record -j2 signoff` also
renews runs/signoff.csv. `make drc_extra` and `make eco_drc_extra` run the
kit's extra DRC rules on either GDS.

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
