Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across the boundaries and corners, the clock and power plans, and the
design's own hazards. A second round of cases on the same plan followed. Each
finding below gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named as
``bench/run``; ``node`` is ``tb/hqr_node_tb.sv`` and ``top`` is
``tb/hqr_top_tb.sv``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 128-antenna panel with every entry 0.4 gives abs(r) = 4.38 and
       abs(x) = 4.53 at the second chip's last node, so v0 = 8.91 saturates
       Q4.12 while beta uses the true norms. A one-LSB column against a
       column of 0.5 saturates s.
     - serious
     - The pivot column is scaled by c = 2^s with c abs(x) in [2, 4), and
       beta' = beta / c^2 carries the shift.
     - model tests on second_chip, one_lsb_column, weak_user, zero_column;
       node/cases on the same sets
   * - 2
     - Rows packets carried no job number, so a late packet shifted every
       later job by one with no flag.
     - serious
     - Job number in ``rows_tuser``, carried on the chain; the feeder serves
       the matching slot, discards older ones and returns zeros otherwise.
     - top/rows_errors (late packet, lost packet, missing TLAST)
   * - 3
     - A short ``rst_n`` during a status read let the core repeat the read
       and reload its data while the port sampled it.
     - serious
     - ``rst_n`` lasts at least 48 cycles of ``clk`` and at least four
       ``reg_clk`` periods plus 8 cycles of ``clk``; the ``reg_clk`` side
       captures only on a rising synchronised acknowledge and never drops
       ``reg_ack`` before ``reg_req``.
     - top/regport_resets (core reset in each of the ten cycles of a
       ``reg_clk`` period, read and write)
   * - 4
     - A two-word feeder buffer with a registered full flag took 3 to 4
       cycles a beat, so one job's 144 beats needed up to 576 cycles.
     - serious
     - 8-word write FIFO with credits, one beat every two cycles, the
       source's packet order rule, ``LANES`` = 3 ruled out.
     - top/workload (``rows_tready`` duty, no underrun)
   * - 5
     - Sizing the tile from the pre-scan netlist gave 70 to 81% after
       routing.
     - serious
     - The tile is sized from the scan-inserted netlist with the measured
       growth, and 58% is checked on the placed tile.
     - ``make check-floorplan`` on the placed tile; run records node-1 and
       node-2
   * - 6
     - Balancing the trunk at the tile pins put the tile registers 300 ps
       after the SRAM pins.
     - serious
     - The trunk is balanced at the registers with a stated tile insertion
       window; SRAM clock pins hang on the register tree; 60 ps in the tile.
     - skew and insertion script on flat timing of the routed top (not run
       yet)
   * - 7
     - With ``scan_en`` held at 1 in the flow, shift paths through the clock
       gates went untimed and unrepaired.
     - minor
     - The flow's constraints leave ``scan_en`` free; only sign-off modes set
       it.
     - ``signoff run`` hold in mode shift at FF (not run yet)
   * - 8
     - Eight tiles and seven 12 um channels leave no room for the chain port
       registers.
     - minor
     - An end column at each end of the tile row.
     - top plan of runs top-1 and top-2 (end columns, channels under
       12 um); chain port budgets in ``signoff run`` (not run yet)
   * - 9
     - Node 0 overwrites job j before node 7 has written it, so no moment
       holds a whole job in all stores.
     - minor
     - Each store's read window is stated; the pivot word carries the job
       number.
     - top/refl_window (reads inside the window and one just outside)
   * - 10
     - Dropping a job with a gap needed a 22-beat buffer and 22 cycles more
       latency.
     - minor
     - Cut-through; a gap is zero-filled and flagged; only an early first
       beat drops a job.
     - top/chain_errors (gap, short job, early job, long burst)
   * - 11
     - A register behind a gate whose enable is low in reset never sees an
       edge and stays unknown.
     - minor
     - Gate enables are held high during reset.
     - ``tests/xcheck/run.sh``, the four-state Icarus run of both levels
       (passes; the planted lost reset of ``tests/faults`` fails it)
   * - 12
     - A packet marked committed at TLAST still had its last beat in the
       write buffer when ``rows_start`` came.
     - minor
     - A packet commits once its last word is in the SRAM.
     - top/rows_errors (``rows_start`` in each cycle around the last write)
   * - 13
     - d = 1 gives a reciprocal mantissa of 1.0, which needs a 19th bit.
     - minor
     - The mantissa is returned as 0.5 with the exponent raised by one.
     - model tests at d = 2^34, 2^35, 2^36; node/cases on power_of_two
       (24 columns hit the rule)
   * - 14
     - Updates that ran past the next job's start would overwrite live
       antenna entries.
     - minor
     - The job interval is the busy time; output may trail it.
     - node/workload (back to back at the minimum spacing)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - The reflector slot is the job number modulo 6, but a 4-bit number
       wraps at 16, so jobs 12 to 15 and 0 to 3 share slots and a job is
       overwritten four jobs later.
     - serious
     - Job numbers count 0 to 11 and wrap, at the chain input and in the
       rows source; the slot is the number modulo 6.
     - top/workload (18 jobs, so the numbers wrap, every reflector word
       checked)
   * - 16
     - abs(r) rounded to Q4.12 before scaling: with R_kk = 1+1j LSB, a zero
       antenna column and R_kj = 4.0, R_kj came out as -2.83.
     - serious
     - r is normalised by its own leading zeros before the CORDIC and
       abs(r) is kept as mantissa and exponent until c is applied.
     - model tests and node/cases on silent_pivot
   * - 17
     - A job dropped by the first chip of a panel shifted the second chip's
       numbering, so every later job met the wrong rows.
     - serious
     - The job number is on the top's chain ports; only the panel's first
       chip (``CTRL.chain_first``) counts jobs.
     - top/second_chip
   * - 18
     - One idle cycle inside a job made its last beat look like an early
       new job, which used up a number.
     - serious
     - After a gap the job's later beats are discarded without a number
       until 22 beats have arrived or one interval has passed.
     - top/chain_errors (gap with the delayed beats sent)
   * - 19
     - A core reset that ends inside an arriving job turned its tail into
       job 0.
     - serious
     - After reset, beats are ignored until ``chain_in_valid`` has been low
       for a cycle.
     - top/chain_errors (reset ending mid-job)
   * - 20
     - A core reset could clear the read data while the ``reg_clk`` side
       captured it.
     - serious
     - The read data crossing register is not reset and is loaded only when
       an access executes, and ``rst_n`` lasts at least four ``reg_clk``
       periods plus 8 cycles of ``clk``, so that the reload of a read that
       the core executes again after the reset comes before the capture.
     - top/regport_resets
