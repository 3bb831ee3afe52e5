Trial placement at RUN_LENGTH 8
===============================

Run ``trial-rl8``: the first synthesis and placement of the whole design, from
``make ci-flow reports picture`` on commit 5cd9b0a with the default
RUN_LENGTH. It gives the size count that the design review asks for (DR-10)
and the placed timing of the known paths (DR-12).

Floorplan
---------

Synthesis gave 8,262 um2 of standard cells, and the twelve macros take
8,427 um2. At 50% utilization and 1.6 to 1 that makes a core of 231.12 by
144.45 um (die 233.28 by 146.61 um), so a bank column of 126.1 um stands with
about 17 um to spare above it. The work bank columns sit on the west and east
edges with 20 um read channels, and the index banks stand in two facing pairs
on the south edge with 10 um channels and a 10 um gap for the clock entry.
After scan, repair and taps the core is 56.9% full.

Size
----

==============================================  ========
standard cells                                  count
==============================================  ========
synthesized, 14,328 of them registers           53,749
buffers for the 100 ps transition limit         7,568
port buffers                                    381
buffers and rebuilt logic of the setup repair   212
tie cells split by the repair                   90
placed cells, without 5,318 taps                62,000
==============================================  ========

Most of what placement adds is buffering for the grade's 100 ps data
transition, which the SS corner makes tight: 3,848 nets broke it after
global placement. The scan swap changes no count, since each flop becomes its
scan twin. No SLVT cell is used, and 2,565 of the placed cells are LVT and
59,435 RVT.

Timing
------

The placed design meets 943 ps in func_aged at SS with ideal clocks: WNS
+67.9 ps, TNS 0, hold +15.8 ps before any clock tree. The worst endpoints are
the merge select loop's compare registers and the feedback merge, the two
loops that the specification names as the tightest.

========  ======  ======================================================================================
slack ps  stages  start and end
========  ======  ======================================================================================
67.9      22      u_merger.u_queue_a.crossing_word_q[12] to u_merger.u_select.head_b_front_a_q[0]
76.6      20      u_merger.u_select.chosen_word_q[11] to u_merger.u_feedback.next0_parts_q[9]
79.8      20      u_merger.u_queue_b.crossing_word_q[11] to u_merger.u_select.front_b_head_a_q[0]
81.6      20      u_merger.u_feedback.word_q[119] to u_merger.u_feedback.next0_parts_q[11]
84.0      15      u_encoder.seek_q[0] to u_encoder.seek_q[6]
85.9      16      u_run_former.gather_q[1][85] to u_run_former.u_sorter.stage_q[0][228]
========  ======  ======================================================================================

The worst path leaves the crossing register of stream A's queue, fans out to
seven loads and then runs the 65-bit compare as a chain of AND-OR gates into
the select's precomputed compare register. From the report::

    104.1  104.1 v u_merger.u_queue_a.crossing_word_q[12]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    ...
            805.0   data arrival time
    -30.0   913.0   clock uncertainty
    -40.1   872.9   library setup time
             67.9   slack (MET)

The margin is 7% of the period, which the clock tree and the routed wires
still have to leave. The select compare stays the path to watch.

Checks
------

``make ci-flow`` passed: the CI checks (every query of the constraints
matches, no unconstrained endpoint or unclocked register, twelve legal
macros, every supply pin on its net and both grids connected), the floorplan
check on the global placement, and the equivalence of the global placement's
netlist (scan stitched, ``scan_en`` held at 0) with the RTL. The equivalence
check had to read unknown values of the RTL as free, because its reference
holds x from a constant and from an index. The floorplan check also passed on
the legal placement, with chains of 947 or 948 flops on clk and 112 on pclk,
and the project's SLVT share and derate checks passed on the placed netlist.

Both of our checks were seen to fail on bad inputs. The floorplan check, on a
copy of an earlier placement with one data macro mirrored and two north ports
swapped, reported the macro off the grid, facing away from its channel and
with 320 rows in its keep-out, 2,954 cells in keep-outs, and both ports out
of order. The CI check, on the constraints with one ``set_false_path`` to pins
that do not exist, stopped with ``constraint matches nothing: get_pins
u_no_such_unit.data_q*/D``.

An early sign-off run on this global placement's DEF passed every check that
such a run holds (lock, the tap rule, sdc, constrained and exceptions), for
the verdict SIGNOFF PARTIAL. It used a stand-in design description, since the
project's had not been written yet.

Not checked
-----------

Nothing is routed and no clock tree is built, so hold, skew, the clock layer
rule, DRC and the grid's vias (the M6 to M9 stacks are cut at 0.114 um
pitch) are still open. The power grid passes its connectivity check, but no
drop has been computed. The grid builder also warns that channels remain on
M6 between the upper straps, which needs a look before the drop analysis.
