Calambac-DICT release 1.5 record
================================

Release 1.5 is ECO 2 on base B: STATUS bit 3 (DONE) and VERSION 0x0001_0002,
made in metal only on the spare cells of release 1.4 (specification, section
ECO 2). The closing run is ``clean-ce25025``: ``make signoff SIGNOFF_ARGS=--record
THREADS=8`` in a fresh clone with an empty build folder, which rebuilt base B
and ECO 2, signed off both ``calambac_dict`` (base B) and
``calambac_dict_eco2`` and wrote both rows of ``runs/signoff.csv`` (section
Release runs, which also says what it left open). Release 1.4's figures are those of ``record-de34325``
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
saving its own result (``eco/README.rst``). In run ``clean-ce25025``:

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
   faults`` and ``make eco-checks`` ran in the same clone; their results are
   in the README's status. A whole ECO sign-off with the fixed fault patch,
   and the ``--release`` run, were not run before the session closed.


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
1        PASS, 0 violations    (whole run)      5
2        PASS, 0 violations    76,298 (13)      11
3        PASS, 0 violations    77,048 (14)      13
4        PASS, 0 violations    77,139 (13)      16
5        PASS, 0 violations    75,334 (14)      17
7        PASS, 0 violations    74,506 (14)      17
13       PASS, 0 violations    75,816 (14)      18
=======  ====================  ===============  =================================

Seeds 6 and 11 were running when the session closed, and 8, 9, 10, 12 and
14 were not run. The seeds draw the same windows on any GDS: their draws on
release 1.4's GDS, counted the same way, show that seeds 1 to 13 together
never draw seven of the changed windows (columns 8 to 11 of rows 0 to 3,
over and between the index banks). The draws run check 18 of the 27; seeds
6 and 11 would add windows 9,3 and 12,4 (by their release 1.4 draws). Those windows are checked only by the router's own rule check in
the scratch session (0 violations), which is not sign-off's deck.


What was found and what is open
-------------------------------

- The clean run ended SIGNOFF FAIL on the faults check, for a fault patch
  without its header; after the fix only the faults check was run again,
  not the whole ECO sign-off, and the ``--release`` run was not made.
- DRC: seven changed windows over the index banks are drawn by none of the
  seeds run; seeds 6, 8 to 12 and 14 were not finished on the ECO's GDS.
- M1 is out of the frozen layers (V1 vias at pins); the GDS shows M1 equal.
- The first recording run checked the ECO bench on a stale copy and was
  stopped; the clean run replaced it as the record.
- DONE is kept through ``rst_n`` alone, like the flags (DR-35).
