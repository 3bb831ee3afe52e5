First whole sign-off
====================

Run ``route-rl4-2``: the whole ``signoff run signoff/calambac_dict.toml
--record`` on the routed, filled and streamed block of RUN_LENGTH 4, RTL of
commit 2f83c05, in 13 minutes. The verdict was SIGNOFF FAIL, with 24 checks
passed and four failed: structure, drc, ir and goals. It also wrote the
first ``runs/signoff.csv``.

What passed
-----------

Timing met in every mode at every corner on sign-off's own extraction, with
setup slack +40.0 ps (func_aged at SS) and hold +8.2 ps (FF). The clocks
check passed with a skew of 20.5 ps between port registers and 25.6 ps clock
pin slew, and electrical passed all 25 items once the flow drove the 10 fF
of the shift mode at the stream outputs. LVS traced every pin and port of
the GDS, the routing check found no marker, no open and no short, and the
bench, gate simulation, equivalence, the RTL match and crossings all passed.

Misses
------

::

    FAIL  structure    5 of 6 items passed
          fail unread_input: 31 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_pwdata[10], ...
    FAIL  drc          3 of 5 items passed
          fail rule/M7.W.2: 73 of 'Max. horizontal width of M7 : 640nm' at (166.16, 29.67) ...
          fail rule/V6.S.1-2-3: 864 of 'Min. spacing between V6 : 45nm' at (166.00, 29.56) ...
    FAIL  ir           1 of 2 items passed
          fail drop/VSS: 3.1617 % (at most 2.5), 22.1 mV at u_work_buffer0.u_bank0_pos.u_macro (6.34, 22.944)
    FAIL  goals        1 of 2 items passed
          fail bench_max_page_cycles: 4633 (at most 4200)

Both DRC rules break in the grid's stacks from M6 to M9. The stack took the
full 1.6 um of the M9 strap as its M7 pad, and V6's bar cuts (0.288 um) stood
0.034 um apart at the cut pitch of 0.114 um. The stacks now have a cut pitch
of 0.34 by 0.114 um and two columns of cuts, which gives a 0.628 um M7 pad
and 0.052 um between V6 cuts. The run that follows this one judges that fix.

The drop on VSS is worst at the outer position macros on the south corners
of the core, which lie farthest from the VSS bumps of the array and draw the
most current of any corner. Feeding the grid from one point per bump at
50 um gave 3.84%, four points under each 16 um pad 3.48%, a 40 um array
3.24% with VDD then passing, and M5 straps five times closer over the macros
3.16%. The grid itself needs more, which the plan's grid (no M7 straps)
leaves to the M6 stacks under the M9 straps.

The unread inputs are the APB address bits 1 and 0 and the write data bits
that no register field takes. The specification ignores them, so they need
an ``[[allow]]`` entry with that reason rather than a layout change. The
page interval of 4,633 cycles comes from the pages whose ranks all fall in
one index bank, which the RTL owns.

=====================  ===================  ===================
figure                 route-rl4-1          route-rl4-2
=====================  ===================  ===================
setup slack (ps)       +31.0                +40.0
hold slack (ps)        +14.2                +8.2
electrical             4 items failed       25 of 25
VSS drop               3.84%                3.16%
VDD drop               3.09%                under 2.5%
DRC                    not run              2 rules, 937 markers
placed cells           61,695               57,981
=====================  ===================  ===================

Not checked
-----------

Faults are listed as not applicable, because the configuration names none.
The record check only wrote its figures, so it compares nothing until the
next run.
