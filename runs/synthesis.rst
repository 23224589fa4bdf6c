Trial synthesis and lane count
==============================

The full RTL was synthesized with the project's synthesis script against the
slow corner Liberty (1.08 V, 125 C), with ``LANES`` at 3, 4 and 5. The RTL was
the first complete version of every unit, before its first commit on top of
f426388. Cell counts are given as the sign-off counts ``logic_cells``:
standard cells without buffers and tie cells, SRAMs not counted. Timing was
read with OpenSTA on the mapped netlist with ABC's buffers still in it, in the
``func`` mode of the block's SDC, with ideal clocks and no wires.

Each run took 43 to 54 s and at most 0.25 GB. The netlist is written without
ABC's buffers, because placement buffers every net for its real load. The
command for one value is::

    LANES=3 SYNTH_OUT=build/trial/lanes3 yosys -c flow/synth.tcl

Mapping script
--------------

On the first complete RTL, ABC's own script for a delay target (``&nf`` under
``-D 10000``, then buffering and sizing) missed the core period in the
solver's multiply-accumulate::

    u_solver.acc[35]_reg/D (sg13g2_dfrbpq_1)    9.49   10.21   -0.73 (VIOLATED)

A script that maps for delay with area recovery (``dch; map -B 0.9``, then
buffering and sizing) met the period there, for 19% more cells. After the
solver was reworked, both scripts met the period with the same slack, and the delay script then cost 36% more cells and 28 times
the buffers. ABC's own script is kept. With it, Booth-coded multipliers
(``synth -booth``) changed the count by about 1% and the slack by 0.2 ns at
most, so they are not used.

.. list-table::
   :header-rows: 1

   * - RTL
     - ABC script
     - logic cells
     - ABC buffers
     - worst setup slack, ``clk_core`` (ns)
   * - first complete
     - ABC's own
     - 31,632
     - 1,629
     - -0.73 (4 endpoints)
   * - first complete
     - delay with area recovery
     - 37,675
     - 9,356
     - +1.89
   * - solver reworked
     - ABC's own
     - 31,902
     - 1,640
     - +1.38
   * - solver reworked
     - delay with area recovery
     - 43,545
     - 46,903
     - +1.37

The worst path with ABC's own script is now the solver's divider
(``u_solver.quotient[0]_reg``, 8.13 ns of the 9.5 ns budget). The worst hold
slack is -0.51 ns at the data inputs of the coefficient banks, which is the
SRAM's 0.86 ns hold time at the slow corner against an ideal clock. It is
left to hold repair in the flow.

Lane count
----------

Counts with ABC's own script, on the RTL with the reworked solver:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cycles per gate
     - logic cells
     - flip-flops
     - cell area (mm2)
   * - 3
     - 64
     - 28,320
     - 5,877
     - 0.535
   * - 4
     - 48
     - 31,902
     - 5,921
     - 0.576
   * - 5
     - 38.4
     - 37,595
     - 6,780
     - 0.671

A lane adds about 3,600 cells. At five lanes the operand store holds two
gates, which adds 860 flip-flops. Four lanes come nearest the planned
31,000 cells (900 above). Three lanes would be 2,700 below and give 64
cycles per gate, which misses the specification's throughput goal of 48, so
``LANES`` stays at 4. A later change to the solver brought the count at four
lanes to 32,200.

At four lanes the cells take 0.576 mm2. Scan replacement adds 14.5 um2 a
flip-flop, which brings them to about 0.66 mm2 before the clock tree and
timing repair, against the 0.65 mm2 from which the floorplan's area was set.

Not checked
-----------

These figures have no wires, no scan and no clock tree, and only the slow
corner was timed. Placed timing, hold at the fast corner and equivalence with
the RTL were not run here.
