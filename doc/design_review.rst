Calambac-DICT design review
===========================

The design was reviewed before any design work by working concrete cases
through it step by step, and by recomputing its budgets. Every finding below
came with a failing case. DR-1 to DR-12 were found in the first round, and
DR-13 to DR-15 when the fixed design was reviewed again. DR-16 records the
throughput cost of setting ``RUN_LENGTH`` to 4 after the trial placements.
DR-17 to DR-20 came from the same kind of review of the register clock gating
of release 1.2 (specification, section Register clock gating), held on the
plan while its RTL was written. DR-21 to DR-27 came from the review of ECO 1
(specification, section ECO 1), on the requirements, the specification and
the change, while its testbench was written and its layout was first run.
DR-28 to DR-32 came from a fresh review of base B (specifications, sections
ECO 1 in the mainline and Spare cells) on the requirements, the
specification, the release plan and the first layout with spare cells.
DR-33 to DR-38 came from a fresh review of ECO 2 (specification, section
ECO 2) on the requirements, the specification, the change and the first
metal-only layout, and DR-39 from writing its testbench. DR-40 to DR-44
came from a fresh review of the speed grade of release 1.6 (specification,
sections ECO 2 in the mainline and Speed grade 1.20 GHz) on the
requirements, the specification, the release plan and the first placements
at 833 ps. DR-45 to DR-50 came from a fresh review of the compact derivative
of release 1.7 (specification, section Compact derivative) on the
requirements, the specification and the release plan, held after its first
placements.

In the last column, testbench runs are named by their plusargs, the project's
own checks by their make target or script, and layout runs by their name in
the run table.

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
       slots, and the finishing page keeps a copy in the sequencer. A write
       applies from the next page whose first beat follows it.
     - ``+test=order``, ``+test=backpressure +seed=1``
   * - DR-2
     - A column of minutes (v[p] = p mod 60) has its 18 zeros at positions
       that all fold to bank 0, so 18 ranks in a row go there at two a cycle.
       A queue that stalls only when full drops the ranks already past the
       select.
     - serious
     - Each bank's queue holds 32 ranks and raises ``scatter_hold`` above 18,
       so it still has room for the 12 ranks that can arrive after the select
       sees the hold and the two that arrive meanwhile.
     - ``+test=patterns`` (periods 4, 60 and 1,000, and the one-bank pages),
       ``+test=random +seed=2``
   * - DR-3
     - 1,024 distinct values give an index page of 1,283 bytes, so its last
       beat holds 3 bytes, and a constant page gives 3 bytes in all. A
       ``tkeep`` of ``16'hffff`` or ``16'h00ff`` cannot mark them, and junk
       bytes pass.
     - serious
     - Index beats are a byte stream, with ``tkeep`` partial only on the last
       beat.
     - ``+test=patterns`` (W = 10 and W = 0), ``+test=edges`` (an index page
       ending in each byte lane)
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
     - ``+test=reset_clk`` (output held back in the dictionary and in the index
       page, first beat after the reset checked), ``make xcheck``, and
       ``+test=random_start`` with ``make random-start`` (every flop and SRAM
       word from random values, each reset at its minimum length, alone and
       together, first page after it checked)
   * - DR-7
     - ``rst_n`` alone falls just before the pclk side captures a status
       transfer. The held register clears at the next clk edge, inside the
       capture window, and the pclk side takes mixed bits.
     - moderate
     - Held data loads only while its handshake is idle and has no reset. A
       reset clears only request, acknowledge and control state.
     - ``+test=reset_clk`` (``rst_n`` at 32 points three ``clk`` cycles apart
       after a page completes, and at 20 points of a CTRL write, with APB
       reads throughout)
   * - DR-8
     - A dequeue reaches a usable head word after four cycles, but the queue
       held two words beyond the head. On sorted, reverse and constant pages
       one stream wins whole runs, the merger moves three words in four cycles,
       and a page takes about 4,750 cycles.
     - serious
     - Each stream has a credit of six words with the head included, held in
       a five-entry FIFO and the crossing register, which covers the five
       cycles from a read to the head and the registered dequeue.
     - ``+test=patterns`` and ``+test=workload``, each printing
       ``FIGURE page_cycles`` (see DR-16 for the figure)
   * - DR-9
     - A second ``set_timing_derate`` replaces the first, so an aging factor
       of 1.06 either replaces the OCV factor of 1.05 or is replaced by it. The
       SRAMs' own 1.10 overrides both, so they get no aging. Sign-off's SDC
       check only asks for 5%.
     - serious
     - In the aged modes the grade file writes the products as the only derate
       lines: cells 1.113 and 0.95, nets 1.05 and 0.95, SRAMs 1.166 and 0.90.
     - ``checks/derate_report.tcl`` (effective derates on one register and
       each SRAM in every mode, failing on unmultiplied factors)
   * - DR-10
     - The size was counted as routed cells, but ``RUN_LENGTH`` was to be set
       after the first synthesis, before that count exists. Raising
       ``RUN_LENGTH`` to 16 was also questioned as logic added to reach a size.
     - moderate
     - The count is the trial placement's standard-cell instances without
       taps, fill or decap. ``RUN_LENGTH`` stays the size parameter, because the
       specification ties it to the planned size and every cell it adds sorts.
       It was set to 4 from the trial placements (DR-16).
     - Runs ``trial-rl4``, ``trial-rl8`` and ``trial-rl16``, with the counts
       in the run table, ``checks/clock_report.tcl`` (placed count of the
       final layout) and the sign-off size check
   * - DR-11
     - The block is one of four under the controller's grid, so part of the
       2.5% drop might be needed there. M6 and M8 both run east to west, so the
       grid could not reach M6 from M8 directly.
     - moderate
     - No change to the limit. The block has one level, and 2.5% per rail is
       its own limit when fed at the controller's bumps, one of each rail
       every 50 um. The block takes about 1.1% of it, and the integration
       notes ask the controller to leave that share. M7 straps join M6 to the
       mesh, and M8 and M9 straps every 6.4 um a net spread each pad's current.
     - Sign-off ir check at the 50 um bump model (runs ``grid-50-2`` and
       ``close-084bf89``), with the figure in the README
   * - DR-12
     - With the aged late derate of 11.3% a register-to-register path has about
       800 ps, not 830 ps.
     - minor
     - Every budget uses 800 ps.
     - Worst paths in ``func_aged`` of runs ``trial-rl4`` and ``trial-rl8``,
       and the sign-off slack check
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
     - ``+test=reset_clk``, ``+test=reset_pclk``, ``+test=reset_both``,
       ``make xcheck`` and the sign-off crossings check
   * - DR-15
     - When a reset opens every clock gate, a held crossing register behind
       such a gate is clocked during the reset of its own side and can change
       while the other side samples it.
     - moderate
     - Held crossing registers are never behind a gate that a reset opens.
       They use an enable mux and no reset.
     - ``+test=reset_clk`` (``rst_n`` at 32 points after a page completes),
       ``+test=reset_pclk``, and the sign-off crossings check
   * - DR-16
     - At ``RUN_LENGTH`` 4 a full page needs eight passes instead of seven.
       Pages whose sorted order fills one index bank at a time then come
       4,633 cycles apart, over the 4,200 given for ``RUN_LENGTH`` 8.
     - moderate
     - No change. The requirements accept 4 when the trial placement shows it
       clearly nearest the planned size (49,682 cells, against 62,000 at 8),
       and add 512 cycles for the halving, which gives 4,712. Both locked
       sign-off goals on the page interval read 4,712, which every run meets.
     - ``+test=workload`` (4,174), ``+test=patterns`` (4,633), runs
       ``trial-rl4``, ``trial-rl8`` and ``trial-rl16``
   * - DR-17
     - A gate whose enable is stuck at 1 reloads its registers in cycles in
       which nothing reads them. With ``u_stream_a.u_word_gate`` open in every
       cycle, ``word_q`` reloads after ``crossing_word_q`` has taken the good
       word, so every output stays the same and a functional bench cannot
       catch the mutant. The crossing and bank write gates behave the same.
     - moderate
     - A clock gate bench outside the testbench checks, for every gate of
       the plan at every clk edge, that its clock pulses exactly when the
       enable that the specification gives is high, and that the group's
       registers change only in those cycles. Sign-off runs it as an extra
       bench, so it counts in the mutant check.
     - ``make gating-bench`` (seeds 1 and 2), its planted fault
       ``gating_skid_always_open``, and the sign-off bench and mutants checks
   * - DR-18
     - A gate whose test enable is tied to 0 in the RTL passes every functional
       run, because those hold ``scan_en`` at 0. Only the netlist scan shift
       would show it.
     - moderate
     - The clock gate bench raises ``scan_en`` for 16 cycles at the end of
       each run and requires every gate of the plan to pulse in each of them.
     - ``make gating-bench``, ``make scan-check``
   * - DR-19
     - The census estimate of 3.3 mW scales each register's whole measured
       power by the share of edges it would lose, so it counts data switching
       that a gate cannot remove, and it leaves out the gates' own power. At
       most 0.68 uW a register is clock power, which bounds the saving of the
       planned groups at about 1.8 mW. A data-heavy 16-bit group at duty 0.5
       passes the 10 uW rule on this estimate while saving almost nothing.
     - minor
     - The specification states the estimate as an upper bound and gives
       the clock-only bound beside it; the rule is applied per gate after the
       gate's own power. The measured drop decides: the registers went from
       7.81 to 5.02 mW on the same workload, between the two bounds.
     - Sign-off power check of run ``close-4845e59`` (``make cell-groups``),
       Calambac-DICT release 1.2 record, section Before and after
   * - DR-20
     - The plan counts the branch below a gate as about 40 ps. One ICGx1
       cannot drive 150 clock pins within the 50 ps clock transition, so the
       tree puts one or two buffer levels under each gate, and the branch is
       nearer 90 ps at SS, which shortens the enable budget.
     - minor
     - The specification gives the branch as the gate with its buffers and
       the budget recomputed from the measured insertion behind each gate.
       The enables still meet it by a wide margin.
     - ``make gate-report`` (enable slack and insertion behind every gate, in
       ``func`` and ``func_aged`` at both corners), sign-off slack check
   * - DR-21
     - Firmware reads PAGES = 5, then a ``prst_n`` of 4 cycles acts, then ENTRIES
       is read before the first snapshot after the release and returns 0, then
       PAGES reads 5 again from the next snapshot. The rule "equal PAGES
       values give a matching ENTRIES" yields the pair (5, 0). An ``rst_n``
       between the reads gives (1, 0) in the same way.
     - moderate
     - The interface states that the rule holds only when no reset acts
       between the reads. The testbench judges a pair only when neither reset
       falls between its three reads.
     - ``+test=apb`` (pair reads under traffic), ``+test=reset_clk``,
       ``+test=reset_pclk``
   * - DR-22
     - After ``rst_n`` the clk side loads no snapshot for 64 clk cycles, so the
       pclk copies still hold the snapshot from before the reset. With PAGES =
       1 and ENTRIES = 3 before the reset, reads at 42 ns, 472 ns and 952 ns
       after the release give PAGES 1, ENTRIES 0 and PAGES 1 (a page of D = 5
       completing in between), so the rule yields (1, 0), which no snapshot
       held, although both resets were over.
     - moderate
     - The interface tells firmware to start a pair only 20 ``pclk`` cycles
       after both resets are released, the bound it already gives for
       ``prst_n``. The testbench judges pairs from that bound on.
     - ``+test=reset_clk`` (a pair after every release)
   * - DR-23
     - The first ECO layout stitched the 64 new clk flops in one
       nearest-neighbour order over four leaves, two of them behind the new
       gate. The hop from ``status_entries[26]`` (free tree) to
       ``entries_q[13]/SI`` (gated, 38 ps later) read +8.2 ps of hold in
       ``func_aged`` and ``shift_aged`` at FF, under the +10 ps target.
     - major
     - The patch stitches one clock leaf at a time, the free leaves first and
       the gated ones last, so that one hop enters the later clock, and the
       ECO's repair pads it.
     - sign-off goals ``hold_slack_func_aged_FF_ns`` and
       ``hold_slack_shift_aged_FF_ns`` of ``calambac_dict_eco1``
   * - DR-24
     - The database keeps the brackets of synthesis names escaped
       (``u_apb_regs.pages_q\[4\]``), and the first patch created the new
       flops unescaped. Sign-off's timing then found none of their pins in
       the parasitics (960 warnings a log), 233 nets had no parasitics, and the
       power and drop checks could not read the layout.
     - major
     - The functional patch creates new registers under escaped names.
     - sign-off parasitics, power and ir checks of ``calambac_dict_eco1``
   * - DR-25
     - The specification counted the gate's saving from the 1.31 uW that an
       idle ungated flop draws in total, about 41 uW, while the section
       Register clock gating bounds clock power at 0.68 uW a register, which
       gives about 21 uW.
     - minor
     - The specification gives both figures. Either clears the 10 uW rule, so
       the gate stays.
     - sign-off power check of ``calambac_dict_eco1``
   * - DR-26
     - No run of the testbench takes ENTRIES above 19,431, so a mutant that
       sticks any of bits 15 to 31 of the sum, of the held copy, of the pclk
       copy or of the read multiplexer passes every run. Reaching 2^16 would
       take about 64 more full pages in a run.
     - moderate
     - An own bench sets the sum near 2^32 and checks ENTRIES, PAGES and
       LAST_PAGE through the wrap. It cannot be a testbench run, because it
       reaches into the design, so sign-off's mutant draw does not count it.
       The gap stays open for sign-off's mutants and is listed in the README.
     - ``make entries-wrap-bench`` (seen to fail with a saturating sum, a lost
       carry out of bit 15 and a lost bit 31)
   * - DR-27
     - The pclk copy of ENTRIES with its ``prst_n`` reset removed passes every
       run, because the interface lets the first snapshot after ``prst_n``
       carry values from before it, and a capture can come before the first
       legal read. PAGES has the same gap.
     - minor
     - None. Both copies are overwritten by the first snapshot, which comes
       within the 20 ``pclk`` cycles that the interface gives.
     - ``+test=reset_pclk`` (a read in the first cycle after each release)
   * - DR-28
     - A copy of the final DEF with spare cluster ``g20`` moved 6 um west and
       its XOR 20 um east, every cell still fixed, with its master and tie
       nets, passes the spare check, although the tie net then spans 26 um.
       The check found a removed or switched spare, and a moved one only once
       a register lay over 25 um from a type. The insertion also placed a
       cluster's two rows apart from each other, so its rows could lie up to
       20 um apart.
     - moderate
     - The check compares every spare of a later layout with global
       placement's (master, place, orientation, status) and bounds each
       cluster to 3 um and two rows. The second row of a cluster centres on
       the first.
     - ``make spare-check`` on the placed and final layouts; fault
       ``spare_moved`` (one spare one site east); run ``spares-3``
   * - DR-29
     - Sign-off read hold of +6.6 ps at FF in the aged modes from
       ``scan_in[7]`` to the head of chain 7, and three more chain heads
       under +10 ps, where the flow read +15.0 ps. The fold had also left the
       configuration without the release's goals, so a base that missed
       them would still pass.
     - moderate
     - The flow's last repair times the registers behind input ports with
       15 ps of hold uncertainty and the SRAMs with 12 ps, against the SDC's
       8 ps, because sign-off read those ends 8.8 and 5.6 ps under the flow.
       The configuration holds the release's setup, hold, logic power and
       page interval as goals.
     - runs ``spares-1`` (+6.6 ps) and ``spares-2`` (+13.6 ps); ``goals``
   * - DR-30
     - Eight pins of the trunk net ``clknet_1_0__f_clk`` are over the 50 ps
       clock limit, the worst a gate delay buffer's input at 75.2 ps at SS.
       The branch control moved a late gate up to the trunk and, when it then
       came out early, put its delay buffer at the gate, 80 to 100 um from
       the trunk's ``BUFx24``. Sign-off's clock check reads register clock
       pins only, its electrical check holds every pin to the data limit, and
       the clock report read no transitions, so nothing failed.
     - serious
     - A gate's delay buffer stands beside the driver of the net it joins and
       drives the wire to the gate. The clock report fails any pin of the
       clock network over the grade's clock limit at either corner.
     - ``make clock-report`` (seen to fail on run ``spares-2``); fault
       ``clock_trunk_transition``; run ``spares-3``
   * - DR-31
     - The specification gave 48 uW for the 70 spare flops on leaves, from
       the mean register power of release 1.1. The Liberty view gives 0.92
       uW a flop for the clock pin alone and the idle ``pages_q`` flops of
       release 1.2 drew 1.31 uW each, so 64 to 92 uW.
     - minor
     - The specification gives 64 to 92 uW. Tying the clock pins still costs
       less, so the choice stands.
     - Computation from ``SDFHx1_ASAP7_75t_L`` in the LVT TT view
   * - DR-32
     - The section Spare cells had a metal-only change route on M1 to M7,
       where the base routes signals on M2 to M7 and M1 holds the rails and
       the cells' own metal.
     - minor
     - M2 to M7 in the specification, the integration notes and the ECO
       notes.
     - Reading of ``signal_layers`` in the layout settings
   * - DR-33
     - The QN of the x1 spare flop of ``pending_q[3]`` drove 25 um of wire to
       the multiplexer of ``status_events[3]``, at 103.3 ps of transition
       against the 100 ps limit, and the final stage wrote the violation to
       its report without stopping.
     - serious
     - The flop drives the far load through a spare buffer. The binding
       counts a wire to a base net twice and any connection beyond 15 um
       four times, so no weak spare drives a long wire, and the final stage
       stops on any transition, load or fanout violation.
     - ``eco/metal_final.tcl`` (seen to stop on an earlier binding, at
       ``spare_apb0_nand/Y``); sign-off ``electrical`` on the ECO
   * - DR-34
     - The scan shift check and the floorplan check failed on the ECO
       layout, because they hold every spare flop out of the chains and off
       ``scan_en``, and ECO 2 puts three into chains on purpose.
     - moderate
     - The checks read the change's binding table from ``SPARE_USED``, and
       the flops that it binds count as registers. Without it they still
       fail on the ECO layout.
     - ``make eco-checks`` (scan shift, floorplan check); fault
       ``spare_binding_wrong_net`` for the spare check
   * - DR-35
     - After ``rst_n`` alone, DONE read 1 while PAGES read 0, against the
       specification's "each reset clears it" and "PAGES already counts the
       page that set it". The flags are kept through ``rst_n`` alone, and
       the specification also asked DONE to behave as the flags do.
     - moderate
     - DONE follows the flags: ``prst_n`` clears it and ``rst_n`` alone
       keeps it, as the specification and the interface description now
       say. Firmware clears STATUS while ``rst_n`` is still low, at least 3
       ``pclk`` cycles after it fell. Clearing it
       from ``rst_n`` would need the clk reset in pclk, which the flags do
       not have either.
     - ``+test=apb +then=done_resets``
   * - DR-36
     - The first patch moved read data bit 1 off the base inverter
       ``_44760_``, which was left driving nothing, so its faults could no
       longer be tested.
     - minor
     - Bit 1 goes through that inverter again, its input moved to a spare
       XOR, and the connect stage stops if any base output loses its last
       load.
     - ``eco/metal_connect.tcl`` (seen to stop on the first patch at
       ``_44760_/Y``)
   * - DR-37
     - The timing reports of the used spares left out every path of the
       DONE flop in pclk, the ``apb_pwdata[3]`` hold path among them.
     - minor
     - The final stage reports the worst path into and out of each used
       flop and through each used gate, at both corners.
     - ``build/eco/flow/reports/spare_*.rpt``
   * - DR-38
     - New flops join a clk chain and the pclk chain, so their lengths and
       scan-out polarity change, and the integration notes still gave 15 clk
       chains of one length and no spare flop in a chain.
     - minor
     - The integration notes give the chains of release 1.5 and the spare
       flops that are in them.
     - ``make eco-checks`` (scan shift: chain 6 of 831 flops, the others
       829, and 145 in pclk)
   * - DR-39
     - The four DONE runs took the bench to 16 runs, where sign-off's design
       check allows 12.
     - minor
     - Each DONE run follows an existing run in the same simulation, after
       both resets are pulsed (``+then=``), so the list stays at 12.
     - sign-off ``design``; ``+test=order +then=done_pages``,
       ``+test=backpressure +seed=1 +then=done_load``,
       ``+test=reset_both +then=done_clear``, ``+test=apb +then=done_resets``
   * - DR-40
     - With the sliced compare, each stage of the sorting network still
       compared and exchanged in one cycle. The placement at 833 ps read
       -50.9 ps from ``u_input_slice.pair_q[65]`` into the first stage: the
       compare ends at 500 ps, and its decision then drives 150 mux bits
       through three buffer levels of 34 to 40 loads.
     - serious
     - Each stage registers its pairs unexchanged with their decisions, and
       the exchange is made after the register, in the cycle of the next
       compare. The latency stays three cycles, so the input slice's grant
       guard, which counts the network's columns, is unchanged.
     - placement ``place-833-m50`` (sorter +65.0 ps); the testbench runs,
       ``+test=edges`` and ``+test=random_start`` among them
   * - DR-41
     - The plan named only the compares, but at 833 ps other paths with
       under about 110 ps at 943 ps were near zero at placement: the reset
       fan-out into the select counters (+4.5 ps), the encoder's run scan
       (+4.9 ps) and the dedup count (+7.7 ps). Routing took 15 to 44 ps from
       placement at 943 ps, so they would fail routed.
     - serious
     - Synthesis aims 50 ps under the clock (``flow/settings.tcl``), so it
       builds these paths with faster cells instead of meeting its own
       estimate by a few ps. Every unit then had at least +56.7 ps at
       placement, with fewer cells. SLVT and useful skew stay for what the
       routed layout still misses.
     - ``flow/path_groups.tcl`` at placement (``place-833-m50``); sign-off
       ``slack`` on the routed layout
   * - DR-42
     - The plan's page bound of 4,200 cycles fails on the one-bank pages of
       ``+test=patterns``, which take 4,633 cycles at any clock.
     - moderate
     - The 4,200 cycles are the workload's bound; every run that measures
       the interval stays within the specification's 4,712, as the locked
       goals hold (specification, section Speed grade 1.20 GHz).
     - sign-off goals ``bench_page_cycles`` and ``bench_max_page_cycles``
   * - DR-43
     - The integration notes let the controller count 0.59% and 1.08% of
       drop for the block. With macro and logic power 1.132 times higher the
       VSS drop becomes about 1.22%, over that share though under the
       block's 2.5%.
     - moderate
     - The drop is measured again at 3.40 and 1.36 mW and the 833 ps
       workload, and the integration notes give the new figures to the
       controller.
     - sign-off ``ir`` on the routed layout of release 1.6
   * - DR-44
     - The budget table gave the gate enables 803 ps, though their gate's
       edge comes up to 165 ps ahead of the registers' (583 ps), and counted
       the stream outputs' insertion delay in their 423 ps, though port
       budgets count from the mean clock arrival.
     - minor
     - The table is corrected.
     - ``make gate-report``; sign-off ``clocks`` (port budgets)
   * - DR-45
     - The derivative's layout scenes were described as "the functional SDC"
       and "the shift SDC", which default to the fresh derates (cells 1.05).
       A path that setup repair leaves at +30 ps with 720 ps of library
       delay then reads -15.4 ps in ``func_aged``, and a scan hop padded to
       15 ps with 100 ps of uncommon capture clock reads 8.7 ps in
       ``shift_aged``.
     - serious
     - The flow's functional scenes read ``constraints/func_aged.sdc`` and
       its shift scenes ``constraints/shift_aged.sdc``, both with the aged
       derates (cells 1.113), and the specification names them.
     - stage logs of ``route-compact-5`` (both SDCs read from the clock
       tree on); sign-off ``slack`` on the derivative (every mode and
       corner)
   * - DR-46
     - The specification counted 8,664 um2 for the macros with their
       halos. They cover 10,652 um2, so the cells stood at 58.8% of the
       rows at the first placement, not 51.7%, and the centre's rows hold
       at least 3,030 um2 of flops in 4,969 um2.
     - moderate
     - The density is taken from the rows that the floorplan cuts, and the
       specification gives the corrected figures. The centre was judged at
       placement and global routing before any blockage was added: the
       paths by unit and the congestion report showed no need for one.
     - ``flow/path_groups.tcl`` at placement and global routing of
       ``route-compact-2`` and ``route-compact-5`` (no overflow)
   * - DR-47
     - The four slots stand about 163 um apart, no multiple of the 50 um
       bump pitch, so each slot sees the bump array at another offset
       (16, 12, 12 and 12 VDD pads; 9, 9, 12 and 9 VSS). Sign-off's
       configuration holds only the first slot's feed points, and the VSS
       pads of the fourth slot stand up to 46 um from the west data column.
     - moderate
     - The drop is measured for the other three slots with sign-off's own
       drop check, each on a copy of the configuration with that slot's
       feed points (``make CONFIG=compact slot-drop``), and the
       integration notes give the worst slot.
     - ``make CONFIG=compact slot-drop`` on ``route-compact-5`` (worst
       slot: VSS 1.62%, the fourth)
   * - DR-48
     - Base C's ECO margins give the stream inputs +0.6 ps of hold in the
       hand-off model, because the model reads them about 17 ps under the
       flat block. The flow-to-sign-off gap that the plan measures is only
       about 3 ps, so the +5 ps target would be missed again.
     - moderate
     - The derivative's ECO times the registers behind the stream inputs
       with 35 ps of hold uncertainty, 24 ps more than the other port-fed
       registers: 21 ps from the model-to-flat gap of 13.7 ps measured on
       ``route-compact-2``, and 14 ps more after the model read -2.5 ps on
       the layout of release 1.8's RTL. The model budget check fails when a stream
       input's model hold is under the +5 ps that the derivative asks; it
       was seen to fail on base C's views (+0.6 ps at
       ``s_axis_tdata[30]``).
     - ``make CONFIG=compact handoff`` (model budgets)
   * - DR-49
     - The requirements fix the outline as a 1.6:1 rectangle at 50%
       starting utilization. In a 163 um square a 1.6:1 core is 97.6 um
       tall, under the 127 um of a bank column, and 50% needs 30,725 um2,
       more than the slot.
     - moderate
     - The derivative departs from that rule by the release plan: its
       outline is the slot's square, 1:1 at 61.10%, which the
       specification records. Base C keeps the rule. The floorplan check
       holds each configuration to its own outline.
     - ``make CONFIG=compact floorplan-check``; sign-off goal
       ``die_area_um2``
   * - DR-50
     - With base C's reach of 10 um in x, 13 of the 54 grid clusters of
       spares found no row pair beside the inner columns and index banks
       and went to the band above the columns, up to 116 um from their grid
       points, where the first global route had its congestion.
     - minor
     - The derivative's clusters may go up to 14 um in x from their grid
       points, which reaches the rows of the channels.
     - ``make CONFIG=compact spare-check`` on ``route-compact-5``
