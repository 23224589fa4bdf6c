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

   * - cts-1
     - 7e2aad9
     - scan stitching, clock tree, repair
     - +0.009
     - 0
     - +0.035
     - not routed
     - not routed
     - 824,403
     - 53.6%
   * - route-1, global
     - 7e2aad9
     - global route
     - -1.084
     - -46.6
     - -0.234
     - 0
     - not run
     - 824,403
     - 53.6%
   * - route-1, detailed
     - 7e2aad9
     - detailed route, extraction
     - +0.821
     - 0
     - -0.523 (slow -1.211)
     - 0
     - 0 router, 173 antenna nets
     - 824,403
     - 53.6%

From cts-1 on, clocks are propagated. The route-1 figures rest on the
platform's extraction rules for both corners and are not sign-off figures.

Records: *Trial synthesis and lane count* (synthesis.rst), *First
placement* (place-1.rst), *First scan stitching and clock tree* (cts-1.rst)
and *First global and detailed route* (route-1.rst).
