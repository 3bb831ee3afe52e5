Hold buffers on the scan hops
=============================

The routed block of ``route-rl4-4`` held 3,157 hold buffers and 7,315 slew
buffers among its 58,872 placed cells. The scan chains were stitched by
location after global placement, before the clock tree existed, so a chain
went from one flop to its neighbour whatever leaf or clock gate clocked each
of them. Runs ``scan-hold-0`` to ``scan-hold-2`` found where the hold buffers
went and moved the stitching to the clock tree stage. All three ran on the RTL
of commit 2f83c05 at RUN_LENGTH 4 with four threads, from the same synthesis,
floorplan and placement.

``scan-hold-0`` is the flow of commit 7d024d4 rebuilt in a fresh folder. Its
layout matches ``route-rl4-4`` in every count (58,872 placed cells, 3,157
``hold*`` and 7,315 ``load_slew*`` instances, 9,769 um2 of cells).

Where the hold buffers were
---------------------------

Each ``hold*`` instance of the routed netlist was traced forward through
buffers and inverters to the pins that it feeds and back to the cell that
drives it, with router scripts that were run from the build folder and are
not part of the repository. A buffer whose loads are all scan inputs (SI) sits on a scan hop,
either from a flop's QN or from a ``scan_in`` port buffer to the first flop
of a chain.

======================================  ==============
hold buffers in scan-hold-0             count
======================================  ==============
scan hops, flop to flop                 1,565
scan hops, ``scan_in`` to a chain       54
a scan hop and a function on one net    14
SRAM inputs (data, address, enables)    899
stream inputs into the input slice      531
other register inputs                   94
total                                   3,157
======================================  ==============

To see which mode and corner asks for each group, the clock tree stage of
``scan-hold-0`` was run again without its hold repair, and every endpoint was
timed in each mode's SDC at both corners on placement estimates. The table
gives the endpoints under 0 and under the flow's 10 ps hold margin. The ``shift``
modes give exactly the figures of the ``func`` modes. The SDFH's Liberty has
an SI hold arc with no condition beside the ones for SE high, so the timer
checks the scan hops in every mode, and the functional paths in shift too.

=========================  ===========  ===========  ===========  ===========
endpoints under 0 / 10 ps  func, FF     func_aged,   func, SS     func_aged,
(shift alike)                           FF                        SS
=========================  ===========  ===========  ===========  ===========
scan inputs (SI)           21 / 258     88 / 505     12 / 12      12 / 12
register data inputs       146 / 149    148 / 151    138 / 142    145 / 148
SRAM inputs                201 / 286    222 / 312    0 / 0        0 / 0
=========================  ===========  ===========  ===========  ===========

The scan hops are set by the fast corner in the aged modes. The late derate
of 1.113 times the capture clock path and the early 0.95 the launch path, and
only the part of the two paths that they share is given back. A hop inside one
leaf shares all but the leaf wire, so it keeps its slack, while a hop between
leaves of different branches loses up to 25 ps. The hops of the baseline
fell into these classes at FF in ``shift_aged``:

==========================  ======  ==========  ===========  ============
hop in scan-hold-0          hops    under 0     under 10 ps  worst (ps)
==========================  ======  ==========  ===========  ============
inside one leaf             7,919   0           0            +13.9
between sibling leaves      3,009   0           2            +8.3
between unrelated leaves    1,539   76          487          -10.9
from ``scan_in``            16      12          16           -40.2
==========================  ======  ==========  ===========  ============

The twelve scan inputs that fail at SS are the chain heads. Their port budget
starts at the mean clock arrival, and the first flop of a chain clocks later
than that, so these hops fail at both corners. The register inputs that fail
at both corners are nearly all the input slice's, fed from ``s_axis`` with a
minimum delay of 0. The SRAM inputs fail at FF only.

The slew buffers
----------------

Of the 7,315 ``load_slew*`` buffers, 7,159 come from the first limit repair
of the placement stage. On placement estimates it found 3,236 slew and 10
capacitance violations against the grade's 100 ps data transition at SS, and
counted another 1,078 nets that met the limit too narrowly for what routing
may add. The scan controls are free during that repair, so ``scan_en`` gets
its buffer tree there. The 7,267 slew buffers of the placed design, traced
back to the nets that they serve:

======================================  ======  ========
nets with slew buffers, placed          nets    buffers
======================================  ======  ========
``scan_en``, 12,488 loads               1       945
flop outputs                            1,530   1,974
nets into SRAM pins                     440     855
other gates and synthesis buffers       1,810   3,493
======================================  ======  ========

With every scan input cut, the same repair adds 6,667 buffers instead of
7,159, so the scan hops take about 490 of them. The rest serve the function
and the scan enable, and this work leaves them as they were.

Cause and fix
-------------

The clock tree stage now stitches every chain again once the tree stands and
before the repairs. The leaves are taken from west to east and cut into
fifteen stripes of 824 or 825 clk flops. In its stripe a chain starts in the
leaf that reaches furthest south, climbs the leaves of the stripe's west half,
comes back down those of the east half and ends in the other southmost leaf.
It runs through each leaf in one go, so the chains change leaf 540 times in
all, where the baseline's changed leaf at 4,548 of its 12,467 hops. The order
of the leaves in each half is then improved one leaf at a time against the
wire between them and the hold that each change of leaf loses, estimated from
the clock arrivals of the two leaves and of the net where their paths part.
The pclk chain is built the same way, and no chain ends on a synchronizer's
first stage. The old hops' buffers that drove nothing afterwards (78) are
removed.

After the new stitching (the clock tree stage of ``scan-hold-1`` and
``scan-hold-2``, timed before its hold repair) 11,927 hops stay inside one
leaf, 324 go between sibling leaves and 216 between unrelated ones, of which
36 are under 10 ps at FF in ``shift_aged`` and one under 0. The scan inputs
under the margin in that mode and corner fall from 505 to 50, and the register
and SRAM inputs stay as they were. The hops between flops are 24,237 um in
all, against 25,828 um before.

The price of a change of leaf was tried at the clock tree stage, with the
delay cells below, on the leaf order before the chain ends were moved to the
southmost leaves. A heavier price on the lost hold takes hold buffers off the
scan hops but lengthens the hops, and the limit repair then adds about as
many slew buffers, so the flow keeps an allowance of 10 ps and 4 um of wire
for each ps beyond it.

=====================================  =========  =========  =========  =========
clock tree stage                       wire only  10 ps,     0 ps,      0 ps,
                                                  4 um/ps    20 um/ps   60 um/ps
=====================================  =========  =========  =========  =========
hops between unrelated leaves < 10 ps  44         36         25         22
hold buffers on scan hops              74         64         50         47
hold buffers, all                      677        669        652        649
slew buffers of the limit repair       176        184        219        240
=====================================  =========  =========  =========  =========

Starting each leaf's bands from the corner nearest to the flop before it cut
the hops at changes of leaf from 4,487 to 4,010 um. It saved 7 slew buffers
and cost 17 hold buffers, as the shorter hops hold less, so it was dropped.

In ``scan-hold-2`` the hold repair of the clock tree stage may also use the
kit's delay cells (HB1xp67 to HB4xp67, LVT and RVT). They fall under the
dont-use pattern of the fractional drives, and have timing views and layouts
in the kit like the other cells. One pads up to about 35 ps at FF where two or
three buffers did, so that repair placed 655 cells instead of 1,110. Routing
and the ECO keep them barred.

Results
-------

Counts are taken from the routed netlist, without taps, fill and decap. Slack
is sign-off's, from ``signoff run --only slack,clocks,electrical,crossings``
on each routed layout (``build/signoff/scan_0`` to ``scan_2``).

========================================  ===============  ===============  ===============
figure                                    scan-hold-0      scan-hold-1      scan-hold-2
========================================  ===============  ===============  ===============
stitching                                 before tree      by leaf          by leaf
delay cells in the tree's hold repair     no               no               yes
hold buffers on scan hops                 1,633            142              196
hold buffers on SRAM inputs               899              710              740
hold buffers on stream inputs             531              512              287
hold buffers on other register inputs     94               85               124
hold buffers, all (delay cells)           3,157 (0)        1,449 (0)        1,347 (651)
hold buffers at global route              2,307            1,449            1,042
hold buffers added by the ECO             850              0                305
``load_slew`` buffers                     7,315            7,463            7,470
placed cells                              58,872           57,293           57,198
cell area (um2)                           9,769            9,643            9,614
setup, func_aged, SS (ps)                 +37.3            +34.0            +34.2
hold, func_aged, FF / SS (ps)             +13.8 / +39.0    +9.5 / +33.4     +13.3 / +37.9
hold, func, FF / SS (ps)                  +13.8 / +39.0    +11.7 / +36.9    +13.3 / +37.9
hold, shift_aged, FF / SS (ps)            +13.8 / +39.0    +9.5 / +33.4     +13.3 / +37.9
hold, shift, FF / SS (ps)                 +13.8 / +39.0    +11.7 / +36.9    +13.3 / +37.9
========================================  ===============  ===============  ===============

The ECO stage pads hold to the 10 ps margin whenever any limit misses. In
``scan-hold-2`` one clock pin at 50.34 ps against its 50 ps limit started it,
and it added 305 hold buffers, 57 of them on scan hops, where ``scan-hold-1``
met every limit and the ECO changed nothing. Between these two runs the
delay cells are therefore judged at global route, where they save 407 hold
buffers and 400 placed cells.

The worst hold in ``scan-hold-1`` is the pclk chain's head (``scan_in[15]`` to
``u_apb_regs.prdata_q[13]``), and in ``scan-hold-2`` a flop-to-flop hop in the
merger::

    hold/func_aged/FF   0.013324 ns (at least 0), u_merger.u_select.chosen_word_q[88]$_DFFE_PP_/QN
                        to u_merger.u_select.head_a_q[129]$_DFFE_PP_/SI
    PASS  slack        72 of 72 items passed
    PASS  clocks       32 of 32 items passed
    PASS  electrical   25 of 25 items passed
    PASS  crossings    10 of 10 items passed

Setup slack fell by 3 ps with the new stitching and stays met in every mode.
``scan-hold-2`` reached GDS. On it ``make scan-check`` passed (16 chains of
824 or 825 flops and one of 112, 921 shift cycles), ``make clock-report``
passed at both corners, and the floorplan check passed on ``6_final.odb``
with ``CHECK_LEGAL=1`` and on ``5_place.odb``.

Open and not checked
--------------------

- Sign-off ran only its slack, clocks, electrical and crossings checks on
  these layouts, and on ``scan-hold-2``, whose delay cells are new to the
  block, also drc and lvs (``build/signoff/scan_2_decks``). Both passed: the
  deck on 69 of the die's 345 windows, and lvs by tracing the metal to the
  cells' pins, as the kit has no LVS deck. IR drop, equivalence and the
  gate-level simulation of the routed netlist were not run.
- The remaining hold buffers are mostly functional: 740 on SRAM inputs, 287 on
  the stream inputs at the input slice and 124 on other register inputs. Of
  those on scan hops, 38 pad the chain heads against the ``scan_in`` budget,
  which no chain order can remove.
- The limit repair of the clock tree stage adds 196 slew buffers after the
  new stitching, 135 of them on flop outputs that now carry a new hop, and
  63 of the placement's go with the old hops. The routed block ends with 155
  more slew buffers than the baseline.
- Eight chain ends lie 16 to 41 um above the core's south edge, over the
  index banks that keep flops away from it, against six such ends (up to
  39 um) in the baseline.
- The ECO's padding on an unrelated limit miss, above, makes the hold buffer
  count of a run depend on whether any limit misses after routing.
- The runs used four threads. The baseline repeated ``route-rl4-4`` exactly,
  but the new stitching was not run at eight.
