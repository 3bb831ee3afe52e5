Calambac-DICT integration notes
===============================

Calambac-DICT is delivered as one flat hard macro on ASAP7, placed four times
in the controller. Its streams face the page assembler on the north edge, and
its clocks, resets, APB and scan ports are on the south edge. The block uses
every metal layer up to M9, with signals on M2 to M7 and its own power grid on
M8 and M9, so the controller should route no signal across it. The outline, the
cell count and the timing of the last layout run are in the README's table.
What the ports do is specified in the Calambac-DICT interface.


Ports and edges
---------------

Every port is an M5 pin on the die edge.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 52

   * - Ports
     - Edge
     - Clock
     - Budget in the functional modes
   * - ``s_axis_*``, ``m_axis_*``
     - north
     - ``clk``
     - 350 ps input delay, 380 ps output delay, driven by a
       ``BUFx4_ASAP7_75t_L``, 4 fF load. Each port has a register next to its
       pin. ``s_axis_tvalid`` and ``s_axis_tlast`` also pass one mux on the
       way to the ready registers.
   * - ``apb_*``
     - south, west part
     - ``pclk``
     - 5 ns in and out, 10 fF load
   * - ``pclk``, ``prst_n``, ``clk``, ``rst_n``
     - south, centre
     -
     - Clocks and asynchronous resets, see below
   * - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south, east part
     - ``clk``, ``pclk``
     - ``scan_en`` and ``scan_mode`` are static and 0 in functional
       operation. Chains 0 to 14 are on ``clk``, chain 15 on ``pclk``.

In the shift modes both clocks run at 10 ns and every port has 5 ns in and out.

The pins of the north edge follow the page assembler's order and are spread
evenly over the centre region, west to east:

1. for each byte b from 0 to 15, ``s_axis_tdata[8b]`` to
   ``s_axis_tdata[8b+7]`` and then ``m_axis_tdata[8b]`` to
   ``m_axis_tdata[8b+7]``, bit 0 first
2. ``s_axis_tkeep[0]`` to ``s_axis_tkeep[15]``, ``s_axis_tlast``,
   ``s_axis_tvalid``, ``s_axis_tready``
3. ``m_axis_tkeep[0]`` to ``m_axis_tkeep[15]``, ``m_axis_tuser``,
   ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``

That makes 295 pins. On the south edge the APB pins run west to east as
``apb_paddr[0]`` to ``apb_paddr[11]``, ``apb_psel``, ``apb_penable``,
``apb_pwrite``, ``apb_pwdata[0]`` to ``[31]``, ``apb_prdata[0]`` to ``[31]``,
``apb_pready`` and ``apb_pslverr``. Then come ``pclk``, ``prst_n``, ``clk`` at
the centre of the edge and ``rst_n``, between the two pairs of index banks.
The scan pins follow east of the index banks as ``scan_en``, ``scan_mode`` and
the pairs ``scan_in[c]``, ``scan_out[c]`` for c from 0 to 15. The hand-off's pin
file gives each pin's exact place.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Port
     - Requirement
   * - ``clk``
     - 943 ps (1.06 GHz) in the functional modes, 10 ns in shift. The tree
       enters at the south centre.
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - Active low, asynchronous, at least 8 ``clk`` cycles, with ``clk``
       running
   * - ``prst_n``
     - Active low, asynchronous, at least 4 ``pclk`` cycles, with ``pclk``
       running

Each reset enters a synchronizer of its own, which takes both its assertion
and its release on the domain's clock. Transfers on the domain's ports can
still complete at the first three edges after the reset is sampled low, and
none completes from the fourth edge to the third edge after the release. The
two resets can overlap in any way. ``rst_n`` alone keeps CTRL, and ``prst_n``
alone lets the pages in flight finish. A page whose first beat is accepted 6
``pclk`` cycles or more after ``prst_n`` falls uses CTRL = 0. Both resets go
only to the first stage of their synchronizers, and the block bounds each to
one period of its clock from the pin. The controller has no other timing to
meet on them.

In shift mode ``scan_en`` = 1 opens every clock gate and ``scan_mode`` = 1 holds
both synchronized resets inactive. The 16 chains are about 825 flops long on
``clk`` and 112 on ``pclk``. The scan flops have only an inverted output, so
the data inverts at every flop along a chain. The pattern generator takes the
chain order and the polarity from the hand-off netlist.


Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V at the SS corner. Its
pins are the straps of its M8 and M9 mesh, 1.6 um wide, with a strap of each
net every 20 um on both layers and the two nets 10 um apart. M8 runs east to
west and M9 north to south. The controller connects its grid to these straps,
preferably to M9 from above.

The block's static drop is limited to 2.5% of the supply on each rail
(15.8 mV). Sign-off measures it at the workload run's power, with the twelve
SRAMs counted at 3.0 mW for each 256x128 macro and 1.2 mW for each 256x32
macro, and with feed points on the M9 straps. The feed points stand where a
bump array of 50 um pitch for each rail would feed the block, the two rails'
arrays offset by half a pitch, each bump a 16 um pad on the nearest strap of
its net. The controller's grid from its supply to those points has a drop of
its own, which adds to the block's. The controller's budget must therefore
leave the block its own drop (for the last run, see the README's table), which
is never more than 2.5%. If the controller feeds the block at other
points than the bump array above, the block's drop should be measured again
with those points.


Hand-off views
--------------

``make handoff`` builds the views of the final layout in ``build/flow/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``calambac_dict.gds``
     - Layout, with the kit's cell layouts merged in. The SRAM macros have no
       layout in the kit and stay black boxes.
   * - ``calambac_dict.lef``
     - Abstract: outline, pins and obstructions
   * - ``calambac_dict_slow.lib``, ``calambac_dict_fast.lib``
     - Timing models at the slow and the fast corner
   * - ``calambac_dict.v``
     - Final netlist, scan chains stitched
   * - ``calambac_dict_slow.spef``, ``calambac_dict_fast.spef``
     - Parasitics of the final layout
   * - ``calambac_dict.sdc``
     - The ``func_aged`` constraints as the views were written
   * - ``calambac_dict_pins.txt``
     - Every port with its edge, place, layer and direction
   * - ``long_life.tcl``
     - The long-life grade file that every SDC sources
   * - ``calambac_dict_clock_wire.txt``
     - Clock wire length by layer and the clock targets at the slow corner


Timing model caveats
--------------------

* Both models are written in the ``func_aged`` mode, with its OCV and aging
  derates loaded and the clocks propagated. The fast model therefore carries
  the aging on its late paths as well, which is how the block checks hold.
* The shift modes are not modelled. In ``func_aged`` the scan ports have half
  a period of their clock on each side, and ``scan_en`` and ``scan_mode`` are
  held at 0, so the models have no arcs from them. Shift timing at the top
  should use the netlist and SPEF with the block's shift constraints.
* The ports' driving cell is left out of the constraints while the models are
  written, because it would otherwise be counted into every arc and make hold
  at the top look better than it is.
* Each corner is written in a session of its own, so the fast model cannot
  take the slow clock-to-output.
* The kit has one set of extraction rules, so both SPEF files hold the same
  wires, and the fast corner's wires are no faster than the slow one's.
* The SRAMs have only a typical view, which serves at both corners with its
  own derate.
* The crossings between ``clk`` and ``pclk`` and the reset synchronizers are
  inside the block and have no arcs at the ports.
* The models are meant for budgets and placement at the top. Hold at the top
  should be signed off flat, with the block's netlist and SPEF.
