Memory clock taps
=================

Runs ``cts-first`` and ``cts-below-gate``: ``make cts`` (``flow/cts.tcl``),
with the memory clock pins taken off the group clocks before the tree is
built and hung on a buffer of their own afterwards. The arrivals come from
``flow/report_clock.tcl`` (``clock.rpt`` in the stage folder), late arrival
at the slow corner and early arrival at the fast corner, each against the
mean arrival at the memory's own output register.

In ``cts-first`` each memory buffer was fed from the tree net that came
nearest the window, with the distance to the memory weighed in. Six or
seven memory buffers of a group ended on the output of the group clock gate
itself. That gate is the kit's only clock gate cell (``sg13g2_slgcp_1``),
and with those long branches on it the probe of bank 0 read::

    u_scan.group[0].u_gate.u_cell/CLK     slow 0.309 fast 0.147 slew 0.115
    u_scan.group[0].u_gate.u_cell/GCLK    slow 1.879 fast 0.635 slew 2.175
    u_mem.u_bank[0].u_ram.dout_q[0]/CLK   slow 3.476 fast 1.261 slew 0.076

The gate took 1.57 ns and all registers came 1.5 ns later than needed.
In ``cts-below-gate`` the taps are limited to the nets above each memory's
output register up to the first buffer below the gate, so the gate drives
its tree alone. The register insertion delay fell from 3.37 to 1.84 ns at
the slow corner, setup slack in the functional mode rose from 0.133 to
0.742 ns, and hold repair added 378 cells (0.41% of the cell area). The
same script on the final floorplan of the routing trial (``cts-route-trial``)
gave the figures of the last row.

=============== ============== =============== =============== ============
Run             Register mean  Memories early  Memories early  Hold cells
                slow (ns)      slow (ns)       fast (ns)       (area)
=============== ============== =============== =============== ============
cts-first       3.37           0.52 to 0.86    0.09 to 0.33    479 (0.31%)
cts-below-gate  1.84           0.33 to 0.77    0.04 to 0.32    378 (0.41%)
cts-route-trial 1.94           0.39 to 0.73    0.07 to 0.27    363 (0.36%)
=============== ============== =============== =============== ============

Neither run meets the window of review finding R13 (0.8 to 1.0 ns at the slow
corner, at least 0.4 ns at the fast corner). The highest tap below the gate
leaves at most 0.77 ns. The two bounds also conflict in this kit: the
fast-corner lead was at most 0.42 of the slow-corner lead on every memory in
both runs, because the lead is made of cell delay, so 0.4 ns at the fast
corner needs about 0.95 ns or more at the slow corner, at the top of the
slow-corner window. Hold at the memory inputs was
repaired in every mode at both corners within the 2% area budget, so the
budget that R13 protects holds, but the window itself stays open.

A third try, ``cts-gate-copies``, clocked each memory that the taps left
late from a copy of its group gate placed beside the memory, with the
copies of a group fed by one extra buffer on the trunk net of the group
gate. The long wires from that buffer to the copies made the memories late
instead of early (from -0.14 to +0.52 ns at the slow corner, and down to
-0.38 ns at the fast corner), so the copies were taken out of the flow again.

Memory roots and a deeper register tree
---------------------------------------

Runs ``cts-delay-after-gate``, ``cts-memory-roots`` and ``cts-roots-sd2``
(``make cts`` on the rows-of-six placement). The register tree under each
group gate was about 1.2 ns deep at the slow corner, so no tap below the gate
could lead by 1 ns. The flow now puts a delay cell and a ``sg13g2_buf_16``
between each gate and its register tree, and feeds the memory branches from
``sg13g2_buf_16`` memory roots of their own on the gate's output, seven
memories at most on each.

In ``cts-delay-after-gate`` a single buffer after the gate fed both the delay
cell and the memory branches. A memory buffer that tapped the delay cell's
output loaded that weak cell with a millimetre of wire, and the registers of
group 3 came 2.4 ns later than those of group 0 (setup -1.95 ns before
repair). With separate memory roots (``cts-memory-roots``) the group means
lay within 0.02 ns, and with ``sg13g2_dlygate4sd2_1`` as the delay cell
(``cts-roots-sd2``) 17 of the 22 memories met the slow-corner window. No
memory met 0.4 ns at the fast corner, where every lead was 0.25 to 0.42 of
the slow one:

=================== ============== =============== =============== ============
Run                 Register mean  Memories early  Memories early  Hold cells
                    slow (ns)      slow (ns)       fast (ns)       (area)
=================== ============== =============== =============== ============
cts-memory-roots    2.26           0.72 to 1.10    0.17 to 0.42    182 (0.21%)
cts-roots-sd2       2.37           0.72 to 1.05    0.21 to 0.34    197 (0.18%)
=================== ============== =============== =============== ============

The memory branches carry up to a millimetre of wire from the root to the
macro, whose delay changes far less between the corners than a cell's, so the
branch loses less of its delay at the fast corner than the register tree
does. The trim therefore ranks the slow window first and takes the best fast
lead within it. The fast-corner bound of R13 stays open: hold at the memory
inputs is repaired within the budget (0.18% of the cell area in hold cells),
which is what the bound protects.

Repeaters on the memory branches
--------------------------------

Runs ``cts-repeaters-1`` to ``cts-repeaters-4`` (``make cts`` on the layout
of commit 64a3773, which the new machine rebuilt with the figures of run
``signoff-4424baa``). A trace of the clock path of bank 12 at both corners
showed where the fast-corner lead went. The memory branch took 0.211 ns at
the slow corner and 0.178 ns at the fast corner on the millimetre of wire
from its memory root to the buffer beside the macro, while every cell of the
register tree kept only 0.34 to 0.44 of its slow-corner delay::

    memory_clock_root_0_0/X                          slow 0.769 fast 0.320
    memory_clock_buffer_u_mem_u_bank_12__.../A       slow 0.980 fast 0.498
    group_clock_delay_0/A (sg13g2_dlygate4sd2_1)     slow 0.581 fast 0.255
    group_clock_delay_0/X                            slow 1.008 fast 0.411

The flow now places a ``sg13g2_buf_8`` repeater about every 250 um along
each memory branch, so that its delay is cell delay, and the trim may take
repeaters out again where the slow-corner lead falls short. The delay cell
under each group gate, which kept only 0.37 of its delay, is replaced by a
chain of four ``sg13g2_buf_1``, and a group that is early gets one more.

=================== ============== ============ =============== ============
Run                 Change         Slow window  Early at fast   Hold cells
                                   (0.8-1.0 ns) (ns)            after tree
=================== ============== ============ =============== ============
rebuild of 64a3773  none           16 of 22     0.21 to 0.40    519 (0.37%)
cts-repeaters-1     repeaters      8 of 22      0.08 to 0.42    297 (0.24%)
cts-repeaters-2     and the trim   19 of 22     0.28 to 0.42    243 (0.20%)
                    takes some out
cts-repeaters-3     and the chain  17 of 22     0.29 to 0.44    255 (0.22%)
                    under the gate
cts-repeaters-4     and a repeater 20 of 22     0.30 to 0.44    255 (0.22%)
                    fewer where
                    fast is short
=================== ============== ============ =============== ============

In ``cts-repeaters-1`` the branches to the farthest macros carried up to
eight repeaters and led by as little as 0.15 ns at the slow corner. With
repeaters counted as a trim step (``cts-repeaters-2``) the slow window held
for 19 memories. Run ``cts-repeaters-4`` is the committed one (commit
ccdab1d). Its figures are those of the tree before the routed repair, from
the stage's own clock report.

On the final layout of commit ccdab1d, with the wires extracted
(``make clock-final``, run ``clock-final-ccdab1d``), 19 memories lie in the
slow window (0.79 to 1.07 ns) and the fast corner sees 0.32 to 0.39 ns, so
no memory meets the fast bound there. The routed tree's leads differ from
the tree stage's estimates by up to 0.1 ns at either corner.

The fast-corner bound holds for at most three memories. With repeaters
the fast corner keeps 0.37 to 0.43 of the slow corner's lead, which is about
what any cell of the kit keeps between these corners with the 5% timing
derates (a lightly loaded ``sg13g2_buf_1`` in the chain kept 0.37), so
0.4 ns at the fast corner needs 0.95 to 1.05 ns at the slow corner, at or
past the top of the window. The bound stays open in ``signoff/pending``.

On the layout of commit 3f77e5b, whose floorplan clears global routing (record
"Global routing at the straps and the macro gaps"), the final report (run
``signoff-3f77e5b``) gives 17 memories in the slow window (0.81 to 1.06 ns) and
0.30 to 0.38 ns at the fast corner, so the moved macros cost two memories
of the slow window. The tree stage's own estimate was 21 of 22.

Why the fast bound follows the slow one
---------------------------------------

The lead at the fast corner is the register tree's fast-corner delay below
the common trunk less the memory branch's. It can exceed the share that the
cells keep of the slow-corner lead only where the memory branches keep less
of their delay than the register tree does. In the final report of run
``signoff-3f77e5b`` (``make clock-final``) the branches keep more: bank 0's
clock arrives at 0.378 of its slow-corner time (0.562 of 1.488 ns) and its
registers at 0.371 (0.896 of 2.413 ns), the 5% derates included.

The kit's Liberty views give the range that a choice of cells could open.
At 10 to 100 fF and a slow-corner input slew of 0.15 ns (half of that at the
fast corner), ``sg13g2_buf_1`` to ``sg13g2_buf_16`` keep 0.40 to 0.42 of
their delay, ``sg13g2_dlygate4sd3_1`` 0.42 to 0.43, and a lightly loaded
``sg13g2_inv_4`` 0.37; the derates make that 0.34 to 0.39. Take a
slow-corner lead of 0.95 ns, with 2.1 ns of register tree below the trunk
and 1.15 ns of memory branch. Built from the tree builder's buffers (0.376
with the derates), the register tree against memory branches wholly of
lightly loaded inverters (0.335) would give a fast lead of about 0.40 ns;
only a register tree of delay cells, which cannot drive its fanout, would
reach 0.43 ns. Each further 0.1 ns needs about 2.5 ns more insertion delay
on both sides. That was not tried: a millimetre-long branch does not keep
its inverters lightly loaded, the margin would lie at the top of the
slow-corner window for all 22 memories at once, and a deeper tree adds skew
and power for a bound whose purpose, hold at the memory inputs, is met with
0.77% of the cell area in hold cells. The bound
stays open in ``signoff/pending``.

On the narrow core of commit f59eefb, whose tree stage reads the modes once
(record "The narrowest core for two rows of six"), the final report (run
``signoff-f59eefb``) gives 19 memories in the slow window (0.85 to 1.04 ns)
and 0.32 to 0.37 ns at the fast corner.

Trim on the routed layout
-------------------------

Runs ``signoff-5f1ea34`` and ``trim-5f1ea34``. The tree stage trims each
branch on wires estimated from the placement. In ``signoff-5f1ea34`` (``make
signoff`` of commit 5f1ea34, the narrow core) the tree stage put all 22
memories at 0.883 to 0.993 ns, and the final report on extracted wires read
0.852 to 1.037 ns: routing moved the leads by -0.03 to +0.05 ns, and banks 5
and 6 and table 3 ended above 1.0 ns (1.022, 1.037 and 1.004 ns).

The routed repair now starts with a trim (``flow/clock_trim.tcl``, sourced by
``flow/eco.tcl``). On the extracted wires of the routed layout it reads each
memory's lead as the clock report does, and where the slow-corner lead lies
outside 0.81 to 0.99 ns it tries each of eight cells on the buffer that drives
the memory's clock pins (``sg13g2_buf_16`` to ``sg13g2_buf_1`` and the three
delay cells), keeps the one that puts the lead highest inside 0.82 to
0.98 ns, since the highest keeps the most lead at the fast corner, and has
the changed cells placed and their nets routed again in detail before the
repair (``tools/edits.tcl``). Run ``trim-5f1ea34`` took the route stage of
``signoff-5f1ea34`` through the new ECO stage, fill and ``make clock-final``
at four threads. Per cell, bank 6's buffer gave::

    sg13g2_buf_16 1.029   sg13g2_buf_8 1.037   sg13g2_buf_4 1.010
    sg13g2_buf_2 1.029    sg13g2_buf_1 1.024   sg13g2_dlygate4sd1_1 0.912
    sg13g2_dlygate4sd2_1 0.830               sg13g2_dlygate4sd3_1 0.526

(ns early at the slow corner). Table 3's trials show what the fast bound
asks: with ``sg13g2_buf_4`` it would lead by 1.101 ns at the slow corner and
0.405 ns at the fast one, with ``sg13g2_buf_16`` by 1.122 and 0.412 ns, so
0.4 ns at the fast corner comes only with about 1.1 ns at the slow one,
above the slow window. The buffers differ by under 0.03 ns at this
light load, and the first delay cell takes about 0.1 ns more than the
slowest of them, so a branch just above the window drops well inside it.

=================== ====================== ============ =============
Memory              Cell                   Slow (ns)    Fast (ns)
=================== ====================== ============ =============
bank 0              buf_8 to buf_4         0.998, 0.970 0.358, 0.346
bank 5              buf_8 to dlygate4sd1   1.022, 0.896 0.374, 0.329
bank 6              buf_8 to dlygate4sd1   1.037, 0.911 0.374, 0.329
bank 7              buf_8 to buf_1         0.993, 0.973 0.357, 0.350
table 3             dlygate4sd1 to sd2     0.999, 0.925 0.368, 0.335
=================== ====================== ============ =============

The first figure of each pair is before the trim, the second on the final
layout. The rerouted nets moved the leads by at most 0.005 ns, and the final
report gives all 22 memories in the slow window, 0.851 to 0.985 ns, and
0.320 to 0.360 ns at the fast corner. The trim costs the five memories 0.01
to 0.045 ns of fast-corner lead, so the fast bound stays open, as the
section above explains. The routed repair then added 1,453 cells against
1,406 without the trim (hold cells 0.90% of the cell area against 0.87%),
with setup at +0.339 ns against +0.350 ns and hold at +0.111 ns, and no
router violation. ``make signoff`` of commit 49dbc10 (run
``signoff-49dbc10``) built the same ECO database and gave the same clock
report, and the sign-off command passed it (record "Whole sign-off runs").

The same report also showed ``clk`` spreading by 0.612 ns at the fast corner.
Its earliest arrival, 0.298 ns, was that of the 93 ``pclk`` registers, which
the scan-mode clock multiplexer gives a ``clk`` group clock in the test
modes, so that their pins carry both clocks and the arrival property takes
the earliest of them. The report now counts such registers apart; without
them ``clk`` spreads by 0.207 ns at the slow corner and 0.076 ns at the fast
corner.

Sign-off's wires
----------------

Runs ``clock-so-49dbc10``, ``trim-so`` and ``signoff-d0969a1``. The clock
report and the trim had timed both corners on the flow's nominal
extraction, while sign-off extracts with the technology LEF's via
resistance, ten times the flow's, and scales the capacitance by 1.12 at the
slow corner and 0.88 at the fast one. The report now times each corner in a
session of its own on those wires (``flow/parasitics.tcl``). A first version
read both files into one session, with a scene for each corner: the SPEF
reached the first scene alone, and the fast corner was timed without wires
(0.004 ns at the input of the clock root buffer, against 0.036 ns in a
session of the fast corner alone). Each session now stops when a driver has
no wires: a copy of the script without its ``read_spef`` line, run once on
the final layout of ``signoff-d0969a1``, stopped on 118,995 such drivers.

On the final layout of ``signoff-49dbc10`` (run ``clock-so-49dbc10``) the
slow-corner lead rose by 0.024 to 0.079 ns and the fast-corner lead by 0.002
to 0.025 ns, so that eight memories lay above the window:

=================== ====================== ============== ===============
Wires               Slow corner (ns)       Above 1.0 ns   Fast corner (ns)
=================== ====================== ============== ===============
flow, nominal       0.851 to 0.985         0 of 22        0.320 to 0.360
sign-off            0.926 to 1.034         8 of 22        0.327 to 0.372
=================== ====================== ============== ===============

The trim now reads the slow corner's wires as sign-off extracts them before
it chooses a branch buffer. Read into the ECO session, they reach its first
scene, ``func_slow``, the one that the slow window is judged in, and the
trim's slow-corner figures after the reroute agreed with the final
report's to 0.004 ns. Run ``trim-so`` took
the route stage of ``signoff-49dbc10`` through the new ECO stage in a
working copy, and ``make signoff`` of commit d0969a1 built the same layout.
The trim changed 14 of 22 branch buffers: nine from ``sg13g2_buf_8`` to
the first delay cell, three from the first delay cell to the second, and
two to a smaller buffer. The buffers lie within 0.03 ns of each other and
the first delay cell takes about 0.12 ns more, so a memory just above the
window drops well inside it:

=================== ============== =============== ========== ============
Run                 Early at slow  Early at fast   ECO setup  Hold cells
                    (ns)           (ns)            (ns)       (area)
=================== ============== =============== ========== ============
signoff-49dbc10     0.926 to 1.034 0.327 to 0.372  +0.339     0.90%
signoff-d0969a1     0.883 to 0.990 0.314 to 0.360  +0.348     0.95%
=================== ============== =============== ========== ============

Both leads are on sign-off's wires. All 22 memories are inside the slow
window, and the fast-corner bound stayed open on this tree. A delay wire of
four 1,500 um legs in each group's register clock path closed it in commit
28bbb99 (run record "Delay wire in the register clock path", section "Four
legs of delay wire").
