Closing layout
==============

Run ``close-084bf89`` is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on
commit 084bf89, which brought together the fixed outline, the grid for the
50 um bump model (``grid_50um_drop.rst``), the scan chains stitched again by
clock leaf (``scan_hold_buffers.rst``), the random-start runs and the
hand-off views. It rebuilt synthesis to GDS, wrote the hand-off, ran the whole
sign-off and then the project's own checks. The sign-off ended::

   PASS  rebuilt      7 of 7 items passed
   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed
           pass drop/VDD: 1.0477 % (at most 2.5), 7.33 mV at clkbuf_macro133490 (179.064, 35.91)
           pass drop/VSS: 1.0884 % (at most 2.5), 7.62 mV at u_work_buffer0.u_bank0_pos.u_macro (6.34, 22.944)
   PASS  goals        3 of 3 items passed
   PASS  faults       20 of 20 items passed
   SIGNOFF PASS calambac_dict: 30 passed; not applicable: frozen, antenna, levels, record

The record check was not applicable because the run wrote
``runs/signoff.csv`` itself. The own checks passed: floorplan (starting
utilization 49.92%, 57.5% placed), SLVT 0.00%, derate products, clock report
at both corners, scan shift through all 16 chains, the four-state reset check
and the twelve random-start runs.

Two faults of the merged flow
-----------------------------

The first build of the merged flow failed the clock report twice::

   clock report: FAIL clk has 83.8 um of trunk wire outside M6 M7, with a piece of 2.13 um (clk on M3)
   clock report: FAIL 60865 placed cells, +21.7% from the planned 50000

The tree builder had put the clk root buffer in the bottom row, 2.2 um from
the pin, and the router joined the two on M3. The root buffer of each clock
now stands 3.24 um inside the core edge over its port, and the net from the
port goes up to M6 and M7 like the rest of the trunk.

The clock tree stage's setup repair first met the tree's 95 failing endpoints
by sizing (``+38.3 ps``), then took in 4,346 buffers and took out 608 for no
gain (``+37.4 ps``). The scan branch alone had taken none in the same step,
so the count moved with the placement and not with the design. That stage now
repairs only the failing paths (``repair_timing -few_cells``), and the global
route stage, whose repair sizes every cell on routed estimates, closes setup
with sizing alone (914 cells resized, ``-69.3`` to ``+34.6 ps``). No
``rebuffer`` cell is left in the final netlist.

Before and after
----------------

==============================  ==================  ==================
figure                          clean-a82cb97       close-084bf89
==============================  ==================  ==================
setup, func_aged, SS            +37.3 ps            +60.7 ps
hold, worst mode, FF            +13.8 ps            +10.0 ps
drop at 40 um, rails            1.44% / 2.00%       not run
alternating (VDD / VSS)
drop at 50 um offset arrays     1.99% / 2.87%       1.05% / 1.09%
(VDD / VSS)                     (run grid-50-1)
clk skew, SS / FF               55.2 / 31.0 ps      52.0 / 32.0 ps
clk insertion, SS / FF          284.1 / 173.7 ps    294.1 / 179.4 ps
clk trunk wire on M6 and M7     4,972 um            5,083 um
hold buffers (delay cells)      3,157 (0)           1,328 (583)
slew buffers                    7,315               7,481
placed cells                    58,872              57,205
cell area                       9,769 um2           9,591 um2
router violations, DRC          0, 0                0, 0
own-check faults caught         none listed         20 of 20
==============================  ==================  ==================

Routed paths
------------

The paths below come from the sign-off run's timing reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), on extracted wires with
propagated clocks.

**Setup, func_aged at SS.** The five worst paths all end in the merge select
loop::

   60.7 ps  u_merger.u_queue_a.key_select_q[2] -> u_merger.u_select.front_b_front_a_q[2]
   63.1 ps  u_merger.u_feedback.held_q[118]    -> u_merger.u_feedback.next1_parts_q[5]
   64.6 ps  u_merger.u_feedback.word_q[118]    -> u_merger.u_feedback.next0_parts_q[11]
   66.1 ps  u_merger.u_feedback.word_q[12]     -> u_merger.u_feedback.next1_parts_q[6]
   69.3 ps  u_merger.u_queue_a.key_select_q[2] -> u_merger.u_select.front_b_front_a_q[0]

The worst one leaves the queue's key select register (119 ps clock to output
on an RVT ``SDFHx1`` with the aged derate), fans out to 27 loads through a
``BUFx16f``, and then runs through 17 levels of ``OA332``, ``AO331`` and
``AO21`` cells, the ripple of the 64-bit magnitude compare of the two stream
heads that synthesis built. The launch and capture clocks reach the two
registers at 279 and 225 ps after the edge, so the capture leaf is 54 ps early,
of which reconvergence gives back 33 ps. The three feedback paths are the same compare on the
merger's feedback word. What limits them is the compare's depth, which the
frozen RTL fixes, and the leaf of the capture registers. The next change would
be to move the ``front_b_front_a`` registers onto a later leaf (useful skew by
``insert_buffer`` on their leaf net), which is worth up to 50 ps there, and
after the freeze to write the compare as two levels of 16-bit slices.

**Hold, aged modes at FF.** The worst paths are scan hops, where a flop's
``QN`` drives the next flop's ``SI`` directly::

   10.0 ps  scan_in[15]                          -> u_apb_regs.prdata_q[13]/SI
   13.4 ps  u_encoder.seek_q[2]/QN               -> u_encoder.run_end_q[0]/SI
   13.4 ps  u_merger.u_select.chosen_word_q[121] -> u_merger.u_select.head_a_q[120]/SI
   13.6 ps  u_merger.u_queue_b.crossing_word_q[104] -> u_merger.u_stream_b.word_q[93]/SI
   13.9 ps  u_merger.u_queue_a.crossing_word_q[106] -> u_merger.u_stream_a.word_q[53]/SI

The first is the head of the pclk chain. ``scan_in[15]`` arrives with its
minimum input delay of 0 ps through its port buffer, 20 ps after the pclk
edge, against a register clocked 44 ps after it, and the hold repair padded it
to its 10 ps margin. The other four are hops inside one clock leaf with no
buffer. Both flops share the leaf, so reconvergence gives back the aged
derate on the common clock path, and 29 ps of clock to output at FF covers
the 8 ps of uncertainty and the 7 ps hold time. They meet hold by 13 ps with
nothing added, which is what the stitching by leaf was for. Nothing further is needed
here. A larger hold margin would only add buffers.

**Shift modes.** In ``shift`` and ``shift_aged`` the worst hold paths are the
same as above (12.0 and 10.0 ps), because the scan flop's Liberty checks the
``SI`` hold in every mode. Their worst setup paths have 4,390 ps and 4,355 ps
of slack, from ``apb_paddr[5]`` to ``u_apb_regs.pready_q`` against the 10 ns
shift clock with a 5 ns input delay, so shift limits nothing.

Not checked
-----------

The run used eight threads and was not repeated. The release bars were not
applied in this run. The SRAMs have typical-only timing views and no layout,
so paths through them, their power and the drop are estimates.
