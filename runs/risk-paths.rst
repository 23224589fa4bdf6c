Known risk paths of the signoff-2 database
==========================================

The plan names three paths that could fail where the block is widest: the
hold decision of the gate sequencer, which drives the chip enable and address
of all twelve history banks along the 4.2 mm strip; the 384-bit read bus
from the read registers at the banks' pin edges to the operand store at the
centre; and the SRAM write-data inputs, whose input hold is 0.87 ns at the
slow corner and 0.39 ns at the fast one. Sign-off reports only the worst path
of each corner, so these paths had no figures of their own.

``scripts/risk_paths.sh DATABASE PARASITICS OUTPUT`` runs
``scripts/risk_paths.tcl`` in one openroad session for each mode and corner.
Each session reads the corner's Liberty (the kit's SRAM views, as sign-off
reads them), the database and sign-off's SPEF of that corner, and then
flow/mtd.sdc in the mode with the clock tree built, as sign-off does. It
reports the worst setup and hold slack of each group for each bank, and the
clock arrival at the port registers. A group whose pins are not found, or
that has no timed path while its pins are not held by case analysis, fails
the session.

The run was on the signoff-2 database (flow of commit 3b36188), with the
SPEF files that sign-off extracted from it in run signoff-2, at the slow,
typical and fast corners.

Results
-------

Worst slack over the twelve banks in mode ``func``, in ns, with the bank in
parentheses:

.. list-table::
   :header-rows: 1

   * - path
     - setup slow
     - hold slow
     - setup typical
     - hold typical
     - setup fast
     - hold fast
   * - hold decision to chip enable
     - 1.176 (5)
     - 0.643 (2)
     - 4.618 (5)
     - 0.353 (2)
     - 6.479 (5)
     - 0.196 (2)
   * - hold decision to address
     - 3.324 (5)
     - 0.276 (2)
     - 5.818 (5)
     - 0.166 (2)
     - 7.197 (5)
     - 0.083 (2)
   * - read bus to operand store
     - 7.132 (10)
     - 0.422 (6)
     - 8.060 (10)
     - 0.247 (6)
     - 8.591 (10)
     - 0.154 (6)
   * - write data into the bank
     - 5.087 (11)
     - 0.239 (1)
     - 6.931 (11)
     - 0.168 (1)
     - 7.878 (10)
     - 0.105 (2)

In mode ``shift`` the read bus has 37.132 ns of setup slack at the slow
corner and 0.154 ns of hold slack at the fast one. Case analysis holds every
bank's ``A_MEN`` at 0 in shift, so the enable is constant, and the kit's
Liberty makes every address and write-data check conditional on ``A_MEN``,
so those pins have no check in shift. The tables say so::

    constant: every endpoint is held by case analysis
    off: A_MEN is held at 0, and the SRAM's checks on this pin apply only with A_MEN = 1

The slow corner's table of the hold decision, in part::

    bank            enable setup    enable hold     address setup   address hold    enable start
    4               2.066           1.911           3.651           1.848           u_writer.wr_valid_reg/Q
    5               1.176           2.126           3.324           2.012           u_writer.wr_valid_reg/Q
    6               2.765           0.822           5.186           0.703           u_gate_seq.read_pending_q_reg/Q

Every path of the three groups meets setup and hold at every corner in both
modes. The least setup margin is the chip enable of bank 5, the east end of
the north row, with 1.176 ns at the slow corner. Its worst path starts at the
writer's write flag, which the decision reads so that a read is held in any
cycle of a write. The least hold margin is the address of bank 2 at the fast
corner, 0.083 ns, and the least write-data hold is 0.105 ns, also at the
fast corner. Both lie just above the 0.08 ns hold margin to which the timing
ECO repairs.

The clock arrival at the port registers, beside the mean over all registers
that the port budgets count from, is in doc/integration.rst. The means agree
with sign-off's figures of signoff-2 (``clk_core`` 4.015, 2.524 and 1.706 ns
at the slow, typical and fast corners).

Check of the check
------------------

On a copy of the database with one SRAM and the operand store's registers
renamed, the session failed::

    FAIL  11 history banks found, 12 expected
    FAIL  no operand store register found
    risk paths: FAIL, 2 groups matched nothing

With an SDC that added a false path to every ``A_DIN`` pin, it failed on each
bank's write data (``FAIL  bank 0 write data: no max path is timed``).

Not checked
-----------

The first table is of the signoff-2 database, the last of route-7.
``make risk`` is not run on the inhibit revision's database.

On the route-7 layout
---------------------

``make risk`` in ``make signoff`` on the route-7 final database (flow of
commit 1fcf85a), with sign-off's SPEF of it. Worst slack over the twelve
banks in mode ``func``, in ns, bank in parentheses:

.. list-table::
   :header-rows: 1

   * - path
     - setup slow
     - hold slow
     - setup typical
     - hold typical
     - setup fast
     - hold fast
   * - hold decision to chip enable
     - 2.107 (11)
     - 0.614 (6)
     - 5.146 (11)
     - 0.318 (2)
     - 6.839 (11)
     - 0.143 (2)
   * - hold decision to address
     - 2.391 (11)
     - 0.731 (2)
     - 5.244 (11)
     - 0.414 (2)
     - 6.828 (11)
     - 0.232 (2)
   * - read bus to operand store
     - 6.005 (6)
     - 0.697 (10)
     - 7.465 (6)
     - 0.405 (10)
     - 8.256 (6)
     - 0.243 (8)
   * - write data into the bank
     - 5.595 (11)
     - 0.362 (2)
     - 7.119 (11)
     - 0.194 (2)
     - 7.992 (11)
     - 0.099 (2)

In mode ``shift`` the read bus has 36.005 ns of setup slack at the slow
corner and 0.243 ns of hold slack at the fast one; the bank controls and
write data have no check in shift, as above. Every path of the three groups
meets setup and hold at every corner in both modes. The least margin is the
write-data hold of bank 2 at the fast corner, 0.099 ns, above the 0.08 ns
hold margin to which the timing ECO repairs. The chip enable of bank 11, the
east end of the south row, has the least setup margin of the hold decision,
2.107 ns at the slow corner.

The port registers of ``clk_core`` arrive between 4.639 and 4.786 ns at the
slow corner (mean over all registers 4.636 ns), 2.900 to 2.992 ns at the
typical and 1.974 to 2.033 ns at the fast corner; those of ``clk_fabric``
between 0.706 and 0.962 ns at the slow corner (mean 0.737 ns).
