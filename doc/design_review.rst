Calambac-DICT design review
===========================

The design was reviewed before any design work by working concrete cases
through it step by step, and by recomputing its budgets. Every finding below
came with a failing case. DR-1 to DR-12 were found in the first round, and
DR-13 to DR-15 when the fixed design was reviewed again. Testbench runs are
named by their plusargs, and their results are kept in the run table, not here.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Page N is unsigned, and a CTRL write selects two's-complement order
       while N is in its passes. Page N + 1 loads during N's last pass, so
       either N's dictionary leaves with bit 63 flipped or N + 1 is loaded
       unsigned and sent signed. A short page after a full one has the same
       fault with the value count.
     - serious
     - Each page carries its own context (order, n, P and flags) in one of two
       slots. A write applies from the next page whose first beat follows it.
     - ``+test=order``, ``+test=backpressure +seed=1``
   * - DR-2
     - A column of minutes (v[p] = p mod 60) has its 18 zeros at positions
       that all fold to bank 0, so 18 ranks in a row go there at two a cycle.
       A queue that stalls only when full drops the ranks already past the
       select.
     - serious
     - The queue raises ``scatter_hold`` while it still has room for the 12
       ranks that can arrive after the select sees the hold.
     - ``+test=patterns`` (periods 4, 60 and 1,000), ``+test=random +seed=2``
   * - DR-3
     - 1,024 distinct values give an index page of 1,283 bytes, so its last
       beat holds 3 bytes, and a constant page gives 3 bytes in all. A
       ``tkeep`` of ``16'hffff`` or ``16'h00ff`` cannot mark them, and junk
       bytes pass.
     - serious
     - Index beats are a byte stream, with ``tkeep`` partial only on the last
       beat.
     - ``+test=patterns`` (W = 10 and W = 0), ``+test=edges`` (an index page
       ending at each byte lane)
   * - DR-4
     - A full page of distinct values is followed by a 10-value page. The
       short page needs only its last pass and reaches the output while the
       index page before it still has beats in the packer, so the two pages
       interleave.
     - serious
     - The output slice serves pages strictly in order, and a page's last pass
       starts only after the previous index page has been accepted up to its
       ``tlast``.
     - ``+test=backpressure +seed=1``, and the check in every run that no
       ``tuser`` = 0 beat appears inside an index page
   * - DR-5
     - With ``s_axis_tready`` and ``s_axis_tvalid`` high, ``rst_n`` falls
       0.4 ns before an edge. The source sees a transfer at that edge, and the
       input slice drops the beat. ``m_axis_tvalid`` and ``apb_pready`` have the
       same fault.
     - serious
     - The pin handshake registers are cleared one cycle before the logic
       behind them enters reset, so every completed transfer is taken. The
       first fix forced the pins low asynchronously and was replaced (DR-14).
     - ``+test=reset_clk``, ``+test=reset_pclk``, and the check in every run
       that no transfer completes while a reset is in effect
   * - DR-6
     - The output slice's registers are gated by their load enable. With
       ``m_axis_tready`` held low the gate stays closed through a 100-cycle
       ``rst_n``, ``m_axis_tvalid`` stays 1, and the first beat after the reset
       is stale.
     - serious
     - Every clock gate's enable includes ``reset_logic``, and the minimum
       reset length covers the synchronizer and one gated edge.
     - ``+test=reset_clk`` (output back-pressured in each phase, first beat
       after the reset checked)
   * - DR-7
     - ``rst_n`` alone falls just before the pclk side captures a status
       transfer. The held register clears at the next clk edge, inside the
       capture window, and the pclk side takes mixed bits.
     - moderate
     - Held data loads only while its handshake is idle and has no reset. A
       reset clears only request, acknowledge and control state.
     - ``+test=reset_clk`` (``rst_n`` in each cycle of a status transfer and
       of a CTRL write, then APB reads)
   * - DR-8
     - A dequeue reaches a usable head word after four cycles, but the queue
       held two words beyond the head. On sorted, reverse and constant pages
       one stream wins whole runs, the merger moves three words in four cycles,
       and a page takes about 4,750 cycles.
     - serious
     - The prefetch queue holds at least four words beyond the head.
     - ``+test=patterns`` and ``+test=workload``, each printing
       ``FIGURE page_cycles``, held to 4,200 by the sign-off goal
   * - DR-9
     - A second ``set_timing_derate`` replaces the first, so an aging factor
       of 1.06 either replaces the OCV factor of 1.05 or is replaced by it. The
       SRAMs' own 1.10 overrides both, so they get no aging. Sign-off's SDC
       check only asks for 5%.
     - serious
     - In the aged modes the grade file writes the products as the only derate
       lines: cells 1.113 and 0.95, nets 1.05 and 0.95, SRAMs 1.166 and 0.90.
     - Report of the effective derates on one cell and one SRAM in each mode,
       whose check must fail on a file with unmultiplied factors
   * - DR-10
     - The size was counted as routed cells, but ``RUN_LENGTH`` was to be set
       after the first synthesis, before that count exists. Raising
       ``RUN_LENGTH`` to 16 was also questioned as logic added to reach a size.
     - moderate
     - The count is the trial placement's standard-cell instances without
       taps, fill or decap. ``RUN_LENGTH`` stays the size parameter, because the
       specification ties it to the planned size and every cell it adds sorts.
     - Trial synthesis and placement at ``RUN_LENGTH`` 8, with the count in the
       run table, and the sign-off size check
   * - DR-11
     - The block is one of four under the controller's grid, so part of the
       2.5% drop might be needed there. M6 and M8 both run east to west, so the
       grid could not reach M6 from M8 directly.
     - moderate
     - No change to the limit. The block has one level, and 2.5% per rail is
       its own limit when fed at its M8 and M9 pins. The integration notes give
       the measured drop. The grid reaches M6 through via stacks where the M9
       straps cross the M6 straps.
     - Sign-off ir check, with the figure in the README
   * - DR-12
     - With the aged late derate of 11.3% a register-to-register path has about
       800 ps, not 830 ps.
     - minor
     - Every budget uses 800 ps.
     - Worst paths in ``func_aged`` of the trial placement, and the sign-off
       slack check
   * - DR-13
     - A CTRL write completes on APB while the new value is still crossing to
       clk. A page whose first beat arrives just after the write completes is
       sorted and sent in the old order.
     - serious
     - CTRL.SIGNED is echoed back from clk, and the write completes only when
       the echo equals the written value.
     - ``+test=order`` (CTRL write right before a first beat),
       ``+test=reset_clk`` (CTRL write during ``rst_n``)
   * - DR-14
     - Forcing ``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` low
       asynchronously at reset assertion changes them in the middle of a cycle.
       The logic outside that samples them is still running, so it can see a
       transfer that the block did not take, or go metastable.
     - serious
     - Reset assertion is synchronized too. ``reset_pins`` clears the pin
       registers just after a clock edge, and ``reset_logic`` puts the logic
       behind them in reset one cycle later.
     - ``+test=reset_clk``, ``+test=reset_pclk``, ``+test=reset_both``, and the
       sign-off crossings check
   * - DR-15
     - When a reset opens every clock gate, a held crossing register behind
       such a gate is clocked during the reset of its own side and can change
       while the other side samples it.
     - moderate
     - Held crossing registers are never behind a gate that a reset opens.
       They use an enable mux and no reset.
     - ``+test=reset_clk`` (``rst_n`` in each cycle of a status transfer),
       ``+test=reset_pclk``, and the sign-off crossings check
