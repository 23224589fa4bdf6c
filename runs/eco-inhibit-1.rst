First runs of the inhibit ECO
=============================

The inhibit ECO was run by ``make eco_inhibit eco_count eco_scan_shift``
(``mk/inhibit.mk``) with ``BASE_ODB`` set to a copy of the signoff-2 final
database, three threads. That base predates the registered pattern-time
compare (commit 6a75cda), so the ECO read the netlist of the patched RTL of
commit c8a28fc. With the current RTL the edit also found the new compare
register, and the script stopped at the limit, as it must::

    new registers: u_gate_seq.degraded_q_reg u_gate_seq.times_equal_q_reg ...
    [ERROR FLW-0083] 294 cells added and 0 moved, over the 200 an ECO may change

The ECO is to be run again on the base of the current RTL. The last run took
53 minutes, most of it in three incremental detailed routes and in the
sign-off extraction of the routed change (132 s).

Script
------

The draft's procedures now stand in ``flow/eco_lib.tcl``, and
``flow/eco_inhibit.tcl`` holds the steps of this change. At one thread the
two gave the same cells, places and report up to placement. At three threads
``repair_design`` buffered the same nets differently from one run to the
next (7 and 15 buffers on the same input).

Hold
----

The editing session now writes the routed change, has sign-off extract it
(``signoff run --only parasitics``), reads those parasitics at both corners
and puts a delay cell in front of every endpoint of the change whose hold
slack is under ``eco_hold_margin`` (0.08 ns). The endpoints are the D pins
of the new and changed registers and the scan inputs of the new registers
and of the registers behind them. In the flow's mode one endpoint was under
the margin::

    u_gate_seq.degraded_q_reg/D: hold slack 0.009 ns, eco_inhibit_hold_13764 placed in front

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold fast (ns)
     - hold slow (ns)
     - setup slow (ns)
   * - ``u_gate_seq.degraded_q_reg/D``
     - +0.131
     - +0.527
     - +8.203
   * - ``u_result.res_flag_reg/D``
     - +0.313
     - +0.996
     - +0.429
   * - ``u_writer.cpi_inhibit_q_reg/D``
     - +0.722
     - +2.256
     - +2.190
   * - ``u_writer.pulse_inhibit_q_reg/D``
     - +1.316
     - +3.216
     - +5.245
   * - ``res_flag`` (output)
     - +0.274
     - +0.810
     - +4.728

These are sign-off's parasitics of the final database in the functional
mode. The draft had missed hold at the first two by 47 and 27 ps at the
fast corner, on the route-1 base.

Base paths slowed by the change
-------------------------------

The first complete run, with the draft's edit, passed hold but missed setup
on 27 endpoints (-0.224 ns, 3.331 ns in all), against 3 endpoints
(-0.156 ns) in the base. The worst were writer paths from
``u_writer.smp_data_q[23]`` to ``u_writer.slot_time_q[209]``, which had
+0.367 ns in the base::

    6  127.3117    0.8046    0.6873    6.6090 ^ fanout7675/X (sg13g2_buf_1)
    2   10.3348    0.2155    0.3665    6.9756 v _49646_/Y (sg13g2_nor4_1)
    7   76.0676    0.4859    0.6284    8.9939 ^ _50154_/X (sg13g2_and2_1)

Three base nets on that path had gained a long wire. Each ``nor2b`` gate
stood at the mean place of its pins, which the 33 pins of the pulse inhibit
net pulled up to 100 um away from the multiplexer that it feeds, and the CPI
flag logic read ``_49646_`` and ``_50154_`` over long new wires (52 fF
more on ``_50154_``).
The rewired gates also took the sample bit ahead of the base's hold buffers,
so four hold buffers were swept as dead. The edit now places each rewired
gate at the pin that it feeds, with the net that pin read, and a new cell
that reads a base net more than 30 um from every base pin of that net reads
it through a new buffer beside the nearest one (5 such taps). The base
drivers of the changed nets are held during ``repair_design``, which had
resized a base hold delay cell (``hold10986``) into a buffer.

After the routing of that run, ``u_writer.smp_data_q[16]`` broke the antenna
rule (ratio 475 against 200), because only the nets that broke it before the
antenna round were checked after it. Every changed net is now checked after
each round. The second run then showed two faults of the edit at sign-off: the
clock leaves that took ``u_result.res_flag_reg`` and
``u_writer.cpi_inhibit_q_reg`` had 9 loads (the leaves were chosen by their
flip-flops alone), and ``res_flag`` was driven by its register with no port
buffer. Leaves are now chosen by all their loads, and the output cone drives
the port through a buffer.

.. list-table::
   :header-rows: 1

   * - run (sign-off parasitics)
     - cells added
     - cells removed
     - setup slow (ns)
     - endpoints missing setup
     - TNS slow (ns)
     - hold fast (ns)
   * - base (signoff-2)
     -
     -
     - -0.156
     - 3
     - -0.337
     - +0.079
   * - first run, draft's edit
     - 88
     - 5
     - -0.224
     - 27
     - -3.331
     - +0.077
   * - second run
     - 60
     - 1
     - -0.158
     - 11
     - -0.588
     - +0.081
   * - third run
     - 61
     - 1
     - -0.158
     - 11
     - -0.554
     - +0.080

In the third run 8 writer endpoints (``u_writer.slot_time_q[252]`` and
others, +0.169 ns in the base) still miss setup by up to 0.042 ns. The tap
buffer on ``_49646_`` doubles the load of that single-drive NOR4 (3 to
12 fF, +0.10 ns), and ``fanout7675`` carries 14 fF more than in the base.
The other 3 endpoints are the base's own misses.

Third run
---------

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - ``nor2b`` gates in front of the write register's multiplexers
     - 32
   * - logic of the CPI's flag and of ``res_flag``
     - 7
   * - flip-flops
     - 4
   * - port buffer of ``res_flag``
     - 1
   * - buffers on reads of distant base nets
     - 5
   * - buffers from ``repair_design``
     - 10
   * - antenna diode
     - 1
   * - hold delay cell
     - 1
   * - removed: the tie cell of ``res_flag``
     - 1

``scripts/eco_count.py`` compared the base's final database with the ECO's::

    cells added        61
    cells moved        0
    cells removed      1
    macros             16, 0 changed
    block pins         176, 0 changed
    clock tree cells   1888, 0 changed
    PASS  61 cells added and moved (limit 200); macros, block pins, outline and clock tree unchanged

Sign-off's ``frozen`` check counted 60 cells added (it leaves the diode
out), 1 removed, 0 resized and 0 moved, with ports, pins, pin order,
outline, clock tree and placement unchanged but for the five ``except``
entries. Placement, macros, grid, routing, antenna and clocks passed. Hold
passed in both modes at every corner (+0.080 ns fast, +0.243 ns slow). The
electrical misses are the base's own (two read clock-gate enables at
2.516 ns, ``wire13735`` at 389.7 fF, SRAM read-data pins up to 74.98 fF).

.. list-table::
   :header-rows: 1

   * - register
     - leaf net
     - chain, place from the input
   * - ``u_writer.pulse_inhibit_q``
     - ``clknet_leaf_22_u_writer.header_clk``
     - 2, 556
   * - ``u_writer.cpi_inhibit_q``
     - ``clknet_leaf_25_u_writer.header_clk``
     - 2, 343
   * - ``u_gate_seq.degraded_q``
     - ``clknet_5_21__leaf_u_gate_seq.start_clk``
     - 4, 204
   * - ``u_result.res_flag``
     - ``clknet_leaf_114_clk_core_regs``
     - 6, 15

The scan shift passed through every chain at the lengths that the ECO traced
(829, 828 and 828 flip-flops on chains 2, 4 and 6, 827 in the base)::

    PASS  chain 2 shifts 256 bits through 829 flip-flops
    scan shift: all chains passed

Checks shown failing
--------------------

The cell count failed with a limit of 10 on the draft's placed database,
and on a copy of the base with one SRAM moved by 0.48 um::

    FAIL  50 cells added and moved, over the limit of 10
    FAIL  macros changed: u_coef_store.u_bank0.sram

The scan shift failed on the ECO's database with chain 2 given its base
length::

    FAIL  chain 2: 126 of 257 bits wrong at a length of 827

Open
----

* The ECO has not been run on the base of the current RTL. The tie cell's
  name in the ``except`` list of ``signoff/mtd_inhibit.toml`` is this base's,
  and a new base gives it anew in ``reports/cells.txt``.
* The 8 writer endpoints above miss setup because of the change. The edit
  has no setup repair of its own.
* The base's own setup and electrical misses stand in this revision too, and
  ``signoff/pending`` has no rows for ``mtd_inhibit``.

Runs on the current RTL
-----------------------

The ECO was run again with the netlist of the patched current RTL, first on
a copy of the route-3 routed database (its final stage run by hand, six
threads, ``ECO_BUILD=build/lead/eco_r3``), then by ``make signoff_eco`` on
the route-6 base. On the route-3 copy it added 75 cells (limit 200), moved
none and removed the tie cell ``_51460__9`` of ``res_flag``; no hold delay
cell was needed at its 44 endpoints, and 0 nets broke the antenna rule.
``scripts/eco_count.py`` passed it (macros, 176 block pins and 2,113 clock
tree cells unchanged, the four new clock sinks listed).

Sign-off of that trial (``signoff run signoff/mtd_inhibit.toml``, six
cores) passed frozen, slack (every corner and mode), placement, grid,
routing, antenna, DRC, LVS, macros, power, IR, bench and coverage, and
failed:

* **equiv**: ``u_writer.cpi_inhibit_q_reg``'s next state differs from the
  netlist of the patched RTL, and **gatesim**: the run ``inhibit`` on the
  final netlist, ``res_flag`` 0 where the model gives 1 (core cycle
  39,269). The edit's own comparison on 2,048 random patterns had passed.
* electrical (the A_WEN slew of the route-3 base), clocks (typical-corner
  clock slew of the route-3 base, whose timing ECO with its clock-driver
  upsizing was not part of the copy) and port buffers at ``scan_in[3]`` and
  ``scan_in[4]`` (the copy has no timing ECO, which inserts them): these
  belong to the copy's base, not to the change.

Attempts on the equivalence miss, each judged by sign-off's ``equiv``:

.. list-table::
   :header-rows: 1

   * - attempt
     - change to the edit
     - result
   * - 1
     - cut at base nets of equal signature, uniform random patterns
     - 75 cells; equiv fails on ``u_writer.cpi_inhibit_q_reg``
   * - 2
     - a quarter of the patterns sparse in every word at once (each bit 1
       with a probability of 1/64) and a quarter dense
     - equiv still fails on ``u_writer.cpi_inhibit_q_reg``
   * - 3
     - no cut at equal nets: every cone copied down to registers
       (``cut_at_equal_nets 0``)
     - on the route-6 base 110 cells and 50 taps, over the limit of 200,
       and ``repair_design`` stopped on a base pin that it may not touch
       (RSZ-3006, ``u_gate_seq.read_gate_q[1]``)
   * - 4
     - cut as in 1, with 128 groups of 16 patterns in which each word (a
       register or port bus) has its own density, 1/64, 1/2 or 63/64,
       drawn for each group (flow/eco_lib.tcl, ``free_variable``)
     - on the route-6 base, placed database: 41 cells in the cone copy,
       4 taps; **equiv passes** (6 of 6 items)

In the trial's netlist the flag's load condition (a time-0 header, or the
next slot) was cut at base logic that also reads the writer's framed bit
and the header clock gate's enable. Such a cut differs from the new cone
only for a valid header word with a 24-bit time of 0, a condition that
uniform patterns reach with a probability of 2^-26, and patterns that are
sparse in every word at once miss it too, since the valid and header bits
are then 0 as well. With a density for each word, groups in which the valid
and header bits are dense and the time word sparse reach it, and the cut
is no longer taken. The ECO is run with attempt 4 by ``make signoff_eco``
(runs/signoff-3.rst).
