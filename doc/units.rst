Units
=====

This chapter gives each unit's ports and its cycle contract with its
neighbours. Widths use ``L`` for ``LANES``. All core units run on
``clk_core`` with the synchronized active-low reset ``rst_n`` (asynchronous
assertion), and take ``scan_en`` where they hold a clock gate or an SRAM.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - content
   * - ``mtd_clock_gate``
     - ``clk``, ``enable``, ``scan_en``, ``gclk``
     - one ``sg13g2_slgcp_1`` (``GATE`` = ``enable``, ``SCE`` = ``scan_en``)
   * - ``mtd_sync``
     - ``#(WIDTH)``, ``clk``, ``rst_n``, ``d``, ``q``
     - two flip-flops per bit, reset to 0
   * - ``mtd_reset_sync``
     - ``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``
     - two flip-flops, asserted asynchronously; ``rst_in_n`` passes straight
       through when ``test_mode`` = 1
   * - ``mtd_history_bank``
     - ``clk``, ``rst_n``, ``scan_en``, ``enable``, ``write``, ``addr[9:0]``,
       ``wdata[31:0]``, ``capture``, ``zero``, ``rdata[31:0]``
     - one ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` and its 32-bit read register,
       which loads the SRAM output (or zero when ``zero`` = 1) at an edge at
       which ``capture`` = 1
   * - ``mtd_coef_bank``
     - ``clk``, ``scan_en``, ``enable``, ``write``, ``addr[7:0]``,
       ``wdata[63:0]``, ``mask[63:0]``, ``rdata[63:0]``
     - one ``RM_IHPSG13_1P_256x64_c2_bm_bist``, output unregistered

Each SRAM wrapper ties ``A_DLY`` to 1, the BIST inputs inactive, and gates
``A_MEN`` with ``scan_en`` so that no access happens while scan shifts. The
history bank's bit mask is all ones.

Bus side
--------

``mtd_ahb`` (fabric domain) has the AHB-Lite ports, ``rst_n`` from the fabric
reset synchronizer, and ``req``, ``hold_addr[9:0]`` (word address),
``hold_write``, ``hold_wdata[31:0]`` towards the core. It takes ``ack``,
``core_alive``, ``rdata_hold[31:0]`` and ``refused`` from the core, and
synchronizes ``ack`` and ``core_alive`` itself. ``rdata_hold`` and
``refused`` are read only once the synchronized ``ack`` is 1, so they are
stable then.

``mtd_reg_bridge`` (core) synchronizes ``req``, holds ``ack``,
``core_alive``, ``refused`` and the unreset ``rdata_hold``, and drives the
register block: ``acc_valid`` is 1 in the cycle before the access edge, with
``acc_write``, ``acc_addr[9:0]`` and ``acc_wdata[31:0]`` from the held
values. It reads back ``acc_rdata[31:0]`` and ``acc_refuse`` in that cycle.

``mtd_regs`` (core) holds the registers. Outputs: ``cfg_gates[10:0]``,
``cfg_scale[4:0]``, ``cfg_step[31:0]``, ``cfg_times[263:0]`` (time p at bits
24 (p - 1) + 23 to 24 (p - 1)), and ``cmd_start``, 1 in the cycle before the
edge at which an accepted ``START`` takes effect. Inputs: ``status_set[9:0]``
(one-cycle pulses in the cycle before the edge that sets the bit) and the live
``solver_busy``, ``pattern_pending``, ``pattern_active``, ``processing``.

Core datapath
-------------

``mtd_writer`` registers the sample ports, frames CPIs and drives the write.

* ``wr_valid``, ``wr_slot[3:0]``, ``wr_gate[9:0]``, ``wr_data[31:0]``:
  registered; the bank write in the current cycle.
* ``slot_time[263:0]`` (slots 1 to 11, as ``cfg_times``), ``slot_len[131:0]``
  (11 bits a slot, slot s at 11 s), ``cpi_gates[10:0]``: registered.
* ``start_event``, ``start_full``: 1 in the cycle before the start event's
  edge; ``start_full`` when the event is the data word that completed
  slot 11.
* ``next_cpi``: 1 in the cycle before an edge at which a time-0 header is
  handled.
* ``status_set[3:0]``: ``EXCESS``, ``UNFRAMED``, ``SHORT_PULSE``,
  ``PULSE_COUNT``.

``mtd_coef_store`` holds the pattern state and the four coefficient banks.
It takes ``cmd_start`` and the solver's ``done`` and ``rejected``, and
``activate_check`` (the start event of a CPI that is not skipped) with
``times_match``. It gives ``solver_target``, ``pattern_pending``,
``pattern_active``, ``active_pair`` and the status pulses ``MISMATCH``,
``PATTERN_KEPT``. Solver writes arrive as ``sw_enable``, ``sw_addr[7:0]``,
``sw_mask[63:0]``, ``sw_re[63:0]``, ``sw_im[63:0]`` and go to the target pair.
The lanes read through ``coef_read``, ``coef_addr[7:0]`` and
``coef_pair``, and get ``coef_re[12 L - 1:0]``, ``coef_im[12 L - 1:0]``.

``mtd_gate_seq`` decides the start, the reads, the transfers and the passes.
It drives all twelve banks' ``enable`` and ``addr`` beside the writer's write,
``capture`` and ``zero``, the operand store's ``load`` and entry, and towards
the lanes, in the cycle of pulse p of a pass:

* ``pass_valid``, ``pass_first`` (p = 0), ``pass_last`` (p = 11),
  ``coef_read``, ``coef_addr[7:0]``;
* ``lane_valid[L-1:0]``, ``lane_gate[10 L - 1:0]``, ``lane_bin[4 L - 1:0]``;
* ``flush``: 1 in the cycle of an overrun.

``mtd_operand`` holds the gates and gives ``lane_x[32 L - 1:0]``, the sample
of pulse p of each lane's gate, in the same cycle.

``mtd_lane`` multiplies and accumulates. It registers the coefficient
``coef_re``, ``coef_im`` and ``lane_x`` one cycle after the pass cycle, so
that the SRAM's clock-to-output and the operand multiplexer each have a
full period.

``mtd_magnitude`` takes the finished accumulators of all lanes with their
tags, and puts out one bin a cycle in lane order. ``mtd_result`` registers the
result ports. Lane l of a pass that starts in cycle c reaches the ports in
cycle c + 20 + l.

``mtd_solver`` takes ``start`` (``cmd_start`` when the solver is not busy),
``cfg_times``, ``cfg_step``, and gives ``busy``, ``done`` and ``rejected``
(one-cycle pulses in the cycle before the end edge) and the ``sw_*`` writes.
