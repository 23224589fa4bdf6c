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
and at input ports. The edited database is compared again with the
netlist, on new patterns.

The signatures draw each word of the base at its own density in each of 128
groups of patterns (flow/eco_lib.tcl). With uniform patterns a cut at a base
net passed the script's own comparison but failed sign-off's ``equiv`` on
``u_writer.cpi_inhibit_q``, since the two differed only for a valid header
word with a time of 0 (runs/eco-inhibit-1.rst).

Spares
------

The revision is a metal-only change on the base of release 1.2. Every cell
of the change is a spare of the base (*Specification*, *Spare cells*), and
only connections change: no cell is added, moved, resized or removed, and
the layers from Metal5 up keep every shape.

The cone copy above builds the change as new cells of the changed netlist's
own kinds, which are then moved onto spares. Each cell is cut into spare
kinds where it has none of its own (an ``and2`` into a ``nand2`` and an
``inv``, an ``a22oi`` into a ``nand2``, an ``inv`` and an ``a21oi``), each
step takes the free spare of its kind nearest the cell's place, and the
cell's connections are handed to it. A spare's input leaves its tie net,
and its output joins the change's net. The rewired gates of the write
register go first, since they stand on its write path. A new register takes
a spare flip-flop whose clock comes from its own clock gate, found back
through the tree's buffers (the header leaf for the pulse's inhibit and the
CPI's flag, the start leaf for the processing flag, the free tree for
``res_flag``). The spare is already on the core reset and in its chain, so
no tree and no chain changes. Its data pin takes the new cone, and the
register's loads join its output net beside the next scan input. The edited
database is compared again with the changed netlist on new patterns, the
spare flip-flops read as the registers that they stand for.

A net of the change with more loads than the fanout limit of 8 gets a tree
of spare ``buf_4``: its loads, taken in order along the axis, go in groups
of seven to the free buffer nearest each group's centre. The pulse's
inhibit (33 loads) is built so. A base net read by a new cell more than
30 um from its nearest base pin is read through a spare buffer beside that
pin when a free one stands within 30 um of it, and directly otherwise; the
script says which. The base's ``res_flag`` port buffer takes the new
register's output at its input, and the tie cell that drove it stays in
place without a load. Base cells that no longer drive anything also stay.

Route
-----

The detailed router rips up and reroutes any routed net in its way, and it
reads no wires of a net that is marked special, so it would route across
them. The change therefore removes the wires of its own nets, marks every
other routed net's wires as fixed, and writes the database as DEF. A second
session (``flow/eco_route.tcl``) reads that DEF back, so that the router
takes the base's wires as fixed shapes that it never moves, and routes the
change with Metal2 to Metal4 as its layers. A net of the change that had
Metal5 or Via4 shapes in the base loses them with its wire, which sign-off's
``[frozen]`` layers would show. Antennas of the change's nets are mended
with the nearest free spare diodes and a second route, and hold at the
change's endpoints, on sign-off's parasitics of the routed change, with the
nearest free spare delay cell in front of each pin under 0.08 ns. The wires
are then marked as routed again, the base's ``dont_touch`` flags are set
again, and the database, DEF, netlist and GDS are written. The fill is the
base's.

Before the change runs, the base's final DEF and GDS must have the digests
of ``eco/base.sha256``, which are recorded with the release whose masks are
made (``make base_digest``). A rebuild elsewhere that gives another base
stops the change there.

Limits
------

.. list-table::
   :header-rows: 1

   * - limit
     - how it is kept
   * - at most 200 cells added or moved; metal-only
     - no cell is created or placed; ``count_changes`` and
       ``scripts/eco_count.py`` count 0, and sign-off's ``[frozen]`` with
       ``base_layers`` judges it
   * - macros, pins, clock tree frozen
     - no macro, port or clock cell is edited; the new registers are spare
       sinks of the tree already; ``scripts/clock_wires.py`` compares every
       clock net's wires with the base's
   * - new flip-flops on existing leaves and chains
     - spare flip-flops on their clock gates' leaves, in their chains

State of the revision
---------------------

On the route-10 base the change adds, moves and removes no cell, keeps
every clock net's wires and is proved equivalent to the changed RTL, but it
does not yet pass sign-off (runs/eco-metal-1.rst). The 23 sample-bit nets
that lose a write multiplexer pin lose their Metal5 and Via4 shapes with
their wires, and the route leaves shorts where a base net runs over the
output pin of a spare that it joins. The first needs the lost pin's branch
cut out of a wire that is otherwise kept fixed; the second needs the spare
outputs' pin access kept free in the base's route. Release 1.1's placement
ECO stays the shipped inhibit revision until then.
