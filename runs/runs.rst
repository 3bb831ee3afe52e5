Runs
====

Every layout run that decided something, newest last. All four ran on the RTL
of commit 5cd9b0a. Timing is the func_aged mode at the SS corner on placement
estimates with ideal clocks, so the hold column is only a first look, and
nothing is routed yet, so there is no DRC count. Overflow is the density
overflow at which global placement stopped. Synthesized and placed cells are
standard cells without the twelve macros, and the placed count is taken after
repair, without taps, fill or decap.

.. list-table::
   :header-rows: 1

   * - run
     - RUN_LENGTH
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - synthesized cells
     - placed cells
     - record
   * - placement-repair-rl8
     - 8
     - placement
     - +67.9
     - 0
     - +14.9
     - 0.099
     - not routed
     - 10,943
     - 53,749
     - 73,491
     - global_placement_repair.rst
   * - trial-rl8
     - 8
     - placement
     - +67.9
     - 0
     - +15.8
     - 0.100
     - not routed
     - 10,409
     - 53,749
     - 62,000
     - trial_placement.rst
   * - trial-rl4
     - 4
     - placement
     - +75.3
     - 0
     - +14.7
     - 0.100
     - not routed
     - 8,382
     - 42,349
     - 49,682
     - run_length_trial.rst
   * - trial-rl16
     - 16
     - placement
     - +49.7
     - 0
     - +14.8
     - 0.100
     - not routed
     - 16,542
     - 85,661
     - 100,745
     - run_length_trial.rst
