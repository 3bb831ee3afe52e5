Grid vias, M7 straps and the drop
=================================

Runs ``route-rl4-3`` and ``route-rl4-4``, on the RTL of commit 2f83c05 like
the first whole sign-off, each judged by ``signoff run --only
decks,layout,timing``, and ``route-rl4-4`` then by a whole run. They followed up the two grid faults of that run: the
deck's markers in the stacks from M6 to M9, and the VSS drop.

Stack vias
----------

In ``route-rl4-2`` the stacks took the whole 1.6 um of the M9 strap as their
M7 pad (73 markers of M7.W.2, at most 0.64 um), and V6's 0.288 um bar cuts
stood 0.034 um apart (864 markers of V6.S.1-2-3, at least 0.045 um). With a
cut pitch of 0.34 by 0.114 um and two columns of cuts, ``route-rl4-3`` had a
0.628 um pad and 0.052 um between cuts, and DRC passed. Fewer cuts raised the
VSS drop from 3.16% to 3.52%.

M7 straps
---------

The stacks are the only way from M6 up to the mesh, and they stand only where
an M9 strap crosses an M6 strap. ``route-rl4-4`` replaces them with M7
straps, 0.544 um wide (under M7's widest shape and no even multiple of its
least width) every 10 um a net, joined to M6 with 3 by 7 cuts at 0.08 um
pitch and to M8 with the default arrays. The straps take about 11% of M7's
tracks, and routing, timing and DRC passed on them. This departs from the
plan's grid, in which M7 carries only signals and the clock trunks.

=================================  ============  ============  ============
figure                             route-rl4-2   route-rl4-3   route-rl4-4
=================================  ============  ============  ============
grid from M6 up                    stacks        stacks, 2     M7 straps
                                                 columns
DRC rules failed                   2 (937)       0             0
VSS drop, offset arrays            3.16%         3.52%         2.66%
VDD drop, offset arrays            1.88%         2.33%         1.44%
setup slack (ps)                   +40.0         +33.8         +37.3
hold slack (ps)                    +8.2          +9.8          +13.8
placed cells                       57,981        61,593        58,872
M7 wire (um)                       not read      not read      22,109
=================================  ============  ============  ============

In every run the worst VSS drop sits at the outer position macro of the
south-west corner, u_work_buffer0.u_bank0_pos (6.34, 22.94), the farthest
macro from the nearest VSS bump of the array.

Feed points
-----------

The drop is read with feed points where a bump array above the block would
feed it: a square array of 40 um for each rail, a 16 um pad on the nearest
strap of its net, and four points along each strap under the pad (96 for VDD,
60 for VSS). The two rails' arrays were offset by half a pitch in both
directions, which leaves the south corners of the core 25 um from the
nearest VSS bump.

With the rails alternating along each column of the same array (VDD at
10 um and VSS at 30 um from the south edge, both every 40 um) each corner has
a bump of each rail within 15 um, and ``route-rl4-4`` read 1.44% on VDD and
2.00% on VSS (96 and 72 points), so the drop passed.

Whole sign-off of route-rl4-4
-----------------------------

The whole run with ``--record`` then gave 26 checks passed and two failed,
neither of them the layout's::

    FAIL  structure    5 of 6 items passed
          fail unread_input: 31 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], ...
    FAIL  goals        1 of 2 items passed
          fail bench_max_page_cycles: 4633 (at most 4200)
    SIGNOFF FAIL calambac_dict (not signed off): 26 passed; failed: structure, goals

Setup slack was +37.3 ps and hold +13.8 ps, port skew 12.2 ps, clock pin
slew 24.1 ps, and drc, lvs, routing, ir and electrical all passed. The run
rewrote ``runs/signoff.csv`` with this layout's figures. The clock report
passed at both corners on the same layout: clk skew 55.2 ps and insertion
284.1 ps at SS (31.0 and 173.7 ps at FF), no trunk wire off M6 and M7 beyond
pin access, utilization 58.0% and 58,872 placed cells (+17.7% on the plan).

Not checked
-----------

Route-rl4-3 was not judged on function, logic or project checks, which
only the whole run of route-rl4-4 repeated. The placed count
moves by some 3,600 cells between these runs, almost all of it buffers of the
setup and hold repairs, although the netlist and the floorplan are the same.
