Sign-off from a clean checkout
==============================

Run ``clean-a82cb97``: ``make signoff`` in a fresh clone of commit a82cb97,
with an empty build folder, eight threads. It rebuilt every stage from
synthesis to GDS in 12 minutes together with the sign-off run, and gave the
same layout as ``route-rl4-4`` (the ``record`` check found all 16 main figures
within 2% of ``runs/signoff.csv``).

Verdict
-------

::

   PASS  structure    7 of 7 items passed, 19 s
   PASS  slack        72 of 72 items passed, 345 s
   PASS  drc          3 of 3 items passed, 434 s
   PASS  ir           2 of 2 items passed, 459 s
   PASS  mutants      2 of 2 items passed, 500 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_max_page_cycles: 4633 (at most 4200) [open: ...]
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN calambac_dict (not signed off): 28 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults

Every other check that applies passed as well: lock, size, design, crossings,
equiv, bench, coverage, rtl, grid, lvs, macros, electrical, parasitics,
corners, power, gatesim, routing, exceptions, constrained, clocks and sdc.
The one open item is the locked page interval on the one-bank pages, listed in
``signoff/pending``. The structure check, which failed in ``route-rl4-4`` on
31 unread APB inputs, passes with those inputs listed and their reason.

The project's own checks, run by the same ``make signoff`` and by
``make scan-check xcheck`` in the same folder, all passed:

::

   floorplan check: PASS (6_final.odb, utilization 58.0%, 416 ports, 12483 scan
     flops in chains of 824/825/825/824/825/825/825/824/825/825/825/824/825/825/825/112)
   slvt_share: PASS, SLVT is 0.00% of cells (at most 25%)
   derate_report: PASS, every mode has the grade's products
   clock report: PASS (slow corner)
   clock report: PASS (fast corner)
   scan shift: PASS, 16 chains, 921 shift cycles
   reset xcheck: PASS

Figures
-------

======================  ==========================================
figure                  value
======================  ==========================================
setup slack             +37.3 ps (func_aged, SS)
hold slack              +13.8 ps (FF)
clk skew, insertion     55.2 ps, 284.1 ps (SS); 31.0 ps, 173.7 ps (FF)
IR drop                 VDD 1.44%, VSS 2.00%
placed cells            58,872 (without taps and fill)
die                     229.07 x 144.99 um, 33,213 um2
power (workload, TT)    71.8 mW, of which 57.5 mW in the SRAMs
page interval           4,174 (workload), 4,633 (patterns)
======================  ==========================================

``make handoff`` then ran in the same clone in 14 seconds and wrote the
eleven hand-off files: GDS, LEF, Liberty and SPEF for the slow and fast
corners, netlist, SDC, pin order, the grade file and the clock wire report.
