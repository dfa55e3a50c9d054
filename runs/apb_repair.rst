The APB slave repair and its layout
===================================

Runs ``n71-base`` and ``n71-a`` to ``n71-g``: ``make final`` at four or seven
threads in working copies of the commits named below, with ``signoff run
--only`` on the crossing, slack, clock and electrical checks, ``make
reset-paths`` and ``make own-checks``. Runs ``signoff-n71-f`` and
``signoff-n71-g`` are the whole sign-off of the layouts of runs ``n71-f``
and ``n71-g``. The layout was made anew from the RTL by the whole flow, so
no ECO script or patch is tied to the earlier layout.

The faults
----------

Three faults of the APB slave were mended together in commit 62f1863.

1. A transfer waiting for the ``clk`` domain when ``rst_n`` fell could
   complete with ``pslverr`` 0 and ``prdata`` 0: ``reg_file`` cleared
   ``hs_rdata`` and ``hs_error`` with its reset while ``apb_if`` could still
   complete on an acknowledge that had crossed before it. The response now
   has no reset.
2. ``presetn``'s asynchronous assertion reached ``hs_req`` and the load
   enables of the held address, data and direction through ``launch``,
   which was built from ``presetn_int`` and from ``pready`` and ``owned``,
   which ``presetn`` clears. ``presetn_int`` now passes through a two-flop
   synchronizer before it is used as data, and the transfer is tracked by
   registers without an asynchronous reset.
3. After scan mode, ``rst_n`` left ``owned`` at 1 with no request in flight,
   and every later transfer waited. ``owned`` now clears whenever the
   resampled ``clk``-domain reset is low.

The tests
---------

Three tests joined the bench run ``resets``, which is now
``resets,apb_rst_n,apb_scan_exit,apb_psel_drop`` (commits 9aa5ebb and
7361f6f). ``apb_rst_n`` makes 144 transfers (writes to HALF_PITCH, reads of
focal-law table 0 word 7, writes to ID and reads of the unmapped 0x038),
each cut by a ``rst_n`` pulse of 100 ns that falls at one of 36 times from
11.7 ns before the end of its setup phase to 96.8 ns after it, and accepts
``pslverr`` with ``prdata`` 0 or the transfer's own response, by the fourth
``pclk`` edge (the fifth for a late synchronizer). ``apb_scan_exit`` leaves
the transfer tracking owned with no request, through a read launched in
scan mode on a single ``clk`` edge, leaves scan mode and applies ``rst_n``
alone, and reads ID. ``apb_psel_drop`` reaches the same state without scan
mode, by a master that drops ``psel`` while ``rst_n`` is low.

=============== ========================================== =====================================
Test            RTL before the mend (24657b1)              Mended RTL (e2b0619, bench check)
=============== ========================================== =====================================
apb_rst_n       28 to 31 of 144 wrong, by seed, such as    0 wrong; law word read: 19 own
                "law word read ... completed 3 edges       response, 17 pslverr with prdata 0;
                after the fall with pslverr 0, prdata      slowest at the fourth edge
                00000000"
apb_scan_exit   "read of ID got no pready within 16 pclk   read of ID completed after 4 pclk
                edges of its setup phase"                  edges
apb_psel_drop   the same                                   read of ID completed after 4 pclk
                                                           edges
=============== ========================================== =====================================

All twelve runs of the bench passed in the bench check of commit e2b0619.
``apb_rst_n`` cannot show a wrong answer to the HALF_PITCH
write, because its own answer equals the reset value of the response.
A wider sweep of ``apb_rst_n``, with transfers set up after the fall, was
written but has not landed, because the sign-off run had started on the
bench of commit e2b0619.

The crossing check cannot show fault 2. With the ``presetn`` entry narrowed
to the two flip-flops of its synchronizer (commit caf5a9d), it passed 13 of
13 items on the final netlist of both the RTL before the mend (run
``n71-base``, the flow of commit 24657b1) and after it (run ``n71-a``): it
takes ``presetn`` only to the reset pins that the pin reaches and does not
judge reset-domain crossings. ``make reset-paths`` (commit a32d989) follows
each reset's assertion through combinational cells and through the
asynchronous clear of the registers it clears:

====================== ========================================================
Final netlist          ``make reset-paths``
====================== ========================================================
``n71-base`` (before)  FAIL, 48 violations: ``u_apb.hs_req`` and the 47
                       flip-flops of ``hs_addr``, ``hs_wdata`` and ``hs_write``
``n71-a`` (after)      PASS, ``presetn`` reaches only registers it clears and
                       the synchronizer ``u_apb.u_slave_running_sync``
====================== ========================================================

The row ``reset_paths`` of ``signoff/pending`` keeps the gap open with a
'tool:' reason. The crossing check was tried again on 2026-12-26, with the
same version of the sign-off command (1.6d), on the final DEF of run
``n71-base`` and the configuration of commit a053f71 (run
``xing-retry-n71-base``, ``signoff run --only crossings``): it passed 13 of
13 items again, ``presetn`` included, so the row stays. Tried once more
later that day on the configuration of commit 930e5d7 (run
``xing-retry2-n71-base``), it passed 13 of 13 again. The command's own help
for its logic checks lists reset-domain crossings among what the crossing
check does not judge.

The layout
----------

The mended RTL moved the placement, and the first layout missed in two
places that the earlier one had met by chance.

======== ======================================== ================= ============= ==============================
Run      Change                                   Flow setup (func, Flow setup    Result
                                                  shift), ns        after the
                                                                    tree, shift
======== ======================================== ================= ============= ==============================
n71-base flow of 24657b1, RTL before the mend     +0.103, +0.190    +0.030        reference
n71-a    mended RTL (62f1863)                     +0.037, -0.512    -0.953        ``scan_en`` reached the group
                                                                                  gates through 24 buffers
n71-b    gate enables on a branch of their own    +0.069, +0.213    +0.294        electrical fails: 43 output
         (74cc9e3)                                                                buffers over 300 fF
n71-c    every port buffer against its pin        -0.955, +0.139    +0.258        9 tracks of overflow in the
                                                                                  south channel, not taken
n71-d    output buffers against their pins        -0.099, +0.498    +0.720        layout check fails
         (eac2a3a)                                                                ``routed_slack``
n71-e    repair aim 0.15 ns                       +0.056, +0.497    +0.720        passes, thin
n71-f    repair aim 0.25 ns (0c58278)             +0.120, +0.515    +0.720        taken
======== ======================================== ================= ============= ==============================

Flow setup is that of the report on each corner's sign-off wires after the
routed repair; hold there was +0.089 to +0.110 ns in every run.

In run ``n71-a`` the scan enable reached the enable logic of the group clock
gates, at the root of the tree, as the last of 24 repair buffers of its tree
of about 10,000 scan pins, 2.7 ns after the port against 1.9 ns in
``n71-base``. The two scan control pins on the enable now hang on a net of
their own behind one buffer, made before global placement.

In run ``n71-b`` the placer left the second bus stage and its output buffers
in the middle of the die (stage 2 at x = 1,252 to 2,195 um, against 2,388 to
2,574 um before), so the kept output buffers drove pin wires of up to
1,300 um. The electrical check found 43 of them over the 300 fF limit (worst
``output590``, ``fb_out_code[176]``, 401 fF) and one memory address pin over
its slew limit (bank 2 ``A_ADDR[1]``, 0.934 ns against 0.595 ns), while the
slack check passed (+0.230 ns, hold +0.108 ns). Moving every port buffer
against its pin (run ``n71-c``) put the receive stream's input buffers in
the channel under the south memories' pins, where global routing overflowed
by 9 tracks and the capture path from ``bank_sel`` ended at -0.955 ns. Only
the output buffers are moved now (run ``n71-d``): every limit was met, and
the slack check passed at +0.137 ns.

In run ``n71-d`` the routed repair ended its last round at +0.065 ns, but
the constant trees are routed again after it, and the report read -0.099 ns
on ``rx_valid`` into ``rx_data_q``, behind three hold cells. The aim of the
repair is now 0.25 ns. On the same routed database:

====== ============= =========== ============== ============= ===========
Run    Aim, ns       Last round  Report (func)  Sign-off      Sign-off
                                                setup         hold
====== ============= =========== ============== ============= ===========
n71-d  0.05          +0.065      -0.099         +0.137        +0.110
n71-e  0.15          +0.218      +0.056         +0.260        +0.110
n71-f  0.25          +0.283      +0.120         +0.325        +0.110
====== ============= =========== ============== ============= ===========

The own checks of run ``n71-f`` passed: layout targets with 2,446 hold cells
(1.52% of the cell area), memory clock lead 0.849 to 0.986 ns slow and 0.431
to 0.494 ns fast for all 22 memories, the scan shift simulation, the shift
current and the hand-off views. The clean checkout of run
``signoff-n71-f`` built the same ECO and final DEF, byte for byte.

Sign-off
--------

Run ``signoff-n71-f`` ran the sign-off command with ``--record`` on both
configurations side by side (main at six threads, shift at four) in the
clean checkout, at commit e2b0619. Its main configuration ended in 76
minutes:

::

    FAIL  clocks       29 of 30 items passed, 4205 s
            fail port_skew/shift/slow_1p08V_125C/clk: 0.51988 ns (at most 0.5),
            u_scan.phase[1]$_SDFF_PP0_/CLK at 3.33, mean 2.81; 2 of 9975 port registers over
    figures: ... power_mw=146.11 period_ns=6.4516 setup_slack_ns=0.32485 hold_slack_ns=0.10973
    SIGNOFF FAIL lacebark_tce (not signed off): 28 passed; failed: clocks;
    not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, among them lock, bench (17 of 17), coverage
(99.5% of lines, 98.8% of branches), mutants (29 of 30, 20 of 20), gatesim
(24 of 24), equiv, rtl, crossings (13 of 13), slack (60 of 60, setup
+0.325 ns in ``func`` and ``bist``, +0.834 ns in ``shift``, hold
+0.110 ns), electrical (28 of 28), IR (0.85% on VDD, 0.80% on VSS at
146.11 mW), DRC with its 862 rules, LVS and the goals. The port skew was
0.467 ns on the layout of release 1.0. On this layout the latest port
register is the phase counter, on the ungated ``clk`` beside the group
clock gates, whose ``D`` takes ``scan_en``. The item was listed in
``signoff/pending`` for both configurations until commit d1d7096.

The port skew
-------------

The tree stage puts a chain of delay cells before each of the four registers
on the ungated ``clk`` (``u_scan.phase[1:0]`` and the two stages of
``u_scan.u_rst_clk_sync``), and adds a cell while the gated registers' mean
arrival, estimated on the placement, lies more than 0.25 ns later. On the
placement the gated trees, with their delay wires, read about 0.3 ns later
than routed and extracted, while a chain of cells reads about the same. In
run ``n71-f`` the tree stage put ``u_scan.phase[1]`` at 3.480 ns against the
gated mean of 3.151 ns with three ``sg13g2_dlygate4sd3_1`` cells, and
sign-off read 3.33 ns against the port registers' mean of 2.81 ns.

Commit 4b2b36f adds a trim to the ECO stage (``flow/ungated_trim.tcl``), after
the memory clock trim and on the same slow-corner wires as sign-off extracts
them: each ungated register more than 0.15 ns from the mean arrival of the
``clk`` registers has the cells of its chain changed, one at a time, for the
delay cell or buffer that brings it nearest the mean, and the changed cells
are placed and routed again. Run ``n71-g`` redid the ECO and final stages of
run ``n71-f`` from its routed database (``make gds`` at seven threads):

=================================== ============ ============ =======================================
Register (``ungated_trim.rpt``)      Before, ns   After, ns    Chain after the trim
=================================== ============ ============ =======================================
``u_scan.phase[0]``                 3.518        3.033        ``sg13g2_buf_1``, two ``dlygate4sd3_1``
``u_scan.phase[1]``                 3.520        3.039        the same
``u_scan.u_rst_clk_sync.stage1``    3.517        3.037        the same
``u_scan.u_rst_clk_sync.stage2``    3.517        3.034        the same
=================================== ============ ============ =======================================

The flow read the ``clk`` registers' mean at 3.033 ns after the rerouting,
on its own timer, which reads about 0.2 ns later than sign-off on these
wires. The ECO report read setup +0.120 ns (``func``, ``bist``) and
+0.523 ns (``shift``), hold +0.090 ns. ``signoff run --only
clocks,slack,electrical`` on that layout (run ``n71-g``, commit 4b2b36f)
passed slack (60 of 60: setup +0.321 ns in ``func`` and ``bist``, +0.729 ns
in ``shift``, hold +0.110 ns) and electrical (28 of 28). Its clock check
passed every measured item: the shift port skew at the slow corner is now
0.136 ns (``u_mem.u_ref.dout_q[26]`` at 2.946 ns, mean 2.81 ns), and
``u_scan.phase[0]`` is the farthest at the typical and fast corners
(0.080 ns and 0.113 ns early). The one failed item of that run was the
pending row itself, under which nothing failed any more (``remove the
row``); commit d1d7096 removes it.

Sign-off of the trimmed layout
------------------------------

Run ``signoff-n71-g`` is ``make signoff THREADS=7 SIDE_THREADS=4`` in a
clean checkout of commit d1d7096 beside the locked limits: every stage from
the RTL (the ECO and final DEFs came out byte for byte equal to those of run
``n71-g``), the project's own checks with their failing cases (all passed:
2,413 hold cells, 1.51% of the cell area; memory clock lead 0.849 to
0.991 ns slow and 0.431 to 0.496 ns fast for all 22 memories; the scan
shift simulation; shift charge 243 pC per edge with the stagger against
803 pC without; the hand-off views), and the sign-off command with
``--record`` on both configurations side by side (main at seven threads,
shift at four). The main configuration ended after 74 minutes:

::

    PASS  clocks       30 of 30 items passed, 3588 s
    PASS  drc          3 of 3 items passed, 4430 s
    figures: ... power_mw=146.06 period_ns=6.4516 setup_slack_ns=0.3209 hold_slack_ns=0.10973
    SIGNOFF PASS lacebark_tce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The shift configuration, which takes the scan shift workload for power and
IR, ended after 112 minutes:

::

    PASS  ir           2 of 2 items passed, 6475 s
    SIGNOFF PASS lacebark_tce_shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with 0.21% on VDD and 0.23% on VSS at 39.15 mW.

Among the checks of the main configuration: bench 17 of 17, coverage 99.5%
of lines and 98.8% of branches, mutants 29 of 30 and 20 of 20, gatesim 24 of
24, equiv, rtl, crossings 13 of 13, slack 60 of 60 (setup +0.321 ns in
``func`` and ``bist``, +0.729 ns in ``shift``, hold +0.110 ns), clocks 30 of
30 (shift port skew 0.136 ns at the slow corner), electrical 28 of 28, IR
0.85% on VDD and 0.80% on VSS at 146.06 mW, DRC with its 862 rules, LVS and
the goals. Both configurations wrote their figures to ``runs/signoff.csv``.
