Calambac-DICT release 1.2 record
================================

Release 1.2 gives the register groups that hold most of the time clock gates
of their own, on the released outline, pins and abstract. This record gives
the reason, the register census that chose the groups, the layout steps with
the run that judged each, and releases 1.1 and 1.2 side by side. The closing
run is ``close-4845e59``: ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on
commit 4845e59, which ran the whole sign-off on the layout of run ``r12-13``
and the project's own checks, and renewed ``runs/signoff.csv``. Release 1.1's
figures are those of ``close-a58be53`` (``release_1_1.rst``).

Runs ``r12-1``, ``r12-2`` and ``r12-10`` to ``r12-13`` built the layout in the
main build folder at eight threads; runs ``r12-3`` to ``r12-9`` ran in build
folders of their own at six threads, on the RTL before commit ff3f2dc (whose
gated entries were still elements of one array), so their layouts differ
from an eight-thread run of the same settings in detail. Figures are the
flow's own, on its extraction, unless a sign-off run is named.


Reason
------

Sign-off's power check of ``close-a58be53`` gave 14.20 mW of logic power at
the workload: 7.81 mW in the registers, nearly all of it at their clock pins,
3.76 mW in the clock tree and 2.6 mW in everything else. Only the five unit
gates cut the clock, and every other register that held its value did so
through an enable mux, clocked in every cycle. That power table is the reason
for the change of the RTL (specification, section Register clock gating).


Register census
---------------

``make census`` (``tools/census.tcl`` and ``flow/register_census.py``, run
``census-f667879`` on the RTL of release 1.1) synthesizes the RTL with every
register enable turned into a clock gate, runs the workload on that netlist
with a gate model that counts the clk edges at which each enable is high, and
estimates the saving from the instance power of ``close-a58be53``. The
workload ran 43,504 clk cycles and passed on the census netlist with its page
interval of 4,174 cycles. By unit:

==================  ======  ===========  =========  ==========  ============
unit                flops   every cycle  unit gate  behind an   reset only
                                         only       enable      or idle
==================  ======  ===========  =========  ==========  ============
``u_merger``        3,237   235          0          3,002       0
``u_scatter``       2,414   0            74         2,340       0
``u_dedup``         2,225   2            74         2,149       0
``u_encoder``       1,444   0            149        1,150       145
``u_run_former``    1,212   0            612        600         0
``u_input_slice``   516     0            18         498         0
work buffers        680     8            0          672         0
``u_output_slice``  296     150          0          146         0
others              459     255          0          204         0
all                 12,483  650          927        10,761      145
==================  ======  ===========  =========  ==========  ============

"Reset only or idle" are registers whose enable never rose on the workload
(the encoder's mark registers for pages of one value). The census synthesis
splits a wide group over several gates, so its count of enables per register
is larger than the RTL's. The groups with the largest estimate:

==================================  =====  ===========  =====  ========
register group                      bits   clocked now  duty   estimate
==================================  =====  ===========  =====  ========
queue entries, each stream          750    1.000        0.094  844 uW
work buffer write data, each        256    1.000        0.235  258 uW
dedup FIFO entries                  1,572  0.121        0.002  227 uW
output skid register                146    1.000        0.041  172 uW
crossing registers, each            150    1.000        0.471  171 uW
select heads, each (not gated)      150    1.000        0.471  122 uW
stream read registers, each         150    1.000        0.471  121 uW
scatter queue entries, each bank    576    0.119        0.002  82 uW
work buffer positions, each         64     1.000        0.235  65 uW
sequencer page contexts             38     1.000        0.000  49 uW
==================================  =====  ===========  =====  ========

"Clocked now" is the share of clk edges that reached the group through its
unit gate in release 1.1, and "duty" that of its own enable. The estimate
scales the group's measured power by the share of edges that it would lose,
so it is an upper bound: it counts data switching, which a gate does not
remove, and leaves out the gates' own power (design review DR-19). The seven
planned groups (specification, section Register clock gating) estimated 3.3
mW at the registers; the clock power alone bounds them at about 1.8 mW. The
select heads stay ungated because their enable is the same cycle's compare.

Each macro's chip enable is the OR of the reads and writes in its bank
register, and is the same in both releases (``flow/clock_share.py`` on the
sign-off activity): 0.471 on every work-buffer macro (write 0.235) and 0.177
on every index bank (write 0.059).


Steps
-----

============  ==========================================  =======  =====  ======  ======  =====  ========
run           change                                      placed   hold   setup   hold    skew   logic
                                                          cells    cells  (ps)    (ps)    SS     power
============  ==========================================  =======  =====  ======  ======  =====  ========
``r12-1``     33 register gates (commit 5ac59ff)           50,963   3,219  +47.7   +14.2   71.7   9.61
``r12-2``     SRAM clocks rejoin the free tree by arrival  49,682   2,372  +41.5   +14.4
``r12-3``     hold repair of missing ends only             48,121   769    +39.2   +10.3           9.56
``r12-4``     ``r12-3``, flops not sized for transitions   49,412   788    +39.6   +11.2           9.59
``r12-5``     ``r12-3``, ECO hold margin 13 ps             48,223   871    +39.2   +13.0   79.2
``r12-6``     ``r12-5``, gates cloned from 120 um          48,133   667    +39.6   +12.2   82.5   9.73
``r12-7``     ``r12-6``, SRAM lead 25 ps                   48,445   981    +35.0   +13.1   73.0   9.78
``r12-8``     ``r12-7``, gates cloned from 160 um          48,740   1,260  +34.3   +13.1   50.7   9.79
``r12-9``     ``r12-7``, no clones                         48,429   1,057  +43.5   +13.2   50.5   9.65
``r12-10``    ``r12-8`` at eight threads (commit d6fc854)  48,942          +43.1   +13.1   88.5
``r12-11``    a late SRAM climbs the tree                  48,623          +45.1   +13.1   88.7
``r12-12``    late gate branches climb (commit 17f947f)    48,885          +44.8   +13.0   63.3
``r12-13``    ECO hold margin 15 ps (commit 4845e59)       49,004   1,210  +44.8   +14.7   63.3   10.10
============  ==========================================  =======  =====  ======  ======  =====  ========

Hold cells are the delay cells and hold buffers that the tree stage and the
ECO inserted, by their logs (not kept for ``r12-10`` to ``r12-12``); logic power is sign-off's power check less the SRAMs' where
one ran; skew is ``checks/clock_report.tcl`` at SS. A few steps in words:

- ``r12-1``: the 33 gates of the plan (commit 5ac59ff) took synthesis from
  47,373 to 42,812 cells, and sign-off's power check gave 9.61 mW of logic
  power. But the SRAMs' write-data registers now sat behind their bank's
  write gate, so no leaf of the free tree lay near the work-buffer macros, and
  the clock tree stage hung four of them on leaves 59 to 96 um away: they came
  out 39 to 45 ps after the mean register, where release 1.1 had them 20 to
  35 ps ahead. Hold at their 50 ps write-data hold took hundreds of delay
  cells, and the hand-off model of ``s_axis_tready`` missed hold by 3.9 ps
  (``make handoff``, model budgets).
- ``r12-2``: an SRAM with no leaf within a buffer's reach joins the net of the
  free tree from which its buffer chain lands closest to the lead it may take,
  counted at 30 ps a chain buffer (``macro_chain_delay``). Its whole sign-off
  run failed on the gate bench (which named RTL signals that the mutant
  check's flat netlist does not have), on the rtl check (the gated entries
  were elements of one array written on separate clocks, which the reader
  took for a memory), on faults whose nets were named by hand, and on the
  floorplan check's starting utilization; each was mended (commits ff3f2dc,
  f4d0683, e2a2b86, 41cb34d and 2ee6ff1).
- ``r12-3``: the ECO's hold repair padded 1,502 cells for 43 ends under its
  margin, because it also pads ends that meet the margin narrowly. With the
  settings hook's option that pads only missing ends (``tools/README.rst``)
  the ECO took 332, the tree stage 437 instead of 870.
- ``r12-6`` to ``r12-9``: see Clock tree. ``r12-4``: see Flop sizes.
- ``r12-10``: the settings of ``r12-8`` at eight threads, on the RTL with the
  gated entries as registers of their generate blocks, missed skew (88.5 ps)
  and insertion (361.8 ps): one SRAM joined a leaf whose depth the chain
  estimate did not see and came out 53 ps late. ``r12-11`` lets a late SRAM
  move its chain's head up the tree before delays are added; then a clone of a
  work-buffer write gate, hung deep by the tree builder, clocked its 80
  registers 49 ps after the mean. ``r12-12`` moves such a gate's clock pin up
  the tree, or delays a gate that is early, on placement and again on global
  routes (``gate_branch_control``).


Clock tree
----------

With gated branches the registers' own arrivals spread further than in
release 1.1. On ``r12-7`` at SS they ran from 257.8 to 323.9 ps (1st
percentile 257.8, 99th 309.1), so an SRAM lead of 35 ps gave 82.5 ps of skew
counting the SRAM clock pins (``r12-6``); a lead of 25 ps gave 73.0 ps
(``r12-7``). Cloning a gate whose registers spread over three leaf clusters
(120 um, 32 clones) gave 73.0 ps of skew against 50.7 ps from four (160 um,
13 clones, ``r12-8``), for the same clock tree power (2.84 and 2.85 mW).
Without clones (``r12-9``) skew was 50.5 ps and the tree took 0.13 mW less
(2.72 mW). The gates whose registers lie far apart are cloned all the same,
from 160 um: on the final layout ten clones, of the encoder's and the
scatter's unit gates and of three work-buffer write gates.

Branch balance on ``r12-13``: ``gate_branch_control`` moved one write-gate
clone up a level, moved another up two and delayed it, and delayed the queue
B crossing gate on placement; on global routes it moved the skid gate up and
delayed it. The gate report (``make gate-report``) gives, for each
of the 48 gates, the enable slack and the insertion behind it:

======================  ============  ===========  =============
mode, corner            worst enable  worst enable branch below
                        setup         hold         a gate
======================  ============  ===========  =============
``func_aged``, SS       +184.2 ps     +189.2 ps    59 to 168 ps
``func``, SS            +221.6 ps     +196.2 ps
``func_aged``, FF       +523.9 ps     +92.1 ps
``func``, FF            +544.4 ps     +95.7 ps
======================  ============  ===========  =============


Hold
----

The ECO aims at a margin on its own extraction and pads only the ends that
miss it. On ``r12-12`` it aimed at 13 ps and read 13.0 ps after routing its
changes, but sign-off's slack check read 9.4 ps in ``func_aged`` at FF, on
the work buffers' write data into the SRAMs: the data is launched behind a
write gate and captured at the end of the SRAM's clock chain, which share
the tree only down to its second level, and on these paths sign-off read
hold up to 4.2 ps under the flow. The ECO now aims at 15 ps (``r12-13``:
+14.7 ps in the flow, +11.4 ps in sign-off). The tree stage inserted 487
hold cells and the ECO 723; by class the final netlist holds 1,240 (some
register names also begin with ``hold``), against release 1.1's 1,439.


Flop sizes
----------

Release 1.1 sized drivers for transitions before buffering, scan flops up to
``SDFHx4`` among them. ``r12-4`` left every flop at its mapped size for the
transition sizing (setup repair could still size one up), so the repair put
buffers behind the flops instead. Against ``r12-3``, the same settings with
flop sizing, at the workload:

===========================  ===========  =================
group                        sized flops  buffers behind
                             (``r12-3``)  (``r12-4``)
===========================  ===========  =================
flops ``SDFHx2`` to ``x4``   1,659        109
flops                        4.809 mW     4.500 mW
transition buffers           2,697,       3,971,
                             0.677 mW     0.917 mW
clock tree                   2.643 mW     2.728 mW
logic power                  9.563 mW     9.589 mW
placed standard cells        48,121       49,412
===========================  ===========  =================

The flops saved 0.31 mW and the added buffers cost 0.24 mW, with 1,291
more cells and two clock nets over the 50 ps transition limit after the ECO.
Sizing the flop is the choice with less power at the workload, so it stays.
A choice per flop by its own clock and data activity was not tried.


Before and after
----------------

1.1 from ``close-a58be53``, 1.2 from ``close-4845e59``: counts from the final
DEF, area and power by group from sign-off's power check at the workload
(``make cell-groups``), slack from sign-off's slack check, skew and insertion
from ``checks/clock_report.tcl``, the shares of clock edges from
``flow/clock_share.py`` on sign-off's activity, drop from sign-off's ir check.

==========================================  ================  ================
figure                                      1.1               1.2
==========================================  ================  ================
registers behind a gate (unit / own)        7,809 / 0         6,237 / 4,496
clock gates (unit, register, clones)        5 (5, 0, 0)       48 (5, 33, 10)
clk edges reaching the clk registers        45.0%             24.5%
registers, power                            7.810 mW          5.019 mW
clock tree with gates, power                3.764 mW          2.845 mW
repair buffers, power                       1.581 mW          1.106 mW
other logic, power                          1.049 mW          1.129 mW
logic power (power less SRAMs')             14.204 mW         10.099 mW
transition buffers / fan-out trees /        2,917 / 1,069 /   3,165 / 813 /
scan enable tree                            315               315
hold cells (buffers + delay cells)          1,439             1,240 (83 +
                                                              1,157)
clock tree cells (buffers and gates)        635               930
other logic cells                           34,156            30,058
placed standard cells                       53,014            49,004
cell area                                   9,244.4 um2       8,762.6 um2
setup, func_aged / func, SS (ps)            +46.7 / +101.5    +61.3 / +112.1
hold, func_aged / func, FF (ps)             +13.4 / +13.4     +11.4 / +15.0
clk skew, SS / FF                           63.6 / 35.3 ps    63.3 / 33.5 ps
clk insertion, SS / FF                      283.9 / 168.3 ps  334.1 / 195.9 ps
IR drop, VDD / VSS                          0.69% / 1.09%     0.61% / 1.08%
wire length                                 420,498 um        425,040 um
chip enable duty, work buffers / index      0.471 / 0.177     0.471 / 0.177
page interval, workload                     4,174 cycles      4,174 cycles
starting utilization in the frozen outline  49.92%            47.90%
==========================================  ================  ================

Logic power fell by 4.1 mW. The registers fell by 2.79 mW, between the
clock-only bound of the plan's groups (1.8 mW) and the census's upper bound
(3.3 mW); the rest came from the clock tree below the gates (0.92 mW) and from
the repair buffers, which the smaller netlist needed fewer of. Insertion rose
by 50 ps, because the gated branches put a gate and one or two buffer levels
between a leaf of the free tree and its registers.

The layout of ``close-4845e59`` (``doc/layout.png``):

.. image:: ../doc/layout.png
   :width: 640
   :alt: Routed layout of release 1.2


Release runs
------------

Release 1.2 is commit 249b472. In a fresh clone of it, with an empty build
folder and eight threads, ``make signoff`` (run ``clean-249b472``) rebuilt
every stage from synthesis to GDS and the hand-off, ran the whole sign-off
and the project's own checks in 17.1 minutes. Its figures line is
``close-4845e59``'s to the last digit, the committed views came out equal to
the built ones, and the record check found all 16 main figures within 2% of
``runs/signoff.csv``::

   PASS  rebuilt      7 of 7 items passed
   PASS  slack        72 of 72 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       21 of 21 items passed
   PASS  record       16 of 16 items passed
   figures: bench_page_cycles=4174 synth_cells=42800 die_area_um2=33213 core_area_um2=31615
     cell_area_um2=8762.6 wire_length_um=4.2504e+05 power_mw=67.577 period_ns=0.943
     setup_slack_ns=0.061342 hold_slack_ns=0.011372 ...
   SIGNOFF PASS calambac_dict: 31 passed; not applicable: frozen, antenna, levels
   floorplan check: PASS (6_final.odb, die 229.068 x 144.990 um, starting utilization 47.90%, utilization 54.9%, ...)
   slvt_share: PASS, SLVT is 0.00% of cells (at most 25%)
   derate_report: PASS, every mode has the grade's products
   clock report: PASS (slow corner)
   clock report: PASS (fast corner)
   model budgets: PASS (func and func_aged at SS and FF)
   abstract check: PASS, 229.068 x 144.99 um, 414 signal pins (295 north, 119 south), ...
   scan shift: PASS, 16 chains of 824/825/.../825/112 flops, 921 shift cycles
   reset xcheck: PASS
   random start: PASS

``signoff run signoff/calambac_dict.toml --release`` then ran once in the
same clone (run ``release-249b472``, 13.5 minutes) and gave ``SIGNOFF PASS
calambac_dict: 31 passed; not applicable: frozen, antenna, levels``. CI
(``bash .ci/run`` in another fresh clone with an empty ``HOME``, run
``ci-249b472``) passed in 6.2 minutes, its equivalence check with
``EQUIVALENT (exit 0)``. Releases 1.0 (70a3720) and 1.1 (49bf3a7) are
untouched commits, built from clean clones in runs ``clean-70a3720`` and
``clean-49bf3a7``; neither was rebuilt for this release.


What is open
------------

- The five unit gates and the clock-gate bench's checks of them cover shift
  only (the bench checks the 33 register gates against the SRAM accesses and
  the ports, every gate in a scan window).
- The smaller groups of the census (encoder packer, index store, scatter
  queue entries, run former, input slice, under 90 uW each) keep their enable
  mux.
- Insertion delay at SS is 334.1 ps against the 350 ps limit, closer than in
  release 1.1.
- Flop sizes were compared over all flops at once, not flop by flop.
- The SRAM views are typical-only, so the SRAM paths, power and drop are
  estimates; ASAP7 has no LVS deck; the DRC deck ran its default draw of 69 of
  the 345 windows on this GDS.
- The mutant check's two control survivors (90 and 91, in the sequencer) are
  those of release 1.1, judged equivalent in ``mutants.rst``.
