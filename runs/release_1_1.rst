Calambac-DICT release 1.1 record
================================

Release 1.1 takes out the repair cells that the routed block of release 1.0
did not need, with the same RTL (frozen at 2f83c05), outline, pins and
abstract. This record gives the causes that were traced, the steps that were
tried with the run that judged each, and the two releases side by side. The
closing run is ``close-a58be53``: ``make signoff SIGNOFF_ARGS=--record
THREADS=8`` on commit a58be53, which rebuilt synthesis to GDS and the hand-off,
ran the whole sign-off, renewed ``runs/signoff.csv`` and ran the project's own
checks. Release 1.0's figures are those of ``clean-70a3720``
(``clean_signoff.rst``), whose layout is that of ``close-084bf89``.

The step runs (``r11-1`` to ``r11-9`` and the side trials) ran the layout
stages from the working tree before commit c9b88e7, each in a build folder of
its own, at five to eight threads; the settings that each step changed are
stated with it. Their figures are the flow's own, on its extraction, unless
a sign-off run is named. Counts are standard cells of the final DEF without
taps and fill, by instance name: ``load_slew`` transition buffers,
``fanout_tree`` and ``scan_en_tree`` buffers, ``hold`` cells (buffers and the
kit's HB delay cells) and ``clkbuf`` clock buffers.

Transition margins
------------------

The placement and global-route estimates were measured against the
extraction on release 1.0's routed layout, with ``make estimate-error``
(``flow/estimate_error.tcl`` and ``flow/estimate_error.py``): every signal
net's worst load transition at SS in the func_aged mode, from the placement
estimate of the final database and the global-route estimate of its
global-route checkpoint, each against the extracted SPEF. Ratios are routed
over estimated transition, by band of the estimate::

   placement estimate (57,700 nets alike)
    band (ps)   nets  median     p90     p99     max
     60-70      3551   1.000   1.029   1.052   1.144
     70-80      1209   0.989   1.019   1.039   1.074
     80-90       538   0.983   1.015   1.037   1.048
     90-100       40   0.993   1.008   1.029   1.029
   global-route estimate (57,304 nets alike)
     60-70      3836   0.990   1.017   1.039   1.120
     70-80      1281   0.975   1.005   1.029   1.119
     80-90       586   0.968   1.000   1.028   1.040
     90-100       65   0.978   0.998   1.007   1.007

Neither estimate was pessimistic on average. Within 20 ps of the 100 ps
limit the routed transition came out at most 4.8% over the placement
estimate and 4.0% over the global-route estimate, so the repairs keep 5% and
4% in hand (``place_slew_margin``, ``route_slew_margin``). Release 1.0's
first repair had inserted 7,159 buffers in 3,705 nets on placement
estimates, for 3,236 transition violations and 1,078 nets that the repair's
own allowance for routing counted as too narrow on top. In release 1.1 the router's settings
hook gives the repair the option that takes no such allowance off the
grade's limit (``tools/README.rst``); with it the repair reported no nets as
too narrow, and only the measured margin stands.

Causes of the transition buffers
--------------------------------

Release 1.0's 7,481 ``load_slew`` buffers, traced back through other repair
buffers to the cell that drives each buffer tree, against release 1.1's 2,917
(``flow/buffer_classes.py`` on each final netlist):

======================================  =============  =============
root driver                             1.0: trees,    1.1: trees,
                                        buffers        buffers
======================================  =============  =============
inverters                               1,205 / 2,259  797 / 1,425
scan flops                              1,672 / 2,164  635 / 850
synthesis buffers                       649 / 1,613    none left
port buffers (``scan_en`` in 1.0:       6 / 955        4 / 190
945; in 1.1 the repairs under the
scan enable tree)
other gates                             383 / 471      219 / 428
input ports                             1 / 19         1 / 24
all                                     3,916 / 7,481  1,656 / 2,917
======================================  =============  =============

In release 1.1 a further 1,069 buffers stand in the fan-out trees and 315 in
the scan enable tree.

Three causes stood behind them:

- The repair could not size a scan flop (every SDF cell was barred after
  synthesis), and it buffered the many small inverters and gates whose nets
  it found over the limit instead of sizing them: on release 1.0's placement
  it resized 2,120 cells and inserted 7,159 buffers.
- Synthesis had already put 1,183 buffers on nets of high fan-out, and the
  repair buffered behind them again.
- ``scan_en`` reached 12,488 pins through a tree that the repair grew net by
  net, and other nets of high fan-out got chains of small buffers, some six to
  a net of over 64 loads.

Steps
-----

Each step, the run that judged it, and what it left. Setup is func_aged at SS,
hold the worst mode at FF, as the flow reads them after the ECO.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 8 8 8 8 24

   * - step (run)
     - trans.
     - trees
     - hold
     - clock
     - placed
     - setup / hold
     - verdict
   * - release 1.0 (``clean-70a3720``)
     - 7,481
     - 0
     - 1,328
     - 625
     - 57,205
     - +46.5 / +13.3
     - sign-off +60.7 / +10.0
   * - 1. drivers sized first, measured margins, scan enable tree, no
       buffers under x6f in the limit repair (``r11-1``)
     - 4,240
     - 315
     - 1,396
     - 615
     - 53,208
     - +35.6 / +12.8
     - kept
   * - 2. hold margin 14 ps on global routes and in the ECO, delay cells in
       every hold repair, setup repair of failing paths only on global routes
       (``r11-2``)
     - 4,016
     - 315
     - 1,926
     - 615
     - 53,514
     - +32.3 / +16.6
     - sign-off +38.7 / +16.4 (``--only slack``); margin lowered. At 12
       ps (53,269 cells, 1,681 hold): sign-off +38.6 / +14.1
   * - 3. fan-out trees on nets of over 64 loads, hold margin 12 ps
       (``r11-3``)
     - 3,134
     - 1,102
     - 1,955
     - 633
     - 53,466
     - +39.0 / +14.5
     - kept
   * - 4. trees from 32 loads, hold margin 11 ps (``r11-4``)
     - 2,940
     - 1,384
     - 1,559
     - 622
     - 53,147
     - +36.7 / +13.4
     - clk skew 87.1 ps at SS, over the 80 ps limit: SRAMs led the
       registers by up to 69.6 ps
   * - 5. SRAM clock lead held to 35 ps at the tree stage and on global
       routes, ECO wins setup back after its hold repair (``r11-5``)
     - 2,893
     - 1,384
     - 1,763
     - 630
     - 53,312
     - +26.4 / +13.3
     - skew 60.0 ps; 20 clock transition misses left to the ECO
   * - 6. clock buffers sized to their loads, clock nets made stronger on
       global routes, setup margin 30 ps (``r11-6``)
     - 2,913
     - 1,384
     - 1,964
     - 630
     - 53,533
     - +40.3 / +13.5
     - the ECO starts on no limit miss
   * - 7. no hold repair on global routes (``r11-7``)
     - 2,913
     - 1,384
     - 1,497
     - 630
     - 53,066
     - +39.4 / +13.5
     - kept
   * - 8. the tree stage repairs only hold that misses (``r11-8``, commit
       c9b88e7, ``close-a58be53``)
     - 2,917
     - 1,384
     - 1,441
     - 630
     - 53,014
     - +38.5 / +13.5
     - released

The trees column counts the scan enable tree (315) and the fan-out trees.
Side trials, none kept:

- Target density 0.72 in place of 0.62 (with step 2's settings): 138 fewer
  transition buffers, but 146 more clock buffers and 102 more hold cells.
- Buffers up to x6f barred from the limit repair too: 35 fewer transition
  buffers than step 2 and 56 fewer hold cells, which the hold runs below show
  to be within the noise of the hold count.
- Drivers sized to 90 ps instead of 95 ps: the faster drivers took 755 more
  hold cells.
- Fan-out trees from 16 loads with leaves of 32: 878 more cells than step 4;
  with 90 ps sizing as well, one transition miss was left after the ECO.
- Hold repair on global routes only where hold misses (margin 0): 322 more
  cells than none.
- No hold repair at the tree stage either: the ECO took 3,217 nets to reroute
  and left 1,840 hold cells.
- ``repair_timing -recover_power 100`` after the setup repair on global
  routes: every step it tried was taken back, and the ECO's hold padding then
  differed (1,883 cells).

The hold count moved by up to 442 cells between runs whose settings differed
in nothing that touched the layout (the recovery trial changed no cell and
left 1,883 hold cells, against 1,441), because the ECO pads every end under
its margin on the extraction of whatever the router built, and the router's
result moves with any change before it.

Placement and its repair
------------------------

Placement now removes the synthesis buffers, builds the scan enable tree and
the fan-out trees by region (``flow/buffer_trees.tcl``), sizes every driver
over 95 ps (``flow/size_drivers.tcl``) and only then lets the limit repair
buffer. From ``close-a58be53``'s placement log::

   place: 1183 synthesis buffers removed
   scan enable tree: 315 buffers in 4 levels below net59012
   fan-out trees: 1069 buffers on 455 nets of over 32 loads
   size drivers: pass 1, 3395 cells made stronger for 95 ps
   size drivers: pass 2, 14 cells made stronger for 95 ps
   [INFO RSZ-0034] Found 1802 slew violations.
   [INFO RSZ-0038] Inserted 2182 buffers in 1546 nets.

and from its global-route and ECO logs::

   clock sizes: 3 clock buffers made stronger for 48.0 ps
   size drivers: pass 1, 178 cells made stronger for 96 ps
   [INFO RSZ-0034] Found 434 slew violations.
   [INFO RSZ-0038] Inserted 578 buffers in 316 nets.
   eco: before, setup 38.6 ps, hold -2.4 ps, 0 limit misses
   eco: 1365 nets rerouted
   eco: after, setup 38.5 ps, hold 13.5 ps, 0 limit misses

A driver is sized to the smallest stronger cell of its function and
threshold voltage that brings its net under 95 ps, scan flops up to SDFHx4
included. The scan enable tree cuts the 12,488 scan flops into regions of at
most 48 near one another, with a BUFx12f at the centre of each, and groups
six buffers to one above them, four levels in all; sizing then makes the
weak ones stronger. The trees of other nets are built the same way, and nets
that reach a clock pin are left to the clock tree. Setup repair on placement
takes the failing paths alone: in a trial a repair over all cells there sized
3,957 cells down and inserted 4,540 buffers.

Hold
----

The 1,557 hold cells of the step-4 layout were traced forward to the ends
that they feed: 907 pad the write-data pins of the work buffers' SRAMs, 276
the input slice's registers behind ``s_axis`` (minimum input delay 0 at the
mean clock arrival), 228 scan inputs and the rest other register and SRAM
inputs. The SRAM model asks 50 ps of hold on every input, and an SRAM clocked
ahead of the registers that launch its data needs less padding. In that
layout the position SRAMs already led the registers by 21 to 40 ps at FF and
each write-data pin still took one delay cell; sparing them would take the
SRAMs a further 5 to 20 ps ahead, while at SS the same layout's lead of up
to 69.6 ps already broke the 80 ps skew limit, which counts the SRAMs' clock
pins. The hold cells on the SRAM inputs therefore stay: their cause is the
model's hold time under the skew limit. In ``close-a58be53`` the tree stage
inserted 821 hold cells for 345 ends that missed on its estimates, and the
ECO 524 more on extracted wires.

Sign-off read the final hold of two trial layouts 0.2 ps under the flow's
(``r11-2``: flow +16.6, sign-off +16.4 ps; the step-2 layout with a 12 ps
margin: flow +14.3, sign-off +14.1 ps), so the ECO pads every end to 11 ps on
extracted wires for the +10 ps target. Hold is no longer repaired on global
routes: their estimates of the SRAMs' long clock paths and of scan hops
between leaves err by several ps either way, and the padding there was
partly wasted and partly short.

Clock tree
----------

The tree builder had sized its buffers for itself; giving each the weakest
size that keeps its pins within the 35 ps aim made 38 of 620 weaker. On
global routes, clock nets over 48 ps (the grade's 50 ps less the route
margin) get a stronger driver, which release 1.0 left to the ECO; in
``close-a58be53`` that was three buffers, and the ECO found no clock net over
its limit. The SRAMs' clock pins still hang two levels above the leaves of
the registers at their inputs; an SRAM that leads the mean register arrival
at SS by more than 35 ps gets a buffer in front of its clock pin, at the
tree stage and again on global routes (``flow/macro_clock_lead.tcl``). In
``close-a58be53`` eight buffers went in at the tree stage and none on global
routes. Routed, the lead came out up to 22.5 ps longer than on the tree
stage's estimates and up to 19.4 ps longer than on global routes; the worst
SRAM leads the mean register by 46.2 ps at SS, and the skew is 63.6 ps.

Before and after
----------------

All from ``clean-70a3720`` (1.0) and ``close-a58be53`` (1.1): counts from the
final DEF, area and power by group from sign-off's power check at the
workload (``make cell-groups``; the sign-off power figure less the SRAMs'
for the logic), slack from sign-off's slack check, skew and insertion from
``checks/clock_report.tcl``, drop from sign-off's ir check.

==========================================  ================  ================
figure                                      1.0               1.1
==========================================  ================  ================
transition buffers (``load_slew``)          7,481             2,917
fan-out trees / scan enable tree            0 / 0             1,069 / 315
repair buffers in all, area, power          8,809, 1,067.8    5,740, 865.2
                                            um2, 1.699 mW     um2, 1.581 mW
hold cells (buffers + delay cells)          1,328 (734 +      1,439 (117 +
                                            594)              1,322)
clock tree (buffers and clock gates)        630, 121.3 um2,   635, 117.9 um2,
                                            3.842 mW          3.764 mW
flops                                       12,483, 4,554.5   12,483, 4,614.0
                                            um2, 7.428 mW     um2, 7.810 mW
other logic                                 35,283, 3,847.0   34,156, 3,647.3
                                            um2, 1.332 mW     um2, 1.049 mW
SRAMs (instance table / sign-off figure)    35.9 / 57.5 mW    35.9 / 57.5 mW
placed standard cells                       57,205            53,014
cell area                                   9,590.6 um2       9,244.4 um2
logic power (power less SRAMs')             14.302 mW         14.204 mW
setup, func_aged / func / shift_aged /      +60.7 / +110.0 /  +46.7 / +101.5 /
shift, SS (ps)                              +4,355 / +4,390   +4,365 / +4,400
hold, func_aged / func / shift_aged /       +10.0 / +12.0 /   +13.4 / +13.4 /
shift, FF (ps)                              +10.0 / +12.0     +13.4 / +13.4
clk skew, SS / FF                           52.0 / 32.0 ps    63.6 / 35.3 ps
clk insertion, SS / FF                      294.1 / 179.4 ps  283.9 / 168.3 ps
IR drop, VDD / VSS                          1.05% / 1.09%     0.69% / 1.09%
wire length                                 429,553 um        420,498 um
==========================================  ================  ================

The hold count of 1.1 is 1,439 hold cells of the final netlist by class;
the DEF count of 1,441 (and the step table's counts) include two flops whose
register names begin with ``hold``. The flops' power rose by 0.38 mW with the 3,395 drivers
that sizing made stronger, scan flops among them, whose clock pins load the
tree more; the repair buffers and other logic fell by 0.40 mW. Setup fell
by 14 ps in the func_aged mode at SS: the merge select paths kept their
limiter (``closure.rst``), and the repairs after the tree now aim at 30 ps
on failing paths where release 1.0 sized every cell.

The layout of ``close-a58be53`` (``doc/layout.png``):

.. image:: ../doc/layout.png
   :width: 640
   :alt: Routed layout of release 1.1


Release runs
------------

Release 1.1 is commit 49bf3a7. In a fresh clone of it, with an empty build
folder and eight threads, ``make signoff`` (run ``clean-49bf3a7``) rebuilt
every stage from synthesis to GDS and the hand-off, ran the whole sign-off
and the project's own checks in 15.9 minutes. Its figures line is
``close-a58be53``'s to the last digit, and the record check found all 16
main figures within 2% of ``runs/signoff.csv``::

   PASS  rebuilt      7 of 7 items passed
   PASS  slack        72 of 72 items passed
   PASS  faults       20 of 20 items passed
   PASS  record       16 of 16 items passed
   figures: bench_page_cycles=4174 synth_cells=47361 die_area_um2=33213 core_area_um2=31615
     cell_area_um2=9244.4 wire_length_um=4.205e+05 power_mw=71.691 period_ns=0.943
     setup_slack_ns=0.046656 hold_slack_ns=0.013443 ...
   SIGNOFF PASS calambac_dict: 31 passed; not applicable: frozen, antenna, levels
   floorplan check: PASS (6_final.odb, ..., starting utilization 49.92%, utilization 56.4%, ...)
   slvt_share: PASS, SLVT is 0.00% of cells (at most 25%)
   derate_report: PASS, every mode has the grade's products
   clock report: PASS (slow corner)
   clock report: PASS (fast corner)
   model budgets: PASS (func and func_aged at SS and FF)
   abstract check: PASS, 229.068 x 144.99 um, 414 signal pins (295 north, 119 south), ...
   scan shift: PASS, 16 chains of 824/825/.../825/112 flops, 921 shift cycles
   reset xcheck: PASS
   random start: 12 of 12 runs passed

The hand-off that the same recipe wrote listed the same 16 files with the
same sizes as ``close-a58be53``'s (integration notes, section Hand-off
views), and the clone's ``views/`` stayed equal to the committed ones.
``signoff run signoff/calambac_dict.toml --release`` then ran once in the
same clone (run ``release-49bf3a7``, 12.3 minutes)::

   PASS  faults       20 of 20 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS calambac_dict: 31 passed; not applicable: frozen, antenna, levels

The release bars judge sign-off's own checks. The project's row for the
placed count in ``signoff/pending`` has a key of the project's own, which
sign-off does not judge, so the release run passing does not close it.

CI (``bash .ci/run`` in another fresh clone of 49bf3a7, with an empty
``HOME``) passed in 5.0 minutes (run ``ci-49bf3a7``).

What is open
------------

Targets of the release, from ``close-a58be53``:

==========================================  ==============  ==============
target                                      1.1 target      1.1
==========================================  ==============  ==============
placed standard cells                       at most 52,500  53,014, missed
logic power at the workload                 at most 14.30   14.20 mW, met
                                            mW
setup, func_aged at SS                      at least +30    +46.7 ps, met
                                            ps
setup, every other mode and corner          at least 0      met
hold, every mode at FF                      at least +10    +13.4 ps, met
                                            ps
every locked limit and goal, own checks     pass            SIGNOFF PASS,
                                                            own checks pass
outline, pins, the abstract's pins          unchanged       the LEF and the
                                                            pin order equal
                                                            1.0's byte for
                                                            byte
==========================================  ==============  ==============

The placed count misses its target by 514 cells (+6.0% on the planned
50,000, against +5%). Three different attempts were made at it: sizing
before buffering with the measured margins and the scan enable tree (step
1, 53,208), planned trees for every net of high fan-out (steps 3 and 4,
53,147 at best), and hold repair moved to the extracted wires (steps 7 and
8, 53,014); the side trials above moved it by less than the hold count's own
spread. What limits it: 1,439 hold cells, 907 of them (in step 4's layout)
on SRAM write-data pins for the SRAM model's 50 ps hold time under the skew
limit, and 2,917 transition buffers, nearly all on nets that the strongest
size of their driver still leaves over 95 ps: long nets from flops and
inverters (1,425 and 850 buffers) and the leaves of the fan-out trees. It
is listed in ``signoff/pending``.

Also open:

- Cells were sized down only where the repairs chose to; a recovery pass
  over the paths with slack (``repair_timing -recover_power``) kept none of
  its steps, and no other pass was tried.
- The clock tree's buffers were sized to their loads, but the tree keeps the
  builder's structure; clock power (3.76 mW, and 7.81 mW in the flops) is
  the next release's subject.
- The step runs were judged by the flow's own timing and counts. Sign-off
  ran only its slack check on ``r11-2`` and the 12 ps trial, its slack,
  power, electrical and clocks checks on ``r11-4``, and in full on the
  release alone.

