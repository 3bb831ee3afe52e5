ECO flow
========

This folder makes an ECO on the routed layout of the mainline
(``build/flow/6_final.odb``), in one of two ways:

* a metal-only change, when the change folder holds a ``spare_patch.txt``:
  the change is written onto the spare cells of the base, their tie-offs are
  cut, and only the changed nets are routed again, on M2 to M7. Every cell,
  the fill, M1 wiring, M8 and M9 stay as they are. ECO 2 (release 1.5,
  commit 2cd0917, folded into the mainline in release 1.6) was made so;
* a functional change otherwise: we synthesize the patched copy and copy the
  fan-in cones of the changed registers from that synthesis into the routed
  database, in new cells on free sites. Such an ECO changes the base layers
  where its cells go. ECO 1 (release 1.3) was made so.

Both ways patch a copy of the project with the change (``build/eco/src``), and
sign-off compares the ECO's layout with the base that make rebuilt.

The change folder
-----------------

A change is described by a folder outside ``eco/``, named by ``ECO_CHANGE``:

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - File
     - Contents
     - Needed
   * - ``rtl.patch``
     - the RTL change, with paths from the project root (``patch -p1``)
     - always
   * - ``model.patch``
     - the model's change
     - if the model changes
   * - ``testbench.patch``
     - the change of ``tb/`` and ``tests/``
     - if the testbench changes
   * - ``changed_registers.txt``
     - existing registers whose next state changes, one name pattern a line,
       ``#`` for comments
     - if the change rewires existing registers
   * - ``constraints/*.sdc``
     - extra SDC lines, sourced after the mainline constraints of every mode
     - if the change adds a crossing or an exception
   * - ``spare_patch.txt``
     - the change written onto spare types, from nets of the routed base
     - for a metal-only change
   * - ``binding.tsv``
     - the spare that each new cell takes, written by ``make eco-binding``
     - for a metal-only change
   * - ``design.json``
     - the sign-off design description of the patched copy
     - for its sign-off configuration

New registers are found by name, as those of the patched synthesis that the
mainline synthesis lacks. The rewired ones must be listed, because a
synthesis of the whole copy restructures cones far from the change, and a
structural compare would name thousands of registers.

``ECO_NAME`` is a lower-case word (``eco2``, for example). It prefixes every
cell and net that the ECO adds (``eco2_12``, ``eco2_clock_leaf_3``,
``eco2_repair_7``, ``eco2_fill_``) and names the except table. Neither has
a default: the mainline carries no open change, so every ECO target stops
until both are given.

Running
-------

The targets, in the order of a change:

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Target
     - Work
     - Result
   * - ``eco-source``
     - the copy of the project with the change's patches applied
     - ``build/eco/src``
   * - ``eco-synth``
     - synthesis of the copy for speed, with the mainline settings
     - ``build/eco/synth/1_synth.v``
   * - ``eco-estimate``
     - the same patch on the mainline synthesis, for the cell counts before
       any layout
     - ``build/eco/estimate.txt``
   * - ``eco``
     - patch, place, route, repair, final views and GDS
     - ``build/eco/flow/6_final.*``
   * - ``eco-except``
     - the except table of the frozen compare
     - ``signoff/<name>.except.toml``
   * - ``eco-checks``
     - the project's own checks on the ECO's layout and on the copy
     - ``build/eco/flow/logs``

For example, for a change in ``changes/eco3``::

   make eco eco-checks ECO_CHANGE=changes/eco3 ECO_NAME=eco3

``eco-handoff`` and ``eco-views`` write the ECO's hand-off and views, as
``handoff`` and ``views`` do for the mainline.

The copy is synthesized for speed because its cones are placed in the free
sites of a full layout, with longer wires than synthesis assumes.

The stages
----------

#. ``patch.tcl`` applies the edits of ``functional_patch.py`` and places each
   new cell at the mean of the cells it connects to. New registers on a free
   clock get copies of the nearest leaf buffer, at most 20 registers each. A
   new clock gate stands at the centre of its registers, on the nearest tree
   net that carries gates of the base, and drives its own leaf buffer copies.
   A new register behind an existing gate joins the nearest leaf below that
   gate. The new flops of each clock are stitched ahead of the scan-out of the
   chain of that clock whose last flop lies nearest, the free leaves first.
#. ``place.tcl`` takes the fill out, legalizes the new cells with every start
   cell locked, and puts back all fill that still fits under its own name.
#. ``route.tcl`` routes again, incrementally, the nets whose pins changed or
   moved.
#. ``repair.tcl`` times the layout on extracted wires and repairs setup, hold
   and transitions with new cells only. The cells of the base and the nets
   that the patch left alone are held.
#. ``final.tcl`` and the stream write the database, netlist, parasitics and
   GDS.

Note that the new gate's load and wire on its tree net move every branch
below that net, SRAM clock chains included. The clock and gate reports of
``eco-checks`` show by how much.

The spare cells are never used by the functional scripts. The functional patch does
not reuse or remove a spare, the edits stop if they name a spare or its tie
net, and each stage compares every spare (cell, place, status, hold and pin
nets) with the base and stops on any difference. ``eco-checks`` runs the
spare check on the ECO's layout as well.


Metal-only changes
------------------

``spare_patch.txt`` lists the new cells by role and spare type (flop, mux,
nand, nor, inv, aoi, oai, xor, buf), each input on a net of the base or on
the output of another new cell, and the inputs of base cells that move to a
new net. A base net can be given as several copies of one signal (the
branches of a buffer tree, for example); the binding takes the nearest. The
patch is written by hand from the nets that the base already has, and the
sign-off equivalence check proves it against the synthesis of the patched
copy. A new flop names its clock: it joins the nearest leaf net of that
clock and goes into a chain of that clock ahead of the nearest chain flop on
the same leaf, with that flop's scan enable net.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Stage
     - Work
     - Result
   * - bind (``spare_bind.py``)
     - each new cell on the free spare of its type that gives the least wire
       to its loads and drivers, over seeded starts; the table must equal the
       committed ``binding.tsv``
     - ``edits.txt``, ``binding.tsv``
   * - connect (``metal_connect.tcl``)
     - the spares' pins moved from their tie nets to the change's nets, the
       chain hops split, the changed nets' wires removed; stops if any cell
       was added, removed, moved or resized
     - ``m1_connect.def``
   * - route (``metal_route.tcl``, ``metal_wires.py``)
     - a scratch session from the DEF in which every other net is a special
       net with its shapes fixed, so the router cannot move it; the changed
       nets are routed on M2 to M7 and their wires written out as wire
       encoder commands
     - ``m2_scratch.def``, ``m2_wires.tcl``
   * - final (``metal_final.tcl``, ``metal_compare.py``)
     - the wires put into the connected database, which stays the base's own
       (so the views keep their order); database, netlist, parasitics, the
       timing of the paths through the used spares at both corners; stops
       on any transition, load or fanout violation; the DEF compared with
       the base's (every other net and section equal) and the scratch
       session's (every changed net as routed)
     - ``6_final.*``, ``reports/spare_*.rpt``

Hold is fixed in the patch itself, with spare buffers, and the stages run
again. ``make eco-layers`` compares the base's and the ECO's GDS layer by
layer (``reports/gds_layers.txt``), which gives the masks that the change
needs. The spare, scan and floorplan checks read the binding table from
``SPARE_USED``, so that the used spare flops count as registers.
