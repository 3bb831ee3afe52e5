Calambac-DICT release 1.8 record
================================

Release 1.8 repairs two faults of the clk domain's schedule and status, lays
out base C and the compact derivative again from the repaired RTL, and holds
the clk insertion delay in the own clock report to the 340 ps that the
release targets state. The function, outline, pins, grid, spare plan and
targets of both configurations are those of releases 1.6 and 1.7.
Placement and global-route figures below are the flow's; routed figures are
sign-off's unless a line names the flow's own extraction.


RTL repair
----------

**BUSY while a page is received.** The sequencer counted a page in BUSY from
its first pair, which the input slice hands on only when a second pair
arrives or the page pads, and a null beat hands on nothing. A source gap
after a page's first beat therefore left STATUS.BUSY at 0 until the page's
second value pair or its ``tlast``. The input slice now reports
``page_receiving`` from the edge that accepts a page's first beat until its
padding and guard are over, by when its first pair has reached the
sequencer, and the sequencer's BUSY takes it in.

**The load behind a one-pass page.** The load grant needed the pending
registers empty, and a loaded page of one pass stayed in them until its pass
started, which waits for the previous index page. A third page was then not
taken in for as long as that index page was held, although a work buffer was
free. A loaded one-pass page whose pass cannot start at once now moves to the
active registers with its pass still to run. Its pass starts under the same
condition as before, so no page starts later, and the grant follows its rule
again: no page loading and a work buffer free.

Both tests were written from the fault reports, in the testbench's ``apb``
and ``backpressure`` runs, and failed on the RTL before the repair (each
case seen with the simulator's error limit raised, since the first failure
ends a run)::

   BENCH FAIL at 16815217: BUSY in a source gap after a first value beat: 12 of 12 STATUS reads without BUSY, the first 00000008 at 16483217, 277 ns after the first beat
   BENCH FAIL at 18025217: BUSY in a source gap after a first null beat: 12 of 12 STATUS reads without BUSY, the first 00000008 at 17693217, 277 ns after the first beat
   BENCH FAIL at 20306208: full_then_short.txt page 1 (10 values right behind it) not taken in 2000 clk cycles while one-pass page of 0 values waited for its last pass
   BENCH FAIL at 22816870: full_then_short.txt page 1 (10 values right behind it) not taken in 2000 clk cycles while one-pass page of 1 value waited for its last pass
   BENCH FAIL at 25326699: full_then_short.txt page 1 (10 values right behind it) not taken in 2000 clk cycles while one-pass page of 8 values waited for its last pass

On the repaired RTL every run of ``make sim`` passed (12 of 12, 11.9 s of
simulation against the budget of 40 s), and the third page was taken 27 clk
cycles after it was offered behind each one-pass page (44 behind the
two-pass page that the run had before). The page intervals did not move:
``FIGURE page_cycles`` read 4,174 in the workload run and 4,633 in the
patterns run, as in release 1.7. The tests ran at ``RUN_LENGTH`` 4 only.


Base C
------

**route-1.8-base-1.** Base C's flow as released, on the repaired RTL. The
clock tree stage read -150.6 ps on ``scan_mode`` paths, which sign-off holds
constant, and -47.5 ps on real clk paths. At global routing the setup repair
took its target as out of reach and stopped early, and the stage ended at
-48.3 ps on ``u_scatter.g_bank[3].u_queue.fill_q[4]`` -> ``u_scatter.hold_q``
(a launch 61 ps late behind a clone of the scatter's gate) and
``u_output_slice.index_phase_q`` -> the byte packer, under the -20 ps gate of
detailed routing, which stopped the run. Release 1.6's layout of the old RTL
had met +0.9 ps there with the same flow.

**route-1.8-base-2.** Base C now times ``func_aged.sdc`` with the scan
controls held from the clock tree on and repairs shift hold in scenes of its
own, as the derivative has done since release 1.7, where the comparison on
the derivative had read -82.6 ps at global routing with base C's handling
and +40.7 ps with this one. The clock tree stage read -52.8 ps, global
routing +38.9 ps after its repairs, and the ECO went from +42.6 / -18.3 ps
to +43.6 / +15.0 ps (setup / hold) on the flow's extraction with 736 hold
buffers. The router left 0 violations. The own clock report read 57.8 ps of
skew and 302.6 ps of insertion at SS (34.9 and 179.3 ps at FF), and the
model check passed. This is the release layout.


Compact derivative
------------------

Every run below starts from the same placement and global route (setup
+69.8 ps at global routing) and differs from the ECO on.

==========================  =====================================  ===========  ==========  ==========================
run                         ECO                                    flow setup   clk skew /  what failed
                                                                   / hold (ps)  insertion
                                                                                SS (ps)
==========================  =====================================  ===========  ==========  ==========================
``route-1.8-compact-1``     release 1.7's                          +58.9 /      65.3 /      clk insertion 341.2 ps;
                                                                   +15.1        341.2       pclk transition 52.8 ps
                                                                                            at six leaf inputs
``route-1.8-compact-2``     pclk repeater; 21 buffers above the    +79.7 /      58.2 /      hold of ``scan_in[7]``
                            late registers one size stronger       +10.2        325.9       10.2 ps, 6 ps under the
                                                                                            ECO's
``route-1.8-compact-3``     as 2, constraints read again after     +15.6 /      not run     setup on
                            the clock changes                      +14.9                    ``m_axis_tready``
``route-1.8-compact-4``     as 3 with the weakest buffers alone    +16.7 /      not run     setup on
                                                                   +14.9                    ``m_axis_tready``
``route-1.8-compact-5``     pclk repeater; the weakest buffers     +58.9 /      58.5 /      model hold -2.5 ps at
                            above the late registers (five)        +14.9        334.4       ``s_axis_tdata[30]``
``route-1.8-compact-6``     as 5, 35 ps of hold uncertainty        +32.9 /      58.5 /      nothing
                            behind the stream inputs               +14.9        334.4
==========================  =====================================  ===========  ==========  ==========================

**Clock.** On ``route-1.8-compact-1`` the latest registers
(``u_index_store.wdata_q``, ``u_merger.u_select.head_b_q``) hung below a
branch that zig-zags from the root at (80, 5) um to (79, 87), back to
(78, 56) and out to (126, 37), through two BUFx4 levels. The pclk root stands
at its port on the south edge, as every clock root does, and the pclk
registers had been placed 70 to 92 um north of it, so a BUFx24 root drove
80 um of trunk to nine leaf buffers. The ECO now puts a repeater of the
strongest size halfway from such a root to its loads when the strongest size
alone misses the slew, and makes the weakest clock buffers above every
register later than 335 ps one size stronger.

**Budgets.** The ports' budgets count from a register near the mean clock
arrival, and the ECO picks it when it reads the constraints. Making all 21
buffers above the late registers stronger (``-2``) took 9 ps off the mean,
and the final timing read the hold of ``scan_in[7]`` at 10.2 ps, 6 ps under
the ECO's figure. Reading the constraints again after the clock changes
(``-3``, ``-4``) gave the ECO the final budgets, and its hold repair then
padded ``m_axis_tready`` itself (an HB2 of 70 ps ahead of its fan-out to the
output slice), which cost the output slice's early registers about 45 ps of
setup. The weakest buffers alone (``-5``) leave the mean where it was, and
the ECO keeps reading the constraints once, as in release 1.7.

**Stream hold.** On ``-5`` the hand-off model read the stream inputs' hold
at -2.5 ps at ``s_axis_tdata[30]`` in ``func_aged`` at FF (flat +13.8 ps),
against the +5 ps asked of it, with 21 ps of ECO hold uncertainty behind the
stream inputs. With 35 ps (``-6``) it read +14.2 ps at ``m_axis_tready``
(flat +30.5 ps), and the flow's setup fell from +58.9 to +32.9 ps.


Before and after
----------------

======================================  ===============  ===============  ===============  ===============
figure                                  base C, 1.6      base C, 1.8      compact, 1.7     compact, 1.8
                                        (clean-f047a6c)  (clean-fe2b0e4)  (clean-9b3dee1)  (clean-fe2b0e4)
======================================  ===============  ===============  ===============  ===============
placed standard cells                   49,992           50,191           50,377           50,929
cell area (um2)                         8,795.0          8,822.5          8,798.3          8,912.9
setup func_aged SS / func SS (ps)       +37.2 / +85.8    +55.4 / +100.3   +25.8 / +57.8    +50.8 / +83.5
hold func_aged FF / func FF (ps)        +13.5 / +16.5    +13.0 / +15.7    +12.7 / +15.4    +12.6 / +15.0
clk skew / insertion SS (ps)            54.3 / 332.4     57.8 / 302.6     63.5 / 335.7     58.5 / 334.4
clk skew / insertion FF (ps)            32.0 / 198.7     34.9 / 179.3     37.2 / 196.8     37.4 / 196.6
worst clock pin transition SS (ps)      47.8             45.0             47.0             45.3
gate enables setup SS / hold FF (ps)    +48.1 / +94.3    +65.3 / +83.0    +89.1 / +94.8    +133.0 / +91.7
logic power at the workload (mW)        11.00            11.05            10.90            10.96
power at the workload (mW)              75.90            75.96            75.82            75.88
IR drop VDD / VSS, first slot           0.88% / 1.22%    0.73% / 1.22%    1.03% / 1.29%    1.18% / 1.29%
wire length (um)                        407,637          418,525          393,720          391,434
vias                                    580,811          582,768          578,942          574,144
stream input hold, model FF (ps)        +0.6             +5.4             +9.5             +14.2
page interval, workload (cycles)        4,174            4,174            4,174            4,174
======================================  ===============  ===============  ===============  ===============

Base C's setup grew by 18 ps. With the scan controls held in its flow, its
repairs work on real paths from the clock tree on, and its worst path
is the input slice's count (``beat_keep_q[5]`` -> ``count_q[9]``) where
release 1.6's was the select loop. Its insertion fell by 30 ps with the new
tree. The derivative's setup grew by 25 ps; its worst path is still
``m_axis_tready`` into the output slice (``out_beat_q[144]``) through the
hold padding of the stream inputs, and its hold cells grew with the 35 ps
behind those inputs (1,053 hold buffers in the ECO against 990), which
took the logic power up by 0.06 mW. The model's stream input hold is that
of the hand-off's ``func_aged`` model at FF. The worst hold ends are a dedup register
into ``u_work_buffer0.data_q[78]`` in base C and ``scan_in[11]`` into
``u_merger.u_queue_b.crossing_word_q[83]`` in the derivative.


DRC draws
---------

Sign-off's deck runs on 69 of base C's 345 windows and on 58 of the
derivative's 289 a run, drawn by its seed. Seed 1 ran in run
``clean-fe2b0e4`` and seeds 2 to 14 as ``signoff run CONFIG --only drc
--seed N -j 3`` on the working tree's release GDS of each configuration
(runs ``drc-1.8-base-2`` to ``-14`` and ``drc-1.8-compact-2`` to ``-14``),
whose DEFs equal the clean run's and whose GDS differ from the clean run's
only in the date fields of their headers. All 28 passed with 0 violations;
each found between 76,246 and 79,851 markers (base C) and between 59,639
and 62,882 (derivative) in the 14 rules that sign-off does not judge.
``runs/drc_windows.py`` counted the windows::

   calambac_dict: 69 windows; cumulative 69 of 345
   drc_seed7: 69 windows; cumulative 187 of 345
   drc_seed14: 69 windows; cumulative 219 of 345
   windows wholly over a macro: 16, checked 2
   windows partly over a macro: 151, checked 70
   windows clear of the macros: 178, checked 147

   calambac_dict_compact: 58 windows; cumulative 58 of 289
   drc_seed7: 58 windows; cumulative 171 of 289
   drc_seed14: 58 windows; cumulative 194 of 289
   windows wholly over a macro: 0, checked 0
   windows partly over a macro: 132, checked 46
   windows clear of the macros: 157, checked 148

The windows that no draw checked, by column and row from the south-west
corner (column, row):

Base C, 126 windows, wholly over an SRAM:

::

   4,5 4,6 4,8 4,9 4,10 4,11 4,12 18,5 18,6 18,8 18,9 18,10 18,11 18,12

Base C, partly over an SRAM:

::

   0,0 0,1 0,3 0,4 0,5 0,6 0,7 0,8 0,9 0,10 0,11 0,12 0,13 1,1 1,2 1,5 1,6
   1,8 1,9 1,11 1,12 3,2 3,7 3,9 3,13 4,0 4,1 4,2 4,13 5,5 5,9 5,10 5,13 8,0
   8,1 8,2 9,2 10,0 10,1 10,2 10,3 11,1 12,0 12,1 12,2 12,3 13,1 14,1 14,2
   14,3 18,1 18,2 18,3 18,4 19,2 19,3 19,7 19,8 21,0 21,2 21,3 21,6 21,7 21,8
   21,10 21,11 21,12 21,13 22,0 22,1 22,2 22,3 22,4 22,5 22,6 22,7 22,8 22,9
   22,10 22,11 22,13

Base C, clear of the SRAMs:

::

   1,14 2,0 2,1 2,2 2,3 2,4 2,5 2,6 2,7 2,8 2,9 2,10 2,12 2,13 2,14 3,14
   4,14 5,14 6,14 7,13 16,0 17,0 17,1 20,0 20,2 20,7 20,8 20,9 20,12 21,14
   22,14

Derivative, 95 windows, partly over an SRAM:

::

   0,0 0,1 0,3 0,4 0,5 0,6 0,7 0,8 0,9 0,10 0,11 0,12 0,13 1,5 1,6 1,7 1,8
   1,9 1,11 1,12 4,1 4,2 4,5 4,6 4,8 4,9 4,10 4,12 4,13 5,0 5,1 5,2 5,3 5,4
   5,5 5,6 5,9 5,10 5,11 5,12 5,13 7,2 9,0 9,1 9,2 11,0 11,1 11,2 11,3 11,5
   11,6 11,7 11,8 11,9 11,10 11,11 11,12 12,0 12,1 12,2 12,3 12,6 12,7 12,8
   12,9 12,11 15,4 15,5 15,6 15,7 15,8 15,9 15,10 15,11 15,13 16,0 16,2 16,4
   16,6 16,7 16,8 16,9 16,10 16,11 16,12 16,13

Derivative, clear of the SRAMs:

::

   0,15 0,16 1,15 1,16 2,16 10,16 16,14 16,15 16,16

The draws fall on windows over the SRAMs less often, as in releases 1.6 and
1.7. The router's own check found 0 violations on both whole dies.


Release runs
------------

#. ``signoff run signoff/calambac_dict.toml --record --only
   bench,size,placement,routing,power,slack,constrained,exceptions,goals``
   on the working tree's layout ``route-1.8-base-2`` (run ``record-1.8-base``,
   at commit 66fd058) renewed base C's 15 figures in ``runs/signoff.csv``
   (commit 2d0017f) and passed the nine checks, goals 10 of 10. The same on
   ``route-1.8-compact-6`` (run ``record-1.8-compact``, at commit cd8593f)
   renewed the derivative's (commit fe2b0e4), goals 11 of 11.
#. ``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a fresh clone with an
   empty build folder (run ``clean-fe2b0e4``, 86 minutes) built base C and
   then the derivative from synthesis, wrote both hand-offs (model budgets
   and abstract checks PASS), and gave for each configuration SIGNOFF PASS
   with the release bars, 31 checks passed (frozen, antenna and levels not
   applicable), faults 29 of 29 and 3 of 3, the record check 17 of 17 and
   nothing open. The clone was made at commit 7840f83 and moved to fe2b0e4,
   which adds only the recorded figures, while base C's flow ran and before
   any sign-off check. Both final DEFs equal the working tree's release
   layouts (sha256 ``d6da2000...`` and ``a0feee51...``); each GDS differs
   from the working tree's only in the date fields of its library and cell
   headers. Every own check of both passed: floorplan (48.58% and 61.09%
   starting utilization), SLVT 0.00%, derates, clock reports at both corners,
   gate reports, scan shift (16 chains, 928 shift cycles), reset X-check,
   and the spare check on the placed and final layouts (every register
   within 19.0 um of a spare of each type in base C, 16.9 um in the
   derivative); the random-start runs (12 of 12), the ENTRIES wrap bench and
   the sorter bench ran once, with base C, since the RTL is shared.
   The verdict lines of the run::

      PASS  faults       29 of 29 items passed, 648 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS calambac_dict: 31 passed; not applicable: frozen, antenna, levels
      PASS  faults       3 of 3 items passed, 4 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS calambac_dict_compact: 31 passed; not applicable: frozen, antenna, levels

#. The committed views of both configurations were written from the working
   tree's release layouts (``make layout-views``, commits 66fd058 and
   cd8593f) and passed sign-off's ``rebuilt`` check (7 of 7 each) against
   the clean clone's hand-offs. The abstracts and pin files did not change.
#. ``make CONFIG=compact slot-drop`` on ``route-1.8-compact-6`` (runs
   ``slot-drop-1.8-1`` to ``-3``): sign-off's ``ir`` alone with the bump
   array shifted by 163, 326 and 489 um read VDD / VSS 1.17% / 1.43%,
   1.22% / 1.21% and 1.24% / 1.60%, each PASS.


Open items
----------

- DRC: the fourteen draws checked 219 of base C's 345 windows and 194 of
  the derivative's 289; the 126 and 95 that no draw checked are listed in
  section DRC draws, and no sign-off check covers them.
- The abstract's supply pins are the first slot's; slots 2 to 4 of the
  controller's row see the bump array at other offsets, and no abstract for
  them is written.
- The derivative departs from the requirements' outline rule, 1.6:1 at 50%
  starting utilization, by the release plan (design review DR-49).
- The ECO reads the port budgets before it extracts the wires (section
  Compact derivative, Budgets); the derivative's 35 ps of stream hold
  uncertainty makes up for it on this layout only.
- The derivative's logic power, 10.96 mW, leaves 0.04 mW under its 11.0 mW;
  its clk insertion, 334.4 ps, leaves 5.6 ps under 340 ps.
- The repairs' tests ran at ``RUN_LENGTH`` 4 only, the block's value.
- Mutants 90 and 91, and the second draw's 3 and 96 (run
  ``mutants-seed2-30de603``), are argued equivalent by a reading of the 1.8
  RTL; release 1.6's bench-log comparison was not repeated.
- CI ran by hand as ``make ci THREADS=4`` in a fresh clone at commit
  28fc1b3 with an empty home folder (run ``ci-28fc1b3``, 35 minutes) and
  passed; ``.ci/run`` itself, which adds the package check, was not run by
  hand. Later commits change records and documents only.
