Correlation of routed timing with sign-off
==========================================

The flow's routed timing was compared with sign-off's on the routed base of
run route-2 (build/mtd/route/mtd.odb) and on the database of its first
timing ECO round (build/mtd/timing_eco/mtd.odb). Sign-off's parasitics of
exactly these databases are those of ``signoff run --only parasitics``
(build/signoff/route-parasitics and build/signoff/timing-eco-parasitics).
Each comparison ran in an openroad 26Q2 session of three threads that loads
the database as flow/load.tcl does, with both corners, ``::clock_tree_built``
set and the SDC in mode func, unless a row names mode flow. The work files
stayed in a build folder and are not committed.

On the route-2 base sign-off reads -0.585 ns of setup slack at the slow
corner. The -0.689 ns quoted for route-1 belongs to the older route-1
layout (build/signoff/trial-route1).

Diagnosis
---------

In openroad 26Q2 ``extract_parasitics`` annotates no corner of the timer.
The route stage therefore timed every net, the clock tree's included, with
pin capacitance alone, and its figures are exactly those of the loaded
database before any extraction::

    loaded, no parasitics   setup slow  0.821  hold fast -0.306  hold slow -0.682
    extract_parasitics      setup slow  0.821  hold fast -0.306  hold slow -0.682
    Found 48364 unannotated drivers.   (before and after the extraction)

The line "after the ECO" in flow/timing_eco.tcl has the same fault. There
the timer still holds the parasitics that the stage read at its start, from
the routes before the repair, so the line read -0.048 ns where sign-off read
-0.204 ns on the rerouted database.

The other suspected causes were measured one at a time.

.. list-table::
   :header-rows: 1

   * - candidate
     - finding on the route-2 base
   * - corner annotation
     - no corner annotated after ``extract_parasitics``. With sign-off's slow SPEF read for the slow corner only, fast hold stays at the unannotated -0.306 ns while ``report_parasitic_annotation`` still reports 456 drivers, so that report does not show a missing corner
   * - extraction rules
     - the platform's rcx_patterns.rules is a link to IHP_rcx_patterns.rules, byte-identical to the copy that sign-off reads. The rules hold one nominal set (DensityModel 0)
   * - via resistance
     - the technology LEF gives Via1 to Via4 20 ohm (the 0.68 ohm line of Via3 is commented out), Cont 22, TopVia1 4 and TopVia2 2.2 ohm, as sign-off sets them. A fit of each net's extracted resistance against its via count gives 20.04 to 20.12 ohm a cut
   * - raw extraction
     - the flow's extraction written with ``write_spef`` has the same body, byte for byte, as sign-off's typical SPEF (47,908 nets, 556.707 pF of wire)
   * - corner scaling
     - sign-off's three SPEFs differ only in the header line ``*C_UNIT``, 1.12 PF at slow, 1 PF at typical and 0.88 PF at fast. Resistance is not scaled. Read at both corners without the scale, the base gives -0.114 ns of setup slack, -0.018 ns of fast hold and -0.044 ns of slow hold
   * - derates, propagated clocks
     - with sign-off's SPEFs read for each corner, the flow's session gives sign-off's slack at every setup and hold endpoint to 1 ps, but for 79 port paths
   * - port budgets
     - the SDC picks its reference register (``at_mean_arrival``) from the clock arrival when it is read, which in the flow is before any parasitics. Sign-off reads the SPEF before and after the SDC. Port paths were off by 71.1 ps at slow and 25.7 ps at fast (clk_core) and 2.4 ps (clk_fabric)
   * - mode flow
     - on the route-2 base mode flow gives the same worst slacks as func. On the ECO database it reads -1.667 ns of setup slack against -0.204 ns in func, from 890 ``SCE`` endpoints that the flow mode times from ``scan_en`` at the functional period, and that sign-off times only in shift at 40 ns. Hold agrees in both modes

Per net the corner scale is plain in the SPEFs, for example:

.. list-table::
   :header-rows: 1

   * - net
     - flow, nominal (fF)
     - sign-off typical (fF)
     - sign-off slow (fF)
     - sign-off fast (fF)
     - resistance, all four (ohm)
   * - ``_00000_``
     - 294.30
     - 294.30
     - 329.62
     - 258.99
     - 1191
   * - ``_19883_``
     - 213.52
     - 213.52
     - 239.14
     - 187.90
     - 621
   * - ``lane_x[0]``
     - 229.99
     - 229.99
     - 257.59
     - 202.39
     - 1044
   * - all nets
     - 556.707 pF
     - 556.707 pF
     - 623.511 pF
     - 489.902 pF
     -

Fix
---

flow/parasitics.tcl extracts and reads the parasitics as sign-off does.
``extract_corner_spefs`` sets sign-off's via resistances, extracts with the
kit's rules, writes the nominal SPEF and writes a copy for each corner with
``*C_UNIT`` scaled by ``rc_corner_scale``. ``read_corner_spefs`` reads each
corner's SPEF, reads the SDC again so that the port budgets take their
reference register on the parasitics, and reads the SPEFs once more, because
loads set by the SDC reach no net that was read before them. It then checks
that every routed net with a load has wire capacitance at every corner and
stops with FLW-0081 otherwise. flow/settings.tcl gains ``via_resistance``
and ``rc_corner_scale``. The route stage replaces its ``extract_parasitics``
line with::

    source flow/parasitics.tcl
    read_corner_spefs [extract_corner_spefs $out_dir]

The timing ECO reads sign-off's SPEFs through ``read_corner_spefs`` and times
its repaired routes with the same two procedures. Extraction and writing took
23 s and the two readings with the check 63 s on three threads. The stage
folder holds three SPEFs of 51 MB each.

The check was run on two bad inputs. With no SPEF read for the fast corner
it stops with ``[ERROR FLW-0081] 47908 of 47908 routed nets have no
parasitics at corner fast``, and with one net (``_00000_``) deleted from the
fast SPEF with ``1 of 47908 routed nets``. It passes on the complete SPEFs.

.. list-table::
   :header-rows: 1

   * - database, parasitics
     - WNS slow (ns)
     - TNS slow (ns)
     - hold fast (ns)
     - hold slow (ns)
   * - route-2 base, ``extract_parasitics`` (route stage)
     - +0.821
     - 0
     - -0.306
     - -0.682
   * - route-2 base, flow/parasitics.tcl, mode func
     - -0.585
     - -6.740
     - -0.039
     - -0.002
   * - route-2 base, flow/parasitics.tcl, mode flow
     - -0.585
     - -6.742
     - -0.039
     - -0.002
   * - route-2 base, sign-off
     - -0.585
     - -6.740
     - -0.039
     - -0.002
   * - ECO database, ``extract_parasitics`` (line "after the ECO" read -0.048)
     - +0.821
     - 0
     - -0.316
     - -0.731
   * - ECO database, flow/parasitics.tcl, mode func
     - -0.204
     - -0.774
     - -0.155
     - -0.340
   * - ECO database, sign-off
     - -0.204
     - -0.774
     - -0.155
     - -0.340

Sign-off's TNS is the sum of its negative endpoint slacks. Endpoint by
endpoint the flow now agrees with sign-off within 4 ps at the slow corner
and within 8 ps at the fast corner on both databases, over the 16,703 setup
and 16,398 hold endpoints that both report at each corner. Every endpoint
off by more than 1 ps is a port path. A session with both corners chooses
the port budgets' reference register against both at once, and sign-off
chooses it for one corner.

Estimated parasitics against sign-off
-------------------------------------

The routed base holds its global routes, so both estimates ran on it and
were timed against sign-off's SPEFs. Gaps are the estimate's slack minus
sign-off's, so a positive gap is an optimistic estimate. The platform's
setRC.tcl, which flow/load.tcl sources, gives one set of values for both
corners and 2 ohm a via.

flow/rc.tcl gives values for each corner. Its layer values are a
least-squares fit of each net's extracted capacitance and resistance
against its routed length on each layer, with 20 ohm a via, scaled by
``rc_corner_scale``. Its wire values, which the placement estimate uses,
match that estimate's capacitance to the extraction's over all signal and
all clock nets, and its resistance to the median over nets above 20 fF.

.. list-table::
   :header-rows: 1

   * - layer
     - setRC.tcl C (fF/um)
     - setRC.tcl R (ohm/um)
     - fit C, nominal (fF/um)
     - fit R (ohm/um)
   * - Metal2
     - 0.169
     - 2.535
     - 0.1322
     - 0.440
   * - Metal3
     - 0.183
     - 1.543
     - 0.1647
     - 0.440
   * - Metal4
     - 0.166
     - 0.631
     - 0.1291
     - 0.440
   * - Metal5
     - 0.086
     - 0.684
     - 0.1854
     - 0.440
   * - wire, signal
     - 0.173
     - 2.073
     - 0.1692
     - 1.346
   * - wire, clock
     - 0.145
     - 2.486
     - 0.1496
     - 2.002

Metal1 carries no routes (the routing layers are Metal2 to Metal5), so its
values take no part. The fitted resistance agrees with the rules' 0.44 ohm
per micron. Against the slow SPEF, the global-route estimate's capacitance
per net spread (standard deviation of the log ratio) falls from 0.38 with
setRC.tcl to 0.18 with flow/rc.tcl, and the placement estimate's total
signal capacitance goes from 0.91 to 1.00 of the extraction's.

.. list-table::
   :header-rows: 1

   * - estimate, values
     - setup slow gap (ns)
     - hold slow gap (ns)
     - hold fast gap (ns)
     - near-critical setup ends, 95th percentile gap (ns)
   * - placement, setRC.tcl
     - +0.555
     - +0.177
     - +0.053
     - +1.088
   * - placement, setRC.tcl with the corner scale
     - +0.052
     - +0.171
     - +0.080
     - +0.521
   * - placement, flow/rc.tcl
     - +0.214
     - +0.152
     - +0.085
     - +0.651
   * - global route, setRC.tcl
     - +0.336
     - +0.137
     - +0.104
     - +2.020
   * - global route, setRC.tcl with the corner scale
     - +0.014
     - +0.196
     - +0.104
     - +1.558
   * - global route, flow/rc.tcl
     - -0.294
     - +0.067
     - +0.030
     - +0.303

Near-critical ends are the 480 setup endpoints with less than 1 ns of slack
at sign-off. The worst-slack gap alone misleads where the two worst paths
differ. With the corner scale alone, the global-route estimate's worst slack
lands within 14 ps of sign-off's, but at sign-off's worst endpoint it is
2.0 ns optimistic. With flow/rc.tcl the global-route estimate is pessimistic
at the worst slack and in the median (-0.205 ns). It is optimistic by more
than 0.20 ns only on the gate sequencer's ``pulse_q`` to the lanes'
``x_in_q`` (21 endpoints, up to +0.56 ns at sign-off's worst endpoint).
There a single-drive ``sg13g2_a22oi_1`` drives 864 um of wire, 832 um of it
on Metal5 (239 fF at slow against 178 fF estimated), with a 3.1 ns slew.
That is the weak gate on a long wire of item 3 of the closure, and no wire
model covers it.

Margins
-------

The pre-route margins follow from the gaps with flow/rc.tcl, rounded up.

.. list-table::
   :header-rows: 1

   * - stage, estimate
     - setup margin (ns)
     - hold margin (ns)
     - from
   * - placement and clock tree, placement estimate
     - 0.25
     - 0.15
     - setup +0.214 at the worst slack and +0.248 at the 95th percentile outside the ``x_in_q`` paths, hold +0.152 slow
   * - global route, global-route estimate
     - 0.20
     - 0.10
     - setup at most +0.20 outside the ``x_in_q`` paths, hold +0.067 slow and +0.030 fast

Setup figures outside the ``x_in_q`` paths are over the 182 endpoints with
less than 0.5 ns of slack at sign-off. With setRC.tcl the same coverage
would need 0.56 ns of setup and 0.18 ns of hold margin at placement, and
1.72 ns and 0.14 ns at global route. With setRC.tcl the global-route
estimate was up to 1.71 ns optimistic on the four paths from the bridge's
request synchronizer to ``u_solver.pulse`` and up to 0.66 ns on SRAM
read-data paths into ``data_q``, which flow/rc.tcl brings within 0.20 ns.
After the fix the routed stages need no margin for parasitics.

Not covered
-----------

The route and timing ECO stages were not rerun with the fix. The two
procedures ran on copies of the databases in the order in which the stages
run them, and the stage figures come with the next rebuild. The fitted
values were fitted and judged on the same database, and a new placement
(item 1) moves them, so they are to be measured again on the next routed
base. The margins cover parasitics only, not the later changes of the clock
tree and of hold buffering. Mode flow's scan enable paths at the functional
period remain a difference of constraints, not of parasitics. The ECO's
repair still reports ``[WARNING EST-0027] no estimated parasitics. Using
wire load models.`` in each round, so the nets that it changes are not timed
with wires until the extraction after the route. Sign-off writes
``*DIVIDER |`` into a SPEF whose flat names hold a slash, which the flow's
reading of sign-off's SPEFs does not yet handle. Both SPEFs read here use
``/``.
