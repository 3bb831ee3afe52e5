Calambac-DICT release 1.5 record
================================

Release 1.5 is ECO 2 on base B: STATUS bit 3 (DONE) and VERSION 0x0001_0002,
made in metal only on the spare cells of release 1.4 (specification, section
ECO 2). Release 1.5 is commit 2cd0917. Its closing runs are
``clean-2cd0917``, ``make signoff THREADS=8`` in a fresh clone with an empty
build folder, which rebuilt base B and ECO 2 and signed off both
``calambac_dict`` (base B) and ``calambac_dict_eco2``, and
``release-2cd0917``, the ``--release`` run in the same clone. The rows of
``runs/signoff.csv`` were written by run ``clean-ce25025`` (section Release
runs). Release 1.4's figures are those of ``record-de34325``
(``release_1_4.rst``). Figures are sign-off's unless a line names the flow's
own extraction.

.. image:: release_1_5_spares.png
   :width: 640
   :alt: Layout of release 1.5 with the used spare cells marked

The picture (``make eco-picture``) marks the 21 used spares in magenta. They
sit on the south edge around the APB registers and the status crossing,
between and above the index banks, and along the 50 um path of
``apb_pwdata[3]`` from its pin.


The change and what it took
---------------------------

The estimate (specification, section ECO 2) was the change written onto
spare types by hand, from nets that base B already has, and checked against
the synthesis of the patched copy by sign-off's equivalence check. The
first binding took 16 spares and rerouted 51 nets. Review and timing added a
port buffer and two hold buffers on ``apb_pwdata[3]`` and a buffer on the
pending flop's far load, and rewrote read data bits 0 and 1 as XORs with the
VERSION decode so that no base gate loses its load (design review DR-33 and
DR-36). The release uses 21 spares and reroutes 55 nets, so the ceiling of
110 rerouted nets, set before the first whole sign-off run, holds with room.

==========  ==========  =======  ===============================================
type        estimate    used     roles
==========  ==========  =======  ===============================================
flop        3           3        ``pending_q[3]``, ``status_events[3]``, DONE
mux         4           3        held event, DONE clear term, read data bit 3
nand        2           1        DONE capture
nor         2           2        pending reset, DONE on a STATUS read
inv         3           4        QN polarity (3), VERSION decode
aoi         2           2        next state of ``pending_q[3]`` and DONE
xor         0           2        read data bits 0 and 1
buf         0           4        ``apb_pwdata[3]`` port and hold (3), pending
==========  ==========  =======  ===============================================

=========================================  ====  =========================================
nets rerouted, by class                    nets  note
=========================================  ====  =========================================
outputs of the used spares                 21    new, ``eco2_*``
base logic nets that gain or lose a pin    15    load and its inverse, page_complete, both
                                                 resets, capture, STATUS write, address
                                                 decodes, read data of bits 0, 1 and 3,
                                                 ``apb_pwdata[3]``
tie nets of the used clusters              10    each used input left its tie net
scan hops                                  3     one a new flop
clock leaves                               3     ``clknet_leaf_33_clk``, ``_34_clk``,
                                                 ``clknet_leaf_1_pclk``; no other clock net
scan enable nets                           3     one a new flop
=========================================  ====  =========================================

The binding (``changes/eco2/binding.tsv``, written by ``make eco-binding``
and checked by the bind stage) puts the clk side in clusters ``g13``
(``pending_q[3]``), ``status3`` (``status_events[3]`` and its multiplexer)
and ``apb0``, and the pclk side in ``g03``, ``g04`` and ``apb3`` beside the
read data registers, with the buffers of ``apb_pwdata[3]`` in ``g02``,
``g03`` and ``apb3``:

================  ======  ======================  ==============
role              type    spare                   centre (um)
================  ======  ======================  ==============
pending           flop    ``spare_g13_flop``      114.02, 37.12
pending_true      inv     ``spare_g13_inv0``      114.78, 37.12
pending_hold      aoi     ``spare_g13_aoi``       114.89, 37.39
pending_next      nor     ``spare_g13_nor``       114.48, 37.39
pending_copy      buf     ``spare_status3_buf``   113.43, 20.93
event_select      mux     ``spare_status3_mux``   113.97, 20.93
event_next        inv     ``spare_status3_inv0``  113.21, 20.93
event             flop    ``spare_status3_flop``  112.45, 20.93
done_event        inv     ``spare_apb0_inv1``     113.21, 16.07
done_capture      nand    ``spare_g04_nand``      114.26, 13.90
pwdata3_buffer    buf     ``spare_g02_buf``       65.04, 13.63
pwdata3_delay     buf     ``spare_g03_buf``       95.07, 13.63
pwdata3_hold      buf     ``spare_apb3_buf``      96.42, 5.54
done_keep         mux     ``spare_g03_mux``       95.61, 13.63
done_next         aoi     ``spare_g03_aoi``       94.96, 13.90
done              flop    ``spare_g03_flop``      94.09, 13.63
version_word      inv     ``spare_g03_inv0``      94.85, 13.63
read0             xor     ``spare_g03_xor``       93.99, 13.90
read1_inverse     xor     ``spare_apb3_xor``      95.34, 5.80
read3_done        nor     ``spare_apb3_nor``      95.90, 5.80
read3             mux     ``spare_apb3_mux``      96.96, 5.54
================  ======  ======================  ==============

The 679 spares left are 67 flops, 67 multiplexers, 69 NAND, 68 NOR, 136
inverters, 68 AOI, 70 OAI, 68 XOR and 66 buffers. With the used ones taken
out, every register still has a free spare of each type within 34.9 um
(spare check on the ECO's layout), against 18.9 um in release 1.4: the
registers around the read data and the held status now reach the next ring
of grid clusters.


ECO stages
----------

``make eco`` runs the stages of ``eco/`` on base B's routed database, each
saving its own result (``eco/README.rst``). In run ``clean-ce25025``, and
with the same lines in run ``clean-2cd0917``:

* bind: ``spare_bind: 21 cells bound, 55 nets changed``; the table equals
  the committed one;
* connect: ``metal connect: 55 nets changed, 33 of them lose their wires``
  and ``459319 cells as in the base`` (every instance, fill included, with
  its master, place, orientation and status); no base output left without
  a load;
* route, in a scratch session with every other net held as fixed special
  wires: ``49586 nets held as 1145199 fixed shapes, 55 nets to route``,
  1,170 um of global route, and the detailed router's violations fell 16, 6,
  1, 0 over its passes, with none left; ``metal_wires: 54 of 55 changed nets
  have wires``, the 55th being ``spare_g03_lo``, whose tie cell is left with
  no load because every input that it held in cluster ``g03`` is now used;
* final: the wires encoded into the connected database, extraction and
  timing; ``metal compare: PASS, 55 changed nets as routed, 49761 nets and
  every other section as in the base``.

The layouts on the way, all on base B (the flow's extraction, ``func`` mode
constraints of the flow, setup at SS and hold at FF):

==========  =========================================================  ==============================
run         change                                                     result
==========  =========================================================  ==============================
eco2-1      first binding, 16 spares; no bound on the DONE crossing    setup -421.8 ps on the new
                                                                        crossing; hold +5.0 ps on
                                                                        ``apb_pwdata[3]``
eco2-2      held-status bound on DONE's capture, a port buffer         hold +5.1 ps on
                                                                        ``apb_pwdata[3]``: DONE's
                                                                        flop is late on its leaf
eco2-3      two more spare buffers on ``apb_pwdata[3]``                every path met, worst new
                                                                        hold +16.8 ps; sign-off's
                                                                        equivalence, frozen and
                                                                        crossings passed
eco2-4      review fixes: buffer on the pending flop, XOR read data,   transition 103.1 ps at
            the base inverter of bit 1 kept, final stage stops on       ``_44731_/Y``: a mux far from
            electrical violations                                       a weak base driver
eco2-5      binding counts base nets twice                              transition 103.0 ps at
                                                                        ``spare_apb0_nand/Y`` (27 um)
eco2-6      binding costs four times beyond 15 um                      no violation; worst new hold
                                                                        +18.7 ps, worst hold +14.3 ps
eco2-7      wires encoded into the base database instead of a DEF      same timing; LEF byte-equal
            read, so the views keep the base's order                   to release 1.0 again
==========  =========================================================  ==============================

Run ``eco2-3``'s views had the supply pins first in the LEF, because the DEF
read of the spliced layout made them first in the database; ``eco2-7`` keeps
the base database and only adds wires, which fixed it.

Hold on the new paths (the flow's extraction, FF, worst path through each
used spare, ``reports/spare_hold_fast.rpt``): the scan hop out of
``spare_status3_flop`` +18.7 ps, out of ``spare_g03_flop`` +24.9 ps, out of
``spare_g13_flop`` +27.1 ps, into them +31.2 and +33.4 ps, and
``apb_pwdata[3]`` into DONE +36.1 ps. The DONE crossing has no hold check
(held status), and its setup bound of one clk period is met by 751 ps.


Masks: the per-layer comparison
-------------------------------

``make eco-layers`` compares base B's GDS with the ECO's, the placed cells
and vias as instances, every library cell's shapes, and the wires layer by
layer, and XORs the merged shapes of each layer around every difference
(``reports/gds_layers.txt``). It found 1,371 differing via instances and
these differences:

========  =====================  =============
layer     differing polygons     area (um2)
========  =====================  =============
M2        406                    2.70
V1        219                    0.07
M3        405                    8.14
V2        598                    0.19
M4        202                    5.71
V3        324                    0.14
M5        87                     4.22
V4        136                    0.08
M6        43                     8.35
V5        73                     0.06
M7        27                     2.16
V6        21                     0.02
========  =====================  =============

Every other layer, the base layers, M1, V7, M8, V8 and M9 among them, is
unchanged, and no library cell or placed cell differs. So the change needs
twelve masks, M2 to M7 and V1 to V6. The same comparison flattened in full
(11 minutes, on run ``eco2-3``'s GDS) gave the same twelve layers.

M1 is not held in the sign-off configuration's ``[frozen]`` table, because
its compare counts each V1 via at a pin as an M1 change. On the 55 changed
nets 138 V1 vias were placed and 117 removed (counted from the two DEFs):
46 on the new nets, 54 placed and 43 removed on the base logic nets, 24 and
21 on the clock leaves, 7 and 3 on the scan enable nets, and 7 placed and 50
removed on the tie nets, whose spare inputs left them. No M1 wire changed:
no changed net has an M1 segment, and the GDS's M1 is equal, because every
via's bottom plate lies inside its pin.


Before and after
----------------

==========================================  ======================  ======================
figure                                      1.4 record-de34325      1.5 record-362a074
==========================================  ======================  ======================
setup, ``func_aged`` SS                     +59.5 ps                +59.5 ps
setup, ``func`` SS                          +114.3 ps               +114.3 ps
hold, ``func_aged`` and ``shift_aged`` FF   +13.8 ps                +13.8 ps
hold, ``func`` and ``shift`` FF             +14.6 ps                +14.6 ps
worst hold on a new path (flow, FF)         none                    +18.7 ps
clk skew / insertion (sign-off, SS)         41.6 / 260.4 ps         41.6 / 260.4 ps
logic power at the workload                 9.80 mW                 9.81 mW
power at the workload                       67.30 mW                67.30 mW
static IR drop, VDD / VSS                   0.59% / 1.08%           0.59% / 1.08%
page interval, workload                     4,174 cycles            4,174 cycles
placed cells, cell area                     49,436, 8,808 um2       49,436, 8,808 um2
cells added, removed, resized, moved        none                    0, 0, 0, 0
nets rerouted                               none                    55 (ceiling 110)
registers in chains                         12,579                  12,582
chain lengths                               15 x 829 + 144          14 x 829, 831, + 145
mutants, all / control                      30 of 30 / 18 of 20     30 of 30 / 18 of 20
==========================================  ======================  ======================

Run ``clean-2cd0917`` gave the same setup, hold, clk skew, power, IR drop,
page interval, cells and mutant counts as the 1.5 column.


Worst paths
-----------

The worst setup path (``func_aged``, SS, +59.5 ps) and the worst hold path
(``func_aged``, FF, +13.8 ps) are base B's own, in the merge feedback and at
an input register, and no new path comes within 18 ps of them: the worst
path through a used spare at FF is the scan hop out of
``spare_status3_flop`` at +18.7 ps, and at SS the read data bit 3 path
through ``spare_apb3_mux`` at +156.7 ps (the flow's extraction,
``build/eco/flow/reports/spare_*.rpt``). The clk skew and insertion that
sign-off reads are unchanged to 0.01 ps, because each of the three leaves
gained one sink next to its own flops.


New clock sinks
---------------

The own clock report gives the trees' spread; the arrival at each new sink
is read from the path reports that the final ECO stage writes through every
used spare (``reports/spare_setup_*.rpt`` and ``spare_hold_*.rpt``, the
flow's extraction, run ``clean-2cd0917``): the clock network delay at the
flop's CLK as launch, late at SS and early at FF.

======================  =====  ===============  ===============  =========================
flop                    clock  late, SS (ps)    early, FF (ps)   tree at SS: mean / latest
======================  =====  ===============  ===============  =========================
``spare_g13_flop``      clk    285.8            139.4            289.5 / 311.5
``spare_status3_flop``  clk    293.3            142.3            289.5 / 311.5
``spare_g03_flop``      pclk   113.1            55.4             111.1 / 121.9
======================  =====  ===============  ===============  =========================

Each new sink arrives within 4 ps of its tree's mean register arrival, so
none is the earliest or the latest sink of its clock. The clk tree's skew and
insertion are base B's (48.8 / 311.5 ps at SS, 26.6 / 181.7 ps at FF, own
clock report on both layouts of run ``clean-2cd0917``); the pclk tree's moved
from 21.6 / 122.3 to 21.2 / 121.9 ps at SS and from 12.1 / 71.7 to
11.9 / 71.5 ps at FF.


Release runs
------------

#. ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on commit 362a074 in the
   working tree (run ``record-362a074``) signed off base B (SIGNOFF PASS,
   every own check passed, its row of ``runs/signoff.csv`` unchanged) but ran
   the ECO's bench on a stale patched copy, because the ECO sign-off did not
   yet make the copy first; the run was stopped. Commit 8606a24 fixed the
   dependency.
#. ``make final eco`` and then ``make signoff SIGNOFF_ARGS=--record
   THREADS=8`` in a fresh clone with an empty build folder (run
   ``clean-ce25025``). Both DEFs came out byte-equal to the working tree's.
   The clone started at 8606a24 and was moved to ce25025 (a testbench patch
   fix that base B does not read) while base B's sign-off ran, so the ECO's
   part ran on ce25025. Base B: SIGNOFF PASS, 30 passed, and every own check
   passed. ECO 2: 30 checks passed, goals 16 of 16 (cells 0/0/0/0, 55 nets
   rerouted), frozen 11 of 11, equivalence, RTL, crossings, bench, gatesim,
   mutants, DRC, LVS, power and IR passed, but SIGNOFF FAIL on faults: the
   fault patch ``binding_wrong_net.patch`` lacked the header that says it is
   a deliberate test bug (the other fault, ``done_load_cycle``, was caught by
   the bench). Commit 654c14d adds the header.
#. After that fix, ``signoff run signoff/calambac_dict_eco2.toml --only
   faults`` and ``make eco-checks`` ran in the same clone: faults 2 of 2,
   and every own check passed.
#. ``make signoff THREADS=8`` in a fresh clone of commit 2cd0917 with an
   empty build folder (run ``clean-2cd0917``, 113 minutes) rebuilt base B
   and ECO 2 and signed off both. ``calambac_dict``: SIGNOFF PASS, 31
   passed (frozen, antenna and levels not applicable), record 17 of 17,
   faults 26 of 26. ``calambac_dict_eco2``: SIGNOFF PASS, 32 passed
   (antenna and levels not applicable): frozen 11 of 11, goals 16 of 16,
   faults 2 of 2, record 17 of 17 against the rows that run
   ``clean-ce25025`` wrote, whose figures it equals to the last digit. The
   ECO stages printed the lines of section ECO stages, and every own check
   on both layouts passed: floorplan, SLVT share, derates, clock report at
   both corners, model budgets, abstract, scan shift (16
   chains, 927 shift cycles on the ECO's layout), reset X-check, random
   start, wrap bench, the spare check with the binding (every register
   within 34.9 um of a free spare of each type), the metal compare (55
   changed nets, every other net and section as in the base) and the
   per-layer GDS comparison (M2 to M7 and V1 to V6); the gate report was
   written for both functional modes at both corners.
#. ``signoff run signoff/calambac_dict_eco2.toml --release`` once, in the
   same clone (run ``release-2cd0917``, 47 minutes): SIGNOFF PASS, 32
   passed (antenna and levels not applicable), nothing open and nothing not
   run; goals 16 of 16, frozen 11 of 11, faults 2 of 2, record 17 of 17.
   Its control mutant draw read 17 of 20, one fewer than the clean runs,
   because sign-off's proof of mutant 100 stayed undecided within its time
   (``mutants.rst``, section Release 1.5).
#. ``make handoff views THREADS=8`` in the same clone: the seven views that
   ``views/`` holds came out equal to the committed ones (the clone's tree
   stayed clean), and every hand-off file has the size that the integration
   notes list.


DRC draws
---------

The deck checks 69 of the die's 345 windows a run, drawn by the run's seed.
On the ECO's GDS ``signoff run signoff/calambac_dict_eco2.toml --only drc
--seed N --out build/signoff/drc_seedN`` ran for further seeds, each with
its own output folder; seed 1 is the whole run's draw. ``runs/drc_windows.py``
counts the windows of each draw against the 27 windows that hold a changed
shape (from ``reports/gds_layers_boxes.txt``).

=======  ====================  ===============  =================================
seed     result                markers (rules   changed windows checked, cumulative
                               not judged)
=======  ====================  ===============  =================================
1        PASS, 0 violations    77,707 (14)      5
2        PASS, 0 violations    76,298 (13)      11
3        PASS, 0 violations    77,048 (14)      13
4        PASS, 0 violations    77,139 (13)      16
5        PASS, 0 violations    75,334 (14)      17
6        PASS, 0 violations    78,174 (14)      19
7        PASS, 0 violations    74,506 (14)      19
8        PASS, 0 violations    76,439 (14)      19
9        PASS, 0 violations    76,829 (14)      19
10       PASS, 0 violations    75,984 (14)      19
11       PASS, 0 violations    77,155 (14)      20
12       PASS, 0 violations    75,704 (14)      20
13       PASS, 0 violations    75,816 (14)      20
14       PASS, 0 violations    76,536 (14)      20
=======  ====================  ===============  =================================

Seed 1 is the draw of every whole ECO sign-off; its windows were counted in
run ``clean-ce25025``'s output, and runs ``clean-ce25025`` and
``clean-2cd0917`` both passed it with 77,707 markers not judged. Each further draw ran with three threads and took 26 to 47
minutes. The fourteen draws checked 219 of the die's
345 windows and 20 of the 27 windows that hold a changed shape, with no
violation. The fourteen-draw limit is reached, and seven changed windows
were drawn by no seed: 8,0, 8,1, 10,0, 10,1, 10,2, 10,3 and 11,0 (column,
row), over and between the index banks. Their changed shapes are checked
only by the router's own rule check in the scratch session (0 violations),
which is not sign-off's deck, so those seven windows stay open.


What was found and what is open
-------------------------------

- The first clean run (``clean-ce25025``) ended SIGNOFF FAIL on the faults
  check, for a fault patch without its header; run ``clean-2cd0917`` signed
  off both configurations after the fix.
- DRC: after fourteen draws seven changed windows over the index banks were
  drawn by no seed; their shapes are checked only by the router's own rule
  check, which is not sign-off's deck.
- M1 is out of the frozen layers (V1 vias at pins); the GDS shows M1 equal.
- The first recording run checked the ECO bench on a stale copy and was
  stopped; the make dependency was fixed and the clean run replaced it as
  the record.
- No mutant of the draw lay in the new DONE logic; the bench's DONE tests
  and the fault ``done_load_cycle`` stand for it (``mutants.rst``).
- In the ``--release`` run sign-off's proof of control mutant 100 stayed
  undecided within its time, and the mutant counted as a survivor (17 of
  20, passing); the clean runs proved it equivalent.
- DONE is kept through ``rst_n`` alone, like the flags (DR-35).
