Own-check faults
================

Every check that the project writes for itself now has at least one planted
fault in the sign-off configuration (the ``[[fault]]`` entries at the end of
``signoff/calambac_dict.toml``). Sign-off copies the project and its build,
runs the check's own make target or script on the clean copy, plants the fault
in a second copy and runs it again. A fault is caught only when the check
passes on the clean copy, fails on the damaged one and prints the expected
text. Faults in constraints, the RTL and the model are patches. Faults in the
layout are scripts in ``tests/faults/`` that damage one built file of the copy:
databases through the router (``tests/faults/faults.mk``), the netlist, DEF and
SPEF in Python, and the grade file in Tcl. Each writes a new file and renames
it over the old one, so a linked build is never written through.

The build was made on this branch with ``make final THREADS=4`` from commit
7d024d4 and the own checks were run on it first, as ``make signoff`` runs them.
All passed::

    clock report: PASS (slow corner)
    clock report: PASS (fast corner)
    scan shift: PASS, 16 chains of 824/825/825/824/825/825/825/824/825/825/825/824/825/825/825/112 flops, 921 shift cycles, 1 s
    reset xcheck: PASS
    floorplan check: PASS (6_final.odb, die 229.068 x 144.990 um, starting utilization 49.92%, utilization 58.0%, 416 ports, 12483 scan flops in chains of ...)
    slvt_share: PASS, SLVT is 0.00% of cells (at most 25%)
    derate_report: PASS, every mode has the grade's products
    examples, 400 random pages, 113 pages in 17 vector files: 0 failures

At the slow corner the clock report read 55.2 ps of clk skew and 284.1 ps of
insertion. The CI check passed on the clean copy of the faults run.

Faults and verdict
------------------

Run ``faults`` of ``signoff run signoff/calambac_dict.toml --only faults -j 4``
at commit 9c93f5f, on the build above::

    PASS  faults       17 of 17 items passed, 151 s
    SIGNOFF PARTIAL calambac_dict (not signed off): 1 passed; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Damage
     - Printed by the check (the report's item)
   * - model_unsigned_order
     - model self-check
     - the model sorts a two's-complement page as unsigned
     - exited with 1 and printed "FAIL -1, 0, 1 in two's-complement order"
   * - reset_output_beat
     - reset X-check
     - the output pin register ``out_beat_q`` loses its reset (RTL copy only)
     - exited with 2 and printed 'reset xcheck: FAIL rtl'
   * - ci_unmatched_constraint
     - CI check
     - the rst_n bound names a synchronizer stage ``sync_q*`` that does not exist
     - exited with 2 and printed 'constraint matches nothing: get_pins u_clk_reset.u_sync.sync_q*/D'
   * - ci_half_matched_list
     - CI check
     - ``scan_mode`` misspelled in the list of scan controls
     - exited with 2 and printed 'constraint matches nothing: get_ports scan_mod, in get_ports {scan_en scan_mod}'
   * - ci_unconstrained_endpoint
     - CI check
     - the APB outputs lose their output delays
     - exited with 2 and printed 'ci check: FAIL timing setup: Warning: There are 34 unconstrained endpoints'
   * - ci_macro_off_grid
     - CI check
     - one work-buffer macro moved half a site east
     - exited with 2 and printed 'ci check: FAIL macro u_work_buffer0.u_bank0_data.u_macro is off the placement grid'
   * - ci_supply_pin_open
     - CI check
     - the VDD pin of one standard cell disconnected
     - exited with 2 and printed '/VDD is not on a POWER net'
   * - floorplan_turned_macro
     - floorplan check
     - index bank 0 turned from MY to R0 in its own place
     - exited with 2 and printed 'floorplan check: FAIL index banks 0 and 1 do not face each other'
   * - floorplan_pin_wrong_edge
     - floorplan check
     - the m_axis_tvalid pin moved from the north edge to the south edge
     - exited with 2 and printed 'floorplan check: FAIL port m_axis_tvalid is on the south edge, not north'
   * - floorplan_moved_outline
     - floorplan check
     - the die grown by 1.08 um to the east
     - exited with 2 and printed 'floorplan check: FAIL die width 230.148 um, not the frozen 229.068 um'
   * - floorplan_signal_on_m8
     - floorplan check, final layout
     - 5 um of M8 added to the routed net m_axis_tvalid
     - exited with 2 and printed 'floorplan check: FAIL signal net m_axis_tvalid is routed on M8'
   * - scan_hop_skipped
     - scan shift
     - one flop of chain 15 takes its scan input from ahead of its predecessor
     - exited with 2 and printed 'cannot be traced'
   * - scan_enable_tied
     - scan shift
     - the scan enable of the same flop tied low, which the trace does not see
     - exited with 2 and printed 'SCAN FAIL: 1 of 16 chains do not shift'
   * - clock_trunk_on_m4
     - clock report
     - 5 um of M4 added to the trunk net clknet_3_0_0_clk
     - exited with 2 and printed 'with a piece of 5.00 um (clknet_3_0_0_clk on M4)'
   * - clock_leaf_skew
     - clock report
     - the leaf net clknet_leaf_9_clk given ten times its extracted R and C
     - exited with 2 and printed 'clock report: FAIL clk skew'
   * - slvt_over_share
     - SLVT share
     - 14,719 of 58,872 cells swapped to SLVT in the final DEF, one more than 25%
     - exited with 1 and printed 'slvt_share: FAIL SLVT is'
   * - derate_unmultiplied
     - derate report
     - the aged late cell derate of the grade file set to the aging factor 1.060 alone
     - exited with 1 and printed 'has a late derate of 1.0600, not 1.113'

By hand, the skew fault read 99.7 ps of skew at the slow corner (insertion
328.6 ps, still under 350) and 70.5 ps at the fast one, so only the slow corner
fails. The SLVT fault is one cell over the limit, and the check printed
"SLVT is 25.00% of cells, above 25%" for 25.0017%.

Two checks that passed a bad input
----------------------------------

Two checks passed a damaged input when we first tried it, and each was fixed
in its own commit before its fault went in.

The floorplan check held M8 and M9 free of signal wire only in special wires,
so a signal routed on M8 by the router went unseen. It now walks the routed
wire of every signal net too (commit 6cc7a88). The CI check failed a query that
found nothing at all, but a list with one misspelled name still matched the
rest, and the timer only warned (``[WARNING STA-0366] port 'scan_mod' not
found``). It now queries each name of such a list on its own (commit 62c0f35).
Both checks still pass on the clean build, as the clean copies of the faults
run show.

.. list-table::
   :header-rows: 1

   * - Input
     - Before the fix
     - After the fix
   * - 6_final.odb with 5 um of M8 on m_axis_tvalid
     - floorplan check: PASS (6_final.odb, ...)
     - floorplan check: FAIL signal net m_axis_tvalid is routed on M8
   * - flow.sdc with ``get_ports {scan_en scan_mod}``
     - ci check: PASS (12 macros, constraints and endpoints, VDD and VSS)
     - ci check: FAIL constraints: ... constraint matches nothing: get_ports scan_mod, in get_ports {scan_en scan_mod}

What was not run
----------------

No fault carries ``release = true``. A release run cannot be narrowed
(``SIGNOFF ERROR: a release runs every check: drop --only``) and no whole run
was made on this build, so every fault runs in each faults run instead, which
takes about two and a half minutes with the final layout in the build. The
derate report is most of it, at about 50 s a copy.

The faults cover one failure of each rule named above. They do not cover
the utilization and placed-cell limits of the clock report, the keep-out, scan-chain and scan-enable rules of the floorplan check,
the macro overlap and grid connectivity rules of the CI check, or the netlist
half of the reset X-check.

Several expected texts hold names and figures of this layout (the clock nets
clknet_3_0_0_clk and clknet_leaf_9_clk, the 34 APB endpoints, the frozen die
width). A layout that renames those nets stops the damage script with an error,
which sign-off counts as a miss, so the fault has to be revisited then.

On the released layout
----------------------

The hand-off added three faults of its own (``handoff_underated_outputs``,
``handoff_pin_off_edge`` and ``handoff_pin_under_obstruction``, on the
checks of the timing models and of the abstract). All twenty
faults were caught again in the whole runs ``close-084bf89`` and
``clean-70a3720`` and in the release run ``release-70a3720``
(``PASS  faults  20 of 20 items passed``), with the clock nets named above
still in the layout.

Release 1.2
-----------

Release 1.2's layout renamed the clock nets, so the two clock faults now find
their net by query: ``clock_trunk_on_m4`` damages the net out of the clk root
buffer (``clknet_0_clk``), and ``clock_leaf_skew`` gives thirty times its R
and C to the clk leaf that clocks the most registers and nothing else. The
floorplan check now fails a starting utilization more than half a point over
50% only, since release 1.2's netlist starts at 47.90% in the frozen outline;
the four floorplan faults damage the outline, pins, macros and layers and are
caught as before. The clock gate bench got its own fault,
``gating_skid_always_open``, a patch that opens the output skid register's
gate in every cycle (``make gating-bench`` prints 'BENCH FAIL gate
u_output_slice.u_skid_gate'). In run ``close-4845e59`` all 21 faults were
caught::

   PASS  faults       21 of 21 items passed, 164 s

Release 1.6
-----------

The fold brought release 1.5's DONE fault into the mainline
(``done_load_cycle``, a page completing in the load cycle loses its DONE,
which the bench catches), and the ECO 2 binding fault left with its
configuration. The sorter bench got its fault, ``sorter_low_half``, which
plants mutant 8 of the mutant draw (``high_equal`` held at 0 in the sorter's
second column, first lane) and makes ``make sorter-bench`` print 'sorter
bench: seed 1 FAIL'. In runs ``record-6f518cd`` and ``clean-f047a6c`` all 28
faults were caught::

   PASS  faults       28 of 28 items passed, 1190 s

Release 1.7
-----------

The compact derivative's sign-off configuration carries three faults of its
own, for the checks that release 1.7 added; base C's 28 stay in base C's
configuration. ``compact_over_slot`` grows the derivative's die by 1.08 um to
the east, and the floorplan check prints 'die width 164.052 um, over the slot
of 163.0 um'. ``compact_index_bank_moved`` moves index bank 0 10.8 um east,
out from under its inner column, and the check prints 'index bank 0 is not
under the data macro of its inner column'. ``compact_stream_hold_short``
raises the hold tables of ``s_axis_tdata[0]`` by 20 ps in the derivative's
``func_aged`` FF model, and ``make CONFIG=compact model-budgets`` prints
'under the +5.0 ps asked of the model'. The same check, run by hand with
``MODEL_STREAM_HOLD_MIN=5`` on base C's views, failed at +0.6 ps at
``s_axis_tdata[30]``. In run ``record-compact-d31524b`` all three were
caught::

   PASS  faults       3 of 3 items passed, 7 s

Release 1.8
-----------

The clock report holds the clk insertion delay to 340 ps, the release
target, where it had held it to the 350 ps budget. Its new fault,
``clock_insertion_late``, gives the clk root net of the final SPEF 2.1 times
its extracted R and C (``tests/faults/clock_trunk_slow.py 2.1``). By hand on
base C's release layout, the latest register then read 345.6 ps, between the
two figures, and the report printed 'clock report: FAIL clk insertion 345.6
ps at u_dedup.g_entry\[2\].entry_q\[126\]$_DFF_P_/CLK, over 340 ps'
(with a clock transition failure beside it, as every change of the root net
brings). In run ``clean-fe2b0e4`` all 29 of base C's faults were caught,
this one among them, and the derivative's three::

   PASS  faults       29 of 29 items passed, 648 s
   PASS  faults       3 of 3 items passed, 4 s
