Calambac-DICT integration notes
===============================

Calambac-DICT is one flat hard macro on ASAP7, 229.068 um wide and 144.99 um
tall in base C, and the controller places four of them. Each block has two clocks, two
resets, two AXI4-Stream ports facing the page assembler on its north edge, and
an APB port and sixteen scan chains on its south edge. It carries its own power
grid up to M9 and is fed from the controller's bumps straight above it, so the
controller routes nothing across it. What the ports do is specified in the
Calambac-DICT interface, and these notes cover what the controller needs
around the block.

These notes describe release 1.8 of the block in both of its configurations.
Base C (sign-off configuration ``calambac_dict``) is covered first, and the
compact derivative (``calambac_dict_compact``) in its own section at the end.
Both still close at 833 ps (1.20 GHz) at the SS corner with the long-life
grade (specification, section Speed grade 1.20 GHz).

Release 1.8 repairs two faults in the clk domain. STATUS.BUSY now reads 1
from the acceptance of a page's first beat, as the Calambac-DICT interface
describes it. Before, a source gap after the first beat, or a first null
beat, left BUSY at 0 until the page's second value pair or its ``tlast``.
A page offered behind a loaded one-pass page (n <= 8 values at
``RUN_LENGTH`` 4) is now taken in while that page waits for its last pass
behind a held index page. Before, it waited until that index page was
accepted. The register map does not change, and VERSION still reads
0x0001_0002.

Both configurations were laid out again from synthesis with the repaired
RTL, so the netlist, the parasitics, the GDS and the timing models are new,
and the controller must time the block again with them, its clock tree
included (section What the controller provides). The outline, the pins and
their order, the macro places, the power grid and the spare plan did not
change, and the abstracts (LEF and pin file) are byte for byte those of
release 1.0 for base C and of release 1.7 for the derivative. Each
configuration is therefore still a drop-in for the controller's floorplan.

Every figure below names the run that made it. Run ``clean-fe2b0e4`` is
``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a fresh clone, made at
commit 7840f83 and moved before its first sign-off check to fe2b0e4, which
only adds recorded figures to ``runs/signoff.csv``. It built each
configuration from synthesis, wrote the hand-off from the final layout,
signed it off with the release bars and then ran the project's own checks.
Base C's release layout is ``route-1.8-base-2`` and the derivative's
``route-1.8-compact-6`` (Calambac-DICT release 1.8 record). Figures of
earlier releases name the runs that made them.

Firmware sees no register change from release 1.5. What changes for it is
BUSY, which now reads as described above, and the STATUS clear after a reset
of the clk domain alone, which is now written while ``rst_n`` is still low
(section Clocks and resets). Against release 1.4, two registers differ. The
Calambac-DICT interface gives the whole register map and the order in which
firmware clears DONE and reads PAGES.

.. list-table:: Registers changed since release 1.4
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - VERSION
     - RO
     - 0x0001_0002
     - 0x0001_0001 in releases 1.3 and 1.4
   * - 0x008
     - STATUS
     - RW1C, RO
     - 0
     - new [3] DONE: sticky, set when any page completes, cleared by
       writing 1; kept through ``rst_n`` alone and cleared by ``prst_n``, as
       the page flags are

ENTRIES (0x014) came in release 1.3 and is unchanged.
Offsets 0x018 to 0xFFC stay unmapped.


Pins and edges
--------------

Every signal pin is an M5 rectangle of 0.024 by 0.084 um that touches the die
edge, on an M5 track. The stream pins sit on the north edge over the centre of
the block, between the work bank columns, and everything else is on the south
edge. The hand-off's pin file (``calambac_dict_pins.txt``, also committed in
``views/``) gives every pin's centre, layer and direction.

.. list-table:: Pin groups (run ``close-4845e59``, the same in releases 1.0 to 1.8; x of the pin centres in um)
   :header-rows: 1
   :widths: 30 10 20 10 30

   * - Ports
     - Edge
     - x
     - Pins
     - Order, west to east
   * - ``s_axis_*``, ``m_axis_*``
     - north
     - 58.764 to 170.316
     - 295
     - for each byte b from 0 to 15, ``s_axis_tdata[8b]`` to ``[8b+7]`` and
       then ``m_axis_tdata[8b]`` to ``[8b+7]``, then ``s_axis_tkeep[0]`` to
       ``[15]``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``,
       ``m_axis_tkeep[0]`` to ``[15]``, ``m_axis_tuser``, ``m_axis_tlast``,
       ``m_axis_tvalid`` and ``m_axis_tready``
   * - ``apb_*``
     - south
     - 58.764 to 79.644
     - 81
     - ``apb_paddr[0]`` to ``[11]``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_pwdata[0]`` to ``[31]``, ``apb_prdata[0]`` to
       ``[31]``, ``apb_pready``, ``apb_pslverr``
   * - ``pclk``, ``prst_n``, ``clk``, ``rst_n``
     - south
     - 111.180 to 116.220
     - 4
     - in this order, 1.68 um apart
   * - ``scan_*``
     - south
     - 149.436 to 170.316
     - 34
     - ``scan_en``, ``scan_mode``, then ``scan_in[c]`` and ``scan_out[c]``
       for each chain c from 0 to 15

The clock enters at the south centre. ``clk`` sits at x = 114.540 um, on the
M5 track next to the die's centre line at 114.534 um, in the 10 um gap between
the two pairs of index banks. In base C the clk tree starts right behind it
with a root buffer 3.24 um inside the core edge (final layout of run
``clean-fe2b0e4``).


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Port
     - Requirement
   * - ``clk``
     - 833 ps (1.20 GHz) in the functional modes, 10 ns in shift
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - Active low, asynchronous, at least 8 ``clk`` cycles long, with ``clk``
       running
   * - ``prst_n``
     - Active low, asynchronous, at least 4 ``pclk`` cycles long, with
       ``pclk`` running

Each reset enters a synchronizer of its own and acts synchronously, so its
clock must run while it is low. Counting the edges of the domain's clock from
the first one that samples the reset low, transfers on the domain's ports can
still complete at the first three edges, none completes from the fourth edge
to the third edge after the release, and the first transfer after the reset
can complete at the fourth edge after it. The resets may overlap in any way, as
long as each meets its own minimum. The block bounds each raw reset to one
period of its clock from the pin to the first synchronizer stage, and the
controller has no other timing to meet on them.

A reset of one domain alone leaves the other domain running, as the table
shows. The Calambac-DICT interface gives the full case list in its section
"Resets".

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``rst_n`` alone
     - ``prst_n`` alone
   * - Input stream
     - The page being received is dropped, and the next accepted beat starts
       a new page.
     - Not affected
   * - Pages in flight
     - All are dropped. An output page that is partly sent ends without
       ``tlast``.
     - They continue, each with the order it latched.
   * - APB accesses
     - Work as usual, CTRL writes included
     - An access pending at the fourth edge is held and completes by the
       sixth edge after the release, as one started from the first (a CTRL
       write that changes SIGNED after its echo).
   * - CTRL
     - Kept, and used by the clk domain from the first cycle after the reset
     - Reset to 0. A page whose first beat is accepted 6 ``pclk`` cycles or
       more after ``prst_n`` falls is unsigned until CTRL is written again.
   * - STATUS flags
     - Kept. The flags of a page that completed less than 20 ``pclk``
       cycles before ``rst_n`` fell may be lost.
     - Cleared
   * - PAGES, ENTRIES, LAST_PAGE, BUSY
     - Read 0 from the first snapshot after the release, and PAGES and
       ENTRIES count again from 0.
     - Read 0 until the first snapshot after the release, then the clk
       domain's values again. The first snapshot can still be from before the
       reset.

The flags and DONE are kept through ``rst_n`` alone while PAGES restarts at
0. Firmware that resets the clk domain alone therefore clears STATUS by
writing 0xF while ``rst_n`` is still low, at least 3 ``pclk`` cycles after it
fell, and counts pages from the release (Calambac-DICT interface, section APB
registers).

**Crossings.** Only three things cross between ``clk`` and ``pclk``, and all
of them stay inside the block.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Crossing
     - Direction
     - Structure
   * - CTRL.SIGNED
     - ``pclk`` to ``clk``
     - A two-flop synchronizer without reset, and a second one that echoes the
       value back to ``pclk``. A CTRL write that changes the bit holds
       ``apb_pready`` low until the echo matches, so it takes three wait
       states.
   * - Status (PAGES, ENTRIES, LAST_PAGE, BUSY, flag events)
     - ``clk`` to ``pclk``
     - A four-phase request and acknowledge handshake, each through a
       two-flop synchronizer, with held data. The held register has neither
       reset nor clock gate and is loaded only while the handshake is idle,
       and ``pclk`` captures it on the synchronized request.
   * - ``rst_n``, ``prst_n``
     - into their own domain
     - Two synchronizing flops without reset, then the reset of the pin
       registers and, one cycle later, the reset of the rest of the domain

The SDC of every mode bounds each crossing to one ``clk`` period and drops its
hold check, with a written reason beside each exception. Those exceptions name
pins inside the block, so they hold at the controller as long as its flat
timing reads the block's SDC.

**Clock trees.** The clock report among the project's checks
(``checks/clock_report.tcl``) times both trees on the final layout's
parasitics in ``func_aged``, with the late derates, and counts every register
and SRAM clock pin as a sink. It holds the clk tree to 80 ps of skew and
340 ps of insertion delay, and every clock pin to a transition of 50 ps.
Skew is the latest sink arrival less the earliest, and the insertion delay
is the latest arrival.

.. list-table:: Clock trees of base C, times in ps (clock report, run ``clean-fe2b0e4``)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - ``clk`` SS
     - ``clk`` FF
     - ``pclk`` SS
     - ``pclk`` FF
   * - Sinks
     - 12,491, 12 of them SRAMs
     - 12,491
     - 145, no SRAM
     - 145
   * - Insertion delay
     - 302.6
     - 179.3
     - 86.6
     - 54.2
   * - Mean register arrival
     - 276.7
     - 163.8
     - 84.7
     - 52.0
   * - Skew
     - 57.8
     - 34.9
     - 11.8
     - 9.6
   * - Worst clock pin transition
     - 45.0
     - 39.7
     - 33.7
     - 28.0
   * - SRAM clock arrivals
     - 248.6 to 271.1
     - 147.5 to 160.7
     - none
     - none

The twelve SRAM clock pins see the edge 5.6 to 28.1 ps ahead of the mean
register arrival at SS, and 3.1 to 16.3 ps ahead at FF. The clock wire is
the same at both corners and runs on M2 to M7 only.

.. list-table:: Clock wire by layer in um (clock report, run ``clean-fe2b0e4``)
   :header-rows: 1

   * - Layer
     - ``clk`` trunk
     - ``clk`` leaves
     - ``pclk`` trunk
     - ``pclk`` leaves
   * - M2
     - 13.6
     - 4,180.3
     - 0.1
     - 29.7
   * - M3
     - 18.9
     - 6,980.0
     - 0.1
     - 89.9
   * - M4
     - 38.2
     - 4,131.2
     - 0.3
     - 61.1
   * - M5
     - 56.9
     - 1,618.7
     - 0.4
     - 39.2
   * - M6
     - 4,399.4
     - 1,407.5
     - 46.7
     - 59.7
   * - M7
     - 4,364.2
     - 467.1
     - 40.3
     - 0.0

The hand-off's ``calambac_dict_clock_wire.txt`` holds the same report at the
slow corner.


Timing at the ports
-------------------

The block was closed to the specification's port budgets in the modes
``func`` and ``func_aged`` at both corners. The budgets count from the mean
clock arrival at the block's registers, so the insertion delay is on both
sides and drops out. At 833 ps a stream input has 833 - 350 - 30 = 453 ps
from the pin to its register, and a stream output has 833 - 380 - 30 = 423 ps
from its register's clock to the pin (specification, section Speed grade
1.20 GHz). Because the budgets count from that mean, each port delay in the
hand-off SDC names, as its reference pin, the register whose arrival lies
nearest the mean at the slow corner. In run ``clean-fe2b0e4`` that is
``u_dedup.g_entry[10].entry_q[10]`` for ``clk`` in the SDC of ``func`` and
``shift``, ``u_encoder.u_byte_packer.current_q[114]`` in those of
``func_aged`` and ``shift_aged``, and ``u_apb_regs.entries_q[0]`` for
``pclk`` in every mode.

.. list-table:: Port budgets of the functional modes
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk``, 833 ps
     - 350 ps
     - 380 ps
     - 4 fF
   * - ``apb_*``
     - ``pclk``, 10 ns
     - 5 ns
     - 5 ns
     - 10 fF

Both clocks have 30 ps of setup and 8 ps of hold uncertainty, and the minimum
input and output delays are 0. The specification drives every input with a
``BUFx4_ASAP7_75t_L``. The models and the hand-off SDC leave that driver out,
because the controller times its own drivers. The scan ports get half a
period of their clock on each side in the functional modes, and ``scan_en``
and ``scan_mode`` are held at 0 there, so the models have no arcs from them.

**Hold on the stream outputs.** The flow's ECO step holds the stream outputs
(``s_axis_tready`` and the ``m_axis_*`` outputs) 25 ps longer past the edge
than their budget asks (``route_output_hold_spread`` in
``flow/settings.tcl``). The timing model counts an output's early arcs from
the earliest register of the clk tree, so at FF its hold slack at the stream
outputs lies up to 27.7 ps under the flat block's (``func_aged``, run
``clean-fe2b0e4``). On release 1.6's first routed layout at 833 ps the model
read the hold of ``s_axis_tready`` at -5.5 ps where the flat block read
+11.7 ps (Calambac-DICT release 1.6 record, section Layout runs). The
hand-off SDC keeps the minimum output delay of 0, so the controller's budgets
do not change.

**Timing models.** There is one model for each functional mode and corner,
``calambac_dict_func_ss.lib``, ``calambac_dict_func_ff.lib``,
``calambac_dict_func_aged_ss.lib`` and ``calambac_dict_func_aged_ff.lib``.
Each is written in a session of its own with only that corner's Liberty
loaded, because with both corners loaded the fast model takes the slow
clock-to-output and hides hold misses at the top. The model's header names
the derates and the SRAM views it rests on. Note that the model writer leaves
the derates off the clock-to-output and clock tree arcs while its setup and
hold arcs carry them, so the hand-off flow scales those tables by the cell
derates after writing.

The table gives each interface's arcs, with the clock at the block's pin, no
driver and the budget's load, as ``checks/model_budgets.py`` reads them. The
clock tree rows give the block's earliest and latest register clock arrival
as the models carry them.

.. list-table:: Model arcs in ps (model budget check, run ``clean-fe2b0e4``)
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Interface and arc
     - ``func`` SS
     - ``func_aged`` SS
     - ``func`` FF
     - ``func_aged`` FF
   * - ``clk`` tree
     - 188.7 to 276.7
     - 188.7 to 293.3
     - 113.7 to 165.8
     - 113.7 to 175.7
   * - ``pclk`` tree
     - 53.2 to 72.2
     - 53.2 to 76.6
     - 32.8 to 46.8
     - 32.8 to 49.6
   * - Stream input setup
     - -18.5 to 82.5
     - -8.7 to 100.1
     - -34.6 to 26.6
     - -30.1 to 35.5
   * - Stream input hold
     - 90.5 to 130.7
     - 103.5 to 143.8
     - 80.4 to 93.1
     - 87.6 to 100.3
   * - Stream clock to output, latest
     - 396.1 to 477.7
     - 419.9 to 506.3
     - 227.7 to 267.6
     - 241.4 to 283.6
   * - Stream clock to output, earliest
     - 339.4 to 413.6
     - 339.4 to 413.6
     - 196.2 to 232.5
     - 196.2 to 232.5
   * - APB input setup
     - 123.4 to 520.3
     - 132.4 to 552.8
     - 51.9 to 240.9
     - 56.3 to 256.2
   * - APB input hold
     - -99.7 to -0.6
     - -96.0 to 3.1
     - -35.7 to 11.1
     - -33.5 to 13.2
   * - APB clock to output, latest
     - 235.4 to 268.7
     - 249.6 to 284.8
     - 124.0 to 137.3
     - 131.5 to 145.5
   * - APB clock to output, earliest
     - 196.8 to 222.6
     - 196.8 to 222.6
     - 106.0 to 117.3
     - 106.0 to 117.3

The check holds every arc to its budget. An input's setup arc plus its input
delay, and an output's clock to output plus its output delay, must fit the
period less the setup uncertainty, and the hold arcs must leave the hold
uncertainty. Because the budgets count from the register clock, the check
shifts each arc by the model's clock tree, taking whichever end of the tree
is worse for that check. It then compares every port's slack with the flat
routed block in the same mode and corner (the router's timer on the extracted
wires, through the ports). The model may never be more than 1 ps better than
the flat block, and may be worse by no more than the spread of its clock tree,
since the flat timing counts from one register near the mean and the model
only knows the earliest and the latest.

.. list-table:: Worst port slack in ps, model and flat block (model budget check, run ``clean-fe2b0e4``)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Interface
     - Setup, ``func_aged`` SS
     - Hold, ``func_aged`` FF
     - Setup, ``func`` SS
     - Hold, ``func`` FF
   * - Stream inputs
     - +59.6 (flat +94.3)
     - +5.4 (flat +19.0)
     - +93.8 (flat +106.3)
     - +12.6 (flat +26.2)
   * - Stream outputs
     - +105.3 (flat +139.1)
     - +12.4 (flat +40.1)
     - +134.0 (flat +178.9)
     - +22.4 (flat +45.5)
   * - APB inputs
     - +4,340.6 (flat +4,342.2)
     - +11.5 (flat +18.2)
     - +4,377.4 (flat +4,378.3)
     - +13.7 (flat +20.4)
   * - APB outputs
     - +4,738.4 (flat +4,750.6)
     - +48.4 (flat +52.0)
     - +4,754.5 (flat +4,764.8)
     - +51.2 (flat +53.5)

Every port meets its budget in both models at both corners, and the model
lies below the flat block by at most 47.0 ps (stream outputs, ``func_aged``
SS), inside the 104.6 ps spread of that model's clk tree. The lowest model
slack is +5.4 ps of hold at ``s_axis_tdata[0]`` in ``func_aged`` at FF,
where the flat block has +19.0 ps. The lowest setup slack of the models is
+59.6 ps at ``m_axis_tready`` in ``func_aged`` at SS, where the flat block
has +94.3 ps.

**What changed in the models in release 1.8.** Every cell was placed again
and both clock trees were built again, so every arc moved, and the
controller's clock tree must use the clock tree arcs of these models
(section What the controller provides). The budgets did not change. From the
clock tree on, base C's flow now times functional setup and hold with
``func_aged.sdc``, which holds the scan controls at 0 as sign-off's
functional modes do, and repairs shift hold in scenes of its own, as the
derivative's flow has done since release 1.7 (specification, section Compact
derivative). Its ECO step still repairs hold with 11 ps of uncertainty at
the registers behind input ports and 13 ps at the SRAM inputs. Against
release 1.6's layout, which base C kept through release 1.7 (run
``clean-f047a6c``), the clk tree's spread in ``func_aged`` at SS went from
106.4 to 104.6 ps, the stream inputs' worst setup slack there from +37.4 to
+59.6 ps, and their worst hold slack in ``func_aged`` at FF from +0.6 to
+5.4 ps.

Thirty APB inputs (``apb_paddr[1:0]`` and ``apb_pwdata[31:4]``) have
no arc, because no register reads them, and the flat block does not time
them either. No port has a path to or from an SRAM, so none of these figures
rests on the SRAMs' typical-only views.

**What the figures leave out.**

* The resets, the clocks and the scan ports have arcs in the models but no
  budget. The model writer drops exceptions that end on a pin (``-to``), so
  the reset arcs do not carry the one-period bound of the crossings, and the
  controller should not time ``rst_n`` and ``prst_n`` against them.
* The shift modes have no model. Shift timing at the top should use the
  netlist and SPEF with ``calambac_dict_shift.sdc`` and
  ``calambac_dict_shift_aged.sdc``.
* The kit has one set of extraction rules, so both SPEF files hold the same
  wires, and the fast corner's wires are no faster than the slow one's.
* Timers differ in how they read an output delay with a reference pin. The
  router's timer takes the reference register's early arrival with
  reconvergence credit, which the check above uses, and the open timer
  ``sta`` 3.1.0 takes its late arrival. On the ``func_aged`` SDC at SS of the
  earlier layout, it read ``m_axis_tlast`` 42.3 ps better than the router
  (run ``handoff-f316df3``). No later run repeated that comparison. The
  router's figure is the safe one.
* The models are meant for budgets and placement. Hold at the top should be
  signed off flat, with the block's netlist, SPEF and SDC.


Scan
----

Scan is stitched into 16 chains once the clock tree stands, each running
through one clock leaf at a time. The scan flops (``SDFHx1`` to ``SDFHx4``,
sized to their loads) have only an inverted output, so the data inverts at
every flop along a chain, and the pattern generator takes the chain order and
polarity from the hand-off netlist.

.. list-table:: Scan chains (floorplan check and shift simulation on the final layout, run ``clean-fe2b0e4``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - 0
     - ``clk``
     - 831
   * - 1 to 14
     - ``clk``
     - 832
   * - 15
     - ``pclk``
     - 145

That makes 12,624 scan flops, every register of the block, and the shift
simulation passed all 16 chains in 928 shift cycles. The chains are stitched
again on every new placement, so patterns must be generated again from
release 1.8's hand-off netlist. The 70 spare flops are in no chain (section
Spare cells). Chain c shifts from ``scan_in[c]`` to ``scan_out[c]``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
     - Ports
   * - Functional (``func``, ``func_aged``)
     - 0
     - 0
     - ``clk`` 833 ps, ``pclk`` 10 ns
     - budgets above
   * - Shift (``shift``, ``shift_aged``)
     - 1
     - 1
     - both 10 ns
     - 5 ns in and out on every port

In shift, ``scan_en`` opens every clock gate and ``scan_mode`` holds both
synchronized resets inactive. Both controls are static and change only
between modes, so they have no timing of their own.


Spare cells
-----------

Base C keeps base B's spare plan of 70 clusters of spare cells for
metal-only changes, placed and fixed after global placement: 54 on a 9 x 6
grid over the core and four beside each of the APB registers, the status
crossing, the sequencer and the encoder's control registers. A cluster
holds one ``SDFHx1`` scan flop, an ``AO22x1`` (a 2:1 multiplexer with the
spare inverter on the select), ``NAND2xp5``, ``NOR2xp33``, two ``INVx1``,
``AOI21xp5``, ``OAI21xp5``, ``XOR2xp5`` and ``BUFx2``, all LVT, and a
``TIELOx1`` and a ``TIEHIx1`` that hold every input. The cells are named
``spare_<cluster>_<type>`` (for example ``spare_g17_xor`` or
``spare_apb2_flop``) and the tie nets ``spare_<cluster>_lo`` and
``spare_<cluster>_hi``. With their 140 tie cells
the 700 spares take 79.6 um2 (specification, section Spare cells). The plan
puts a spare of each type within 25 um of every register of the block.

The spare flops are in no scan chain and off ``scan_en``, as the floorplan
check requires, and their clock pins are tied low, so they are not clock
sinks. They are never reset and their state is unknown, but their outputs
drive nothing, so a reset check or a pattern generator sees no X from them.
Test tools must leave them out of the chains.

A metal-only change uses them as the specification's section Spare cells
describes: it cuts the tie-offs of the spares that it uses, connects them on
M2 to M7, and leaves M8, M9, every cell and the fill in place. The clock pin
of a spare flop joins the nearest leaf net of its clock, so such a change
must be timed again at the top with the block's new views.

No spare is used in base C. The registers and gates of STATUS.DONE are
ordinary cells placed with the rest (specification, section ECO 2 in the
mainline), so all 700 spares are free for the next change. The spare check
found every spare fixed, tied and where global placement made it, and every
register within 19.0 um of a spare of each type.

.. list-table:: Spare cells of base C (spare check on the final layout, run ``clean-fe2b0e4``)
   :header-rows: 1

   * - Figure
     - Value
   * - Clusters
     - 70 (54 on the grid, four each at the APB registers, the status
       crossing, the sequencer and the encoder)
   * - Spares, free
     - 700, 70 of each of the ten cells
   * - Tie cells
     - 140, at most 12 loads on one
   * - Share of the 50,191 placed cells
     - 1.39%
   * - Widest cluster
     - 2.43 um
   * - Registers checked
     - 12,624
   * - Farthest register from a spare of a type
     - 18.47 um (buffer) to 19.00 um (NAND)

**The next change.** The stages of ``eco/`` stay the project's ECO flow, for
a functional change as for a metal-only one. A change names its folder with
``ECO_CHANGE`` and its name, which prefixes every cell and net that it adds,
with ``ECO_NAME``. Neither has a default, so every ECO target stops until
both are given. The ECO's hand-off and views come from ``make eco-handoff``
and ``make eco-views``, as those of the mainline come from ``make handoff``
and ``make views`` (ECO flow, sections The change folder and Running).


Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V at the SS corner. Its
grid ends in a mesh of M8 straps running east to west and M9 straps running
north to south, 1.92 um wide, with a strap of each net every 6.4 um on both
layers and the two nets 1.28 um apart.

**Feed model.** The block is fed from the controller's bumps straight above
it, as ``flow/settings.tcl`` sets them in its section "Supply bumps". Each
rail has one bump every 50 um in both directions, the two rails' arrays are
offset by half a pitch, and each bump is a 16 um pad centred on the M9 strap
of its net nearest to the bump, so it covers three M9 straps of that net.
The abstract's supply pins are exactly where those pads cover the net's M8 and
M9 straps, so the controller connects there from above M9.

.. list-table:: Supply pads of the abstract (run ``close-4845e59``, unchanged through release 1.8, centres in um)
   :header-rows: 1

   * - Net
     - Pads
     - x of the middle M9 strap
     - y
   * - VDD
     - 15
     - 9.56 (clipped at the west edge), 60.76, 111.96, 163.16, 214.36
     - 12.5, 62.5, 112.5
   * - VSS
     - 12
     - 38.36, 89.56, 134.36, 185.56
     - 37.5, 87.5, 137.5 (clipped at the north edge)

The static drop is limited to 2.5% of the supply on each rail (15.8 mV at the
SS corner's 0.63 V, 17.5 mV at TT). Sign-off's drop check solves the grid at
this feed model with the workload's power below, fed at 180 points on VDD and
132 on VSS under the pads. It solves at the TT supply of 0.70 V, so the
percentages are the figures to compare with the limit.

.. list-table:: Static drop at the 50 um feed model (sign-off's ``ir`` check, run ``clean-fe2b0e4``)
   :header-rows: 1

   * - Rail
     - Drop
     - At 0.70 V
     - Worst point (x, y in um)
   * - VDD
     - 0.73%
     - 5.10 mV
     - ``clkbuf_leaf_20_clk`` (149.202, 27.81)
   * - VSS
     - 1.22%
     - 8.55 mV
     - ``u_work_buffer0.u_bank0_pos.u_macro`` (6.34, 22.944)

The drop rests on the estimated SRAM power below, so it is an estimate too.
The controller's grid from its supply to the pads drops on top of it, so the
controller's drop budget must set aside 0.73% of the supply on VDD and 1.22%
on VSS for the block. A budget made for release 1.6's shares of 0.88% and
1.22% (run ``release-f047a6c``) therefore still holds. If the controller
feeds the block anywhere else, the drop must be measured again with those
points.

**Power at the workload.** Sign-off's power check on the workload run, with
``clk`` at 833 ps and ``pclk`` at 10 ns, gives the power below. The SRAMs
have no power model of their own beyond the kit's typical-only views, so
sign-off adds a fixed figure to each SRAM's Liberty power: 3.40 mW for each
256x128 macro and 1.36 mW for each 256x32 macro, which are the 3.0 and
1.2 mW of the earlier releases scaled by 943 / 833 (specification, section
Speed grade 1.20 GHz). The twelve SRAMs thus count 24.5 mW on top of their
Liberty power, and their share is an estimate. Sign-off's groups are the
clock network with the clock gates, the registers and the other logic.

.. list-table:: Power on the workload run, ``func_aged``, TT (sign-off's ``power`` check, run ``clean-fe2b0e4``)
   :header-rows: 1

   * - Part
     - mW
   * - SRAMs (estimate)
     - 64.9
   * - Clock network, with the clock gates
     - 3.16
   * - Registers
     - 5.51
   * - Other logic
     - 2.38
   * - Total
     - 76.0

The logic power is 11.05 mW, within the specification's target of 11.5 mW at
833 ps. Leakage is 1.56 mW of the total at TT, and no cell is SLVT (SLVT
share check, run ``clean-fe2b0e4``). The activity comes from a simulation
without cell delays, so glitch power is left out.


Routing keep-outs
-----------------

The abstract obstructs M1 to M9 over the whole die, except for a window around
every pin on the pin's own layer. A window is the pin shape grown by the
layer's spacing to wide metal in the ASAP7 technology (0.072 um on M5, 1.0 um
on M8 and M9), because a router may take the obstruction for wide metal, and
clipped to the die. A signal pin's window therefore runs from the die edge to
0.072 um past the pin's inner end, and each supply pin piece under a pad is
open with 1.0 um all round it. The controller must route no wire
across the block on any layer, and it reaches the block only at the signal
pins on its north and south edges, on M5 from outside the die, and at the
supply pads from above M9. The M5 track in front of each signal pin should
stay free for that pin's wire. The block keeps a margin of 2.16 um between its
core and the die edge, which holds the pins and the outer rails.


What the controller provides
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Requirement
   * - Clocks
     - ``clk`` at 833 ps and ``pclk`` at 10 ns on the south pins. The
       controller's tree should bring each block's clock pin ahead of its own
       registers by the block's clock tree (the models' clock tree arcs), so
       that the budgets, which count from the block's registers, hold.
   * - Resets
     - ``rst_n`` low for at least 8 ``clk`` cycles and ``prst_n`` for at
       least 4 ``pclk`` cycles, each with its clock running
   * - Scan controls
     - ``scan_en`` and ``scan_mode`` at 0 in functional operation, both at 1
       in shift
   * - Port timing
     - The budgets above, with drivers no weaker than ``BUFx4_ASAP7_75t_L``
       and loads of at most 4 fF on the stream outputs and 10 fF on the APB
       outputs
   * - Supply
     - VDD and VSS pads at the feed model above, with the block's share of
       the drop set aside (section Power), or a new drop measurement for
       other points
   * - Routing
     - No wire over the block, as in the obstructions of the abstract
   * - Sign-off
     - Flat timing of hold with the block's netlist, SPEF and SDC of each
       mode, with the grade file beside the SDC


Hand-off views
--------------

``make handoff`` writes the views of release 1.8 from the final layout of
the mainline flow into ``build/flow/handoff/``, checks the models
(``checks/model_budgets.py``) and the abstract against the GDS and the pin
file (``checks/abstract_check.py``), and lists every file with its size in
``calambac_dict_files.txt``. Every file is generated from the routed
database, so a new layout needs only a new ``make handoff``. ``make views``
also copies the text views that a reviewer reads into ``views/``, and
sign-off's ``rebuilt`` check proves the seven committed copies equal to the
built ones (passed in run ``clean-fe2b0e4`` for both configurations).
``make signoff`` runs ``make
handoff`` first, so every sign-off run hands off the layout that it checks.
The views of an ECO on this layout come from ``make eco-handoff`` and ``make
eco-views`` (section Spare cells).

.. list-table:: Hand-off files of base C (run ``clean-fe2b0e4``)
   :header-rows: 1
   :widths: 36 14 50

   * - File
     - Bytes
     - Contents
   * - ``calambac_dict.gds``
     - 107,123,582
     - Layout with the kit's cell layouts merged in. The SRAMs have no layout
       in the kit and stay black boxes.
   * - ``calambac_dict.lef``
     - 98,661
     - Abstract with outline, pins and obstructions, byte for byte that of
       release 1.0
   * - ``calambac_dict.v``
     - 23,849,059
     - Final netlist, scan chains stitched
   * - ``calambac_dict_slow.spef``, ``calambac_dict_fast.spef``
     - 64,359,701 and 64,359,709
     - Parasitics of the final layout
   * - ``calambac_dict_func_ss.lib``, ``calambac_dict_func_ff.lib``
     - 1,070,581 and 1,097,520
     - Timing models of ``func``
   * - ``calambac_dict_func_aged_ss.lib``, ``calambac_dict_func_aged_ff.lib``
     - 1,070,065 and 1,098,346
     - Timing models of ``func_aged``
   * - ``calambac_dict_func.sdc``, ``calambac_dict_func_aged.sdc``
     - 163,515 and 169,383
     - Constraints of the functional modes
   * - ``calambac_dict_shift.sdc``, ``calambac_dict_shift_aged.sdc``
     - 164,000 and 169,868
     - Constraints of the shift modes
   * - ``long_life.tcl``
     - 2,427
     - The long-life grade file, which every SDC sources from its own folder
   * - ``calambac_dict_pins.txt``
     - 25,148
     - Every signal pin with its edge, centre, layer and direction, byte for
       byte that of release 1.0
   * - ``calambac_dict_clock_wire.txt``
     - 2,189
     - Clock wire by layer and the clock targets at the slow corner

Each SDC is the mode's constraints as the timer holds them on the routed
block, without the driving cells, and it leaves the derates and transition
limits to ``long_life.tcl``, so that a new grade needs no new SDC. Read
back with the grade file, the ``func_aged`` SDC of the earlier layout gave the
same slack at every port as the mode's own constraints, to within 0.001 ps, in
the router's timer (run ``handoff-f316df3``). No later run repeated that
readback.


Compact derivative
------------------

The compact derivative, which came with release 1.7, is a second layout of
the same block for the controller's cost-down die, which tiles four encoders
in square slots of at most 163.0 x 163.0 um. Its configuration is
``calambac_dict_compact``, 162.972 um wide and 162.81 um tall
(specification, section Compact derivative). Its function, registers,
clocks, port budgets, modes, number of scan chains and spare plan are base
C's, so the requirements above hold for it too, while its measured figures
are its own. They come from run ``clean-fe2b0e4`` unless a line names
another run, and its layout is ``route-1.8-compact-6`` (Calambac-DICT
release 1.8 record). Its views are committed in ``views/compact/`` and built
by ``make CONFIG=compact handoff`` into ``build/compact/flow/handoff/``, with
the same file names as base C's.

**Pins.** Every signal pin is an M5 rectangle on the die edge, on the same
edges and in the same order as base C's, and the stream pins keep base C's
pitch, so the page assembler's wiring to a slot only shifts.

.. list-table:: Pin groups of the derivative (``views/compact/calambac_dict_pins.txt``, x of the pin centres in um)
   :header-rows: 1
   :widths: 30 10 20 10 30

   * - Ports
     - Edge
     - x
     - Pins
     - Order
   * - ``s_axis_*``, ``m_axis_*``
     - north
     - 25.740 to 137.292
     - 295
     - as base C
   * - ``apb_*``
     - south
     - 22.044 to 73.212
     - 81
     - as base C
   * - ``pclk``, ``prst_n``, ``clk``, ``rst_n``
     - south
     - 76.620 to 83.916
     - 4
     - in this order, about 2.4 um apart
   * - ``scan_*``
     - south
     - 89.772 to 140.940
     - 34
     - as base C

``clk`` sits at x = 81.468 um, next to the die's centre line at 81.486 um,
in the gap between the two index pairs. The APB pins lie under the west
work channel and the west inner column, and the scan pins under the index
pairs and the east inner column; their wires reach the logic over the SRAMs
on M5 to M7.

**Clock.** The clk tree enters at the south centre with its root buffer 3.24
um inside the core edge and keeps its wire above the leaf level on M6 and M7
(``views/compact/calambac_dict_clock_wire.txt``). At SS the skew is 58.5 ps
and the insertion delay 334.4 ps, against base C's 57.8 and 302.6 ps, and at
FF 37.4 and 196.6 ps (own clock report). The ECO made the five weakest clock
buffers above the clk registers later than 335 ps one size stronger. The
pclk root stands at its port on the south edge, far from the pclk
registers, so the ECO put a repeater on its net (``clknet_0_pclk``, nine
loads), and pclk reads 21.2 ps of skew and 127.5 ps of insertion delay at
SS, with a worst clock pin transition of 42.3 ps. The controller's tree
balances to the models' clock tree arcs as for base C.

**Timing models.** The four models (``func`` and ``func_aged`` at SS and FF)
have base C's arcs and budgets. At FF in ``func_aged`` the stream inputs'
hold reads +14.2 ps in the model at ``m_axis_tready`` (+30.5 ps flat), where
base C's reads +5.4 ps. The derivative's ECO repairs the hold of the 297
registers behind the stream inputs with 35 ps of uncertainty, where both
configurations use 11 ps at the other registers behind input ports, and the
model budget check holds the model's hold at every stream input to at least
+5 ps (design review DR-48). The lowest setup slack of the models is
+48.8 ps at ``m_axis_tready`` in ``func_aged`` at SS (+70.0 ps flat), and
every port meets its budget in both models at both corners (model budget
check).

**Power and drop.** The feed model is base C's bump array laid over the
slot: one bump of each rail every 50 um, VDD at 12.5 + 50k um and VSS at
37.5 + 50k um both ways from the slot's south-west corner, each a 16 um pad
on the nearest M9 strap of its net. In the first slot of the row that gives
16 VDD pads and 9 VSS pads, and the abstract's supply pins lie under them.
The slots stand about 163 um apart, so each further slot sees the array at
another offset, and the drop was measured for each (design review DR-47).

.. list-table:: Static drop of the derivative in each slot of the row (sign-off's ``ir`` check; slot 1 from run ``clean-fe2b0e4``, slots 2 to 4 from runs ``slot-drop-1.8-1`` to ``slot-drop-1.8-3``)
   :header-rows: 1

   * - Slot
     - Bump array shifted west by
     - VDD
     - VSS
   * - 1
     - 0 um
     - 1.18%
     - 1.29%
   * - 2
     - 163 um
     - 1.17%
     - 1.43%
   * - 3
     - 326 um
     - 1.22%
     - 1.21%
   * - 4
     - 489 um
     - 1.24%
     - 1.60%

Runs ``slot-drop-1.8-1`` to ``slot-drop-1.8-3`` (slots 2 to 4, in that
order) come from one ``make CONFIG=compact slot-drop`` on the same layout,
whose final DEF is byte for byte that of run ``clean-fe2b0e4``. Each is
sign-off's drop check alone, on a copy of the sign-off configuration with
that slot's feed points.

The figures assume that each slot is fed where its own bumps land. The
abstract's supply pins, however, are those of the first slot's array only,
so slots 2 to 4 need an abstract with supply pins under their own bumps
before the controller can connect them there. No such abstract is written
yet.

The controller's drop budget must set aside 1.24% of the supply on VDD and
1.60% on VSS for a derivative block, the figures of the worst slot (the
fourth). The power on the workload is 75.88 mW, of which the SRAMs' estimate
is 64.93 mW and the logic 10.96 mW, within the derivative's target of
11.0 mW (sign-off's ``power`` check).
