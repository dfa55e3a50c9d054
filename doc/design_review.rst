==========================
Lacebark-TCE Design Review
==========================

The plan was reviewed before design work by reviewers who had only the
customer's requirements and the plan. They worked concrete cases through it
and reported only faults they could show. A second review of the same kind
found the cases S1 to S4. The plan and Lacebark-TCE Specification were fixed
for every row. The states are those of the runs that the README names. L1 and L2 are lesser fixes from the first review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 6

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - The window started on a sample boundary, 0 to 7 clk cycles after the
       code. Two identical elements could fit different delays, and at the
       minimum firing interval averaging does not remove it.
     - high
     - The capture sums the clk edges from the code to all 256 window samples
       over the N firings. The solver takes the window's time from the mean
       arrival edge, which is the same at every gap phase, and the constant
       mean lag of half a cycle is calibrated into COMMON_DELAY.
     - bench run phases
     - passes
   * - R2
     - A fold wrapped the focal-law fields. Delay 0 with a correction of -6
       became 2^20 - 6, and amplitude 4,095 times 1.1 became 408.
     - high
     - The solver removes a programmable common delay and scales by a
       programmable reference amplitude. The fold limits both fields and sets
       an overflow flag per law.
     - bench run fold_limits
     - passes
   * - R3
     - APB and the engine met on busy memories. An APB write between a
       capture read and its write was lost.
     - medium
     - APB reaches a memory only while all its owners are idle, otherwise
       ``pslverr`` with no effect. Capture banks are read only.
     - bench run apb_owners
     - passes
   * - R4
     - A focal-law entry has no phase field, so a phase correction was
       dropped.
     - medium
     - A carrier-period register. The fold converts the phase correction to
       delay before limiting.
     - bench run fold_limits
     - passes
   * - R5
     - With D above 1,744 samples the next firing at 100 us came while the
       window was still open.
     - medium
     - The next FIRE is sent only after the window closes. The firing period
       is max(100 us, (D + 256) x 50 ns).
     - bench run long_delay
     - passes
   * - L1
     - A BIST start during operation took the memories from the engine, and
       ``A_BIST_EN`` could change next to a memory access.
     - low
     - BIST starts only while the engine is idle, with an idle memory cycle
       on each side of a change of ``A_BIST_EN``.
     - bench runs apb_owners and tap_bist
     - passes
   * - L2
     - A fold during a sweep would read the correction table while the solver
       writes it and mix its messages with FIRE requests.
     - low
     - FOLD_START is refused while a sweep runs.
     - bench run apb_owners
     - passes
   * - R6
     - With ``scan_en`` held at 1 in shift, the switch to the capture edge,
       the ``scan_en`` net and capture hold across the group trees were not
       timed.
     - high
     - In ``shift`` only scan mode is held. ``scan_en`` is a timed input with
       the 4 ns scan budget, and hold is repaired in every mode.
     - shift-mode sign-off timing, with the ``scan_en`` paths in the report
     - passes (``shift`` +0.594 ns setup, +0.099 ns hold in the whole sign-off run)
   * - R7
     - Resetting the firing-code bus lost codes and could leave a valid with
       a partly cleared code.
     - high
     - The bus has no reset. ``seq_valid`` clears at a clock edge.
     - bench run presetn,fb_reset (its fb_reset test)
     - passes
   * - R8
     - The window opened on any code, so a queued request or a burst's first
       code averaged a burst echo into the result.
     - high
     - Arm on the accepted FIRE, open only on a code that fires the requested
       element alone, and ignore codes while ``seq_burst`` is high.
     - bench run burst
     - passes
   * - R9
     - A free-running phase counter started each load one phase later, so a
       group took its bits one slot late.
     - medium
     - The phase counter is held at 0 while ``scan_en`` is low.
     - scan shift simulation with two loads and a capture between them
     - passes (scan shift simulation)
   * - R10
     - ``presetn`` during a crossing cleared its request, address and data,
       giving a write of 0 or a phantom transfer.
     - medium
     - The crossing's registers hold until the acknowledge returns, and
       ``pready`` stays low until then.
     - bench run presetn
     - passes
   * - R11
     - Twelve lanes with their tree and repair filled a 600 um lane band to
       over 100%.
     - high
     - Bands are sized from area (lane band about 850 um), and the bus runs
       over the control band's placed rows.
     - first placement, utilization per band and congestion map
     - placed: lanes 53%, control band 46%
   * - R12
     - An outline from the synthesized area left 29 um beside 2,500 um of
       macros, and the receive pins needed a gap through row S1.
     - high
     - Receive pins land in channel A. The outline comes from the placed area
       with scan flip-flops, and the core is at least 2,560 um wide.
     - floorplan check, run records "Five-row floorplan at 63% utilization",
       "Two rows of six at 63% utilization" and "The 2,568 um core"
     - receive pins pass; at 63% the placed area gives 2,550 um, so the core is the narrowest for two rows of six (2,568 um, 1.92 um between the macros, 60.5 um centre gap), at 60.3% at placement and 63.2% on the final layout, inside the check's band of 60 to 66% (signoff-n71-g); two rows of six in a 2,545.9 um core with a 38.4 um centre gap overflowed global routing by 3 tracks or more (u63-a to u63-o, b63-a to b63-t)
   * - R13
     - A memory clock 0.4 to 0.7 ns early failed input hold on 3,300 pins at
       the slow corner, about 3% of cell area in delay cells.
     - high
     - The memory clock is 0.8 to 1.0 ns early at the slow corner and at
       least 0.4 ns early at the fast corner.
     - clock arrival report at both corners, hold-buffer area against 2%
     - passes for all 22 on sign-off's wires: 0.849 to 0.991 ns slow, 0.431 to 0.496 ns fast, with a delay wire in the register clock path and a delay stage dropped for a group whose branch lags; hold budget passes (1.51%) (signoff-n71-g)
   * - R14
     - The IR limit was restated against the run's mean power, about 70% of
       the named condition.
     - medium
     - The power analysis is windowed to a span in which all lanes correlate
       while the capture averages.
     - sign-off power and IR with the window, shift-workload IR
     - passes: 0.85% in the functional window at 146.06 mW and 0.23% at 39.15 mW in the shift workload's configuration, worse rail (signoff-n71-g)
   * - S1
     - An element firing 100 ns late at 1 MHz has its echo delayed and also
       rotated by 36 degrees. The delay and the phase were both corrected,
       doubling the correction, and geometry rotated good channels against
       each other in the fit.
     - high
     - Each channel's phase is turned back by the carrier phase of its whole
       measured delay before the phase fit.
     - bench runs workload and phases against the reference model, and the
       model's check against the planted errors
     - passes
   * - S2
     - ``rst_n`` falling while a message was offered cleared its register at
       once, and the sequencer could accept a cleared or half-changed
       message at the next edge.
     - high
     - The assertion of the ``clk``-domain reset is synchronized as well as
       its release, so ``seq_valid`` and ``seq_data`` clear together just
       after one edge.
     - test ``resets`` of bench run ``resets,apb_rst_n,apb_scan_exit,apb_psel_drop``
     - passes
   * - S3
     - A burst that started after a calibration firing, before its window
       opened, was averaged into the element's sums without any flag.
     - high
     - A burst at any edge from the matched code to the window's last sample
       aborts the firing and restarts the element's N firings.
     - bench run burst
     - passes
   * - S4
     - During a BIST run an APB write to a memory completed without error and
       was lost, and a fold could send march data to the sequencer as focal
       laws.
     - high
     - BIST owns every memory from its accepted start until the idle cycle
       after ``A_BIST_EN`` falls. APB memory accesses and engine starts are
       refused with ``pslverr`` meanwhile.
     - bench runs apb_owners and tap_bist
     - passes
