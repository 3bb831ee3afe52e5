Grid for the 50 um bump model
=============================

The block is fed from the controller's bump array, with one bump of each
rail every 50 um, the two arrays offset by half a pitch both ways, and each
bump a 16 um pad on the nearest M9 strap of its net. The drop is read with that
model as it stands in the settings, and the grid is built to meet the
specification's 2.5% a rail under it.

Runs ``grid-50-1`` and ``grid-50-2`` were built by ``make final THREADS=4``
from the netlist of the frozen RTL, the same ``1_synth.v`` as
``clean-a82cb97``. For each, ``flow/power_sources.tcl`` printed the feed
points from the routed design, and ``signoff run --only power,ir`` read the
drop. ``grid-50-2`` was then judged by ``--only routing,drc``, ``--only
slack,electrical``, ``--only grid,macros,lvs`` and ``--only
placement,antenna,clocks``, each of which passed (antenna is not applicable
on this kit).

Where the drop accrues
----------------------

On the present grid (``grid-50-1``) the 50 um model fails on VSS::

   FAIL  ir           1 of 2 items passed, 371 s
         fail drop/VSS: 2.8667 % (at most 2.5), 20.1 mV at u_work_buffer0.u_bank0_pos.u_macro (6.34, 22.944)
         note: static, with ideal supplies: VDD at the 60 points of power.sources; VSS at the 44 points of power.sources

VDD read 1.99% (13.9 mV) at a clock buffer near (135.1, 11.1). The worst
VSS point is again the south-west position macro, which draws 6.0 mA and lies
about 34 um from the nearest VSS bump.

To split the drop by layer we repeated the same static solve outside the
repository: OpenROAD's ``analyze_power_grid`` on the DEF and instance power
that the sign-off run exported, with the kit's sheet and cut resistances and
the same feed points. It gave the check's figures to 0.01 mV. The solve was
then repeated with the layers made ideal (resistance cut by 10,000) from the
top down, one more at each step. Each column gives the worst drop left in the
block when the layer of its row and all above are ideal, so a layer's share
is the step from the row above. Runs 1 and 2 are ``grid-50-1`` and
``grid-50-2``.

=================  ==========  ==========  ==========  ==========
layers made ideal  VSS, run 1  VDD, run 1  VSS, run 2  VDD, run 2
=================  ==========  ==========  ==========  ==========
none               20.07 mV    13.93 mV    7.62 mV     7.23 mV
M9                 13.39       8.24        6.29        6.07
V8                 13.07       8.04        6.14        6.01
M8                 5.74        5.15        5.39        5.68
V7                 5.52        5.11        5.38        5.64
M7                 4.00        4.93        5.31        5.64
V6                 3.95        4.90        5.27        5.55
M6                 3.60        4.81        5.02        5.32
V5 and M5          3.32        4.45        4.94        4.97
V4 and M4          3.06        4.16        4.68        4.73
=================  ==========  ==========  ==========  ==========

On ``grid-50-1`` M9 and M8 held 14.0 of the 20.1 mV on VSS (M9 6.7, M8
7.3), and 8.6 of the 13.9 mV on VDD. The worst VSS point stayed at the
position macro until M7 was made ideal as well. M7 took 1.5 mV, everything
from V6 down to the macro pins under 1 mV, and the rails and cell vias below
M4 about 3 mV. So the drop accrues where a pad's current spreads over the
mesh. In the sign-off solve M8 and M9 have the same 0.401 ohm a square as M7,
and each rail had one 1.6 um strap every 20 um on each layer. A pad fed a
single strap of its net, so some 8.5 mA entered one strap of 0.25 ohm/um.
Vias were no bottleneck anywhere (V8 0.3 mV, V7 0.2 mV).

The change
----------

M8 and M9 carry no signals, so their straps were widened from 1.6 to 1.92 um
and set every 6.4 um a net in place of 20 um, with the two nets 1.28 um
apart. That is 60% of each layer in place of 16%. The width stays under M8's
widest shape of 2 um, and the gap is above the 1 um that the technology LEF
asks beside straps over 1 um wide. A 16 um pad now covers three straps of its
net, so the model feeds 12 points a pad in place of 4 (180 on VDD and 132 on
VSS). The crossings keep the V8 cut pitch of 0.114 um, and M7 and the layers
below are unchanged.

On ``grid-50-2`` the top mesh holds 2.2 mV of the 7.6 mV on VSS. The worst
point moves off the macros into the logic between them, where most of what
is left lies in the rails below M4. Denser M7 straps were therefore not tried:
M7 now takes under 0.1 mV, and every extra strap would cost signal tracks.

Before and after
----------------

The timing, routing and DRC figures of ``grid-50-1`` are those of
``clean-a82cb97``, since both runs wrote the same ``6_final.def`` byte for
byte. Sign-off figures are setup in func_aged at SS and hold at FF. Track use
is the share of each layer's width under supply straps, both nets together.

=====================================  ==================  ====================
figure                                 grid-50-1           grid-50-2
=====================================  ==================  ====================
M8 and M9 straps (each net)            1.6 um every 20 um  1.92 um every 6.4 um
VSS drop, 50 um model                  2.87% (20.1 mV)     1.09% (7.6 mV)
VDD drop, 50 um model                  1.99% (13.9 mV)     1.03% (7.2 mV)
feed points VDD / VSS                  60 / 44             180 / 132
M7 track use                           10.7%               10.7%
M8 track use                           15.4%               58.3%
M9 track use                           16.1%               58.7%
M7 signal wire (um)                    22,109              17,391
setup slack, sign-off (ps)             +37.3               +43.8
hold slack, sign-off (ps)              +13.8               +13.6
setup / hold slack, flow final (ps)    +26.6 / +14.1       +37.3 / +13.7
setup / hold slack, global route (ps)  +26.0 / +10.0       +31.8 / +10.4
global route overflow                  0                   0
router violations                      0                   0
DRC rules failed                       0                   0
placed cells                           58,872              62,543
cell area (um2)                        9,769               9,806
=====================================  ==================  ====================

The global route of ``grid-50-2`` reported one gcell edge one track over the
adjusted capacity, with free tracks left on it. The placed count rose by some
3,700 cells, nearly all of them repair buffers. That has been seen before
between runs of the same netlist and floorplan, and cell area moved 0.4%.

Not checked
-----------

No whole sign-off was run on ``grid-50-2``, so the function, logic and
project checks and the remaining timing checks (corners, parasitics, sdc,
constrained, exceptions) were not repeated on it, and the layout needs a
whole run before hand-off. That run will also find ``runs/signoff.csv`` out
of date for the drop and the placed count.

The drc check drew 69 of the die's 345 windows. Its markers in stock rules,
which are not judged, rose with the three times as many M7 and M8 crossings
(V7.M8.AUX.2 from 9,471 in the windows of ``clean-a82cb97`` to 36,015).
Current density was not judged, since the kit gives no limits. The layer
split comes from a scratch solve that is not part of the project.
