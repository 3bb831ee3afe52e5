Calambac-DICT release 1.3 record
================================

Release 1.3 adds the ENTRIES register (offset 0x014, the sum of D over the
pages completed since ``rst_n``) and VERSION 0x0001_0001, as ECO 1 on the
routed database of release 1.2 (specification, section ECO 1). The frozen
design keeps its RTL, constraints and scripts, and ``make`` still rebuilds
release 1.2's database. The closing run is ``close-eco1-e232b41``: ``make
eco-signoff SIGNOFF_ARGS=--record THREADS=8`` on commit e232b41, which ran
the whole sign-off of ``calambac_dict_eco1`` on the layout of run ``eco1-7``
and the project's own checks on that layout, and wrote the configuration's
row of ``runs/signoff.csv``. Release 1.2's figures are those of
``close-4845e59`` (``release_1_2.rst``). Figures are sign-off's unless a step
names the flow's own extraction.

Release 1.2 has no spare cells, so this ECO changes the base layers: its cells
take free sites in the rows, the fill under them goes, and the nets they touch
are routed again on M2 to M7. M8 and M9 (the grid's top mesh), the ports,
pins, outline, the placement of every start cell and the clock tree outside
the ECO's own cells are unchanged, which sign-off's frozen check holds.


.. image:: release_1_3_eco_cells.png
   :width: 640
   :alt: Layout of release 1.3 with the cells of ECO 1 marked

The picture (``make eco-picture``, ``flow/picture.py`` with the ECO's cells
marked in magenta, each drawn at least 1.5 um wide) shows where the ECO's 552
cells went: beside the APB and status registers on the south edge, between
index banks 0 and 1, where the pclk logic and the clk-side status crossing
sit. Release 1.2's cells are drawn by density as in the README.


The change and its cone
-----------------------

On the clk side ``u_status_cdc`` gets the 32-bit sum ``entries_q``, behind a
new register gate ``u_entries_gate`` (enable ``page_complete | reset_logic``),
and the held copy ``status_entries``, loaded with ``status_pages``. On the
pclk side ``u_apb_regs`` gets the copy ``entries_q``, captured with
``pages_q``, and its read multiplexer and response decode change. So 97 new
sequential cells (96 scan flops and the gate) and 33 rewired registers
(``prdata_q[31:0]`` and ``pslverr_q``) make up the changed registers:

==========  ==================================  ==========  ====================
domain      registers                           cone cells  cells added (patch)
==========  ==================================  ==========  ====================
clk         65 (64 flops, 1 gate), all new      206         178 (+15 shared)
pclk        65 (32 new, 33 rewired)             277         195 (+15 shared)
==========  ==================================  ==========  ====================

Cone cells are those of the patched synthesis behind the changed registers,
and the cells added are the ones that match no cell of the target (run
``make eco-estimate``). Synthesis of the whole patched copy restructures cones
far from the change: a structural compare of the two syntheses named 9,732
changed registers, so the rewired ones are listed from the RTL change in
``eco/changed_registers.txt``, and sign-off's equivalence check proves the rest.


Estimate against measured
-------------------------

=============  ========  =======  ========  ================================
figure         estimate  ceiling  measured  note
=============  ========  =======  ========  ================================
cells_added    564       1,128    552       494 patch cells, 6 clock leaf
                                            buffers, 52 repair cells
cells_removed  103       206      115       old read data and response cones
cells_resized  0         0        0         start cells held
cells_moved    0         0        0         placement frozen
nets_rerouted  1,300     2,600    908       685 by the routing step, 118 by
                                            the repair, the rest neighbours
=============  ========  =======  ========  ================================

Measured figures are sign-off's frozen compare in ``close-eco1-e232b41``. The
estimate came from the speed synthesis of the patched copy on the frozen
synthesis (485 patch cells, 103 removed). On the routed netlist the patch has 9
more cells and 12 more removed, because repair and resizing in release 1.2
left fewer cells to reuse and some hold buffers on the old read data path. The
compare leaves fill out. A first estimate counted the fill under the new cells
(about 2,700 fill cells); the first sign-off run showed that fill is not
counted, and the ceilings became twice the logic estimate. The ECO displaced
2,691 of the 406,207 fill cells of release 1.2 (2,542 in placement, 149 in the
repair). Every other one was put back under its own name and place, and new
fill (``eco1_fill_*``, ``eco1_refill_*``) closes the remaining gaps.


Steps
-----

==========  ==============================================  ========  ========  =========
run         change                                          setup     hold      limit
                                                            (ps)      (ps)      misses
==========  ==============================================  ========  ========  =========
``eco1-1``  first patch: balanced synthesis, places at the  -300.3    +7.4      53
            mean of 12 rounds, fill kept around the repair
``eco1-2``  places settled over 400 rounds, a leaf buffer   stopped
            behind the gate
``eco1-3``  speed synthesis, fill out around the repair     +44.8     +12.0     41
``eco1-4``  two leaf buffers behind the gate                +44.8     +12.0     0
``eco1-5``  escaped register names, chains by clock leaf    +44.8     +12.0     0
``eco1-6``  the gate three levels above its leaf            +33.9     +7.2      0
``eco1-7``  ``eco1-5`` again (commit e232b41)               +44.8     +12.0     0
==========  ==============================================  ========  ========  =========

The table gives the flow's own figures after the repair step, on its
extraction, in the flow's mode (functional constraints with scan free, both
corners). The setup and hold there are those of the whole block, so +44.8 ps
and +12.0 ps are paths of release 1.2 (a merge feedback path, and the write
enable of index bank 0 at FF). Each run took about 90 seconds from the patch
to the GDS.

- ``eco1-1``: synthesis had built the 32-bit sum as a 24-level ripple, and
  the new cells, placed at the mean of their neighbours after 12 rounds,
  zig-zagged 20 um between rows along it. Setup read -613.8 ps before repair.
- ``eco1-2``: with settled places the sum still missed by 477.6 ps before
  repair. The repair could only resize, because the rows were full of fill
  ("Utilization greater than 100%, impossible to legalize: 402 sites short"),
  stopped at -226.7 ps on ``u_status_cdc.entries_q[31]``, and legalization
  then failed. The patched copy is now synthesized for speed (15 levels of
  logic on the sum), and the repair takes all fill out and puts back what
  still fits.
- ``eco1-3``: one copy of the leaf buffer behind the gate drove all 32 sum
  registers at a 52.9 ps transition, over the 50 ps clock limit. The gate now
  drives copies of at most 20 registers each.
- ``eco1-4``: a first sign-off attempt stopped at once, because a new leaf
  buffer and its net had one name, which a netlist cannot hold, and because
  sign-off's own tools cannot read the flow's ``.odb`` ("incompatible
  database schema revision 0.139 > 0.129"), so the frozen start is release
  1.2's DEF. With the nets renamed, sign-off (run ``eco1-signoff-1``) found
  the new flops' pins in no parasitics (960 warnings a log, 233 nets without
  parasitics), because the database keeps the brackets of synthesis names
  escaped and the patch had created the new flops without. The same run read
  +8.2 ps of hold on the scan hop from ``status_entries[26]`` to
  ``entries_q[13]/SI``, from the free tree into the gated clock 38 ps later,
  because the chain crossed between the four new leaves 13 times (design
  review DR-23 and DR-24). Its frozen check also showed that fill is not
  counted.
- ``eco1-5``: the patch creates escaped names and stitches one clock leaf at a
  time, the free leaves first. Sign-off (run ``eco1-signoff-2``) passed every
  check but the record, which needs the configuration's first row.
- ``eco1-6``: with the gate three levels above its leaf its registers would
  arrive on time, but its load on that trunk net delayed index bank 0's clock
  chain by 4.8 ps, and the bank's write-enable hold fell from +12.0 to +7.2 ps
  in the flow. The gate stays two levels up.

Repair lines of ``eco1-7``::

    eco repair: before, setup 41.6 ps, hold 0.2 ps, 684 limit misses
    eco repair: 49759 nets and 54130 cells of release 1.2 held
    [INFO RSZ-0038] Inserted 50 buffers in 45 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco repair: after, setup 44.8 ps, hold 12.0 ps, 0 limit misses


Before and after
----------------

==========================================  ==================  ==================
figure                                      1.2 close-4845e59   1.3 close-eco1-e232b41
==========================================  ==================  ==================
placed standard cells                       49,004              49,441
  flops / clock tree cells                  12,483 / 930        12,579 / 931
  transition buffers / fan-out trees /      3,165 / 813 /       3,159 / 811 /
  scan enable tree                          315                 315
  hold cells (buffers + delay cells)        1,240 (83 + 1,157)  1,240 (83 + 1,157)
  other logic cells                         30,058              30,406
registers                                   12,483              12,579
register clock gates (with clones)          48                  49
cell area (um2)                             8,762.6             8,828.7
setup func_aged SS / func SS (ps)           +61.3 / +112.1      +61.3 / +112.1
hold func_aged FF / func FF (ps)            +11.4 / +15.0       +11.0 / +15.0
hold shift_aged FF / shift FF (ps)          +11.4 / +15.0       +11.0 / +15.0
gate enables, worst setup SS / hold FF      +184.2 / +92.1      +184.2 / +73.4
clk skew SS / FF (ps)                       63.3 / 33.5         71.0 / 37.3
clk insertion SS / FF (ps)                  334.1 / 195.9       341.7 / 199.6
logic power at the workload (mW)            10.10               10.17
  registers / clock tree / repair / other   5.02 / 2.85 /       5.06 / 2.85 /
                                            1.11 / 1.13         1.11 / 1.16
IR drop VDD / VSS                           0.61% / 1.08%       0.64% / 1.08%
scan chains                                 15 x 824-825, 112   14 x 824-825,
                                                                889 (chain 4), 144
page interval, workload (cycles)            4,174               4,174
==========================================  ==================  ==================

Cells by class and power by group come from ``make cell-groups`` on each
run's power check (``flow/cell_groups.py``), which classes a cell by the net
it drives and its name. It puts most of the ECO's clock leaf buffers and
repair buffers with the other logic and the transition buffers, so the
classes move by a few cells each way, and 348 more cells land in "other
logic" with the patch. Skew, insertion and the gates' enables are from ``make eco-checks``
(``checks/clock_report.tcl`` and ``checks/gate_report.tcl``); the latest clk
sink at both corners is a register of the new gate, 33 ps after the mean
register at SS, because the gate stands in for a faster tree buffer. The new
gate's own enable has +446.9 ps of setup and +73.4 ps of hold. The worst hold
moved from a work buffer's write data to index bank 0's write enable, whose
clock chain shares a trunk net with the new gate. Both are paths of release
1.2.


Release runs
------------

All on commit 45b8668, release 1.3's content:

#. ``make signoff THREADS=8`` in a fresh clone with an empty build folder
   (run ``clean-45b8668``, 39 minutes): the frozen design rebuilt to GDS and
   ``calambac_dict`` gave SIGNOFF PASS (31 passed; frozen, antenna and levels
   not applicable; record 16 of 16 within ``close-4845e59``, rebuilt 7 of 7,
   faults 21 of 21). ECO 1 then rebuilt on it, its DEF byte-equal to that of
   the working tree, and ``calambac_dict_eco1`` gave SIGNOFF PASS (32 passed;
   antenna and levels not applicable; frozen 9 of 9, record 17 of 17,
   rebuilt 7 of 7, faults 2 of 2, goals 15 of 15). Every own check passed on
   both layouts: floorplan, SLVT 0%, derates, clock report at both corners,
   gate report, scan shift through 16 chains (985 shift cycles on the ECO
   netlist), reset X-check, 12 random-start runs, model budgets, abstract,
   and on the ECO the wrap bench. Both figures lines equal the recording
   runs' to the last digit.
#. ``make signoff SIGNOFF_ARGS=--record THREADS=8`` (run ``record-04483c6``,
   on commit 04483c6, whose code is that of 45b8668) gave SIGNOFF PASS for
   both configurations with every own check passed, and wrote the same
   figures into ``runs/signoff.csv``, which did not change.
#. ``signoff run signoff/calambac_dict_eco1.toml --release`` once in the
   clean clone (run ``release-45b8668``).
#. ``make handoff`` and ``make views`` wrote the views from the ECO's
   database; ``views/calambac_dict.lef`` and ``views/calambac_dict_pins.txt``
   are byte-equal to release 1.0's, and the timing models and clock wire
   report are release 1.3's. Release 1.2's views stay in
   ``views/release_1_2`` for the frozen configuration.

CI (``bash .ci/run`` in a fresh clone of 45b8668 with an empty HOME) passed
in about 13 minutes, beside the clean run, with the ECO's lock, design and
bench checks and the wrap bench at its end.


What is open
------------

- The ECO changes the base layers where its cells go; a release with spare
  cells could make such a change in metal only.
- Bits 15 to 31 of the ENTRIES sum and of its copies are exercised by the
  wrap bench only, which reaches into the design and so is not a testbench
  run (design review DR-26); sign-off's mutant draw did not land there.
- The new gate's registers are the latest clk sinks, and insertion at SS
  rose to 341.7 ps against the 350 ps limit.
- Release 1.2's database is rebuilt from its commit by ``make``; releases 1.0
  and 1.1 were not rebuilt for this release.
