Third route, on the data-flow placement
=======================================

``make timing_eco`` on commit c387f46 (RTL of commit 6a75cda), eight
threads, from the place-4 placement (runs/place-2.rst). The route stage now
extracts as sign-off does at each corner (flow/parasitics.tcl, run
correlation-1), so its figures are sign-off's extraction of the same
database.

::

    route:        slow worst slack 0.320 ns, tns 0.000 ns, fast hold 0.024 ns, slow hold 0.214 ns
    timing ECO:   207 cells added, resized or moved, 421 nets rerouted, 4 clock drivers upsized
    after the ECO: slow worst slack -0.722 ns, tns -3.423 ns, fast hold 0.055 ns, slow hold 0.211 ns

Detailed routing took 28 minutes with one antenna round. The heaviest SRAM
read-data net is 10.8 fF on a history bank and 57.4 fF on a coefficient
bank (limit 64 fF). No net is over its capacitance limit. Against the
Liberty limits the routed database has two kinds of miss: seven buffers
drive 9 to 16 loads (limit 8), left where the global-route stage took
rebuffer strings out after its last slew repair, and
``u_coef_store.u_bank1.sram/A_WEN`` has a slew of 0.70 ns against its pin's
0.60 ns. The other slew lines of the route report are over the flow's own
1.5 ns only.

The timing ECO repaired those misses, but its rerouting of 421 nets lost
setup: the worst path now runs from ``u_writer.wr_valid_reg`` to
``u_gate_seq.zero_q[11]_reg`` (-0.722 ns). That path was not critical on the
routed base, so the ECO's own buffering or legalisation moved cells on it;
the cause was not traced in this run.

Not run: the second ECO round, the final stage, the full sign-off, the
project's own checks on this layout and ``make risk``. The figures of
signoff-2 (runs/signoff-2.txt) remain the last sign-off verdict.
