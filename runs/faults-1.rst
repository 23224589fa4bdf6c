Faults-1: three RTL faults, their tests before and after the mends
=================================================================

Three faults were found at the ports, two in the base RTL and one in the
inhibit patch. Each got a test in the project's bench first, run on the RTL
of commit c93cbd9, and then the mend (commit cdea12a). The bench is
sign-off's ``bench`` check (Verilator), run with ``signoff run --only
design,bench`` on copies of the checkout, base and inhibit revision.

Fabric reset and the bus outputs
--------------------------------

``mtd_ahb`` reset its state machine to ``ERROR_FIRST`` with
``ahb_hreadyout`` 0 and ``ahb_hresp`` 1, went to ``ERROR_LAST`` (1/1) at its
first edge out of reset whatever the bus showed, and took an address phase
only in ``IDLE`` or ``ERROR_LAST``. AHB-Lite wants HREADYOUT high in reset,
and a data phase that began at the first to third edge after the release
saw a repeated ERROR first cycle or a one-cycle ERROR. The mend resets the
state machine to ``IDLE`` with 1/0. The synchronizer still holds the bus
interface in reset for two edges after ``rst_fabric_n`` rises, so
*Interface* gives the third edge as the first at which a master may address
the block, and the integration notes ask the chip's master to wait for it.

Test ``reset_fabric_bus``: the reset is released 0.3, 4.1, 9.7, 10.3, 15.2
and 19.6 ns after a ``clk_fabric`` edge, held 160 or 300 ns, and a write of
``SCALE``, a read of ``STATUS`` and a read of ``ID`` are presented with the
address phase at the third and at the fourth edge (36 accesses). Every
reset cycle must read 1/0, the phase must be taken at its edge, and the
transfer must end OKAY after OKAY wait states with the right data. A bus
monitor in every run flags 0 or 1 on the wrong output in reset, an ERROR
first cycle without its second, and a one-cycle ERROR.

Before (model and monitor with the old reset values, so that only the new
test fails)::

  reset_fabric_bus: release 0.3 ns after an edge, reset 160 ns, read of ID at edge 3:
    8 reset cycles, HREADYOUT HRESP from the release 01 01 01 11 | 00 00 00 00 00 10, failed
  reset_fabric_bus: 0 of 36 accesses after a fabric reset taken and carried out

With the mended model every run fails at power-on on the old RTL::

  mismatch at 13.1 ns, core cycle 1: ahb_hreadyout dut 0x0 model 0x1

After::

  reset_fabric_bus: release 0.3 ns after an edge, reset 160 ns, write of SCALE at edge 3:
    8 reset cycles, HREADYOUT HRESP from the release 10 10 10 | 00 00 00 00 00 10, passed
  reset_fabric_bus: 36 of 36 accesses after a fabric reset taken and carried out

The bench's master now idles in fabric reset, drops its open data phase and
presents the next address phase no earlier than the third edge, which
changes the runs ``reset_fabric``, ``reset_both`` and ``random``:
``reset_fabric`` reports 0 accesses ending with ERROR and 40 dropped by the
reset.

Slot 11's time at the start event
---------------------------------

``mtd_gate_seq`` registered the compare of the pending pattern's times with
the slot times, so the start event used the slot times of one edge before.
When the header that cuts slot 11 follows slot 11's own header at the next
edge, slot 11's time is loaded at the edge before the start event, and the
compare saw the previous CPI's time. The mend compares slots 1 to 10 from
their registers, which never change at the edge before a start event, and
slot 11 with the value that its register takes at that edge, each into a
flip-flop, so the start decision keeps its registered input (the
0.921 ns setup miss of run place-3 stays closed).

Test ``pattern_edge``: ``GATES`` 64, a stagger with t11 not 0, ``START``,
then a CPI at one word per 80 cycles whose slot 11 header is followed at
once by a header of another time. Case 1 expects the pattern active and
1,024 results, case 2 (slot 11 at t11 + 7 against a pattern of t11)
``MISMATCH`` and ``NO_PATTERN`` and no result.

Before (run alone, since in sign-off the run stops at the design's own
assertion ``slot_times_settled``)::

  slot 11 cut at the edge after its header, pattern of its times: read 0x0002012c, expected 0x0004000c
  0 results, 1024 compared with the model
  other times: read 0x0004000c, expected 0x0002012c
  1024 results from a CPI of other times

After::

  pattern_edge: slot 11's header at edge 290043, cut at the next edge, 1024 results
  pattern_edge: slot 11's header of other times at edge 424479, cut at the next edge, 0 results

The inhibit flag of the last passes
-----------------------------------

The patch loaded one processing flag at the start event, and ``u_result``
took it as ``res_flag`` in the cycle before each result left. A result
leaves 20 + l cycles after its pass starts, up to ``L`` + 7 edges after its
CPI's processing has ended, when the next CPI (with cut pulses) may have
started. The mend gives each pass its flag when it starts and carries it
beside the gate and bin tags to the result register.

Test ``inhibit_boundary`` (inhibit bench): a 288-gate CPI cut by a
thirteenth header, ``GATES`` written to 64, and the next CPI's start event
d = 1 to ``L`` + 6 edges after the first one's processing ends, with the
inhibited pulse in either CPI.

Before::

  CPI of 288 gates, inhibit 1, next start 1 edges after its end: 4 of 4608 results without res_flag 1
  68 of 112640 results with the next CPI's flag

After::

  inhibit_boundary: 0 of 112640 results with the next CPI's flag

Bench totals after the mends: base 16 of 16 items, inhibit 16 of 16, every
run with 0 mismatches and 0 bus protocol errors. The inhibit bench's runs
took 41 s on a loaded machine, over the 40 s that sign-off asks for its
gate-level and mutant repeats (a note, not a failure).

Not checked here: whether the core carried out each dropped write (the test
checks the responses and the read-back, not each dropped access), and
``inhibit_boundary``'s end prediction at three lanes, where it may come
close to the bench's 12 ms watchdog.
