Shift current with and without the stagger
==========================================

Runs ``shift-current-75aa0b9`` and ``release-1.0``: ``make shift-current
test-shift-current``, on the final layout of commit 75aa0b9 (two threads) and
as one of the own checks of ``make signoff RELEASE=1`` on the layout of the
release.

What is measured
----------------

The requirements answer the tester's tight shift-current budget with four
groups on different test-clock edges, and no figure showed what that gains.
``tests/shift_current/shift_current.py`` takes the scan shift simulation of
the final netlist (``make shift-activity``, the dump over the flush of a
load, the capture and the unload of the next) and a second simulation of a
copy of the netlist whose four group clock gates all follow group 0's enable
(``tests/scan/disable_stagger.py``; the simulation's ``+shared_edge`` makes
it expect all groups on group 0's edges and still checks the chains' data).
Each rising transition of a net draws C x 1.2 V from VDD, where C is the
net's wire capacitance from the typical corner's hand-off SPEF plus the input
pin capacitance of its loads from the kit's typical Liberty. A transition
counts against the last rising ``clk`` edge at or before it.

Results
-------

======================== ============ ========== ========= ============= ================
Case                     Peak (pC)    Peak (pF)  Mean (pC) Capture (pC)  Run
======================== ============ ========== ========= ============= ================
Stagger                  248          207.0      123       498           shift-current-75aa0b9
All groups on one edge   780          649.6      120       499           shift-current-75aa0b9
Stagger                  248          206.3      122       496           release-1.0
All groups on one edge   775          645.9      119       497           release-1.0
======================== ============ ========== ========= ============= ================

On the release layout the stagger lowers the peak 3.13 times (3.14 on that
of 75aa0b9) and leaves the mean at 0.98. The peak ratio is under four
because the groups differ: on the layout of 75aa0b9 group 0's edges averaged
138 pC and group 3's 104 pC at nearly the same flip-flop count, and the
cause was not found. In the zero-delay simulation logic that several groups
feed switches once per group with the stagger and once without it, which
adds about 2.5% to the mean. The mean agreed within 3% with the switching
power of an earlier power analysis of the same dump.

The capture edge, which all four groups take, draws twice the staggered
peak in both cases.

Checks
------

``make test-shift-current`` must see the analysis fail on a dump whose
``clk`` changes are removed (``no rising edge of clk in the window``) and on
a SPEF without the net of ``scan_en`` (``no capacitance for 1 of its
nets``). Both failed as they must in both runs. The script also stops on a
dump it cannot read or that does not cover the window, on a cell pin missing
from the Liberty and on ``scan_en`` unknown at an edge.

What was not counted
--------------------

Internal cell power (the flip-flops' own clock nodes and short-circuit
current, twice the switching power in the shift workload by the sign-off
command), glitches, since the simulation has no cell delays, nets inside the
memories and the loads of output ports. About 2.5 million transitions to or
from X or Z are not counted; counting 0 to X and X to 1 as rises adds about
1 pC to each peak. The current columns of the generated table are the
charge spread over the 10 ns cycle, not the peak current within an edge.
The patterns are the bench's, not ATPG patterns, and only the typical corner
at 1.2 V was analysed.
