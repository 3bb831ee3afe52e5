Calambac-DICT integration notes
===============================

Calambac-DICT is one flat hard macro on ASAP7, 229.068 um wide and 144.99 um
tall, and the controller places four of them. Each block has two clocks, two
resets, two AXI4-Stream ports facing the page assembler on its north edge, and
an APB port and sixteen scan chains on its south edge. It carries its own power
grid up to M9 and is fed from the controller's bumps straight above it, so the
controller routes nothing across it. What the ports do is specified in the
Calambac-DICT interface, and these notes cover what the controller needs
around the block.

These notes describe release 1.5: ECO 2 (the STATUS.DONE flag) made in metal
only on base B, release 1.4 (specification, section ECO 2). Every cell, the
fill, M1, M8 and M9 and every net that the change does not touch are those of
release 1.4, so the outline, the pins and the abstract (LEF and pin file) are
still those of release 1.0, byte for byte. The change uses 21 of the 700 spare
cells and routes 55 nets again on M2 to M7.

Every figure below names the run that made it. Run ``record-362a074`` is
``make signoff SIGNOFF_ARGS=--record THREADS=8`` on commit 362a074, which
found base B's layout up to date, made ECO 2 on it, wrote the hand-off from
the ECO's database and its own checks' reports, and signed off base B; its
ECO sign-off was stopped. Run ``clean-2cd0917``, which signed off release
1.5 from a fresh clone, rebuilt the same ECO database and wrote the same
hand-off file sizes, model budget report, scan chains and spares left as
the tables below give. The Calambac-DICT release 1.5 record describes both
runs. Where a figure is release 1.4's and ECO 2 did not move it, it names
release 1.4's run (``record-de34325``).

Against release 1.4, two registers differ. The Calambac-DICT interface gives
the whole register map and the order in which firmware clears DONE and reads
PAGES.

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

.. list-table:: Pin groups (run ``close-4845e59``, the same in releases 1.0 to 1.4; x of the pin centres in um)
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
the two pairs of index banks, and the clk tree starts right behind it with a
root buffer 3.24 um inside the core edge.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Port
     - Requirement
   * - ``clk``
     - 943 ps (1.06 GHz) in the functional modes, 10 ns in shift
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
     - An access pending at the fourth edge is held and completes after the
       release.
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


Timing at the ports
-------------------

The block was closed to the specification's port budgets in the modes
``func`` and ``func_aged`` at both corners. The budgets count from the mean
clock arrival at the block's registers. In the hand-off SDC each port delay
therefore names, as its reference pin, the register whose arrival lies nearest
that mean at the slow corner. In run ``record-de34325`` that is
``u_merger.u_queue_a.g_entry[1].entry_q[107]`` for ``clk`` and
``u_apb_regs.entries_q[11]`` for ``pclk``, in the SDC of every mode.

.. list-table:: Port budgets of the functional modes
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk``, 943 ps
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

.. list-table:: Model arcs in ps (run ``record-de34325``)
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Interface and arc
     - ``func`` SS
     - ``func_aged`` SS
     - ``func`` FF
     - ``func_aged`` FF
   * - ``clk`` tree
     - 207.2 to 285.1
     - 207.2 to 302.3
     - 124.7 to 168.0
     - 124.7 to 178.1
   * - ``pclk`` tree
     - 73.6 to 105.7
     - 73.6 to 112.0
     - 44.9 to 63.0
     - 44.9 to 66.8
   * - Stream input setup
     - -31.9 to 79.8
     - -21.7 to 96.3
     - -40.6 to 35.3
     - -35.4 to 44.5
   * - Stream input hold
     - 104.6 to 142.2
     - 118.9 to 156.9
     - 84.7 to 99.5
     - 92.8 to 107.7
   * - Stream clock to output, latest
     - 419.9 to 526.1
     - 445.1 to 557.7
     - 233.2 to 280.9
     - 247.2 to 297.7
   * - Stream clock to output, earliest
     - 357.7 to 437.9
     - 357.7 to 437.9
     - 201.3 to 241.8
     - 201.3 to 241.8
   * - APB input setup
     - 113.5 to 486.3
     - 123.0 to 517.6
     - 47.0 to 224.6
     - 51.6 to 239.0
   * - APB input hold
     - -90.2 to 18.8
     - -84.3 to 23.9
     - -31.3 to 17.5
     - -28.0 to 20.4
   * - APB clock to output, latest
     - 266.1 to 323.9
     - 282.1 to 343.3
     - 141.0 to 165.7
     - 149.5 to 175.6
   * - APB clock to output, earliest
     - 221.5 to 275.3
     - 221.5 to 275.3
     - 122.2 to 143.4
     - 122.2 to 143.4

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

.. list-table:: Worst port slack in ps, model and flat block (run ``record-362a074``)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Interface
     - Setup, ``func_aged`` SS
     - Hold, ``func_aged`` FF
     - Setup, ``func`` SS
     - Hold, ``func`` FF
   * - Stream inputs
     - +164.4 (flat +187.0)
     - +9.0 (flat +15.2)
     - +198.1 (flat +217.9)
     - +17.3 (flat +27.0)
   * - Stream outputs
     - +182.5 (flat +213.3)
     - +15.2 (flat +39.1)
     - +214.0 (flat +240.3)
     - +25.3 (flat +40.0)
   * - APB inputs
     - +4,330.5 (flat +4,341.4)
     - +15.8 (flat +21.2)
     - +4,368.9 (flat +4,378.7)
     - +18.7 (flat +24.1)
   * - APB outputs
     - +4,699.5 (flat +4,719.5)
     - +50.5 (flat +62.3)
     - +4,719.0 (flat +4,735.1)
     - +54.3 (flat +63.3)

Every port meets its budget in both models at both corners, and the model
lies below the flat block by at most 38.5 ps (stream outputs, ``func_aged``
SS), well inside the 95.1 ps spread of that model's clk tree.

**What changed in the models in release 1.5.** ECO 2 moved only the APB
side. ``apb_pwdata[3]`` is now read, by the DONE clear, so it has setup and
hold arcs like the other write data bits (17 timed APB inputs, 16 before).
The read data of bits 0, 1 and 3 runs through spare gates, and the longest
APB input setup arc grew from 517.6 to 528.0 ps (``func_aged`` SS), the APB
clock-to-output arcs by up to 8.5 ps, which costs at most 0.8 ps of port
slack against budgets of 5 ns. The clk tree arcs and every stream arc are
those of release 1.4 to within 0.1 ps, and the pclk tree arcs moved by at
most 0.5 ps, because only three leaves gained a sink. The controller needs
no change to its port timing, but it must read the new models.

**What changed in the models in release 1.4.** Every cell was placed and both
clock trees were built again, so every arc moved. The budgets did not change.
The table gives the change of each arc against release 1.3, over both modes
and both ends of each range unless the row names one end. The clock to output
rows cover the latest and the earliest arcs.

.. list-table:: Change of the model arcs in ps, release 1.4 against release 1.3
   :header-rows: 1
   :widths: 46 27 27

   * - Arc
     - SS
     - FF
   * - ``clk`` tree, latest
     - -28.9 to -30.5
     - -17.0 to -18.0
   * - ``clk`` tree, earliest
     - -4.0
     - -4.4
   * - ``pclk`` tree, latest
     - +31.6 to +33.4
     - +15.7 to +16.7
   * - ``pclk`` tree, earliest
     - +19.7
     - +13.4
   * - Stream input setup, longest
     - -39.5 to -43.1
     - -16.9 to -18.1
   * - Stream input hold
     - -18.2 to -20.4
     - -8.7 to -10.1
   * - Stream clock to output
     - -17.6 to -36.5
     - -8.2 to -19.3
   * - APB input setup, longest
     - -101.9 to -106.5
     - -57.1 to -60.0
   * - APB input hold, longest
     - +7.2 to +8.8
     - +4.6 to +5.4
   * - APB clock to output
     - +22.1 to +26.7
     - +13.4 to +16.5

The latest clk arrival fell by about 30 ps at SS, because the ENTRIES
registers, the latest sinks of release 1.3 behind a gate two levels above
its leaf, now sit on a branch that the tree builder balanced like the others.
The clk tree's spread in ``func_aged`` at SS shrank from 121.6 to 95.1 ps, and
the model's largest margin below the flat block from 72.9 to 38.4 ps. The
longest APB input setup arc, which release 1.3 had taken to 624.1 ps through
the wider read multiplexer, is now 517.6 ps. The pclk tree is longer, and the
APB clock-to-output arcs grew with it, which cost the APB outputs up to 4.4 ps
of setup slack and 3.3 ps of hold slack against budgets of 5 ns.

The lowest model slack is still stream input hold at FF, now +9.0 ps in
``func_aged`` (+4.3 ps in release 1.3) and +17.3 ps in ``func`` (+12.9 ps).
The flat block's own figure there fell from +26.6 to +15.2 ps in
``func_aged`` and from +35.2 to +24.6 ps in ``func``, so model and flat block
now lie 6.2 and 7.3 ps apart. The stream outputs gained hold slack at FF
(+15.2 ps in ``func_aged``, +5.3 ps in release 1.3). The controller's port
timing needs no change, but its clock tree must use the clock tree arcs of
these models (section What the controller provides), since both trees moved.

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
  (run ``handoff-f316df3``). Neither ``close-eco1-e232b41`` nor
  ``record-de34325`` repeated that comparison. The router's figure is the safe
  one.
* The models are meant for budgets and placement. Hold at the top should be
  signed off flat, with the block's netlist, SPEF and SDC.


Scan
----

Scan is stitched into 16 chains once the clock tree stands, each running
through one clock leaf at a time. The scan flops (``SDFHx1`` to ``SDFHx4``,
sized to their loads) have only an inverted output, so the data inverts at
every flop along a chain, and the pattern generator takes the chain order and
polarity from the hand-off netlist.

.. list-table:: Scan chains (floorplan check and shift simulation on the ECO's layout, run ``record-362a074``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - 0 to 5, 7 to 14
     - ``clk``
     - 829
   * - 6
     - ``clk``
     - 831
   * - 15
     - ``pclk``
     - 145

That makes 12,582 scan flops. ECO 2's three registers are spare flops, and
each went into a chain of its clock ahead of the nearest flop on its clock
leaf: ``spare_g13_flop`` (``pending_q[3]``) and ``spare_status3_flop``
(``status_events[3]``) at places 798 and 822 of chain 6, and
``spare_g03_flop`` (STATUS.DONE) at place 124 of the pclk chain. So chain 6
is two flops longer than the others, and the pclk chain's scan-out is
inverted against release 1.4: patterns must be generated again from the
hand-off netlist. The other 67 spare flops are in no chain (section Spare
cells). Chain c shifts from ``scan_in[c]`` to
``scan_out[c]``.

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
     - ``clk`` 943 ps, ``pclk`` 10 ns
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

Release 1.4 carries 70 clusters of spare cells for metal-only changes, placed
and fixed after global placement: 54 on a 9 x 6 grid over the core and four
beside each of the APB registers, the status crossing, the sequencer and the
encoder's control registers. A cluster holds one ``SDFHx1`` scan flop, an
``AO22x1`` (a 2:1 multiplexer with the spare inverter on the select),
``NAND2xp5``, ``NOR2xp33``, two ``INVx1``, ``AOI21xp5``, ``OAI21xp5``,
``XOR2xp5`` and ``BUFx2``, all LVT, and a ``TIELOx1`` and a ``TIEHIx1`` that
hold every input. The cells are named ``spare_<cluster>_<type>`` (for
example ``spare_g17_xor`` or ``spare_apb2_flop``) and the tie nets
``spare_<cluster>_lo`` and ``spare_<cluster>_hi``. The 700 spares are 1.42%
of the 49,436 placed cells, and with their 140 tie cells they take 79.6 um2.
The plan puts a spare of each type within 25 um of every register of the
block, and on the final layout of run ``spares-3`` the farthest is 18.9 um
away (spare check).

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

ECO 2 used 21 spares in seven clusters (``changes/eco2/binding.tsv``), so
679 are left for the next change:

.. list-table:: Spares left after ECO 2 (spare check on the ECO's layout, run ``record-362a074``)
   :header-rows: 1

   * - Type
     - Used
     - Left
   * - flop
     - 3
     - 67
   * - mux
     - 3
     - 67
   * - nand
     - 1
     - 69
   * - nor
     - 2
     - 68
   * - inv (two a cluster)
     - 4
     - 136
   * - aoi
     - 2
     - 68
   * - oai
     - 0
     - 70
   * - xor
     - 2
     - 68
   * - buf
     - 4
     - 66

Around the APB registers and the status crossing the nearest free spare of a
type can now be farther: every register still has a free spare of each type
within 34.9 um, against 18.9 um before the change, so the next change there
takes clusters one step out on the grid. The three used spare flops are scan
registers in chains like any other (section Scan), and on the clock leaves
``clknet_leaf_33_clk``, ``clknet_leaf_34_clk`` and ``clknet_leaf_1_pclk``.

**Masks of ECO 2.** Compared layer by layer with release 1.4's GDS
(``make eco-layers``), only M2 to M7 and V1 to V6 differ. Every base layer,
M1, V7, M8, V8 and M9 are unchanged, so a metal fix of release 1.4's wafers
needs those twelve masks.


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

.. list-table:: Supply pads of the abstract (run ``close-4845e59``, unchanged in releases 1.3 and 1.4, centres in um)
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

.. list-table:: Static drop at the 50 um feed model (run ``record-de34325``)
   :header-rows: 1

   * - Rail
     - Drop
     - At 0.70 V
     - Worst point (x, y in um)
   * - VDD
     - 0.59%
     - 4.15 mV
     - ``u_status_cdc.pages_q[30]`` (98.01, 32.67)
   * - VSS
     - 1.08%
     - 7.57 mV
     - ``u_work_buffer0.u_bank0_pos.u_macro`` (6.34, 22.944)

The drop rests on the estimated SRAM power below, so it is an estimate too.
The controller's grid from its supply to the pads drops on top of it, so the
controller's drop budget must set aside 0.59% of the supply on VDD and 1.08%
on VSS for the block. If the controller feeds the block anywhere else, the
drop must be measured again with those points.

**Power at the workload.** Sign-off's power check on the workload run gives
the power below. The SRAMs have no power model of their own beyond the kit's
typical-only views and the figures that the sign-off configuration gives
them, so their share is an estimate. Note that the specification sized the
grid for 21.6 mW of SRAM power (3.0 mW for each 256x128 macro and 1.2 mW for
each 256x32 macro), well below this estimate.

.. list-table:: Power on the workload run, ``func_aged``, TT (run ``record-de34325``)
   :header-rows: 1

   * - Part
     - mW
     - Release 1.3 (``close-eco1-e232b41``)
   * - SRAMs (estimate)
     - 57.5
     - 57.5
   * - Registers
     - 4.96
     - 5.06
   * - Clock network, with the clock gates (48, 49)
     - 2.75
     - 2.85
   * - Repair buffers
     - 1.01
     - 1.11
   * - Spare cells, with their tie cells
     - 0.0006
     - none
   * - Other logic
     - 1.08
     - 1.16
   * - Total
     - 67.3
     - 67.7

The logic power is 9.80 mW, 0.37 mW less than in release 1.3, and every group
of cells draws less than there. The 840 spare and tie cells draw 0.6 uW, all
of it leakage, because every input is tied. The register clock gates of
release 1.2 had brought the logic power down from 14.2 mW in release 1.1
(Calambac-DICT release 1.2 record). Leakage is 1.6 mW of the total at TT. The activity comes
from a simulation without cell delays, so glitch power is left out.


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
     - ``clk`` at 943 ps and ``pclk`` at 10 ns on the south pins. The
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
     - VDD and VSS pads at the feed model above, or a new drop measurement
       for other points
   * - Routing
     - No wire over the block, as in the obstructions of the abstract
   * - Sign-off
     - Flat timing of hold with the block's netlist, SPEF and SDC of each
       mode, with the grade file beside the SDC


Hand-off views
--------------

``make handoff`` writes the views of release 1.5 from the ECO's database
into ``build/eco/flow/handoff/``, checks the models
(``checks/model_budgets.py``) and the abstract against the GDS and the pin
file (``checks/abstract_check.py``), and lists every file with its size in
``calambac_dict_files.txt``. Every file is generated from the routed
database, so a new layout needs only a new ``make handoff``. ``make views``
also copies the text views that a reviewer reads into ``views/``, and
sign-off's ``rebuilt`` check proves the seven committed copies equal to the
built ones. ``make signoff`` runs ``make handoff`` first, so every sign-off
run hands off the layout that it checks. Base B's own views, those of release
1.4, come from ``make base-handoff`` and ``make base-views`` into
``views/release_1_4/``.

.. list-table:: Hand-off files (run ``record-362a074``)
   :header-rows: 1
   :widths: 36 14 50

   * - File
     - Bytes
     - Contents
   * - ``calambac_dict.gds``
     - 105,285,464
     - Layout with the kit's cell layouts merged in. The SRAMs have no layout
       in the kit and stay black boxes.
   * - ``calambac_dict.lef``
     - 98,661
     - Abstract with outline, pins and obstructions, byte for byte that of
       release 1.0
   * - ``calambac_dict.v``
     - 23,826,387
     - Final netlist, scan chains stitched
   * - ``calambac_dict_slow.spef``, ``calambac_dict_fast.spef``
     - 62,245,690 and 62,245,743
     - Parasitics of the final layout
   * - ``calambac_dict_func_ss.lib``, ``calambac_dict_func_ff.lib``
     - 1,084,586 and 1,063,392
     - Timing models of ``func``
   * - ``calambac_dict_func_aged_ss.lib``, ``calambac_dict_func_aged_ff.lib``
     - 1,082,408 and 1,068,645
     - Timing models of ``func_aged``
   * - ``calambac_dict_func.sdc``, ``calambac_dict_func_aged.sdc``
     - 170,893 and 170,902
     - Constraints of the functional modes
   * - ``calambac_dict_shift.sdc``, ``calambac_dict_shift_aged.sdc``
     - 171,380 and 171,389
     - Constraints of the shift modes
   * - ``long_life.tcl``
     - 2,427
     - The long-life grade file, which every SDC sources from its own folder
   * - ``calambac_dict_pins.txt``
     - 25,148
     - Every signal pin with its edge, centre, layer and direction, byte for
       byte that of release 1.0
   * - ``calambac_dict_clock_wire.txt``
     - 2,187
     - Clock wire by layer and the clock targets at the slow corner

Each SDC is the mode's constraints as the timer holds them on the routed
block, without the driving cells, and it leaves the derates and transition
limits to ``long_life.tcl``, so that a new grade needs no new SDC. Read
back with the grade file, the ``func_aged`` SDC of the earlier layout gave the
same slack at every port as the mode's own constraints, to within 0.001 ps, in
the router's timer (run ``handoff-f316df3``). No later run repeated that
readback.
