Calambac-DICT interface
=======================

Calambac-DICT takes pages of up to 1,024 64-bit values on its input stream and
returns two pages for each of them on its output stream. The dictionary page
holds the page's distinct values in ascending order. The index page gives every
value's index in the dictionary, in input order, packed with the RLE/bit-packing
hybrid of the Apache Parquet format. Both streams run on ``clk``. One
configuration bit and the status are APB registers on ``pclk``, which is
asynchronous to ``clk``.

Both streams follow the AXI4-Stream handshake (AMBA 4 AXI4-Stream Protocol
Specification, section "Handshake process"). The APB port is an APB3 completer
with ``pready`` and ``pslverr`` (AMBA APB Protocol Specification, chapter
"Transfers").


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 7 14 49

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     -
     - Datapath clock, 833 ps
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous
     - Reset of the clk domain, active low
   * - ``pclk``
     - in
     - 1
     - south
     -
     - APB clock, 10 ns
   * - ``prst_n``
     - in
     - 1
     - south
     - asynchronous
     - Reset of the pclk domain, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - north
     - clk
     - Two values, lane 0 in bits 63:0 (the earlier), lane 1 in bits 127:64
   * - ``s_axis_tkeep``
     - in
     - 16
     - north
     - clk
     - Byte qualifier, decoded as in the tkeep table below
   * - ``s_axis_tlast``
     - in
     - 1
     - north
     - clk
     - Last beat of a page
   * - ``s_axis_tvalid``
     - in
     - 1
     - north
     - clk
     - Input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - north
     - clk
     - Input beat can be accepted
   * - ``m_axis_tdata``
     - out
     - 128
     - north
     - clk
     - Two dictionary values, or 16 bytes of an index page
   * - ``m_axis_tkeep``
     - out
     - 16
     - north
     - clk
     - Valid bytes of ``m_axis_tdata``
   * - ``m_axis_tuser``
     - out
     - 1
     - north
     - clk
     - 0 on dictionary beats, 1 on index beats
   * - ``m_axis_tlast``
     - out
     - 1
     - north
     - clk
     - Last beat of a dictionary page or of an index page
   * - ``m_axis_tvalid``
     - out
     - 1
     - north
     - clk
     - Output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - north
     - clk
     - Output beat can be accepted
   * - ``apb_paddr``
     - in
     - 12
     - south
     - pclk
     - Byte address, bits 11:2 select the register
   * - ``apb_psel``
     - in
     - 1
     - south
     - pclk
     - Select
   * - ``apb_penable``
     - in
     - 1
     - south
     - pclk
     - Access phase
   * - ``apb_pwrite``
     - in
     - 1
     - south
     - pclk
     - Write when 1
   * - ``apb_pwdata``
     - in
     - 32
     - south
     - pclk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - south
     - pclk
     - Read data, valid while ``apb_pready`` is 1
   * - ``apb_pready``
     - out
     - 1
     - south
     - pclk
     - Access completes
   * - ``apb_pslverr``
     - out
     - 1
     - south
     - pclk
     - Error response, valid while ``apb_pready`` is 1
   * - ``scan_en``
     - in
     - 1
     - south
     - static
     - Scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - south
     - static
     - Scan test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - south
     - clk, pclk
     - Chain inputs. Chains 0 to 14 are on clk and chain 15 on pclk.
       Not read in functional operation.
   * - ``scan_out``
     - out
     - 16
     - south
     - clk, pclk
     - Chain outputs. Tied to 0 in the RTL, connected by scan insertion.

The port budgets below hold in the functional modes. In the shift modes both
clocks run at 10 ns and every port has 5 ns in and out.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Driver
     - Load
   * - ``s_axis_*``, ``m_axis_*``
     - clk
     - 350 ps
     - 380 ps
     - BUFx4_ASAP7_75t_L
     - 4 fF
   * - ``apb_*``
     - pclk
     - 5 ns
     - 5 ns
     - BUFx4_ASAP7_75t_L
     - 10 fF

Each stream port has a register next to its pin. On the north edge the stream pins run
west to east in the page assembler's order. Starting from byte 0, each byte of
``s_axis_tdata`` is followed by the same byte of ``m_axis_tdata``, and the other
stream ports follow in the order of the table. Clocks, resets, APB and scan are
on the south edge, with ``clk`` at its centre.


Input stream
------------

A page is a sequence of beats that ends with the beat that has ``s_axis_tlast``
set. Its first beat is the first one accepted after the previous page's last
beat, or after a reset, null beats included. Values are numbered 0 to n - 1 in
arrival order, and lane 0 comes before lane 1 within a beat. Every accepted
beat is decoded by its ``s_axis_tkeep``:

.. list-table::
   :header-rows: 1

   * - ``s_axis_tkeep``
     - ``s_axis_tlast`` = 0
     - ``s_axis_tlast`` = 1
   * - ``16'hffff``
     - two values
     - two values, ends the page
   * - ``16'h00ff``
     - two values, KEEP_ERROR
     - one value (lane 0), ends the page
   * - ``16'h0000``
     - no value (null beat)
     - no value, ends the page
   * - any other
     - two values, KEEP_ERROR
     - two values, KEEP_ERROR, ends the page

"Two values" means that both lanes are taken, whatever the pattern. The rule
applies to every accepted beat, including those of an overlong page whose values
are dropped.

A page with more than 1,024 values is overlong. Its first 1,024 values form the
page, and the later values are accepted and dropped up to the beat with
``tlast``. The page sets OVERLONG and has n = 1,024. A page that ends with no
value (n = 0) is empty and sets EMPTY.

The order of a page is the value of CTRL.SIGNED at its first accepted beat.
With SIGNED = 1 the values are ordered as two's-complement numbers. The values
themselves are never changed, so the dictionary holds the input values.

Once a page's first beat has been accepted, ``s_axis_tready`` stays high until
its last beat has been accepted, and it falls at the edge that accepts that
beat. A full page therefore enters in 512 cycles when the source has no gaps.
Between pages ``s_axis_tready`` is low while the block pads the page just
received (see "Throughput") and until the block can take the next page, which
during a stream of full pages is about seven merge passes. A source may insert
gaps (``s_axis_tvalid`` low) anywhere.


Output stream
-------------

For each input page, in input order, the block sends its dictionary page
(``m_axis_tuser`` = 0) and then its index page (``m_axis_tuser`` = 1). Each ends
with its own ``m_axis_tlast``. Pages are never interleaved, so no beat with
``tuser`` = 0 appears between the first and the last beat of an index page.
``m_axis_tvalid`` can be low between any two beats. Bytes of ``m_axis_tdata``
outside ``m_axis_tkeep`` are 0 on every beat. The other ``m_axis`` outputs have
no meaning while ``m_axis_tvalid`` is low, and they are 0 after a reset until
the first beat.

**Dictionary beats.** D is the number of distinct values of the page. The
dictionary page has ceil(D / 2) beats, each with two values in ascending order
of the page, lane 0 the smaller. ``m_axis_tkeep`` is ``16'hffff``, except on the
last beat of an odd D, where it is ``16'h00ff`` and lane 1 is 0. An empty page
(D = 0) has a dictionary page of one null beat (``tdata`` 0, ``tkeep`` 0,
``tlast`` 1). For example, a signed page with the values 5, -1, 5 gives one beat
with lane 0 = ``ffff_ffff_ffff_ffff`` and lane 1 = ``0000_0000_0000_0005``.

**Index beats.** An index page of B bytes is sent as a byte stream in
ceil(B / 16) beats. Byte k is in byte lane k mod 16 of beat floor(k / 16), where lane j
is ``tdata[8j+7:8j]``. ``m_axis_tkeep`` is ``16'hffff`` except on the last beat,
where it covers exactly the remaining bytes, contiguous from lane 0. An index
page of 3 bytes is one beat with ``tkeep`` = ``16'h0007``.

**Index page latency.** When ``m_axis_tready`` has been high since the first
beat of a dictionary page was offered, the first beat of its index page is
accepted the number of ``clk`` cycles below after the dictionary's last beat,
counted between the two accepting edges:

.. list-table::
   :header-rows: 1

   * - Page
     - Cycles from the dictionary's last beat to the first index beat
   * - empty (n = 0)
     - 10
   * - one value
     - 20
   * - two values or more
     - 20 or more

Beyond one value the figure depends on the values. The encoder reads the ranks
once before it sends anything, a long first run is measured before its header
goes out, and ranks queued for one index bank delay the encoder's start. In the
``+test=patterns`` run, which prints each figure with ``+verbose``, 1,024
distinct values took 401 cycles and 1,024 equal values 652. Back-pressure during the dictionary page can shorten the figure,
because the encoder keeps working while the dictionary beats wait.


Index page format
-----------------

The index page must be reproduced byte for byte. It uses the RLE/bit-packing
hybrid of the Apache Parquet format specification (section "Run Length Encoding
/ Bit-Packing Hybrid") with the run policy below, which fixes every choice that
the format leaves open.

* The index of a value is its 0-based rank in the dictionary. Equal values have
  the same index.
* The bit width is W = 0 for D <= 1, else ceil(log2(D)). D = 2 gives 1, D = 3
  gives 2 and D = 1,024 gives 10.
* Byte 0 is W. The runs follow directly, with no length prefix.
* Positions 8g to 8g + 7 form group g, so a page has G = ceil(n / 8) groups.
  The last group is partial when n is not a multiple of 8.
* A group is uniform when all its values have one index. A partial group
  counts only the values that exist.
* The runs are taken in position order. A maximal stretch of consecutive uniform
  groups that share one index is one RLE run, whose count is the number of
  values in the stretch. Two adjacent uniform groups with different indexes are
  two RLE runs. A maximal stretch of consecutive non-uniform groups is one
  bit-packed run of those groups.
* An RLE run is the header varint(count << 1) followed by the index in
  ceil(W / 8) bytes, least significant byte first. With W = 0 there is no value
  byte, and with W = 9 an index of 258 is the two bytes ``02 01``.
* A bit-packed run is the header varint((groups << 1) | 1) followed by W bytes
  per group. Value i of the run takes bits i * W to i * W + W - 1 of the run's
  data, where bit 0 is the least significant bit of the first data byte. The
  missing values of a partial last group are coded as index 0.
* A varint is unsigned LEB128: seven bits a byte, least significant group first,
  bit 7 set on every byte but the last.

An empty page gives the single byte ``00``. With W = 0 the page is one RLE run
of count n with no value byte. The examples are given as values in input order.

.. list-table::
   :header-rows: 1
   :widths: 44 8 6 42

   * - Page
     - D
     - W
     - Index page bytes
   * - empty (n = 0)
     - 0
     - 0
     - ``00``
   * - one value
     - 1
     - 0
     - ``00 02``
   * - 1,024 equal values
     - 1
     - 0
     - ``00 80 10``
   * - 3, 1, 2
     - 3
     - 2
     - ``02 03 12 00``
   * - eight times 5, eight times 9, five times 5 (n = 21)
     - 2
     - 1
     - ``01 10 00 10 01 0a 00``
   * - sixteen times 30, then 10 20 30 40 50 10 20 30, then 50 50 40 (n = 27)
     - 5
     - 3
     - ``03 20 02 05 88 46 44 e4 00 00``
   * - 1,024 distinct values
     - 1,024
     - 10
     - ``0a 81 02`` and 1,280 data bytes, 1,283 bytes in all

In the 21-value page the three groups are uniform with indexes 0, 1 and 0, so
they give three RLE runs, the last one of count 5. In the 27-value page groups
0 and 1 are uniform with index 2 and form one RLE run of 16 (``20 02``). Groups
2 and 3 are not uniform and form one bit-packed run of two groups (header
``05``, six data bytes), and the partial group 3 holds the indexes 4, 4, 3 and
five padding zeros. When 1,024 distinct values arrive in ascending order, the
data bytes of the last example start with ``00 04 20 c0``.


Throughput
----------

The block is built with ``RUN_LENGTH`` 4. With ``m_axis_tready`` held high and
no gaps at the input, consecutive full pages (1,024 values) leave the block at
most 4,712 ``clk`` cycles apart, for any values. This is the requirement's
4,200 cycles at ``RUN_LENGTH`` 8 plus one pass of 512 cycles. The interval is
measured between the last index beats of consecutive full pages, and the
testbench reports the largest one as ``FIGURE page_cycles``.

The slowest full pages are those whose sorted order fills one index bank at a
time, because their last pass can write only one rank a cycle. They came
4,633 cycles apart in the ``+test=patterns`` run. The Calambac-DICT
specification gives the other measured intervals in its section "Cycle
budget".

A page of n values is sorted in P = max(1, ceil(log2(ceil(n / 4)))) merge
passes over S = 4 * 2^P elements. The block pads the page to S elements, two a
cycle, with ``s_axis_tready`` low, so a page takes about S / 2 cycles to load
whatever n is. Each pass takes S / 2 + 9 cycles.

.. list-table::
   :header-rows: 1

   * - n
     - P
     - S
     - Load (cycles)
     - Passes (cycles)
   * - 0 to 8
     - 1
     - 8
     - 4
     - 13
   * - 9 to 16
     - 2
     - 16
     - 8
     - 2 * 17
   * - 17 to 32
     - 3
     - 32
     - 16
     - 3 * 25
   * - 33 to 64
     - 4
     - 64
     - 32
     - 4 * 41
   * - 65 to 128
     - 5
     - 128
     - 64
     - 5 * 73
   * - 129 to 256
     - 6
     - 256
     - 128
     - 6 * 137
   * - 257 to 512
     - 7
     - 512
     - 256
     - 7 * 265
   * - 513 to 1,024
     - 8
     - 1,024
     - 512
     - 8 * 521

A page's last pass streams its dictionary page and starts only after the
previous page's index page has been accepted up to its ``tlast``. A short page
that follows a full page therefore waits for the full page's index page. A
stream of short pages is paced by the last pass, the encoding of the index page
(about 650 cycles for a full page) and its beats, one page after the other.
While a page waits so, the next page loads into the other buffer. For full
pages this wait costs nothing, because seven passes separate the two last
passes.


APB registers
-------------

Registers are 32 bits wide. ``apb_paddr[11:2]`` selects the register and
``apb_paddr[1:0]`` is ignored. Bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 12 58

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - VERSION
     - RO
     - 0x0001_0002
     - Version of the block (0x0001_0000 before release 1.3, 0x0001_0001 in
       releases 1.3 and 1.4)
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] SIGNED: 0 for unsigned order, 1 for two's-complement order
   * - 0x008
     - STATUS
     - RW1C, RO
     - 0
     - [0] KEEP_ERROR, [1] OVERLONG, [2] EMPTY: sticky, set when a page with
       that flag completes, cleared by writing 1. [3] DONE: sticky, set when
       any page completes, flagged or not, cleared by writing 1 (from release
       1.5). [16] BUSY (RO): a page is in flight in the clk domain.
   * - 0x00C
     - PAGES
     - RO
     - 0
     - Pages completed since ``rst_n``, wrapping at 2^32
   * - 0x010
     - LAST_PAGE
     - RO
     - 0
     - [10:0] n, [26:16] D and [31:28] W of the last completed page
   * - 0x014
     - ENTRIES
     - RO
     - 0
     - Sum of D over the pages completed since ``rst_n``, wrapping at 2^32
       (from release 1.3)

A page completes when the last beat of its index page is accepted. An
overlong page reports n = 1,024. A page is in flight from the acceptance of its
first beat to its completion. Writing 0 to a STATUS flag has no effect, and
writes to BUSY are ignored.

ENTRIES adds the D that LAST_PAGE reports for every completed page, overlong
and empty pages included, so that firmware which polls less often than once a
page can still total the dictionary sizes of a column chunk.

A write to VERSION, PAGES, LAST_PAGE or ENTRIES has no effect and returns
``pslverr`` = 1. Offsets 0x018 to 0xFFC are unmapped. Reading one returns 0 with
``pslverr`` = 1, and writing one has no effect and returns ``pslverr`` = 1.
Every other access returns ``pslverr`` = 0.

``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` are registered. A read
returns the value that the register holds at the ``pclk`` edge that ends its
setup phase. Accesses take the cycles below, counting the setup phase.

.. list-table::
   :header-rows: 1

   * - Access
     - Wait states
     - Cycles
   * - Read
     - 0
     - 2
   * - Write other than CTRL
     - 0
     - 2
   * - CTRL write, SIGNED unchanged
     - 0
     - 2
   * - CTRL write, SIGNED changed
     - 3
     - 5

A CTRL write that changes SIGNED completes only when the written value has
come back from the clk domain through the configuration synchronizer and its
echo. With S the ``pclk`` edge that ends the setup phase, it completes at edge
S + 3 + ceil(t / T_pclk), where t, between one and two ``clk`` periods, is the
time the value takes through the clk synchronizer. At 833 ps and 10 ns this is
three wait states, also while the clk domain is in reset, because the
synchronizers have no reset. A CTRL write cannot complete while ``clk`` is
stopped.

**Status transfer.** PAGES, ENTRIES, LAST_PAGE, BUSY and the flag events are
counted in the clk domain and copied to the pclk registers as one snapshot,
over and over. A page's completion appears in PAGES, ENTRIES, LAST_PAGE and the
STATUS flags at most 20 ``pclk`` cycles after the last beat of its index page is
accepted, and a change of BUSY appears within the same time. ``clk`` may stop
at any time outside its reset, and ``pclk`` between APB accesses. While ``clk``
is stopped, the status transfer and a CTRL write that changes SIGNED wait, and
the 20 ``pclk`` cycles count from the restart of ``clk``. A read returns one
register of one snapshot, so a value is never torn. Two reads can come from
different snapshots, so a consistent pair of PAGES and LAST_PAGE is read as
PAGES, LAST_PAGE, PAGES, and repeated when the two PAGES values differ. A
matching pair of PAGES and ENTRIES is read the same way, as PAGES, ENTRIES,
PAGES. Every completed page adds one to PAGES, so equal PAGES values mean that
no page completed in between, and ENTRIES then belongs to that PAGES value.
This holds only when neither reset acts between the reads. A reset restarts
both counters or the pclk copies at 0, so that PAGES can read the same value
around a reset while ENTRIES comes from the other side of it. After the
release of ``rst_n`` the registers still show the last snapshot from before
the reset for up to 20 ``pclk`` cycles (the clk side loads no snapshot for 64
clk cycles), so firmware that resets the block starts reading a pair only 20
``pclk`` cycles after both resets are released. When
several pages complete between two snapshots, PAGES counts all of them, ENTRIES
adds all their D values, LAST_PAGE shows the latest, and their flags are all
set.

For example, a chunk of three pages with D = 700, 0 (an empty page) and 1,024
moves PAGES from 0 to 3 and ENTRIES from 0 to 1,724, whether firmware reads
after each page or once after the third.

Note that the first snapshot after a ``prst_n`` can carry values from before
the reset. Until 20 ``pclk`` cycles after the release, a read can therefore
show the clk domain as it was up to 20 ``pclk`` cycles before ``prst_n`` fell.

**Waiting for a page with DONE.** DONE comes with the same snapshot as PAGES,
so when DONE reads 1, PAGES already counts every page that set it. A page that
completes between the clear and the next snapshot sets DONE again, because a
set wins over a clear in the same cycle and later snapshots set it anew. So
firmware that watches several blocks polls STATUS and, for a block whose DONE
reads 1:

#. writes 0x8 to STATUS, which clears DONE alone and leaves the page flags;
#. reads PAGES, LAST_PAGE, PAGES (and ENTRIES in the same way), as above.

Every page that completes after the clear either is counted in those reads or
sets DONE again, so none is lost. The other order (read, then clear) can lose
a page that completes between the last read and the clear: its DONE is
cleared while its count was never read. Writing the three page flags in the
same write as DONE clears them too, so firmware that handles them reads STATUS
first and clears only the bits that it has handled.

DONE is kept through ``rst_n`` alone, as the flags are, while PAGES restarts
at 0, so after such a reset DONE can read 1 with PAGES at 0. Firmware that
resets the clk domain alone writes 0xF to STATUS while ``rst_n`` is still low,
at least 3 ``pclk`` cycles after it fell, and counts from the release.


Resets
------

Each reset is synchronized to its own clock at assertion and at release, and
acts synchronously, so both clocks must run while their reset is low. We
number the rising edges of the domain's clock from the first one at which the
reset input is sampled low (E1, E2, ...), and after the release from the first
one at which it is sampled high (R1, R2, ...). In silicon, E1 or R1 can be one
edge later when the reset input changes close to an edge.

* Transfers on the domain's ports can still complete at E1, E2 and E3. The pin
  registers are cleared at E3, so ``s_axis_tready`` and ``m_axis_tvalid`` (for
  ``rst_n``) or ``apb_pready`` (for ``prst_n``) are low after E3.
* No transfer completes on the domain's ports at any edge from E4 to R3. The
  rest of the domain is in reset from E4 to R3 as well.
* The first transfer after the reset can complete at R4 at the earliest.

``rst_n`` must stay low for at least 8 ``clk`` cycles and ``prst_n`` for at
least 4 ``pclk`` cycles. The two resets can overlap in any way, provided that
each meets its own minimum.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * -
     - ``rst_n`` alone
     - ``prst_n`` alone
     - Both
   * - Input stream
     - The page being received is dropped. The next beat accepted after the
       reset is the first beat of a new page.
     - Not affected
     - As ``rst_n`` alone
   * - Pages in flight
     - All are dropped, including an output page partly sent, which ends
       without ``tlast``. The next output beat is the first dictionary beat of
       a page received after the reset.
     - Continue, each with the order it latched
     - As ``rst_n`` alone
   * - APB accesses
     - Work as usual, CTRL writes included
     - An access pending at E4 is held and completes by R6, as one started
       from R1 (a CTRL write that changes SIGNED after its echo)
     - As ``prst_n`` alone
   * - CTRL
     - Kept. The clk domain holds its value from the first cycle after the
       reset.
     - Reset to 0. A page whose first beat is accepted 6 ``pclk`` cycles or
       more after ``prst_n`` falls is unsigned unless CTRL is written again.
     - Reset to 0
   * - STATUS flags
     - Kept. The flags of a page that completed less than 20 ``pclk`` cycles
       before ``rst_n`` fell may be lost.
     - Cleared. Flags of pages that complete later arrive with the next
       snapshot.
     - Cleared
   * - PAGES, ENTRIES, LAST_PAGE, BUSY
     - Keep their values while ``rst_n`` is low. They read 0 from the first
       snapshot after the release, and PAGES and ENTRIES count again from 0.
     - Read 0 until the first snapshot after the release, then the clk
       domain's values again (PAGES and ENTRIES are not restarted). The first
       snapshot can still be from before the reset.
     - 0
   * - First access after the reset
     - A beat offered from R1 on is accepted within 16 ``clk`` cycles of R1
     - An access started from R1 on completes by R6, CTRL writes after their
       echo
     - Both

A page whose first beat is accepted less than 6 ``pclk`` cycles after
``prst_n`` falls uses either 0 or the value of CTRL before the reset, including
a CTRL write that completed at E1 to E3.

**Power-up.** At power-up every flop and SRAM word can hold any value, so both
resets must be applied once, each for at least its minimum length. They can
come together or one after the other. Once ``rst_n`` has been applied, the
streams behave as after any reset, whatever the pclk domain holds, and a page
whose first beat is accepted before ``prst_n`` has acted takes the power-up
value of CTRL as its order. Once ``prst_n`` has been applied, the registers
read their reset values. When ``prst_n`` is released before ``rst_n`` has been
applied, the pclk side can capture status from the clk domain's power-up
state in between, so STATUS flags can be set without a page. PAGES, ENTRIES,
LAST_PAGE and BUSY are right again from the first snapshot after the release of
``rst_n``, but the flags stay set until they are cleared, so software that
releases ``prst_n`` first clears STATUS the same way, by writing 0xF while
``rst_n`` is low and at least 3 ``pclk`` cycles after it fell.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - CTRL write during a page
     - The page keeps the order latched at its first beat. The write applies
       to every page whose first beat is accepted after the write completes.
   * - CTRL write right before a first beat
     - If the write completed before the edge that accepts the beat, the page
       uses the new value, except within 6 ``pclk`` cycles after ``prst_n``
       falls (Resets). If the beat is accepted while the write is still
       pending, the order is free (old or new value).
   * - CTRL write while the clk domain is in reset
     - The write completes as usual, and the first page after the reset uses
       the new value.
   * - CTRL write while the pclk domain is in reset
     - The write is held until the reset ends, then completes, and CTRL keeps
       the written value.
   * - Two ranks for one index bank in one cycle
     - Both are queued, the first lane first, and written in later cycles.
       Their positions differ, so the index page does not depend on the
       order.
   * - ``s_axis_tvalid`` during padding and merge passes
     - ``s_axis_tready`` is low. The beat waits at the source and is accepted
       later as the next page's first beat.
   * - ``m_axis_tready`` low during a dictionary page
     - The beat is held. The page's last pass stalls, and nothing is lost or
       reordered.
   * - ``m_axis_tready`` low during an index page
     - The beat is held. The encoder stalls, and the next page's dictionary
       page waits for this index page's ``tlast``.
   * - Page longer than 1,024 values
     - The first 1,024 values form the page, the rest are dropped up to
       ``tlast``, and OVERLONG is set.
   * - Empty page
     - One null dictionary beat and the index page ``00``, and EMPTY is set.
   * - Any other ``tkeep`` pattern
     - As in the tkeep table. Both lanes are values, and KEEP_ERROR is set.
   * - Status read while a counter moves
     - The read returns one snapshot's value, never a mixture of two.
   * - STATUS write of 1 in the same cycle as a new flag
     - The set wins, and the flag stays 1. A flag set before that cycle is
       cleared, and one set after it sets the flag again.
   * - PAGES at 2^32 pages
     - Wraps to 0.
   * - ENTRIES past 2^32 - 1
     - Keeps the low 32 bits of the sum. A page that takes it past 2^32 - 1
       leaves the sum less 2^32, and PAGES still counts the page.


Scan
----

In functional operation ``scan_en`` and ``scan_mode`` are 0. With ``scan_mode``
at 1 both synchronized resets are held inactive, and with ``scan_en`` at 1 every
clock gate passes the clock. The 16 chains are stitched after the clock tree, chains
0 to 14 on ``clk`` and chain 15 on ``pclk``, and each shifts at 10 ns. The scan
flops have only an inverted output, so the data inverts at every flop along a
chain. After shift, both resets are applied before functional operation.
