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
   * - a pass starts
     - the pass's flag is loaded with the processing flag, and travels with
       the pass's gate and bin tags
   * - result on the ports
     - ``res_flag`` is the flag of the pass that formed the result

A header that unframes the writer (a thirteenth pulse) or is dropped also
loads the pulse's inhibit. This has no effect, because no data word is
written before the next time-0 header. A CPI that is skipped, or not
processed for lack of a pattern, does not load the processing flag, and it
gives no results. ``res_flag`` is 0 in every cycle without a result, as are
the other result ports.

A result leaves up to ``L`` + 7 edges after its CPI's processing has ended,
and the next CPI can start processing before that when its pulses were cut
short (``SHORT_PULSE``). Each result still carries its own CPI's flag,
because the flag is a tag of its pass.

Registers
---------

The change adds 16 flip-flops at four lanes. The port register of
``res_flag`` is one of them: in the base revision its input is a constant 0,
so synthesis leaves it out.

.. list-table::
   :header-rows: 1

   * - register
     - function
     - clock leaf
     - reset
   * - ``u_writer.pulse_inhibit_q``
     - inhibit of the pulse being written
     - header leaf ``u_writer.u_header_clock_gate`` (enable: a header word)
     - core
   * - ``u_writer.cpi_inhibit_q``
     - flag of the CPI being written
     - header leaf ``u_writer.u_header_clock_gate``
     - core
   * - ``u_gate_seq.degraded_q``
     - flag of the CPI in processing
     - start leaf ``u_gate_seq.u_start_clock_gate`` (enable: processing
       starts)
     - core
   * - ``u_gate_seq.lane_flag_q``
     - flag of the pass in the lane tags, loaded when a pass starts
     - free ``clk_core`` tree
     - core
   * - ``u_lane[l].u_mac.tag_flag_q``, one a lane
     - flag of the pass in the lane's tags
     - tag leaf ``u_lane[l].u_mac.u_tag_gate``
     - none
   * - ``u_lane[l].u_mac.hold_flag_q``, one a lane
     - flag of the lane's finished bin
     - hold leaf ``u_lane[l].u_mac.u_hold_gate``
     - none
   * - ``u_magnitude.abs_flag_q``, ``order_flag_q``, ``sum_flag_q``
     - flag of the bin in each stage of the magnitude unit
     - leaves ``u_abs_gate``, ``u_order_gate`` and ``u_sum_gate``
     - none
   * - ``u_result.res_flag``
     - ``res_flag`` port register
     - free ``clk_core`` tree, leaf of ``u_result.res_valid``
     - core

The flags in the lanes and the magnitude unit have no reset, as the gate and
bin tags beside them, because ``res_flag`` is 0 in every cycle without a
result. The processing flag cannot sit on the header leaf. A CPI of complete
pulses starts processing at slot 11's last data word, not at a header, and
the next header can come after the CPI's first results have left.

Tests
-----

The revision is tested by the base testbench with ``eco/inhibit_tb.patch``
applied, against the reference model that the same patch extends by the three
flags of *Function*. The ports are compared with the model at every falling
edge of ``clk_core``, and in every run ``res_flag`` must be 0 in each cycle
without a result. Most base runs send random bits 31 to 24 in their headers,
so they also meet inhibited pulses at random. ``eco/inhibit_design.patch`` gives
the revision's design description the run ``+test=inhibit,inhibit_boundary``
in place of the base's ``+test=inhibit_ignored``, because a bench holds at
most twelve runs and the revision no longer ignores the bit. Each test of a
run starts from its own power-on.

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
     - every result carries its own CPI's flag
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
at edge E, lane ``l`` puts the last pass's result on the ports in cycle
E + 8 + ``l``, so a start event at E + 1 to E + 7 + ``l`` comes before it.

The ``inhibit_boundary`` test repeats that case at the size where it matters
most. CPI A has 288 gates and one word in each pulse, and a thirteenth header
cuts slot 11 and starts its processing. ``GATES`` is then written to 64, and
CPI B, written while A is processed at 80 cycles a word, has one word in each
of slots 0 to 10 and 64 in slot 11, with its last word placed so that B's
start event comes d = 1 to ``L`` + 6 edges after A's processing ends. A's end
is predicted as its start + 3 + 12 ceil(16 G / ``L``) and checked against the
model each time. It runs with A inhibited in slot 5 and B clean, and the
reverse, and every result of A must carry A's flag and every result of B
B's.

The base bench keeps the run ``+test=inhibit_ignored``. It sends three CPIs
of the same samples, with bit 31 set in no header, in slots 0, 5 and 11, and
in every header, with random reserved bits. Every result has ``res_flag`` = 0,
and the magnitudes of the three CPIs are equal.

Mutants of the patched RTL are run on the patched bench by the revision's
sign-off, with the base's settings. Draws held to the change's modules were
made on an earlier form of the patch, in which ``res_flag`` took the
processing flag directly (``u_gate_seq.degraded_q`` without its reset
survived there, since the flag is loaded at every start of processing before
the CPI's first result), and have not been repeated on this form.

Netlist change
--------------

``flow/eco_inhibit.tcl`` finds the change by comparing the changed RTL's
synthesized netlist with the routed base database, register by register and
output by output. Register names match between the two, and gate and net
names do not. Each register's next-state function and each output is
compared by a random simulation of 2,048 patterns in which register, macro
and input port outputs are free variables and ``scan_en`` and ``test_mode``
are 0. The registers whose function differs are ``u_writer.wr_data[31:0]``,
the new registers are the 16 above, and the only changed output is
``res_flag``. The base's spare cells are not in the changed netlist and are
left as they are.

For a changed register the script first tries to rewire one input pin of its
old cone, up to two cells before the register, on a path that no other logic
reads. The pin is tried with each net of the new cone and with single gates
on the inputs of such a net. The write register's input multiplexer takes the
sample bit, and it now takes the output of a new ``nor2b`` gate of the sample
bit and the pulse's inhibit. Otherwise, and for the new registers and the
output, the new fan-in cone is copied into the database. Copying stops at
any net of the base with the same function, at register and macro outputs,
and at input ports. Gates that no longer drive anything are then removed.
The base drives ``res_flag`` through a port buffer beside its pin, and the
buffer's input leaves its tie cell for the new port register. The edited
database is compared again with the netlist, on new patterns, before
placement.

The signatures draw each word of the base at its own density in each of 128
groups of patterns (flow/eco_lib.tcl). With uniform patterns a cut at a base
net passed the script's own comparison but failed sign-off's ``equiv`` on
``u_writer.cpi_inhibit_q``, since the two differed only for a valid header
word with a time of 0 (runs/eco-inhibit-1.rst).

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
router also rips up and reroutes base nets beside the change, so antennas
are checked on the changed nets and on the whole block, against the list of
nets that already broke the rule in the base before the change.
``repair_antennas`` is not used, because it works on every net of the block.
A changed net, or a base net that breaks the rule only after the change,
gets an ``sg13g2_antennanp`` beside each of its loads, placed with the other
cells locked, and is routed again in a second incremental round.

Hold at the change's endpoints is repaired on sign-off's parasitics. The
routed change is written to ``build/mtd_eco/route/mtd.odb``, sign-off
extracts it at each corner, and the session reads those parasitics. Each
data and scan input of the change's registers with less than 0.08 ns of hold
gets delay cells in front of it, which are placed and routed as above. Fill
is then placed again, and the database, DEF, netlist and GDS are written.

Limits
------

.. list-table::
   :header-rows: 1

   * - limit
     - how it is kept
   * - at most 200 cells added or moved
     - counted after placement, after the diodes and after the hold repair;
       the script stops above 200, and ``scripts/eco_count.py`` counts again
       against the base database
   * - macros and pins frozen
     - no macro or port is edited; base cells are locked during placement
   * - clock tree frozen
     - new flip-flops join existing leaves; no clock cell is added, moved or
       resized
   * - new flip-flops on existing leaves and chains
     - as above; each chain that takes one is reported with its place

Sign-off's ``[frozen]`` table (signoff/mtd_inhibit.toml) keeps the base's
ports, pins, pin order, outline, clock tree and placement, with the 16 new
flip-flops under ``except``.

The metal-only form of the change, which maps the change onto the base's
spare cells and routes it on Metal1 to Metal4 (eco/metal/), is not part of
the build. It runs at commit 04e7935 with the previous patch, which has
three new flip-flops. On that base it added, moved and removed no cell, but
it failed sign-off's ``[frozen]`` layers and left shorts over spare output
pins (runs/eco-metal-1.rst). The patch of this revision needs 16
flip-flops on lane and magnitude leaves, which the base's spares do not
offer.
