Placement by data flow
======================

Run place-1 placed the standard cells in one blob from the west edge to
about x = 3.1 mm, at a uniform target density of 0.60 and without timing,
and left the east third of the spine empty and the eastern banks' read
registers far from their pins (runs/place-1.png). On the routed layout the
SRAM read-data pins then carried up to 74.98 fF against their 64 fF limit,
and the read clock-gate enables, one net across each macro row, reached a
slew of 2.516 ns (signoff-2).

The placement is now designed from the data flow in flow/regions.tcl, as the
Placement section of the specification describes: a region along each
history bank's pin edge, buffer strings along the rows for every net that
reaches three or more banks, and the units started in their areas. Four
runs led to it. Each ran the flow from the power grid to global routing,
eight threads, on the RTL of commit 50e5cc8 (place-2, place-3) or of commit
6a75cda (place-4).

Attempts
--------

The placer's own regions were tried first, one for each bank band and one
for each unit's registers. Three faults stopped them:

- The placer subtracts the area of every placement blockage from each
  region. With the eight history-gap blockages (28,087 um2) a 12,599 um2
  bank band had a utilization of -24%, and the run diverged
  (``GPL-0307``).
- A region keeps every other cell out. With only the registers of a unit
  in its region, the unnamed gates of that unit could not reach them, and
  the top level's overflow stayed at 0.70 after 950 iterations.
- With every gate joined to a unit, timing-driven placement stopped in the
  resizer, once at ``u_hist[8].u_bank.zero_q_reg/Q`` and once at
  ``_28973_/X`` (``RSZ-2008 wire step options empty``), and without timing
  the small regions diverged again (``GPL-0307``).

The units therefore start in their areas (a seeded placement, which the
placer runs with ``-skip_initial_place``), the bank cells stand fixed at
their pins during global placement, and the bank bands become regions
again afterwards, for the legaliser and every later stage. The gap
blockages stay.

Setup repair after placement strung single-fanout ``rebuffer`` cells along
the lanes' adders, up to 90 in a row. On the seeded trial, 979 such cells
gave -0.924 ns. Taking strings of four or more out and repairing by sizing
alone gave -0.044 ns on the same database, so flow/repair.tcl does this
after every setup repair before routing (285 to 965 cells a run).

A target density of 0.52 (the free-row utilization of 22% plus 0.30) pulled
the writer and the result stage out of their pockets into the spine and
gained only 0.05 ns, so the target is the free-row utilization plus 0.15,
which is 0.37.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - place WNS (ns)
     - after the tree (ns)
     - global-route overflow
   * - place-1
     - one blob, density 0.60, no timing
     - +0.024
     - +0.009 (cts-1)
     - 0
   * - place-2
     - bank bands, row strings, seeded units, timing driven, density 0.37, margins of run correlation-1
     - +0.188
     - -0.755, ``u_writer.slot_time_q[129]`` to ``u_gate_seq.loaded_q[10]``
     - 3,932
   * - place-3
     - writer and result stage on the spine, only the port registers in the pockets, rest of the pockets blocked
     - +0.017
     - -0.921, ``u_gate_seq.pattern_times_q[129]`` to ``u_gate_seq.loaded_q[10]``
     - 0 after 4 extra iterations
   * - place-4
     - pattern-time compare registered (commit 6a75cda), bands on whole rows
     - +0.013
     - -0.006, ``u_magnitude.smaller_q[4]`` to ``u_magnitude.sum_q[31]``
     - 0 after 2 extra iterations

Place-2 overflowed only where the router has no capacity (3,374 markers of
capacity 0), at the edges of the north pocket and the coefficient banks:
the writer's slot table stood in the pocket, and its 396 time and length
bits, the lanes' nets that the placer let into the pocket and the writer's
clock had to leave it through the 50 um pair gap or around the banks. In
place-3 only the 34 sample registers stand in a 160 um window at the north
gap and the 31 result registers at the south gap, and placement blockages
cover the rest of both pockets.

Place-3 met setup everywhere after the clock tree but in one cone: the 264
bits of the pattern times against the slot times decide the start of
processing in the same cycle, through ten levels of NOR4 and NAND4 gates
into the sequencer's start decision. That report line asked for the
registered compare of commit 6a75cda (doc/specification.rst, RTL freeze).

Place-4 at global route
-----------------------

Place-4 is the base of the layout that goes to sign-off. On the global
routes, with the fitted estimates of run correlation-1 and after repair with
a setup margin of 0.20 ns and a hold margin of 0.10 ns::

    global route: slow worst slack -0.616 ns, tns -10.837 ns, fast hold -0.080 ns, slow hold -0.112 ns
    after repair: slow worst slack -0.389 ns, tns -1.175 ns, fast hold 0.100 ns, slow hold 0.262 ns
    total overflow 0

The worst paths are the lanes' product adders (``u_lane[3].u_mac.digits_i_q[4]``
to ``product_ib_q[27]``), which the estimate reads about 0.29 ns worse than
the extraction (run correlation-1). The heaviest SRAM read-data net is
10.7 fF on a history bank, against 74.98 fF on the routed place-1 layout,
and 47.7 fF on a coefficient bank, whose outputs feed the lanes directly,
against the limit of 64 fF. The repair left four nets over the fanout
limit of 8, where the rebuffer strings were taken out after the last
slew repair, and one scan output at 1.58 ns against the flow's 1.5 ns. The
timing ECO on the routed database repairs both against the Liberty limits.
