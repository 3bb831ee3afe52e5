Mutant survivors
================

Sign-off's mutant check draws 30 mutants over all modules (bar 26) and 20 more
in control logic (bar 14). We keep two draws: the default one and a second one
from ``--seed 2``. This record gives every survivor of both draws, what it
changes at the ports, and the test that now catches it or why no test can.

On commit 45663a9 the default draw caught 30 of 30 and 16 of 20 (run
``bench2/fn`` of ``signoff run signoff/calambac_dict.toml --only
bench,mutants -j 4``). Before the bench's second round it caught 29 of 30, and
the survivor then was the run former's first compare of the pad flag. The
``edges`` run sends eight-value pages in every order of both runs and catches
it. On commit 7d024d4 the second draw (``--seed 2``, run ``mutants_seed2_base``)
caught 29 of 30 and 17 of 20 and left four survivors, numbered in that draw.


How the survivors were judged
-----------------------------

Each survivor was applied to a copy of the RTL outside the repository and
run through the twelve bench runs of ``design.json`` and 15 random-start runs
(starts ``both``, ``clk`` and ``pclk``, seeds 1 to 4 and 17), all with
``+verbose``, in the simulator's Verilator-compatible build. The
verbose log has every page completion with its time and every status check, so
we compared each log with the one of the unchanged RTL. Where all 27 logs are
identical and a reading of the RTL shows why, the survivor is called
equivalent. The others now fail a run, and the table names the first failing
message.

Sign-off starts its mutant runs from all ones (``+verilator+rand+reset+1``).
The ``random_start`` run adds ``+verilator+rand+reset+2 +verilator+seed+17``
after that, so this one run starts every flop and SRAM word from values drawn
from seed 17, in the bench check and in every mutant run alike. Seed 17 was
picked by trying seeds in the sign-off's own mutant build until one exposed
survivor 110, so that run is a directed test with a random start, not an
independent draw. The project's own ``make random-start`` runs seeds 1 to 4,
which were not picked.


Default draw
------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 38 28

   * - Survivor
     - Change
     - What it changes at the ports
     - Now
   * - 90, ``cdict_sequencer.sv:143``
     - ``pending_buffer_q`` loses its reset
     - Nothing. It is read only while a page is loading, and the first pair of
       a page reloads it in the edge that starts the load, before any load
       word. This holds from a random start too.
     - Equivalent. All 27 logs identical.
   * - 91, ``cdict_sequencer.sv:294``
     - ``finish_dict_q`` loads on every ``dict_count_valid``
     - Nothing. ``dict_count_valid`` follows only the end of a last pass, which
       is always in the count state.
     - Equivalent. All 27 logs identical.
   * - 103, ``cdict_sequencer.sv:267``
     - the guard before the encoder start is loaded with 2 instead of 0
     - The index page leaves one or two clk cycles sooner, 18 cycles after the
       dictionary's last beat for one value instead of 20, and 8 instead of
       10 for an empty page. Contents and status are the same.
     - Caught by the index page latency check in eight of the twelve runs.
       ``edges``: "edge_lengths.txt page 0 (1 value), sent as page 0: index
       page 18 cycles after the dictionary page, expected 20 for one value".
   * - 110, ``cdict_dedup_rank.sv:126``
     - dedup's clock-gate enable loses its reset term
     - After a reset from a start with the gate closed and the FIFO pointers
       unequal, the FIFO keeps its pointers and level, and the first
       dictionary beat after the reset is the OR of stale entries.
     - Caught by ``random_start`` from seed 17 in sign-off, and by
       ``make random-start`` from seed 3 with the starts ``both`` and
       ``clk``: "bad_tkeep.txt page 6 (a page of one 16'h000f beat), sent as
       page 0 beat 0: got tdata ffffffffdfff6f7b...".


Second draw
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 20 38 28

   * - Survivor
     - Change
     - What it changes at the ports
     - Now
   * - 2, ``cdict_dedup_rank.sv:120``
     - ``start`` stuck at 1 in dedup's ``active_q``, so its gate stays open
       outside a reset
     - Nothing. Every flop behind the gate loads only on ``merged_valid``, the
       stage valid flags or a FIFO push or pop, which are all low outside a
       last pass, and the gate closes only after the FIFO has drained. The
       extra edges reload the values held. It is a power-saving enable.
     - Equivalent. All 27 logs identical.
   * - 90, ``cdict_status_cdc.sv:112``
     - bit 3 of the status handshake's ``guard_q`` stuck at 1
     - The guard after ``rst_n`` lasts 32 clk cycles instead of 64, so the
       first status snapshot after the reset reaches PAGES, LAST_PAGE and BUSY
       about 30 ns sooner. A stale capture from before the reset still ends
       first in simulation, so no read is torn.
     - Caught by ``reset_clk``. Status reads must show the values from before
       an ``rst_n`` until 64 clk cycles and four pclk cycles after its
       release: "LAST_PAGE read 00000000 at 15333217, a value from after an
       rst_n before its first snapshot can be read".
   * - 95, ``cdict_sequencer.sv:267``
     - the count state's case match inverted for ``guard_q`` alone, so the
       guard is cleared in the idle state instead of the count state
     - Nothing. The count state is entered only from the idle state, which
       lasts at least one cycle because a last pass starts only with the
       finish state idle, and reset clears the guard. The guard is 0 on
       entering the scatter state either way.
     - Equivalent. All 27 logs identical.
   * - 104, ``cdict_sequencer.sv:120``
     - ``~active_last_q`` inverted in the buffer-in-use term
     - A page that waits for its last pass holds both work buffers, so the
       next page cannot load until that pass starts. This breaks the
       specification's rule that a page loads while the page before it waits
       for its last pass. The other half of the change never shows, because
       the other passes run back to back and the merger's own term covers
       both buffers.
     - Caught by ``backpressure +seed=1``, which holds one index page at the
       pins while the next page waits and a third loads: "full_then_short.txt
       page 1 (10 values right behind it) not taken while the page before it
       waited for its last pass".


New checks seen to fail
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Index page latency (scoreboard, every run)
     - default draw's survivor 103 in a copy of the RTL
     - eight of twelve runs fail
   * - ``random_start`` run and ``make random-start``
     - ``checks/random_start.sh --fault``, which takes the reset term off
       dedup's gate enable in a copy of the RTL under ``build/``
     - 2 of 12 runs fail (``both`` and ``clk`` from seed 3), and the script
       exits 1
   * - Load behind a waiting page (``backpressure``)
     - second draw's survivor 104 in a copy of the RTL
     - the ``backpressure`` run fails
   * - Status reads before the first snapshot after ``rst_n`` (``reset_clk``)
     - second draw's survivor 90 in a copy of the RTL
     - the ``reset_clk`` run fails

The bound on status reads leaves about 3 ns of margin against the earliest
snapshot that the RTL can deliver. In the reset runs the margin seen was
larger: a bound of 64 clk cycles and seven pclk cycles failed on the
unchanged RTL, and one with six passed.


Final verdicts
--------------

Both draws were run again on commit 72e30dc, which has every test above.

.. list-table::
   :header-rows: 1

   * - Draw
     - Command and run folder
     - All modules (bar 26)
     - Control logic (bar 14)
     - Survivors
   * - default
     - ``signoff run signoff/calambac_dict.toml --only
       design,bench,coverage,mutants -j 4``, run ``tb_final``
     - 30 of 30, 2 more proved equivalent, 1 set aside
     - 18 of 20, 1 more proved equivalent
     - 90 and 91, both equivalent
   * - second
     - ``signoff run signoff/calambac_dict.toml --only mutants --seed 2
       -j 4``, run ``mutants_seed2``
     - 29 of 30
     - 19 of 20
     - 2 and 95, both equivalent

Both runs end in SIGNOFF PARTIAL, with every check that was run passing. In
``tb_final`` all twelve bench runs passed, taking 2.2 s of simulation
together, and coverage reached 99.8% of lines and of branches. The two lines
not reached are the sequencer's default arm of the finish state, which no
state code leads to. In the default draw the index page latency check now
catches survivor 103 and the ``random_start`` run catches 110. In the second
draw ``reset_clk`` catches 90 and ``backpressure +seed=1`` catches 104.
Gate-level simulation was not run. The ``random_start`` entry sets
Verilator's start after sign-off's own options, so its gate-level runs would
probably all start from seed 17 rather than from sign-off's draws. This was
not checked.

Release 1.2
-----------

In run ``close-4845e59`` the default draw ran on the RTL with the register
clock gates, with the clock gate bench (``tests/gating/``) as sign-off's
extra bench beside the testbench:

=============  ================================  ==================================
draw           caught                            survivors
=============  ================================  ==================================
all modules    30 of 30, 1 more proved           none
               equivalent, 18 set aside by rule
control        18 of 20, 1 more proved           90 and 91, the equivalent
               equivalent                        survivors above, now at
                                                 ``cdict_sequencer.sv`` lines 144
                                                 and 307
=============  ================================  ==================================

Sign-off notes that the design's own testbench alone reaches 100% and 90%,
the share that binds at a release. One mutant of the draw lay in the gating
logic (a register gate's clock input stuck at 0), and the testbench's
``random_start`` run caught it. The second draw (``--seed 2``) was not run on
release 1.2.


Release 1.3 (ECO 1)
-------------------

The ECO's configuration draws its mutants from the patched RTL in
``build/eco/src`` with the patched testbench (run ``close-eco1-e232b41``).

=============  ================================  ==================================
draw           caught                            survivors
=============  ================================  ==================================
all modules    30 of 30, 1 more proved           none
               equivalent, 1 set aside by rule
control        18 of 20, 1 more proved           90 and 91, the equivalent
               equivalent                        survivors above
=============  ================================  ==================================

Survivor 91 lets ``finish_dict_q`` load on every ``dict_count_valid``, and that
register now also feeds ENTRIES. The argument above still holds:
``dict_count_valid`` follows only the end of a last pass, which is always in
the count state, so the register, LAST_PAGE and the sum take the same D, and
the patched testbench, which checks ENTRIES on every read, passes it. No
mutant of the draw lay in the new logic. The testbench reaches bits 15 to 31
of the sum only through the wrap bench, which is an own check outside the
draw (design review DR-26). The second draw (``--seed 2``) was not run on
release 1.3.

Release 1.4
-----------

With ECO 1 in the mainline the draw comes from ``rtl/`` and the testbench
again (run ``record-de34325``, the same in CI and in run ``clean-e64d6f0``).

=============  ================================  ==================================
draw           caught                            survivors
=============  ================================  ==================================
all modules    30 of 30, 1 more proved           none
               equivalent, 1 set aside by rule
control        18 of 20, 1 more proved           90 and 91, the equivalent
               equivalent                        survivors above
=============  ================================  ==================================

The counts and the survivors equal release 1.3's, whose RTL is the same
patched copy; the spares are not in the RTL. Sign-off also notes that
it set aside and redrew 18 candidates by rule, each of which changes only an
SRAM's idle pins, unused reads or word order, or scan mode. The second draw
(``--seed 2``) was not run on release 1.4.

Release 1.5
-----------

ECO 2's configuration draws its mutants from the patched copy that make
writes under ``build/eco/src/`` (the RTL and testbench of
``changes/eco2/``). Runs ``clean-ce25025`` and ``clean-2cd0917`` gave these
counts and survivors:

=============  ================================  ==================================
draw           caught                            survivors
=============  ================================  ==================================
all modules    30 of 30, 1 more proved           none
               equivalent, 1 set aside by rule
control        18 of 20, 1 more proved           90 and 91, the equivalent
               equivalent                        survivors above
=============  ================================  ==================================

The release run ``release-2cd0917`` drew the same mutants, but sign-off's
proof of control mutant 100 (``cdict_select.sv`` line 228,
``run_words_q != '0`` held at 1 in the logic of ``live_a_q``) stayed
undecided within its CPU limit: its proof log is empty, so the mutant
counted as a survivor and no other was drawn in its place. The control draw
then read 17 of 20 caught (85%, against the bar of 70%), with survivors 90,
91 and 100; the draw over all modules was unchanged. In runs
``clean-ce25025`` and ``clean-2cd0917`` the same proof showed that mutant 100
changes no output from a start of zeros; this record has no other argument
for it, and no bench run was written to catch it.

Three mutants of run ``clean-ce25025``'s draw (read from its
``mutants.csv``) lay in the two patched units, all caught: the APB start
condition (``cdict_apb_regs.sv`` line 120), the event of flag bit 1 held at
1 (``cdict_status_cdc.sv`` line 153) and the control echo compare
(``cdict_apb_regs.sv`` line 189). None lay in the new bit 3 logic, so the
draw says nothing about the DONE path itself. That path is checked by the
ECO bench's DONE tests and by the configuration's fault
``done_load_cycle.patch``, a DONE that misses a page completing in the load
cycle, which the bench catches (faults, 2 of 2, in all three runs). The second
draw (``--seed 2``) was not run on release 1.5.

Release 1.6
-----------

The draw comes from ``rtl/`` again, with ECO 2 folded in and the RTL changes
for 833 ps. Run ``func-a14cfcd`` (``signoff run signoff/calambac_dict.toml
--only lock,design,bench,coverage,mutants -j 6`` on commit a14cfcd) gave:

=============  ================================  ==================================
draw           caught                            survivors
=============  ================================  ==================================
all modules    29 of 30, 1 more proved           8
               equivalent, 1 set aside by rule
control        18 of 20, 1 set aside by rule     90 and 91, the equivalent
                                                 survivors above
=============  ================================  ==================================

Mutant 100 of release 1.5 is drawn again and now set aside by sign-off's
rule rather than proved. Survivor 8 is new: in the sorter's second column,
first lane (``g_stage[1].g_lane[0]``), ``high_equal`` is held at 0 in
``cdict_compare_exchange.sv`` line 33, so that exchange is missed whenever
the two keys differ only in their low 32 bits. We applied the same change to
a copy of the RTL outside the repository, and all twelve bench runs passed
on it, though ``+test=random`` sends pages of 12- and 16-bit keys that meet
this case many times. The sorter's run then comes out as (a3, a0, a2, a1)
instead of (a3, a2, a0, a1), with a2 below a0: the two middle elements are
swapped across the run's two words, and each word is still in order. The
merger's first pass takes the run's first word into the held pair, which
leaves only as the lower two of four, and a0 can leave before a2 only if a
word of the other stream with a first element below a2 and a second element
at or above a0 is merged while a0 is held with an element at or above it.
After such a word the other stream stays above a0, so the select takes a2's
word next, and the pass comes out sorted. We found no input for which the
block's outputs differ, so the mutant changes the sorter's outputs but not
the block's, and no run of the block's bench can catch it.

The sorter's own bench (``make sorter-bench``, ``tests/sorter/``) checks
the network against a reference sort, with keys that are equal above bit 32
at every exchange, and fails on this mutant in 50 seeds of 50. It runs in CI
and with the own checks, and sign-off's fault ``sorter_low_half`` plants the
mutant and sees the bench fail. Sign-off's mutant check does not count it,
since it is not a bench of the block; the draw over all modules passes at
29 of 30 against the bar of 26.

The second draw ran on the release RTL as run ``mutants-seed2-f047a6c``
(``signoff run signoff/calambac_dict.toml --only mutants --seed 2 -j 12
--out build/signoff/mutants_seed2``, in a clone of deccd09, whose RTL and
testbench equal f047a6c's; 578 s):

=============  ================================  ==================================
draw           caught                            survivors
=============  ================================  ==================================
all modules    29 of 30 (28 by the testbench     3
               alone, one more by the clock
               gate bench), none proved
               equivalent
control        19 of 20, none proved             96
               equivalent
=============  ================================  ==================================

Both survivors are the changes of the earlier second draw's survivors 2 and
95, at the lines of the 1.6 RTL:

- Survivor 3, ``cdict_dedup_rank.sv`` line 120: ``start`` stuck at 1 in
  dedup's ``active_q``, so its clock gate stays open outside a reset. The
  argument of survivor 2 above still holds on this RTL: every flop behind
  the gate loads only on ``merged_valid``, the stage valid flags or a FIFO
  push or pop, which are all low once the gate would close, so the extra
  edges reload the values held; the gate's enable keeps its reset term.
- Survivor 96, ``cdict_sequencer.sv`` line 280: the count state's case match
  inverted in the logic of ``guard_q``. Read at the RTL, the guard is then
  cleared in the idle state rather than in the count state. A last pass
  starts only with the finish state idle (``last_pass_clear``), so the idle
  state lasts at least the cycle that moves it to the count state, and reset
  clears the guard: it is 0 on entering the scatter state either way. In the
  scatter state the inverted match is true as well; the runs below show the
  guard still counting there, since the encoder starts in the same cycle.

Each survivor was judged in sign-off's own mutant build of this run (the
compiled bench under ``mutants/bench0``, which selects a mutant by
``+signoff_mutant=N``), not in a hand-edited copy of the RTL: the twelve
bench runs of ``design.json`` (``random_start`` from seed 17 among them)
and fifteen more runs from a random start (start ``both`` from seeds 1 to 5,
``clk`` and ``pclk`` from seeds 1 to 4 and 17), all with ``+verbose``, with
no mutant (``+signoff_mutant=150``), with survivor 3 and with survivor 96.
All 27 runs of each passed, and each mutant's 27 logs are identical to the
unmutated build's, line for line outside the simulator's closing report. As
a check that the selection takes effect, mutant 1 of the draw over all
modules stops ``+test=workload`` in the same build. Both survivors are called equivalent; the argument is a reading of
the RTL with these runs, not a proof, and sign-off's own proof decided
neither.

Release 1.8
-----------

The draw comes from the repaired RTL of release 1.8. Run ``clean-fe2b0e4``
(``make signoff SIGNOFF_ARGS=--release`` in a fresh clone) gave:

=============  ================================  ==================================
draw           caught                            survivors
=============  ================================  ==================================
all modules    29 of 30, 1 more proved           8
               equivalent, 1 set aside by rule
control        18 of 20, 1 set aside by rule     90 and 91
=============  ================================  ==================================

The survivors are those of release 1.6 at the new lines of the sequencer:
90 (``cdict_sequencer.sv`` line 152, ``pending_buffer_q`` loses its reset)
and 91 (line 329, ``finish_dict_q`` loads on every ``dict_count_valid``).
The argument for 91 is unchanged. For 90, the repair added one reader of
``pending_buffer_q``: a loaded one-pass page that moves to the active
registers takes it as its source buffer. It moves only once its load is
complete, so the first pair of that page has loaded ``pending_buffer_q``
before, as for every other reader. Both are called equivalent by this
reading of the RTL; the runs of release 1.6 that compared the bench logs
were not repeated on the 1.8 RTL, and sign-off's own proof decided neither.
Survivor 8 is still caught by the sorter bench (fault ``sorter_low_half``,
caught in the same run).

The second draw, ``signoff run signoff/calambac_dict.toml --only
lock,design,bench,mutants --seed 2 -j 8`` on commit 30de603 (run
``mutants-seed2-30de603``), caught 29 of 30 over all modules (28 by the
block's bench alone) and 19 of 20 in control logic. Its survivors are
release 1.6's second-draw survivors at the new lines: 3
(``cdict_dedup_rank.sv`` line 120, dedup's ``start`` stuck at 1 in
``active_q``) and 96 (``cdict_sequencer.sv`` line 302, the count state's
case match inverted in the logic of ``guard_q``). Neither unit's logic
around them changed in release 1.8, so the arguments of section Release 1.6
stand as readings of the RTL; the 27-log comparison was not repeated.
