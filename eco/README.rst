ECO flow
========

This folder makes a functional ECO on the routed layout of the mainline
(``build/flow/6_final.odb``). We patch a copy of the project with the change,
synthesize the copy, and copy the fan-in cones of the changed registers from
that synthesis into the routed database. The new cells then go into free
sites and their nets are routed again, while every cell of the base keeps its
place. Such an ECO changes the base layers where its cells go.

A metal-only change on the spare cells, which cuts their tie-offs, routes on
M2 to M7 and keeps M8, M9, every cell and the fill, is described in the
section Spare cells of the Calambac-DICT specification. These scripts do not
make one.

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

New registers are found by name, as those of the patched synthesis that the
mainline synthesis lacks. The rewired ones must be listed, because a
synthesis of the whole copy restructures cones far from the change, and a
structural compare would name thousands of registers.

``ECO_NAME`` is a lower-case word (``eco2``, for example). It prefixes every
cell and net that the ECO adds (``eco2_12``, ``eco2_clock_leaf_3``,
``eco2_repair_7``, ``eco2_fill_``) and names the except table. Every eco
target stops with a message when either variable is missing.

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

For example::

   make eco eco-except eco-checks ECO_CHANGE=../changes/version_bump ECO_NAME=eco2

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

The spare cells are never used by these scripts. The functional patch does
not reuse or remove a spare, the edits stop if they name a spare or its tie
net, and each stage compares every spare (cell, place, status, hold and pin
nets) with the base and stops on any difference. ``eco-checks`` runs the
spare check on the ECO's layout as well.
