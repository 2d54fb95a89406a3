Kobellite-HQR design plan
=========================

Kobellite-HQR factors the uplink channel of 64 antennas and 8 users into an
upper-triangular R and the rotated receive vector z = Q^H y. Eight identical
node tiles (``hqr_node``, instances ``u_node_0`` to ``u_node_7``) form a chain
from west to east under the top ``hqr_top``. Each node receives R and z from its
western neighbour, stacks its own 8 antenna rows (H and y) beneath them,
annihilates those rows with one complex Householder reflection per column, and
sends the updated R and z east. Two chips chain across a 128-antenna panel.

The kit is ASAP7 and the core clock ``clk`` runs at 1.0 GHz at SS, 0.63 V,
100 C. The register port has its own clock ``reg_clk`` (100 MHz, asynchronous
to ``clk``).

Sizing
------

``LANES`` in ``rtl/hqr_pkg.sv`` sets the number of complex multiply-accumulate
lanes of a node. It is 2, may be set to 1 for a smaller chip, and is never
overridden at instantiation. Three lanes are not offered, because the rows
feed (288 cycles a job, see below) leaves no room for a read burst inside a
310-cycle interval.

=============================  ==========  ==========
Figure                         LANES = 1   LANES = 2
=============================  ==========  ==========
Job interval (cycles)          740         416
Node latency bound (cycles)    772         448
=============================  ==========  ==========

Synthesis of the two-lane tile gives about 73,000 cells (9,816 flip-flops),
against an early estimate of 28,000, so the chip holds about 8 x 74,000 tile
cells and 29,000 of the top's own instead of 242,000. The excess is in the
multipliers and in the read and write multiplexers of the 5,120-bit banks. We
keep two lanes, because one lane misses the 416-cycle interval and would save
only about a quarter of the tile.

The job interval is the shortest spacing of jobs that the chain accepts. It is
also the bound on the node's busy time, from the job's first beat to the write
of its last update. The node latency (first beat in to first beat out) is the
same for every job and at most the job interval plus 32 cycles.

Number formats
--------------

Every complex entry is 32 bits, I in bits 15:0 and Q in bits 31:16, each a
two's complement integer ("raw value").

===========  ================  ==============================
Format       Value             Used for
===========  ================  ==============================
Q1.15        raw / 2^15        channel rows (H and y)
Q4.12        raw / 2^12        chain, working registers, v'
Q2.14        raw / 2^14        pivot phasor
U2.16        raw / 2^16        scaled norms ``xn`` and ``rn``
===========  ================  ==============================

We use two helper functions throughout:

- ``rne(v, n)`` is v / 2^n rounded to the nearest integer, ties to even.
  Because ties go to even, ``rne(-v, n) = -rne(v, n)``.
- ``satW(v)`` clamps v to the W-bit two's complement range.

Every product is formed exactly and rounded once, where its result leaves the
unit. Accumulations are exact in 40 bits, so their order does not change the
result, and the lanes may share the work in any order.

Householder arithmetic
----------------------

A node holds R (8 x 9 entries, column 8 is z) and its antenna block A (8 x 9,
column 8 is y). R and z arrive on the chain in Q4.12. Antenna rows arrive in
Q1.15 and are loaded as ``A = rne(row, 3)``, which cannot overflow.

Reflection k (k = 0 to 7) zeroes column k of A. It uses R_kk as received on
the chain, since only reflection k changes row k of R, and A after
reflections 0 to k-1. The steps below define the result bit for bit. The
Python model ``model/hqr_model.py`` implements them and is the reference for
every test.

Pivot magnitude and phase
~~~~~~~~~~~~~~~~~~~~~~~~~

These are computed from R_kk alone, as soon as row k arrives, off the column
loop. The unit uses the shift-and-add rotation with a fixed gain compensation
described in *The IRNSS Receiver Tracking, Implementation and Design*,
section 4.3.1 (The NCO), in vectoring mode for abs(r) and theta and in
rotation mode for the phasor. Let r = (rI, rQ) be the raw values of R_kk.

1. If r = 0: ``rm = 0``, ``er = 0`` and the phasor is P = (16384, 0), that is
   theta = 0.
2. Otherwise r is normalised first, so that a small R_kk keeps its precision
   (a nearly silent user would otherwise lose the rounding of abs(r) to one
   LSB). With m = max(abs(rI), abs(rQ)) and ``bitlen(m)`` its bit length,
   ``er = max(0, 15 - bitlen(m))``.
3. The CORDIC works on 24-bit signed integers. X = rI * 2^(er+4),
   Y = rQ * 2^(er+4). If X < 0, both are negated and ``fold = 1``.
4. Vectoring, for i = 0 to 15, with ``>>>`` the arithmetic (floor) shift and
   both updates using the old X and Y: if Y >= 0, d_i = 1,
   X' = X + (Y >>> i), Y' = Y - (X >>> i); else d_i = 0,
   X' = X - (Y >>> i), Y' = Y + (X >>> i).
5. Gain compensation: ``rm = rne(X * 39797, 16)``. 39797 is round(2^16 / K)
   with K = 1.6467602578654548, the gain of 16 iterations. rm is close to
   abs(r) * 2^(er+4) in raw units.
6. Rotation: U = 636751 (round(2^20 / K)), V = 0, and for i = 0 to 15: if
   d_i = 1, U' = U - (V >>> i), V' = V + (U >>> i); else U' = U + (V >>> i),
   V' = V - (U >>> i). If fold = 1, U and V are negated.
7. P = (rne(U, 6), rne(V, 6)) in Q2.14, close to e^(j theta).

The norm unit stores (rm, er, P) for each of the 8 columns of the job.

Column norm and scaling
~~~~~~~~~~~~~~~~~~~~~~~

``sigma2`` is the exact sum of rI^2 + rQ^2 and of the squares of both parts of
A_ik for i = 0 to 7, in units of 2^-24. It is below 2^35.

If sigma2 = 0 the column is zero: s = 0, xn = rn = 0, mb = 0, eb = 0, v' = 0,
R_kk is left as it is and reflection k changes nothing. Otherwise:

1. Scale exponent: with b = bitlen(sigma2), ``s = floor((28 - b) / 2)``, so
   that c = 2^s puts c^2 sigma2 in [4, 16) and c\|x\| in [2, 4). s lies in
   -4 to 13 (sigma2 can reach 2^34).
2. ``sigma2n = sigma2 * 2^(2s + 8)`` (exact, 36 bits, U4.32 in [2^34, 2^36)).
3. ``xn = floor(sqrt(sigma2n))``, U2.16 in [2^17, 2^18), which is c\|x\|.
4. ``rn = rm * 2^(s - er)`` when s >= er, else ``rne(rm, er - s)``; then
   ``rn = min(rn, xn)``. rn is c\|r\| in U2.16. The clamp keeps the CORDIC's
   small gain error from making \|r\| exceed \|x\| when the antenna column is zero.
5. ``d = xn * (xn + rn)``, an integer in [2^34, 2^37); p = bitlen(d) - 1.
6. Reciprocal: ``q = floor(2^(p+18) / d)``, which lies in (2^17, 2^18]. If
   q = 2^18 (d is an exact power of two) the mantissa is returned as 0.5 with
   the exponent raised by one: ``mb = 2^17``, ``eb = p - 33``. Otherwise
   ``mb = q``, ``eb = p - 32``. Then beta' = 1 / (\|x'\| (\|x'\| + \|r'\|)) =
   mb * 2^-(18 + eb), with mb 18 bits and eb in 1 to 4.
7. Scaled pivot: ``v0' = sat16(rne(P * (xn + rn), 18))`` per part, the complex
   product of P by a real value.
8. Scaled antenna entries: ``v_i' = A_ik * 2^s`` when s >= 0 (sat16 on each
   part; it never clips because \|c A_ik\| < 4), else ``rne(A_ik, -s)``.
9. New pivot entry: ``R_kk = sat16(-rne(P * xn, 18 + s))`` per part. It
   saturates only when \|x\| reaches 8.

The scaled reflector gives the same update as the unscaled one
(v' s' = v s) while \|v0'\| stays below 8 before rounding (it can round up to
8 and is then clipped by one LSB) and \|s'_j\| below 0.71 times the norm
of column j, so neither saturates in Q4.12 however strong or weak the column
is.

Rank update
~~~~~~~~~~~

For every later column j = k+1 to 8 (8 is z):

1. Dot product, exact in 40 bits per part, in units of 2^-24:
   ``w_j = conj(v0') R_kj + sum_i conj(v_i') A_ij``, where
   conj(a) b = (aI bI + aQ bQ, aI bQ - aQ bI).
2. ``wr = sat24(rne(w_j, 12))`` per part (Q12.12).
3. ``s'_j = sat16(rne(wr * mb, 18 + eb))`` per part.
4. Update, with the exact complex product a b = (aI bI - aQ bQ, aI bQ + aQ bI):
   ``R_kj = sat16(rne(R_kj * 2^12 - v0' s'_j, 12))`` and
   ``A_ij = sat16(rne(A_ij * 2^12 - v_i' s'_j, 12))``.

Column k of A is not used after reflection k and is never sent out. After
reflection 7, R (the upper triangle) and z are final.

Reflector words
~~~~~~~~~~~~~~~

A node writes 5 words of 64 bits for each column, 40 a job, in column order.

=========  ==========================================================
Word       Contents
=========  ==========================================================
5k         pivot word: [31:0] v0', [49:32] mb, [52:50] eb,
           [55:53] k, [59:56] job number, [63:60] zero
5k+1+m     v'_{2m} in [31:0], v'_{2m+1} in [63:32] (antennas, m = 0 to 3)
=========  ==========================================================

A zero column gives a pivot word with v0', mb and eb zero (k and the job
number are still written), and zero antenna words. The detector applies the
column's reflection to its own receive vector as y -= v' beta' (v'^H y),
which equals the unscaled reflection.

Accuracy
~~~~~~~~

The model also runs a floating-point Householder QR of the same stacked
channel, with the same phase convention (R_kk = -e^(j theta) \|x\|), and reports
the largest error of R and z. The bound that the model's tests hold is stated
in ``model/README.rst`` together with the cases that it covers.

Job format and numbering
------------------------

A job on the chain is 22 consecutive valid beats, the 44 entries of [R | z] in
row-major order of the upper trapezoid (row 0 holds R00 to R07 and z0, row 7
holds R77 and z7), two entries a beat, the lower-numbered entry in bits 31:0.

Channel rows for one node and one job are 72 entries in Q1.15 (8 antennas by
8 users of H, then y), sent column by column, antenna 0 first, four entries a
128-bit beat (entry 4b in bits 31:0 of beat b), 18 beats. The feeder stores
them as 36 words of 64 bits, beat b as words 2b (bits 63:0) and 2b+1 (bits
127:64). Word 4c + m therefore holds antennas 2m and 2m+1 of column c.

Every job carries a job number from 0 to 11, which wraps from 11 to 0. Twelve
numbers cover the feeder's seven-job window, and the reflector store's slot
(job number modulo 6) stays unique over six consecutive jobs through the wrap.
The first chip of a panel (``CTRL.chain_first`` = 1) numbers jobs at its chain
input by counting arriving jobs, dropped ones included. A following chip
(``CTRL.chain_first`` = 0) takes the number from ``chain_in_tag``, so a job
dropped by the first chip costs only that job. The number travels on the chain
beside the data (``chain_in_tag``, ``chain_out_tag``) and on the rows stream
in ``rows_tuser``.

Node
----

Units
~~~~~

=================  ==============================================================
Unit               Contents
=================  ==============================================================
``hqr_norm``       pivot CORDIC (16 iterations, fixed gain compensation), 40-bit
                   sum of squares, scale exponent, fixed-latency square root
``hqr_scale``      rn, d, 18-bit normalised reciprocal, v0', new R_kk, and
                   beta' times w
``hqr_lanes``      ``LANES`` complex multiply-accumulate lanes: registered operand
                   select, 16 x 16 complex multiply in two stages, rounding,
                   40-bit accumulate or update with saturation
``hqr_reflector``  v0' to v8', mb, eb, and the pivot table, read by every lane
``hqr_columns``    two R/z banks of 44 entries (arriving and departing job) and
                   one antenna bank of 72 entries
``hqr_seq``        job start, row load, column loop, lane schedule, reflector
                   write-out and output streaming
=================  ==============================================================

Schedule
~~~~~~~~

The column loop is serial. Reflection k updates column k+1 first, the norm unit
accumulates that column's squares as the lanes write it back, and reflection
k+1 starts its dot products while the square root and reciprocal complete. The
lanes share the remaining multiply-accumulates of the job. A job has
18 x (8 + 7 + ... + 1) = 648 complex multiply-accumulates, so two lanes need
324 cycles of lane work and have about 11 cycles a column for the serial
steps within the 416-cycle interval.

Every unit has a fixed latency and the schedule depends on no data value, so
the latency is the same for every job. Output starts once every beat will be
final when it is sent, and may trail the busy time. The next job's beats can
arrive while the previous job is still streaming out, which is why R/z has two
banks. The antenna bank is free once the busy time ends.

Row load
~~~~~~~~

One cycle after the node samples a job's first beat it drives ``rows_start``
high for one cycle with the job number on ``rows_tag``. The feeder returns
the 36 words on ``rows_valid`` and ``rows_data`` in 36 consecutive cycles,
starting exactly ``ROWS_DELAY`` = 8 cycles after the cycle in which
``rows_start`` is high at the node's port. Column 0 is complete after four
words, and the load stays ahead of reflection 0.

Top
---

========================  ===============================================================
Unit                      Contents
========================  ===============================================================
``hqr_chain_in``          port registers, cut-through framing, spacing check, numbering
``hqr_rows_in``           AXI4-Stream skid buffer with registered ``rows_tready``,
                          packet framing, TDEST demultiplexer, pipeline to the feeders
``hqr_feeder`` (8)        256 x 64 SRAM as 7 slots of 36 words with their job numbers,
                          8-word write FIFO with credits, streaming read for its node
``hqr_refl_store`` (8)    256 x 64 SRAM as 6 slots of 40 words, written by its node
``hqr_refl_port``         request skid buffer, issue to the addressed store, in-order
                          response pipeline with a two-stage merge of the stores'
                          responses
``hqr_reset_pipe``        ``rst_n`` port register, then one second-stage register for
                          each unit that the reset reaches
``hqr_regport``           four-phase request and acknowledge in ``reg_clk``,
                          synchronisers both ways, registers in ``clk``
``hqr_sram_256x64``       wrapper of fakeram_256x64
``hqr_clock_gate``        wrapper of the ICGx1 clock gate (test enable on ``scan_en``)
``hqr_sync``              two-flop synchroniser
========================  ===============================================================

Inter-tile chain links run from the output register of node n to the input
register of node n+1, with one cycle across the channel. Every top-level port
is registered at the top, and the port registers are placed beside their pins.
The core reset is registered at its port and again in one register for each
unit (chain input and output, each node, rows input, each feeder, reflector
port, each store, register port), so every unit leaves reset in the same
cycle and no reset net crosses the die in one cycle with logic behind it.

Chain input
~~~~~~~~~~~

- Beats are forwarded as they arrive (cut-through), as 22 consecutive beats to
  node 0.
- A first beat that comes less than one job interval after the first beat of
  the last accepted job drops that whole job, which is known at its first
  beat. Its job number is still used, so the feeders discard its rows. The
  sticky bit ``STATUS.chain_early`` is set.
- Once a job has started, every valid beat belongs to it until 22 of its beats
  have arrived or one job interval has passed since its first beat. A gap
  inside an accepted job is filled with zero beats up to beat 21 and sets
  ``STATUS.chain_gap``. The job's later beats are discarded without using a
  number, so one gap costs only that job.
- After ``rst_n`` ends, beats are ignored, without a number, until
  ``chain_in_valid`` has been low for at least one cycle (which may be the
  last reset cycle), so the tail of a job that was cut by the reset never
  becomes a job.

Rows stream and feeders
~~~~~~~~~~~~~~~~~~~~~~~

- A packet is 18 beats with TLAST on the last. ``rows_tdest`` and
  ``rows_tuser`` are taken from the first beat. A TLAST before beat 17, or none
  on beat 17, is a framing error: the packet is dropped, ``STATUS.rows_framing``
  is set, and the next beat starts a new packet.
- A 128-bit beat is two SRAM writes, so a packet streams at one beat every two
  cycles, and one job's 144 beats take 288 cycles of the 416.
- A node's SRAM reads have priority over the stream's writes, so the node's
  timing never waits. The feeder's 8-word write FIFO gives credits to the
  demultiplexer, so no beat in flight is lost. While the head packet's
  feeder has no credit the stream stalls, which blocks packets behind it.
  The stream's single ``rows_tready`` does not follow the credit: it falls
  once four beats wait in the input buffer, and until then it stays high, or
  high every other cycle.
- A packet is committed once its last word is in the SRAM. A new packet takes
  a free slot, and a committed slot of its number is freed when it commits.
  With no free slot it takes the committed slot of its number, whose older
  packet is lost, unless the node's start serves that slot in the same
  cycle. With neither it waits while the node's start or the served slot's
  read is under way, and is otherwise dropped with ``STATUS.rows_overflow``.
- The source sends node n's packet for job j after node n has started job j-7
  and early enough to commit before node n starts job j.
- At job start the feeder serves the committed slot whose number matches
  ``rows_tag`` and frees it. Committed slots whose number lies 1 to 5 jobs
  before ``rows_tag`` (modulo 12) are discarded and set the node's bit in
  ``STALE``. The window stops at 5 because the source may already have sent
  the packet for job j+6, whose number equals that of job j-6. If no slot
  matches, the feeder returns zero words, the node runs on them, and the
  node's bit in ``UNDERRUN`` is set. A packet that commits after its job has
  started is discarded at once and sets ``STALE``. A late or lost packet
  therefore costs one job.

Reflector stores and read port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Store n keeps job J in slot (J mod 6), words 40 (J mod 6) to
  40 (J mod 6) + 39. The slot is taken from the job number in each pivot word.
- A node's writes have priority over detector reads. A read whose read
  cycle meets a write of its store is issued again 8 cycles later, with every
  request behind it, and then returns the new word (``doc/interface.rst``
  gives the read cycle).
- Responses come back in request order, no sooner than ``REFL_RSP_LATENCY``
  cycles after the request is accepted. The stores' responses are merged by
  pairs beside the stores and then once more at the port, a cycle later,
  since the stores lie across the whole die.
- Store n holds job J from node n's last write of it until node n's first
  write of job J+6. Node n starts job J n L cycles after node 0, where L is
  the node latency, and writes its 40 words between ``REFL_FIRST`` and
  ``REFL_LAST`` cycles after its start (both stated in
  ``doc/interface.rst``). With a job interval T, the read window of store n
  for job J therefore runs from n L + ``REFL_LAST`` to
  n L + 6 T + ``REFL_FIRST`` cycles after node 0 started the job. No moment
  holds one job in all eight stores, and the pivot word's job number shows a
  read that came too late.

Register port
~~~~~~~~~~~~~

The register port is a level handshake in ``reg_clk`` (request high,
acknowledge high, request low, acknowledge low). The request crosses to
``clk`` through a synchroniser, is executed there, and the acknowledge crosses
back. The ``reg_clk`` side captures read data only on a rising synchronised
acknowledge, and never drops ``reg_ack`` before ``reg_req``. The read data
register in ``clk`` is not reset and is loaded only when an access executes,
so a core reset cannot change it while the other side captures it.

Resets
------

Both resets are active low and synchronous to their clocks.

- ``rst_n`` returns every control register in ``clk`` (top and tiles) to its
  reset value: jobs in flight are abandoned, feeder slots are freed,
  ``rows_tready`` and ``refl_req_ready`` are low, registers and counters take
  their reset values. SRAM contents are kept but no longer reachable as a job.
  It passes a two-stage pipeline at the top and one more register in each
  tile. It lasts at least 48 cycles of ``clk`` and at least four ``reg_clk``
  periods plus 8 cycles of ``clk``, so that the register port always sees it
  and a read that the core executes again after it reloads the read data
  register before the ``reg_clk`` side can capture that register.
- A unit whose reset comes a cycle before that of the unit feeding it takes
  nothing while in reset: each reflector store writes and counts its node's
  words only while its own reset copy is high.
- ``reg_rst_n`` returns the ``reg_clk`` side of the register port to idle,
  with ``reg_ack`` and ``reg_rdata`` low. Its minimum length is 4 cycles of
  ``reg_clk``.
- An access in progress when ``rst_n`` is asserted alone is executed again
  after the reset ends, on the reset register values. One in progress when
  ``reg_rst_n`` is asserted alone is abandoned; a write may or may not have
  taken effect. Every write is idempotent, so a repeated write is harmless.
- No port accepts a transfer while the logic behind it is in reset.
- A clock gate's enable is held high while its domain's reset is asserted, so
  every gated register with a reset value takes it. The column bank entries
  have no reset value. They load the bus during the reset and are written
  before any read in every job.

Floorplan
---------

Tile
~~~~

The tile is square and routes on M1 to M5. It is sized from the
scan-inserted netlist, with the growth that repair and the clock tree add, so
that the placed tile is at 58% utilisation. With 9,973 um2 after the scan swap
and the 6% growth measured on a tile that met timing, the cells take
10,600 um2, so the core is 10,600 / 0.58 = 18,300 um2, 135.2 um a side, and
the die 137.4 um with its margins. The 64 slices then have a pitch of
1.92 um. The
datapath registers sit in 64 horizontal bit slices, slice i at the height of
chain bit i, with data flowing west to east: the arriving R/z bank by the west
edge, the antenna bank and the lanes in the middle, the departing bank by the
east edge. The slot script (``flow/scripts/slots.py``) finds these registers by
name in each fresh netlist, assigns slots and places them before global
placement. At least 95% must lie within 2 um of their slots after detailed
placement.

====================  ===================================
Pins                  Edge
====================  ===================================
chain in              west, bit i at the height of slice i
chain out             east, bit i at the same height as chain in bit i
rows, reflectors      south
clock, reset          south
scan enable           south
scan chains           north, centred, under the top's scan ports
====================  ===================================

The chains' ports face the top's north edge, where the top's scan ports stand
over each tile, and each chain starts at its pin's edge. On the south edge they
were about 290 um of top wire from those ports (run top-9).

Top
~~~

The top is about 3:1, with, from north to south:

- a north band with the register port, the reflector port and the clock entry;
- the row of 8 tiles, west to east, with channels of at most 12 um, and an end
  column at each end for the chain port registers and the chain input logic;
- a row of the 8 reflector stores, one under each tile, pins facing a logic
  column beside each;
- a row of the 8 feeder SRAMs, one under each tile;
- a south band with the rows input and its distribution along the die.

Top signals use M1 to M7 and may cross the tiles on M6 and M7. Power uses M8
and M9, with 0.288 um M6 and M7 straps every 5.4 and 4 um down to the M5
straps (about 14% and 19% of those layers' tracks, see Power).

Clocks
------

``clk`` enters at the north edge centre and drives a fixed trunk of large
buffers on M6 and M7 (``flow/hqr_top/trunk.tcl``), routed with a free track on
each side of every wire, from M4 up: a root under the port, a
repeater down the middle channel, then west and east along the store row, one
tile pitch a stage, to a leaf buffer in every other channel that drives the
two tiles beside it. No trunk buffer drives wire both ways, and every tile pin
is reached over six buffers and about 750 um of wire. The top's own sinks are
grouped in 100 um squares, registers apart from clock gates; each group has a
tap at its centre, fed from its column's leaf, and the tree builder grows
trees only under the taps and the clock gates.

``reg_clk`` clocks only the register port, whose registers stand in one row
along the north edge beside their pins. The builder's own tree over that
strip left one leaf with 225 um of wire (197 ps of clock slew at TT in run
top-8), so the row is cut into 50 um segments, each with a tap at its
registers' centre, and the taps hang on a chain of repeaters along the row,
one every 150 um each way from a root under the port. The builder grows the
trees under these taps as well. The registers then spread over about 170 ps
of insertion, which the port's 5 ns budgets and its asynchronous crossings
do not notice.

The trunk is balanced at the registers, not at the pins: the tile states its
insertion as a window (200 to 300 ps at SS, within its limit of 350), and
delay buffers in front of each tap bring the top's registers to the tiles'
mean, less 20 ps, since the tiles' latest registers reach the limit first. The
SRAM clock pins hang on the register trees after they are built, each on a
buffer of its own beside the pin, fed from the net that drives the nearest
leaf. An SRAM's clock pin loads as much as 40 register clock pins, and hung
on the leaf itself it was clocked after the registers that write it, which
missed the SRAM's 50 ps hold time at FF (run top-8). Insertion
delay is at most 600 ps from the top's port to any register. Skew is at most
80 ps in a tile and 100 ps over the hierarchy; we design for 60 ps in the
tile so that the top has 40.

A stage has about 800 ps of logic at SS once clock-to-output, setup, 30 ps of
uncertainty and the 5% derate are taken off. The lane multiplier is two
stages, the 40-bit accumulate closes in one, and operand selection is
registered.

Power
-----

Tile: M1 and M2 rails, M4 and M5 straps, supply pins on M5. Top: M8 and M9
mesh over the die; below it M7, M6 and M5 straps, each layer joined only to
the next, down to the tiles' M5 pins, the SRAMs' M4 pins (through M5 straps
over each SRAM) and the top's rails. The M6 and M7 straps are 0.288 um wide,
the width of the technology's wide power vias, since a via stack from M5
straight to M8 breaks the deck's width and cut spacing rules on M6 and V6. The static IR-drop limit of 2% is shared as 0.5% in the tile and 1.5% at
the top, with 3 mW for each SRAM.

The top's 1.5% is 10.5 mV on each rail. The straps are sized from these
currents and sign-off's resistances:

- A tile draws 21.5 mW, 30.7 mA at 0.7 V. Sign-off draws a macro's current
  at the middle of each of its pin shapes, so a tile's current leaves its 46
  M5 straps of each rail on its centre row, 0.67 mA a strap or 0.225 mA per
  um of row.
- An SRAM draws its 3 mW and about 2.8 mW more from its Liberty model at the
  workload, 8.3 mA in all, at the middle of its 56 M4 pins.
- M6 has 0.38 ohm a square, M7 to M9 0.40 (1.32 and 1.39 ohm/um on a 0.288
  um strap). The two-cut V5 via at an M5 crossing has 5.9 ohm, the four-cut
  V6 via 2.05 ohm and the V7 array under an M8 strap 0.1 ohm.

The M8 straps of a rail, which feed the M7 straps, are 16 um apart. An M7
strap segment between two of them carries the current of one M7 pitch p7.
With the tile's current spread evenly (J = 1.63 uA/um2, L = 16 um,
r = 1.39 ohm/um) the segment drops J p7 L^2 r / 8, which is 1.16 mV at
p7 = 16 um and 0.29 mV at 4 um. On sign-off's
centre row it is a point load of 0.225 mA/um x p7 on the segment, which lies
6.2 and 9.8 um from the two M8 straps (VSS), so that the segment's resistance
is 1.39 x 6.2 x 9.8 / 16 = 5.3 ohm: 19 mV at p7 = 16 um, 9.5 at 8 and 4.7 at
4, if one strap carried it alone. The V6 via where an M6 strap over the row
meets that M7 strap adds 0.225 mA/um x p7 x 2.05 ohm (7.4 mV at 16 um, 1.8
at 4), and the M6 segment between two M7 straps 0.225 mA/um x p7^2 x 1.32
ohm/um / 8 (9.5 mV at 16 um, 0.6 at 4).

These single paths overstate the drop, because the tiles' M5 straps spread
the row's current over several M6 straps and those over several M7
segments. We therefore solved the resistor network of the straps from the
SRAMs' M4 pins to M9, with every via, sign-off's loads (the top's own 17 mW
spread over its M5 straps) and the bump sites as sources. Worst drop at a
macro's pins, VSS and VDD:

==================  ===============  ===============
M6 / M7 pitch (um)  Tiles            SRAMs
==================  ===============  ===============
10.8 / 16           2.68%, 2.67%     2.38%, 2.40%
5.4 / 8             1.69%, 1.73%     1.49%, 1.57%
5.4 / 4             1.37%, 1.43%     1.35%, 1.39%
==================  ===============  ===============

On run top-8's grid (10.8 / 16) sign-off read 2.35% and 2.02%, so the
network reads 14% to 32% high. We take M6 every 5.4 um and M7 every 4 um.
About 4 mV of the remaining drop lies in M8 and M9 between the bumps, and
another 2 mV in the V5 vias under the tiles' centre rows, which no pitch
changes. M8 and M9 are kept as they are.

The chip is fed by bumps: 16 um square pads on a 25 um checkerboard over the
whole die, VDD where i + j is even and VSS where it is odd, site (i, j)
centred at (12.5 + 25 i, 12.5 + 25 j) um from the die's lower left corner,
wherever the pad lies wholly inside the die. Each rail's bumps are thus 50 um
apart along a row or column. A bump lands on the M9 straps of its rail under
its pad. The top's sign-off feeds each rail only there
(``signoff/hqr_top.bumps.toml``, written by ``flow/scripts/bump_sources.py``
from the final database). The tile, judged alone, is fed at its M5 supply
pins.

Test
----

Full scan with SDFH flops, whose chains invert. Chains follow the clock
domain, with no domain mixed in a chain: 4 chains in a tile, every tile chain
on top pins, plus the top's own chains. Shift runs at 200 MHz. Clock gates take
``scan_en`` as their test enable. The flow's constraints leave ``scan_en``
free so that shift paths get hold repair, and only the sign-off modes hold it
by case analysis.

SLVT cells are at most 32% of the cells; LVT is free.

Modes
-----

=======  ===========================  ============  ===========
Mode     ``clk``                      ``reg_clk``   ``scan_en``
=======  ===========================  ============  ===========
func     1.0 ns                       10 ns         0
shift    5.0 ns                       5.0 ns        1
=======  ===========================  ============  ===========

Verification
------------

Two self-checking testbenches drive and watch the ports only: ``tb/hqr_node_tb.sv``
for the tile and ``tb/hqr_top_tb.sv`` for the chip. They check every chain beat,
reflector word and register read against the vector sets that
``model/hqr_model.py`` writes into ``tests/cases``, and the fixed timing of this
plan and of ``doc/interface.rst`` cycle by cycle. Sign-off runs each bench once
for every entry of ``bench.plusargs`` in ``designs/hqr_node.json`` and
``designs/hqr_top.json``.

=====================  =====  ===============================================================
Run                    Bench  Contents
=====================  =====  ===============================================================
workload               tile   24 jobs at the shortest spacing: latency, busy time, interval
cases                  tile   the special vector sets back to back, pivots on the phasor's
                              rounding edges among them
reset                  tile   ``rst_n`` at ten points inside and between jobs
reset_random           tile   ``rst_n`` at ten random points, from a random start state
spacing                tile   spacing from ``JOB_INTERVAL`` up, job numbers in any order
workload               top    18 jobs at the shortest spacing, every store word read back;
                              nodes 0 and 5 get job 8's packet twice, the second replacing
                              the first in a full feeder
second_chip            top    ``CTRL.chain_first`` = 0, numbers from ``chain_in_tag``; then
                              a job dropped as early whose packet a later job of its
                              number replaces in a full feeder
chain_errors           top    gap, short job, early job, long burst, ``rst_n`` during a job
rows_errors            top    late, lost and badly framed packets (TLAST on beat 0 among
                              them), overflow in feeders 2 and 7, commit point
refl_window            top    reads over the writes of the job six later, each against the
                              word of its read cycle
registers              top    register map, access types, sticky bits from traffic
regport_resets         top    resets in each cycle of a register transfer
regport_resets_random  top    as regport_resets at every 12th clk and 4th ``reg_clk`` cycle,
                              ``reg_clk`` at 10.07 ns, from a random start state
core_reset             top    ``rst_n`` alone from a random start state, after ``reg_rst_n``
                              alone, then twice in the middle of traffic; then eight times
                              from 3 cycles before to 3 after the first word of one of node
                              0's columns, store 0 read whole after each
traffic_resets         top    ``reg_rst_n`` alone, then both resets, in the middle of traffic,
                              random start state
numbering              top    ``CTRL.chain_first`` changed during a job both ways, the stale
                              window's edges at five and six jobs in every feeder
rows_idle              top    8 jobs with the rows source idle in 40% of its cycles
=====================  =====  ===============================================================

The top bench derives every reflector read's read cycle from the cycle in which
the read was accepted and from the nodes' write cycles, by the rules of
``doc/interface.rst``. It checks that the response comes exactly 5 cycles after
the read cycle, with the word of the job that the store holds at the start of
that cycle. In refl_window two words (node 3's word 0 and node 6's word 39) are
read every other cycle across the write of the job six later, so that reads
meet the write, are issued again and fall on both sides of it.

The numbering run jumps the job numbers with ``CTRL.chain_first`` = 0, as jobs
lost before the chip would, and sends every node the packets of two numbers
that never arrive. At a node's start of job 8 the packet for number 3 lies five
jobs back and must be discarded, which sets the node's ``STALE`` bit. At its
start of job 3 the packet for number 9 lies six jobs back and must be kept,
until its start of job 10 discards it. The nodes' starts come in groups one node
latency apart, so the bench reads ``STALE`` after each group, expecting exactly
the bits of the nodes that discarded a packet in it, and clears it before the
next group. At the start of job 2, job 8's own packet lies six jobs back in every
feeder and must be kept and then served.

Unit harnesses in ``tests/unit`` drive one top unit each. ``tests/unit/run.sh``
builds and runs two of them in Verilator, in about 16 seconds. Of these,
``top_counter_wrap_tb`` counts ``JOBS`` and ``NODE_JOBS`` past 65,536 on
``hqr_regport`` alone. Each half of ``JOBS`` must wrap without a carry into the
other, and nodes 4 to 7 wrap while nodes 0 to 3 stop just below the wrap.
``top_regport_tb`` checks the register map, the sticky bits and the handshake
across both resets.

Reset cases
~~~~~~~~~~~

Every reset that the benches apply lasts 48 cycles of ``clk`` for ``rst_n``
and 4 cycles of ``reg_clk`` for ``reg_rst_n``, the minimum lengths with
``reg_clk`` at 10 ns (regport_resets_random: see Test gaps). The only transfer
between the clocks is the register handshake, which regport_resets measures at
118 cycles of ``clk`` (12 of ``reg_clk``) from the rise of ``reg_req`` to the
fall of ``reg_ack``.

=====================================  ==================================================
Case                                   Runs
=====================================  ==================================================
``rst_n`` alone in the middle of       core_reset (at random points within two intervals
traffic                                after a job, with jobs in the nodes and reads in
                                       flight); chain_errors (ending while a job
                                       arrives); tile reset and reset_random
``rst_n`` during a node's writes to    core_reset (from 3 cycles before to 3 after the
its reflector store                    first word of a column, eight columns, one job on
                                       zero rows; store 0 read whole after each reset)
``reg_rst_n`` alone in the middle of   traffic_resets (during a register read, while
traffic                                jobs, packets and reads go on and come out
                                       unchanged); regport_resets (during reads and
                                       writes)
Access in the first cycle after        core_reset and traffic_resets (a job's first beat,
``rst_n`` ends                         packets and reads in the first cycle with
                                       ``rst_n`` high); core_reset and regport_resets
                                       (a register read in the first ``reg_clk`` cycle
                                       after); tile reset (a job in the second cycle
                                       with ``rst_n`` high at the tile, the first it
                                       accepts)
Access in the first cycle after        regport_resets (after each ``reg_rst_n`` of the
``reg_rst_n`` ends                     sweeps), traffic_resets, registers
Each reset alone at its minimum        ``rst_n``: core_reset, chain_errors,
length                                 regport_resets, every tile run; ``reg_rst_n``:
                                       core_reset (at its start), regport_resets,
                                       traffic_resets
Both resets together at their          the start of every top run but core_reset;
minimum lengths                        regport_resets (both in each ``reg_clk`` cycle
                                       of a write and a read); traffic_resets (in the
                                       middle of a job, a packet, reads and a register
                                       write)
From a random start state              ``rst_n`` alone: tile reset_random, and
                                       core_reset, in which ``reg_rst_n`` alone has
                                       first reset the ``reg_clk`` side while the
                                       ``clk`` side stays in its random state until
                                       ``rst_n`` falls in cycle 60; ``reg_rst_n``
                                       alone: core_reset; both together:
                                       regport_resets_random and traffic_resets
In each cycle of a transfer between    regport_resets: ``rst_n`` alone in each ``clk``
the clocks                             cycle from just before the request rises to just
                                       after ``reg_ack`` falls (122 cycles), during a
                                       write and a read; ``reg_rst_n`` alone and both
                                       together in each of the 13 ``reg_clk`` cycles,
                                       during a write and a read
=====================================  ==================================================

Not covered:

- ``rst_n`` alone while the ``reg_clk`` side is also in its random state. That
  side can then launch an access of random address and data as soon as
  ``rst_n`` ends, whose outcome is not defined, so core_reset resets it first
  with ``reg_rst_n`` alone.

Test gaps
~~~~~~~~~

These gaps of the benches are closed:

- the stale window's edges at five and six jobs in every feeder, read from
  ``STALE`` after every node's starts (numbering)
- a change of ``CTRL.chain_first`` in the middle of a run, both ways
  (numbering)
- idle cycles from the rows source, in a run of its own (rows_idle, which fails
  when the source leaves no idle cycle inside a packet)
- counter wrap of ``JOBS`` and ``NODE_JOBS`` (``top_counter_wrap_tb``)
- a reflector read checked against its response cycle and the word of its
  exact read cycle (every top run, and refl_window across the writes)
- ``rst_n`` alone from a random start state at the top (core_reset)
- a packet with TLAST on beat 0, and an overflow in a feeder other than
  feeder 7 (rows_errors)
- pivots whose phasor rounding lies on its tie or one bit above it, in each part
  and with and without the fold (``node_phasor_rounding`` in cases). Every
  pivot of the chain-derived sets lies on the real axis, so those sets never
  reach these edges.

These remain open:

- Counter wrap at the top. The wrap takes 65,536 jobs, that is at least 1.4
  million cycles of dropped jobs or 27 million of accepted ones, while the top
  simulates about 8,000 cycles a second within 40 seconds for all its runs, and
  no port presets a counter. The top runs check the counts below the wrap, and
  the unit harness checks the wrap of the counters themselves.
- Sign-off does not run ``tests/unit/run.sh``; ``make ci`` does.
- The top bench holds the nodes' reflector write cycles for two lanes only,
  so it fails at any other lane count, and no bench run of the project uses
  one lane. The one-lane figures of ``doc/interface.rst`` were read off the
  tile bench's workload run at ``LANES`` = 1 outside the repository.
- The reset case listed above as not covered.
- Reads outstanding when ``rst_n`` falls: the bench drops them unchecked and
  checks only that no response comes from 5 cycles after ``rst_n`` falls
  until it ends, and none after it without a request, not that the responses
  due up to 2 cycles after it come.
- regport_resets_random runs ``reg_clk`` at 10.07 ns with ``rst_n`` held for
  48 cycles, 0.28 cycles under the minimum of four ``reg_clk`` periods plus 8
  cycles. No run uses a ``reg_clk`` slower than 10.07 ns.
- The top bench checks no register bit or count at the delay after its
  event that ``doc/interface.rst`` gives; the delays and the longest commit
  times of a packet were read off the top runs by a probe outside the
  repository. The two delays to ``STATUS.rows_framing`` were read off the
  RTL of the rows input and the feeders, and checked by a probe of those
  units, also outside the repository, with the register port's two register
  stages to ``STATUS`` added: 40 runs of 1,000,000 cycles with random beats
  and bad packets (10% to 50% of packets bad, short or without TLAST on beat
  17), node starts 416 to 476 cycles apart, and in half the runs mostly two
  nodes' packets, so that feeders fill and packets wait for the served slot.
  Of 316,123 bad beats, 5,120 were seen later than 8 cycles after them; each
  had a start that the second row names, none was seen later than 54 cycles
  after the latest such start, and the latest start that a late one needed
  lay 2 cycles before its bad beat. 8,441 bad beats had such a start 1 to 6
  cycles after them, and none of these needed it. The bound of 2 cycles
  after the bad beat is read off the RTL: a start blocks its feeder's FIFO
  from the next cycle, and the credit counter sees the missing pops two or
  three cycles later still, after the abort of a bad beat that meets no
  stall has been sent; the probe does not show that it is tight.
- A job that met an underrun is checked only on its tag, its zero antenna words
  and its pivot word fields, because no vector set holds the result of a node
  that ran on zero rows.
- No vector set has pivot columns with ``sigma2`` of 7 to 16 bits, and the
  saturation of ``wr`` to 24 bits is never reached. We believe it cannot be.
- The CORDIC's reference values on the axes and diagonals come from the model
  itself, and are checked against exact trigonometry only within a tolerance.
- The mutants that change nothing at the ports (see Mutant triage) are shown so
  by two proofs and otherwise by bench runs against them with a reason that
  rests on the fixed schedule, not by a formal proof.

Mutant triage
~~~~~~~~~~~~~

Sign-off's mutants check leaves a few survivors at each level. A survivor that
changes what this plan or ``doc/interface.rst`` defines at the ports gets a
test that fails on it, and the RTL is never changed to remove one. A survivor
that changes nothing there is shown so by a proof where its arithmetic allows.
Otherwise we run the benches against it, applied by hand to a copy of the RTL,
and against the wider edit named below, and give the reason. The schedule
depends on no data value, so a timing reason that holds for one job holds for
every job.

The survivors of the check at commit af4d74f (``--only
lock,design,bench,coverage,mutants``) were these. Top is
``signoff/hqr_top.toml`` (27 of 30 caught, 15 of 20 in control logic), tile is
``signoff/hqr_node.toml`` (26 of 30 with one proved equivalent, 18 of 20 with
one). Release 1.0's run (fb33578) left the same survivors at the top but
top 0, and at the tile it caught tile 17 and left tile 106, whose row was
added then.

========  =================================================  ================================================
Mutant    Change                                             Caught by, or why nothing changes at the ports
========  =================================================  ================================================
top 0     ``hqr_rows_in.sv:130``, the beat-0 TLAST test      rows_errors (TLAST on beat 0 at node 5): the
          stuck at 0, so a TLAST on beat 0 opens a packet    packets behind it lose their rows
          and every later packet slips a beat
top 3     ``hqr_scale.sv:71`` (node 5), bit 12 of rn's tie   Proved unreachable. A shift of 13 or more needs
          test stuck at 0, so ``rne(rm, er - s)`` rounds a   er of at least 9 (s is at least -4), that is
          tie up when the shift is 13 or more                abs(rI) and abs(rQ) up to 63. For none of these
                                                             16,128 pivots does the model's rm lie on a tie
                                                             with an even quotient at any such shift.
top 9     ``hqr_columns.sv:205`` (node 2), antenna entry     The entries have no reset, and the row load
          62's gate without its reset term                   writes every antenna entry before any read in
                                                             every job. Benches pass with no bank gate open
                                                             in reset, the random-start runs among them.
top 97    ``hqr_feeder.sv:291`` (feeder 2), slot 2's tag     A first beat moves the fill slot and its number
          written in every cycle but the commit while        together, so slot 2 only takes the number of the
          slot 2 is the fill slot                            packet being written into it, and a tag is read
                                                             only while its slot is committed. Only slot 0,
                                                             where an overflow leaves the fill slot with the
                                                             dropped number, can change: rows_errors now
                                                             overflows feeder 2 too and catches that.
top 101   ``hqr_columns.sv:205`` (node 2), antenna entry     No lane reads antenna column 0. Reflection 0
          2's gate always open                               takes it into the reflector from the row load,
                                                             and the lanes read columns 1 to 8. Benches pass
                                                             with all eight column 0 gates open.
top 104   ``hqr_columns.sv:155`` (node 4), bank B entry 26   The previous job's beat b leaves 9 cycles before
          also written by each write of bank A's entry 26    the new job's beat b arrives, and bank B's next
                                                             job writes every entry before reading it.
                                                             Benches pass with every write going to both
                                                             banks.
top 105   ``hqr_seq.sv:357`` (node 6), the injection         norm_column takes the column two cycles after the
          condition inverted for ``inject_column``, which    injection slot, and in the cycle between the
          then loads in every cycle but the injection        lanes still issue the same update. Benches pass
                                                             with the inversion on either lane and on both.
top 106   ``hqr_reflector.sv:50`` (node 0), the capture      Row words 0 to 3 come in consecutive cycles,
          test of pair 3 stuck at 1, so antennas 6 and 7     word 3 last, and the reflector reads the next
          take each of column 0's four row words             column only once s of column 0 is known.
tile 12   ``hqr_clock_gate.sv:9``, bank A entry 41's gate    The bus holds its value through the cycle, and no
          on the inverted clock, so the entry loads at the   bank entry is read in the cycle it is written.
          falling edge inside its write cycle                Benches pass with every bank gate on the
                                                             inverted clock. A gate clocked this way in the
                                                             netlist is a timing fault for the layout checks.
tile 17   ``hqr_cordic.sv:182``, bit 0 of the phasor's tie   cases (``node_phasor_rounding``, job 45's first
          test inverted, so P's real part rounds the wrong   reflector word)
          way when U mod 128 is 32 or 33
tile 22   ``hqr_columns.sv:155``, bank B entry 21's gate     As top 9: the chain load writes every R/z entry
          without its reset term                             of the job's bank before any read.
tile 25   ``hqr_reflector.sv:124``, bit 8 of v_i's           Proved unreachable: s is (28 - bitlen(sigma2))
          remainder mask stuck at 0                          >>> 1 of a 36-bit sigma2, at least -4, so the
                                                             right shift is at most 4 and the mask never has
                                                             bit 8.
tile 92   ``hqr_cordic.sv:43``, the last-column test stuck   A second pass recomputes column k's table entry
          at 0, so the CORDIC runs the columns again until   from R_kk, which keeps its received value until
          the next job start                                 the new pivot entry is written, after the scale
                                                             unit has read the entry. A job start restarts
                                                             the CORDIC as before.
tile 100  ``hqr_scale.sv:99``, ``xn_soon`` stuck at 1, so    Their sources hold from ``xn_soon`` to their last
          rn, s, zero and P load into stage 1 in every       use, 6 cycles after ``xn_valid``; the first of
          cycle                                              them changes 19 cycles after ``xn_valid`` in
                                                             every tile run.
tile 106  ``hqr_cordic.sv:143``, the iteration-step test     Nothing reads the changed value. x, y, u and v
          stuck at 1 for u alone, so u takes ``u_next`` in   are read only at STEP_GAIN, into the biased
          every cycle but STEP_SHIFT                         registers, and every path to STEP_GAIN passes
                                                             STEP_SHIFT's reload and then steps 3 to 18 one
                                                             by one, where both write ``u_next``; the extra
                                                             writes come at or after STEP_GAIN's read and
                                                             before the next reload. The tile bench passes
                                                             against it and against the test stuck at 1 for
                                                             all eight registers (both run by hand on a copy,
                                                             ``signoff run --only bench``).
========  =================================================  ================================================

Tile 17 and top 0 were also shown surviving the benches of commit af4d74f
and failing those of commit 40f97c2, each applied to a copy of the RTL. Top
3's search uses the model's rm, and the RTL's CORDIC gives the same rm, er and
P for every one of those pivots (``tests/unit/arith_units_tb.sv`` run on all
of them).

The check at commit 40f97c2 drew the same mutants at both levels. It caught 28
of 30 and 15 of 20 at the top, and at the tile 27 of 30 and 18 of 20, each
with one more proved equivalent. Top 0 and tile 17 are now caught. The survivors
are top 3, 9, 97, 101, 104, 105 and 106 and tile 12, 22, 25, 92 and 100, all
of them triaged above as changing nothing at the ports. The bench runs took
32 s at the top, against 31 s before, and 0.8 s at the tile as before.
