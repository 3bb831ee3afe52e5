Sign-off from a clean checkout
==============================

Run ``clean-70a3720``: ``make signoff`` in a fresh clone of commit 70a3720,
with an empty build folder and eight threads. It rebuilt every stage from
synthesis to GDS and the hand-off, ran the whole sign-off and then the
project's own checks, in 16.5 minutes. Its layout is that of
``close-084bf89`` (``closure.rst``): the record check found all 16 main
figures within 2% of ``runs/signoff.csv``, and the figures line is the same
to the last digit.

::

   PASS  rebuilt      7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        72 of 72 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       20 of 20 items passed
   PASS  record       16 of 16 items passed
   figures: bench_page_cycles=4174 synth_cells=47361 die_area_um2=33213 core_area_um2=31615
     cell_area_um2=9590.6 wire_length_um=4.2955e+05 power_mw=71.789 period_ns=0.943
     setup_slack_ns=0.060661 hold_slack_ns=0.009967 ...
   SIGNOFF PASS calambac_dict: 31 passed; not applicable: frozen, antenna, levels

The other 22 checks that apply passed as well. Frozen and levels do not apply
to a block with no ECO and no hardened partition, and ASAP7 has no antenna
rules. The project's own checks, run by the same ``make signoff``, all
passed::

   floorplan check: PASS (6_final.odb, die 229.068 x 144.990 um, starting utilization 49.92%,
     utilization 57.5%, 416 ports, 12483 scan flops in chains of 824/825/.../825/112)
   slvt_share: PASS, SLVT is 0.00% of cells (at most 25%)
   derate_report: PASS, every mode has the grade's products
   clock report: PASS (slow corner)
   clock report: PASS (fast corner)
   scan shift: PASS, 16 chains of 824/825/.../825/112 flops, 921 shift cycles
   reset xcheck: PASS
   random start: 12 of 12 runs passed

The hand-off's own checks ran in the same recipe (``model budgets: PASS`` for
func and func_aged at SS and FF, ``abstract check: PASS``). ``make handoff``
then ran again in the same clone in 27 seconds and listed its files::

   calambac_dict.gds                105,722,212
   calambac_dict.lef                     98,661
   calambac_dict.v                   23,142,393
   calambac_dict_clock_wire.txt           2,020
   calambac_dict_fast.spef           68,533,215
   calambac_dict_slow.spef           68,533,171
   calambac_dict_func.sdc               159,952
   calambac_dict_func_aged.sdc          159,961
   calambac_dict_shift.sdc              160,437
   calambac_dict_shift_aged.sdc         160,446
   calambac_dict_func_ss.lib          1,027,789
   calambac_dict_func_ff.lib          1,036,149
   calambac_dict_func_aged_ss.lib     1,028,126
   calambac_dict_func_aged_ff.lib     1,038,314
   calambac_dict_pins.txt                25,148
   long_life.tcl                          2,427

Release run
-----------

``signoff run signoff/calambac_dict.toml --release`` then ran once in the same
clone, on the same build, in 13.7 minutes (run ``release-70a3720``). It applies
the release bars, under which nothing may be open and ``[[extra_bench]]``
entries would not count (the project has none)::

   PASS  faults       20 of 20 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS calambac_dict: 31 passed; not applicable: frozen, antenna, levels

Its bars found nothing open. What its notes still say, and what is therefore
not signed off by it:

- The SRAMs are black boxes with typical-only timing views and no layout.
  Paths that touch them are estimates, derated by 10%, as sign-off requires for
  typical-only views, and their power and the drop rest on the figures
  of the specification.
- ASAP7 has no LVS deck. The check traced the GDS's metal and vias to the
  cells' pins and extracted no device.
- The DRC deck ran on 69 of the die's 345 windows, drawn by the run's seed,
  and 73,750 markers lie in 14 rules that stock blocks break too, which are
  not judged. The clean run drew the same windows, so further draws were
  run (below).
- Mutants 90 and 91 of the default draw survive (``runs/mutants.rst``).
- Activity comes from a simulation without cell delays, so glitch power is
  left out.
- ``rst_n`` and ``prst_n`` are timed by ``set_max_delay`` alone, with no port
  budget, as the specification gives none for them.


Further DRC draws
-----------------

Since the deck runs on a fifth of the die a run, and both runs above drew the
same windows, ``signoff run signoff/calambac_dict.toml --only drc --seed N``
ran in the same clone for N from 2 to 14, each with its own output folder.
Each passed with 0 violations (``PASS  drc  3 of 3 items passed``) and from
70,173 to 73,603 markers in 13 or 14 stock rules. Counting the windows by the
place of their clipped shapes (a count made outside the repository), the
first five draws and the clean run covered 187 of the 345 windows and all
fourteen 225, so 120 windows have not been checked by the deck. The draws
repeat windows more often than independent draws would, so further seeds add
little.

Earlier run clean-a82cb97
-------------------------

Run ``clean-a82cb97``: ``make signoff`` in a fresh clone of commit a82cb97,
with an empty build folder, eight threads. It rebuilt every stage from
synthesis to GDS in 12 minutes together with the sign-off run, and gave the
same layout as ``route-rl4-4`` (the ``record`` check found all 16 main figures
within 2% of ``runs/signoff.csv``).

Verdict of clean-a82cb97
~~~~~~~~~~~~~~~~~~~~~~~~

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

Figures of clean-a82cb97
~~~~~~~~~~~~~~~~~~~~~~~~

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
