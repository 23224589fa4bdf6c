Inhibit revision
================

The inhibit revision is the base design with one functional change, made as
an ECO on the routed base database. The transmitter's duty limiter can mark a
pulse as inhibited by setting bit 31 of its header word. The writer then
stores zeros for every gate of that pulse, and every result of that pulse's
CPI leaves with ``res_flag`` = 1, so that the CFAR can treat the CPI as
degraded. Both revisions ship, and the base revision ignores the bit.

The change is a patch to the RTL (``eco/inhibit_rtl.patch``) and to the
testbench and reference model (``eco/inhibit_tb.patch``). Both apply with
``patch -p1`` to a copy of the checkout. The base RTL and scripts are not
changed, so the base database can always be rebuilt.

Function
--------

A word is handled as in *Interface*, with these additions.

.. list-table::
   :header-rows: 1

   * - event
     - action
   * - any header word
     - the pulse's inhibit is loaded with bit 31 of the word
   * - header with time 0
     - the CPI's flag is loaded with bit 31
   * - header with time not 0 that starts the next slot
     - bit 31 is ORed into the CPI's flag
   * - data word written to a bank
     - the word written is 0 when the pulse's inhibit is 1
   * - start event at which processing starts
     - the processing flag is loaded with the CPI's flag as it stood before
       the edge
   * - result on the ports in cycle c
     - ``res_flag`` is the processing flag as it stood in cycle c - 1

A header that unframes the writer (a thirteenth pulse) or is dropped also
loads the pulse's inhibit. This has no effect, because no data word is
written before the next time-0 header. A CPI that is skipped, or not
processed for lack of a pattern, does not load the processing flag, and it
gives no results. ``res_flag`` is 0 in every cycle without a result, as are
the other result ports.

The processing flag changes only at a start event, and the results of a CPI
leave up to 19 + ``L`` cycles after its last pass has started, which is after
its processing has ended. When a start event comes 1 to ``L`` + 6 edges after
the edge at which the previous CPI's processing ended (1 to 10 at four
lanes), the last results of that CPI carry the new CPI's flag. The next CPI
can only start that early when its pulses were cut short (``SHORT_PULSE``),
because a CPI of complete pulses at the legal sample rate takes longer to
write (at least 62,400 cycles) than the previous one takes to process. The
reference model gives the same outcome.

Registers
---------

The change holds three bits of state. The netlist gains a fourth flip-flop,
the port register of ``res_flag``. In the base revision its input is a
constant 0, so synthesis replaced it by a tie cell.

.. list-table::
   :header-rows: 1

   * - register
     - function
     - clock leaf
   * - ``u_writer.pulse_inhibit_q``
     - inhibit of the pulse being written
     - header leaf ``u_writer.u_header_clock_gate`` (enable: a header word)
   * - ``u_writer.cpi_inhibit_q``
     - flag of the CPI being written
     - header leaf ``u_writer.u_header_clock_gate``
   * - ``u_gate_seq.degraded_q``
     - flag of the CPI in processing
     - start leaf ``u_gate_seq.u_start_clock_gate`` (enable: processing
       starts)
   * - ``u_result.res_flag``
     - ``res_flag`` port register
     - free ``clk_core`` tree, leaf of ``u_result.res_valid``

All four are reset to 0 by the core reset. The processing flag cannot sit on
the header leaf. A CPI of complete pulses starts processing at slot 11's last
data word, not at a header, and the next header can come after the CPI's
first results have left.

Tests
-----

The revision is tested by the base testbench with ``eco/inhibit_tb.patch``
applied, against the reference model that the same patch extends by the three
flags of *Function*. The ports are compared with the model at every falling
edge of ``clk_core``, and in every run ``res_flag`` must be 0 in each cycle
without a result. Most base runs send random bits 31 to 24 in their headers,
so they also meet inhibited pulses at random. ``eco/inhibit_design.patch`` gives
the revision's design description the run ``+test=inhibit`` in place of the
base's ``+test=inhibit_ignored``, because a bench holds at most twelve runs
and the revision no longer ignores the bit.

The ``inhibit`` run works at 64 gates with samples that depend only on slot
and gate, so two CPIs of the same samples give the same magnitudes. Slot 0 of
a CPI that is written while another is processed comes at 80 to 90 cycles a
word, and the other words faster.

.. list-table::
   :header-rows: 1

   * - case
     - checked
   * - an inhibited CPI before the first pattern, then a clean one
     - ``NO_PATTERN``, no result and no flag, then 1,024 results with
       ``res_flag`` = 0
   * - one inhibited pulse in slot 0, 5 or 11, and two in slots 3 and 8 with
       words in consecutive cycles
     - all 1,024 results flagged, gate 0's first included. The magnitudes
       equal those of a clean CPI with zero samples in the inhibited slots,
       and at least half of them differ from those of the samples as sent.
   * - each of these CPIs followed by that clean CPI, each CPI written while
       the one before it is processed
     - the clean CPI's results have ``res_flag`` = 0 from gate 0's first,
       and the CPI in processing keeps its own flag
   * - a CPI skipped under one of 300 gates, inhibited under a clean one and
       clean under an inhibited one
     - ``SKIPPED``, the 4,800 results keep the long CPI's flag, the skipped
       CPI gives no result, and the clean CPI after it has ``res_flag`` = 0
   * - a start event d = 0 to ``L`` + 7 edges after the edge at which the
       previous CPI's processing ended, from a clean to an inhibited CPI and
       back
     - each result's flag as below
   * - slot 11 cut short by the next CPI's time-0 header with the other flag,
       and by an inhibited thirteenth header
     - the cut CPI keeps the flag that it had before the header, and the next
       CPI has its own
   * - core reset asserted 1.3 ns after the edge that puts a flagged result
       on the ports
     - ``res_flag`` is 0 at the next falling edge, and the clean CPI after
       the reset has ``res_flag`` = 0

The early start event is the last data word of slot 11, placed from the
model's end of processing. The new CPI has two words in each of slots 0 to 10
and is written while the previous one is processed. When that processing ends
at edge E, its last pass started in cycle E - 12, and lane ``l`` puts its
result on the ports in cycle E + 8 + ``l``. With the start event at edge
E + d, the result carries the new flag when E + 8 + ``l`` is at least
E + d + 1, which is for d from 1 to 7 + ``l``. At d = 0 the new CPI is
skipped. At four lanes the run counts these results of the last pass with the
new flag.

.. list-table::
   :header-rows: 1

   * - d
     - 0
     - 1 to 7
     - 8
     - 9
     - 10
     - 11
   * - results with the new flag
     - 0
     - 4
     - 3
     - 2
     - 1
     - 0

The base bench keeps the run ``+test=inhibit_ignored``. It sends three CPIs
of the same samples, with bit 31 set in no header, in slots 0, 5 and 11, and
in every header, with random reserved bits. Every result has ``res_flag`` = 0,
and the magnitudes of the three CPIs are equal.

Mutants of the patched RTL are run on the patched bench. With the base's
settings the draw misses the changed lines and gives the base's figures, 28
of 30 caught and 18 of 20 in control logic, with the four survivors of the
base. Draws held to ``mtd_writer``, ``mtd_gate_seq``, ``mtd_result`` and
``mtd``, with every other module under ``[[mutants.keep]]``, reached five
mutants of the change in the default draw and seeds 2 and 3. Four were
caught: ``u_gate_seq.degraded_q`` inverted, ``u_result.res_flag`` stuck at 0,
``load & flag`` stuck at 1, and the OR of ``cpi_inhibit_q`` with bit 31
inverted. ``u_gate_seq.degraded_q`` without its reset survived. No test at
the ports can see it, because the processing flag is loaded at every start of
processing, before the CPI's first result, and ``res_flag`` is 0 without a
result.

Netlist change
--------------

``flow/eco_inhibit.tcl`` finds the change by comparing the changed RTL's
synthesized netlist with the routed base database, register by register and
output by output. Register names match between the two, and gate and net
names do not. Each register's next-state function and each output is
compared by a random simulation of 2,048 patterns in which register, macro
and input port outputs are free variables and ``scan_en`` and ``test_mode``
are 0. The registers whose function differs are ``u_writer.wr_data[31:0]``,
the new registers are the four above, and the only changed output is
``res_flag``.

For a changed register the script first tries to rewire one input pin of its
old cone, up to two cells before the register, on a path that no other logic
reads. The pin is tried with each net of the new cone and with single gates
on the inputs of such a net. The write register's input multiplexer takes the
sample bit, and it now takes the output of a new ``nor2b`` gate of the sample
bit and the pulse's inhibit. Otherwise, and for the new registers and the
output, the new fan-in cone is copied into the database. Copying stops at
any net of the base with the same function, at register and macro outputs,
and at input ports. Gates that no longer drive anything are then removed.
The edited database is compared again with the netlist, on new patterns,
before placement.

New flip-flops take the base's scan flip-flop (``sg13g2_sdfrbpq_1``). Each
one joins the leaf net of its clock gate whose buffer lies nearest the mean
place of its data pins, among the leaves with fewer than 8 sinks, and is
placed beside that buffer. Its reset and scan enable are the nearest nets of
the base's reset and scan enable trees that can take one more load, so that
neither tree gains a buffer. It enters the scan chain just ahead of the
nearest register on the same leaf and takes that register's scan input, so
that the shift path between them stays on one leaf. The chain becomes one
flip-flop longer.

Placement and routing
---------------------

Each new gate is placed at the mean place of the pins it connects to. Fill
cells are removed, and every cell of the base is set ``LOCKED``.
``repair_design`` then runs with every net outside the change marked
``dont_touch``, so that only the change's nets are buffered for fanout and
length, and ``detailed_placement`` legalizes the new cells. The base cells
are set ``PLACED`` again and compared with their old places and sizes.

The route is incremental. ``global_route -start_incremental`` is called before
the first edit. After placement the wires of every net that gained or lost a
pin are removed with ``odb::dbWire_destroy``, and ``global_route
-end_incremental`` and ``detailed_route`` route them again. The detailed
router also rips up and reroutes base nets beside the change, and on the
route-6 base one of them (``net31749``) left the ECO over the antenna ratio
(296 against 200) while the base had passed. Antennas are therefore checked
on the changed nets and on the whole block, against the list of nets that
already broke the rule in the base before the change. ``repair_antennas`` is
not used, because it works on every net of the block. A changed net, or a
base net that breaks the rule only after the change, gets an
``sg13g2_antennanp`` beside each of its loads, placed with the other cells
locked, and is routed again in a second incremental round. Fill is then
placed again, and the database is written to
``build/mtd_eco/route/mtd.odb``. Timing is read from that database in a
session of its own. In the session of the edit, after ``repair_design`` on
placement parasitics, extracted timing read 0.97 ns worse in setup than a
fresh session on the same database.

Limits
------

.. list-table::
   :header-rows: 1

   * - limit
     - how it is kept
   * - at most 200 cells added or moved
     - counted after placement and after the diodes; the script stops above
       200
   * - macros and pins frozen
     - no macro or port is edited; base cells are locked during placement
   * - clock tree frozen
     - new flip-flops join existing leaves; no clock cell is added, moved or
       resized
   * - new flip-flops on existing leaves and chains
     - as above; each chain that takes one is reported with its place

On the routed database of run route-1 (four lanes), the change added 61
cells and removed one, and moved no cell of the base.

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
   * - buffers from ``repair_design``
     - 8
   * - diodes on the four changed nets that broke the antenna rule
     - 10
   * - removed: the tie cell of ``res_flag``
     - 1

The 32 gates stand beside the write register's multiplexers, at about
(985 to 1120, 800 to 845) um. The header leaf's buffers all lie west of the
write path in that base, so the two writer registers stand beside leaf
buffers 530 to 600 um from the mean place of their data pins. Within 50 um of
each register's place there were 3,200 to 6,800 um2 of free sites.

.. list-table::
   :header-rows: 1

   * - register
     - leaf net
     - chain, place from the input
   * - ``u_writer.pulse_inhibit_q``
     - ``clknet_leaf_22_u_writer.header_clk``
     - 2, 556
   * - ``u_writer.cpi_inhibit_q``
     - ``clknet_leaf_30_u_writer.header_clk``
     - 2, 227
   * - ``u_gate_seq.degraded_q``
     - ``clknet_5_21__leaf_u_gate_seq.start_clk``
     - 4, 204
   * - ``u_result.res_flag``
     - ``clknet_leaf_111_clk_core_regs``
     - 6, 3

These names come from the clock tree builder and will differ on the final
base. The script finds the leaves again by tracing from the clock gates.

Both detailed routes ended with no violation, and no changed net broke the
antenna rule after the second. Timed on extracted parasitics, the block's
figures were those of the base (slow setup +0.821 ns, fast hold -0.523 ns,
slow hold -1.211 ns). Setup at the new registers had at least 5.38 ns to
spare, but hold missed at two of them.

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold slow (ns)
     - hold fast (ns)
   * - ``u_gate_seq.degraded_q/D``
     - -0.012
     - -0.047
   * - ``u_result.res_flag/D``
     - +0.039
     - -0.027
   * - ``u_writer.cpi_inhibit_q/D``
     - +0.674
     - +0.251
   * - ``u_writer.pulse_inhibit_q/D``
     - +2.457
     - +1.028

State of the revision
---------------------

Done since the route-1 trial above: the make rules (mk/inhibit.mk), which
apply the patches to a copy, synthesize it, run the script on the base's
final database and run the revision's sign-off configuration
(signoff/mtd_inhibit.toml: the base's limits, a ``[frozen]`` table against
the base database with the four new registers and the removed tie cell
under ``except``); hold repair at the change's endpoints on sign-off's
parasitics; the cell count (scripts/eco_count.py) and a scan shift through
the lengthened chains. On the route-6 base the change added 81 cells. On
the route-7 base it adds 67 (41 in the cone copy with its 4 registers, 4
taps, 7 buffers from ``repair_design`` and 15 diodes), removes the tie cell
of ``res_flag`` and moves none. Its first antenna round found four base
nets beside the change that the router had rerouted over the ratio, besides
two changed nets, and the second found none.

The script's signatures draw each word of the base at its own density in
each of 128 groups of patterns (flow/eco_lib.tcl). With uniform patterns a
cut at a base net passed the script's own comparison but failed sign-off's
``equiv`` on ``u_writer.cpi_inhibit_q``, since the two differed only for a
valid header word with a time of 0 (runs/eco-inhibit-1.rst, attempts 1 to
4).
