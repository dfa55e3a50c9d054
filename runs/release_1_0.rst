Release 1.0
===========

Run ``release-1.0``: ``make signoff RELEASE=1 THREADS=7 SIDE_THREADS=4
SIGNOFF_SHIFT_THREADS=4`` in a clean checkout of commit 066338c beside the
locked limits, with an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME`` and ``PYTHON_EXE`` set, on 2026-12-25 from 06:57 to 08:02.

How the release was built
-------------------------

The checkout was cloned at commit bfcfdef, and ``make signoff RELEASE=1``
built every stage there from the RTL. The command then refused both
configurations at once (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``), because the target passed
``--record`` together with ``--release``. Commit b371e90 passes ``--record``
only without ``RELEASE``. The record of both configurations was then written
on the built layout by ``signoff run --record`` on the checks that carry
recorded figures (lock, bench, size, placement, routing, power, slack,
constrained, exceptions, goals; both passed in about 21 minutes at five
threads each) and committed as 066338c. The checkout was brought to 066338c
by a fast-forward, with nothing uncommitted, and ``make signoff RELEASE=1``
ran again. No stage was redone, because no stage reads the two files that
changed, so the layout is the one that the build of bfcfdef made, and the
project's own checks, the hand-off views and the command ran on it afresh.

Times
-----

=============================================== ==========================
Part                                            Wall time
=============================================== ==========================
Synthesis                                       11 s
Floorplan, power grid, placement, scan stitch   41 s
Clock tree                                      4 min 43 s
Routing and its report on sign-off's wires      1 min 38 s
Routed repair and its report                    5 min 58 s
Final stage, GDS merge                          21 s
Own checks, failing cases and hand-off views    6 min 48 s (release run)
Sign-off, main configuration, 7 threads         42 min 50 s
Sign-off, shift configuration, 4 threads        57 min 54 s (beside it)
=============================================== ==========================

The stage times are those of the build at bfcfdef (06:04 to 06:17). The own
checks took 8 minutes in that first run too.

Report
------

Both configurations gave SIGNOFF PASS with 30 checks passed and frozen,
rebuilt, levels and faults not applicable. The table gives each check's
items and the second at which it ended.

=========== ======== ======= ============== =======
Check       Main     Seconds Shift workload Seconds
=========== ======== ======= ============== =======
lock        2 of 2   0       1 of 1         0
design      14 of 14 1       14 of 14       1
bench       17 of 17 1713    17 of 17       2131
coverage    3 of 3   1835    3 of 3         2976
mutants     2 of 2   2232    2 of 2         3464
gatesim     24 of 24 2124    24 of 24       3341
size        2 of 2   29      2 of 2         27
equiv       6 of 6   353     6 of 6         1146
rtl         7 of 7   2569    7 of 7         2876
structure   7 of 7   79      7 of 7         76
crossings   12 of 12 457     12 of 12       1155
placement   3 of 3   334     3 of 3         735
macros      7 of 7   984     7 of 7         2118
grid        7 of 7   402     7 of 7         1838
routing     6 of 6   2094    6 of 6         2839
antenna     1 of 1   424     1 of 1         721
power       5 of 5   1864    5 of 5         2582
ir          2 of 2   2054    2 of 2         2893
drc         3 of 3   1762    3 of 3         2836
lvs         10 of 10 1394    10 of 10       1109
corners     15 of 15 1181    15 of 15       2533
parasitics  3 of 3   1178    3 of 3         2530
slack       60 of 60 1181    60 of 60       2533
clocks      30 of 30 2106    30 of 30       3388
electrical  28 of 28 1177    28 of 28       2531
sdc         31 of 31 2107    31 of 31       3389
constrained 26 of 26 2106    26 of 26       3388
exceptions  3 of 3   2105    3 of 3         3388
goals       2 of 2   0       2 of 2         0
record      20 of 20 0       20 of 20       0
=========== ======== ======= ============== =======

The main configuration's verdict and recorded figures, shortened::

    SIGNOFF PASS lacebark_tce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_element_cycles=6610 synth_cells=1.0172e+05 die_area_um2=4.6738e+06
      cell_area_um2=1.6933e+06 wire_length_um=7.0435e+06 power_mw=147.65
      period_ns=6.4516 setup_slack_ns=0.314 hold_slack_ns=0.10889 timed_endpoints=81916

and the shift configuration's verdict, power and drop::

    SIGNOFF PASS lacebark_tce_shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
    power_mw=39.444, drop/VDD 0.2225 % (at most 1.6), 2.67 mV; drop/VSS 0.24142 %, 2.9 mV

The lock comparison passed (``0 of 1 locked files are missing or changed``)
and the goals passed: ``die_area_um2`` 4.6738e+06 (at most 4.674e+06) and
``bench_element_cycles`` 6610 (at most 15500).

Figures
-------

======================================== =============================================
Figure                                   Release 1.0
======================================== =============================================
Setup, slow corner                       +0.314 ns (func, bist), +0.367 ns (shift)
Hold                                     +0.109 ns (fast corner, every mode)
IR, functional workload, 147.65 mW       0.855% VDD (10.3 mV), 0.827% VSS (9.9 mV)
IR, shift workload, 39.44 mW             0.223% VDD (2.7 mV), 0.241% VSS (2.9 mV)
Clock, registers' mean arrival (clk)     2.886 ns slow, 1.318 ns fast
Port registers from the mean, ``shift``  0.467 ns (at most 0.5)
Utilization, final                       63.3% (63.27%)
Wire length                              7.04 m, 0 router violations
Coverage                                 99.5% of lines, 98.8% of branches
Mutants                                  29 of 30, 20 of 20 (survivor 32)
Memory clock lead (make clock-final)     0.862 to 0.981 ns slow, 0.420 to 0.481 ns fast
Hold cells (layout check)                2,308, 25,699 um2, 1.52%
Shift charge per edge (shift-current)    248 pC with the stagger, 775 pC without
======================================== =============================================

What the release bars leave out
-------------------------------

At over 10,000 cells a release run leaves the kit's extra DRC rules out
(``the kit's extra rules were not run: this is a release of over 10,000
cells``). Run ``signoff-n70-d`` ran them, in the normal mode, on the same
final DEF (sha256 7e3b947a...) without a marker. The GDS files of the two
runs differ in their bytes, since the merge writes its date into the
library header. Density was not checked in either run.
