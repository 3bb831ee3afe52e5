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
