Global placement without its own repair
=======================================

Runs ``placement-repair-rl8`` and ``trial-rl8``, both from the same power
grid checkpoint of commit 5cd9b0a at RUN_LENGTH 8. They decided that global
placement leaves the netlist alone (``global_resize_overflow`` in the
settings).

Cause
-----

The first placements came out some 11,000 cells above the later count, far
over the planned 50,000. Timing-driven global placement buffers and sizes the
netlist twice on its way, and its first pass alone added 13% of cell area.
Most of that went into buffer and inverter pairs on nets that met timing
without them, and the repairs after it had little left to do (435 slew
violations against 3,848 without it).

Fix
---

Global placement now runs with ``-keep_resize_below_overflow 0``. It still
weights nets by timing, but the buffering is left to ``repair_design`` and
``repair_timing`` on the finished placement, which add a buffer only where a
limit or a path asks for one. The same slack came out with 11,491 fewer
cells.

==========================  ====================  ==========
figure                      with its own repair   without
==========================  ====================  ==========
placed cells                73,491                62,000
buffers                     16,633                9,275
inverters                   14,916                10,699
cell area (um2)             10,943                10,409
utilization                 58.5%                 56.9%
WNS (ps)                    +67.9                 +67.9
TNS (ps)                    0                     0
hold, ideal clocks (ps)     +14.9                 +15.8
==========================  ====================  ==========

Runs repeat exactly: two builds of the same RTL with the same settings and
8 threads gave the same netlist and the same placed DEF, byte for byte.

Not checked
-----------

Neither run has a clock tree or routing, so whether the leaner netlist keeps
its slack after them is not known yet. Placement was compared at one seed.
