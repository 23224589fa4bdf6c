Eco-metal-1: the inhibit revision as a metal-only change (trial)
================================================================

Run eco-metal-1 made the inhibit revision on spares of the base of run
route-9 (the first base with spares, commit 600a27e), with the change's
scripts of commit 183903e, and ran its sign-off configuration without the
release bars. It is a trial: route-9's base fails sign-off's crossings check
(runs/spares-1.rst), and that failure shows here too.

The change
----------

The cone search finds the same change as in release 1.1: 32 write
registers rewired at one pin, four new registers and ``res_flag``. Its 40
cells went onto 48 spares (the ``and2`` and the ``a22oi`` are cut into
spare kinds), and the four registers onto spare flip-flops of their own
clock gates (``spare_header_sdfrbpq_1_0`` and ``_1_5`` on the header leaf,
``spare_start_sdfrbpq_1_0`` on the start leaf, ``spare_south_sdfrbpq_1_14``
on the free tree). The pulse's inhibit drives its 33 loads through five
spare ``buf_4``, and 34 spare diodes mended the change's antennas in two
rounds. Hold at the 36 endpoints of the change was 0.08 ns or more without
a delay cell. Four base nets read from over 30 um had no free spare buffer
within 30 um of them and are read directly. The edited database matched the
changed netlist on both rounds of random patterns, and sign-off's ``equiv``
proved it.

::

    [INFO FLW-0070] spares used: 48 (4 flip-flops)
    [INFO FLW-0070] spare mapping: 0 cells added (0 by repair), 0 removed, 0 moved; largest move from a target 0.0 um
    [INFO FLW-0070] 135 nets of the change to route, 48724 nets held with fixed wires
    PASS  0 cells added and moved (limit 200); macros, block pins, outline and clock tree unchanged
    PASS  clock wires: 2561 clock nets, every wire as in the base

The route read the base back from DEF with every other net's wires fixed and
ended with no violation of its own checker (672 after the first pass).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``frozen``
     - 10 of 12: cells, places, ports, pins, outline and clock tree kept;
       ``layer/Metal5`` and ``layer/Via4`` fail, 23 nets each
   * - ``electrical``
     - fanout 9 against 8 at ``fanout28208/X`` and ``fanout28772/X``
   * - ``routing``, ``lvs``, ``drc``
     - two Metal2 shorts: ``eco_inhibit_net_4`` (output of
       ``spare_g093_a21oi_1_8``) with ``net31570`` at (1588.32, 867.72) um,
       and ``net31727`` with ``u_hist[0].u_bank.wdata[17]`` at
       (1215.36, 903.84) um; one M2.b spacing marker at the first
   * - ``crossings``
     - the base's fault (spare flip-flops on ``clk_fabric``)
   * - ``equiv``, ``slack``, ``corners``, ``clocks``, ``gatesim``, ``bench``,
       ``power``, ``ir``, ``antenna``, ``placement``, ``grid``
     - pass

::

    FAIL  frozen       10 of 12 items passed, 779 s
            fail layer/Metal5: 23 changes: net31718 (Via4_YX gone from 1212.48 884.1), net31724 (Via4_YX gone from 1273.44 845.04), net31727 (Via4_YX gone from 1260 845.46), net31730 (Via4_YX gone from 713.28 837.48), net31733 (Via4_YX gone from 705.12 894.6) and 18 more
    FAIL  routing      4 of 7 items passed, 1515 s
            fail shorts: 2 shorts: net31727 to u_hist[0].u_bank.wdata[17] on Metal2 at 1215.360 903.840 um, eco_inhibit_net_4 to net31570 on Metal2 at 1588.320 867.720 um

Diagnosis
---------

Metal5 and Via4: the 23 nets are the sample bits ``u_writer.smp_data_q[*]``
and the hold-buffered nets after them, which run from the north pocket to
the write multiplexers partly on Metal5. Each loses the multiplexer pin and
gains the spare ``nor2b``'s input beside it, and the change removes the
wires of every net that gains or loses a pin before it routes, Metal5
segments included. The fix is to keep such a net's wire as fixed and take
out only the branch to the pin that it lost, so that the router adds the
new input's branch alone.

Shorts: both lie on Metal2 over a pin that the change connects, one of them
the output of a spare gate that drove nothing in the base. The base's
router ran ``net31570`` over that pin, which was free then, and the
change's router joined the pin through the fixed wire without reporting
it. Spare outputs need their access kept clear in the base (a routing
obstruction over each spare output pin during the base's route, taken away
for the change), and the change's route needs sign-off's short check on
its own output before it is accepted.

Fanout: the two base nets are equal-signature cuts of the change, chosen as
the nearest equal net. The cut now prefers an equal net with room under the
limit (commit f3d71d5), not yet run.

Second attempt at the held layers (eco-metal-1b)
------------------------------------------------

The same change on the same base, with the 16 nets of the change that have
shapes on Metal5 or above (read from the base's DEF) left with their wires
as routed, not fixed and not destroyed, so that the router would mend them
and keep what it does not need to move. The route did not converge: 372
violations after the first pass, 77 after 23 iterations, and then the
router stopped in its post-processing on one of the kept nets::

    INSTTERM: (INST/CELL/TERM/NET) spare_header_sdfrbpq_1_5 sg13g2_sdfrbpq_1 Q scan_q_spare_header_sdfrbpq_1_5
    [INFO DRT-0180] Post processing.
    [ERROR DRT-0206] checkConnectivity error.

The kept wire still reached the pin that its net had lost, and the router,
limited to Metal2 to Metal4, could neither use nor remove the net's Via4
and Metal5 pieces. The flow keeps the first attempt's behaviour. A third
attempt must cut the lost pin's branch out of the wire before the route and
keep the rest fixed.

Eco-metal-2: on the route-10 base
---------------------------------

The change's scripts of commit 910dff9 on route-10's final database (the
base digests of eco/base.sha256), and the inhibit revision's sign-off
without the release bars. The mapping took 48 spares again and one spare
buffer as a tap; the equal-net cut with room under the fanout limit cleared
the fanout misses; 20 spare diodes mended the antennas in one round; hold
at the 36 endpoints needed no delay cell.

::

    PASS  0 cells added and moved (limit 200); macros, block pins, outline and clock tree unchanged
    PASS  clock wires: 2600 clock nets, every wire as in the base
    FAIL  frozen       10 of 12 items passed
            fail layer/Metal5: 23 changes: net31718 (Via4_YX gone from 1212.48 884.1), net31724 (Via4_YX gone from 1272.96 845.04), ...
    FAIL  lvs          10 of 11 items passed
    FAIL  routing      4 of 7 items passed
            fail shorts: 3 shorts: net31724 to u_hist[0].u_bank.wdata[17] on Metal2 at 1215.360 903.630 um, clknet_4_14__leaf_clk_gate_clone_68 to eco_inhibit_net_39 on Metal2 at 1848.000 384.930 um, eco_inhibit_net_4 to net31570 on Metal3 at 1588.080 868.560 um
    PASS  electrical, slack, corners, crossings, equiv, clocks, constrained, exceptions, sdc, drc, antenna, placement, grid, bench, coverage, power, gatesim, macros

One of the three shorts is on a clock leaf of the base over the output of a
spare ``nand2`` (``spare_g100_nand2_1_3``), which confirms the diagnosis
above: a spare output has no protected access in the base's route. The
verdict::

    SIGNOFF FAIL mtd_inhibit (not signed off): 26 passed; failed: frozen, routing, lvs, record; not applicable: lock, rebuilt, levels, faults

``record`` compares with release 1.1's inhibit figures, which are not
renewed; ``rtl``, ``mutants`` and ``ir`` pass.

Third attempt at the held layers (eco-metal-3, stopped)
-------------------------------------------------------

On the route-10 base, with a scratch copy of the change's scripts: the 17
nets of the change with Metal5 or Via4 shapes kept their wires as fixed, and
the DEF that the route session reads lost only the 18 routing statements
that met a pin the net had lost (its Via1 and Metal1 pieces at that pin),
so that each net would keep everything but that branch. The route did not
converge: 29 violations from the fourth to the eleventh iteration, 27 of
them shorts between a new output net of a spare ``nor2b`` and the sample
net whose pin it took over, for example::

    violation type: Short
        srcs: net:eco_inhibit_net_20 net:net31744

The kept Metal2 piece that ran to the removed via still covers the
multiplexer pin's access, so the new net has nowhere to land. The run was
stopped at the eleventh iteration to keep the session's time. The next form
of this attempt removes the whole branch from the lost pin back to the
wire's nearest junction, on every layer under Metal5; its scripts are not
in the flow.
