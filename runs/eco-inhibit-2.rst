Eco-inhibit-2: the mended inhibit patch as a placement ECO on route-11
=====================================================================

The mended patch carries the inhibit flag with each pass (runs/faults-1.rst)
and adds 16 flip-flops at four lanes: the writer's two, the processing flag,
the sequencer's lane-tag flag, a tag and a hold flag in each lane, three in
the magnitude unit and the port register of ``res_flag``. The base's spare
reserve holds six flip-flops, on the header, start and result leaves, so the
metal-only change of eco-metal-1 cannot carry this patch, and the revision
is made as release 1.1 made it, by a placement ECO (flow/eco_inhibit.tcl of
commit b2629f4). The base with spares needed two changes to that script:
``res_flag``'s port buffer is ``dont_touch`` in the base, and the first try
stopped on it::

  [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance res_flag_port_buffer

The flag is now lifted for that one edit and set again. The spare
flip-flops, which are not in the changed netlist, are left out of the
register compare.

The script's own report::

  changed registers: 32 rewired at one pin of the old cone, 0 given the whole new cone
  cone copy: 55 cells added (16 registers), 0 dead cells removed
  edited database matches the changed netlist at every register and output on 2048 random patterns
  taps: 9 base nets read through a new buffer
  placement: 72 cells added (8 by repair), 0 removed, 0 moved; largest move from a target 32.8 um
  174 nets rerouted
  route, antenna round 1: changed or rerouted nets that break the rule: 8
  route, antenna round 1: 28 diodes added
  route, antenna round 2: changed or rerouted nets that break the rule: 0 ()
  hold: 0 delay cells at 80 endpoints of the change
  antennas: 0 nets of the block break the rule

The least hold at the change's endpoints before any repair was 0.142 ns
(``u_magnitude.sum_flag_q/D``), so no delay cell was needed. The leaf buffers
of the magnitude and writer flags stand 640 to 980 um from the mean place of
their data pins; setup at those registers keeps at least 1.59 ns
(``u_result.res_flag/D``). The stage took 62 minutes, most of it in the two
detailed routes.

Sign-off of the revision (``signoff run signoff/mtd_inhibit.toml
--record``, in ``make -j2 signoff``): SIGNOFF PASS, 29 checks, ``frozen``
with 0 changes to ports, pins, pin order, outline, clock tree and placement
and every ``except`` name matched. Figures against release 1.1's inhibit
revision:

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.1 inhibit
     - eco-inhibit-2
   * - cells added / moved / removed
     - 54 / 0 / 1 (69 with diodes)
     - 100 / 0 / 0
   * - setup, slow
     - +0.057
     - +0.231
   * - hold, fast
     - +0.087
     - +0.082
   * - ``port_skew_ns`` / ``clock_skew_ns``
     -
     - 195 ps / 0.386 ns
   * - power / clock power, workload
     - 13.61 mW
     - 14.31 / 7.72 mW
   * - cell area
     - 846,799 um2
     - 873,312 um2

The project's own checks of the revision passed: cell count (``eco_count``:
100 added and moved, macros, block pins, outline and 2,591 clock tree cells
unchanged, 16 new sinks on their leaves), scan shift through the five
lengthened chains, four-state reset simulation, floorplan check and the 12
hand-off views.
