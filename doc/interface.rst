Kobellite-HQR interfaces
========================

This note gives what is seen at the ports and registers of ``hqr_top`` and of
the node tile ``hqr_node``. Cycle numbers count ``clk`` cycles. A signal is
"present in cycle t" when it is stable before the rising edge that ends cycle
t, which is where the receiving register samples it.

Top ports
---------

=====================  ====  =====  ========  ====================================
Port                   Dir   Width  Clock     Meaning
=====================  ====  =====  ========  ====================================
``clk``                in    1                core clock, 1.0 GHz
``rst_n``              in    1      clk       core reset, active low
``chain_in_valid``     in    1      clk       beat valid
``chain_in_tag``       in    4      clk       job number (read at the first beat)
``chain_in_data``      in    64     clk       beat, entry 2b in bits 31:0
``chain_out_valid``    out   1      clk       beat valid
``chain_out_tag``      out   4      clk       job number, on every beat of a job
``chain_out_data``     out   64     clk       beat
``rows_tvalid``        in    1      clk       AXI4-Stream TVALID
``rows_tready``        out   1      clk       AXI4-Stream TREADY
``rows_tdata``         in    128    clk       four Q1.15 entries
``rows_tlast``         in    1      clk       last beat of a packet
``rows_tdest``         in    3      clk       node number
``rows_tuser``         in    4      clk       job number
``refl_req_valid``     in    1      clk       read request valid
``refl_req_ready``     out   1      clk       read request accepted
``refl_req_addr``      in    11     clk       node in bits 10:8, word in 7:0
``refl_rsp_valid``     out   1      clk       read data valid
``refl_rsp_data``      out   64     clk       read data
``reg_clk``            in    1                register port clock, 100 MHz
``reg_rst_n``          in    1      reg_clk   register port reset, active low
``reg_req``            in    1      reg_clk   request level
``reg_write``          in    1      reg_clk   1 for a write
``reg_addr``           in    8      reg_clk   register word address
``reg_wdata``          in    32     reg_clk   write data
``reg_ack``            out   1      reg_clk   acknowledge level
``reg_rdata``          out   32     reg_clk   read data, valid while ``reg_ack`` is high
``scan_en``            in    1                scan shift enable
``scan_in``            in    38               scan chain inputs
``scan_out``           out   38               scan chain outputs
=====================  ====  =====  ========  ====================================

Scan chain 4n + c is chain c of node n. Chains 32 to 36 are the top's own
chains in ``clk`` and chain 37 is its chain in ``reg_clk``. In functional
mode ``scan_en`` is low. The tester changes ``scan_en`` only while both
clocks are held, at least one shift period (5 ns) after the last edge and
before the next, because the flow gives its fan-out five core cycles.

Chain
-----

A job is 22 consecutive beats with ``chain_in_valid`` high, formatted as in
the plan. The chip forwards each accepted job to its chain output after a
fixed delay, as 22 consecutive beats with the job number on
``chain_out_tag``. The chain has no backpressure.

========================================  =========================================
Arrival                                   Outcome
========================================  =========================================
first beat at least ``JOB_INTERVAL``      accepted, numbered, forwarded
cycles after the last accepted job's
first beat, or the first job after reset
first beat sooner than that               dropped whole, number used,
                                          ``STATUS.chain_early`` set
gap inside an accepted job                zero beats fill the job up to beat 21,
                                          ``STATUS.chain_gap`` set, the job's later
                                          beats are discarded without a number
more than 22 consecutive valid beats      beat 22 starts a new job, which is
                                          dropped as early
beats while ``rst_n`` is low, and after   ignored, without a number, until
it until ``chain_in_valid`` is seen low   ``chain_in_valid`` has been low for one
                                          cycle
========================================  =========================================

A job's beats belong to it until 22 have arrived or ``JOB_INTERVAL`` cycles
have passed since its first beat, whichever comes first. ``JOB_INTERVAL`` is
416 cycles at two lanes and 740 at one.

With ``CTRL.chain_first`` = 1 the chip numbers jobs itself, 0 for the first job
after reset and one more (modulo 12) for every later job, counting every job
since reset (modulo 12), those numbered from ``chain_in_tag`` and dropped
ones included, and ignores ``chain_in_tag``. With ``CTRL.chain_first`` = 0 it takes
each job's number from ``chain_in_tag`` at its first beat. A change of
``CTRL.chain_first`` applies from the next first beat.

Channel rows
------------

The rows input is an AXI4-Stream slave. A packet carries one node's rows for
one job: 18 beats, TLAST on the last, ``rows_tdest`` the node and
``rows_tuser`` the job number, both taken from the first beat. Packets are not
interleaved. ``rows_tready`` is registered. It is low from the cycle after
``rst_n`` is first sampled low until the reset has ended, and rises 3 cycles
after ``rst_n`` does; a beat taken in that first cycle is abandoned.

- The stream sustains one beat every two cycles into one feeder. It stalls
  while the head packet's feeder has no credit, and so does every packet
  behind it. Beats are taken into a buffer of four, and ``rows_tready``
  stays high, or high every other cycle, while that buffer can take a beat:
  it falls once four beats wait, not when the head's feeder runs out of
  credit. A feeder can run out of credit only while its node loads its rows
  or a packet waits for the served slot to be read, from node n's start to
  45 cycles after it.
- A TLAST before beat 17, or none on beat 17, drops the packet and sets
  ``STATUS.rows_framing``. The next beat starts a new packet. Such a packet
  may also set ``STATUS.rows_overflow``.
- A feeder holds seven packets. A packet is committed once its last word is
  in the SRAM: at most 12 cycles after its last beat is taken, or 46 if node
  n loads its rows in between (36 words, which have the SRAM first).
- A packet replaces a committed slot with the same job number. It is written
  into a free slot, and the older packet is freed when it commits. With no
  other slot free it is written into the slot that it replaces, whose older
  packet is then lost: node n starting that job while it is written gets
  36 zero words and ``UNDERRUN``. A packet that finds neither a free slot nor
  a committed slot of its number is dropped and sets ``STATUS.rows_overflow``,
  except that it waits in the feeder's FIFO from the cycle after node n's
  start until the slot being served has been read.
- The feeder judges a packet by the numbers of the jobs that node n starts,
  modulo 12. A packet is late if, when it commits, the last job that node n
  has started has the packet's number or one 1 to 4 above it. A late packet is
  discarded at once and sets ``STALE`` bit n. No packet is late before node
  n's first start after reset. A committed packet is discarded, setting
  ``STALE`` bit n, when node n starts a job whose number lies 1 to 5 above its
  own.
- The source must send node n's packet for job j after node n has started a
  job whose number lies 1 to 7 below j, and early enough to commit before node
  n starts job j. Every job that node n starts after the commit and before job
  j must lie 1 to 6 below j. With consecutive numbers the packet goes after
  job j-7 has started.
- With numbers from ``chain_in_tag``, numbers can be missing and job j-7 may
  never start. Call the jobs just before job j whose numbers lie 1 to 6 below
  j its window. If the job before the window lies 7 below j, the packet may go
  once node n has started that job. Otherwise it must wait until node n has
  started the first job of the window.
- After a jump of more than seven numbers (8 to 11 above the last job, or the
  same number again), the first job after the jump has an empty window, and
  its packet can't be used. Committed after node n has started the job before
  it, the packet is late, and committed earlier, it is discarded at that
  start. The job runs on zero rows and sets ``UNDERRUN`` bit n.

Feeder
------

Each feeder serves its node. When the node starts job j (``rows_start`` with
``rows_tag`` = j):

=======================================  ===================================
Feeder state at ``rows_start``           Outcome
=======================================  ===================================
committed slot with number j             its 36 words are returned, the slot
                                         is freed
committed slots 1 to 5 jobs before j     discarded, ``STALE`` bit n set
(modulo 12)
no committed slot with number j          36 zero words are returned,
(including a packet still being          ``UNDERRUN`` bit n set
written)
packet for job j that commits after      discarded at once, ``STALE`` bit n
node n started job j                     set
=======================================  ===================================

Node reads of the SRAM have priority over stream writes: a write waits in the
feeder's FIFO during a read burst, and no write is lost.

Reflector read port
-------------------

A request is accepted in a cycle in which ``refl_req_valid`` and
``refl_req_ready`` are both high. ``refl_req_addr`` holds the node in bits
10:8 and the store word in bits 7:0: job J of node n lies at words
40 (J mod 6) to 40 (J mod 6) + 39, in the order of the reflector words in the
plan. Words 240 to 255 read as zero. ``refl_req_ready`` is registered. It is
low from the cycle after ``rst_n`` is first sampled low until the reset has
ended, and rises 3 cycles after ``rst_n`` does; it can also fall while
earlier requests are unanswered. Responses due up to 2 cycles after the cycle
in which ``rst_n`` is first sampled low still come; the other requests
accepted before the reset are dropped unanswered.

Each accepted request reads its store in one cycle, its read cycle, and returns
the word as the store holds it at the start of that cycle, that is with every
word that node n presented to the store in earlier cycles. ``refl_rsp_valid``
is high for one cycle exactly 5 cycles after the read cycle, with the word on
``refl_rsp_data``, so responses keep request order. A request accepted in
cycle a reads in cycle a + 5, or in the cycle after the read cycle of the
request accepted before it if that is later. A read of words 240 to 255 takes
its read cycle in the same way but reads no store.

Node n's writes have priority over reads of store n. A read whose read cycle
is a cycle in which node n presents any word to store n is issued again, and
its read cycle moves 8 cycles later (again if that cycle is a write cycle too).
Every request accepted after it is issued again as well, and its read cycle
follows from the new one by the rule above. For example, with no request
outstanding a read accepted in cycle a reads in a + 5 and answers in a + 10.
If node n writes store n in a + 5, it reads in a + 13 and answers in a + 18,
and a request accepted in a + 1 reads in a + 14.

=========================================  ===================================
Contention                                 Outcome
=========================================  ===================================
read cycle of a read of store n in which   the read is issued again and reads 8
node n presents a word to store n          cycles later, every later request
                                           follows it again
read of a word that node n writes after    the old word
the read cycle
read of a word that node n wrote before    the new word
the read cycle
requests to different stores               responses keep request order
=========================================  ===================================

Node n presents the 5 words of column k to its store in 5 consecutive cycles,
starting ``REFL_COLUMN[k]`` cycles after the cycle in which the job's first
beat is present at the node's chain input. At the top that is cycle t + 3 + n L
for a job whose first beat is present on ``chain_in`` in cycle t. The store
takes each word at the end of the cycle in which it is presented. Of a job
that ``rst_n`` cuts, the words that node n presents up to the cycle after the
one in which ``rst_n`` is first sampled low are written, and no later ones;
every other word of the store keeps its value. The first
and last of these cycles, ``REFL_FIRST`` and ``REFL_LAST``, bound the read
window of each store that the plan gives.

==========  ======================  ======================
Column k    ``REFL_COLUMN[k]``,     ``REFL_COLUMN[k]``,
            cycles (two lanes)      cycles (one lane)
==========  ======================  ======================
0           42 (``REFL_FIRST``)     42 (``REFL_FIRST``)
1           108                     176
2           172                     303
3           227                     412
4           273                     503
5           318                     576
6           356                     638
7           393 (word 39 in 397,    684 (word 39 in 688,
            ``REFL_LAST``)          ``REFL_LAST``)
==========  ======================  ======================

Register port
-------------

The host drives ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` from
``reg_clk`` and holds them stable while ``reg_req`` is high. The handshake is
four-phase:

1. The host raises ``reg_req``.
2. The chip executes the access in ``clk`` and raises ``reg_ack``; for a read,
   ``reg_rdata`` is valid from then until ``reg_ack`` falls.
3. The host drops ``reg_req``.
4. The chip drops ``reg_ack``. The host may then raise ``reg_req`` again.

``reg_ack`` never falls while ``reg_req`` is high. While ``reg_rst_n`` is low,
``reg_ack`` and ``reg_rdata`` are low and a request is not taken. While
``rst_n`` is low, a request waits and is executed after the reset ends.

==================================  ==========================================
Reset during an access              Outcome
==================================  ==========================================
``rst_n`` alone, before the         the access is executed once after the
acknowledge is seen                 reset ends, on the reset register values
``rst_n`` alone, after the          the access completes with its data; if
acknowledge is seen                 ``reg_req`` is still high when the reset
                                    ends it is executed once more, so a write
                                    ends as written or as the reset value; a
                                    fall of ``reg_req`` in the last two
                                    ``reg_clk`` periods of the reset may
                                    count either way
``reg_rst_n`` alone                 the access is abandoned; a write may or may
                                    not have taken effect; the next access
                                    starts once both sides are idle
both                                the access is abandoned
==================================  ==========================================

An acknowledge that rises within three ``reg_clk`` periods after ``rst_n``
falls belongs to an access executed before the reset, which completes with
its data.

Minimum reset lengths: ``rst_n`` at least 48 cycles of ``clk`` and at least
four ``reg_clk`` periods plus 8 cycles of ``clk``; ``reg_rst_n`` 4 cycles of
``reg_clk``.

Registers
~~~~~~~~~

Addresses are word addresses on ``reg_addr``. Unlisted addresses read as zero
and ignore writes. Bits not listed read as zero and ignore writes. W1C bits
are cleared by writing 1.

=======  ==============  ======  ===========  ============================================
Addr     Name            Access  Reset        Fields
=======  ==============  ======  ===========  ============================================
0x00     ``ID``          RO      0x4851_0201  [31:16] 0x4851, [15:8] ``LANES``,
                                              [7:0] version 1
0x01     ``CTRL``        RW      0x0000_0001  [0] ``chain_first``
0x02     ``STATUS``      W1C     0            [0] ``chain_gap``, [1] ``chain_early``,
                                              [2] ``rows_framing``, [3] ``rows_overflow``
0x03     ``UNDERRUN``    W1C     0            [7:0] node n had no matching packet
0x04     ``STALE``       W1C     0            [7:0] node n discarded an older packet
0x05     ``JOBS``        RO      0            [15:0] jobs accepted at the chain input,
                                              [31:16] jobs dropped there
0x06     ``SCRATCH``     RW      0            [31:0] free
0x08+n   ``NODE_JOBS``   RO      0            [15:0] jobs completed by node n (n = 0..7)
=======  ==============  ======  ===========  ============================================

Counters wrap. A sticky bit set in the same cycle as a write of 1 to it stays
set. An access executed in ``clk`` this many cycles or more after an event
sees it:

==========================  ======  ===========================================
Bit or count                Cycles  Counted from
==========================  ======  ===========================================
``JOBS``,                   5       the cycle in which the job's first beat is
``STATUS.chain_early``              present on ``chain_in``
``STATUS.chain_gap``        5       the cycle of the first missing beat
``UNDERRUN``, ``STALE``     4       node n's start (``rows_start`` of the
                                    tile)
``STALE`` (late packet)     3       the packet's commit
``STATUS.rows_framing``     8       the cycle in which the beat that makes
                                    the packet bad is taken (a TLAST before
                                    beat 17, on beat 0 too, or beat 17
                                    without TLAST)
``STATUS.rows_framing``     54      the latest start (``rows_start`` of the
                                    tile) of node n, or of the node of a
                                    packet with one of the three beats
                                    taken just before the bad beat, that
                                    lies from 45 cycles before the bad beat
                                    to 2 cycles after it, n being the bad
                                    packet's node; where such a start
                                    exists, the later of the two rows holds
``STATUS.rows_overflow``    3       the packet's first word leaving the
                                    feeder's FIFO
``NODE_JOBS``               2       the end of node n's busy time
                                    (``stat_job_done`` of the tile)
==========================  ======  ===========================================

Node tile
---------

All ports are in ``clk``. Every output comes straight from a register and
every input goes straight into one.

=====================  ====  =====  ===========================================
Port                   Dir   Width  Meaning
=====================  ====  =====  ===========================================
``clk``, ``rst_n``     in    1      clock and reset (reset registered once)
``chain_in_valid``     in    1      beat valid
``chain_in_tag``       in    4      job number, read at the first beat
``chain_in_data``      in    64     beat
``chain_out_valid``    out   1      beat valid
``chain_out_tag``      out   4      job number on every beat
``chain_out_data``     out   64     beat
``rows_start``         out   1      job start, one cycle
``rows_tag``           out   4      job number with ``rows_start``
``rows_valid``         in    1      feeder word valid
``rows_data``          in    64     feeder word (Q1.15 pair)
``refl_valid``         out   1      reflector word valid
``refl_data``          out   64     reflector word
``stat_job_done``      out   1      one cycle at the end of the busy time
``stat_busy``          out   1      high from cycle t+2 to the busy end
``scan_en``            in    1      scan shift enable
``scan_in``            in    4      scan chain inputs
``scan_out``           out   4      scan chain outputs
=====================  ====  =====  ===========================================

With the job's first beat present on ``chain_in`` in cycle t:

- ``rows_start`` is high in cycle t+2 with the job number on ``rows_tag``;
- the feeder's 36 words are present in cycles t+10 to t+45
  (``ROWS_DELAY`` = 8 after ``rows_start``);
- the busy time ends 404 cycles after t at two lanes and 699 at one (at
  most ``JOB_INTERVAL``), with ``stat_job_done`` high in that cycle;
- the first output beat is present in cycle t+L, where L is the node latency,
  407 cycles at two lanes and 702 at one, the same for every job and at most
  ``JOB_INTERVAL`` + 32.

The next job's first beat may come ``JOB_INTERVAL`` cycles after t, while
the previous job is still streaming out. Because the tile registers
``rst_n`` once, the first beat after a reset may come no sooner than the
second cycle in which ``rst_n`` is high at the tile's port.

At the top, a beat present on ``chain_in`` in cycle t is present at node 0's
input in cycle t+3, node n+1 sees node n's output in the same cycle as node
n drives it, and node 7's output is present on ``chain_out`` one cycle later.
A job's first beat therefore leaves the chip 8 L + 4 cycles after it arrived.
