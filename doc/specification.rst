Calambac-DICT specification
===========================

Calambac-DICT is the sort-based dictionary encoder for the column chunks of the
computational-storage SSD controller, which carries four of them. It sorts each
page of up to 1,024 64-bit values, keeps every distinct value once, and returns
the dictionary and the index page that the Calambac-DICT interface describes.
The block is one flat hard macro on ASAP7, planned at about 50,000 placed cells,
with 12 SRAM macros. It closes at 833 ps (1.20 GHz) at the SS corner with the
long-life aging grade applied, the speed grade of release 1.6 (section Speed
grade 1.20 GHz); releases 1.0 to 1.5 closed 943 ps (1.06 GHz).

We sort by merging. A run former sorts short runs of ``RUN_LENGTH`` values as
the page arrives. A two-wide merger then doubles the run length in every pass,
moving the page between two work buffers. The last pass feeds dedup and rank
instead of a buffer, so the dictionary streams out while it runs and every
value's rank is written by its position into four index banks. The encoder then
reads the ranks in position order and packs the index page. ``RUN_LENGTH`` is a
power of two from 4 to 16. It is set to 4, the value whose trial placement
came nearest the planned size, which gives eight passes for a full page.

The RTL was frozen at commit 2f83c05, after the first full pass through
routing and sign-off, and frozen again at commit 8b27ac1 for the speed grade of
release 1.6, once placed setup at 833 ps stood at +56.7 ps (section Speed
grade 1.20 GHz). A later change to it needs a reason from a report, a review
or a failing test, and is recorded with that reason in ``runs/``.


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
       network and sends the run one word of two elements a cycle
   * - Work buffers (``u_work_buffer0``, ``u_work_buffer1``)
     - Two buffers of two banks, each bank a 256x128 data macro and a 256x32
       position macro
   * - Merger (``u_merger``)
     - Load writer, stream readers, prefetch queues, the select loop, the
       feedback merge and the destination write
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
P = max(1, ceil(log2(ceil(n / ``RUN_LENGTH``)))) is the number of passes. An
empty page has P = 1 and S = 2 * ``RUN_LENGTH``. The input slice adds the pads
two a cycle after the last beat, with ``s_axis_tready`` low meanwhile.


Front end
---------

The input slice captures ``tdata``, ``tkeep``, ``tlast`` and ``tvalid`` in
registers next to the pins, because 350 ps of the period are spent outside the
block. It decodes each beat as the interface's tkeep table says, counts the
values up to 1,024, and sets KEEP_ERROR, OVERLONG and EMPTY. It latches the
order bit from the synchronized CTRL.SIGNED at the page's first accepted beat,
and the rest of the page context at its end. A decoded pair waits one cycle in
a pending register, because a null beat with ``tlast`` can still end the page
after its last value, so a pair reaches the run former two cycles after its
beat.

The slice starts a page only while the sequencer's ``load_grant`` is high, and
then finishes that page without back-pressure. ``s_axis_tready`` falls at the
very edge that accepts a beat with ``tlast``, so a page never pauses and the
next page waits at the source. For that, ``s_axis_tvalid`` and
``s_axis_tlast`` reach the ready registers through one mux. This is the only
input path without a register in front, and the pin copy of ready drives
nothing else. After the pads the slice waits ``RUN_LENGTH`` / 2 + 8 cycles
plus the sorter stages (13 cycles at 4) before it reads ``load_grant`` again,
so that the sequencer has seen the run former's last word.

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

For example, a full page at ``RUN_LENGTH`` 4 is loaded as 256 runs of two
words, 128 in each bank. Pass 1 merges run 0 (bank 0, addresses 0 and 1) with
run 1 (bank 1, addresses 0 and 1) into a run of four words at addresses 0 to 3
of bank 0 of the other buffer, and runs 2 and 3 into addresses 0 to 3 of its
bank 1.

A macro takes one access a cycle, and its read data is valid only in the cycle
after a read with ``ce`` = 1. Address, ``ce``, ``we`` and write data come
straight from registers placed at the bank. The read path is the macro, one 2:1
mux between the two buffers and a register, with nothing else in that cycle.


Merger
------

**Streams.** Each stream has an address generator, the bank's access register,
a read register in the bank channel, a crossing register where the read data
enters the merge core, a five-entry prefetch FIFO and a head register that
holds its next word. A read issued in cycle 0 is in the bank register in cycle
1, at the macro output in cycle 2, in the read register in 3, in the crossing
register in 4 and in the head in 5, so the first select of a pass is in cycle 5.
Each stream issues one read a cycle while it has credit. The credit is six
words, counted from issue to dequeue with the head included, and the FIFO and
the crossing register can always take them. A credit returns one cycle after
the select takes a word, six cycles after its read was issued, so a stream that
wins every cycle never runs dry. With less credit, sorted, reverse and constant
pages would lose cycles, because one stream wins whole runs there.

**Select loop.** Each cycle the select takes the head whose first element is
smaller (A on a tie), dequeues its word and refills that head from its queue.
A stream whose run is used up is never chosen while the other stream still
holds elements of its run, pads included. Each stream brings exactly L / 2
words to a merge, so a merge of two runs takes L cycles. No 65-bit compare
sits inside the loop. The compares of the first elements are made a cycle
ahead for each pair of heads that can follow (head B against front A, front B
against head A, front B against front A), and the loop picks the registered
result by which heads were loaded. The loop is therefore a small mux, the
select table and its fan-out. The chosen word is registered and goes to the
feedback merge.

**Feedback merge.** The held pair (h0 <= h1) and the chosen word (w0 <= w1)
give four elements. The lower two go out and the upper two are held. This loop
holds no compare either. While a word is merged, the next word, still in the
chosen register, is compared against all four elements that can be held after
this cycle, and the next cycle picks the results that apply. The loop is then a
small table and a mux on the held pair. The first word of a merge pushes out
the previous merge's held pair in the same cycle, and the pass ends with one
cycle that pushes out the last held pair alone. Equal keys may come out in
either order, which is harmless because dedup compares keys only.

**Why the output is sorted.** Each stream holds its run in ascending order, so
the select always takes the word whose first element is the smallest element
left in either stream. Take any element x that is still in a stream after a
word W has been chosen. If x is in the stream of W, both elements of W are at
or below x. If x is in the other stream, the first element of W is at or below
x, and so is each element held in the feedback merge. Either way, at least two
of the four elements that the feedback merge compares are at or below x. The
two that it sends out are the lowest two, so they are at or below x and at or
below the two that it keeps. Every pair sent is therefore at or below
everything that follows it in the merge.

**Pass overhead.** A pass takes 512 + o cycles for a full page, with o = 9. The
overhead is the read pipeline ahead of the first select, and the end of the
pass, which raises ``pass_done`` three cycles after the last select, with the
next ``pass_start`` one cycle later. Run boundaries cost no cycle, because each
stream's addresses simply continue into its next run.

**Destination write.** In passes 1 to P - 1 the merged words go to the other
buffer, run j to bank j mod 2. In the last pass they go to dedup. There the
select stops while ``scatter_hold`` or the dictionary FIFO's hold is high, and
every stage after the select tolerates the stop.


Dedup and rank
--------------

Dedup runs inside the last pass. It compares each element's key with the one
before it (lane 0 with the previous word's lane 1, lane 1 with lane 0), drops
pads, and numbers the distinct values from 0. Every real element sends its
position and rank to the scatter, up to two a cycle in value order
(``rank_valid[1:0]``). Dedup also registers each position's index bank
(``rank_bank``) beside the rank, so no fold sits on the scatter's input path.

Distinct values are packed two a beat into a dictionary FIFO of 12 beats, with
bit 63 restored for signed pages. An odd D ends with a ``16'h00ff`` beat, and
D = 0 gives the null beat. The FIFO holds the select once it holds 3 beats,
because up to 15 values (nine pushes with the beat being packed) can still
reach it after the select last ran with the hold low. D is known at the end of
the pass and is stored beside the page context.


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
a row go to bank 0 at two a cycle. Each bank therefore has a queue of 32 ranks
that accepts up to two ranks a cycle and writes one a cycle. Two ranks for one
bank in the same cycle are both queued, the first lane first. Their addresses
differ, so their order does not matter.

``scatter_hold`` is a register. After the first cycle in which the select sees
it high, at most 12 ranks still reach the scatter, and two more arrive while
the hold register updates. Each queue counts its ranks queued, in the input
register and arriving, and the hold is set when any count exceeds
32 - 12 - 2 = 18. The drain of one write a cycle is not counted on. When the
hold falls a busy queue can still hold 18 ranks, so its bank keeps writing
while the select restarts.

In the worst case every rank lands in one bank at a time, and the last pass
stretches to one rank a cycle, up to 1,024 cycles for a full page. The one-bank
pages of the testbench (sorted order fills one index bank at a time) are that
case.

The index store registers address, ``ce``, ``we`` and data at each bank and
muxes the scatter's writes with the encoder's reads, with a read latency of two
cycles. Writes and reads never overlap, because the scatter writes only in a
last pass and that pass waits for the encoder to finish the page before.


Encoder
-------

``encode_start`` gives the encoder n and D, from which it takes W. It reads the
index banks twice, one address (four ranks) a cycle, and undoes the fold. The
first read marks for every group of eight whether it is uniform and whether it
starts a new run, which fixes every run and its length. The second read emits
the width byte, the RLE runs and the bit-packed runs exactly as the interface's
index page format says, and a byte packer fills 16-byte beats. The bytes of an
RLE run go out with its last group rather than its first, so a page that ends
in a uniform run takes as long as any other. The bit-packing shifter is
pipelined so that no stage has more than a few levels of 2:1 muxes across 128
bits.

A full page takes about 650 cycles from ``encode_start`` with no back-pressure:
about 260 for the first read, then 256 reads and up to 128 cycles of run
scanning for the second, for at most 81 beats. The encoder stalls under
``index_ready`` low and stays busy until its last beat has left.


Output order and page schedule
------------------------------

The output slice serves pages strictly in input order. It passes dictionary
beats until ``dict_last`` and then index beats until ``index_last``. The pins
come from registers, and a skid register behind them takes the beat that
arrives while the pins stall, so the ready to dedup and the encoder is
registered and the slice still runs at one beat a cycle. ``index_page_sent``
pulses one cycle after the last index beat is accepted at the pins.

The sequencer keeps two page contexts (``cdict_pkg::page_context_t``: order,
n, P and the three flags), used in turn by page parity. When a page's last pass
starts, the sequencer copies its context into a register of its own
(``finish_ctx``), where it stays with D until the page has left the block.
``load_grant`` is high whenever no page is loading and a work buffer is free,
with no condition on the context slots. A third page can therefore load into
the slot of a page that is still sending its index page. A loaded page of one
pass (n of at most 2 * ``RUN_LENGTH``) whose pass cannot start at once moves
from the sequencer's loading registers to those of the page in its passes,
where it waits for its pass. It then holds only its own buffer, and the next
page loads into the other one.

The schedule follows four rules:

* A page loads into the free buffer while the previous page's last pass reads
  the other one, or while that page waits for its last pass.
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
     - Up to three pages
     - The finishing page's context is in ``finish_ctx``, the other two in
       the slots


Cycle budget
------------

The requirements give a full page 4,200 cycles at ``RUN_LENGTH`` 8 and add a
512-cycle pass for each halving, so the figure at ``RUN_LENGTH`` 4 is 4,712
cycles. A full page is loaded in 512 cycles (two values a cycle) and sorted in
eight passes of 512 + o = 521 cycles. The next page loads during the last pass,
so the steady-state interval is seven passes plus the longer of the last pass
and the next page's load with its latency through the input slice and the run
former, about 8 * 521 = 4,168 cycles. With the worst-case scatter the last pass
takes up to 1,024 + o cycles, and the interval is at most
7 * 521 + 1,033 = 4,680 cycles, within 4,712.

.. list-table:: Measured intervals between full pages (testbench, Verilator, ``m_axis_tready`` high)
   :header-rows: 1

   * - Bench run
     - Pages
     - Interval (cycles)
   * - ``+test=workload``
     - ten full pages of the workload
     - 4,174 at most
   * - ``+test=patterns``
     - sorted, reverse, constant, periodic, distinct and signed pages
     - 4,171 to 4,173
   * - ``+test=patterns``
     - one-bank pages
     - 4,614, and 4,633 for the first one after another page

The one-bank pages are the worst case. Their sorted order fills one index bank
at a time, so the last pass writes one rank a cycle. ``FIGURE page_cycles`` is
4,174 in the workload run and 4,633 in the patterns run.

The output order costs nothing for full pages. After a page's last pass ends,
the next page still runs seven passes (at least 3,584 cycles) before its own
last pass, and the encoder needs about 650 cycles for a full page. The wait
matters only for short pages, which the Calambac-DICT interface covers in its
section "Throughput".

**Run length.** ``RUN_LENGTH`` sets the size more than anything else, because
the run former's network grows faster than the run length. It was chosen from
trial placements of the same RTL at 4, 8 and 16, recorded in the runs
``trial-rl4``, ``trial-rl8`` and ``trial-rl16``.

.. list-table::
   :header-rows: 1

   * - ``RUN_LENGTH``
     - Placed cells
     - Passes for a full page
     - Required interval (cycles)
   * - 4
     - 49,682
     - 8
     - 4,712
   * - 8
     - 62,000
     - 7
     - 4,200
   * - 16
     - 100,745
     - 6
     - 4,200

Four is clearly nearest the planned 50,000 cells, and 16 lies over the ceiling
of 100,000. The cost is one merge pass a page.


Clocks and resets
-----------------

``clk`` (833 ps) runs the whole datapath, and ``pclk`` (10 ns) runs only the APB
registers and their side of the crossings. The two are asynchronous.

**Reset synchronizers.** Each reset enters its own ``cdict_reset_sync``, which
synchronizes assertion and release. The raw reset goes only into the first of
two synchronizing flops, which have no reset. The synchronized reset gives the
active-high ``reset_pins``, which clears the pin handshake registers
(``s_axis_tready``, ``m_axis_tvalid``, ``apb_pready``), and a third flop gives
``reset_logic`` one cycle later, which resets everything else. On release
``reset_pins`` is held until ``reset_logic`` falls. Every flop takes one of them
as a synchronous reset or has no reset at all (datapath and held data). The raw
reset reaches no other flop, so every functional flop can become a scan flop,
because ASAP7 has no scan flop with an asynchronous reset. While ``scan_mode``
is 1 both outputs are held inactive.

Counted from the first edge that samples the reset low (E1), transfers can
still complete at E1 to E3, and none completes from E4 to the third edge after
the release. The chain needs ``rst_n`` low for three ``clk`` cycles. The
specified minimum of 8 covers a first sample that misses by an edge, with
margin. For ``prst_n`` the minimum is 4 ``pclk`` cycles. Neither reset has to
wait for the other side of a crossing, because each side's reset clears only
its own request, acknowledge and control state.

**Clock gates.** Gates are only instances of ``cdict_clock_gate``, which wraps
the kit's ``ICGx1_ASAP7_75t_L``, with ``scan_en`` as test enable. The input
slice, run former, dedup, scatter and encoder each have their own unit gate,
enabled by ``active | reset_logic`` so that a synchronous reset also reaches
flops behind a closed gate. Register groups that hold most of the time have
gates of their own, as the section Register clock gating lists. No gate sits
in the select or feedback loops.

**Configuration crossing.** CTRL.SIGNED is one bit. It goes to clk through a
``cdict_sync`` and comes back through another one as an echo. A CTRL write that
changes the value holds ``apb_pready`` low until the echo equals the written
value. When the write completes, the clk domain has therefore used the new
value for at least one pclk cycle, and every page whose first beat is accepted
later takes it. The synchronizers have no reset, so the clk domain keeps the
current CTRL value through its own reset and uses it from the first cycle
after.

**Status crossing.** Status goes from clk to pclk through a four-phase
request and acknowledge handshake with held data. The clk side loads its held
register only while the handshake is idle and the clk domain is not in reset,
and then raises the request. The pclk side captures the data on the
synchronized request and raises the acknowledge. The clk side drops the
request on the synchronized acknowledge, and the pclk side drops the
acknowledge when it sees the request low. Transfers repeat without pause, so
the pclk copy is only a few pclk cycles old, and flag events that happen
between transfers are collected and sent with the next one. The clk side
counts PAGES and keeps LAST_PAGE from ``page_complete``. It sends BUSY from the
sequencer, which counts a page from the cycle after the edge that accepts its
first beat, while the input slice still holds it, until its completion.

The held data has no reset and no gate, only an enable mux. After a clk reset
the clk side waits for the acknowledge to be low and does not load the held
register for 64 clk cycles (about six pclk cycles), because a request cut short
by the reset can still be captured up to three pclk edges later. A ``prst_n``
leaves the held register and a pending request alone, so the first capture
after it can still carry values loaded before that reset.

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

**Scan.** There are 16 chains, 0 to 14 on ``clk`` (831 flops in chain 0 and 832
in each of chains 1 to 14) and 15 on ``pclk`` (145 flops). Every flop becomes
an ``SDFH`` scan flop after the floorplan. The chains are stitched by location after global placement and
stitched again once the clock tree stands, so that a chain runs through each
clock leaf in one go and its hops between flops of one leaf need no hold
padding. No chain ends on a synchronizer's first stage. The ``SDFH`` cells have
only an inverted output, so a chain inverts its data at every flop. In shift
mode ``scan_en`` opens every clock gate and ``scan_mode`` holds both
synchronized resets inactive. The RTL ties ``scan_out`` to 0 and reads
``scan_in`` nowhere.


Register clock gating
---------------------

Release 1.1 spent most of its logic power on register clock pins. The sign-off
power table of run ``close-a58be53`` gives 14.20 mW of logic power on the
workload: 7.81 mW in the 12,483 registers, nearly all of it at their clock
pins, 3.76 mW in the clock tree and 2.6 mW in everything else. Only the five
unit gates cut the clock, and every other register that holds its value does
so through an enable mux, clocked every cycle. This report is the reason for
the register gates below.

**Census.** ``make census`` synthesizes the RTL with every register enable
turned into a gate, runs the workload on that netlist and counts, for each
enable, the clk edges in which it is high. Of the 12,483 registers in release
1.1, 650 load in every cycle, 927 load whenever their unit gate is open, 10,761
sit behind an enable of their own and 145 were only reset on the workload.
The census estimate scales each register's whole measured power by the share
of clk edges that it would lose. It is an upper bound, because it counts data
switching, which a gate does not remove, and it leaves out the gates' own
power. Counting clock power alone (at most 0.68 uW a register, the 7.81 mW
spread over the registers clocked in every cycle) bounds the saving of the
planned groups at about 1.8 mW. The run record of release 1.2 gives the whole
table and the measured saving.

**Which groups get a gate.** A group gets a gate when it has at least 16 bits,
its enable is high in at most half of the workload's cycles, and the clock
power that it saves, less the gate's own, is at least 10 uW a gate. The ``ICGx1`` clock pin loads the tree with 2.19 fF,
about as much as four and a half ``SDFHx1`` clock pins (0.48 fF each), and the
gate adds a branch to the tree, so a gate on fewer bits, or on an enable that
is mostly high, saves little or nothing. A gated register loses its enable
mux, and its D input takes the new data directly.

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 30 10 16

   * - Group
     - Bits
     - Gates
     - Enable
     - Duty
     - Estimate (uW)
   * - Prefetch queue entries, each stream (``entry_q``)
     - 5 x 150
     - 5 each
     - ``crossing_valid_q & write_select_q[i]``
     - 0.094
     - 844 each
   * - Prefetch queue crossing register (``crossing_word_q``)
     - 150
     - 1 each
     - ``push_valid``, the read register's valid flop
     - 0.471
     - 171, 164
   * - Stream read register (``word_q``)
     - 150
     - 1 each
     - ``pending_q[1]``
     - 0.471
     - 121, 111
   * - Work buffer write data, each bank (``data_q``, ``pos_q``)
     - 160
     - 2 each
     - ``write_hit[bank] | load_hit[bank]``
     - 0.235
     - 323, 316
   * - Dedup FIFO entries (``entry_q``)
     - 12 x 131
     - 12
     - ``push & write_select_q[i]``
     - 0.002
     - 227
   * - Output skid register (``skid_beat_q``)
     - 146
     - 1
     - ``in_fire``
     - 0.041
     - 172
   * - Sequencer page contexts (``context_q``)
     - 2 x 19
     - 2
     - ``page_ctx_valid`` and the pending parity
     - 0.000
     - 49

The gates are named by their group: ``u_queue_a.g_entry[i].u_entry_gate`` and
``u_queue_a.u_crossing_gate`` in the merger (and the same under
``u_queue_b``), ``u_stream_a.u_word_gate``, ``u_work_buffer0.g_bank[b].u_write_gate``,
``u_dedup.g_entry[i].u_entry_gate``, ``u_output_slice.u_skid_gate`` and
``u_sequencer.g_context[i].u_context_gate``. A gate's clock pulses in exactly
the cycles whose edge finds its enable high, or ``scan_en`` high.

The duties and estimates are those of the census on release 1.1 (run
``census-f667879``), per stream, buffer or group. Together they estimate 3.3
mW at the registers. The smaller groups of the census (encoder packer, index
store, run former and scatter queues, each under 90 uW) stay on their unit
gate and enable mux in this release.

**Not gated.** The stream heads and the chosen word in the select loop keep
their enable mux, because their enable is the compare result of the same
cycle, which limits setup. The feedback loop's registers load in 94% of the
cycles and would save nothing. The held status registers of the crossing keep
their enable mux and have no gate, as the section Clocks and resets requires.
The pin registers keep theirs, because their enable reads ``m_axis_tready``.
The SRAMs are not clock-gated: each macro's ``ce`` is asserted only in a cycle
in which its bank register holds a read or a write.

**One gate a group.** Where a gated group lies inside a unit with a unit gate,
its gate takes ``clk`` and its own enable, which implies that the unit is
active, instead of a second gate behind the unit gate. One gate keeps the
insertion delay of the group equal to that of its neighbours and leaves the
tree one level of gating to balance.

**Reset.** No gated group has a reset. Its registers are data, read only
behind a valid flag that is reset on its own, so a closed gate during reset
leaves nothing visible. A group with a synchronous reset would need
``reset_logic`` in its enable, as the unit gates have.

**Enables.** Every enable is a flop or at most four levels of logic after
flops, and none depends on an input port or on the select compare of the same
cycle. The enable must arrive by the gate's own clock edge, which comes
earlier than that of its registers by the branch below the gate: the gate
and the one or two buffer levels that its 19 to 160 clock pins need. On the
routed block that branch takes 60 to 165 ps at SS. In ``func_aged`` the budget
is therefore about 833 - 30 (uncertainty) - 30 (the gate's setup) - 165 -
0.163 x 150 (the aged derate on the clock path that the enable's flop does
not share) = 584 ps, against under 250 ps for a flop, four levels of logic
and 100 um of wire. ``make gate-report`` gives each gate's enable slack and
the insertion behind it.

**Scan.** ``scan_en`` is the test enable of every gate, so shift clocks every
register in every cycle.

**Layout.** Each gate stands at the centre of its registers. A gate whose
registers spread over more than 160 um (half the perimeter of their box, four
leaf clusters of the tree) is cloned before the tree is built, one copy with
the same enables for each part, so no branch below a gate crosses a large
part of the block. The tree builder times a gate's branch on its own estimate,
so after the tree and again on global routes a gate whose registers come more
than 20 ps after the mean register moves its clock pin up the tree, and one
whose registers come more than 25 ps before it gets a buffer in front of its
clock pin. The SRAMs' write-data registers sit behind their bank's write gate,
so an SRAM clock pin joins the net of the free tree from which its buffer
chain lands just ahead of the mean register, and a late SRAM moves up the
tree likewise.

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
     - 833 ps
     - 10 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
     - cells and nets 1.05 / 0.95, SRAMs 1.10 / 0.90
   * - ``func_aged``
     - 833 ps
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

In ``func_aged`` at SS a register-to-register path has 833 - 30 = 803 ps of
derated delay. At the cell derate of 1.113 that is 721 ps of library delay, or
about 680 ps once the capturing flop's setup is paid (section Speed grade
1.20 GHz). A path that misses at
placement is cut in the RTL rather than left to repair.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Path
     - Budget
   * - Select loop
     - Registered compare results, a small mux by which heads were loaded, the
       select table and its fan-out to the head and chosen-word muxes, back
       into the head registers. The 65-bit compares sit outside the loop, a
       cycle ahead.
   * - Feedback loop
     - Registered compare results of the next word against the four possible
       held elements, the merge table and the mux, back into the held pair
   * - SRAM read
     - About 254 ps clock to output with derates, one 2:1 buffer mux and a
       register, which leaves about 550 ps of derated delay for the mux and the
       wire to the channel
   * - SRAM write and address
     - Registers at the bank, 50 ps setup and 50 ps hold at every corner. The
       SRAM clock pins hang on the register tree and may be clocked up to about
       40 ps early, which covers most of the hold without padding.
   * - Stream inputs
     - 833 - 350 - 30 = 453 ps from the pin to its register, plus the clock
       insertion delay of that register. ``s_axis_tvalid`` and
       ``s_axis_tlast`` pass one mux on the way to the ready registers.
   * - Stream outputs
     - 833 - 380 - 30 = 423 ps for the clock insertion delay of the register,
       its clock to output and the wire to the pin
   * - Clock gate enables
     - A flop and at most four levels of logic, by the gate's clock edge
       (section Register clock gating)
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
macros, and it is frozen with the RTL. The synthesized netlist of the frozen
RTL has A_cell = 7,355.7 um2 of standard cells, so

::

   A_core = (A_cell + A_macro) / 0.5 = (7,355.7 + 8,426.9) / 0.5 = 31,565.2 um2
   width  = sqrt(1.6 * A_core) = 224.73 um  ->  4,162 sites of 0.054 um = 224.748 um
   height = A_core / width     = 140.45 um  ->  521 rows of 0.27 um    = 140.670 um

Both sides are rounded up to whole sites and rows, which gives a core of
31,615.3 um2 at 1.598:1. A margin of 2.16 um on every side (eight rows) holds
the pins and the outer rails, so the die is 229.068 x 144.99 um, or 33,212.6
um2. These numbers are fixed in the flow's settings, so a change in synthesis
moves neither the outline, the pins nor the abstract. The floorplan stage
reports the starting utilization that the netlist gives inside this outline
(49.92% for the frozen netlist), and the floorplan check fails when it lies
more than half a point over 50%. Release 1.2 removed the enable muxes of the
gated registers, so its netlist starts at 47.90% in the same outline, which
stays as frozen.

A work bank stands as one column of its 84 um data macro on its 42 um position
macro, 126 um tall, so the core height must be at least 126 um plus the halos,
which the 140.67 um core leaves with 14 um to spare.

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
with ``clk`` at its centre. All ports are M5 pins. Signals route on M2 to M7,
and M8 and M9 carry only power. The grid has M1 and M2 follow-pins, M5 and M6
straps that also reach the macros' M4 pins, M7 straps every 10 um a net that
join M6 to the mesh, and an M8 and M9 mesh that feeds the block from the top.
M6 and M8 both run east to west, so via stacks from M6 to M9 could stand only
where the M9 straps cross the M6 straps, and the M7 straps take about 11% of
M7's tracks instead (runs ``route-rl4-3`` and ``route-rl4-4``). The block is
fed from the controller's bumps, one of each rail every 50 um, the two arrays
offset by half a pitch. A pad's current spreads over the top mesh, so M8 and
M9 carry straps 1.92 um wide every 6.4 um a net, 58% of each layer, which
keeps the drop near 1.1% on both rails (runs ``grid-50-2`` and
``close-084bf89``). The clk tree enters at the south centre, with its root
buffer 3.24 um inside the core edge, and keeps its wire above the leaf level on
M6 and M7.


Power
-----

For the grid we count 3.0 mW for each 256x128 macro and 1.2 mW for each 256x32
macro, each accessed every cycle, which gives 4 * 3.0 + 8 * 1.2 = 21.6 mW, or
about 34 mA at 0.63 V. This is pessimistic, because the idle buffer and the
index banks are not accessed every cycle. The cells add the power of the final
netlist on the workload run. The static drop must stay within 2.5% on each
rail, which is 15.8 mV at the SS corner's 0.63 V. The block is fed at its own
M8 and M9 pins, and the Calambac-DICT integration notes give its drop for the
controller's budget.


ECO 1: the ENTRIES register
---------------------------

This section gives the change as release 1.3 made it, as an ECO on the frozen
layout of release 1.2; release 1.3 is built from commit 45b8668, where
``eco/`` holds the patches named below. Release 1.4 folds the change into the
mainline (section ECO 1 in the mainline).

Release 1.3 adds one status register as an ECO on the routed database of
release 1.2. LAST_PAGE holds only the latest page's entry count D, so firmware
that polls less often than once a page cannot total the dictionary sizes of a
column chunk, which it needs to decide when a chunk's dictionaries have
outgrown the writer's page limit and it should fall back to plain encoding.
ENTRIES (offset 0x014) is the sum of D over the pages completed since ``rst_n``,
wrapping at 2^32, and VERSION becomes 0x0001_0001. The Calambac-DICT interface
gives both registers and the way firmware reads a matching pair of PAGES and
ENTRIES. No port, pin or other register changes.

The frozen design keeps its RTL, constraints and scripts, so that ``make``
still builds the database of release 1.2. The RTL change, the model, the
testbench and the constraint of the new crossing live in ``eco/`` and are
applied to a copy of the project in the build folder. ``make eco`` then patches
the routed database of release 1.2 into that of release 1.3.

**The change in each domain.** On the clk side, ``u_status_cdc`` gets the sum
``entries_q``, which adds ``complete_dict_count`` (the D of LAST_PAGE) in the
cycle of ``page_complete`` and clears with ``reset_logic``, exactly where
``pages_q`` counts and clears. The held register ``status_entries`` loads
``entries_q`` together with ``status_pages`` whenever the handshake is idle. On
the pclk side, ``u_apb_regs`` gets the copy ``entries_q``, captured with
``pages_q`` on the synchronized request and cleared with them by
``reset_logic``. The read multiplexer gains word 0x005, and VERSION's bit 0
changes. So the change touches these registers:

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 38

   * - Domain
     - Registers
     - Bits
     - Cone
   * - clk
     - ``u_status_cdc.entries_q`` (new)
     - 32
     - adder of ``complete_dict_count`` (11 bits) and itself, reset
   * - clk
     - ``u_status_cdc.status_entries`` (new)
     - 32
     - enable multiplexer on ``load``
   * - clk
     - ``u_status_cdc.u_entries_gate`` (new gate)
     - 1
     - ``page_complete | reset_logic``
   * - pclk
     - ``u_apb_regs.entries_q`` (new)
     - 32
     - enable multiplexer on ``capture``, reset
   * - pclk
     - ``u_apb_regs.prdata_q`` (rewired)
     - 32
     - read multiplexer, word 0x005 and VERSION
   * - pclk
     - ``u_apb_regs.pslverr_q`` (rewired)
     - 1
     - address decode, word 0x005 mapped

No other register's next state changes. A synthesis of the whole patched copy
restructures cones far from the change (9,700 of its registers have cones that
differ in structure from the frozen synthesis), so the registers that the ECO
rewires are named in ``eco/changed_registers.txt`` from the RTL change above,
and the sign-off equivalence check proves every other register of the patched
layout against the patched synthesis.

**Crossing.** ``status_entries`` is held status like ``status_pages``. It loads
only while the handshake is idle, has no reset and no gate, and pclk captures
it on the synchronized request. It therefore needs the same bound as the other
held status (one clk period from clk to its pclk capture flops, and no hold
check), which ``eco/constraints/crossings.sdc`` adds beside the frozen
constraints, and sign-off lists it under the same qualified crossing. Because
PAGES and ENTRIES are loaded by the same ``load`` and captured by the same
``capture``, one snapshot always holds a matching pair.

**Clock gating and scan.** The section Register clock gating decides the gates.
The clk-side sum has 32 bits, loads once a page (a duty of about 1/4,174 on the
workload) and would otherwise clock 32 flops every cycle. Counting clock power
alone at the bound of that section (0.68 uW a register) and 0.44 uW for an idle
register gate, the gate saves about 21 uW. The 32 ungated ``pages_q`` flops of
release 1.2, whose enable is the same, draw 41.9 uW together on the workload
(run ``close-4845e59``), so the saving lies between the two, over the rule's
10 uW either way. It gets ``u_entries_gate``, and because the
sum has a synchronous reset, ``reset_logic`` opens the gate as well, as for the
unit gates. The held register keeps its enable multiplexer and no gate, as the
section Clocks and resets requires of held crossing data. The pclk copy would
save about 4 uW at a tenth of the clock rate, under the rule, so it keeps its
enable multiplexer. All 96 new flops are scan flops. The 64 clk flops go ahead
of the scan-out of the clk chain whose last flop lies nearest (chain 4, 825
flops before the ECO), and the 32 pclk flops ahead of the scan-out of chain 15, the
pclk chain of 112 flops. They are stitched one clock leaf at a time, in
nearest-neighbour order, the leaves of the free tree first and the leaves
behind the new gate last, so that a single hop enters the later gated clock. A clk flop cannot go
into chain 15 without a lockup latch, because that chain shifts on pclk.

**How the patch is made.** No tool computes a functional patch, so
``eco/functional_patch.py`` copies the cones. It reads the patched copy's
synthesis, the frozen synthesis and the routed netlist of release 1.2, walks the
fan-in cone of each changed register in the patched synthesis back to registers
and ports, and maps each cone cell onto the routed netlist: a cell whose
function and inputs match a routed cell (buffers seen through) reuses that
cell's output, and any other becomes a new cell named ``eco1_N``. Register
outputs map by register name, since names match and gate and net names do not.
The changed registers' D pins move to the new cones, and every cell that no
longer drives anything is swept. The patched copy is synthesized for speed,
because its cones are placed in the free sites of a full layout, with longer
wires than synthesis assumes. Balanced synthesis gave the 32-bit sum 24 levels
of logic and missed setup by 478 ps on the first trial layout, where the speed
build has 15.

``make eco`` then runs these steps, each saving its database in
``build/eco/flow``:

#. ``eco/patch.tcl`` applies the edits to the database of release 1.2, places
   each new cell at the mean of the cells it connects to, gives the new
   registers leaf buffers of their own (copies of the nearest free leaf buffer,
   at most 20 registers each) and the gate a place two levels above a leaf,
   and stitches the scan chains (``e1_patch.odb``).
#. ``eco/place.tcl`` takes the fill out, legalizes the new cells with every
   cell of release 1.2 locked, and puts back all fill that still fits under its
   own name (``e2_place.odb``).
#. ``eco/route.tcl`` routes again, incrementally, the nets whose pins changed
   or moved (``e3_route.odb``).
#. ``eco/repair.tcl`` times the layout on extracted wires and repairs setup,
   hold and transitions with new cells only. Every cell of release 1.2, and
   every net whose pins did not change, is held. Repair cells are placed and
   routed like the patch (``e4_repair.odb``).
#. ``eco/final.tcl`` and the stream write the final database, netlist,
   parasitics and GDS, and ``make handoff`` the hand-off views of release
   1.3.

**Estimate.** ``make eco-estimate`` applies the same patch to the frozen
synthesis, so its figures come from a synthesis of the patched copy before any
layout. The ceilings of the ECO's sign-off configuration are twice these
estimates. The frozen compare counts logic cells only, so the fill that the new
cells displace (about 2,700 fill cells under 294 um of new cells) is left out
of both. A first estimate counted it, and the ceilings were tightened to twice
the logic estimate once the first sign-off run had shown that fill is not
counted.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - Figure
     - Estimate
     - Cells
     - Ceiling
   * - cells_added
     - 485 patch cells (97 registers and the gate, 178 clk and 195 pclk logic
       cells, 15 shared), 6 clock leaf buffers, and about 73 repair cells (the
       15% that repair added over synthesis in release 1.2)
     - 564
     - 1,128
   * - cells_removed
     - the cells of the old read data and response cones
     - 103
     - 206
   * - cells_resized
     - none, because the cells of release 1.2 are held
     - 0
     - 0
   * - nets_rerouted
     - 703 nets of the patch, a dozen clock nets, two nets for each repair
       cell, and half again for neighbours that the router moves
     - 1,300
     - 2,600

**Frozen table.** The ECO's sign-off configuration starts from the database of
release 1.2 that ``make`` rebuilt, and keeps its ports, pins, pin order,
outline, placement and clock tree, with the grid's M8 and M9 unchanged. Its
``except`` list names only the ECO's own cells (``eco1_*`` and the new
registers and gate) and the cells of the old cones that it removed.
``eco/frozen_except.py`` writes the list from the functional patch's report. There are no spare cells in release
1.2, so the ECO changes the base layers where its cells go.

**Targets.**

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (``close-4845e59``)
     - Release 1.3 target
   * - ECO sign-off, ``calambac_dict_eco1``
     - none
     - SIGNOFF PASS from a clean clone, every own check passing
   * - frozen design, ``calambac_dict``, in the same ``make signoff``
     - SIGNOFF PASS
     - SIGNOFF PASS, within the record check of ``close-4845e59``
   * - setup, ``func_aged`` at SS
     - +61.3 ps
     - at least +45 ps, every other mode and corner >= 0
   * - hold, every mode at FF, gate enables included
     - +11.4 ps
     - at least +10 ps
   * - clk skew and insertion, own clock report
     - 63.3 / 334.1 ps at SS
     - within 80 / 350 ps at both corners
   * - logic power at the workload
     - 10.10 mW
     - at most 10.3 mW
   * - cells moved or removed outside ``except``
     - none
     - none
   * - page interval on the workload
     - 4,174 cycles
     - unchanged
   * - scan
     - 16 chains
     - every new flop in a chain, scan shift passing on the ECO netlist
   * - pins and abstract
     - frozen
     - pin order and every LEF PIN shape byte-equal to release 1.0


ECO 1 in the mainline
---------------------

Release 1.4 is base B of the block: the base that the controller's next
tape-out takes. Its function is release 1.3's, bit for bit. The change of
section ECO 1 reopens the RTL freeze for that change alone:

* ``rtl/``, ``model/``, ``tb/`` and ``tests/`` are those of commit 45b8668 with
  release 1.3's RTL, model and testbench patches applied. The testbench keeps
  every check of the patched copy; later additions are listed in the run
  record. ``tests/cases/`` is unchanged, and the wrap bench of
  ``tests/entries/`` (the sum across 2^32 from a preset value) is a mainline
  check, ``make entries-wrap-bench``.
* The bound of the new crossing joins the other held status in
  ``constraints/crossings.sdc``, and sign-off lists ``status_entries`` under
  the same qualified crossing.
* What release 1.3 did only because its layout was frozen is dropped:

  - the patched copy's synthesis for speed. The mainline synthesis settings
    build ENTRIES like every other register. The speed build was needed
    because the ECO's cones went into free sites far from their inputs; a
    full placement puts them together, and the repairs after placement treat
    them as any path;
  - the ENTRIES gate two levels above its leaf. ``u_status_cdc.u_entries_gate``
    is a gate like the others: the clock tree stage places it at the centre
    of its registers and the tree builder balances its branch, which took
    release 1.3's insertion to 341.7 ps;
  - the new flops stitched one leaf at a time ahead of a scan-out. They join
    the chains by location and clock leaf with every other flop, so the 15 clk
    chains are balanced again and the pclk chain stays apart.

The ECO 1 sign-off configuration and its patches leave the mainline. The ECO
stage scripts of ``eco/`` stay as the project's ECO flow for the next change,
without ECO 1's particulars.


Spare cells
-----------

Base B carries spare cells so that the next change can be made in metal only:
its frozen table keeps the base layers, so the cells and the fill stay where
they are. The spares are planned for the fixes that this block's likely ECOs
need, which are register-level fixes in the APB registers, the status
crossing, the sequencer and the encoder's control: a field or a bit that
loads on the wrong condition, a flag that needs one more term, a counter
that wraps one step early.

**The mix.** A cluster holds one cell of each type, so that a cluster can build
a one-bit fix on its own: a new register bit with a two-input condition and an
enable multiplexer.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Type
     - Cell (LVT)
     - Use in a fix
   * - flop
     - ``SDFHx1``
     - a register bit, or a register that replaces a faulty one; the same scan
       flop as the registers, so a later change can also stitch it into a
       chain. Its output is QN, like every register's.
   * - mux
     - ``AO22x1`` with ``inv0``
     - a 2:1 multiplexer (the kit has no multiplexer cell): an enable or a
       select with the spare inverter on the select
   * - nand, nor
     - ``NAND2xp5``, ``NOR2xp33``
     - two-input conditions, either polarity
   * - inv0, inv1
     - ``INVx1``, two
     - polarity, and the multiplexer's select
   * - aoi, oai
     - ``AOI21xp5``, ``OAI21xp5``
     - a three-input condition in one cell, or a set or clear term
   * - xor
     - ``XOR2xp5``
     - a compare, a parity bit or a toggle
   * - buf
     - ``BUFx2``
     - a delay for a hold fix, or a stronger drive for a longer new wire
   * - tie_lo, tie_hi
     - ``TIELOx1``, ``TIEHIx1``
     - the cluster's tie-offs, and a constant for a fix that needs one

The cells are LVT, like most of the logic, so that a fix has the speed of
the path it joins. A cluster is 10 spares and 2 tie cells, 4.2 um of row in
two adjacent rows (1.14 um2).

**The count.** The grid has 9 x 6 clusters and each of the four control units
has four more, so 70 clusters hold 700 spares and 140 tie cells. Against about
50,000 placed standard cells the spares are 1.4%, within the 1% to 2% that
this specification sets. The floorplan stage counts their 79.6 um2 into the
starting utilization, which must stay at most 50.5% in the frozen outline.

**The placement.** The grid clusters stand at the centres of a 9 x 6 grid over
the core, cells of 25.0 x 23.4 um, so that no point of the core is more than
17.2 um from a grid point. A grid point over a macro moves to the nearest rows
with room. Near each control unit, four more clusters stand among its
registers (the centres of four groups of them): the APB registers
(``u_apb_regs``), the status crossing (``u_status_cdc``), the sequencer
(``u_sequencer``) and the encoder's control registers, which are its vectors of
at most 16 bits (state, counters, addresses and flags; its data registers are
32 bits and wider). Every register of the block has a spare of each type
within 25 um, measured from cell centre to cell centre by
``checks/spare_check.py`` on the placed and the final layout.

**Tie-off.** Every input of a spare is tied to a tie cell of its own cluster,
at most twelve loads on a tie cell and all within the cluster's 3 um, so that
the tie nets stay far inside the transition limit (their worst transition is
in the run record). ``TIELOx1`` holds the flop (D, SI, SE and CLK), the
multiplexer, the XOR, the buffer and ``inv0`` (12 loads); ``TIEHIx1`` holds
NAND, NOR, AOI, OAI and ``inv1`` (11 loads). Outputs are left open.

**Spare flops.** They are kept out of the scan chains: their SI and SE are
tied low, the stitching passes them by, and the scan checks require them to be
in no chain and off ``scan_en``. Their clock pins are tied low, not on a leaf:

* tied, a spare flop costs no clock power and adds no sink to the tree. A
  change that uses one connects its CLK to the nearest leaf net of its clock,
  which adds one sink and its wire to that leaf (a few ps on that leaf's
  arrival, which the change's timing run must show);
* on a leaf, the 70 flops would need no clock wiring in a change, but would
  draw 64 to 92 uW on the workload: the clock pin's internal energy and
  charge in the Liberty view at TT give 0.92 uW a flop at 1.06 GHz, and the
  32 idle ``pages_q`` flops of release 1.2 drew 1.31 uW each (section ECO 1).
  That is half or more of release 1.3's logic power margin of 130 uW, and the
  tree would have to balance 70 sinks that do nothing.

**Holding them.** The spares are placed after global placement, on free sites
of the nearest rows, and fixed there; the legalization of the placement stage
moves the logic around them. The combinational spares, the tie cells and the
tie nets are held (dont-touch) from every repair and sweep. The flops are
left free, because a held flop stops the clock tree builder; with every
input tied and the output open, no repair or sweep reaches them.
``checks/spare_check.py`` compares every spare of the placed and of the final
layout with the one that global placement made (master, place, orientation
and status), so it shows that none was removed, moved or switched to another
cell. It also shows that every input is on its tie net, every output open,
and every cluster within 3 um and two rows.

**The spares in the other checks.** A spare flop is never reset and its state
is unknown, but it reaches nothing, so the reset X-check and the random-start
runs see no change. The spares have no function in the RTL; with outputs open
they take no part in equivalence. Their leakage counts into the logic power.
Their supply pins join the grid like every cell's.

**What a metal-only ECO does with them.** It cuts the tie-offs of the spares
that it uses, connects their inputs and outputs to the logic of the fix, and
routes the new connections on M2 to M7, the signal layers of the base, with
M1 only inside the cells' pins. It leaves M8 and M9, every cell and
the fill where they are, and cells that the fix disconnects stay in place with
their inputs on a tie net. Its frozen table keeps ``base_layers``. The clock
pin of a spare flop that it uses joins the nearest leaf net of its clock.

**Targets of release 1.4.**

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (``close-eco1-e232b41``)
     - Release 1.4 target
   * - sign-off, ``calambac_dict``
     - SIGNOFF PASS (ECO 1 configuration)
     - SIGNOFF PASS from a clean clone, every own check passing
   * - function
     - release 1.3
     - equal to release 1.3, with sign-off's equivalence and RTL checks on
       the new netlist
   * - setup, ``func_aged`` at SS
     - +61.3 ps
     - at least +45 ps, every other mode and corner >= 0
   * - hold, every mode at FF, gate enables included
     - +11.0 ps
     - at least +10 ps
   * - clk skew and insertion at SS, own clock report
     - 71.0 / 341.7 ps
     - at most 80 / 340 ps, FF reported too
   * - logic power at the workload
     - 10.17 mW
     - at most 10.3 mW, spares included
   * - placed standard cells, spares included
     - 49,441
     - at most 51,000, the spares counted apart
   * - spare cells
     - none
     - 1% to 2% of the placed cells, every register within 25 um of a spare
       of each type
   * - starting utilization in the frozen outline
     - 47.90% (release 1.2)
     - at most 50.5%, spares included
   * - page interval on the workload
     - 4,174 cycles
     - unchanged
   * - static IR drop per rail
     - 0.64% / 1.08%
     - at most 2.5%
   * - scan
     - 16 chains
     - every functional flop in the 16 chains, clk chains balanced, the pclk
       chain apart, spares in no chain, scan shift passing
   * - outline, pins and abstract
     - frozen
     - die 33,213 um2; pin file and every LEF PIN shape byte-equal to
       release 1.0


ECO 2: the STATUS.DONE flag
---------------------------

Release 1.5 is ECO 2 on base B. The controller's firmware watches four
encoders and needs one flag per block that tells it a page has completed,
without keeping each block's PAGES value and comparing two reads. The change
is made in metal only, on the spare cells of base B, so that every base layer
of release 1.4 is used again unchanged. The RTL and scripts that build base B
stay as they are; the change is a folder, ``changes/eco2``, whose RTL, model
and testbench patches make applies to a copy of the project.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 16 44

   * - Offset
     - Register
     - Access
     - Reset
     - Change
   * - 0x008
     - STATUS
     - RW1C, RO
     - 0
     - new bit 3, DONE: sticky, set when any page completes (flagged or
       not), cleared by writing 1
   * - 0x000
     - VERSION
     - RO
     - 0x0001_0002
     - was 0x0001_0001

DONE behaves exactly as the three page flags do. It comes through the same
snapshot as PAGES, so when DONE reads 1, PAGES already counts the page that
set it. A set in the same pclk cycle as a clear wins, and writing 0 has no
effect. It is cleared by the resets that clear the flags: ``prst_n`` clears
it, and through ``rst_n`` alone it is kept, as the flags are, while PAGES
restarts at 0. A page that completes in the snapshot's load cycle, or several
pages between two captures, set it once. No port, pin, other register or
access timing changes. The order in which firmware clears DONE and reads
PAGES is given in the interface description.

**The cone in each clock domain.** In clk, the pending events of the status
crossing get a fourth bit, set by every completed page, and the held
snapshot a fourth bit loaded with it:

* ``pending_q[3]`` takes ``~reset_logic & ((~load & pending_q[3]) |
  page_complete)``. It reads the handshake's ``load``, the sequencer's
  ``complete_q`` (``page_complete``) and ``reset_logic``, all of which the
  base already has as nets;
* ``status_events[3]`` takes ``pending_q[3]`` when ``load`` is high and holds
  otherwise, like the other held bits.

In pclk, ``sticky_q[3]`` takes ``~reset_logic & ((sticky_q[3] & ~clear) |
(capture & status_events[3]))`` with ``clear = write_status &
apb_pwdata[3]``, and the read data changes in three bits: bit 0 loses the
VERSION term, bit 1 gains it, and bit 3 gains ``sticky_q[3]`` for a STATUS
read. ``apb_pwdata[3]`` was unread in base B; it gets a port buffer like the
other write data bits.

**The crossing.** ``status_events[3]`` is held status, loaded only while the
handshake is idle and captured by pclk on the synchronized request, exactly
as the three flags are. Its capture register takes the held-status bound of
one clk period and no hold check (``changes/eco2/constraints``), and the
sign-off configuration lists it with the other held registers as a qualified
crossing.

**The estimate.** A synthesis of the patched copy (``make eco-synth``) gives
each new register a cone of 9 cells from the full library (``OA332``,
``AO32``, ``AND3`` and others), and the three changed read data bits cones of
14 cells, none of them a spare type. The change is therefore written onto the
spare types by hand, from nets that the base already has: the signals above
were found in the routed netlist by simulation signatures, and the sign-off
equivalence check proves the patched netlist equal to the synthesis of the
patched copy. The patch is ``changes/eco2/spare_patch.txt``:

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Spare type
     - Used
     - For
   * - flop
     - 3
     - ``pending_q[3]`` and ``status_events[3]`` (clk), ``sticky_q[3]``
       (pclk)
   * - mux (``AO22``)
     - 3
     - the load multiplexer of the held event, the DONE clear term, read
       data bit 3
   * - nand
     - 1
     - the capture term of DONE
   * - nor
     - 2
     - the pending event's reset, DONE on a STATUS read
   * - inv
     - 4
     - true polarity of the new flops' QN, the VERSION decode
   * - aoi
     - 2
     - the next state of ``pending_q[3]`` and of ``sticky_q[3]``
   * - xor
     - 2
     - read data bits 0 and 1: a VERSION read is the only one with bit 0 set
       and bit 1 clear, so the VERSION decode flips both
   * - buf
     - 4
     - the port buffer of ``apb_pwdata[3]`` and two more for hold, and a
       copy of ``pending_q[3]`` for the wire to its multiplexer

That is 21 of the 700 spares, in seven clusters: ``status3`` and ``apb0``
by the held status and the flags, ``apb3`` by the read data registers, and
the grid clusters ``g02``, ``g03``, ``g04`` and ``g13``. Read data bit 1 goes
through the base inverter that drove it, whose input moves to the new XOR, so
that no base gate is left without a load. ``eco/spare_bind.py`` binds each
new gate and flop to a free spare of its type, so that the wire to its loads
and drivers is least. A wire to a base net counts twice, because it loads a
driver that was sized without it, and any connection over 15 um costs four
times as much beyond that, because the spares drive weakly (the first
binding left two nets at 103 ps of transition). The binding table
``changes/eco2/binding.tsv`` is committed with the change, and the flow stops
if it comes out different.

The change reroutes 55 nets, each drawn again in full:

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - Class
     - Nets
     - Note
   * - outputs of the used spares
     - 21
     - new nets, ``eco2_*``
   * - base logic nets that gain or lose a pin
     - 15
     - ``load`` and its inverse, ``page_complete``, both resets, the
       capture and STATUS write terms, the address decodes, the read data
       nets of bits 0, 1 and 3, ``apb_pwdata[3]``
   * - tie nets of the used clusters
     - 10
     - each used input leaves its tie net
   * - scan hops
     - 3
     - one for each new flop
   * - clock leaves
     - 3
     - one new sink each; no other clock net is touched
   * - scan enable nets
     - 3
     - one for each new flop

**Clock leaves and scan.** A new flop's CLK joins the nearest leaf net of
its clock. None of the three registers sits behind a clock gate in the RTL,
so the leaves are ungated: ``clknet_leaf_33_clk`` for ``pending_q[3]``
(``spare_g13_flop``), ``clknet_leaf_34_clk`` for ``status_events[3]``
(``spare_status3_flop``) and ``clknet_leaf_1_pclk`` for DONE
(``spare_g03_flop``). Each new flop goes into a chain of its clock ahead of
the nearest chain flop on the same leaf, so the scan hop has no skew between
leaves, and its SE takes that flop's scan enable net. Both clk flops join
chain 6, which grows to 831 flops, and DONE joins the pclk chain, which grows
to 145. Each new flop inverts, like every register (the flops have only QN),
so the scan-out polarity of the pclk chain flips (chain 6 inverts twice
more), and test patterns are generated again from the new netlist.

**Hold.** The new paths are short. The one that needs care is
``apb_pwdata[3]``: the port's input budget is taken at the pclk root, and
the DONE flop sits late on its leaf, so a port buffer alone left 5.1 ps of
hold at the fast corner under the flow's constraints. Two more spare buffers
in the same net, which also carry it 50 um from the south edge to the
register, give it 36 ps. The worst new path is then a scan hop out of a new
flop, at 18.7 ps under the flow's constraints. No other hold fix is needed;
hold is fixed only with spare buffers or wire.

**Routing and the changed layers.** The changed nets lose their wires and
are routed again on M2 to M7. The router moves any regular wire that is in
its way, so the route runs in a scratch session from the DEF in which every
other net is a special net, its shapes held as fixed special wires; only the
changed nets' wires are taken back into the layout. Every other net keeps
its wires, and M8, M9 and the cells are untouched. A connection to a cell pin
lands with a V1 via, whose bottom plate lies on M1 inside the pin, and a cut
tie-off loses one. The per-layer comparison of the two GDS files
(``make eco-layers``) therefore finds M2 to M7 and V1 to V6 changed and M1
unchanged, since the plates lie within the pins' own M1.

**Frozen table.** The ECO's sign-off configuration
(``signoff/calambac_dict_eco2.toml``) starts from the routed database of
base B that make rebuilt. It keeps ``base_layers``, ``ports``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree``, and the layers V7, M8, V8 and
M9. M1 leaves the list: the sign-off compare counts each V1 via at a pin as
an M1 change, and every pin that the change connects or cuts off a tie net
has one (the run record lists them). Its ``except`` list holds only the three
spare flops, which become sinks of their clock leaves. Its ceilings were set
before the first whole sign-off run: no cell added, removed, resized or
moved, and at most 110 nets rerouted, twice the estimate.

**Targets of release 1.5.**

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (``record-de34325``)
     - Release 1.5 target
   * - ECO sign-off, ``calambac_dict_eco2``
     - none
     - SIGNOFF PASS from a clean clone, every locked limit and goal,
       ``[frozen]`` included, and every own check
   * - base B, ``calambac_dict``, in the same run
     - SIGNOFF PASS
     - SIGNOFF PASS, its figures within the record check
   * - cells added, removed, resized, moved
     - none
     - 0 each; placed cells stay 49,436
   * - layers changed (per-layer comparison of the 1.4 and 1.5 GDS)
     - none
     - only M2 to M7 and V1 to V6; every base layer and M1, M8 and M9
       unchanged
   * - setup, ``func_aged`` at SS
     - +59.5 ps
     - at least +45 ps, every other mode and corner >= 0
   * - hold, every mode at FF, new flops and scan hops included
     - +13.8 ps
     - at least +10 ps
   * - clk skew and insertion at SS, own clock report
     - 48.8 / 311.5 ps
     - at most 80 / 340 ps, FF and the new sinks' arrivals reported
   * - logic power at the workload
     - 9.80 mW
     - at most 10.3 mW
   * - page interval on the workload
     - 4,174 cycles
     - unchanged
   * - static IR drop per rail
     - 0.59% / 1.08%
     - at most 2.5%
   * - scan
     - 16 chains
     - every functional flop in a chain, the new ones included; scan shift
       passing
   * - outline, pins and abstract
     - frozen
     - die 33,213 um2; pin file and every LEF PIN shape byte-equal to
       release 1.0


ECO 2 in the mainline
---------------------

Release 1.6 is base C of the block. Its function is release 1.5's, with
STATUS.DONE and VERSION 0x0001_0002, and the change of section ECO 2 reopens
the RTL freeze for that change as well as for the speed grade below:

* ``rtl/``, ``model/``, ``tb/``, ``tests/gating/``, ``tests/entries/`` and
  ``design.json`` are those of commit 2cd0917 with release 1.5's RTL, model
  and testbench patches applied, so ``tb/`` is release 1.5's bench byte for
  byte. VERSION stays 0x0001_0002, because no register changes, and DONE is
  kept through ``rst_n`` alone as released.
* DONE is ``sticky_q[3]``, so its capture register falls under the held
  status pattern of ``constraints/crossings.sdc`` and the qualified crossing
  of sign-off, with no constraint of its own. ``apb_pwdata[3]`` is read by
  the DONE clear and leaves the list of unread inputs. The DONE fault of
  release 1.5 (a page completing in the load cycle loses its DONE) is a
  mainline fault, which the bench catches.
* What ECO 2 did only because it was made in metal only is dropped:

  - the spare patch and its binding table. Synthesis maps the RTL, so the
    new registers and their cones take ordinary cells placed with the rest;
  - the XOR of read data bits 0 and 1 with the VERSION decode. The read
    multiplexer is written as before, with bit 3 added;
  - the port buffer and the two hold buffers on ``apb_pwdata[3]``. The port
    gets the flow's port buffer like every other input, and hold repair
    treats the path like any other;
  - the three new flops stitched one leaf at a time ahead of a chain flop.
    They join the chains by location and clock leaf with every other flop.

The ECO 2 sign-off configuration and its change folder leave the mainline.
The stages of ``eco/`` stay as the project's ECO flow, functional and metal
only, for the next change, which names its own folder. Releases 1.4 and 1.5
rebuild from commits e64d6f0 and 2cd0917.


Speed grade 1.20 GHz
--------------------

From release 1.6 the block closes at 833 ps (1.20 GHz) at the SS corner with
the long-life grade, for the controller's next tape-out, which takes a faster
bin of the encoder. Everything else stays: the grade, the uncertainties, the
port budgets, pclk at 10 ns, the 10 ns shift clock, the outline, the pins and
their order, the macro places, the grid and the spare plan, so the block is
still a drop-in for the controller's floorplan. Releases 1.0 to 1.5 closed
943 ps (1.06 GHz).

**Budgets.** In ``func_aged`` at SS every path has 833 - 30 = 803 ps of
derated delay for the launch, the logic, the capture flop's setup and the
skew between the two clock arrivals. At the 1.113 cell derate that is 721 ps
of library delay, or about 680 ps once a 40 ps setup is paid.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Path
     - Budget at 833 ps
   * - Register to register
     - 803 ps derated, about 680 ps of library delay after setup
   * - SRAM read
     - 218 ps access, derated by 1.166 (the 6% aging on the typical view's
       own 10%) to 254 ps; the 2:1 buffer mux, the wire to the channel and
       the read register's setup then have about 550 ps
   * - SRAM write and address
     - registers at the bank; 50 ps setup and 50 ps hold at every corner as
       before, since these paths are short
   * - Stream inputs
     - 833 - 350 - 30 = 453 ps from the pin to its register. The port
       budgets count from the mean clock arrival at the registers, so the
       insertion delay is on both sides and drops out.
   * - Stream outputs
     - 833 - 380 - 30 = 423 ps for the register's clock to output, the
       output gating and the wire to the pin, counted the same way
   * - Clock gate enables
     - a flop and at most four levels of logic by the gate's own clock edge,
       which comes up to 165 ps ahead of its registers' edge, so about 833 -
       30 - 30 - 165 - 25 = 583 ps (section Register clock gating)
   * - APB and crossings
     - 5 ns in and out of the 10 ns pclk; the crossings' bounds of one clk
       period become 833 ps, and each is a path of a flop and a wire

**Compares.** At 943 ps the worst path had +59.5 ps: the 64-bit compare of
the two stream heads, made a cycle ahead of the select loop, which synthesis
built as a ripple of 17 cells through the 33-bit upper half. The feedback
merge's compares had the same form. Each half is now two 16-bit slices
compared side by side, less and equal for each, joined by one AND-OR gate;
the halves are registered and joined in the next cycle as before. Ties
still go to stream A, because A is taken unless B is strictly below. The
slices compare the key as it is stored, with bit 63 already inverted for the
signed order and the pad flag as the top bit of slice 3, so pads still
compare above every real value. The sorting network's compare-exchange takes
the same sliced compare and joins the halves in its own cycle. The prefetch
queue's one-hot select of the compare key, which fanned out to all 65 key
bits through a buffer, has one copy for each slice.

**Cells and skew.** The library stays LVT and RVT. SLVT goes only on paths
that LVT cannot close after the RTL changes, because SLVT leaks several times
as much as LVT at 100 C and that leakage counts in the logic power; the own
check counts the SLVT share against the 25% cap and the run record gives the
cells and their leakage. Useful skew is allowed only on named groups of
capture registers, by a buffer on their leaf net, and only while the clk skew
stays within 80 ps and hold at FF keeps its margin.

**Power and page time.** Dynamic power follows the clock, by 943 / 833 =
1.132, so the 9.81 mW of logic power at the workload becomes about 11.1 mW,
and the target is 11.5 mW. For the grid the SRAMs count 3.40 mW (256x128)
and 1.36 mW (256x32), scaled the same way, which gives 4 * 3.40 + 8 * 1.36 =
24.5 mW, about 39 mA at 0.63 V. That is the plan's figure. Sign-off's power
check, whose result also drives its drop analysis, came to 64.9 mW for the
twelve SRAMs on the workload at 833 ps (57.5 mW at 943 ps), so the measured
drop rests on the larger figure (Calambac-DICT release 1.6 record). The page interval stays within 4,200 cycles
on the workload (4,174 at 943 ps) and within the specification's 4,712 on
every run that measures it (the one-bank pages take 4,633), since the clock
changes no cycle count. A page of 4,174 cycles takes 3.48 us instead of
3.94 us.


Compact derivative
------------------

Release 1.7 adds a compact derivative of base C for the controller's cost-down
die, which tiles its four encoders in square slots of at most 163.0 x 163.0
um, 20% under base C's die of 33,213 um2. The derivative keeps base C's
function, grade, clocks (clk 833 ps, pclk 10 ns, shift 10 ns), port budgets,
modes (``func``, ``func_aged``, ``shift``, ``shift_aged``) and spare plan, and
its top module is still ``calambac_dict``. What changes is the layout: the
outline, the macro places, the pins, and the way the flow times the scan
controls.

Base C stays the product it is. The derivative shares its RTL, model,
testbench and test pages, and lays out the netlist that synthesis builds for
base C. Its settings
are in ``flow/compact.tcl``, read on top of base C's ``flow/settings.tcl``,
and it has a separate build folder (``build/compact/``), sign-off
configuration (``calambac_dict_compact``) and views (``views/compact/``).
``make CONFIG=compact`` selects it.

**Outline.** The core is the largest whole number of sites and rows that fits
in the slot with base C's margin of 2.16 um (eight rows) on every side:

::

   width  <= 163.0 - 2 * 2.16 = 158.68 um  ->  2,938 sites of 0.054 um = 158.652 um
   height <= 163.0 - 2 * 2.16 = 158.68 um  ->    587 rows of 0.27 um   = 158.490 um
   A_core  = 158.652 * 158.49 = 25,144.8 um2
   die     = 162.972 x 162.81 um = 26,533.5 um2 (slot limit 26,569 um2)

Base C's core is 224.748 x 140.67 um in a die of 229.068 x 144.99 um. The
same cells, spares and macros start much fuller in the smaller core:

::

   (A_cell + A_spare + A_macro) / A_core = (6,855.8 + 79.6 + 8,426.9) / 25,144.8 = 61.10%

The floorplan stage reports this figure, the settings hold 0.61, and the
floorplan check fails above 61.5%. In base C's outline the same netlist starts
at 48.59%. The macros with their halos and the core's end caps leave 14,463
um2 of rows (base C 20,561 um2), so the cells' density in their rows is the
figure that decides routing. At the placement of the second floorplan
attempt the movable cells took 8,524 um2, 58.9% of the rows.

The requirements set a 1.6:1 outline at 50% starting utilization. The
derivative departs from that rule by the release plan, because a 1.6:1 core
in the slot is 97.6 um tall, under the 127.2 um of a bank column, and 50%
needs 30,725 um2, more than the slot holds. Its outline is the slot's square
at 61.10%, and the floorplan check holds each configuration to its own
outline (design review DR-49). Base C keeps the rule.

**Macros.** The twelve macros are base C's. Four data macros
(``fakeram_256x128``, 16.72 x 84 um) and four position macros
(``fakeram7_256x32``, 8.36 x 42 um) form four work-bank columns, each a data
macro at y 45.36 to 129.36 um over its position macro at y 2.16 to 44.16 um,
126 um tall and standing on the south core edge. The four index banks
(``fakeram7_256x32``) stand on the same edge at y 2.16 to 44.16 um. Every
macro has all its signal pins on one vertical edge (M4) and is mirrored (MY)
where they must face east. From west to east the order follows the data flow
as in base C: stream A's columns, the index pairs, stream B's columns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Macro
     - Lower-left x (um)
     - Orientation and pin face
   * - buffer 0 bank 0, data and position (west outer)
     - 2.16
     - MY, east into stream A's channel
   * - buffer 1 bank 0, data and position (west inner)
     - 38.88
     - R0, west into stream A's channel
   * - index bank 0
     - 47.466
     - MY, east into the west index channel
   * - index bank 1
     - 65.826
     - R0, west into the west index channel
   * - index bank 2
     - 88.776
     - MY, east into the east index channel
   * - index bank 3
     - 107.136
     - R0, west into the east index channel
   * - buffer 1 bank 1, data / position (east inner)
     - 107.352 / 115.722
     - MY, east into stream B's channel
   * - buffer 0 bank 1, data / position (east outer)
     - 144.072 / 152.442
     - R0, west into stream B's channel

The work channels between the pin faces are 20 um wide as in base C (x 18.88
to 38.88 um and 124.072 to 144.072 um), and each index pair faces across a 10
um channel as in base C. The centre between the inner columns, from 55.6 to
107.352 um, is 51.8 um wide. Base C's row of four index banks with its two
channels and its 10 um clock gap needs 4 * 8.36 + 3 * 10 = 63.4 um plus the
halos, so it cannot stand there. Instead the outer bank of each pair (0 and 3)
stands under its inner column's data macro, back to back with that column's
position macro. The settings keep 0.216 um between the two, which the site
grid makes 0.226 um. The clock gap between the pairs is what remains, 14.59 um
from 74.186 to 88.776 um (base C 10 um). The halos are 2.16 um in x and 1.08
um in y, and rows and taps stop at them.

The placement trial kept base C's row of four index banks in the centre
and narrowed the channels to fit (work 16.2 um, index 6.48 um, clock gap 8.64
um). It left a pocket beside the position macro of each inner column that the
power grid could not strap, and the grid generator stopped on an unrepaired
M2 channel, so the outer banks were moved as above.

**Regions.** The cells are placed by data flow as in base C. Stream A's buffer
mux, read registers and prefetch fill the west channel, and stream B's the east
channel. The merge core, dedup and rank stand in the centre between the inner
columns, and the scatter queues and the encoder stand above and between the
index pairs at the south centre. The APB registers, crossings and reset
synchronizers lie along the south edge. The input slice, run former and output
slice fill the band about 30 um tall above the columns (y 130.4 to 160.7 um),
under the stream pins. Counted against the core less the macros, the standard
cells stand at about 53% routed, against 38% in base C. Counted against the
rows that the halos leave, which is what the placer fills, they stand near 62%
against base C's 43%, and the centre between the inner columns is the fullest
region.

**Pins.** All ports are M5 pins on the die edge.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Pins
     - Place
   * - North
     - The 295 stream pins in base C's order
     - x 25.71 to 137.26 um, a span of 111.55 um centred on the die
   * - South
     - ``clk``, then ``pclk``, ``prst_n`` and ``rst_n`` beside it
     - in the clock gap, ``clk`` at x 81.49 um (the centre of the die)
   * - South
     - The 81 APB pins
     - from the west channel (x 22.04 um) to the clock gap
   * - South
     - The 34 scan pins (``scan_en``, ``scan_mode``, ``scan_in[0..15]``,
       ``scan_out[0..15]``)
     - from the clock gap to the east channel (x 140.8 um)

On the north edge the byte lanes of ``s_axis_tdata`` and ``m_axis_tdata``
alternate from byte 0 in the west, followed by ``s_axis_tkeep``,
``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``, ``m_axis_tkeep``,
``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid`` and ``m_axis_tready``.
The pitch is base C's, 0.379 um on average and snapped to the M5 tracks, so
the page assembler meets the same pitch and order in every slot. Note that the
span now reaches over the inner columns into the band. Pins south of the inner
columns and the index banks reach their logic over the macros on M5 to M7.

**Grid.** The grid keeps base C's layers and pitches: M1 and M2 follow-pins,
M5 and M6 straps at 5.4 um that also reach the macros' M4 pins, M7 straps
every 10 um a net, and M8 and M9 straps 1.92 um wide every 6.4 um a net. The
controller places one bump of each rail every 50 um, VDD at 12.5 + 50k um and
VSS at 37.5 + 50k um in both directions from the slot's south-west corner.
Each bump is a 16 um pad on the nearest M9 strap of its net and feeds each
strap under it at four points along the strap, which ``flow/power_sources.tcl``
writes into the sign-off configuration. In the first slot the pattern gives
16 VDD pads (4 x 4, seven of them at the north and east edges with half the
pad off the die) and 9 VSS pads (3 x 3), where base C's die has 15 and 12.
The slots stand about 163 um apart, no multiple of the 50 um pitch, so the
three slots further east see the array shifted by 13, 26 and 39 um modulo the
pitch (12, 12 and 12 VDD pads and 9, 12 and 9 VSS pads). Sign-off's
configuration holds the first slot's feed points, and the drop of the other
three is measured with sign-off's own drop check on copies of the
configuration (``make CONFIG=compact slot-drop``, design review DR-47).

The budget is base C's. The SRAMs count 3.40 mW (256x128) and 1.36 mW
(256x32), 24.5 mW or about 39 mA at 0.63 V, and the logic comes on top. The
static drop must stay within 2.5% on each rail (15.8 mV), and base C read
0.88% (VDD) and 1.22% (VSS) at sign-off. Before layout we expected VSS to be
the rail to watch, because the same current leaves through 9 pads instead of
12: scaled by the current a pad carries, base C's 1.22% becomes about 1.6%.
The straps are shorter, and VDD keeps about base C's current a pad in the
first slot but not in the others (7 of its 16 pads stand half off the die).
The Calambac-DICT release 1.7 record gives the drop measured in each slot.

**Clock.** ``clk`` enters at the south centre, in the clock gap between the
index pairs, and the root buffer stands 3.24 um inside the core edge. The
tree's wire above the leaf level stays on M6 and M7. The targets at SS are a skew of at most 80 ps and an
insertion delay of at most 340 ps (base C 54.3 and 332.4 ps routed). The
SRAMs join the tree two levels above the leaves as in base C, and one that
leads the mean register by more than 10 ps on the clock tree stage's or global
routing's estimates gets buffers in front of its clock pin (base C 25 ps),
because routing added up to 37 ps to that lead in the derivative. At the
clock tree stage of the first placement the latency spread was like base C's,
136 to 330 ps with the derates. On the routed layout, the ECO makes the
weakest clock buffers above every register later than 335 ps one size
stronger, and gives a clock net whose strongest driver still misses the
slew a repeater halfway to its loads. The pclk root stands at its port on
the south edge, and the pclk registers lie up to 90 um north of it.

**Congestion.** It is expected at the SRAM pin faces, which are the mouths of
the two work channels and of the index channels, and under the stream pins,
whose band now carries the input and output slices. The first global route
of the release layout found three gcell edges one track over the adjusted
capacity, at the back of the west inner column and at the pin face of the
east inner column, all within the layers' free tracks, and the route after
the repairs left no overflow (Calambac-DICT release 1.7 record, section
Closure). Detailed routing starts only from a global route without overflow,
as for base C.

**Scan controls.** From the clock tree on, the flow of both configurations
times functional setup and hold with ``func_aged.sdc``, which holds
``scan_mode`` and ``scan_en`` at 0 as sign-off's functional modes do and
carries the aged derates (cells 1.113), so that the flow repairs against the
worst of the two functional modes (design review DR-45). Left free and
bounded by one clk period, ``scan_mode`` through the reset multiplexers read
up to -185 ps at base C's clock tree stage, a path that sign-off holds
constant, and took the repairs' effort from real paths. Before each setup and
hold repair the flow adds the shift mode (``shift_aged.sdc`` with its 10 ns
shift clock, at both corners) in scenes of its own. Shift hold is thus
repaired beside functional timing, and shift setup is checked at 100 MHz.
The scan enable tree and the port buffers are built at placement, where the
controls are free, and every later limit repair frees the controls again, so
that the trees keep within the 100 ps transition limit, which sign-off holds
on them in every mode.

**Spares.** The 700 spares stand in 70 clusters, as in base C: a 9 x 6 grid
over the core, in cells of 17.6 x 26.4 um so that no point of the core is more
than 15.9 um from a grid point, and four clusters among the registers of each
of the four control units. A cluster takes the nearest row pair with room
within 14 um in x of its grid point (base C 10 um), so that the grid points
beside the inner columns and the index banks find the rows of the channels
rather than the band above the columns (design review DR-50). Every register must have a spare of each type
within 25 um, and the spares must be 1% to 2% of the placed cells.

**Hold margins.** The ECO step times SRAM inputs with 13 ps of hold
uncertainty and registers behind input ports with 11 ps, as base C does,
because on the derivative's second attempt sign-off's extraction read them
up to 3.9 and 2.6 ps under the flow's, and base C's SRAM gap had moved by
0.6 ps between two layouts. The hand-off timing model reads the stream
inputs' hold up to 19 ps under the flat block, and the ECO counts the port
budgets from a register that it picks before it extracts the wires, so the
registers behind the stream inputs take 35 ps, which keeps the
model's hold at every stream input above the +5 ps that the derivative asks
(design review DR-48).

**Targets of release 1.7.** Base C's figures are those of run
``clean-f047a6c`` (Calambac-DICT release 1.6 record, section Before and
after).

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Figure
     - Base C (release 1.6)
     - Derivative target
   * - die
     - 229.068 x 144.99 um, 33,213 um2
     - at most 163.0 x 163.0 um and 26,569 um2
   * - setup, ``func_aged`` at SS
     - +37.2 ps
     - at least +20 ps, every other mode and corner >= 0
   * - hold, every mode at FF, gate enables included
     - +13.5 ps
     - at least +10 ps
   * - transition
     - 47.8 ps worst clock pin
     - at most 100 ps on data, 50 ps on clocks
   * - clk skew and insertion at SS
     - 54.3 / 332.4 ps
     - at most 80 / 340 ps, clock wire above the leaf on M6 and M7 only
   * - SLVT cells
     - 0.00%
     - at most 25%
   * - logic power at the workload
     - 11.00 mW
     - at most 11.0 mW
   * - static drop per rail
     - 0.88% / 1.22%
     - at most 2.5%
   * - placed standard cells, spares included
     - 49,992
     - at most 52,500
   * - routing
     - passed
     - no global-route overflow, 0 detailed-route violations
   * - page interval on the workload
     - 4,174 cycles
     - at most 4,200 cycles
   * - scan
     - 16 chains
     - every functional flop in a scan chain, shift at 100 MHz
   * - stream port hold, hand-off timing model, ``func_aged`` at FF
     - +0.6 ps at ``s_axis_tdata[30]``
     - at least +5 ps at every port
