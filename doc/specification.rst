Calambac-DICT specification
===========================

Calambac-DICT is the sort-based dictionary encoder for the column chunks of the
computational-storage SSD controller, which carries four of them. It sorts each
page of up to 1,024 64-bit values, keeps every distinct value once, and returns
the dictionary and the index page that the Calambac-DICT interface describes.
The block is one flat hard macro on ASAP7 with about 50,000 placed cells and 12
SRAM macros. It closes at 943 ps (1.06 GHz) at the SS corner with the long-life
aging grade applied.

We sort by merging. A run former sorts short runs of ``RUN_LENGTH`` values as
the page arrives. A two-wide merger then doubles the run length in every pass,
moving the page between two work buffers. The last pass feeds dedup and rank
instead of a buffer, so the dictionary streams out while it runs and every
value's rank is written by its position into four index banks. The encoder then
reads the ranks in position order and packs the index page. ``RUN_LENGTH`` is a
power of two from 4 to 16 and is planned at 8, which gives seven passes for a
full page.


Data flow
---------

::

   s_axis -> input slice -> run former -> work buffer (load)
                                               |     ^
                                               v     |  passes 1 to P-1
                                             merger -+
                                               |
                                               v  last pass
                                         dedup and rank ----> dictionary FIFO --+
                                               |                                |
                                               v                                v
                                            scatter -> index banks -> encoder -> output slice -> m_axis

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Unit (instance)
     - Job
   * - Input slice (``u_input_slice``)
     - Registers the input pins, decodes ``tkeep``, counts values, sets the
       flags, latches the order, inverts bit 63 of signed pages, numbers the
       positions and pads the page
   * - Run former (``u_run_former``)
     - Gathers ``RUN_LENGTH`` elements, sorts them in a pipelined bitonic
       network and sends the run two elements a cycle
   * - Work buffers (``u_work_buffer0``, ``u_work_buffer1``)
     - Two buffers of two banks, each bank a 256x128 data macro and a 256x32
       position macro
   * - Merger (``u_merger``)
     - Load writer, stream readers with prefetch, the select loop, the feedback
       merge and the destination write
   * - Dedup and rank (``u_dedup``)
     - Drops equal neighbours in the last pass, numbers the distinct values,
       packs dictionary beats into a FIFO and sends (position, rank) pairs
   * - Scatter (``u_scatter``)
     - Queues each rank for its index bank and writes one rank a bank a cycle
   * - Index store (``u_index_store``)
     - Four 256x32 banks, one rank a word, and their port mux
   * - Encoder (``u_encoder``)
     - Reads four ranks a cycle in position order, forms the runs and packs the
       bytes into beats
   * - Output slice (``u_output_slice``)
     - Serves pages in order and registers the output pins
   * - Sequencer (``u_sequencer``)
     - Page schedule, buffer ownership, passes, page contexts and interlocks
   * - APB registers and status crossing (``u_apb_regs``, ``u_status_cdc``)
     - Registers in the pclk domain, the configuration synchronizer with its
       echo, the status handshake and the page counter
   * - Reset synchronizers (``u_clk_reset``, ``u_pclk_reset``)
     - One for each domain

SRAMs, clock gates and synchronizers are used only through their wrappers
(``cdict_sram_256x128``, ``cdict_sram_256x32``, ``cdict_clock_gate`` and
``cdict_sync``). Every macro instance ends in ``u_macro`` under a wrapper
instance whose name gives its place, for example
``u_work_buffer1.u_bank0_data.u_macro`` or ``u_index_store.u_bank2.u_macro``.


Elements
--------

An element in flight is 75 bits (``cdict_pkg::element_t``): a pad flag, the
64-bit key and the 10-bit position. The sorter compares the 65-bit unsigned key
{pad, key}. For a page in two's-complement order the input slice inverts bit 63
of each value, which maps signed order onto unsigned order, and dedup inverts it
back on the way out. Pad elements have pad = 1, a key of all ones and their
padded index as position. They compare above every real value, so they collect
at the end of every run and never reach the dictionary or the index banks.

A page of n values is padded to S = ``RUN_LENGTH`` * 2^P elements, where
P = max(1, ceil(log2(ceil(n / RUN_LENGTH)))) is the number of passes. An empty
page has P = 1 and S = 2 * ``RUN_LENGTH``. The input slice adds the pads two a
cycle after the last beat, with ``s_axis_tready`` low meanwhile.


Front end
---------

The input slice captures ``tdata``, ``tkeep``, ``tlast`` and ``tvalid`` in
registers next to the pins, because 350 ps of the period are spent outside the
block. It decodes each beat as the interface's tkeep table says, counts the
values up to 1,024, and sets KEEP_ERROR, OVERLONG and EMPTY. It latches the
order bit from the synchronized CTRL.SIGNED at the page's first accepted beat,
and the rest of the page context at its end. It starts a page only while the
sequencer's ``load_grant`` is high, and then finishes that page without
back-pressure.

The run former gathers ``RUN_LENGTH`` / 2 pairs, sorts them in a bitonic network
and sends the run as ``RUN_LENGTH`` / 2 ascending words of two elements, one
word a cycle. The network has log2(R) * (log2(R) + 1) / 2 compare-exchange
stages for R = ``RUN_LENGTH`` (3 at 4, 6 at 8 and 10 at 16), one stage a cycle,
because a stage is one 65-bit compare and a mux. It accepts one pair a cycle and
sends one word a cycle without a stall.


Work buffers and bank mapping
-----------------------------

Each work buffer has two banks. A bank is a ``fakeram_256x128`` macro that holds
two keys a word ({key of lane 1, key of lane 0}) and a ``fakeram7_256x32``
macro with their positions and pad flags
({5'b0, pad1, pos1, 5'b0, pad0, pos0}). A bank therefore holds 512 elements,
and a full page fills both banks of one buffer.

The runs of a pass are numbered in order, and run k sits in bank k mod 2, the
runs of one bank at consecutive addresses from 0. Pass i (1 to P) merges runs
2j and 2j + 1 of length L = ``RUN_LENGTH`` * 2^(i-1). Stream A reads bank 0 of
the source buffer from address 0 upwards and stream B reads bank 1, so the two
streams never meet on a bank. Merged run j goes to bank j mod 2 of the other
buffer at consecutive addresses. The last pass (i = P) writes no buffer and
feeds dedup instead.

For example, a full page at ``RUN_LENGTH`` 8 is loaded as 128 runs of four
words, 64 in each bank. Pass 1 merges run 0 (bank 0, addresses 0 to 3) with
run 1 (bank 1, addresses 0 to 3) into a run of eight words at addresses 0 to 7
of bank 0 of the other buffer, and runs 2 and 3 into addresses 0 to 7 of its
bank 1.

A macro takes one access a cycle, and its read data is valid only in the cycle
after a read with ``ce`` = 1. Address, ``ce``, ``we`` and write data come
straight from registers placed at the bank. The read path is the macro, one 2:1
mux between the two buffers and a register, with nothing else in that cycle.


Merger
------

Each stream has an address generator, a read register, a register where the
read data crosses into the merge core, a prefetch queue and a head register
that holds its next word. From a dequeue to a word that the select can use
takes four cycles (address register, SRAM access, read register, crossing
register), so the queue holds at least four words beyond the head. With a
shallower queue a stream that wins every cycle gets only three words in four
cycles, and sorted, reverse and constant pages take about 4,750 cycles.

**Select loop.** Each cycle the select compares the first elements of the two
heads, dequeues the smaller one's word and refills that head from its queue.
A stream whose run is used up is never chosen while the other stream still
holds elements of its run, pads included. Each stream brings exactly L / 2
words to a merge, so a merge of two runs takes L cycles. The chosen word is
registered and goes to the feedback merge.

**Why the output is sorted.** Within each stream the first elements of the
words rise, so choosing by first elements takes the words in order of their
first elements. When a word (w0, w1) is chosen, every element still in either
stream is at least w0. Of all elements chosen so far, at most one can be larger
than the first element of the next chosen word, namely the second element of
the last word taken from the other stream. The feedback merge always holds the
two largest elements chosen so far and has sent all the others. Every element
already sent is therefore at most the smaller held value and at most the new
word's first element, so each output pair is at least every earlier one. When
the merge ends, the held pair is flushed and the run is complete and sorted.

**Feedback merge.** The held pair (h0 <= h1) and the new word (w0 <= w1) give
four elements. The lower two go out and the upper two are held. Four compares
run in parallel, so none waits on another inside the loop, and the result is
picked from the table.

.. list-table::
   :header-rows: 1

   * - Condition
     - Sent
     - Held
   * - first word of a merge
     - previous held pair (flush)
     - w0, w1
   * - h1 <= w0
     - h0, h1
     - w0, w1
   * - h0 <= w0 < h1 <= w1
     - h0, w0
     - h1, w1
   * - h0 <= w0 <= w1 < h1
     - h0, w0
     - w1, h1
   * - w0 < h0, h1 <= w1
     - w0, h0
     - h1, w1
   * - w0 < h0 <= w1 < h1
     - w0, h0
     - w1, h1
   * - w1 < h0
     - w0, w1
     - h0, h1

Under the select rule h0 <= w0 always holds, so the last three rows never occur
and are kept only to make the table complete. The held pair is the loop state,
and it depends on the compares h1 <= w0, w1 < h0 and h1 <= w1. Equal keys may
come out in either order, which is harmless because dedup compares keys only.

**Run boundaries.** A boundary costs no cycle. The flush of one merge's held
pair shares its cycle with the first word of the next merge, and each stream's
addresses simply continue into its next run.

**Destination write.** In passes 1 to P - 1 the merged words go to the other
buffer, run j to bank j mod 2. In the last pass they go to dedup. A hold input
stops the select, and every stage after the select tolerates the stop.


Dedup and rank
--------------

Dedup runs inside the last pass. It compares each element's key with the one
before it (lane 0 with the previous word's lane 1, lane 1 with lane 0), drops
pads, and numbers the distinct values from 0. Every real element sends its
position and rank to the scatter, up to two a cycle in value order
(``rank_valid[1:0]``). Distinct values are packed two a beat into the dictionary
FIFO with bit 63 restored for signed pages. An odd D ends with a ``16'h00ff``
beat, and D = 0 gives the null beat. D is known at the end of the pass and is
stored beside the page context. The FIFO's almost-full flag and
``scatter_hold`` stop the select early enough that nothing is lost.


Scatter and index banks
-----------------------

A full page has 1,024 positions and the four index banks have 1,024 words, so
each position owns one word. Position p is stored in bank
fold(p) = p[1:0] ^ p[3:2] ^ p[5:4] ^ p[7:6] ^ p[9:8] at address p[9:2], one rank
a word ({22'b0, rank}). Address a of the four banks holds positions 4a to
4a + 3, with position 4a + j in bank j ^ fold(a), where
fold(a) = a[1:0] ^ a[3:2] ^ a[5:4] ^ a[7:6]. The encoder therefore reads four
consecutive positions in one cycle from one address of all banks.

The ranks arrive in value order, so their positions can be anywhere. The fold
spreads sorted columns and power-of-two periods evenly, but no fixed mapping
spreads every column. A column of minutes (v[p] = p mod 60) has value 0 at
positions 0, 60, ..., 1,020, and all 18 of them fold to bank 0, so 18 ranks in
a row go to bank 0 at two a cycle. Each bank therefore has a queue that accepts
up to two ranks a cycle and writes one a cycle. Two ranks for one bank in the
same cycle have different addresses, so their order in the queue is free.

``scatter_hold`` is a register. After the first cycle in which the select sees
it high, at most 12 ranks still reach the scatter. A queue raises the hold while
its free space, less the ranks that arrive while the hold register updates (two
a cycle), is smaller than those 12. So that a bank keeps writing every cycle
while the select restarts, the queue must also still hold, when the hold falls,
at least as many ranks as the bank writes until new ranks arrive. The depth is
therefore at least 12 + 2(h + 1) + (r + h), where h is the one cycle of the hold
register and r the cycles from the select to the scatter. If r is about 7, as
the limit of 12 ranks in flight suggests, this gives 24 entries. In the worst
case every rank lands in one bank at a time, and the last pass stretches to one
rank a cycle, 1,024 cycles for a full page.

The index store registers address, ``ce``, ``we`` and data at each bank and
muxes the scatter's writes with the encoder's reads. Writes and reads never
overlap, because the scatter writes only in a last pass and that pass waits for
the encoder to finish the page before.


Encoder
-------

``encode_start`` gives the encoder n and D, from which it takes W. It reads the
index banks twice, one address (four ranks) a cycle, and undoes the fold. The
first read finds the uniform groups and their indexes, which fixes every run and
its length. The second read emits the width byte, the RLE runs and the
bit-packed runs exactly as the interface's index page format says, and a byte
packer fills 16-byte beats. The bit-packing shifter is pipelined so that no stage
has more than a few levels of 2:1 muxes across 128 bits. A full page needs two
reads of 256 addresses and at most 81 beats, so with no back-pressure it
finishes far inside the six passes that separate two last passes. The encoder
stalls under ``index_ready`` low and stays busy until its last beat has left.


Output order and page schedule
------------------------------

The output slice serves pages strictly in input order. It passes dictionary
beats until ``dict_last`` and then index beats until ``index_last``, and pulses
``index_page_sent`` when the last index beat is accepted at the pins. The pins
come from registers, and the slice runs at one beat a cycle.

The sequencer keeps two page contexts (``cdict_pkg::page_context_t``: order,
n, P and the three flags), used in turn by page parity, and stores D beside
them. Every unit reads the context of the page that it serves. A slot is freed
when its page completes, and ``load_grant`` is raised only when a work buffer
and a context slot are both free. Without the second condition a short page
could leave a buffer free while the page two before it was still sending its
index page, and a third page would overwrite that page's context.

The schedule follows four rules:

* A page loads into the free buffer while the previous page's last pass reads
  the other one.
* A page's first pass starts when its load is complete and the previous page's
  last pass no longer reads the buffer it writes.
* A page's last pass starts only after the previous page's index page has been
  accepted up to its ``tlast``.
* The encoder starts when the last pass has ended and the scatter is idle.

.. list-table:: Who uses a shared resource, and when
   :header-rows: 1

   * - Resource
     - Users
     - Why they never meet
   * - Bank 0 and bank 1 of a buffer
     - Streams A and B
     - Stream A reads only bank 0, stream B only bank 1
   * - Source and destination buffer
     - A pass
     - A pass reads one buffer and writes the other
   * - Load buffer
     - Next page's load, previous page's last pass
     - The last pass writes nothing and reads the other buffer
   * - Index banks
     - Scatter of page N + 1, encoder of page N
     - The last pass of N + 1 waits for the index page of N
   * - Output pins
     - Dictionary page, index page
     - The output slice serves one page after the other
   * - Page contexts
     - Up to two pages
     - ``load_grant`` waits for a free slot

**Cycle budget.** A full page at ``RUN_LENGTH`` 8 is loaded in 512 cycles (two
values a cycle) and sorted in seven passes of 512 + o cycles, where the pass
overhead o covers the read pipeline and the destination write and is at most 12.
The load of the next page overlaps the last pass, so the steady-state interval
is six passes plus the last pass, 7 * (512 + o) <= 3,668 cycles. With the
worst-case scatter the last pass takes up to 1,024 cycles, and the interval is
6 * (512 + o) + 1,024 + o <= 4,180 cycles, within the required 4,200. The
next page's load, with the latency of the input slice and the run former, also
has to fit within the last pass, or the difference adds to the interval. Each
halving of ``RUN_LENGTH`` adds a pass, so ``RUN_LENGTH`` 4 would need 4,704
cycles.

The output order costs nothing for full pages. After a page's last pass ends,
the next page still runs six passes (at least 3,072 cycles) before its own last
pass, and the encoder needs only a few hundred cycles for a full page. The wait
matters only for short pages, which the Calambac-DICT interface covers in its
section "Throughput".


Clocks and resets
-----------------

``clk`` (943 ps) runs the whole datapath, and ``pclk`` (10 ns) runs only the APB
registers and their side of the crossings. The two are asynchronous.

**Reset synchronizers.** Each reset enters its own ``cdict_reset_sync``, which
synchronizes assertion and release. The raw reset goes only into the first of
two synchronizing flops, which have no reset. The second one gives the
active-high ``reset_pins``, which clears the pin handshake registers
(``s_axis_tready``, ``m_axis_tvalid``, ``apb_pready``). A third flop gives
``reset_logic`` one cycle later, which resets everything else. Every flop takes
one of them as a synchronous reset or has no reset at all (datapath and held
data). The raw reset reaches no other flop, so
that every functional flop can become a scan flop, because ASAP7 has no scan
flop with an asynchronous reset. While ``scan_mode`` is 1 both outputs are held
inactive.

A reset pulse is captured once the first stage samples it low. Then
``reset_logic`` is active for at least one cycle, and every flop, including
those behind clock gates, is reset. The minimum length of 8 ``clk`` cycles for
``rst_n`` covers the synchronizer (up to three edges with a metastable first
sample), ``reset_pins``, ``reset_logic`` and one gated edge, with two cycles to
spare. For ``prst_n``, 4 ``pclk`` cycles give the first stage two clean samples
with margin, and the chain then runs on by itself. Neither reset has to wait
for the other side of a crossing, because each side's reset clears only its
own request, acknowledge and control state.

**Clock gates.** Gates are only instances of ``cdict_clock_gate``, which wraps
the kit's ``ICGx1_ASAP7_75t_L``, with ``scan_en`` as test enable. Each unit that
idles for long stretches has its own gate (input slice and run former outside
loads, dedup and scatter outside last passes, and the encoder), enabled by
``active | reset_logic`` so that a synchronous reset also reaches flops behind a
closed gate. No gate sits in the select or feedback loops. Synthesis may infer
further gates.

**Configuration crossing.** CTRL.SIGNED is one bit. It goes to clk through a
``cdict_sync`` and comes back through another one as an echo. A CTRL write holds
``apb_pready`` low until the echo equals the written value. When the write
completes, the clk domain has therefore used the new value for at least one
pclk cycle, and every page whose first beat is accepted later takes it. The
synchronizers have no reset, so the clk domain keeps the current CTRL value
through its own reset and uses it from the first cycle after.

**Status crossing.** Status goes from clk to pclk through a four-phase
request and acknowledge handshake with held data. The clk side loads its held
register (an enable mux, no reset) only while the handshake is idle and the clk
domain is not in reset, and then raises the request. The pclk side captures the
data on the synchronized request and raises the acknowledge. The clk side drops
the request on the synchronized acknowledge, and the pclk side drops the
acknowledge when it sees the request low. After a reset the clk side waits for
the acknowledge to be low before a new request. Transfers repeat without pause,
so the pclk copy is only a few pclk cycles old, and flag events that happen
between transfers are collected and sent with the next one. The clk side counts
PAGES and keeps LAST_PAGE from ``page_complete``.

**Three cases that shaped the crossings.**

* A completed CTRL write must apply to the next page. A handshake that only
  forwards the write would let the APB access finish before the clk domain sees
  the value, and a page that starts right after the write would use the old
  order. The echo makes completion wait for the clk side.
* Reset assertion is synchronized and clears the pins first. Forcing the
  handshake pins low asynchronously would change ``s_axis_tready`` or
  ``m_axis_tvalid`` in the middle of a cycle, into logic outside the block that
  is still running. With the synchronized chain a pin drops just after a clock
  edge, and the logic behind it enters reset one cycle later, so no handshake
  completes into logic that is in reset.
* Held crossing data is never behind a gate that a reset opens. Such a gate
  would clock the held register during a reset of its own side and could change
  the data while the other side samples it. The held registers use an enable
  mux and no reset instead, and so keep their value through the reset.

**Scan.** There are 16 chains, 0 to 14 on ``clk`` and 15 on ``pclk``, stitched by
location after global placement, with no chain ending on a synchronizer's first
stage. In shift mode ``scan_en`` opens every clock gate and ``scan_mode`` holds
both synchronized resets inactive. The RTL ties ``scan_out`` to 0 and reads
``scan_in`` nowhere.


Modes and aging grade
---------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - clk
     - pclk
     - Case analysis
     - Derates (late / early)
   * - ``func``
     - 943 ps
     - 10 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
     - cells and nets 1.05 / 0.95, SRAMs 1.10 / 0.90
   * - ``func_aged``
     - 943 ps
     - 10 ns
     - as ``func``
     - cells 1.113 / 0.95, nets 1.05 / 0.95, SRAMs 1.166 / 0.90
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1
     - as ``func``
   * - ``shift_aged``
     - 10 ns
     - 10 ns
     - as ``shift``
     - as ``func_aged``

Uncertainty is 30 ps for setup and 8 ps for hold on both clocks in every mode.
The drive's ten-year warranty at 105 C adds a 6% late derate on every cell delay
for end-of-life aging, on top of the 5% OCV. A later derate command replaces an
earlier one rather than adding to it, so in the aged modes the grade file writes
the products as the only derate lines, after the SDC's own. Cells get
1.05 * 1.06 = 1.113 late and 0.95 early, and nets 1.05 and 0.95 because aging
does not touch wires. The SRAMs have only a typical view, which carries its own
10%, so they get 1.10 * 1.06 = 1.166 late and 0.90 early. Because the late
derate also applies to the capture clock, hold at both corners sees the aging
on the capture clock cells.

The grade script reads the installed kit at build time and writes one file that
every SDC sources. Besides the derates it sets a maximum transition of 100 ps on
data nets and 50 ps on clock nets, and keeps the clock wire above the leaf level
on M6 and M7. It only tightens, and never loosens a value that the kit or the
SDC already sets.


Timing budgets
--------------

In ``func_aged`` at SS a register-to-register path has 943 - 30 = 913 ps of
derated delay. At the cell derate of 1.113 that is 820 ps of library delay, or
about 800 ps once the capturing flop's setup is paid. A path that misses at
placement is cut in the RTL rather than left to repair.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Path
     - Budget
   * - Select loop
     - Head registers, one 65-bit compare, the select's fan-out to about 300
       mux bits and the 2:1 muxes, back into the head registers, all in about
       800 ps. This is the block's critical loop. The select register may be
       duplicated to cut its fan-out.
   * - Feedback loop
     - Held pair and chosen word, four parallel 65-bit compares and the table
       mux, back into the held pair
   * - SRAM read
     - About 254 ps clock to output with derates, one 2:1 buffer mux and a
       register, which leaves about 650 ps of derated delay for the mux and the
       wire to the channel
   * - SRAM write and address
     - Registers at the bank, 50 ps setup and 50 ps hold at every corner. The
       SRAM clock pins hang on the register tree and may be clocked up to about
       40 ps early, which covers most of the hold without padding.
   * - Stream inputs
     - 943 - 350 - 30 = 563 ps from the pin to its register, plus the clock
       insertion delay of that register
   * - Stream outputs
     - 943 - 380 - 30 = 533 ps for the clock insertion delay of the register,
       its clock to output and the wire to the pin
   * - APB
     - 5 ns in and out of a 10 ns period, which is not critical

The clk tree must keep skew within 80 ps and insertion delay within 350 ps at
every corner, counting the macros' clock pins. The library is LVT, with SLVT on
at most 25% of the cells and RVT where slack is large.


Floorplan
---------

The twelve macros take

::

   A_macro = 4 * 16.72 * 84 + 8 * 8.36 * 42 = 5,617.9 + 2,809.0 = 8,426.9 um2

The outline is a 1.6:1 rectangle at 50% starting utilization, counting cells and
macros. With A_cell the standard-cell area of the trial synthesis, the core is

::

   A_core = (A_cell + A_macro) / 0.5 = 2 * A_cell + 16,853.8 um2
   width  = sqrt(1.6 * A_core)
   height = sqrt(A_core / 1.6)

A_cell comes from the trial synthesis and is recorded in the run table. A work
bank stands as one column of its 84 um data macro on its 42 um position macro,
126 um tall, so the core height must be at least 126 um plus the halos. Without
halos this needs A_core >= 1.6 * 126^2 = 25,402 um2, which the formula gives
for A_cell of 4,274 um2 or more.

The macros have every pin on their left edge (M4), so they stand in columns
along the west and east edges, on the placement grid and flush with the core
edge, with halos that keep their pin faces free.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Region
     - Contents
   * - West
     - The bank 0 columns of buffers 0 and 1, facing each other across a
       channel that holds stream A's buffer mux, read registers and prefetch
   * - East
     - The bank 1 columns, mirrored, with stream B's channel
   * - North centre
     - Input slice and run former under the input pins, output slice under the
       output pins
   * - Centre
     - Merge core between the two read channels, then dedup and rank
   * - South centre
     - The four index banks in facing pairs, the scatter queues and the encoder
   * - South edge
     - APB registers, crossings, reset synchronizers and the clock entry

The stream pins lie on the north edge over the centre region in the page
assembler's order, and the clocks, resets, APB and scan pins on the south edge
with ``clk`` at its centre. Signals route on M1 to M7, and M8 and M9 carry only
power. The grid has M1 and M2 follow-pins, M5 and M6 straps that also reach the
macros' M4 pins, and an M8 and M9 mesh that feeds the block from the top. M6
and M8 both run east to west, so the grid reaches M6 through via stacks where
the M9 straps cross the M6 straps. The clk tree enters at the south centre and
keeps its wire above the leaf level on M6 and M7.


Power
-----

For the grid we count 3.0 mW for each 256x128 macro and 1.2 mW for each 256x32
macro, each accessed every cycle, which gives 4 * 3.0 + 8 * 1.2 = 21.6 mW, or
about 34 mA at 0.63 V. This is pessimistic, because the idle buffer and the
index banks are not accessed every cycle. The cells add P_cell, the power of the
final netlist on the workload run. The static drop must stay within 2.5% on each
rail, which is 15.8 mV at the SS corner's 0.63 V. The block is fed at its own
M8 and M9 pins, and the integration notes give its measured drop for the
controller's budget.


Open points
-----------

These figures have not yet been reported from the RTL or the trial run. The text
above uses their budgets until then.

* Latency of the input slice from the pins to ``pair_valid``.
* Pipeline depth of the run former at ``RUN_LENGTH`` 4, 8 and 16.
* Merger latency from the select to the destination write, and the pass
  overhead o (budget 12 cycles).
* Latency from the select to the scatter, r above, and the number of ranks that
  arrive after ``scatter_hold`` (budget 12).
* Depth and hold threshold of the scatter queues.
* Read latency of the index store.
* Encoder cycles for a full page and for a short page.
* Latency of the output slice.
* A_cell and the placed instance count of the trial run, which set the outline
  and confirm ``RUN_LENGTH``.
