Calambac-DICT release 1.7 record
================================

Release 1.7 adds the compact derivative (configuration
``calambac_dict_compact``): base C's netlist, function, grade, clocks, port
budgets, modes and spare plan laid out in the controller's square slot of at
most 163.0 x 163.0 um (specification, section Compact derivative). Base C
stays as released. Placement figures below are the flow's, in ``func_aged``
at SS on placement estimates; clock tree and global-route figures are the
flow's with propagated clocks; routed figures are sign-off's unless a line
names the flow's own extraction. Base C's figures are those of run
``clean-f047a6c``.

.. image:: ../doc/layout_compact.png
   :width: 560
   :alt: Routed layout of the compact derivative

The picture (``make CONFIG=compact doc/layout_compact.png``) shows layout
``route-compact-5``, the release's: cell density from dark to light green,
the twelve SRAMs by buffer and bank, and the clk and pclk trunks on M6
(orange) and M7 (red).


Plan and result
---------------

====================================  ==========================  ==========================
figure                                plan                        built (``route-compact-5``)
====================================  ==========================  ==========================
core                                  about 2,938 x 587 rows      2,938 sites x 587 rows,
                                                                  158.652 x 158.49 um
die                                   about 162.97 x 162.81 um    162.972 x 162.81 um,
                                                                  26,533.5 um2
starting utilization                  about 61%                   61.10%
routed, cells and macros              about 68%                   69.0%
cell density outside the macros       about 53%                   52.6% of the core less the
                                                                  macros, 60.8% of the rows
macro order                           base C's, four index banks  base C's columns; the outer
                                      in the south centre         bank of each index pair under
                                                                  its inner column
stream pins                           base C's pitch, about       base C's pitch, 111.55 um
                                      113 um                      centred (x 25.74 to 137.29)
====================================  ==========================  ==========================


Placement trial
---------------

The trial (``place-compact-trial``) kept base C's macro topology and fitted
it into the square by narrowing the channels: work channels of 16.2 um, index
channels of 6.48 um and a clock gap of 8.64 um, so that base C's row of four
index banks stood in the 51.8 um between the inner columns. The floorplan
reported 61.10% starting utilization, and the grid stage stopped:

::

   [WARNING PDN-0178] Remaining channel (45.5760, 43.7310) - (51.7860, 44.8290) on M2 for nets: VSS
   [WARNING PDN-0178] Remaining channel (111.1320, 43.7310) - (117.3420, 44.8290) on M2 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Each inner column's position macro is half as wide as its data macro, so a
notch of 8.36 x 43.2 um opens under the data macro on the column's back. In
base C it faces the open centre; in the square the first index bank stood
2.2 um beyond it, and the rows left in between could not take the grid's
straps. The trial therefore gave no placement to judge, and the notch named
the change: it is exactly one index bank wide.


Floorplan attempts
------------------

**Attempt 1** (``route-compact-1``) put the outer bank of each index pair
(banks 0 and 3) into that notch, back to back with the position macro, and
gave the work channels and index channels back their 20 and 10 um. The clock
gap became 14.59 um. The stream pins stayed over the centre between the inner
columns as in base C, 45.4 um for 295 pins. Placement read -9.8 ps, the clock
tree stage -47.1 ps and global routing +40.9 ps. Global routing found five
gcell edges one track over the adjusted capacity, at the east inner column's
pin face and at the top of the west inner column, which the router's repair
cleared. The worst setup path of each unit at placement
(``flow/path_groups.tcl``, worst ps and endpoints under 20, 40 and 80 ps):

===========================  ========  ====  ====  ====  =================================================
unit                         worst ps  <20   <40   <80   worst path
===========================  ========  ====  ====  ====  =================================================
``u_index_store``            -9.8      5     12    28    ``u_scatter.g_bank[2].u_queue.read_q[3]`` ->
                                                         ``addr_q[21]``
``u_scatter``                +21.4     0     1     1     ``g_bank[3].u_queue.fill_q[0]`` -> ``hold_q``
``u_encoder``                +25.2     0     1     144   ``run_first_q[1]`` -> ``run_uniform_q``
``u_encoder.u_byte_packer``  +26.4     0     33    43    ``u_output_slice.index_phase_q`` -> ``data_q[0][123]``
``u_run_former.u_sorter``    +36.8     0     1     4     ``g_stage[1]...swap_q`` -> ``g_stage[2]...swap_q``
===========================  ========  ====  ====  ====  =================================================

The placer filled the whole square evenly (``runs/release_1_7_place_1.png``,
written by ``flow/picture.py`` from the placed DEF). With the stream pins
packed into 45 um, the input and output slices stayed in the centre under
them, and the scatter-to-index paths at the south centre were the ones
pushed apart. The plan puts the slices into the band above the columns, and
base C's pitch also gives the page assembler the same pin spacing in every
slot.

**Attempt 2** (``route-compact-2``) spread the stream pins at base C's pitch
over 111.55 um centred on the die, over the band. Placement read +9.7 ps,
the clock tree stage +27.4 ps and global routing +41.3 ps, with no gcell
over capacity on the first global route. The index store's path rose to
+22.7 ps:

===========================  ========  ====  ====  ====  =================================================
unit                         worst ps  <20   <40   <80   worst path
===========================  ========  ====  ====  ====  =================================================
``u_merger.u_select``        +9.7      1     1     16    ``load_b_q`` -> ``chosen_word_q[76]``
``u_encoder``                +19.7     1     2     143   ``phase_q[2]`` -> ``seek_q[0]``
``u_index_store``            +22.7     0     3     15    ``u_scatter.g_bank[2].u_queue.read_q[1]`` ->
                                                         ``addr_q[18]``
``u_encoder.u_byte_packer``  +62.8     0     0     11    ``u_output_slice.index_phase_q`` -> ``data_q[0][35]``
``u_scatter``                +63.4     0     0     1     ``g_bank[3].u_queue.fill_q[0]`` -> ``hold_q``
===========================  ========  ====  ====  ====  =================================================

Routed, the flow's extraction read +45.5 ps and +15.0 ps after the ECO, and
sign-off's ``--only slack,electrical`` run (``slack-compact-2``) passed every
mode and corner, setup +54.4 ps and hold +14.3 ps, but failed ``electrical``:

::

   fail slew/func_aged/SS: 558 pins over; worst u_dedup.stage1_word_q[12]$_DFFE_PP_/SE 0.1621 ns (at most 0.1)

These are the scan enable tree's loads. The derivative's flow holds the scan
controls at 0 from the clock tree on (section Scan controls), so the limit
repairs after placement no longer saw those nets, and sign-off holds every
net to the transition limit in every mode. Attempt 2's floorplan is the
release's; the closure steps below changed settings only.


Closure
-------

**Layout** ``route-compact-3`` took three changes. Every limit repair from the
clock tree on frees the scan controls around it, as placement does. Spare
clusters may go 14 um in x from their grid points (design review DR-50): with
base C's 10 um, 13 of the 54 grid clusters of attempt 2 had found no rows
beside the inner columns and index banks and gone to the band, up to 116 um
from their points. And the registers behind the stream inputs take 21 ps of
ECO hold uncertainty (section Hold margins). The flow's extraction read +30.1
ps and +14.8 ps, but the clock report failed:

::

   clk sinks 12491 (12 SRAM) insertion_ps 334.1 mean_register_ps 310.0 skew_ps 81.4 earliest u_index_store.u_bank0.u_macro/clk
   clock report: FAIL clk skew 81.4 ps from u_index_store.u_bank0.u_macro/clk to u_scatter.g_bank\[2\].u_queue.entry_q\[11\]\[6\]$_DFFE_PP_/CLK, over 80 ps

Index bank 0 led the mean register by 20.7 ps on global routes and by 57.3
ps routed, 36.6 ps more, where base C's layouts had shown up to 19.4 ps. All
four index banks had joined one net three levels down the tree.

**Layout** ``route-compact-4`` gives buffers to any SRAM that leads the mean
register by more than 10 ps on the tree stage's or global routing's
estimates (base C 25 ps). The tree stage then added two or three buffers in
front of each index bank, global routing read every SRAM between 7.9 ps late
and 5.7 ps early, and routed the skew at SS came to 54.8 ps with 336.6 ps of
insertion. The first global route had three gcell edges one track over the
adjusted capacity (at the west inner column's back, x 55 um, y 54 um, and the
east inner column's pin face, x 123 um, y 112 um), all within the layers' free
tracks, and the route after the repairs stored no congestion marker. Setup
stood at +27.3 ps at the tree stage and +40.7 ps at global routing, and the
ECO went from +46.3 / -17.2 ps to +38.5 / +14.6 ps on the flow's extraction,
with 962 hold buffers and 87 resized cells. Detailed routing ended with 0
violations. The whole sign-off of this layout (run
``record-compact-d31524b``, ``make compact-signoff SIGNOFF_ARGS=--record``
on commit d31524b) passed every check but two:

::

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file views/compact/calambac_dict.lef
   FAIL  goals        10 of 11 items passed, 0 s
           fail logic_power_mw: 11.154 (at most 11)

The views were not committed yet. The logic power was 0.15 mW over the
derivative's 11.0 mW, and ``make cell-groups`` on its power check put the
excess in the clock tree (3.40 mW against base C's 3.19 mW): the 59 buffers in
front of the SRAMs' clock pins, all BUFx12f, took 0.70 mW, where base C's 31
took 0.45 mW. Each drives one SRAM pin.

**Layout** ``route-compact-5``, the release's, makes those lead buffers the
weakest clock buffer, BUFx4. One buffer now gives the lead that two or three
gave, and global routing read every SRAM between 36.9 ps late and 4.1 ps early; routed they lead by
1.5 to 39.9 ps. The first
global route had three gcell edges one track over the adjusted capacity, all within
the layers' free tracks, and the incremental route after the repairs one
(at the east inner column's pin face, x 123 um, y 110 um), and the route after the repairs stored no
congestion marker. Setup stood at +28.3 ps at the tree stage and +41.4 ps at
global routing; the ECO added 990 hold buffers and resized 89 cells, and it
ended at +27.6 / +14.9 ps on the flow's extraction, and detailed routing at 0
violations. Routed, the clock report read 63.5 ps of skew and 335.7 ps of
insertion at SS (37.2 and 196.8 ps at FF), and the hand-off model read the
stream inputs' hold at +9.5 ps (``s_axis_tdata[50]``, flat +23.8 ps).


Scan controls
-------------

Base C's flow leaves ``scan_mode`` and ``scan_en`` free from the clock tree
on, bounded by one clk period. The derivative's flow times ``func_aged.sdc``,
which holds both at 0, and adds the shift mode of ``shift_aged.sdc`` as two
scenes of its own (slow and fast) before every setup and hold repair, so the
ECO repairs shift hold beside functional timing and shift setup is checked
at 100 MHz. To compare, the derivative was laid out once more from the
settings of ``route-compact-4`` with base C's handling (``make CONFIG=compact SCAN_CONTROLS=free``,
run ``route-compact-4-free``); it had to be routed past the detailed-route
gate (``ROUTE_GATE_WNS=-100``), which a release layout never is.

================================  ===============================  ===============================
figure                            base C's handling                derivative's handling
                                  (``route-compact-4-free``)       (``route-compact-4``)
================================  ===============================  ===============================
worst setup, clock tree stage     -174.4 ps, ``scan_mode`` ->      +27.3 ps, ``u_scatter.hold_q``
                                  ``u_encoder.u_byte_packer.``     (clk group)
                                  ``current_q[16]`` through the
                                  reset logic (the one-period
                                  bound); TNS -39,689 ps
worst setup, global route         -82.6 ps, TNS -20,215 ps         +40.7 ps, TNS 0
ECO, before                       -59.4 / -9.7 ps, 14 limit        +46.3 / -17.2 ps, no limit
                                  misses                           miss
ECO repair cells                  1,073 hold buffers, 128 cells    962 hold buffers, 87 cells
                                  resized for hold, 176 for        resized, none for setup
                                  setup and limits
ECO, after                        +12.6 / +15.1 ps, 14 limit       +38.5 / +14.6 ps, no limit
                                  misses                           miss
================================  ===============================  ===============================

Under base C's handling the clock tree stage's worst path is the same kind
as in base C (-185.4 ps there): ``scan_mode`` through the reset
multiplexers, whose bound sign-off never times, and the repairs at global
routing and in the ECO spent their effort on it and on the scan control
nets' limits. The free run's ECO figures count the bound's paths too. The
derivative's handling keeps the repairs on the paths that sign-off times.


Hold margins
------------

The ECO step times SRAM inputs and registers behind input ports with more
hold uncertainty than the SDC's 8 ps, by the gap between the flow's
extraction and sign-off's. On layout ``route-compact-2`` we timed every such
end in ``func_aged`` at FF on the flow's SPEF and on sign-off's (run
``slack-compact-2``) with ``flow/hold_gap.tcl`` and compared them end by end
with ``flow/hold_gap.py``:

::

   ports  ends  353  worst flow   18.0  worst sign-off   16.0  largest gap  +2.6 ps at u_output_slice.out_beat_q[123]$_DFFE_PP_/D
   sram   ends  373  worst flow   20.2  worst sign-off   17.6  largest gap  +3.9 ps at u_work_buffer1.u_bank0_data.u_macro/wd_in[116]
   all    ends    1  worst flow   15.0  worst sign-off   14.2  largest gap  +0.8 ps at -

Both gaps are under base C's (2.8 and 4.7 to 5.3 ps), and base C's SRAM gap
moved by 0.6 ps between two layouts, so the derivative keeps base C's 11 ps
at port-fed registers and 13 ps at SRAM inputs. The stream inputs need more
for another reason. The hand-off timing model reads their hold below the
flat block's, because it counts from the clock tree's extremes, and on
``route-compact-2`` it read -1.9 ps at ``s_axis_tdata[28]`` in ``func_aged``
at FF (flat +11.7 ps, the model up to 13.7 ps under). The derivative asks at
least +5 ps there (design review DR-48), so the 297 registers behind the
stream inputs take 21 ps, and ``checks/model_budgets.py`` fails a stream
input under the derivative's +5 ps (``MODEL_STREAM_HOLD_MIN``; seen to fail on
base C's views at +0.6 ps and by sign-off's fault
``compact_stream_hold_short``). On ``route-compact-4`` the model read +15.7
ps at ``s_axis_tdata[30]`` (flat +30.3 ps), and on the release layout
``route-compact-5`` +9.5 ps at ``s_axis_tdata[50]`` (flat +23.8 ps).

The same compare on ``route-compact-4`` (sign-off's SPEF of run
``record-compact-d31524b``) and on the release layout ``route-compact-5``
(run ``record-compact-5``):

::

   route-compact-4
   ports  ends  353  worst flow   19.5  worst sign-off   19.5  largest gap  +2.5 ps at u_output_slice.out_beat_q[99]$_DFFE_PP_/D
   sram   ends  378  worst flow   20.1  worst sign-off   16.3  largest gap  +4.2 ps at u_work_buffer0.u_bank0_data.u_macro/wd_in[22]
   all    ends    1  worst flow   15.1  worst sign-off   14.0  largest gap  +1.1 ps at -
   route-compact-5
   ports  ends  353  worst flow   20.8  worst sign-off   20.7  largest gap  +2.5 ps at u_input_slice.beat_data_q[32]$_DFFE_PP_/D
   sram   ends  395  worst flow   20.4  worst sign-off   17.0  largest gap  +4.0 ps at u_work_buffer0.u_bank1_data.u_macro/wd_in[101]
   all    ends    1  worst flow   15.1  worst sign-off   12.6  largest gap  +2.5 ps at -

Both gaps stay inside their allowances of 3 and 5 ps on both layouts.


Before and after
----------------

================================  ======================  ======================
figure                            base C, 1.6             compact, 1.7
                                  (clean-f047a6c)         (route-compact-5)
================================  ======================  ======================
die                               229.068 x 144.99 um,    162.972 x 162.81 um,
                                  33,212.6 um2            26,533.5 um2
rows left by the macros' halos    20,561 um2              14,463 um2
placed standard cells             49,992                  50,377
  flops / clock tree cells        12,624 / 871            12,624 / 855
  transition buffers / fan-out    2,587 / 771 / 318       2,129 / 771 / 318
  trees / scan enable tree
  hold cells (buffers + delay     1,191 (96 + 1,095)      2,052 (117 + 1,935)
  cells)
  spare and tie cells             840                     840
  other logic cells               30,790                  30,788
cell area (um2)                   8,795.0                 8,798.3
cells in their rows               42.8%                   60.8%
setup func_aged SS / func SS      +37.2 / +85.8 ps        +25.8 / +57.8 ps
hold func_aged FF / func FF       +13.5 / +16.5 ps        +12.7 / +15.4 ps
hold shift_aged FF / shift FF     +13.5 / +16.5 ps        +12.7 / +15.4 ps
clk skew SS / FF                  54.3 / 32.0 ps          63.5 / 37.2 ps
clk insertion SS / FF             332.4 / 198.7 ps        335.7 / 196.8 ps
worst clock pin transition SS     47.8 ps                 47.0 ps
logic power at the workload       11.00 mW                10.90 mW
  registers / clock tree /        5.46 / 3.19 / 1.08 /    5.49 / 3.16 / 1.03 /
  repair / spares / other         0.001 / 1.27            0.001 / 1.24
power at the workload             75.90 mW                75.82 mW
IR drop VDD / VSS, first slot     0.88% / 1.22%           1.03% / 1.29%
global route overflow             0                       0 (3 gcell edges one
                                                          track over the
                                                          adjusted capacity on
                                                          the first route)
wire length M2 / M3 / M4 (um)     57,880 / 92,694 /       53,709 / 93,635 /
                                  93,820                  80,190
wire length M5 / M6 / M7 (um)     55,361 / 77,303 /       60,396 / 70,420 /
                                  30,580                  35,372
wire length in all (um)           407,637                 393,720
vias                              580,811                 578,942
page interval, workload           4,174 cycles            4,174 cycles
================================  ======================  ======================

The derivative's column is from run ``record-compact-5`` (sign-off's power,
slack, routing and placement checks on ``route-compact-5``), ``make
CONFIG=compact cell-groups`` on that run's power check, and the own clock
report of the layout, and the drop from sign-off's ``ir`` check of run
``clean-9b3dee1`` on the same layout. The rows that the halos leave are summed from
each DEF's rows. The same cells fill 61% of the derivative's rows against
43% of base C's, and the wire is only 3.4% shorter: M4 and M6, which carry
the east-west runs, lost 13% and 9%, and M5 and M7, which carry the
north-south runs of the square, gained 9% and 16%. The derivative's hold
cells nearly doubled, because the shift scenes pad the scan hops that base
C's flow also padded, and the stream inputs' 21 ps pad the registers behind
them; the padding on ``m_axis_tready`` is what sets the worst setup path
below. The logic power fell by 0.10 mW.


Worst paths, routed
-------------------

From the timing reports of run ``record-compact-5`` (sign-off's
extraction, propagated clocks):

::

   setup, func_aged SS
     25.8 ps  m_axis_tready -> u_output_slice.out_beat_q[66]
     26.0 ps  m_axis_tready -> u_output_slice.out_beat_q[73]
     26.5 ps  m_axis_tready -> u_output_slice.out_beat_q[38]
   hold, func_aged FF
     12.7 ps  u_merger.u_queue_a.g_entry[4].entry_q[56] -> u_merger.u_select.head_a_q[47]
     14.0 ps  u_merger.u_queue_b.crossing_word_q[144] -> u_merger.u_queue_b.g_entry[2].entry_q[144]
     14.1 ps  u_dedup.g_entry[10].entry_q[49] -> u_dedup.g_entry[3].entry_q[10]

The worst setup paths start at the ``m_axis_tready`` port, 350 ps into the
cycle, and fan out through two buffer trees of 36 and 38 loads to the output
beat's 128 registers. Two of the ECO's hold cells (HB2 at 59 ps and HB1 at
33 ps) lie on the path, from the 21 ps of hold uncertainty at registers
behind stream inputs; on ``route-compact-4``, with the same margins, the
path read +38.2 ps. The worst hold paths are short register-to-register
paths inside one leaf, padded to the ECO's margin.


Drop in each slot
-----------------

The controller's slots stand about 163 um apart, no multiple of the 50 um
bump pitch, so each slot of the row sees the bump array at another offset
(design review DR-47). Sign-off's configuration holds the first slot's feed
points. ``make CONFIG=compact slot-drop`` shifts the array west by 163, 326
and 489 um modulo the pitch, writes each slot's feed points with
``flow/power_sources.tcl`` into a copy of the configuration
(``flow/slot_config.py``) and runs sign-off's ``ir`` check alone on it, with
its own power check of the workload. On the release layout
``route-compact-5`` (runs ``slot-drop-1`` to ``slot-drop-3``, working tree
at commit 8b0337a; the first slot from run ``clean-9b3dee1``):

=========  ============  ================  =============  ==========================================
slot       shift (um)    feed points       VDD            VSS
                         VDD / VSS
=========  ============  ================  =============  ==========================================
1          0             154 / 108         1.03%          1.29%, ``u_work_buffer0.u_bank0_pos``
2          163           126 / 108         1.04%          1.43%, ``u_work_buffer0.u_bank1_pos``
3          326           126 / 132         1.08%          1.03%
4          489           126 / 108         1.10%          1.62%, ``u_work_buffer0.u_bank0_pos``
=========  ============  ================  =============  ==========================================

Every slot stays under the 2.5% limit. The fourth slot is the worst: its
VSS bumps stand furthest from the west outer column, whose position macro
carries the worst point, as the review had worked out. The drop rests on the
SRAMs' estimated power, so it is an estimate too.


DRC draws
---------

Sign-off's deck cuts the derivative's die into 17 x 17 windows of about
9.6 um and runs on 58 of them a run, drawn by its seed. Seed 1 ran in run
``clean-9b3dee1`` and seeds 2 to 14 as ``signoff run
signoff/calambac_dict_compact.toml --only drc --seed N -j 3`` on the GDS of
``route-compact-5`` (runs ``drc-compact-2`` to ``drc-compact-14``, in a
clone at commit d31524b whose build held that GDS and DEF, byte-equal to the
clean run's DEF). All fourteen passed with 0 violations; each found between
61,382 and 63,388 markers in the 14 rules that sign-off does not judge.
``runs/drc_windows.py`` (now with ``-rd die=162.972x162.81`` for this die)
counted the windows:

::

   calambac_dict_compact: 58 windows; cumulative 58 of 289
   drc_seed2: 58 windows; cumulative 102 of 289
   drc_seed7: 58 windows; cumulative 170 of 289
   drc_seed14: 58 windows; cumulative 193 of 289
   windows wholly over a macro: 0, checked 0
   windows partly over a macro: 132, checked 47
   windows clear of the macros: 157, checked 146

The fourteen draws checked 193 of the 289 windows. The 96 that no draw
checked are listed below by column and row from the south-west corner
(column, row); 85 of them lie partly over an SRAM, where the draws fall
less often, as on base C, and 11 are clear of the SRAMs.

Partly over an SRAM:

::

   0,0 0,1 0,3 0,4 0,5 0,6 0,7 0,8 0,9 0,10 0,11 0,12 0,13 1,1 1,5 1,6 1,7
   1,8 1,9 1,11 1,12 4,0 4,1 4,2 4,5 4,6 4,8 4,9 4,10 4,11 4,12 5,0 5,1 5,2
   5,3 5,4 5,5 5,9 5,10 5,11 5,12 7,2 9,0 9,1 9,2 11,0 11,1 11,2 11,3 11,5
   11,6 11,7 11,8 11,9 11,10 11,11 11,12 11,13 12,0 12,1 12,2 12,3 12,6 12,7
   12,8 12,9 12,10 12,11 15,5 15,6 15,7 15,8 15,9 15,11 16,0 16,2 16,4 16,6
   16,7 16,8 16,9 16,10 16,11 16,12 16,13

Clear of the SRAMs:

::

   0,15 0,16 1,15 1,16 2,0 2,16 10,16 13,5 16,14 16,15 16,16


Release runs
------------

#. ``signoff run signoff/calambac_dict_compact.toml --record --only
   bench,size,placement,routing,power,slack,constrained,exceptions,goals``
   on the working tree's release layout ``route-compact-5`` (run
   ``record-compact-5``, commit 8b0337a) renewed the derivative's 15
   figures in ``runs/signoff.csv`` and passed those nine checks, goals 11 of
   11 (commit 9b3dee1). Base C's recorded figures were left as release 1.6
   wrote them, since its layout is the same to the byte.
#. ``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a fresh clone with an
   empty build folder (run ``clean-9b3dee1``, 125 minutes) built base C and
   then the derivative from synthesis, wrote both hand-offs (model budgets
   and abstract checks PASS), and gave for each configuration SIGNOFF PASS
   with the release bars, 31 checks passed (frozen, antenna and levels not
   applicable), the record check 17 of 17 and nothing open. The clone was
   made at commit 5662fb4 and moved to 9b3dee1, which adds only the
   derivative's recorded figures, while the base flow ran and before any
   sign-off check. Base C's final DEF had sha256 ``410da15d...``, release
   1.6's, and the derivative's equalled the working tree's
   ``route-compact-5``. Every own check of both passed: floorplan (61.10%
   and 48.59% starting utilization), SLVT 0.00%, derates, clock reports at
   both corners, gate reports, scan shift (16 chains, 928 shift cycles),
   reset X-check, and the spare check on the placed and the final layouts
   (every register within 15.9 um of a spare of each type in the
   derivative, 19.0 um in base C); the random-start runs, the ENTRIES wrap
   bench and the sorter bench ran once, with base C, since the RTL is
   shared.
#. The derivative's committed views were written by ``make CONFIG=compact
   views`` on ``route-compact-5`` and passed sign-off's ``rebuilt`` check
   (7 of 7) against the clean clone's hand-off; base C's views are release
   1.6's and passed it too.
#. CI was not run by hand on the final commit; it runs on the landing.
   ``make CONFIG=compact compact-ci`` passed on its own in the working tree
   (constraint and floorplan checks at global placement, sign-off's early
   check).

Base C's three release steps are therefore the one clean run above; its
separate ``--record`` and ``--release`` runs of release 1.6 stand
(``release-f047a6c``).


Open items
----------

- DRC: the fourteen draws checked 193 of the derivative's 289 windows; the
  96 that no draw checked (85 partly over an SRAM) are listed in section
  DRC draws, and no sign-off check covers them. The router's own check
  found 0 violations on the whole die.
- The abstract's supply pins are the first slot's; slots 2 to 4 of the
  controller's row see the bump array at other offsets, and no abstract
  for them is written (section Drop in each slot).
- The derivative departs from the requirements' outline rule, 1.6:1 at 50%
  starting utilization, by the release plan (design review DR-49).
- The SRAMs' clock lead control aims at 10 ps because routing added up to
  37 ps to the lead on ``route-compact-3``; the derivative's insertion at
  SS is 335.7 ps of the 340 ps allowed.
- The scan control comparison (section Scan controls) was run on the
  settings of ``route-compact-4``, before the lead buffers became BUFx4.
- Logic power 10.90 mW leaves 0.10 mW under the derivative's 11.0 mW.
- CI was not run by hand on the final commit.
