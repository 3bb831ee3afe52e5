Clock tree, routing and the first routed sign-off
=================================================

Runs ``route-rl4-1`` and ``route-rl4-2``, both at RUN_LENGTH 4 on the RTL of
commit 2f83c05 with the flow SDC that leaves the scan controls free. They
took the flow from placement to a routed and filled block with its GDS, and
``route-rl4-1`` was the first layout that sign-off read with ``--only
timing,layout``.

Macro pins off their tracks
---------------------------

The first detailed route stopped before it began::

    [ERROR DRT-0073] No access point for u_index_store.u_bank0.u_macro/rd_out[0] (fakeram7_256x32).
    472 pins have none ... 472 pins of blocks lie on no track of their layer

Every 256x32 macro stood on the core's bottom row at y = 1.08 um. Its M4 pins
lie on the M4 track grid (0.048 um pitch from 0.012) only when the macro's
origin is a multiple of 0.048 um, and 1.08 is half a pitch off. The data
macros above them were on the grid by chance. Rows (0.27 um), the M2 track
pattern (0.27 um) and the M4 tracks meet every 2.16 um, so the core margin is
now 2.16 um and a data macro starts on the next 2.16 um step above its
position macro, 1.2 um higher than before. The floorplan check allows that
step between the two macros of a column.

SRAM clock pins
---------------

The SRAM clock pins are taken off the clock net before the tree is built and
put back afterwards. Hanging them straight on a net one level above a leaf
gave the right timing (about 40 ps early at SS) but their 25 fF each slowed
those nets to 155 ps edges after extraction. A buffer of their own at the
macro pin made them 25 to 52 ps late. The flow now takes the leaf of the
registers that drive the SRAM's inputs, goes two levels up from it, and puts
a BUFx12f beside that net's driver. SRAMs more than 40 um from there get a
chain of buffers to their pin, one every 80 um at most, on M6 and M7. The
ECO stage then gives any clock net still over 50 ps a stronger driver.

=====================================  ===========  ===========  ===========
SRAM clock, clk at SS (func_aged)      first try    own buffer   final
=====================================  ===========  ===========  ===========
SRAM offset from the register mean     about -40    +25 to +52   -43 to +6
clk skew, SRAMs counted (ps)           82.7         64.2         55.2
clk insertion (ps)                     319.6        314.9        284.1
clock pins over 50 ps                  95           6            0
=====================================  ===========  ===========  ===========

The final column is the layout of ``route-rl4-4``. On other builds the far
data macros came out up to 28 ps late, where the plan asks for a small early
offset. Their clock pins sit at the top of the macro, some 70 um from any
leaf of their own registers, so their chains of buffers decide it.

Sign-off of route-rl4-1
-----------------------

``signoff run --only timing,layout`` passed placement, grid, macros,
parasitics, power, slack (all 72 items), corners, routing, clocks,
constrained, exceptions and sdc, with setup slack +31.0 ps (func_aged at SS)
and hold +14.2 ps (FF). It failed two checks::

    FAIL  electrical   21 of 25 items passed
          fail slew/func_aged/SS: 1 pins over; worst clkbuf_macro133478/A 0.1034 ns (at most 0.1)
          fail slew/shift/SS: 30 pins over; worst m_axis_tdata[5] 0.1049 ns (at most 0.1)
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.0857 % (at most 2.5), 21.6 mV at clkbuf_4_1_0_clk (134.838, 34.29)
          fail drop/VSS: 3.8383 % (at most 2.5), 26.9 mV at u_work_buffer0.u_bank0_pos.u_macro (6.34, 22.944)

The clock pin was the SRAM buffer input above. The stream outputs carry
4 fF in the functional modes and 10 fF in shift, and the flow repaired them
at 4 fF, so from the clock tree on the flow sets every output to 10 fF. The
drop came from one feed point per bump on the M9 straps. The feed points now
follow a bump's 16 um pad, four points along each strap under it, which the
next run judges.

Not checked
-----------

The drop with the new feed points, DRC and LVS of the GDS, equivalence and
gate simulation of the routed netlist were not run on ``route-rl4-1``. The
insertion delay is read with the aging derate of ``func_aged``, which is
the larger figure.
