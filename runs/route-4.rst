Electrical misses fixed in the stages that make them
====================================================

Run route-3 (runs/route-3.rst) left two kinds of electrical miss on its
routed database, seven buffers over the fanout limit of 8 and one SRAM pin
over its slew limit, and its timing ECO round repaired them but lost setup
(-0.722 ns). This record traces both, the ECO's loss and the fixes, run by
run. Figures are the flow's: at global route the fitted estimates of
flow/rc.tcl, after routing sign-off's extraction at each corner (run
correlation-1). Eight threads unless a line says otherwise.

Timing ECO trials on the route-3 database
-----------------------------------------

Both trials ran flow/timing_eco.tcl on a copy of the route-3 routed
database with sign-off's parasitics of that database, in a build folder of
their own, on six cores.

.. list-table::
   :header-rows: 1

   * - trial
     - change to the ECO
     - cells changed, nets rerouted
     - setup slow after (ns)
     - hold fast after (ns)
   * - route-3 ECO round (commit c387f46)
     - repair_design to the flow's 1.5 ns, fanout limit 8
     - 207, 421
     - -0.722
     - +0.055
   * - trial 1
     - repair_design to the Liberty's 2.507 ns
     - 100, 159
     - -1.209
     - +0.078

In both, the worst path runs from ``u_writer.wr_valid_reg`` to
``u_gate_seq.zero_q[11]_reg`` through a buffer that the ECO's
``repair_design`` inserted for fanout::

    route-3 ECO:  16  0.473  2.975  2.165  10.636 ^ fanout40331/X (sg13g2_buf_1)
    trial 1:      41  0.583  3.658  2.655  11.159 ^ fanout40327/X (sg13g2_buf_1)

The ECO reads sign-off's SPEF, which holds no wires for the nets that the
repair itself makes, so the repair sized its new buffers for pin loads alone.
Trial 1 run again with ``set_max_fanout 1000`` gave the same database and
figures (7 fanout violations found), so the repair reads the Liberty's
``default_max_fanout`` of 8 by itself; flow/load.tcl states the limit as a
constraint as well. The ECO now runs no ``repair_design``
and repairs setup by sizing and swaps only (``-skip_buffering
-skip_gate_cloning``); hold buffers stay, since each sits beside its load.

Fanout over the limit: antenna diodes
-------------------------------------

With a ``repair_design`` added after the rebuffer strings are taken out
(flow/repair.tcl) the global-route stage of route-4 still left six nets over
the fanout limit::

    fanout31608/X   8  13  -5 (VIOLATED)
    fanout29118/X   8  12  -4 (VIOLATED)
    fanout28554/X   8  11  -3 (VIOLATED)

Each of these nets had 5 to 9 loads of logic and 1 to 8
``sg13g2_antennanp`` diodes from the global-route antenna repair, which
comes after the last slew repair. The flow's timer counts a diode as a
load. The global-route stage now repairs slew, capacitance and fanout once
more after the antenna repair, so the diodes count (route-5: no fanout miss
left).

Sign-off, it turned out afterwards, counts a diode as capacitance and not as
fanout (its note in the electrical check of the inhibit ECO's trial on the
route-3 routed database, runs/eco-inhibit-1.rst, where the seven such nets
passed the fanout check). The fanout part of this repair was therefore not needed for
sign-off; the repair stays for the SRAM pin slew, which it also covers, and
its cost is the setup loss described next.

Setup after that repair
-----------------------

On route-5 the new repair's fanout buffers were the smallest that met the
slew limit, and the worst path went through one::

    8  0.203  1.268  1.071  8.238 ^ fanout40333/X (sg13g2_buf_1)
    -0.947 ns at global route (route-4: -0.427 ns)

So setup is repaired again after it, by sizing only so that no new net
misses the antenna check, and hold after that (route-6).

.. list-table::
   :header-rows: 1

   * - run, global route after repair
     - setup slow (ns)
     - TNS (ns)
     - hold fast (ns)
     - fanout misses
     - slew misses (Liberty)
   * - route-3
     - -0.389
     - -1.175
     - +0.100
     - 7 after routing
     - 1 after routing (A_WEN)
   * - route-4 (stopped in detailed route)
     - -0.427
     - -1.330
     - -0.024
     - 6
     - 0
   * - route-5 (stopped in detailed route)
     - -0.947
     - -13.313
     - +0.100
     - 0
     - 0
   * - route-6
     - -0.300
     - -0.979
     - +0.100
     - 0
     - 0

Route-6, detailed route
-----------------------

``make final`` on commit b68a8cc with the global-route change above, eight
threads. The route stage took 39 minutes with two antenna rounds::

    route:  slow worst slack 0.230 ns, tns 0.000 ns, fast hold 0.035 ns, slow hold 0.233 ns

No pin is over its Liberty slew or capacitance limit (the SRAM write-enable
pin of route-3 is under its 0.60 ns). The heaviest SRAM read-data net is
53.0 fF (limit 64). The flow's report still lists nets over a fanout of 8,
up to 13 (``fanout30939``): the diodes of the route stage's antenna rounds,
which sign-off does not count as fanout. Slew lines over the flow's own
1.5 ns (up to 1.53 ns) remain, under the Liberty's 2.507 ns.
