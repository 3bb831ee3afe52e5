Calambac-DICT release 1.4 record
================================

Release 1.4 is base B of the block: release 1.3's function, bit for bit, with
ECO 1 folded into the mainline and 700 spare cells designed in for metal-only
changes, laid out and closed again at 943 ps in the frozen outline and pins
(specification, sections ECO 1 in the mainline and Spare cells). The closing
run is ``record-de34325``: ``make signoff SIGNOFF_ARGS=--record THREADS=8``
on commit de34325, which rebuilt nothing (the layout of run ``spares-3``),
wrote the hand-off, ran the whole sign-off of ``calambac_dict`` and renewed
the configuration's row of ``runs/signoff.csv``. The clean run
``clean-e64d6f0`` rebuilt the same layout from synthesis and passed every
check (section Release runs).
Release 1.3's figures are those of ``close-eco1-e232b41``
(``release_1_3.rst``). Figures are sign-off's unless a line names the flow's
own extraction.

.. image:: release_1_4_spares.png
   :width: 640
   :alt: Layout of release 1.4 with the spare cells marked

The picture (``make picture``, ``flow/picture.py`` with the spare cells
marked in magenta, each drawn at least 1.5 um wide) shows the 54 grid clusters
and the 16 clusters among the control registers: the APB registers and the
status crossing on the south edge between the index banks, the sequencer and
the encoder's control in the centre.


The fold
--------

``rtl/``, ``model/``, ``tb/`` and ``tests/`` are those of commit 45b8668 with
release 1.3's RTL, model and testbench patches applied (commit 0dc01f5). A
copy of 45b8668 with the three patches applied, compared with ``diff -r``,
equals ``rtl/``, ``tb/``, ``tests/gating/``, ``tests/entries/`` and
``tests/cases/`` byte for byte, and ``model/`` but for its README. So the diff
of ``tb/`` against the 1.3 patched copy is empty: nothing was dropped or
weakened and nothing was added. The bound of the new crossing joined the held
status in ``constraints/crossings.sdc``, and sign-off's qualified crossing
lists ``status_entries``. The wrap bench is ``make entries-wrap-bench``, part
of ``make signoff`` and ``make ci``, and the two ENTRIES faults of release 1.3
moved into ``tests/faults/``.

The mainline synthesis builds the ENTRIES sum like every other register. The
tree builder placed ``u_status_cdc.u_entries_gate`` at the centre of its 32
registers; the branch control moved it one level up on placement estimates,
and it stands 0.5 um from the centre of its registers. The worst enable of
the 48 gates has +152.5 ps of setup at SS and +92.2 ps of hold at FF
(``make gate-report``). The new flops joined the chains by location, so
the fifteen clk chains hold 829 flops each and the pclk chain 144.


The spare plan against what was placed
--------------------------------------

``make spare-check`` on the final layout of ``spares-3``
(``checks/spare_check.py``, against the spares of the global placement):

==============  ==========================  ======  ======================
type            cell                        placed  farthest register (um)
==============  ==========================  ======  ======================
flop            ``SDFHx1``                  70      17.9
mux             ``AO22x1``                  70      18.9
nand            ``NAND2xp5``                70      18.1
nor             ``NOR2xp33``                70      18.3
inv0, inv1      ``INVx1``                   140     18.5, 18.4
aoi             ``AOI21xp5``                70      18.6
oai             ``OAI21xp5``                70      18.8
xor             ``XOR2xp5``                 70      17.9
buf             ``BUFx2``                   70      18.7
tie_lo, tie_hi  ``TIELOx1``, ``TIEHIx1``    140     (they hold the inputs)
==============  ==========================  ======  ======================

By region: 54 clusters on the grid, 4 each beside the APB registers, the
status crossing, the sequencer and the encoder's control. The 700 spares are
1.42% of the 49,436 placed standard cells; the widest cluster spans 2.43 um.
Every register lies within 18.9 um of a spare of each type, against the
25 um of the plan. Every spare kept its master, place, orientation and status
from global placement to the final layout.

The 140 tie nets carry 11 or 12 loads each, all inside their cluster, at most
7.87 fF; the worst transition at a tie load is 2.4 ps (``spare_g19_xor/B``,
the router's timer on the final database with its parasitics). The 840 spare
and tie cells draw 0.6 uW on the workload, nearly all of it leakage
(``make cell-groups``), and take 79.6 um2,
which the floorplan counts into the starting utilization: 48.32% in the frozen
outline, against 47.90% for release 1.2 and the 50.5% bound.


Layout runs
-----------

==============  ===============================================  ========  ========  ============
run             change                                           setup     hold      clock pins
                                                                 (ps)      (ps)      over 50 ps
==============  ===============================================  ========  ========  ============
``fold-1``      the fold alone, no spares                        +49.0     +9.8      11
``spares-1``    70 clusters after global placement               +48.2     +6.6      8
``spares-2``    the last repair with more hold uncertainty at    +48.3     +13.6     8
                SRAMs and behind input ports
``spares-3``    review fixes: gate delay buffers at the          +59.5     +13.8     0
                driver, compact clusters
==============  ===============================================  ========  ========  ============

Setup is ``func_aged`` at SS and hold the worst at FF, from sign-off's timing
(partial runs with ``--only``). The clock pins over the limit are from the
clock report as it now stands, run again on each layout. Each layout took
about 15 minutes from synthesis to GDS at eight threads.

- ``fold-1``: setup +49.0 ps on the merge feedback, hold +9.8 ps on a work
  buffer's write data (``wd_in[48]``), which the flow had read at +15.4 ps.
  Logic power 9.57 mW.
- ``spares-1``: the first sign-off read every netlist check as an error,
  because a spare tie cell and its net had one name, which a netlist cannot
  hold; the nets are now ``spare_<cluster>_lo`` and ``_hi``. On the renamed
  layout every check ran passed (25 of them), but hold read +6.6 ps from
  ``scan_in[7]`` to the head of chain 7, where the flow read +15.4 ps, and
  three more chain heads were under +10 ps. Input ports count their budgets
  from the register nearest the mean clock arrival, which each tool finds on
  its own view (design review DR-29).
- ``spares-2``: the routed-design ECO stage times the 353 registers behind
  input ports with 15 ps of hold uncertainty and the 12 SRAMs with 12 ps,
  against the SDC's 8 ps. It padded 930 ends with 935 cells, against 688
  before, and sign-off read +13.6 ps. The fresh review then found eight clock
  pins over 50 ps on a trunk net (DR-30), and the same pins on ``spares-1``.
- ``spares-3``: the gate delay buffers stand beside the trunk's driver, and a
  cluster's second row centres on its first. The tree came out with 48.8 ps
  of skew and no clock pin over 44.6 ps.

The worst paths of ``record-de34325``, routed (sign-off's timer, slack in
ns). Setup, ``func_aged`` at SS, is the merge feedback as in every release,
23 cells from ``u_merger.u_select.chosen_word_q[11]`` to
``u_merger.u_feedback.next0_parts_q[0]``::

    0.3055 ^ u_merger.u_select.chosen_word_q[11]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
    0.3834 v u_merger.u_select.chosen_word_q[11]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R)
    0.4269 v load_slew103952/Y (BUFx5_ASAP7_75t_L)
    ...      (20 AO/OA cells of the select's compare and the feedback mux)
    1.0892 v u_merger.u_feedback.next0_parts_q[0]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
    1.1780 ^ u_merger.u_feedback.next0_parts_q[0]$_DFF_P_/CLK
             clock uncertainty -0.0300, reconvergence +0.0185, setup -0.0178
    0.0595   slack (MET)

Hold, ``func_aged`` at FF, is a scan hop between the branches of two dedup
entry gates::

    0.1391 ^ u_dedup.g_entry[4].entry_q[82]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.1856 v u_dedup.g_entry[4].entry_q[82]$_DFF_P_/QN
    0.1866 v u_dedup.g_entry[2].entry_q[75]$_DFF_P_/SI
    0.1676 ^ u_dedup.g_entry[2].entry_q[75]$_DFF_P_/CLK
             clock uncertainty +0.0080, reconvergence -0.0071, hold +0.0043
    0.0138   slack (MET)


Before and after
----------------

==========================================  ======================  ======================
figure                                      1.3 close-eco1-e232b41  1.4 record-de34325
==========================================  ======================  ======================
placed standard cells                       49,441                  49,436
  flops / clock tree cells                  12,579 / 931            12,579 / 836
  transition buffers / fan-out trees /      3,159 / 811 /           2,763 / 834 /
  scan enable tree                          315                     317
  hold cells (buffers + delay cells)        1,240 (83 + 1,157)      1,113 (93 + 1,020)
  spare and tie cells                       none                    840
  other logic cells                         30,406                  30,154
registers                                   12,579                  12,579
register clock gates (with clones)          49                      48
cell area (um2)                             8,828.7                 8,808.0
setup func_aged SS / func SS (ps)           +61.3 / +112.1          +59.5 / +114.3
hold func_aged FF / func FF (ps)            +11.0 / +15.0           +13.8 / +14.6
hold shift_aged FF / shift FF (ps)          +11.0 / +15.0           +13.8 / +14.6
gate enables, worst setup SS / hold FF      +184.2 / +73.4          +152.5 / +92.2
clk skew SS / FF (ps)                       71.0 / 37.3             48.8 / 26.6
clk insertion SS / FF (ps)                  341.7 / 199.6           311.5 / 181.7
worst clock pin transition SS (ps)          not measured            44.6
logic power at the workload (mW)            10.17                   9.80
  registers / clock tree / repair /         5.06 / 2.85 / 1.11 /    4.97 / 2.75 / 1.01 /
  spares / other                            none / 1.16             0.001 / 1.08
IR drop VDD / VSS                           0.64% / 1.08%           0.59% / 1.08%
scan chains                                 14 x 824-825,           15 x 829, 144
                                            889 (chain 4), 144
starting utilization                        47.90% (1.2)            48.32%
page interval, workload (cycles)            4,174                   4,174
==========================================  ======================  ======================

Cells by class and power by group are from ``make cell-groups`` on each
run's power check (``flow/cell_groups.py``). Skew, insertion and the
transitions are from the clock report, the gates' enables from the gate
report, both on the final layout. Logic power fell by 0.37 mW: the registers
and the repair buffers each lost about 0.1 mW on a layout placed in one piece,
and the clock tree lost 0.1 mW with 95 fewer tree cells. Release 1.3's clock
transitions were not measured, because the clock report read none then.


Release runs
------------

All on commit e64d6f0, release 1.4's content (de34325's code with the renewed
``runs/signoff.csv`` and the scan fault script that passes by the spare
flops):

#. ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on commit de34325 (run
   ``record-de34325``, about 45 minutes, nothing rebuilt) wrote the hand-off and
   the row of ``runs/signoff.csv``. Every check passed but faults (24 of 26):
   the builds of ``scan_enable_tied`` and ``scan_hop_skipped`` stopped at the
   spare flops' open outputs, so ``make`` ended before the own checks. The
   own checks had passed on the same layout in run ``spares-3``.
#. ``make signoff THREADS=8`` in a fresh clone of e64d6f0 with an empty build
   folder (run ``clean-e64d6f0``, 46 minutes) rebuilt the block from
   synthesis, its DEF byte-equal to that of ``spares-3`` and its GDS equal
   but for the stream's time stamps, and gave SIGNOFF PASS: 31 passed;
   frozen, antenna and levels not applicable; record 17 of 17 within
   ``record-de34325``, rebuilt 7 of 7, goals 11 of 11, faults 26 of 26,
   mutants 30 of 30 and 18 of 20 (survivors 90 and 91, ``runs/mutants.rst``).
   Every own check passed: floorplan (48.32% starting utilization), SLVT 0%,
   derates, clock report at both corners, gate report, model budgets,
   abstract, scan shift through 16 chains (925 shift cycles), reset X-check,
   12 random-start runs, the ENTRIES wrap bench, and the spare check on the
   placed and the final layout.
#. ``signoff run signoff/calambac_dict.toml --release`` once in the clean
   clone (run ``release-e64d6f0``, 47 minutes): SIGNOFF PASS, 31 passed,
   nothing open, with the same figures as the clean run.
#. ``make views`` on commit de34325 wrote the views that the release
   commits: ``views/calambac_dict.lef`` and ``views/calambac_dict_pins.txt``
   are byte-equal to release 1.0's (``git show 70a3720:views/...`` compared
   with ``cmp``), and the timing models and the clock wire report are new.
   Sign-off's ``rebuilt`` check held them equal to the clean run's.

Verdict of ``clean-e64d6f0`` (excerpt of the log)::

   PASS  slack        72 of 72 items passed, 934 s
   PASS  power        4 of 4 items passed, 1298 s
   PASS  drc          3 of 3 items passed, 1316 s
   PASS  mutants      2 of 2 items passed, 1410 s
   PASS  ir           2 of 2 items passed, 1542 s
   PASS  clocks       32 of 32 items passed, 1672 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       26 of 26 items passed, 370 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS calambac_dict: 31 passed; not applicable: frozen, antenna, levels
   figures: ... cell_area_um2=8808 power_mw=67.299 setup_slack_ns=0.059524
            hold_slack_ns=0.013755 logic_power_mw=9.805

CI (``bash .ci/run`` in a fresh clone of de34325 with an empty HOME and
THREADS=4) passed in 25 minutes beside the recording run, with the spare
check on the global placement and the wrap bench at its end.


DRC draws
---------

The deck checks 69 of the die's 345 windows a run, drawn by the run's seed.
On the release GDS (that of ``spares-3``, equal to the clean run's but for
its time stamps) ``signoff run signoff/calambac_dict.toml --only drc --seed N
--out build/signoff/drc_seedN`` ran for further seeds, each with its own
output folder. The windows are counted by the centre of each window's
clipped M3 shapes (a count made outside the repository).

=======  ======================  ==============  ====================
seed     result                  markers (rules  windows, cumulative
                                 not judged)
=======  ======================  ==============  ====================
1        PASS, 0 violations      77,711 (14)     69
2        PASS, 0 violations      76,308 (13)     114
3        PASS, 0 violations      77,053 (14)     140
4        PASS, 0 violations      77,151 (13)     153
5        PASS, 0 violations      75,347 (14)     170
6        PASS, 0 violations      78,184 (14)     182
8        PASS, 0 violations      76,450 (14)     188
9        PASS, 0 violations      76,832 (14)     195
10       PASS, 0 violations      75,987 (14)     198
11       PASS, 0 violations      77,161 (14)     203
12       PASS, 0 violations      75,707 (14)     209
=======  ======================  ==============  ====================

Seed 1 is the default draw of ``record-de34325``; the clean and release runs
drew the same windows. Each further draw took 20 to 48 minutes, mostly side
by side with other runs, so seeds 7, 13 and 14 were not run within the
session that closed the release. The eleven draws checked 209 of the 345
windows, and 136 windows of the release GDS have not been checked by the
deck. Every draw passed with every marker in rules that stock blocks break
too.


What was found and what is open
-------------------------------

Faults found on the way, each fixed before the release runs:

- The first sign-off on spares could read no netlist, because a tie cell and
  its net shared a name. The tie nets are named ``spare_<cluster>_lo`` and
  ``_hi``.
- Sign-off read hold under the target at the chain heads behind
  ``scan_in`` (DR-29). The flow's last repair times those registers and the
  SRAMs with more hold uncertainty.
- The fresh review of base B (design review DR-28 to DR-32) found trunk pins
  over the 50 ps clock limit, which no check read (DR-30, serious), a spare
  check that could not see a moved spare (DR-28), an understated cost of
  clocked spare flops (DR-31) and a wrong layer range for metal-only changes
  (DR-32). It also checked, without finding a fault, that the fold equals
  release 1.3's patched copy, that every spare keeps its master, place and
  status through every stage, the tie nets' loads and transitions, the scan
  chains and the new gate's branch.
- The recording run's faults check failed on two scan faults, whose netlist
  script stopped at the spare flops' open outputs (``a flop has no QN
  pin``). The script passes by such flops, which are in no chain, and the
  clean run caught both faults.

Open:

- No change has used the spares yet, and no script makes a metal-only change;
  the ECO flow in ``eco/`` makes functional changes in free sites.
- A spare flop's clock pin is tied, so a change that uses one wires its clock
  from a leaf and must time the block again.
- Bits 15 to 31 of the ENTRIES sum are exercised only by the wrap bench
  (DR-26).
- The extra hold uncertainty of the last repair (15 and 12 ps) rests on two
  layouts. The layout of the fold without spares had 11 clock pins over the
  limit and those of releases 1.2 and 1.3 were not checked for it.
- Releases 1.0 to 1.3 were not rebuilt for this release.
- DRC draws 7, 13 and 14 were not run; 136 of the 345 windows of the release
  GDS are unchecked by the deck.
- The recording run was not repeated after the scan fault script was fixed;
  the clean and release runs passed every check with it.
