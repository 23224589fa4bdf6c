Route-11: the base of the mended RTL to sign-off (trial)
========================================================

Run route-11 built the base from the RTL of commit cdea12a (the three
mended faults, runs/faults-1.rst) with the flow of commit b2629f4, from
synthesis to the final layout, in build folder ``rel``. The flow is route-10's
but for the timing ECO's handling of a slew miss at an output port: the
first timing ECO stopped on ``scan_out[7]`` (``invalid command name
"NULL"``, the port is no instance pin), and the stage now sizes the port
net's driver (``scan_out_buffer_7`` from ``buf_4`` to ``buf_8``). Sign-off
ran with ``--record`` on the final databases of both revisions (``make -j2
signoff SIGNOFF_FLAGS=--record``), so runs/signoff.csv holds route-11's
figures.

Stage figures of the flow (its own timer, sign-off's extraction after
routing)::

  placement     slow worst slack 0.092 ns, tns 0.000 ns (0.25 ns margin)
  global route  after repair: slow worst slack -0.379 ns, tns -1.093 ns, fast hold 0.101 ns
  routed        slow worst slack 0.232 ns, tns 0.000 ns, fast hold 0.044 ns, slow hold 0.280 ns
  timing ECO 1  after the ECO: slow worst slack 0.231 ns, fast hold 0.082 ns
  timing ECO 2  window: latest pin 2.746 ns, earliest allowed 2.286 ns; 0 resized, 0 delay buffers

The clock window found every clock pin inside it and changed nothing, while
on route-10 it sized 271 leaf drivers down and added 99 delay buffers.

Sign-off's figures, base revision, mode ``func``:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release-1.1
     - route-10
     - route-11
   * - setup, slow
     - slack >= 0
     - +0.059
     - +0.053
     - +0.231 (``u_lane[2].u_mac.digits_q_q[4]`` to ``product_qa_q[27]``)
   * - hold, fast / typical / slow
     - slack >= 0
     - +0.087 / +0.164 / +0.286
     - +0.083 / +0.160 / +0.278
     - +0.082 / +0.159 / +0.277
   * - scan shift setup, slow
     - slack >= 0
     - +1.403
     -
     - +1.987
   * - ``clock_skew_ns``
     - at most 0.5 ns
     - 0.539
     - 0.501
     - 0.377
   * - ``port_skew_ns``
     - at most 300 ps
     - 323
     - 208
     - 186 (``u_result.res_mag[5]``)
   * - mean insertion, slow / fast
     - at most 3.0 ns; gap at most 1.7 ns
     - 2.490 / 1.092
     - 2.524 / 1.106
     - 2.503 / 1.104 (gap 1.399)
   * - clock-pin slew, typical
     - at most 150 ps
     - 114.1
     - 107.9
     - 121.4 (``u_result.res_mag[5]``)
   * - ``clock_power_mw`` (spare flip-flops)
     - at most 6.7 mW
     - 7.46
     - 7.953 (0.445)
     - 7.718 (0.446), 7.27 without the spares
   * - power, workload
     -
     - 13.60
     - 14.54
     - 14.29
   * - static IR drop
     - 1.5% block budget
     - 0.035%
     -
     - 0.039% (0.47 mV)
   * - cell area
     -
     - 846,011
     - 871,952
     - 871,601
   * - mutants caught, all / control
     - 85% / 70%
     -
     -
     - 93.3% / 90.0%

Every other base check passed: DRC 0, LVS, antennas 0, equivalence proved,
crossings, electrical (slew, capacitance, fanout, port buffers), 24 of 24
gate-level runs, bench 16 of 16 items with ``bench_gate_cycles`` 48. The
project's own base checks passed: scan shift through every chain, the
four-state reset simulation (and its bad input failing), the floorplan and
scan target check (52.2% placed, 52.7% with spares), hand-off views with
the spare list, the risk paths and the spare reach.

The flow's own slew report after detailed routing lists pins over the
SDC's 1.5 ns at the slow corner (``_48761_/A1`` at 1.81 ns) that sign-off's
``electrical`` check, on the Liberty limits and its own extraction of the
final database, does not find (worst 0.551 ns against 0.595 ns at an SRAM
data pin). The difference is not traced.

Picture: runs/route-11.png (spare cells in blue).
