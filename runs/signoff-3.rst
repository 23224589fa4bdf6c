Third full sign-off, on the route-6 layout
==========================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` on the route-6 final database
(flow of commit 9ebebdf, which differs from the run's files only in the
floorplan check below; RTL of commit 6a75cda), then
``signoff run signoff/mtd.toml --record`` once more with signoff/pending
renewed. Excerpt: runs/signoff-3.txt.

Stages
------

::

    route:         slow worst slack 0.230 ns, tns 0.000 ns, fast hold 0.035 ns, slow hold 0.233 ns
    timing ECO:    56 cells added, resized or moved, 95 nets rerouted, 4 clock drivers upsized
                   slow worst slack 0.230 ns, fast hold 0.079 ns, slow hold 0.212 ns
    timing ECO 2:  15 cells added, resized or moved, 24 nets rerouted, 0 clock drivers upsized
                   slow worst slack 0.230 ns, fast hold 0.082 ns, slow hold 0.216 ns

The two ECO rounds only added hold delay cells, the scan-input buffers and
four stronger clock drivers; no setup repair was needed, and no
``repair_design`` runs there any more (runs/route-4.rst).

Sign-off
--------

The first run was judged against the old pending list (two rows for slack
and electrical), and failed on those rows because nothing failed under
them, and on clocks:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack, func, slow / typical / fast
     - setup +0.230 / +3.812 / +4.714 ns; hold +0.216 / +0.134 / +0.082 ns
   * - slack, shift, slow / typical / fast
     - setup +1.340 / +4.915 / +6.866 ns; hold +0.216 / +0.134 / +0.082 ns
   * - port registers against the mean clock arrival
     - 483.0 ps (limit 500)
   * - clock-pin slew, typical corner
     - 256.8 ps (limit 150), 2 of 5,876 pins: **miss**
   * - electrical (slew, capacitance, fanout)
     - passed; diodes count as capacitance, not fanout
   * - DRC, LVS, antenna, routing
     - 0 markers, passed, 0 nets, 0 router violations
   * - equivalence, gate-level simulation
     - proved; 24 of 24 runs pass on the final netlist
   * - static IR drop
     - 0.032% (0.379 mV)
   * - power (workload)
     - 14.5 mW
   * - utilization (final, all cells)
     - 54.3% (866,459 um2 of cells)

The clock-slew miss: ``u_gate_seq.zero_q[5]_reg`` and
``u_gate_seq.zero_q[4]_reg`` stand 737 um apart (x = 3,765 and 3,027 um),
each beside the logic it serves, and the clock-tree stage hung both on one
leaf at x = 2,542 um behind a long-wire buffer (``wire35900``, buf_16). The
timing ECO upsizes slow clock drivers, but this one is already the largest,
and a buffer beside the loads (tried on a copy of the route database, not
kept) does not apply since the loads are far from each other. The fix is in
the clock tree's clustering of such lone sinks, which needs a rerun from
the clock tree stage; it stays in signoff/pending.

Own checks
----------

Scan shift through every chain and the four-state reset simulation passed
on the final netlist, the hand-off views built at three corners with the
pin order of doc/pin_order.rst, and ``make risk`` ran (runs/risk-paths.rst).

The floorplan check failed on the final database at first: it judged
utilization there (54.3% against 52% +/- 2), while the specification
defines utilization on the placed design before the clock tree. The check
now judges it on the placed database (52.2%, passes) and reports the final
figure; on the final database everything else passes.

Inhibit revision (signoff-3-inhibit)
------------------------------------

``make signoff_eco SIGNOFF_FLAGS=--record`` (flow of commit 63a3e56's
eco_lib.tcl, the word-density signatures): the inhibit ECO on the route-6
final database, eight threads, 28 minutes, then
``signoff run signoff/mtd_inhibit.toml`` on seven cores. The ECO added 81
cells (41 in the cone copy with its 4 registers, 4 taps, the rest from its
``repair_design`` on the change's nets and antenna diodes), moved none and
removed the tie cell of ``res_flag``; no hold delay cell was needed at its
44 endpoints. Sign-off's frozen check counts 52 cells added (it leaves the
diodes out), 1 removed, 0 moved and 201 nets rerouted. Setup slack +0.234 ns
at the slow corner, hold +0.082 ns at the fast one.

Passed: equivalence with the patched RTL (6 of 6 items), frozen (ports,
pins, pin order, outline, clock tree, placement), slack at every corner in
both modes, electrical, placement, grid, routing, DRC, LVS, macros, IR,
power, bench and coverage. Failed: **antenna**, one base net::

    fail nets: 1 nets break an antenna rule: net31749 on Metal3 at fanout31749/A (ratio 296.11, at most 200.00)

and **clocks**, the base's own typical-corner slew on
``u_gate_seq.zero_q[5]``, unchanged by the frozen clock tree. The run
started before signoff/pending had rows for the inhibit revision, so both
show as failures rather than open rows; signoff/pending now lists them.
The ECO's own cell count, scan shift through every chain (829, 828 and 828
flip-flops on chains 3 to 5), four-state reset simulation and floorplan
check passed on its database.
