Specification
=============

``mtd`` is a moving-target Doppler filter bank for a staggered-PRI airport
surveillance radar. It stores the twelve pulses of a coherent processing
interval (CPI) by range gate and, for every gate, forms sixteen Doppler bins
through a clutter notch that is solved afresh for each stagger pattern. It is
one hardened block in IHP SG13G2, clocked at 100 MHz. The chip places it
twice, for the low and the high beam, between the pulse compressor to the
north and the CFAR to the south.

The port-level behaviour, cycle by cycle, is in *Interface*. The solver's
arithmetic is in *Coefficient solver*, and the unit boundaries in *Units*.
This chapter gives the structure, the budgets and the physical plan.

Function
--------

Range samples of 16+16 bits arrive at most once per 80 cycles, 64 to 1,024
gates per pulse, behind a header word that carries the pulse's transmit time.
The writer frames CPIs from the headers and writes each pulse into its own
history bank at the gate's address. Twelve 1024x32 single-port banks hold one
CPI, and the next CPI overwrites it in place.

When the last pulse of CPI n is complete, the gate sequencer reads it gate by
gate, one gate from all twelve banks at a time, while the first pulse of CPI
n+1 is being written over it. The operand registers hand the twelve samples of
a gate to the lanes. Each lane is a complex multiply-accumulate that forms one
Doppler bin in a pass of twelve cycles. The bins of a CPI are dealt to the
lanes as one continuous stream, so a gate takes 192 / ``LANES`` cycles on
average. A shared magnitude unit turns each finished bin into a 16-bit
magnitude, and the result stage sends it south with its gate and bin tags.

The coefficient solver takes the next pattern's transmit times over the
control port, computes the 192 complex weights (16 bins by 12 pulses) and
writes them into the free pair of coefficient banks. A solved pattern waits
as pending until the CPI whose recorded transmit times equal its own starts
processing, and then becomes active. Tying the pattern to its CPI's times
keeps a pattern that is solved early from filtering the echoes of the
previous stagger.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk_core``
     - 10 ns
     - every unit but the bus interface
   * - ``clk_fabric``
     - 20 ns, asynchronous
     - AHB-Lite slave

Three signals cross from fabric to core and back, each through a two-flop
synchronizer: the request level, the acknowledge and the core's ``alive``
flag. The held address, write flag and data, and the read-data holding
register with the refusal flag, are qualified by them and need no
synchronizer of their own.

The minimum reset length covers the longest sequence that a reset of one
domain must see through in the other. A core reset must be seen by the fabric
(``alive`` falls at once, then two fabric flip-flops and one fabric edge to
drop the request), and the request must be low before the core leaves reset,
or the core would carry out an access that the bus has already ended with
ERROR. That is four fabric cycles. A fabric reset must let the core finish or
drop a request in flight (two core flip-flops, one access edge, two more
edges to lower ``ack``), five core cycles, before the fabric can raise a new
request. Eight fabric cycles (160 ns) covers both with margin and is the
minimum for each reset.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - 100 MHz and 50 MHz
   * - ``shift``
     - 1
     - 1
     - both pins 25 MHz from the tester

Every flip-flop is a scan flip-flop. There are eight chains, one clock domain
to a chain: chain 0 holds the ``clk_fabric`` flip-flops and chains 1 to 7 the
``clk_core`` ones. ``test_mode`` bypasses the reset synchronizers,
``scan_en`` opens every clock gate and holds every SRAM's enable off. No chain
ends on the first stage of a synchronizer.

Clock gates (``mtd_clock_gate`` on ``sg13g2_slgcp_1``) stand on register
groups that load on one enable: the writer's slot times (loaded at a header),
the sequencer's copies (loaded at the start of processing), each bank's read
register, the operand store's entries, the solver's copies and the wide
configuration registers.

Pipeline and budgets
--------------------

The SRAM read path sets the structure. The 1024x32 bank's clock-to-output is
7.25 ns at the slow corner. With the 5% late derate (7.61 ns), 0.3 ns of
uncertainty and the flip-flop's setup, under 2 ns of the 10 ns period is
left, so the bank's output goes only into its own read register, placed at the
bank's pin edge. The 256x64 coefficient bank's 5.15 ns clock-to-output leaves
room for the wire to the lanes but not for a multiply, so each lane registers
its weight first.

The hold decision is the other long path. It starts from registers only (the
write register, the read-in-flight and read-register-full flags, the read
gate, the slot-0 length and the next-CPI flag), takes a 10-bit compare and a
few gates, and drives the enable and address of all twelve banks along the
4.2 mm strip. The banks' address setup is negative (-0.74 ns) and the enable's
0.32 ns at the slow corner. Decided at the centre, the farthest bank is
2.1 mm away, about 1.5 ns of buffered wire, which leaves about 5 ns for the
decision itself.

The lanes' pipeline, counted from the cycle c in which a pass issues pulse
0:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - c + p
     - coefficient bank read and operand select for pulse p
   * - c + p + 1
     - weight and sample registered in the lane
   * - c + p + 2, c + p + 3
     - complex multiply, two stages
   * - c + p + 4
     - accumulate
   * - c + 16 to c + 19 + l
     - lane results held, magnitude in two stages, serialized by lane
   * - c + 20 + l
     - result on the ports

Throughput
----------

A pass of twelve cycles gives ``LANES`` bins, so a gate of sixteen bins takes
192 / ``LANES`` cycles: 48 at four lanes, 38.4 at five and 64 at three. The
read of the next gate is issued while the current gate is in the lanes and is
delayed at most one cycle per written word, so a held read costs no
throughput. A full CPI of 1,024 gates takes 49,152 cycles at four lanes, 60%
of the shortest PRI (1,025 words at 80 cycles, 82,000 cycles), so the read
always stays ahead of slot 0 of the next CPI at the legal sample rate. Slot 0
writes a gate every 80 cycles and the read takes one every 48, so an overrun
can only come from samples faster than the limit.

The solver's run is fixed at 16,384 cycles. The shortest legal CPI, twelve
pulses of 64 gates and a header each at 80 cycles, lasts 62,400 cycles, so a
pattern started in one CPI is ready for the next. The gate count's lower bound
of 64 comes from this.

Size
----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - estimate (cells)
   * - writer, slot table
     - ``mtd_writer``
     - 1,400
   * - gate sequencer
     - ``mtd_gate_seq``
     - 400
   * - history banks, read registers
     - ``mtd_history_bank`` x 12
     - 1,200
   * - operand store
     - ``mtd_operand``
     - 1,300 (two gates: 2,400)
   * - coefficient store and banks
     - ``mtd_coef_store``, ``mtd_coef_bank`` x 4
     - 1,000
   * - coefficient solver
     - ``mtd_solver``
     - 7,000
   * - Doppler lanes
     - ``mtd_lane`` x ``LANES``
     - 3,000 each
   * - magnitude and result
     - ``mtd_magnitude``, ``mtd_result``
     - 1,700
   * - registers, AHB slave, handshake
     - ``mtd_regs``, ``mtd_ahb``, ``mtd_reg_bridge``
     - 2,300

``LANES`` is set from the trial synthesis to come nearest 31,000 cells. The
counts are in the run records.

Floorplan
---------

The outline is a strip along the east-west axis. Utilization is standard-cell
area, as placed before the clock tree and without fill, plus macro area, over
the core area, and the core is sized for 52%.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - 1024x32 bank
     - 416.64 x 336.46 um, 140,183 um2, x 12
   * - 256x64 bank
     - 784.48 x 118.78 um, 93,181 um2, x 4
   * - macro area
     - 2.055 mm2
   * - one macro row
     - 6 x 416.64 + 2 x 784.48 + 2 x 2 x 10 + 2 x 20 + 50 = 4,199 um

The macros stand in two rows, one along the north edge of the core and one
along the south edge, each with its pin edge turned to the channel between
them (the spine). West to east, a row holds three history banks 10 um apart,
a 20 um gap, the two banks of one coefficient pair 50 um apart, a 20 um gap
and three more history banks. The 10 um gaps carry only power and are blocked
to placement. The width is set by the rows, so the core is at least 4.22 mm
wide. Its height follows from the area.

The outline was fixed at RTL freeze, which is the RTL of commit 50e5cc8.
The RTL has changed once since, in commit 6a75cda, where the compare of the
pending pattern's times with the CPI's slot times is registered, one
flip-flop more. The report line that asked for it is the setup miss of
0.921 ns from ``u_gate_seq.pattern_times_q[129]`` to
``u_gate_seq.loaded_q[10]`` after the clock tree of run place-3, which no
placement or repair margin removed. Every port stays cycle-exact against the
reference model, the bench, the mutants and the equivalence check run on the
changed RTL, and the outline stays as fixed.
Its placed cell area, before the clock tree and without fill, is 740,654 um2,
as in run place-1 (commit 0bdb1d4, whose RTL differs only in where a
function is declared) and again in route-2. With the macro area of 2,054,914 um2 at 52%, the core
needs 5,376,092 um2. At the width of 4,220.16 um (8,792 sites) this is
1,273.9 um, which rounds to 337 rows of 3.78 um (1,273.86 um), so the core is
5.3759 mm2 at 3.31:1. The width is set
by the macro rows, so the strip is a little squarer than the plan's 3.5:1.
A 3.5:1 core of the same area would be about 4,338 x 1,239 um. The 118 um of
extra width could only widen the gaps between banks, which carry no logic,
while the hold decision, the write data and the 384-bit read bus, which all run
along the long axis from the centre to the end banks, would grow by 59 um each
way, and the spine would lose 35 um of height. The rows therefore set the
width, and the outline stays at 3.31:1.
The die adds the pin margins of 4.80 um east and west and 3.78 um north and
south, 4,229.76 x 1,281.42 um (5.420 mm2). The spine between the macro rows is
600.94 um.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 4,220.16 x 1,273.86 um, 5.3759 mm2
   * - die
     - 4,229.76 x 1,281.42 um, 5.4201 mm2
   * - standard-cell area at freeze (place-1)
     - 740,654 um2
   * - macro area
     - 2,054,914 um2
   * - utilization at freeze
     - 52.0%

Metal1 to Metal4 are blocked over every macro and Metal5 runs east-west, so no
signal crosses a macro row. The samples enter on the north edge above the
north coefficient pair, whose banks are 118.78 um tall, leaving a 217 um pocket
for the writer's input registers, and reach the spine through the 50 um gap
between the pair's banks. The results leave the same way to the south. The
lanes, the magnitude unit and the operand store sit at the centre of the spine
between the two coefficient pairs. The read registers sit along each bank's
pin edge. The solver takes the west half of the spine, and the registers, the
handshake and the AHB slave its west end, beside their pins.

Placement
---------

The placement follows the data flow. Each history bank has a region along its
pin edge, 30.24 um deep (eight rows) and as wide as the bank, which holds its
read registers, its zero flag and read clock gate, the gates that drive only
that bank's pins, and the zero fill after the registers. A read register
starts at the x of the SRAM pin that it captures. The region stays in the
database for every later stage, so legalization, the clock tree and each
repair keep these cells at the pins and other cells out.

Every net that reaches three or more banks, which covers the address, the
write data, the read decision and the read capture enable, is driven along
each half row by a string of buffers, one in each bank's region, from the
centre outward. No driver therefore sees more than about 1 mm of wire, and
the bank's own copy of the hold decision is at its pins.

The other units are placed by area. The netlist is flat, so each gate joins
the unit of the nearest register that it feeds, and the units start in their
areas: the operand store, the lanes, the gate sequencer and the coefficient
store between the coefficient pairs, the writer in the north pocket at the
pair gap, the magnitude unit and the result stage in the south pocket, the
solver on the west half of the spine and the registers, the handshake and the
AHB slave at its west end. Global placement is then timing driven, with a
target density of the cell area over the free rows (22%) plus 0.15. The
placer's own regions were tried for the units and diverged (GPL-0307) or
stopped in repair (RSZ-2008), so the units only start in their areas.

Power grid
----------

The grid has Metal1 followpins, Metal5 straps across the macros that reach
their ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4, and TopMetal1
straps, which are the block's supply pins. TopMetal2 is left to the chip
grid, which joins the TopMetal1 straps of both instances. The static IR-drop
limit is 3% per rail. Because the drops of the block and the chip add, the
block is designed to 1.5% at its TopMetal1 pins and the rest is the chip's.

Clock tree
----------

``clk_core`` enters at the west end. Its tree balances the SRAM clock pins
against the read registers beside them and the port registers against the
mean arrival that the port budgets count from. The kit's fanout limit of 8
holds on the tree as on data nets.

Sink clustering leaves a few clock pins on leaves far from them, mostly
registers placed beside a distant bank or lane (``u_gate_seq.zero_q``, the
lanes' hold registers). In run signoff-3 two of them, on one leaf 1.2 mm
away, reached 256.8 ps of clock-pin slew at the typical corner against the
limit of 150 ps. After the tree is built, every clock pin whose driver stands
more than 400 um away therefore gets a leaf buffer (``sg13g2_buf_4``) beside
it, shared by such pins of one net within the cluster diameter of 60 um.

The placement estimate of the clock wires is pessimistic. In run cts-1 the
``clk_core`` registers arrived between 4.05 and 4.91 ns at the slow corner,
and the same tree read 2.43 to 3.27 ns once routed and extracted (route-1),
with every port register within 0.36 ns of the mean arrival. The SRAM clock
pins, however, moved about 0.4 ns behind the registers that write them, and
their input hold of 0.87 ns (slow) and 0.39 ns (fast) was missed by up to
1.2 ns. Hold is therefore repaired three times: after the tree on placement
parasitics, on the global routes with both corners loaded, and on the
extracted routes by a timing ECO that routes only the nets it changed.

Inhibit revision
----------------

The pulse-inhibit change taps bit 31 of the registered header word. With the
bit set, the writer stores zeros for that pulse, and every result of that CPI
raises ``res_flag``. It needs three flip-flops: the pulse's inhibit, the CPI's
flag being gathered, and the flag of the CPI in processing, which loads at
the start event on the sequencer's start leaf. The first two stand on the
writer's header leaf. The base layout keeps room beside the writer's write
path for the change's cells.
