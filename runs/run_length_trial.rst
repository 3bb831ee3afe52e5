Run length against the planned size
===================================

Runs ``trial-rl4``, ``trial-rl8`` and ``trial-rl16``: commit 5cd9b0a through
the same flow, with RUN_LENGTH given to synthesis as 4, 8 and 16. The
specification sets RUN_LENGTH to the value whose trial placement comes
nearest 50,000 placed cells (DR-10).

Result
------

==========  ============  ==========  ============  ===========  =========  ============
RUN_LENGTH  synthesized   registers   placed cells  core (um)    WNS (ps)   from 50,000
==========  ============  ==========  ============  ===========  =========  ============
4           42,349        11,319      49,682        219.3x137.2  +75.3      -318
8           53,749        14,328      62,000        231.1x144.5  +67.9      +12,000
16          85,661        23,338      100,745       262.7x164.2  +49.7      +50,745
==========  ============  ==========  ============  ===========  =========  ============

RUN_LENGTH 4 is clearly the nearest, 318 cells under the planned size, where
8 lies 24% over. The run former's bitonic network grows faster than the run
length: 3 register stages of 2 compare-exchanges at 4, 6 stages of 4 at 8 and
10 stages of 8 at 16, each stage holding the whole set of 75-bit elements.
Placement adds about a sixth on top of synthesis at every length, mostly
buffers for the 100 ps transition limit. RUN_LENGTH 16 lands over the
ceiling of 100,000 cells and is out.

All three meet the clock after placement with ideal clocks, and all three
pass the floorplan check, with the same floorplan rules scaled to their area.

What followed
-------------

RUN_LENGTH was set to 4 (commit e966b2a), the length nearest the planned size.
It adds a merge pass. The requirements add 512 cycles for each halving of the
run length, so their 4,200 cycles a page at RUN_LENGTH 8 become 4,712 at 4. The testbench then measured
4,286 cycles a page on the workload with 16-entry scatter queues, 4,174 with
32 entries, and 4,173 on the pattern pages once the encoder's early finish on
uniform pages was removed (commit 2f83c05). The one-bank pages, whose sorted
order fills one index bank at a time, measure 4,633: over the locked 4,200,
within the 4,712 that the requirements give at this run length.

Not checked
-----------

Counts are from placement, before the clock tree and routing, which add
buffers.
