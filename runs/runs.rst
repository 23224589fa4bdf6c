Runs
====

One row for each run of the flow that decided something. Figures are at the
slow corner (1.08 V, 125 C) with 5% derates and 300 ps of setup uncertainty,
ideal clocks and placement parasitics, in the flow's mode of the SDC. Hold is
at the fast corner before the clock tree, so it is not yet repaired.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - synth trial, 3 to 5 lanes
     - before af4a377
     - synthesis
     - see record
     -
     -
     -
     -
     - 0.535 to 0.671 mm2
     -
   * - place-1
     - 0bdb1d4
     - detailed placement with repair
     - +0.024
     - 0
     - -0.241
     - not routed
     - not routed
     - 740,654
     - 52.0%

Records: *Trial synthesis and lane count* (synthesis.rst) and *First
placement* (place-1.rst).
