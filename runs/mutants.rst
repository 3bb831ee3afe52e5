Mutant survivors
================

Sign-off's mutant check, default draw, on commit 45663a9 (run ``bench2/fn``
of ``signoff run signoff/calambac_dict.toml --only bench,mutants -j 4``):
30 of 30 caught over all modules (bar 26) and 16 of 20 in control logic
(bar 14). Before the bench's second round it caught 29 of 30; the survivor
then was the run former's first compare of the pad flag, which later merges
repaired on every page large enough to reach it. The ``edges`` run now sends
eight-value pages in every order of both runs and catches it.

The four control survivors that remain were each run through all eleven bench
runs with the page completion times printed and compared with the design
without the mutant. Three gave identical traces and one moved only a latency.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - What it changes at the ports
   * - 90, ``cdict_sequencer.sv:143``
     - ``pending_buffer_q`` loses its reset
     - Nothing. It is read only while a page is loading, and the first pair of
       a page reloads it in the edge that starts the load, before any load word.
   * - 91, ``cdict_sequencer.sv:294``
     - ``finish_dict_q`` loads on every ``dict_count_valid``
     - Nothing. ``dict_count_valid`` follows only the end of a last pass, which
       is always in the count state.
   * - 103, ``cdict_sequencer.sv:267``
     - the guard before the encoder start is loaded with 2 instead of 0
     - Every index page leaves one clk cycle earlier. Contents and status are
       the same. The specification bounds the page interval only from above,
       so no test fixes this latency. This is a gap of the bench, listed here.
   * - 110, ``cdict_dedup_rank.sv:126``
     - dedup's clock-gate enable loses its reset term
     - Nothing after a reset from any state that the design reaches: the gate
       closes only with the dictionary buffer empty and its pointers equal.
       It differs only from a power-up state with the gate closed and unequal
       pointers, which the bench cannot choose.

A second draw (``--seed 2``, for information) caught 29 of 30 and 17 of 20.
Its survivors were not analysed: dedup's gate ``start`` stuck at 1, a bit of
the status handshake's ``guard_q``, the count-state match for ``guard_q``
inverted, and ``~active_last_q`` inverted in the sequencer's buffer-in-use
term (``cdict_sequencer.sv:120``), which may be a real gap of the bench.
