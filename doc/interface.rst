Interface specification
=======================

Temuco-KVC scores the tokens of a KV cache by the attention weight that they
receive, and at the end of a segment keeps a configured number of them and
compacts both the scores and the K/V entries.  This document states everything
that is seen at the ports of ``temuco_kvc`` and of its partition ``kvc_head``.
A testbench can be written from it alone.

All ports are synchronous to the rising edge of ``clk``.  A transfer on a
valid/ready port takes place in a cycle in which both valid and ready are high.
Valid never waits for ready, and once high it stays high with its data
unchanged until the transfer.

Top-level ports
---------------

=====================  =====  ======  ==============================================
Port                   Dir    Width   Meaning
=====================  =====  ======  ==============================================
``clk``                in     1       clock, 1.15 or 1.2 GHz in function, 100 MHz in shift
``rst_n``              in     1       reset, active low, synchronous
``wt_valid``           in     1       weight beat valid
``wt_ready``           out    1       weight beat accepted (a register)
``wt_data``            in     1024    16 BF16 weights for each of 4 heads
``wt_row``             in     7       row (16-token group) that the beat scores
``cmd_valid``          in     1       command valid
``cmd_ready``          out    1       command accepted
``cmd_data``           in     64      command, see `Commands`_
``rsp_valid``          out    1       response or report valid
``rsp_ready``          in     1       response taken
``rsp_data``           out    64      response, see `Responses`_
``rd_req_valid``       out    1       K/V read request valid
``rd_req_ready``       in     1       K/V read request taken
``rd_req_addr``        out    38      64-byte beat address: page (37:6), beat (5:0)
``rd_req_tag``         out    9       head (8:7), staging slot (6:0)
``rd_rsp_valid``       in     1       K/V read response valid
``rd_rsp_ready``       out    1       K/V read response accepted
``rd_rsp_data``        in     512     one 64-byte beat
``rd_rsp_tag``         in     9       tag of the request that it answers
``wr_valid``           out    1       K/V write beat valid
``wr_ready``           in     1       K/V write beat taken
``wr_addr``            out    38      64-byte beat address: page (37:6), beat (5:0)
``wr_data``            out    512     one 64-byte beat
``wr_last``            out    1       last beat of its page to be sent
``wr_ack_valid``       in     1       page acknowledgement valid
``wr_ack_ready``       out    1       page acknowledgement accepted
``wr_ack_page``        in     32      physical page that the acknowledgement is for
``scan_en``            in     1       scan shift enable, test enable of every clock gate
``scan_in``            in     88      scan chain inputs
``scan_out``           out    88      scan chain outputs
=====================  =====  ======  ==============================================

The ``wt_``, ``cmd_`` and ``rsp_`` ports face the attention engine on the west
edge.  The ``rd_``, ``wr_`` and ``scan_`` ports, ``clk`` and ``rst_n`` face the
network-on-chip on the south edge.  Scan chains 16h to 16h+15 run through
``u_head<h>`` (h = 0 to 3), and chains 64 to 87 through the top.  In the RTL every
``scan_out`` bit is driven low, and the chains are stitched in the layout.

The block comes in two speed grades of one layout.  The ports' timing outside
the block is a share of the function period, counted from the mean clock
arrival at the block's registers, with a minimum of 0 on every port:

=========  =========  ===========================  ====================================
Grade      Period     ``wt_``, ``cmd_``, ``rsp_``  ``rd_``, ``wr_``, ``scan_``, ``rst_n``
=========  =========  ===========================  ====================================
1.15 GHz   869.5 ps   390 ps (45%)                 435 ps (50%)
1.2 GHz    833.3 ps   375 ps (45%)                 416.7 ps (50%)
=========  =========  ===========================  ====================================

In scan shift (10 ns) every port has 4 ns outside the block at either grade.

Weight beats
------------

Bits ``256h+16i+15`` to ``256h+16i`` of ``wt_data`` hold the BF16 weight of
token ``16*wt_row+i`` of head ``h`` (h = 0 to 3, i = 0 to 15).  Every accepted
beat is added to the scores of its row in all four heads.  A beat is in the
score store at most 9 cycles after the cycle in which it was accepted.

``wt_ready`` is low while the block is in reset or initializing, and during a
pause.  A pause is started by a *pausing command* (``COMPACT`` or
``READ_SCORE``): ``wt_ready`` is low in the cycle after any cycle in which such
a command is valid on ``cmd_``, accepted or not.  ``wt_ready`` rises in the
cycle after the command's response is first valid on ``rsp_``, whether or not it
has been taken, unless another pausing command is valid.  A beat accepted in
the command's own cycle is held in the input register and is added after the
pause, so it belongs to the segment that follows a compaction.  Otherwise ``wt_ready`` is high, so 64 token scores are
taken each cycle.

Weight conversion
~~~~~~~~~~~~~~~~~

Each BF16 weight (sign s, exponent e of 8 bits, fraction m of 7 bits) becomes a
24-bit unsigned fixed-point value f with 24 fraction bits (f = floor(w x 2^24)):

====================================  ==========================================
Input                                 f
====================================  ==========================================
s = 1 (every negative value, -0,      0
-inf and every NaN with s = 1)
e = 0 (zero and subnormals)           0
e = 255, m /= 0 (NaN)                 0
e = 255, m = 0 (+inf)                 0xFFFFFF
127 <= e <= 254 (w >= 1.0)            0xFFFFFF
110 <= e <= 126                       {1, m} shifted left by e - 110
1 <= e <= 109                         {1, m} shifted right by 110 - e (truncated)
====================================  ==========================================

Scores and ages
~~~~~~~~~~~~~~~

Each token slot holds a 24-bit score and an 8-bit age.  An accepted beat adds f
to the score of each of its 16 tokens, saturating at 0xFFFFFF, and adds 1 to
each age, saturating at 255.  The age counts every beat, whatever its weights.

Beats on one row meet in the accumulator.  Two beats on the same row, accepted
in consecutive cycles or with one cycle between them, both count: the result is
the same as if every beat had been added one at a time in the order of
acceptance.  Rows of successive beats are free.

Commands
--------

A command is one 64-bit word on ``cmd_data``.  Bits 63 to 60 are the opcode and
bits 57 and 56 the head h where the command names one.  Fields not listed are
ignored.

======  ==============  ================================================================
Code    Name            Arguments
======  ==============  ================================================================
0x0     ``NOP``         none
0x1     ``SET_BUDGET``  h, budget B (11:0), 0 to 2048
0x2     ``SET_WINDOW``  h, recent window W (11:0), 0 to 2048
0x3     ``SET_LENGTH``  h, token count L (11:0), 0 to 2048
0x4     ``SET_BASE``    pool base (31:0)
0x5     ``FREE_PUSH``   index A (15:0), index B (31:16), B valid (32)
0x6     ``MAP``         h, logical page (6:0)
0x7     ``COMPACT``     none (all four heads)
0x8     ``RELEASE``     none (all four heads)
0x9     ``LOOKUP``      h, generation (8:7), logical page (6:0)
0xA     ``STATUS``      none
0xB     ``READ_SCORE``  h, slot (10:0)
0xC     ``SET_SINK``    h, sink count K (11:0), 0 to 2048
======  ==============  ================================================================

Every command receives exactly one response, and responses leave in command
order.  An accepted ``COMPACT`` or ``RELEASE`` also causes a report later, when
its work ends, and the report always follows the command's own response (see
`Reports`_).  A refused one causes no report.  Reports and responses share
``rsp_`` and otherwise interleave freely.

A response is loaded on ``rsp_`` only when the port is free, and the next
command is accepted only after that, so while a response or report waits
untaken on ``rsp_`` at most one more command is accepted.  The engine must
take responses and reports without waiting for ``cmd_ready``, ``wt_ready`` or
the acceptance of a command of its own, or the block stops.

Configuration, budget, window, length and sinks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After reset every head has B = 0, W = 0, L = 0, K = 0, current generation 0
and no unreleased generation, and the pool base is 0.  A value above 2048 in
``SET_BUDGET``, ``SET_WINDOW``, ``SET_LENGTH`` or ``SET_SINK`` is refused with
``BAD_ARG`` and changes nothing.  K is the head's count of attention-sink
tokens, the first tokens of a sequence, which every later query attends to.
Up to K of them survive each compaction whatever their score (see
`Compaction`_), and a compaction leaves K as it is.  Tokens at slots L and above are not valid: they are
scored, but never survive a compaction.

Free list and pool
~~~~~~~~~~~~~~~~~~

The free list is a first-in first-out queue of up to 1,024 page indices of 16
bits.  A page index i stands for physical page ``base + i`` (modulo 2^32),
where base is the pool base at the time the page is handed out.  After reset the
list is empty.  ``FREE_PUSH`` appends index A, then index B if bit 32 is set.
If the list has no room for all of them, the command is refused with ``FULL``
and appends nothing.  Pages leave the list in the order in which they entered
it, whichever unit takes them.  After a base change, a released page that does
not lie within base to base + 65,535 goes back to the list as a different page,
which can name a page already listed or mapped.

Pages and generations
~~~~~~~~~~~~~~~~~~~~~

A token's K/V entry is 256 bytes, four 64-byte beats.  Token slot s of a head
lies in logical page ``s >> 4``, at beats ``4*(s & 15)`` to ``4*(s & 15)+3`` of
that page.  A page is 4 KB, 64 beats.  Each head keeps its K/V data in one of
four generations (0 to 3) and maps logical pages of a generation to physical
pages through the page map.  The entry for head h, generation g, logical page p
is at index ``{h, g, p}`` (11 bits), and holds:

==========  ======  ==========================================================
Bits        Field   Meaning
==========  ======  ==========================================================
38          valid   the entry maps a page
37          last    the page holds the generation's last survivor
36:32       count   tokens in the page, 1 to 16
31:0        page    physical page
==========  ======  ==========================================================

After reset every entry is 0.

``MAP`` takes a page from the free list and writes the entry of (h, current
generation, p) as valid, last 0, count 16, and that page.  The response carries
the page.  With an empty free list it is refused with ``NO_PAGES``.  ``MAP``
waits, with ``cmd_ready`` low, while a K/V move runs or a release walk is
pending or running.

The engine writes the K/V data of appended tokens itself.  After a compaction
with S survivors, pages 0 to ``ceil(S/16)-1`` of the new generation belong to
the move.  The engine may map only later pages, and may write appended tokens
into the move's partly filled last page only after the ``COMPACT_DONE`` report,
from which point that page's entry is valid (see ``LOOKUP``).

``LOOKUP`` returns the entry of (h, g, p) in its payload (38:0).

Compaction
~~~~~~~~~~

``COMPACT`` compacts all four heads.  It waits with ``cmd_ready`` low while an
earlier compaction's K/V move runs or a release walk is pending or running, and
until the ``COMPACT_DONE`` of the previous accepted ``COMPACT`` is valid on
``rsp_``.  It is accepted at the earliest in the cycle after that report is
first valid, and then is decided at once:

- It is refused with ``NOT_RELEASED`` if any head still has an unreleased
  generation.
- It is refused with ``NO_PAGES`` if the free list holds fewer pages than the
  sum over the heads of ``ceil(min(L, B+W)/16)``.
- Otherwise it is accepted, and its ``OK`` response is sent when the score
  passes of all four heads have ended.

A refusal changes no score, length or generation.  The pause ends with the
response as stated in `Weight beats`_, and a beat held in the input register is added to the current
segment, which continues.

Once accepted, every beat accepted before the command's first valid cycle is in
the store before the first score is read.  Each head then selects its survivors
from L, B, W and K as they stood when the command was accepted:

- Slots ``max(0, L-W)`` to ``L-1`` form the recent window and always survive.
- Slots 0 to ``L-W-1`` are the candidates; there are ``C = max(0, L-W)``.
- The first ``K' = min(K, B, C)`` candidates, slots 0 to ``K'-1``, are the
  sinks, and survive ahead of the selection.  The other candidates, slots
  ``K'`` to ``C-1``, are the remaining candidates, and the selection below
  runs on them with the budget ``B' = B - K'``.  With K = 0 every candidate
  is a remaining candidate and B' = B.
- If ``B' >= C - K'`` every candidate survives.  Otherwise each remaining
  candidate's score is placed in a bin: bin 0 for a score of 0, else
  ``1 + 2p + b``, where p is the position of the score's leading one (0 to
  23) and b the bit below it (0 when p = 0).  There are 49 bins, and bin 2 is
  never used.  The threshold bin T is the highest bin for which the remaining
  candidates in bins T and above number at least B'.  Every remaining
  candidate above bin T survives, and so do the first ``B' - (number above
  T)`` remaining candidates of bin T, in slot order.  With B' = 0 no remaining
  candidate survives.

The survivor count is ``S = min(B, C) + min(W, L)``.  Survivors keep their
order: the survivor with the j-th lowest old slot moves to new slot j, with its
score and age.  Slots S to 2047 are cleared to score 0 and age 0, and the head's
length becomes S.  The weight port reopens with the ``OK`` response, as stated
in `Weight beats`_.  No command is accepted while the score passes run.

Each head's current generation g advances to ``g+1`` (modulo 4), and g becomes
its unreleased generation.  The K/V move then copies the entries of the
survivors.  For survivor j with old slot s and each beat k (0 to 3):

- the block reads beat ``4*(s & 15)+k`` of old logical page ``s >> 4``,
  translated through the entry (h, g, ``s >> 4``);
- and writes it to beat ``4*(j & 15)+k`` of new logical page ``j >> 4`` of
  generation g+1.

A read of a page whose entry is not valid is sent to the page that the entry
holds, and sets the sticky ``unmapped`` flag of ``STATUS``.

Each new page takes the next page of the free list when its first beat reaches
the page-write merger, so pages of different heads can appear on ``wr_`` out
of list order.
Each beat is written exactly once, beats of a page in any order, and
``wr_last`` is set on the beat that completes the page: 64 beats, or
``4*(S - 16*floor(S/16))`` beats for a partly filled last page.  When the
page's acknowledgement arrives, the entry (h, g+1, p) is written valid, with
``last`` set on the last page of the move and ``count`` the survivors in the
page.  When every page of every head has been acknowledged, ``COMPACT_DONE``
is reported.  A head with S = 0 moves nothing.

Release
~~~~~~~

``RELEASE`` waits with ``cmd_ready`` low while an earlier release walk is
pending or running.  It is refused with ``NONE_TO_RELEASE`` unless some head
has an unreleased generation.  Otherwise it is accepted at once.  Its walk starts when
no K/V move runs: for each head in turn from 0 to 3 with an unreleased
generation u, and each logical page p from 0 to 127 in ascending order whose
entry (h, u, p) is valid, the index
``page - base`` (low 16 bits) is appended to the free list and the entry's
valid bit cleared, leaving its other fields.  The head then has no
unreleased generation.  An index that finds the free list full is dropped,
which can only happen when the engine has pushed more indices than it
released.  At the end of
the walk ``RELEASE_DONE`` is reported with the number of entries cleared.

Score read
~~~~~~~~~~

``READ_SCORE`` returns the age (31:24) and score (23:0) of slot s of head h,
including every beat accepted before the command's first valid cycle.

Status
~~~~~~

``STATUS`` returns:

======  ==========================================================
Bits    Field
======  ==========================================================
7:0     current generation of heads 3 to 0, two bits each
11:8    unreleased generation present, heads 3 to 0
12      K/V move running
13      release walk pending or running
14      unmapped: a move read a page whose entry was not valid
25:15   free list count, 0 to 1024
======  ==========================================================

Responses
---------

=======  ===============================================================
Bits     Field
=======  ===============================================================
63:60    opcode of the command answered, or 0xE and 0xF for reports
59:56    status
55:0     payload; 0 where none is stated
=======  ===============================================================

======  ===================  =================================================
Code    Status               Meaning
======  ===================  =================================================
0       ``OK``
1       ``BAD_OPCODE``       opcode 0xD to 0xF
2       ``BAD_ARG``          value above 2048
3       ``NOT_RELEASED``     ``COMPACT`` with an unreleased generation
4       ``NO_PAGES``         free list too short for ``MAP`` or ``COMPACT``
5       ``FULL``             ``FREE_PUSH`` into a full list
6       ``NONE_TO_RELEASE``  ``RELEASE`` with nothing to release
======  ===================  =================================================

Payloads: ``MAP`` the physical page (31:0); ``LOOKUP`` the entry (38:0);
``STATUS`` as above; ``READ_SCORE`` age and score (31:0).

Reports
-------

========  =================  =====================================================
Opcode    Report             Payload
========  =================  =====================================================
0xE       ``COMPACT_DONE``   survivor counts S of heads 3 to 0, 12 bits each (47:0)
0xF       ``RELEASE_DONE``   entries cleared (10:0)
========  =================  =====================================================

The status field of a report is ``OK``.

K/V read and write ports
------------------------

Each head issues its read requests in order of the beat index ``n = 4j+k``.
The tag carries the head and the staging slot ``n mod 128``.  A request for beat
n is issued only after beat ``n-128`` of that head has left the partition for
the merger.  The merger holds at most two beats a head, so the beats of a head
that are requested but not yet on ``wr_`` span at most 130 beat indices and
touch at most four new pages, for which the merger keeps four page records a
head.
Responses may return in any order and are placed by their tag alone.  Heads
share the request port in round-robin order, and beats of different heads
interleave freely on ``wr_``.  Response data bits ``128w+127`` to ``128w`` hold
the beat's word w; the beat is written with the same layout.

The network must acknowledge every page whose ``wr_last`` it has received, with
the page number from that beat's address, exactly once.

Requests that meet
------------------

================================  ==================================================
Case                              Outcome
================================  ==================================================
Same row at distance 1 and 2      both beats counted, in order of acceptance
Store read and write of one row   no conflict is visible: forwarding covers the
                                  accumulator, and the compactor writes only rows
                                  that it has read
Page map port                     move translations, acknowledgement writes,
                                  ``MAP``, ``LOOKUP`` and the release walk take
                                  turns; the order is free.  Commands act on
                                  the map in command order, so a ``LOOKUP``
                                  after a ``MAP`` of the same entry returns the
                                  ``MAP``'s entry.  A ``LOOKUP`` of an entry
                                  being acknowledged returns either value
Free list push and pop            both in one cycle are allowed; FIFO order holds
``FREE_PUSH`` during a walk       the order of the command's and the walk's
                                  indices in the list is free
Staging slots                     one beat a slot, freed when the beat is sent
Shared read and write ports       round robin between heads; order is free
Compaction during a move          ``COMPACT`` waits for the move's acknowledgements
Release during a move             the walk waits for the move to end
================================  ==================================================

Reset
-----

``rst_n`` must be held low for at least 4 cycles.  A transfer in the cycle in
which ``rst_n`` is first low is still accepted, and is then discarded by the
reset like any other state.  From the next cycle every ready output and
``rsp_valid``, ``rd_req_valid`` and ``wr_valid`` are low.  Every state is
then as after power-up reset: all ready outputs low from the first edge at
which ``rst_n`` is sampled low until the block has left reset and cleared the
score store and the page map (about 2,060 cycles), lengths, budgets,
windows, sink counts and pool base 0, generations 0, free list empty, no move
or walk running, the ``unmapped`` flag clear.  No response or report is pending.  The block never accepts a
transfer on any port while the logic behind it is in reset.

Reads and acknowledgements that were outstanding at a reset are lost: the
network may still deliver them after reset, and the block accepts and drops
any read response whose slot is not waiting and any acknowledgement that
matches no page being written.  The network must deliver them after the
ports reopen and before the first ``COMPACT`` after the reset is accepted,
because until then no staging slot waits and no page is being written, so every
late response and acknowledgement is accepted and dropped.  Later, a response
is placed by its tag alone and could be taken for the answer to a new request.  The move that was running is abandoned, and
its pages are not returned to the free list.

Partition ports
---------------

``kvc_head`` is the partition that scores and compacts one head.  Its ports
are all on its south edge.  Every output is driven by a register and every
input is registered where it enters, except ``clk`` and ``scan_en``.

=====================  =====  ======  ==============================================
Port                   Dir    Width   Meaning
=====================  =====  ======  ==============================================
``clk``                in     1       clock
``rst_n``              in     1       reset from the top, registered there
``scan_en``            in     1       scan shift enable
``scan_in``            in     16      scan chain inputs
``scan_out``           out    16      scan chain outputs
``wt_valid``           in     1       weight slice valid
``wt_row``             in     7       row
``wt_data``            in     256     16 BF16 weights
``cfg_valid``          in     1       head command valid
``cfg_op``             in     3       head command
``cfg_data``           in     12      argument
``sts_ready``          out    1       out of reset and store cleared
``sts_pass_done``      out    1       one-cycle pulse: compaction passes ended
``sts_survivors``      out    12      S, valid with ``sts_pass_done``
``sts_move_done``      out    1       one-cycle pulse: last beat of the move sent
``sts_score_valid``    out    1       one-cycle pulse: score read result
``sts_score_data``     out    32      age (31:24) and score (23:0)
``rq_valid``           out    1       read request
``rq_page``            out    7       old logical page
``rq_beat``            out    6       beat in the page
``rq_slot``            out    7       staging slot
``rq_credit``          in     1       one request credit returned
``rw_valid``           in     1       read response word
``rw_slot``            in     7       staging slot
``rw_word``            in     2       word of the beat
``rw_data``            in     128     data
``ww_valid``           out    1       write word
``ww_page``            out    7       new logical page
``ww_beat``            out    6       beat in the page
``ww_word``            out    2       word of the beat
``ww_beats``           out    7       beats in this page, 4 to 64
``ww_data``            out    128     data
``ww_credit``          in     1       one word credit returned
=====================  =====  ======  ==============================================

Head commands on ``cfg_op``: 0 set budget, 1 set window, 2 set length, 5 set
sink count (each with the value on ``cfg_data``, at most 2048), 3 start
compaction, 4 read score (slot on ``cfg_data`` 10:0); 6 and 7 are not sent.
The top sends a start or a read only when no beat is in the head's
accumulator pipeline, at least five cycles after the head's last
``wt_valid``.  The head answers a start with
``sts_pass_done``, and with ``sts_move_done`` once it has sent all words of the
move (at once when S = 0), and a read with ``sts_score_valid``.

The head starts with 4 request credits and 8 word credits.  It sends a request
or a word only while it holds a credit, and the top returns one when it has
passed the request or word on.  The four words of a beat are sent in
consecutive cycles, word 0 first, and the top sends the four words of a read
response in consecutive cycles, word 0 first.  The head accepts a read-response word in
every cycle.  A word for a slot that is not waiting is dropped.

Revisions
---------

=========  ====================================================================
Release    Change
=========  ====================================================================
1.0 - 1.3  The commands 0x0 to 0xB and the head commands 0 to 4.
1.4        ``SET_SINK`` (0xC) and head command 5: the first
           ``K' = min(K, B, C)`` candidates of a head survive each compaction
           ahead of the selection (attention-sink tokens).  ``BAD_OPCODE`` now covers 0xD to 0xF.  No port changes.
1.5        A ``RELEASE_DONE`` always follows the response of its own
           ``RELEASE``.
1.6        ``COMPACT`` waits for the previous compaction's ``COMPACT_DONE``,
           so every report carries its own compaction's counts.
=========  ====================================================================
