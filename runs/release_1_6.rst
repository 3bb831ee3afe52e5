Calambac-DICT release 1.6 record
================================

Release 1.6 is base C: release 1.5's function in the mainline RTL, laid out
and closed at 833 ps (1.20 GHz) at SS with the long-life grade, in base B's
outline, pins, macro places, grid and spare plan (specification, sections
ECO 2 in the mainline and Speed grade 1.20 GHz). Placement figures below are
the flow's, in ``func_aged`` at SS with ideal clocks on placement estimates;
routed figures are sign-off's unless a line names the flow's own extraction.
Release 1.5's figures are those of ``clean-2cd0917`` at 943 ps.


The fold
--------

``rtl/``, ``model/``, ``tb/``, ``tests/gating/``, ``tests/entries/`` and
``design.json`` took release 1.5's three patches (commit af15e6c). After
that ``signoff lock`` passed with no locked file changed, and ``diff -r``
between ``tb/`` and the locked bench listed nothing but the locked
``pending`` file, which the project does not copy. The model's self-check
passed (400 random pages, 113 pages in 17 vector files) and the testbench
passed all twelve runs at 833 ps, the workload at 4,174 cycles. The DONE
fault moved to ``tests/faults/``. The spare patch, the XOR read-data bits,
the buffers on ``apb_pwdata[3]`` and the ECO 2 configuration left main.


Trial at 833 ps
---------------

Run ``trial-833`` synthesized and placed the folded RTL at 833 ps, with the
flow of release 1.5 unchanged. Synthesis reported the clock met by 4 ps on
its own estimate, and placement read -4.9 ps (TNS -5.4 ps) on 46,993 placed
cells. ``flow/path_groups.tcl`` gives the worst setup slack of each unit and
how many of its endpoints lie under 20, 40 and 80 ps:

========================  ========  ====  ====  ====  ===============================================
unit                      worst ps  <20   <40   <80   worst path
========================  ========  ====  ====  ====  ===============================================
``u_scatter``             -4.9      1     1     2     ``g_bank[1].u_queue.fill_q[0]`` -> ``idle_q``
``u_run_former.u_sorter`` -0.4      37    168   540   ``stage_q[1][11]`` -> ``stage_q[2][135]``
``u_merger.u_feedback``   +1.7      4     10    16    ``u_select.chosen_word_q[85]`` ->
                                                      ``next1_parts_q[9]``
``u_input_slice``         +1.7      1     1     53    ``beat_keep_q[6]`` -> ``page_full_q``
``u_encoder``             +10.8     1     2     164   ``run_first_q[2]`` -> ``run_uniform_q``
``u_merger.u_select``     +12.6     1     8     15    ``u_clk_reset.logic_q`` -> ``remaining_a_q[3]``
``u_index_store``         +24.6     0     2     19    ``u_scatter...read_q[3]`` -> ``addr_q[17]``
``u_output_slice``        +34.5     0     8     146   ``m_axis_tready`` -> ``out_beat_q[117]``
========================  ========  ====  ====  ====  ===============================================

The select's look-ahead compares stood at +55.3 ps (``u_queue_b.key_select_q[4]``
-> ``front_b_head_a_q[0]``), behind the feedback compares, because the key
select's fan-out no longer ran through one buffer. Every failing path was a
compare, an adder or a decision with a wide fan-out, and every cell on them
was RVT but a few: synthesis had met its own estimate with 4 ps and no more.


RTL for speed
-------------

Each change answers a path of the trial, and each placement ran the whole
flow to ``5_place`` on the RTL of its row.

==========================  ====================================================  =============================
run                         change                                                placed WNS, worst unit
==========================  ====================================================  =============================
``trial-833``               none                                                  -4.9 ps, scatter idle
``rtl-833-1``               compares as four 16-bit slices, written with ``<``    -34.0 ps, select compares
                            and ``==`` and joined in two levels; key select
                            split by slice; scatter idle and input page-full
                            without adders
``rtl-833-2``               each slice a tree of bit pairs                        -50.9 ps, sorter
                            (``cdict_slice_compare``)
``rtl-833-3``               sorter exchanges after the stage register             -23.5 ps, encoder
``place-833-m50``           synthesis 50 ps under the clock                       +56.7 ps, encoder
==========================  ====================================================  =============================

**Slices written with the operators.** Synthesis built each 16-bit ``<`` as a
ripple of ``OA332`` and ``AO332`` cells again, and the select's look-ahead
compare fell to -34.0 ps (``u_queue_b.crossing_word_q[62]`` ->
``front_b_front_a_q[2]``, 13 cells). The slices had shortened the ripple but
given synthesis no reason to build it faster than its estimate asked.

**Slices as trees.** ``cdict_slice_compare`` forms less and equal for each
bit pair and joins pairs level by level, four levels for 16 bits and five
for the top slice with the pad. The select and feedback compares rose to
+45.7 and +58.4 ps and left the list under 20 ps. The sorter fell to
-50.9 ps: its compare ended at 500 ps, and the decision then drove the 150
mux bits of the exchange through three buffer levels of 34 to 40 loads each
(design review DR-40).

**Exchange after the register.** Each sorter stage now registers its pairs
unexchanged with their decisions, and the exchange is made after the
register, in the cycle of the next stage's compare. The latency stays three
cycles. The sorter's worst path went to -10.0 ps and then, with the margin
below, to +65.0 ps.

**Synthesis margin.** On the same RTL the placement read -23.5 ps in the
encoder and -10.6 ps in the select (``load_b_q`` -> ``chosen_word_q[79]``),
paths that had +10 to +50 ps in the trial: a synthesis that meets its own
estimate by a few ps moves its slack from path to path between runs. With
50 ps added to the clk setup uncertainty in synthesis alone (run
``place-833-m30`` tried 30 ps and read +0.9 ps), every unit had +56.7 ps or
more, with 47,346 placed cells against 46,993 in the trial and no SLVT.

================================  ==========  ===============
path at placement                 trial-833   place-833-m50
================================  ==========  ===============
select look-ahead compares        +55.3 ps    +76.0 ps
feedback compares                 +1.7 ps     +76.7 ps
sorter                            -0.4 ps     +65.0 ps
scatter idle                      -4.9 ps     +226.2 ps
input slice page-full             +1.7 ps     +162.4 ps
worst of the block                -4.9 ps     +56.7 ps (encoder ``run_uniform_q``)
================================  ==========  ===============

The RTL was frozen again at that point, with placed setup at +6.8% of the
period (specification, section Speed grade 1.20 GHz).


Layout runs
-----------

Both layouts ran the whole flow from synthesis to GDS on the frozen RTL,
with eight threads, in about twenty minutes.

**route-833-1** (commit a14cfcd). The flow of release 1.5 with the
synthesis margin. The clock tree stage read -185.4 ps after the tree, on
``scan_mode`` to ``u_merger.u_queue_a.key_select_q[12]``: the flow leaves the
scan controls free and bounds them by one clk period, so that shift paths
get hold repair, and ``scan_mode`` reaches 20 synchronous reset loads
through the reset multiplexers. Global routing's repair took it to
+0.9 ps by sizing, and the ECO to +29.9 ps on the flow's extraction. Sign-off
holds ``scan_mode`` at 0 in the functional modes, so those paths are not
timed there. Sign-off's slack and electrical checks (``--only
slack,electrical,clocks``) passed: setup +37.0 ps in ``func_aged`` at SS,
on the select loop (``u_select.load_b_q`` -> ``pass_remaining_q[1]``), and
hold +13.5 ps in ``func_aged`` at FF. The hand-off's model check failed:

::

   func_aged FF stream out: ... hold slack -5.5 (s_axis_tready), flat +11.7; model below flat by at most 33.8
   model budgets: FAIL func_aged FF: stream out misses hold by 5.5 ps at s_axis_tready

The timing model counts a stream output's early arcs from the earliest
register of the tree, so at FF it lies up to 34 ps under the flat block, and
``s_axis_tready``, whose flat hold was only 11.7 ps, went below zero.

**route-833-2** (commit 6f518cd). The ECO lowers the minimum output delay of
the stream outputs by 25 ps (``route_output_hold_spread``), so its hold
repair keeps them that much longer past the edge. The model check then
passed with +8.7 ps at ``m_axis_tdata[96]`` (flat +30.5 ps) in
``func_aged`` at FF. Setup and hold on the flow's extraction stayed at
+29.9 and +14.6 ps. This is the layout of the release.


Hold margins
------------

The ECO step times two kinds of ends with more hold uncertainty than the
SDC's 8 ps, because sign-off's extraction reads them tighter than the
flow's: SRAM inputs (12 ps in release 1.5, from a gap of 5.6 ps on the fold
without spares) and registers that an input port reaches (15 ps, from a gap
of 8.8 ps on the first layout with spares). Both figures came from base B's
layouts. On layout ``route-833-2`` we timed every such end in ``func_aged``
at FF twice, on the flow's SPEF and on sign-off's (from run
``record-6f518cd``), with ``flow/hold_gap.tcl``, and compared them end by
end with ``flow/hold_gap.py``:

::

   ports  ends  353  worst flow   23.8  worst sign-off   23.6  largest gap  +2.8 ps at u_merger.u_select.head_b_q[8]$_DFFE_PP_/SI
   sram   ends  377  worst flow   19.2  worst sign-off   15.9  largest gap  +4.7 ps at u_work_buffer0.u_bank0_data.u_macro/wd_in[40]
   all    ends    1  worst flow   15.1  worst sign-off   13.5  largest gap  +1.6 ps at -

The SRAM inputs' gap of 4.7 ps is larger than the 4 ps that the old
uncertainty added, while the port-fed registers' 2.8 ps is well under its 7
ps. The ECO now uses 13 ps at SRAM inputs and 11 ps at port-fed registers,
the SDC's 8 ps plus each measured gap rounded up, and layout
``route-833-3`` is built with them.

On ``route-833-3`` the same compare, on sign-off's SPEF from a ``--only
slack,electrical`` run of that layout, gave:

::

   ports  ends  353  worst flow   19.0  worst sign-off   19.0  largest gap  +2.4 ps at u_input_slice.capture_q$_DFF_P_/D
   sram   ends  380  worst flow   19.9  worst sign-off   17.8  largest gap  +5.3 ps at u_work_buffer1.u_bank0_data.u_macro/wd_in[89]
   all    ends    1  worst flow   15.1  worst sign-off   13.5  largest gap  +1.6 ps at -

The SRAM gap moved from 4.7 to 5.3 ps between the two layouts, so it is a
figure of a layout and not a constant of the extraction, and the 13 ps leave
it 0.3 ps short on this one. Sign-off's worst SRAM input still had +17.8 ps
against the +10 ps target, because the ECO pads to 15 ps beyond the
uncertainty. Port-fed registers lost 4.6 ps of their surplus with the
smaller uncertainty, and the worst hold of the block, +13.5 ps on a scan hop
inside one leaf, did not move.
