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

![placed layout](runs/place-4.png)

The placement of run place-4 (commit 2d5e91d), which the current flow
routes: the two SRAM rows along the north and south edges with their pins
facing the spine, the read registers in a band along every bank's pin edge,
the datapath between the coefficient pairs, the solver and the control at
the west end, and only the port registers in the pockets at the pair gaps.
runs/route.png is the routed layout of signoff-2, the last full sign-off.

## Targets and results

The design is **not signed off**. The last full sign-off run (signoff-2,
flow of commit 3b36188, the old placement) ended SIGNOFF OPEN with a setup
miss of 0.156 ns and electrical misses. The flow has since been redesigned
(issue 8): placement by data flow, routed timing extracted exactly as
sign-off extracts it, and the pattern-time compare registered (commit
6a75cda, the one RTL change since freeze). Its routed database (route-3)
reads setup +0.320 ns and hold +0.024 ns with sign-off's extraction, but has
seven fanout and one SRAM-pin slew miss, and its first timing ECO round
repaired those while opening setup to -0.722 ns. No full sign-off has run on
the new layout yet; signoff/pending lists both open classes. The figures
below name their run.

| target | specification | measured | run, commit |
|---|---|---|---|
| `clk_core` setup, slow corner, 5% OCV, 300 ps, func | slack >= 0 | -0.156 ns (signoff-2); +0.320 ns on the route-3 routed database, -0.722 ns after its timing ECO (flow, sign-off extraction) | signoff-2 3b36188; route-3 c387f46 |
| hold, slow, typical and fast corners, func and shift | slack >= 0 | met at every corner and mode | signoff-2, 3b36188 |
| scan shift at 25 MHz | slack >= 0 | met | signoff-2, 3b36188 |
| port registers against the mean clock arrival | within 500 ps (with macros) | 414.5 ps | signoff-2, 3b36188 |
| clock-pin slew, typical corner | at most 150 ps | 116.7 ps | signoff-2, 3b36188 |
| slew, capacitance, fanout (Liberty, fanout 8) | no miss | 2 slew pins (2.516 ns against 2.507), 7 capacitance pins (up to 389.7 fF against 300; SRAM read data 75 fF against 64) | signoff-2, 3b36188 |
| scan | eight chains, one clock each | 87 + 7 x 826 to 827 flip-flops; own shift simulation passes every chain on the final netlist | signoff-2, 3b36188 |
| reset | no control output unknown after reset | own four-state simulation passes on the final netlist, fails on a netlist with one unreset state bit | signoff-2, 3b36188 |
| throughput | at most 48 cycles a gate | 48 | bench `workload` |
| size | about 31,000 cells | 32,113 logic cells at `LANES` = 4 | sign-off `size` |
| utilization | 52% | 52.0% at freeze (placed, before the tree); 54.0% on the final layout (845,656 um2 of cells) | place-1 0bdb1d4, signoff-2 3b36188 |
| outline | about 3.5:1 | core 4,220.16 x 1,273.86 um (3.31:1), die 4,229.76 x 1,281.42 um, 5.420 mm2 | signoff-2, 3b36188 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5; 0 router violations, 0 opens, 0 shorts | signoff-2, 3b36188 |
| antennas | none | 0 nets | signoff-2, 3b36188 |
| static IR drop | 3% per rail (1.5% block budget) | 0.038% VDD, 0.024% VSS fed only at the assumed chip grid crossings (runs/ir-sources.rst) | signoff-2 database |
| DRC, LVS | no marker, no fault | DRC 0 markers over the kit's 590 main rules (extra rules left out as at a release, density not checked); LVS 0 opens, 0 shorts, 0 port faults over 235,922 instances | signoff-2, 3b36188 |
| equivalence, gate-level simulation | proved, passing | RTL to netlist proved (scan_en = 0); all runs pass on the netlist | signoff-2, 3b36188 |
| inhibit revision | signed off | tests pass on the patched bench (doc/eco.rst); ECO script, cell count and sign-off configuration drafted, not run on the new base | - |

runs/signoff-2.txt has the sign-off verdicts, and runs/runs.rst the table
of runs with a record of each.

## What is closed and what is open

Closed this round:

- Correlation: the flow's routed timing is sign-off's to the picosecond
  (run correlation-1). `extract_parasitics` annotated no corner, and
  sign-off scales capacitance by 1.12 and 0.88; flow/parasitics.tcl extracts
  and reads per corner as sign-off does, and flow/rc.tcl holds estimates
  fitted to the extraction, from which the pre-route margins come.
- Placement by data flow with bank regions, buffer strings along the rows
  for every bank-shared net (the hold decision, address, write data and
  capture enable), units seeded by cone, and blocked pockets (runs/place-2.rst,
  place-1.png to place-4.png). History read-data nets fell from 74.98 fF to
  10.8 fF.
- The pattern-time compare is registered (commit 6a75cda), with two
  assertions that show it exact where it is used; bench and patched bench pass.
- Outline: the Floorplan section gives the reason for 3.31:1.
- IR drop fed at the chip grid's crossings, known-risk slack script
  (`make risk`), hand-off at slow, typical and fast with a pin-order check,
  and integration notes with the pin table (doc/integration.rst).
- Inhibit revision tests (doc/eco.rst).

Open:

- Setup and electrical on the new layout: the timing ECO round lost 1.04 ns
  of setup on `u_writer.wr_valid_reg` to `u_gate_seq.zero_q[11]_reg`; the
  cause is not traced. The global-route stage leaves fanout misses where it
  takes rebuffer strings out after its last slew repair.
- No full sign-off, final stage, reset simulation, scan shift or `make risk`
  on the new layout.
- The inhibit revision's ECO script (flow/eco_lib.tcl, flow/eco_inhibit.tcl),
  cell count (scripts/eco_count.py), make rules (mk/inhibit.mk, not yet
  included by the Makefile) and configuration (signoff/mtd_inhibit.toml) are
  drafts that have not run on the new base.
- The kit's extra DRC rules did not finish on the signoff-2 GDS in 2 h 47 min
  (scripts/drc_extra.sh) and are unchecked.
- Release 1.0 is not made.

## Building and testing

The test command is

    make ci

which runs the sign-off's lock, design, bench, coverage and mutant checks, synthesis,
floorplan, power grid and global placement, the floorplan and scan target
check on the placed database and on a deliberately bad input, and the early
sign-off check on the placed database. `.ci/run` calls it.

`make signoff` builds every stage to the final layout and runs the full
sign-off (`signoff run signoff/mtd.toml`, both modes, all corners) and the
project's own checks: the scan shift through every chain, the four-state
reset simulation, the floorplan and scan target check on the final
database, and the hand-off views. It takes about three hours from a clean build. `make SIGNOFF_FLAGS=--record signoff` also renews runs/signoff.csv.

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
