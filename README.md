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

![placed layout](runs/place.png)

The block after detailed placement (run place-1, commit 0bdb1d4): the two
SRAM rows along the north and south edges with their pins facing the spine,
the solver in the west half of the spine, the lanes at its centre.

## Targets and results

The design is **not signed off**. It has been placed, scan-stitched, given a
clock tree and routed once (runs cts-1 and route-1), but timing is not closed
after routing, antennas are not repaired, no GDS has been streamed and the
full sign-off run has not been made, so most sign-off checks have no final
layout to judge. The figures below are from the runs named, on the commits
named.

| target | specification | measured | run, commit |
|---|---|---|---|
| `clk_core` setup, slow corner, 5% OCV, 300 ps | slack >= 0 | +0.024 ns, ideal clocks, placement parasitics | place-1, 0bdb1d4 |
| `clk_fabric` setup, same conditions | slack >= 0 | +7.05 ns | place-1, 0bdb1d4 |
| hold, slow and fast, 50 ps | slack >= 0 | +0.035 ns fast, +0.044 ns slow after the tree; -0.523 ns fast, -1.211 ns slow after routing (not repaired) | cts-1, route-1, 7e2aad9 |
| routed setup, platform extraction | slack >= 0 | +0.821 ns (not a sign-off figure) | route-1, 7e2aad9 |
| clock skew at port registers | within 300 ps of the mean (500 with macros) | about 1.3 ns of `clk_core` latency spread | cts-1, 7e2aad9 |
| scan | eight chains, one clock each | 87 + 7 x 826 to 827 flip-flops, shifted through in simulation | cts-1, 7e2aad9 |
| scan shift at 25 MHz | slack >= 0 | constraints pass the early check; not timed on a layout | CI early check |
| throughput | at most 48 cycles a gate | 48 | bench `workload`, 0bdb1d4 |
| size | about 31,000 cells | 32,113 logic cells at `LANES` = 4 | sign-off `size`, 0bdb1d4 |
| utilization | 52% | 52.0% | place-1, 0bdb1d4 |
| outline | about 3.5:1 | 4,220 x 1,274 um core, 3.31:1 | place-1, 0bdb1d4 |
| pins | samples north, results south, the rest west | as specified | floorplan check, place-1 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 used; 0 router violations | route-1, 7e2aad9 |
| static IR drop | 3% per rail (1.5% block budget) | 0.54% VDD, 0.57% VSS: an estimate at default activity, not the workload's | floorplan trial, not a sign-off run |
| antennas | none | 173 nets, not repaired yet | route-1, 7e2aad9 |
| DRC, LVS | none | not run: no GDS yet | - |
| inhibit revision | signed off again | not started | - |

## What is closed and what is open

Closed:

- Specification (doc/), reference model and self-checking testbench with
  eleven runs, all passing against the RTL with no mismatch.
- RTL of every unit at full size: writer, gate sequencer, twelve history banks,
  operand store, four lanes, magnitude and result stages, coefficient store
  with four banks, coefficient solver, registers, AHB-Lite slave and
  clock-domain handshake.
- Mutants: the sign-off's mutant check passes its bars, with four survivors
  listed in runs/mutants.rst (one still needs a better test).
- Coverage: 99.7% of lines and 99.2% of branches over the eleven runs
  (sign-off `coverage`, bar 90%), checked in CI.
- Synthesis, constraints by mode, floorplan, power grid, scan replacement and
  placement, run by `make place`. Setup at placement meets the period.

- Scan stitching by location into eight chains, the clock tree, global and
  detailed routing, each as a stage script (`make scan`, `cts`,
  `route_global`, `route`). The project's own scan shift simulation
  (`scripts/scan_shift.sh`) passes every chain on the stitched and routed
  databases and fails on a wrong chain length.

Open:

- Timing closure after routing: the `clk_core` tree spreads latency by about
  1.3 ns, which leaves hold misses at the SRAM inputs and the sample inputs
  after routing and will fail the port-skew rule (runs/cts-1.rst,
  runs/route-1.rst).
- Antenna repair, GDS, the four-state reset simulation on the final netlist
  and the full sign-off run (`make signoff` does not exist yet).
  signoff/pending lists each check that cannot pass without them.
- The read registers of the history banks drift away from the banks' pins in
  placement (runs/place-1.rst).
- RTL freeze and the outline's entry among the locked goals.
- The pulse-inhibit revision.

## Building and testing

The test command is

    make ci

which runs the sign-off's lock, design, bench, coverage and mutant checks, synthesis,
floorplan, power grid and global placement, the floorplan and scan target
check on the placed database and on a deliberately bad input, and the early
sign-off check on the placed database. `.ci/run` calls it. `make` (or
`make place`) builds through detailed placement and repair, and `make check`
runs the target check on that database.

The project needs these tools, as installed on the build machine:

- `signoff`, the project's sign-off command, which judges every check
  (`signoff help`);
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, KLayout with its
  Python module;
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
| `scripts/` | floorplan and scan target check, layout picture, sine table generator, solver model |
| `tests/` | unit bench of the solver and its cases, the bad input of the target check |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, records, layout picture and report excerpts |
