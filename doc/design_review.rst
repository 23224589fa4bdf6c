Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
each working concrete cases through it. A second review of the plan added
cases R1 to R5. Row C1 is a change found by a timing report after RTL freeze.
Rows K1 to K6 are the cases of the review of the release 1.1 clock
structure (*Specification*, *Clock tree*), and rows M1 to M5 those of the
review of the spare cells and the metal-only inhibit revision of release 1.2
(*Specification*, *Spare cells*; *Inhibit revision*).
Each row gives the failing case, its severity, the fix now in
the specification (or the reason for none) and the testbench run or flow run
that covers it. Runs are the ``+test=`` names of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A pass schedule of 12 ceil(16 / L) cycles gives 48 cycles a gate at
       five lanes, with bins 16 to 19 computed for nothing, and 72 at three.
     - serious
     - Bins form one stream across gates, 192 / L cycles a gate on average;
       the operand store keeps two gates where 16 is not a multiple of L.
     - ``workload`` prints ``gate_cycles``; every run compares every result
       with the model, which emits each bin of each gate once
   * - DR2
     - The read decision in cycle c loaded the operand registers in cycle c,
       before the bank's data reached the read registers.
     - serious
     - The read carries its capture one cycle later; the operand store loads
       only from full read registers at a release.
     - ``conflict``
   * - DR3
     - The solver overwrote the pair waiting for the swap, and a CPI ran with
       the wrong notch.
     - serious
     - Pairs are free, written, pending or active; the solver never writes
       the active pair; a start while busy ends with ERROR. A start while a
       pattern is pending drops it first (changed by R1), so a half-written
       pair is never pending.
     - ``pattern``
   * - DR4
     - The inhibit flag of the CPI in processing loaded on the header leaf
       and missed gate 0's results.
     - serious
     - The flag loads at the start event on the sequencer's start leaf.
     - the inhibit revision's run ``inhibit`` (doc/eco.rst, *Tests*); the
       base's ``inhibit_ignored``
   * - DR5
     - The first CPI after reset was processed with the SRAMs' power-up
       contents; a core reset during a solve could leave a half-written
       pair active.
     - serious
     - Reset clears the pattern state; a CPI with no active pattern gives no
       results and sets ``NO_PATTERN``.
     - ``errors`` (CPI before the first pattern), ``reset_core`` (reset
       during a solve)
   * - DR6
     - A header that cut slot 11 short left the CPI unprocessed; a cut slot
       sent stale gates.
     - serious
     - Processing starts at slot 11's last gate or at the header that ends
       it; gates past a slot's length read as zero; ``SHORT_PULSE``.
     - ``errors`` (cuts in slots 0, 5 and 11)
   * - DR7
     - Samples above the rate let slot 0 overtake the read, which then
       stayed held and never ended.
     - serious
     - The sequencer ends the CPI at once, sets ``OVERRUN`` and goes idle.
     - ``errors`` (bursts at and above the limit)
   * - DR8
     - A core reset in mid-CPI restarted the pulse count, so later CPIs mixed
       two transmitter CPIs.
     - serious
     - A CPI starts only at a header with time 0; after any reset the writer
       waits for one.
     - ``reset_core``
   * - DR9
     - A late solve was swapped into the following CPI; the times could
       change during a run.
     - serious
     - Times are copied at ``START``; a start while busy ends with ERROR; a
       pattern activates only for a CPI with its own times (R1);
       ``PATTERN_KEPT``.
     - ``pattern``
   * - DR10
     - Equal or two distinct times make the normal matrix singular; absolute
       times overflow; projected weights near 1.25 wrap.
     - serious
     - Times are normalized by a shift; fewer than three distinct times or a
       pivot below 2^-12 is rejected; weights have one integer bit and
       saturate.
     - ``solver``
   * - DR11
     - Two rows of 4,069 um with 20 um gaps did not fit the 52% outline.
     - serious
     - History banks of a group stand 10 um apart, blocked to placement; the
       rows set the width and the area the height.
     - floorplan check script; placement run
   * - DR12
     - The size limit of 62,000 cells lets the netlist reach 93,000.
     - serious, not changed
     - The limit is a ceiling; the count is tracked against 31,000 and sets
       ``LANES``.
     - synthesis record in the run records
   * - DR13
     - A CPI of 1 gate a pulse is shorter than the solver's run.
     - minor
     - The gate count is 64 to 1,024; the solver takes a fixed 16,384 cycles,
       inside the shortest CPI of 62,400.
     - ``ahb`` (out-of-range ``GATES`` refused)
   * - DR14
     - A write of the gate count in mid-CPI made the slots of one CPI differ.
     - minor
     - The writer copies ``GATES`` at each time-0 header.
     - ``errors``
   * - DR15
     - A core reset just after the acknowledge cleared the read data of an
       access that ended OKAY.
     - minor
     - The read-data holding register has no reset.
     - ``reset_core``
   * - DR16
     - SRAM input hold is 0.87 ns at the slow corner, and hold is checked
       there too.
     - minor
     - Hold is repaired with both corners loaded.
     - sign-off hold slack, slow and fast (not run yet)
   * - DR17
     - The block took the whole IR budget and put its supply pins on
       TopMetal2.
     - minor
     - Supply pins on TopMetal1; TopMetal2 left to the chip; 1.5% design
       budget.
     - sign-off ``ir`` (not run yet); integration notes
   * - R1
     - A pattern solved for the next CPI became active one CPI early and
       filtered the old stagger's echoes.
     - serious
     - At a CPI's start a pending pattern activates only if its times equal
       the CPI's recorded header times; otherwise it stays pending and
       ``MISMATCH`` is set. ``START`` replaces a pending pattern.
     - ``pattern``
   * - R2
     - Lowering the gate count zeroed most pulses of the CPI still in
       processing, because later headers restarted their written lengths.
     - serious
     - The sequencer copies all twelve lengths and the gate count at the
       start of processing.
     - ``errors`` (1,024 to 64 gates between consecutive CPIs)
   * - R3
     - A fabric reset during a write could clear the held address or data
       while the request was still seen by the core.
     - serious
     - The held address, write flag and data have no reset and load only
       when an access is accepted; the request is a level of a four-phase
       handshake.
     - ``reset_fabric`` (reset in each cycle of a write)
   * - R4
     - An access during or just after a fabric reset could be lost with an
       OKAY response.
     - serious
     - In fabric reset the slave drives ``hreadyout`` 1 and ``hresp`` 0, as
       AHB-Lite asks, and its masters are IDLE. An address phase is taken
       from the third ``clk_fabric`` edge after the release, the first edge
       out of the synchronized reset, and the integration notes ask the
       master to wait for it.
     - ``reset_fabric``, ``reset_fabric_bus``
   * - R5
     - The Doppler frequencies of the bins were not defined.
     - serious
     - Bin k is at k ``STEP`` / 2^32 turns a cycle, a fixed grid; ``STEP``
       is copied with the times at ``START``.
     - ``solver``, ``workload``
   * - C1
     - After the clock tree of run place-3 the compare of the pending
       pattern's twelve 32-bit times with the CPI's slot times missed setup
       by 0.921 ns (``u_gate_seq.pattern_times_q[129]`` to
       ``u_gate_seq.loaded_q[10]``), and no placement or repair margin
       removed it.
     - serious
     - The compare is registered in two flip-flops. Slots 1 to 10 never
       change at the edge before a start event; slot 11 can, when its header
       is followed at once by the header that cuts it, so it is compared
       with the value that its register takes at that edge (*Specification*,
       *Floorplan*). Ports unchanged.
     - every run compares the ports with the reference model;
       ``pattern_edge``; assertions ``slot_times_settled``,
       ``last_time_followed`` and ``pattern_settled_while_pending``
   * - K1
     - The estimate counted 3.96 mm at 0.6 mm a stage as 1.3 ns; it is 6.6
       stages, 1.65 to 2.0 ns, and the pin at y = 935 um adds about 0.3 mm,
       so the deepest sink lands at 2.8 to 3.1 ns against the 3.0 ns target.
     - serious
     - Repeaters every 900 um of double-width Metal5 (derived from the wire
       and the cell view at the slow corner), nine stages from the pin to
       the farthest tap; budgets of 1.9 ns for the trunk and 1.1 ns for the
       deepest local tree, checked on trial trees first. The trunk takes
       1.03 to 1.48 ns on global routes; the local trees take up to 1.8 ns,
       over their budget (open, runs/cts-2.rst).
     - trial tree record runs/cts-2.rst; insertion-delay table of the final
       database at each corner (``make risk``, doc/integration.rst)
   * - K2
     - A clock gate left whole in one tile while its registers spread into
       the next makes that tile the deepest, and its far registers hang on
       a distant leaf again.
     - serious
     - Every gate whose registers lie in more than one tile is cloned, one
       gate for each further tile at the centre of its registers (94
       clones); the clones passed sign-off's equivalence check on a trial
       netlist, so the RTL is unchanged.
     - equivalence on the trial netlist (runs/cts-2.rst); sign-off's
       equivalence, gate-level runs and mutants on the release
   * - K3
     - Tiles of 527 um cut 8 of the 12 history banks and all four
       coefficient banks, so a bank's clock pin and its read registers sat
       on trees that part at the half-branch points.
     - minor
     - Tile edges at the middle of the gaps between macro columns; each
       bank goes with its read registers, read clock gate and address
       multiplexer to the tile of its clock pin; the taps and the local
       trees are matched by delay at the taps.
     - read-bus and hold-decision slack per bank in ``make risk``
       (runs/risk-paths.rst)
   * - K4
     - The plan put the pin at the top of the spine without the core's
       real height, so the trunk's first leg had no stated route beside the
       north row's blocked Metal4.
     - minor
     - The spine's edges and centre line are read from the macros (340.24,
       941.18 and 640.71 um); the first leg drops 295 um within the spine's
       west end, 10 um from the core's edge.
     - floorplan check; trial tree record (runs/cts-2.rst)
   * - K5
     - Release 1.0's port-register figure of 465 ps did not follow from the
       project's own table (3 to 150 ps from the mean at slow in ``func``).
     - minor
     - Sign-off counts the scan ports too: its 465 ps is
       ``u_hist[1].u_bank.data_q[15]_reg``, the last flip-flop of scan
       chain 2, at the slow corner in both modes. ``make risk`` now counts
       the same registers and gives 465 ps on the release 1.0 database.
     - sign-off's clocks check; ``make risk`` port-register table;
       doc/integration.rst
   * - K6
     - The slow-minus-fast gap that motivates the release had no limit.
     - minor
     - At most 1.7 ns, from the 3.0 ns target at release 1.0's ratio of
       fast to slow latency.
     - insertion-delay table at each corner (``make risk``,
       doc/integration.rst)
   * - M1
     - The reserve held no buffers, while the pulse's inhibit alone has 33
       loads against the fanout limit of 8, and release 1.1's change needed
       10 buffers from its repair and 5 taps on base nets read from afar.
     - serious
     - The reserve is sized from release 1.1's whole cell list with half
       again as margin: three ``buf_4`` and a delay cell with each group of
       four write multiplexers, 32 ``nor2b_1`` and 16 more two-input gates.
       The change builds its fanout trees from spare ``buf_4`` and taps a
       base net only where a free one stands beside it.
     - run eco-metal-2 of the metal-only change (eco/metal/, outside the
       build since the inhibit revision is a placement ECO): spare map,
       sign-off's electrical and slack checks
   * - M2
     - Holding only the clock nets and Metal5 and above lets the router rip
       up base nets beside the change, which lost antenna margin and hold
       delay in release 1.1's trials, and destroying a touched net's wire
       deletes its Metal5 and Via4 segments.
     - serious
     - Every net that keeps its pins is read back with fixed wires in the
       change's route session, which the router never moves (a special net's
       wires are not read by the router at all, so that is not used); the
       change routes on Metal1 to Metal4; 44 spare diodes in the reserve.
     - run eco-metal-2: sign-off's ``[frozen]`` with ``base_layers`` failed
       on 23 nets (runs/eco-metal-1.rst); open, and outside the build
   * - M3
     - ``res_flag`` was driven by a tie cell in the base, and a metal-only
       change can neither add the port buffer that sign-off wants nor
       remove the tie cell.
     - serious
     - The base drives ``res_flag`` from its tie cell through a port buffer
       beside the pin; the change moves only the buffer's input.
     - sign-off's electrical check (port buffers) of both revisions
   * - M4
     - No spare delay cell existed, while release 1.1's change needed one
       for hold ahead of ``u_gate_seq.degraded_q_reg/D``, and rewired gates
       ahead of the base's hold buffers would bypass them.
     - serious
     - A ``dlygate4sd3_1`` in every cluster, with each multiplexer group and
       at each reserved flip-flop's data pin; each ``nor2b`` joins the
       multiplexer's own input net, after the base's hold buffers.
     - run eco-metal-2's hold check at every corner; the spare table by
       unit
   * - M5
     - A grid over the spine alone leaves the pockets 200 to 400 um from a
       spare, and no spare flip-flop on ``clk_fabric``.
     - serious
     - Clusters in both pockets' port windows and at the west end, two
       spare flip-flops on ``clk_fabric`` in its chain, and the reach of
       150 um checked against every register.
     - ``make spare_reach`` (fails on a copy without the pocket clusters)
       and the spare table by unit
