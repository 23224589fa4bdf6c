Runs
====

One row for each run of the flow that decided something. Setup figures are
at the slow corner (1.08 V, 125 C) with 5% derates and 300 ps of setup
uncertainty, and hold figures at the fast corner unless a row says
otherwise. Up to place-1 the clocks are ideal and hold is not yet repaired.

The RTL was frozen as of commit 50e5cc8 and changed in commit 6a75cda (the
registered pattern-time compare, run place-3) and in commit cdea12a (three
faults mended, runs/faults-1.rst). The RTL commit column
names the flow's commit from route-2 on. From route-3 on, routed figures are
sign-off's extraction (run correlation-1).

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
   * - route-2, global
     - b83fe4a
     - global route with repair and diodes
     - -0.250
     - -1.108
     - +0.065 (slow +0.135)
     - 0
     - not routed
     -
     -
   * - route-2, detailed
     - b83fe4a
     - detailed route, two antenna rounds
     - +0.821
     - 0
     - -0.306 (slow -0.682)
     - 0
     - 0 router, 2 antenna nets
     -
     -
   * - signoff-1 (route-2, first timing ECO round)
     - b83fe4a
     - full sign-off
     - -0.204
     - -0.774
     - -0.340 slow, -0.155 fast
     - 0
     - 0 router, 0 antenna nets, 0 DRC
     - 845,269
     - 53.9%
   * - signoff-2 (route-2, second timing ECO round)
     - 3b36188
     - full sign-off, SIGNOFF OPEN
     - -0.156
     - -0.336
     - met at every corner (+0.079)
     - 0
     - 0 router, 0 antenna nets, 0 DRC
     - 845,656
     - 54.0%
   * - place-2
     - e9f6eb9
     - data-flow placement, clock tree, global route
     - -0.755 after the tree
     -
     -
     - 3,932
     - not routed
     -
     -
   * - place-3
     - e9f6eb9
     - pockets blocked, clock tree
     - -0.921 after the tree
     -
     -
     - 0
     - not routed
     -
     -
   * - place-4 / route-3, global
     - 2d5e91d (RTL 6a75cda)
     - registered compare, global route with repair
     - -0.389 (estimate)
     - -1.175
     - +0.100 (slow +0.262)
     - 0
     - not routed
     - 854,713 after the tree
     -
   * - route-3, detailed
     - 2d5e91d (RTL 6a75cda)
     - detailed route, sign-off's extraction
     - +0.320
     - 0
     - +0.024 (slow +0.214)
     - 0
     - 0 antenna nets, not yet through sign-off
     -
     -
   * - route-3, timing ECO
     - c387f46 (RTL 6a75cda)
     - first ECO round
     - -0.722
     - -3.423
     - +0.055 (slow +0.211)
     - 0
     - not yet through sign-off
     -
     -
   * - route-3, ECO trial 1
     - draft of b68a8cc (RTL 6a75cda)
     - ECO round to the Liberty slew limit
     - -1.209
     - -4.796
     - +0.078 (slow +0.208)
     - 0
     - trial, not kept
     -
     -
   * - route-4
     - draft of b68a8cc (RTL 6a75cda)
     - global route, stopped
     - -0.427
     - -1.330
     - -0.024 (slow +0.232)
     - 0
     - 6 fanout misses with diodes
     -
     -
   * - route-5
     - b68a8cc (RTL 6a75cda)
     - global route, stopped
     - -0.947
     - -13.313
     - +0.100 (slow +0.253)
     - 0
     - no fanout miss
     -
     -
   * - route-6, global
     - 9ebebdf (RTL 6a75cda)
     - global route
     - -0.300
     - -0.979
     - +0.100 (slow +0.253)
     - 0
     -
     -
     -
   * - route-6, detailed
     - 9ebebdf (RTL 6a75cda)
     - detailed route, sign-off's extraction
     - +0.230
     - 0
     - +0.035 (slow +0.233)
     - 0
     - 0 router violations
     -
     -
   * - signoff-3 (route-6, two ECO rounds)
     - 9ebebdf (RTL 6a75cda)
     - full sign-off, clock slew open
     - +0.230
     - 0
     - met at every corner (+0.082)
     - 0
     - 0 router, 0 antenna nets, 0 DRC
     - 866,459
     - 52.2% placed, 54.3% final
   * - signoff-3-inhibit (ECO on route-6)
     - 63a3e56 (patched RTL)
     - full sign-off of the inhibit revision
     - +0.234
     - 0
     - met at every corner (+0.082)
     - 0
     - 1 antenna net, 0 DRC
     -
     -
   * - route-7, global
     - 1fcf85a (RTL 6a75cda)
     - global route, lone-sink leaf buffers after the tree
     - -0.321
     - -0.969
     - +0.100 (slow +0.262)
     - 0
     -
     -
     -
   * - route-7, detailed
     - 1fcf85a (RTL 6a75cda)
     - detailed route, sign-off's extraction
     - +0.134
     - 0
     - +0.028 (slow +0.188)
     - 0
     - 0 router violations
     -
     -
   * - signoff-4 (route-7, two ECO rounds)
     - 1fcf85a (RTL 6a75cda)
     - full sign-off, SIGNOFF PASS
     - +0.134
     - 0
     - met at every corner (+0.083)
     - 0
     - 0 router, 0 antenna nets, 0 DRC
     - 867,247
     - 52.2% placed, 54.4% final
   * - signoff-4-inhibit (ECO on route-7)
     - 1fcf85a (patched RTL)
     - full sign-off of the inhibit revision, SIGNOFF PASS
     - +0.133
     - 0
     - met at every corner (+0.083)
     - 0
     - 0 router, 0 antenna nets, 0 DRC
     - 867,985
     -
   * - release 1.0 (route-7 and its ECO)
     - 6364983 (build inputs of 1fcf85a)
     - ``make -j2 signoff SIGNOFF_FLAGS=--release``, SIGNOFF PASS for both
     - +0.134 / +0.133
     - 0
     - met at every corner (+0.083)
     - 0
     - 0 router, 0 antenna nets, 0 DRC
     - 867,247 / 867,985
     - 52.2% placed, 54.4% final
   * - cts-2 (trial trees, placed database of release 1.0)
     - 86576ce to b17f2ef
     - clock tree without repair, global route for trials C and G to L
     - see record
     -
     -
     - 0 (trial C)
     -
     -
     -
   * - route-8, global
     - b17f2ef (RTL 6a75cda)
     - global route, release 1.1 clock structure
     - -1.083
     - -7.102
     - +0.103 (slow +0.331)
     - 0
     -
     -
     -
   * - route-8, detailed
     - b17f2ef (RTL 6a75cda)
     - detailed route, sign-off's extraction (``--only`` slack, clocks,
       electrical, power)
     - -0.248
     - -0.440
     - +0.073 (slow +0.286)
     - 0
     - 0 router violations
     -
     -
   * - signoff-5 (route-8, two ECO rounds), release bars
     - 1ea25fb (RTL 6a75cda)
     - full sign-off of the base, SIGNOFF PASS
     - +0.059
     - 0
     - met at every corner (+0.087)
     - 0
     - 0 router, 0 antenna nets, 0 DRC
     - 846,011
     - 52.2% placed, 54.0% final
   * - release-1.1 (clean checkout, both revisions), release bars
     - a412054 (RTL 6a75cda)
     - full sign-off of both revisions from an empty build/, SIGNOFF PASS
       for both (runs/release-1.1.txt)
     - +0.059 (inhibit +0.057)
     - 0
     - met at every corner (+0.087)
     - 0
     - 0 router, 0 antenna nets, 0 DRC
     - 846,011 (inhibit 846,799)
     - 52.2% placed, 54.0% final
   * - window-1 (release-1.1's first ECO round, second round with the
       clock window), no release bars
     - this record's commit (RTL 6a75cda)
     - trial: full sign-off of the base, SIGNOFF PASS (runs/window-1.rst)
     - +0.010
     - 0
     - met at every corner (+0.082)
     - 0
     - 0 router, 0 antenna nets, 0 DRC
     - 845,815
     - 54.0% final
   * - spares-1 (placement stage with spare cells; trials spare1 to
       spare4 in the record)
     - 600a27e (RTL 6a75cda)
     - placement
     - -0.001
     - -0.001
     - not repaired
     - 0
     -
     - 751,602 and 26,467 of spares
     - 52.2% placed, 52.7% with spares
   * - route-9 (first base with spares, clock window in the second timing
       ECO round), no release bars
     - 600a27e (RTL 6a75cda)
     - sign-off FAIL: crossings (fabric spares' reset), record
     - +0.091
     - 0
     - met at every corner (+0.081)
     - 0
     - 0 router, 0 antenna nets, 0 DRC
     - 871,785
     - 52.2% placed
   * - eco-metal-1 (metal-only inhibit revision on route-9), no release
       bars
     - 183903e (RTL 6a75cda and its patch)
     - sign-off FAIL: frozen layers, electrical, routing, lvs, drc,
       crossings (runs/eco-metal-1.rst)
     - met
     - 0
     - met
     - 0
     - 2 Metal2 shorts
     - 0 cells added or moved
     -
   * - route-10 (base with spares, fabric reset fixed, window slew bound),
       no release bars
     - 49f6a1f with the window of 183903e (RTL 6a75cda)
     - sign-off: 28 checks pass, record fails; own base checks pass
       (runs/route-10.rst)
     - +0.053
     - 0
     - met at every corner (+0.083)
     - 0
     - 0 router, 0 antenna nets, 0 DRC
     - 871,952
     - 52.2% placed, 52.7% with spares
   * - eco-metal-2 (metal-only inhibit revision on route-10), no release
       bars
     - 910dff9 (RTL 6a75cda and its patch)
     - sign-off FAIL: frozen layers (Metal5 and Via4 on 23 nets)
     - see record
     - 0
     - see record
     - 0
     - see record
     - 0 cells added or moved
     -
   * - route-11 (mended RTL, base with spares), no release bars
     - cdea12a (flow b2629f4)
     - sign-off with ``--record``: SIGNOFF PASS (runs/route-11.rst); own
       base checks pass but for the spare reach (156 um)
     - +0.231
     - 0
     - met at every corner (+0.082)
     - 0
     - 0 router, 0 antenna nets, 0 DRC
     - 871,601
     - 52.2% placed, 52.7% with spares
   * - eco-inhibit-2 (mended patch, placement ECO on route-11), no release
       bars
     - cdea12a and its patch (flow b2629f4)
     - sign-off with ``--record``: SIGNOFF PASS, 100 cells added, none
       moved (runs/eco-inhibit-2.rst)
     - +0.231
     - 0
     - met at every corner (+0.082)
     - 0
     - 0 router, 0 antenna nets, 0 DRC
     - 873,312
     -
   * - release-1.3 (clean checkout, both revisions), release bars
     - b2629f4 (RTL cdea12a), runs/ of 2a5d846
     - full sign-off of both revisions from an empty build/, SIGNOFF PASS
       for both (runs/release-1.3.txt); own checks pass but the spare
       reach (156 um)
     - +0.231 (inhibit +0.231)
     - 0
     - met at every corner (+0.082)
     - 0
     - 0 router, 0 antenna nets, 0 DRC; extra rules 0 on the base
     - 871,601 (inhibit 873,312)
     - 52.2% placed, 52.7% with spares

From cts-1 on, clocks are propagated. The route-1 and route-2 detailed-route
figures rest on the platform's extraction rules for both corners and are
not sign-off figures. The signoff rows are the sign-off command's own, in
mode func, with its extraction (max RC at the slow corner, min RC at the
fast one). The route-1 figures rest on the
platform's extraction rules for both corners and are not sign-off figures.

Records: *Trial synthesis and lane count* (synthesis.rst), *First
placement* (place-1.rst), *First scan stitching and clock tree* (cts-1.rst),
*First global and detailed route* (route-1.rst), *Second route with repair
at global route and a timing ECO* (route-2.rst), *First full sign-off*
(signoff-1.rst), *Correlation of routed timing with sign-off*
(correlation-1.rst), *Placement by data flow* (place-2.rst), *Third route,
on the data-flow placement* (route-3.rst), *Static IR drop fed at the chip
grid's crossings* (ir-sources.rst), *Known risk paths* (risk-paths.rst), *Electrical misses
fixed in the stages that make them* (route-4.rst, runs route-4 to route-6),
*Third full sign-off, on the route-6 layout* (signoff-3.rst), *First runs
of the inhibit ECO* (eco-inhibit-1.rst), *Clock-pin slew at lone sinks,
route-7* (route-7.rst, with sign-off run signoff-4), *The kit's extra
DRC rules in strips* (drc-extra-1.rst), *Trial trees of the release 1.1
clock structure* (cts-2.rst), *Route-8: the release 1.1 clock structure
to sign-off* (route-8.rst), *Window-1: clock window ECO on the routed
release 1.1 database* (window-1.rst), *Spares-1: spare cells in the base*
(spares-1.rst), *Eco-metal-1: the inhibit revision as a metal-only change*
(eco-metal-1.rst, with eco-metal-2), *Route-10: the base with spare cells
to sign-off* (route-10.rst), *Repeat-1: does the global-route stage
repeat on this machine?* (repeat-1.rst), *Faults-1: three RTL faults, their
tests before and after the mends* (faults-1.rst), *Route-11: the base of the
mended RTL to sign-off* (route-11.rst) and *Eco-inhibit-2: the mended
inhibit patch as a placement ECO on route-11* (eco-inhibit-2.rst).

Release 1.0 is commit 6364983, whose release run (runs/release-1.0.txt)
signed off both revisions with the release bars. Release 1.1 is commit
a412054, whose release run (runs/release-1.1.txt) did the same from a clean
checkout. Release 1.3 is commit b2629f4 (RTL of cdea12a), whose release run
(runs/release-1.3.txt) signed off both revisions with the release bars from
a clean checkout, with one project check, the spare reach, missed.
