Interface
=========

This chapter gives what is seen at the ports and in the control registers of
``mtd``, cycle by cycle, so that the block can be verified from it alone.
The algorithm of the coefficient solver is in the chapter *Coefficient
solver*, and the derivations of sizes and margins in *Specification*.

A cycle is one period of ``clk_core`` unless a fabric cycle is named. "Edge
E" is a rising edge of ``clk_core``, and "cycle E" is the cycle that begins
at edge E. A register loaded at edge E shows its new value in cycle E. A
value "sampled at edge E" is the value present just before that edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - meaning
   * - ``clk_core``
     - in
     -
     - 100 MHz core clock
   * - ``clk_fabric``
     - in
     -
     - 50 MHz bus clock, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``rst_fabric_n``
     - in
     - async
     - fabric reset, active low
   * - ``smp_valid``
     - in
     - ``clk_core``
     - a sample word is present
   * - ``smp_header``
     - in
     - ``clk_core``
     - the word is a pulse header
   * - ``smp_data[31:0]``
     - in
     - ``clk_core``
     - sample ``{I[15:0], Q[15:0]}`` or header word
   * - ``res_valid``
     - out
     - ``clk_core``
     - a result is present
   * - ``res_mag[15:0]``
     - out
     - ``clk_core``
     - magnitude of the bin
   * - ``res_gate[9:0]``
     - out
     - ``clk_core``
     - range gate of the result
   * - ``res_bin[3:0]``
     - out
     - ``clk_core``
     - Doppler bin of the result
   * - ``res_flag``
     - out
     - ``clk_core``
     - degraded flag, 0 in the base revision
   * - ``ahb_hsel``
     - in
     - ``clk_fabric``
     - slave select
   * - ``ahb_haddr[11:0]``
     - in
     - ``clk_fabric``
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - ``clk_fabric``
     - transfer type
   * - ``ahb_hwrite``
     - in
     - ``clk_fabric``
     - write when 1
   * - ``ahb_hsize[2:0]``
     - in
     - ``clk_fabric``
     - transfer size, only 3'b010 is accepted
   * - ``ahb_hwdata[31:0]``
     - in
     - ``clk_fabric``
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - ``clk_fabric``
     - previous transfer complete
   * - ``ahb_hreadyout``
     - out
     - ``clk_fabric``
     - this slave's ready
   * - ``ahb_hresp``
     - out
     - ``clk_fabric``
     - 1 for ERROR
   * - ``ahb_hrdata[31:0]``
     - out
     - ``clk_fabric``
     - read data
   * - ``test_mode``
     - in
     - static
     - 1 in test; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - static in ``func``
     - shift enable; opens every clock gate and holds the SRAMs off
   * - ``scan_in[7:0]``
     - in
     - both
     - scan chain inputs (chain 0 is ``clk_fabric``, 1 to 7 ``clk_core``)
   * - ``scan_out[7:0]``
     - out
     - both
     - scan chain outputs, 0 in the RTL until the chains are stitched

Every output is driven by a flip-flop, except ``res_flag``, which is a
constant 0 in the base revision, and ``scan_out``, which is tied to 0 until
the chains are stitched. Every input is read by the logic except
``ahb_htrans[0]``: IDLE and BUSY get the same answer, and so do NONSEQ and
SEQ.

Resets
------

Both resets are asserted asynchronously and released through a two-flop
reset synchronizer in their own domain. With ``test_mode`` = 1 the
synchronizer is bypassed and the pin acts directly.

Each reset must be held low for at least 8 ``clk_fabric`` cycles (160 ns, 16
``clk_core`` cycles). The derivation is in *Specification*.

A core reset clears every core register except the read-data holding
register, drops the pattern state (no active and no pending pattern, solver
idle), unframes the writer and stops any processing. Samples that arrive
while the core is in reset are dropped. The synchronized reset rises at the
second ``clk_core`` edge after ``rst_core_n`` rises, and the third edge is the
core's first edge out of reset. The first sample word that is registered at
the second edge or later is taken.

A fabric reset clears the bus interface only. The core keeps running and keeps
its registers. The held address, write flag and write data of the bus
interface have no reset, and neither have the two fabric synchronizers of the
core's acknowledge and ``core alive`` flag, which follow the core's live
levels while the fabric is in reset. The core's read-data holding register
and its refusal flag have no reset either.

While ``rst_fabric_n`` is low, ``ahb_hreadyout`` = 1 and ``ahb_hresp`` = 0.
An AHB-Lite master is IDLE in reset, so no transfer is presented to the block
while ``rst_fabric_n`` is low. A data phase that is open when ``rst_fabric_n``
falls is abandoned with the bus, and the core may still carry out its held
access. The synchronized reset rises at the second ``clk_fabric`` edge after
``rst_fabric_n`` rises, and the third edge is the bus interface's first edge
out of reset. A master may address the block from that third edge on, and an
address phase taken there is handled as any other access. An address phase
at the first or second edge is outside these rules and is not taken.

Sample input
------------

``smp_valid``, ``smp_header`` and ``smp_data`` are registered at every edge.
A word sampled at edge E is handled by the writer at edge E+1. A data word
that is accepted is written to its bank in cycle E+1 (the bank captures it at
edge E+2). At most one word arrives per 80 cycles. Faster words are handled
by the same rules, but overrun of a read by other slots than slot 0 is then
not detected.

Header word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - inhibit, ignored in the base revision
   * - 30:24
     - reserved, ignored
   * - 23:0
     - transmit time in ``clk_core`` cycles from the first pulse of the CPI

The writer keeps a framed flag, the slot of the pulse being received (0 to
11), each slot's transmit time and written length (0 to 1,024), and the CPI's
gate count G, copied from ``GATES`` at each time-0 header. A word is handled
as follows, in this order of the rules.

.. list-table::
   :header-rows: 1

   * - word
     - writer state
     - action
   * - header, time 0
     - any
     - start a CPI: framed, slot 0, time 0, length 0, G from ``GATES``.
       If framed and the slot was below 11, set ``PULSE_COUNT``. If framed
       and the slot's length was below G, set ``SHORT_PULSE``.
   * - header, time not 0
     - not framed
     - drop; set ``UNFRAMED``
   * - header, time not 0
     - framed, slot below 11
     - next slot: its time is the header's, its length 0. If the ended
       slot's length was below G, set ``SHORT_PULSE``.
   * - header, time not 0
     - framed, slot 11
     - a thirteenth pulse: set ``PULSE_COUNT``, unframe. If slot 11's length
       was below G, set ``SHORT_PULSE``.
   * - data
     - not framed
     - drop; set ``UNFRAMED``
   * - data
     - framed, length below G
     - write the word to bank ``slot`` at address ``length``; length + 1
   * - data
     - framed, length at G
     - drop; set ``EXCESS``

Start of processing
-------------------

The start event of CPI n is the edge at which the writer handles either the
data word that brings slot 11's length to G, or a header (with any time)
that ends slot 11 while it holds fewer than G gates. A header after a
complete slot 11 is no second start event. At the start event, in this order:

1. If processing of an earlier CPI is still active, CPI n is skipped: set
   ``SKIPPED`` and change nothing else.
2. If a pattern is pending: when its times t1 to t11 equal the CPI's recorded
   slot times 1 to 11, it becomes active and the previously active pair
   becomes free. Otherwise it stays pending and ``MISMATCH`` is set.
3. If no pattern is active now, set ``NO_PATTERN``; CPI n is not processed.
4. If a pattern is active and none was activated in step 2, set
   ``PATTERN_KEPT``.
5. Processing starts. The sequencer copies G and the twelve written lengths
   as they stood before this edge, except that slot 11's copy is G when the
   event is the data word that completed slot 11. It uses the pair active
   after step 2 for the whole CPI.

Gate sequencer and lanes
------------------------

``L`` is the number of lanes (``LANES``). The bins of a CPI form one stream,
index j = 16 g + k for gate g and bin k. Pass m computes stream indices m L
to m L + L - 1, lane l taking j = m L + l. A pass lasts 12 cycles, one for
each pulse p = 0 to 11 in order. Indices of 16 G and above are not computed
and give no result. The operand store holds one gate when 16 is a multiple of
L and two gates otherwise.

Per cycle c, while processing is active:

* Overrun: if a time-0 header has been handled since the start event (or was
  the start event), the read gate rg is below G, and the writer's slot-0
  length (counting the word in the write register) is above rg, then at the
  end of cycle c processing ends, the store and read registers are emptied
  and every result not yet on the ports is dropped. ``OVERRUN`` is set.
  ``res_valid`` is 0 from cycle c+1 until the next CPI.
* Read: otherwise the read of gate rg issues in cycle c if rg is below G, no
  read issued in cycle c-1, the read registers hold no gate, and no data
  word is being written in cycle c. All twelve banks are read at address rg,
  and rg is incremented.
* A read issued in cycle c fills the read registers at the end of cycle c+1.
  For slot s the value is zero when rg is not below the copied length of s.
* Transfer: at the end of any cycle in which the read registers hold a gate
  and an entry of the operand store is free, or is released at that edge,
  the gate moves into that entry and the read registers are empty.
* Release: an entry is released at the end of the last cycle of the pass
  that holds its gate's bin 15.
* Pass: pass m starts in cycle c if the previous pass started in cycle c-12
  or earlier, and each gate that it holds below G was in the store at the
  start of cycle c.
* Processing ends at the end of the last cycle of the pass that holds
  stream index 16 G - 1.

A start event at the edge at which processing ends (the end of the last pass
or an overrun) finds processing still active, so that CPI is skipped.

A pass that starts in cycle c puts lane l's result on the ports in cycle
c + 20 + l. In every cycle without a result, ``res_valid`` and all other
result ports are 0. Results therefore leave in stream order, gate by gate and bin 0 to
15 within a gate, every bin of every gate once.

Lane arithmetic
---------------

The sample is x = I + jQ with I and Q signed 16-bit. The weight is w = a + jb
with a and b signed 12-bit with ten fraction bits. For each pulse the lane
forms, exactly and without rounding,

* re = I a - Q b (29 bits signed)
* im = I b + Q a

and adds them into 33-bit signed accumulators that start at zero in each pass.
Bin k of gate g is thus y = sum over p of w(k, p) x(g, p).

The magnitude unit takes A = abs(re), B = abs(im) as 33-bit unsigned values,
forms m = max(A, B) + (min(A, B) >> 2) + (min(A, B) >> 3) with each shift
truncating, then s = m >> ``SCALE``, and puts ``res_mag`` = s, or 65,535
when s is larger. ``res_gate`` is g, ``res_bin`` is k and ``res_flag`` is 0.

Weight layout
-------------

A pattern's weights stand in one pair of coefficient banks, read as one word
per cycle. Word address 12 (m mod P) + p serves pulse p of pass m, where P is
16 / gcd(16, L) passes (4 at four lanes, 16 at three or five). The low bank
holds the real part of lane l's weight at bits 12 l + 11 to 12 l, and the
high bank the imaginary part at the same bits. Pair 0 is banks 0 and 1, pair
1 banks 2 and 3.

Bus protocol
------------

The slave follows AHB-Lite. An address phase is taken at a ``clk_fabric``
edge at which ``ahb_hsel`` = 1, ``ahb_htrans[1]`` = 1 and ``ahb_hready`` = 1.
IDLE and BUSY transfers get a zero-wait OKAY. Every accepted access crosses
to the core, so it has wait states.

An access is refused with ERROR, in the fabric and in the two cycles after
its address phase, when ``ahb_hsize`` is not
3'b010, ``ahb_haddr[1:0]`` is not 0, the address is not in the register
map, it writes a read-only register, or the fabric sees the core in reset
(its synchronized ``core alive`` flag is 0). It is refused in the core when
it writes ``GATES`` with bits 10:0 outside 64 to 1,024, or sets ``START`` while
the solver is busy. A refused access changes nothing.

ERROR is two cycles: ``ahb_hreadyout`` = 0 with ``ahb_hresp`` = 1, then
``ahb_hreadyout`` = 1 with ``ahb_hresp`` = 1. OKAY ends with one cycle of
``ahb_hreadyout`` = 1 and ``ahb_hresp`` = 0. Between accesses the outputs are
``ahb_hreadyout`` = 1, ``ahb_hresp`` = 0.

Fabric edges F0, F1, and so on, and core edges C0, C1, and so on, each
count on from the previous event:

1. F0: the address phase is taken. ``ahb_hreadyout`` goes to 0, and address
   and write flag are held.
2. F1: the write data is held (writes), and the request level ``req`` goes
   to 1 once the acknowledge seen in the fabric is 0. Otherwise ``req``
   rises at the first later edge at which it is.
3. ``req`` passes two ``clk_core`` flip-flops. At the core edge C at which
   the second is 1 and ``ack`` is 0, the access is carried out: a write
   updates its register, a read loads the read-data holding register with the
   register's value as it stood before C, the core's refusal flag is loaded,
   and ``ack`` goes to 1.
4. ``ack`` passes two ``clk_fabric`` flip-flops. At the fabric edge at which
   the second is 1 while the access waits, ``req`` goes to 0, ``ahb_hrdata``
   loads the holding register, and the response starts: OKAY, or ERROR if
   the core refused.
5. When the core's second ``req`` flip-flop reads 0, ``ack`` goes to 0 at that
   edge.

If, while the access waits and before the acknowledge arrives, the fabric
sees ``core alive`` at 0, the access ends with ERROR and ``req`` goes to 0.
``core alive`` is a core flip-flop that is 0 in core reset and 1 from the
third ``clk_core`` edge after ``rst_core_n`` rises, read in the fabric through
two ``clk_fabric`` flip-flops.

Registers
---------

All registers are 32 bits wide, in the core domain. Bits not listed read 0
and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x4D54_4401
     - block identifier
   * - 0x004
     - ``GATES``
     - RW
     - 1,024
     - [10:0] gates per pulse, 64 to 1,024
   * - 0x008
     - ``SCALE``
     - RW
     - 10
     - [4:0] right shift of the magnitude
   * - 0x00C
     - ``STEP``
     - RW
     - 0
     - [31:0] Doppler bin spacing, turns per ``clk_core`` cycle times 2^32
   * - 0x010
     - ``COMMAND``
     - WO, reads 0
     - 0
     - [0] ``START``: copy the times and step, solve the next pattern
   * - 0x014
     - ``STATUS``
     - RW1C, RO
     - 0
     - sticky and live bits below
   * - 0x044 + 4 (p - 1)
     - ``TIME1`` to ``TIME11``
     - RW
     - 0
     - [23:0] transmit time of pulse p of the next pattern

``STATUS`` bits 9:0 are sticky. Writing 1 clears a bit, and a bit set at the
same edge stays set. Bits 19:16 are live and read-only.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - ``EXCESS``
     - a data word arrives after its slot holds G gates
   * - 1
     - ``UNFRAMED``
     - a word is dropped because no CPI is framed
   * - 2
     - ``SHORT_PULSE``
     - a header ends a slot that holds fewer than G gates
   * - 3
     - ``PULSE_COUNT``
     - a CPI ends with fewer than twelve pulses, or a thirteenth header arrives
   * - 4
     - ``OVERRUN``
     - slot 0 of the next CPI overtakes the read
   * - 5
     - ``NO_PATTERN``
     - a CPI starts with no active pattern and is not processed
   * - 6
     - ``PATTERN_KEPT``
     - a CPI starts with the active pattern kept
   * - 7
     - ``REJECTED``
     - the solver rejects a pattern
   * - 8
     - ``MISMATCH``
     - a pending pattern's times differ from those of a starting CPI
   * - 9
     - ``SKIPPED``
     - a CPI starts while the previous one is still processed
   * - 16
     - ``BUSY``
     - the solver is running
   * - 17
     - ``PENDING``
     - a solved pattern waits for its CPI
   * - 18
     - ``ACTIVE``
     - a pattern is active
   * - 19
     - ``PROCESSING``
     - a CPI is being processed

Pattern states
--------------

A pair of coefficient banks is free, being written, pending or active.
``START`` at core edge A copies ``TIME1`` to ``TIME11`` and ``STEP``, drops
any pending pattern, and starts the solver on the target pair: the pair that
is not active after any activation at the same edge, or pair 0 when none is
active. ``BUSY`` is 1 from A. At edge A + 16,384 the solver ends: ``BUSY``
goes to 0 and the pattern becomes pending, or, if the pattern is rejected,
``REJECTED`` is set and nothing is pending. A ``START`` carried out at edge
A + 16,384 is still refused. The solver never writes the active pair.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a data word is written in the cycle in which a read would issue
     - the read waits; the write is never delayed
   * - a header cuts a pulse short
     - the next slot starts; the cut slot's later gates read as zero
   * - slot 0 of the next CPI reaches a gate not yet read
     - overrun: the CPI in processing ends at once
   * - ``START`` while the solver is busy
     - ERROR; nothing changes
   * - ``START`` while a pattern is pending
     - the pending pattern is dropped and the same pair is solved again
   * - ``START`` at the edge of a CPI's start event
     - the activation is made first, then the solver takes the other pair
   * - solver ends at the edge of a CPI's start event
     - the new pattern is pending only after that edge and is not activated
   * - write of ``GATES`` during a CPI
     - used from the first time-0 header handled after the write's edge
   * - write of ``SCALE`` carried out at edge C
     - used for results on the ports from cycle C + 1
   * - write of ``TIMEp`` or ``STEP`` during a solve
     - used by the next ``START``
   * - a status bit set at the edge of a write that clears it
     - the bit stays set
   * - an access when the core is in reset
     - ERROR, nothing changes
   * - core reset after the acknowledge reached the fabric
     - OKAY with the data as read
   * - core reset while an access waits for its acknowledge
     - ERROR; a write may or may not have been made before the reset
   * - fabric reset while an access waits
     - the data phase is abandoned; the core may still carry out the held access
   * - an address phase at the third ``clk_fabric`` edge after ``rst_fabric_n`` rises
     - taken, and handled as any other access
