Calambac-DICT release 1.6 record
================================

Release 1.6 is base C: release 1.5's function in the mainline RTL, laid out
and closed at 833 ps (1.20 GHz) at SS with the long-life grade, in base B's
outline, pins, macro places, grid and spare plan (specification, sections
ECO 2 in the mainline and Speed grade 1.20 GHz). Placement figures below are
the flow's, in ``func_aged`` at SS with ideal clocks on placement estimates;
routed figures are sign-off's unless a line names the flow's own extraction.
Release 1.5's figures are those of ``clean-2cd0917`` at 943 ps. Release 1.6
is commit f047a6c, signed off by runs ``clean-f047a6c`` and
``release-f047a6c`` (section Release runs).

.. image:: ../doc/layout.png
   :width: 640
   :alt: Routed layout of release 1.6

The picture (``make doc/layout.png``) shows layout ``route-833-3``, the
release's, whose DEF the clean run rebuilt byte for byte.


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

===========================  ========  ====  ====  ====  ===============================================
unit                         worst ps  <20   <40   <80   worst path
===========================  ========  ====  ====  ====  ===============================================
``u_scatter``                -4.9      1     1     2     ``g_bank[1].u_queue.fill_q[0]`` -> ``idle_q``
``u_run_former.u_sorter``    -0.4      37    168   540   ``stage_q[1][11]`` -> ``stage_q[2][135]``
``u_merger.u_feedback``      +1.7      4     10    16    ``u_select.chosen_word_q[85]`` ->
                                                         ``next1_parts_q[9]``
``u_input_slice``            +1.7      1     1     53    ``beat_keep_q[6]`` -> ``page_full_q``
``u_encoder``                +10.8     1     2     164   ``run_first_q[2]`` -> ``run_uniform_q``
``u_merger.u_select``        +12.6     1     8     15    ``u_clk_reset.logic_q`` -> ``remaining_a_q[3]``
``u_index_store``            +24.6     0     2     19    ``u_scatter...read_q[3]`` -> ``addr_q[17]``
``u_output_slice``           +34.5     0     8     146   ``m_axis_tready`` -> ``out_beat_q[117]``
===========================  ========  ====  ====  ====  ===============================================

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
+29.9 and +14.6 ps. Run ``record-6f518cd`` signed this layout off (section
Release runs), before the hold margins of the next section changed it.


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


Before and after
----------------

================================  ======================  ======================
figure                            1.5 at 943 ps           1.6 at 833 ps
                                  (clean-2cd0917)         (clean-f047a6c)
================================  ======================  ======================
placed standard cells             49,436                  49,992
  flops / clock tree cells        12,579 / 836            12,624 / 871
  transition buffers / fan-out    2,763 / 834 / 317       2,587 / 771 / 318
  trees / scan enable tree
  hold cells (buffers + delay     1,113 (93 + 1,020)      1,191 (96 + 1,095)
  cells)
  spare and tie cells             840 (21 in use)         840 (none in use)
  other logic cells               30,154                  30,790
SLVT cells, leakage               0, none                 0, none
cell area (um2)                   8,808.0                 8,795.0
setup func_aged SS / func SS      +59.5 / +114.3 ps       +37.2 / +85.8 ps
hold func_aged FF / func FF       +13.8 / +14.6 ps        +13.5 / +16.5 ps
hold shift_aged FF / shift FF     +13.8 / +14.6 ps        +13.5 / +16.5 ps
gate enables, worst setup SS /    +152.5 / +92.2 ps       +48.1 / +94.3 ps
hold FF
clk skew SS / FF                  48.8 / 26.6 ps          54.3 / 32.0 ps
clk insertion SS / FF             311.5 / 181.7 ps        332.4 / 198.7 ps
worst clock pin transition SS     44.6 ps                 47.8 ps
logic power at the workload       9.81 mW                 11.00 mW
  registers / clock tree /        4.97 / 2.75 / 1.01 /    5.46 / 3.19 / 1.08 /
  repair / spares / other         0.001 / 1.08            0.001 / 1.27
power at the workload             67.30 mW                75.90 mW
IR drop VDD / VSS                 0.59% / 1.08%           0.88% / 1.22%
starting utilization              48.32%                  48.59%
scan chains                       14 x 829, 831, 145      831, 14 x 832, 145
page interval, workload           4,174 cycles, 3.94 us   4,174 cycles, 3.48 us
================================  ======================  ======================

The 1.5 column's cells and power groups are release 1.4's (run
``record-de34325``), which ECO 2 changed only by the 21 spares it used; its
logic power is ``clean-2cd0917``'s. Cells by class and power by group are
from ``make cell-groups`` on the power check of ``release-f047a6c``, whose
layout and workload are those of ``clean-f047a6c``. Skew, insertion and the
transitions are from the clock report, the gates' enables from the gate
report. Logic power rose by 1.19 mW, 12%, against the 13.2% of the clock
ratio: the clock tree and the registers take 0.93 mW of the rise, and the
repair buffers little, since the synthesis margin built the paths faster
rather than the repairs. No cell is SLVT, so no SLVT leakage is paid, and
the block's leakage at the TT corner of the power check is 1.56 mW in all.
The gates' enable setup fell from +152.5 to +48.1 ps, in line with the
review's estimate (design review DR-44).


Worst paths, routed
-------------------

From the timing reports of run ``release-f047a6c`` (sign-off's extraction,
propagated clocks):

::

   setup, func_aged SS
     37.2 ps  u_merger.u_select.load_b_q -> u_merger.u_select.pass_remaining_q[1]
     38.9 ps  u_merger.u_select.load_b_q -> u_merger.u_select.pass_remaining_q[0]
     40.0 ps  u_merger.u_select.load_b_q -> u_merger.u_select.remaining_a_q[6]
   hold, func_aged FF
     13.5 ps  u_merger.u_queue_b.g_entry[2].entry_q[47] -> u_merger.u_select.head_b_q[66]
     14.1 ps  u_scatter.g_bank[0].u_queue.entry_q[0][3] -> u_index_store.wdata_q[2]
     14.3 ps  u_merger.u_queue_a.g_entry[2].entry_q[52] -> u_merger.u_queue_a.g_entry[3].entry_q[36]

The worst setup paths are the select loop itself. ``load_b_q`` (launched at
324 ps) forms the select through five cells, which then drives about 80
loads of the head, queue and counter logic through two buffer levels, and
the path ends in the pass counter at 995 ps. The compares, a cycle ahead,
no longer appear among the worst paths. The worst hold paths are scan hops
and short register-to-register paths inside one leaf, padded to the ECO's
margin.


Release runs
------------

All on commit f047a6c.

#. ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone with
   an empty build folder (run ``clean-f047a6c``, 84 minutes) rebuilt the
   block from synthesis; its final DEF was byte-equal to the one of the
   working tree's layout ``route-833-3``. It wrote the hand-off (model
   budgets and abstract check PASS), gave ``SIGNOFF PASS calambac_dict: 30
   passed; not applicable: frozen, antenna, levels, record`` (faults 28 of
   28, goals 10 of 10) and wrote ``runs/signoff.csv``. Every own check
   passed: floorplan (starting utilization 48.59%), SLVT 0.00%, derates,
   clock report at both corners, gate report, scan shift (16 chains, 928
   shift cycles), reset X-check, 12 random-start runs, the ENTRIES wrap
   bench, the sorter bench and the spare check on the placed and the final
   layout (every register within 19.0 um of a spare of each type).
#. ``signoff run signoff/calambac_dict.toml --release`` in the same clone
   (run ``release-f047a6c``): SIGNOFF PASS, 31 passed (frozen, antenna and levels not applicable), record 17 of 17 against the clean run's figures, with nothing open.
#. The committed views were written by ``make views`` on the working tree's
   layout ``route-833-3`` and passed sign-off's ``rebuilt`` check against the
   clean clone's hand-off, so they equal what ``make handoff`` and ``make
   views`` build from the release commit.
#. CI (``bash .ci/run`` in a fresh clone of f047a6c with an empty ``HOME``
   and ``THREADS=4``) passed, with the sorter bench in it.

Run ``record-6f518cd`` (``make signoff SIGNOFF_ARGS=--record`` on commit
6f518cd, layout ``route-833-2``) had also given SIGNOFF PASS with every own
check, before the hold margins changed.


DRC draws
---------

The deck checks 69 of the die's 345 windows a run (23 columns by 15 rows),
drawn by the run's seed. Seed 1 is the draw of every whole sign-off, run in
``clean-f047a6c`` and again in ``release-f047a6c``. Seeds 2 to 14 ran as
``signoff run signoff/calambac_dict.toml --only drc --seed N -j J --out
build/signoff/drc_seedN`` on the GDS of layout ``route-833-3``, whose DEF is
byte-equal to the clean run's: seeds 2 to 4 (runs ``drc-f047a6c-2`` to
``drc-f047a6c-4``, in the working tree) with two threads beside the release
runs, in about 77 minutes each, and seeds 5 to 14 five at a time with
three threads each, in 32 to 35 minutes each (runs ``drc-f047a6c-5`` to
``drc-f047a6c-14``, in a clone of deccd09, which adds only records to
f047a6c, with a copy of that layout's build folder; every draw read the same
GDS, sha256 48930c1d...).
``runs/drc_windows.py`` counted the windows of the fourteen draws against the
whole die, and told each window that no draw checked as wholly over an SRAM,
partly over one, or clear of them, from the DEF's macro places and the
macros' LEF sizes.

=======  ====================  ===============  ======================
seed     result                markers (rules   windows checked,
                               not judged)      cumulative
=======  ====================  ===============  ======================
1        PASS, 0 violations    79,868 (14)      69
2        PASS, 0 violations    80,116 (14)      114
3        PASS, 0 violations    79,398 (14)      138
4        PASS, 0 violations    78,575 (14)      150
5        PASS, 0 violations    77,115 (14)      166
6        PASS, 0 violations    79,822 (14)      177
7        PASS, 0 violations    75,682 (14)      186
8        PASS, 0 violations    78,905 (14)      190
9        PASS, 0 violations    79,296 (14)      195
10       PASS, 0 violations    78,066 (14)      200
11       PASS, 0 violations    79,946 (14)      205
12       PASS, 0 violations    77,867 (14)      208
13       PASS, 0 violations    77,480 (14)      210
14       PASS, 0 violations    78,722 (14)      215
=======  ====================  ===============  ======================

The fourteen draws ran and checked 215 of the 345 windows with no
violation; from seed 8 on each draw added 5 windows or fewer. These 130
windows (column,row) were checked by no draw:

::

   0,0 0,1 0,3 0,4 0,5 0,6 0,7 0,8 0,9 0,10 0,11 0,12 0,13 1,1 1,2 1,5
   1,6 1,7 1,8 1,9 1,11 1,12 1,14 2,0 2,1 2,2 2,3 2,4 2,5 2,6 2,7 2,8
   2,9 2,10 2,12 2,13 2,14 3,2 3,7 3,9 3,13 3,14 4,0 4,1 4,2 4,5 4,6 4,8
   4,9 4,10 4,11 4,12 4,13 4,14 5,5 5,9 5,10 5,13 5,14 7,13 8,0 8,1 8,2
   10,0 10,1 10,2 10,3 11,1 11,2 12,0 12,1 12,2 12,3 13,1 13,2 14,1 14,2
   14,3 17,9 18,1 18,2 18,3 18,4 18,5 18,6 18,8 18,9 18,10 18,11 18,12
   18,14 19,2 19,3 19,7 19,8 19,10 20,0 20,2 20,5 20,7 20,8 20,9 20,11
   20,12 20,13 21,0 21,1 21,3 21,6 21,7 21,8 21,10 21,11 21,12 21,13
   21,14 22,0 22,1 22,2 22,3 22,4 22,5 22,6 22,7 22,8 22,9 22,10 22,11
   22,13 22,14

Told apart by ``runs/drc_windows.py`` with the DEF and the SRAMs' LEFs
(``-rd layout_def=build/flow/6_final.def -rd macro_lefs="..."``), the draws
checked 147 of the 178 windows clear of the SRAMs, 66 of the 151 partly over
one and 2 of the 16 wholly over one: the deck's draws fall on windows over
the SRAMs less often, so further seeds add few new windows. The 14 unchecked
windows wholly over an SRAM hold only the black box's LEF pins and the wires
and grid above it:

::

   4,5 4,6 4,8 4,9 4,10 4,11 4,12 18,5 18,6 18,8 18,9 18,10 18,11 18,12

The 85 partly over an SRAM lie at the work buffers' banks (columns 0 to 5
and 17 to 22) and over the index banks (columns 8 to 14, rows 0 to 3):

::

   0,0 0,1 0,3 0,4 0,5 0,6 0,7 0,8 0,9 0,10 0,11 0,12 0,13 1,1 1,2 1,5
   1,6 1,7 1,8 1,9 1,11 1,12 3,2 3,7 3,9 3,13 4,0 4,1 4,2 4,13 5,5 5,9
   5,10 5,13 8,0 8,1 8,2 10,0 10,1 10,2 10,3 11,1 11,2 12,0 12,1 12,2
   12,3 13,1 13,2 14,1 14,2 14,3 17,9 18,1 18,2 18,3 18,4 19,2 19,3 19,7
   19,8 19,10 21,0 21,1 21,3 21,6 21,7 21,8 21,10 21,11 21,12 21,13 22,0
   22,1 22,2 22,3 22,4 22,5 22,6 22,7 22,8 22,9 22,10 22,11 22,13

The 31 clear of the SRAMs are mostly column 2, between the left-hand banks
of the two work buffers, column 20, between the right-hand ones, and
windows of the top row:

::

   1,14 2,0 2,1 2,2 2,3 2,4 2,5 2,6 2,7 2,8 2,9 2,10 2,12 2,13 2,14 3,14
   4,14 5,14 7,13 18,14 20,0 20,2 20,5 20,7 20,8 20,9 20,11 20,12 20,13
   21,14 22,14

No sign-off check covers these 130 windows, and they stay open. The
router's own rule check found no violation over the whole die (0 in the
runs table), but it is not sign-off's deck.


What was found and what is open
-------------------------------

- The sorter's compare-exchange failed at 833 ps with the sliced compare
  until each stage exchanged after its register (DR-40), and a synthesis that
  met its own estimate by a few ps lost 10 to 24 ps at placement; synthesis
  now aims 50 ps under the clock (DR-41).
- The hand-off model read ``s_axis_tready``'s hold below zero on the first
  routed layout; the ECO holds the stream outputs 25 ps past the edge.
- The measured hold gaps moved the ECO's uncertainties to 13 ps at SRAM
  inputs and 11 ps at port-fed registers. With the smaller one the model's
  hold on the stream inputs at FF in ``func_aged`` is +0.6 ps
  (``s_axis_tdata[30]``, flat +20.5 ps), which passes the model check but
  leaves the controller little room; route-833-2 had +3.5 ps there.
- Mutant 8 survives the block's bench because the merger absorbs it; the
  sorter bench catches it (``mutants.rst``).
- DRC: the fourteen draws passed with no violation and checked 215 of the
  345 windows; the 130 windows that no draw checked are listed, 99 of them
  over an SRAM in whole or in part (section DRC draws).
- SLVT and useful skew were not needed: every path closed with LVT and RVT
  cells and the stock tree, so the plan's SLVT policy and named capture
  groups were not exercised.
- The second mutant draw (``--seed 2``, run ``mutants-seed2-f047a6c``)
  caught 29 of 30 and 19 of 20. Its survivors 3 and 96 are the earlier
  second draw's survivors 2 and 95; they are argued equivalent from the RTL
  and 27 bench logs identical to the unmutated build's, not proved
  (``mutants.rst``).
