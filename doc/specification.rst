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
Since then the compare of the pending pattern's times with the CPI's slot
times is registered, in two flip-flops. The report line that asked for it is
the setup miss of 0.921 ns from ``u_gate_seq.pattern_times_q[129]`` to
``u_gate_seq.loaded_q[10]`` after the clock tree of run place-3, which no
placement or repair margin removed. A start event always finds the writer in
slot 11, so slots 1 to 10 never change at the edge before it. Slot 11's time
changes at that edge when its header is followed at once by the header that
cuts the slot, so slot 11 is compared with the value that its register takes
at the edge. The bus interface's reset values have also changed
(*Interface*, *Resets*). Every port stays cycle-exact against the reference
model wherever *Interface* is unchanged, the bench, the mutants and the
equivalence check run on the changed RTL, and the outline stays as fixed.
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

Spare cells
-----------

The base carries spare cells, so that a later change can be made in the
metal layers alone. They are inserted by the
placement stage after global placement and before scan stitching and the
clock tree, so that the legalizer places them, the chains take their
flip-flops and the trees balance their clock pins.

A generic cluster holds two ``inv_2``, two ``nand2_1``, two ``nor2_1``, one
each of ``nand2b_1``, ``nor2b_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``,
``xor2_1``, ``buf_4`` and ``dlygate4sd3_1``, one scan flip-flop
``sdfrbpq_1`` and one diode ``antennanp``, with one ``tielo`` for every eight
inputs. Clusters stand in four rows over the spine, 161 um apart, the
lowest 15 um above the south bank bands and the highest 15 um plus a
cluster's height below the north ones, at 176 um along the axis, with
alternate rows shifted by half a column and the odd rows given a cluster at
each end of the core. Between two rows a point is then at most
(88 + 161) / 2 = 125 um from a cluster's centre by a Manhattan route, and a
register at the spine's north edge about 56 + 88 = 144 um, within a reach
of 150 um even after a cluster has moved its 10 um and 5 um from the grid
point to the emptiest spot of the global placement. A pitch of about 200 um
along the axis and 150 um across, without the shift, would leave points
175 um from every cluster. A cluster also stands in each
pocket's port window, a third of the way from the pair's gap to the core
edge, and one at the west end beside the bus registers, with two more
flip-flops on ``clk_fabric``. The trunk on the spine's centre line lies
between the middle rows. The reach is checked by ``scripts/spare_reach.py``
over every register of both clocks on the placed database, by the shortest
route around the macros and their halos. The rows do not cover the 50 um
gap between a pair's banks, where the placer may put a register: on
route-11 one lane register stands there, 156 um from the nearest cluster.

The reserve serves the inhibit change, sized from the cell list of its
placement ECO (release 1.1: 32 ``nor2b``, 7 gates of the flags, 4
flip-flops, 15 buffers and 15 diodes) with half again as margin. Each of the
32 multiplexers of the writer's write register gets a ``nor2b_1`` and a
diode beside it, and each group of four along the row a ``nand2_1``, a
``nor2_1``, three ``buf_4`` and a delay cell. Two flip-flops stand on the
writer's header leaf at the centre of the write multiplexers, each with a
``mux2_1`` for an enable, two on the gate sequencer's start leaf at the
centre of its registers, and two on the free tree beside
``u_result.res_valid``, each with a delay cell at its data pin and two
diodes. These places follow the base's own placement of those cells.

A spare gate has its inputs on a tie cell of its cluster and drives
nothing, and is ``dont_touch``, so that no repair sizes, moves or removes
it. A spare flip-flop is not ``dont_touch``, because the tree builder stops
on such a sink. Its data input is tied low, its reset is the core reset (the
fabric reset on ``clk_fabric``), and it is stitched into its clock's chain
by location. In the base, ``res_flag`` leaves through a port buffer beside
its pin, driven by its tie cell, so that a change moves only the buffer's
input.

The requirements' size and utilization are judged on the design's own cells.
The spares add 2,205 cells and 26,467 um2 (0.49% of the core): 101 generic
clusters and the reserve.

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

Release 1.0 built ``clk_core`` with the tool's tree from the west pin, and
its insertion delay averaged 4.636 ns at the slow corner and 1.983 ns at the
fast one. From release 1.1 the structure follows the floorplan
(flow/clock_tree.tcl, sourced by the clock-tree stage). Every figure below
is derived from the database, the cell views and the wire model when the
stage runs; the trial of runs/cts-2.rst gives the values.

*Tiles.* The core is cut along its long axis at the middle of each gap
between macro columns. The columns are the three western and three eastern
history-bank columns and the two coefficient columns of the pairs, so there
are eight tiles: one for each history column (about 427 um wide) and the
centre in a western and an eastern half (about 820 um), split at the middle
of the 50 um gap of the pairs (x = 2,114.88 um). Each bank, its read
registers, read clock gate and address multiplexer stand beside its clock
pin, and so in the tile of that pin. The spine lies between the rows' edges
(y = 340.24 and 941.18 um); its centre line, at y = 640.71 um, carries the
trunk and the taps. A tap stands at the centre of its tile on that line.

*Trunk.* The ``clk_core`` pin is on the west edge at y = 935.24 um. A
``sg13g2_buf_16`` beside it drives the trunk 295 um down within the spine's
west end to the centre line and 2,100 um east along it to the boundary of
the two centre tiles. From there a binary tree of buffers at the centre
feeds the eight taps, each by a leg along the axis: its last level pairs the
tiles mirrored about the centre, nearest pair first (the two centre tiles,
then the two inner history tiles, and so on). The lanes straddle the edge
between the two centre tiles, so those two share all of their clock path
but the last leg of 410 um, and the 5% derates act on little of a lane's
path; a first tree, whose nodes stood at the mean of their children so that
the taps were matched by length, parted the two centre tiles at the centre
node and missed setup inside the lanes by 0.9 to 1.0 ns at global route
(runs/cts-2.rst). The legs are 410 to 1,894 um long, so the taps are matched
by delay at the tap (*Balancing*). The repeaters are
``sg13g2_buf_16`` at a spacing derived from the wire at the slow corner
(scripts/trunk_spacing.py): Metal5 at twice the minimum width has
0.22 ohm/um, and its capacitance, 0.208 fF/um, is taken as the minimum-width
wire's (the wider plate offset by the wider spacing). The spacing is the
longest wire whose far-end transition, the cell's table at that load plus
2.2 times the wire's Elmore delay, stays within the clock-pin limit of
150 ps: 900 um, a stage of about 0.24 ns. The path from the pin to the
farthest tap is about 4.3 mm in nine stages. The trunk's nets carry a
non-default rule of twice the minimum width and spacing, and the router
keeps clock nets that drive no register or SRAM on Metal4 (across the axis)
and Metal5 (along it). The trunk's cells are fixed in place and marked
don't-touch, so no later repair resizes or moves them.

*Local trees.* Each tap drives its tile's SRAM clock pins, clock gates and
ungated registers. The tool builds each tap's tree as a clock of its own,
with ``clk_core`` taken off its pin meanwhile, so that it sees the tile's
sinks alone and balances the gated branches of the tile against the free
ones. Leaves hold at most 8 pins (the kit's fanout limit) within 60 um and
are ``sg13g2_buf_4``; the trees inside use ``sg13g2_buf_4`` and
``sg13g2_buf_8`` every 300 um, without the tool's dummy loads, which took
10% off the clock network's power of a trial tree (runs/cts-2.rst). A tree
root that the tool leaves over the fanout limit gets one buffer for each
group of up to 8 neighbouring loads. A clock gate stands at the centre of its
registers. A gate whose registers lie in more than one tile keeps the tile
with most of them, and every other tile gets a clone at the centre of that
tile's registers, with the same enable and test enable (94 clones). The
clones passed sign-off's equivalence check on a trial netlist
(runs/cts-2.rst), so the RTL keeps one gate for each enable. ``clk_fabric``
keeps the tool's tree from its own pin over the AHB-Lite slave and bridge at
the west end. In ``shift`` the same trees run at 25 MHz with every gate
opened by ``scan_en``.

*Balancing.* The taps and the local trees are balanced by delay at the
taps: each tap's input gets whole ``sg13g2_buf_2`` (about 0.20 ns each at
the slow corner, from the cell's view at a leaf's load) until the mean
latency of its tile is within half a buffer of the latest tile's mean. The
placement estimate reads the trunk's legs 0.27 to 0.39 ns slow, the long
legs more, so the stage routes the placed tree globally once and adds each
tap's difference between the two to its tile's latencies before it
balances. The means, not the latest
sinks, are matched, because paths cross the tile edges: the lanes straddle
the edge between the two centre tiles, and a trial balanced by the latest
sinks left the bulk of one centre tile 0.2 ns early and missed setup inside
a lane by 0.88 ns at global route (runs/cts-2.rst, trial F). Then each leaf
whose latest pin comes more than half a buffer before the block's mean, where
the tool's balancing fell short, gets buffers at its input. The SRAM clock
pins are balanced with the registers of their tile, so a bank's clock pin,
its read registers and the registers that launch its address and write data
see one latency; its input hold (0.87 ns at slow) is met by hold repair on
the data side.

*Budgets.* The plan gives the trunk 1.9 ns and the deepest local tree 1.1 ns
at the slow corner, for a mean insertion delay of at most 3.0 ns. On global
routes the trunk takes 1.03 ns to the centre tiles' taps and 1.48 ns to the
outermost ones. The local
trees take 0.9 to 1.8 ns: a tile of 1,000 to 1,440 sinks puts three to four
levels of the tap's tree ahead of its clock gates, and a gate over 200
registers spread across the writer or a lane three to five more, each level
0.1 to 0.2 ns at the slow corner. That budget is not met, and
runs/cts-2.rst records the trials. The figures of the routed
database are in doc/integration.rst.

Hold is repaired three times: after the tree on placement parasitics, on the
global routes with both corners loaded, and on the extracted routes by a
timing ECO that routes only the nets it changed. In that ECO a register that
still misses setup gets delay buffers ahead of its own clock pin, as many as
close the miss and as the paths that it launches can give; the hold repair
that follows mends the paths that it captures. The trunk's nets lose their
non-default rule for the ECO's incremental route and keep the wide wires of
the route stage, since the incremental router left one of them open under the
rule (runs/route-8.rst).

The timing ECO's second round also narrows the window of the clock pins
(``flow/clock_window.tcl``). A port register more than 0.27 ns after the
registers' mean gets its leaf buffer and that leaf's parent one size up,
where the larger cell fits at its place without moving another cell and the
slacks of the registers they clock stay above the margins. A net whose pins
come more than 0.46 ns before the latest pin gets its driver one size
smaller at a time, and then whole delay buffers, as long as the block's
worst clock-pin slew, the latest pin and the slacks hold. The margins under
0.3 and 0.5 ns allow for the reroute of the changed clock nets. On route-10
the stage sized 271 drivers down and added 99 delay buffers. Its port
registers were then 0.21 ns from the mean against release 1.1's 0.32, and
its mean insertion delay 34 ps longer (runs/route-10.rst).

Inhibit revision
----------------

The pulse-inhibit change taps bit 31 of the registered header word. With the
bit set, the writer stores zeros for that pulse, and every result of that CPI
raises ``res_flag``. The pulse's inhibit and the CPI's flag being gathered
stand on the writer's header leaf, and the flag of the CPI in processing
loads at the start event on the sequencer's start leaf. A result leaves up to
``L`` + 7 edges after its CPI's processing has ended, when the next CPI may
already have started, so the flag travels with each pass: one bit beside the
gate and bin tags in the sequencer's lane tags, in each lane's tag and hold
registers and in the magnitude unit's three stages, on the leaves of those
registers. That makes 16 flip-flops with ``res_flag``'s port register at
four lanes. The base layout keeps room beside the writer's write path for
the change's cells. The reserve of spare cells holds six flip-flops, on the
header, start and result leaves, which is too few for the lane and
magnitude leaves, so the revision is made by a placement ECO (*Inhibit
revision*).
