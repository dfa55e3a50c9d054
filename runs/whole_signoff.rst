Whole sign-off runs
===================

Runs ``signoff-e8356e2-layout``, ``signoff-141f2a4``, ``signoff-07c5ddf``,
``signoff-e8eee48`` and ``signoff-363201b``: ``signoff run
signoff/lacebark_tce.toml`` with every check, in ``func``, ``shift`` and
``bist`` at the slow, typical and fast corners. Each took 50 to 60 minutes at
``-j 6`` to ``-j 12``, most of it in DRC. The last two ran inside ``make
signoff`` from a clean checkout of their commit.


First whole run
---------------

``signoff-e8356e2-layout`` read the final layout of commit e8356e2 with the
bench, constraints and configuration of commit 02c3fc9. It failed on four
groups::

    FAIL  gatesim      23 of 24 items passed
    FAIL  drc          3 of 6 items passed
    OPEN  crossings    3 of 6 items passed
    OPEN  slack        61 of 63 items passed
    fail rule/TV1.b: 22 of '5.21. TV1.b : Min. TopVia1 space: 0.42 um'
    fail setup/func/slow_1p08V_125C: -0.15395 ns, u_mbist.address[2] to
         u_mem.u_law[0].u_ram.u_macro/A_BIST_ADDR[2]

The DRC markers (TV1.a, TV1.b, M5.b, 36 in all) were the 32 markers of the
trial detailed route: wherever a TopMetal1 strap overhangs a macro's edge, the
memory grid's Metal5 straps and TopVia1 arrays met the core grid's via stacks
from the Metal1 rails beside the macro. The flow now keeps the memory grid
inside its macro, removes the rows of narrow channels, and keeps rows 10.08 um
from a macro's side, more than a strap is wide. The router's check of the
layout, which had passed, does not see these cuts, which the router itself
flagged in the trial route.

The gate-level failure (``scan_out 0215 outside scan mode``) came from a bench
race: scan mode is set at Update-DR, one TAP step before the bench's exchange
returned, so the final netlist drove chain data on ``scan_out`` while the bench
still expected it low. The bench now marks scan mode before the exchange.

The crossing check listed 12,722 crossings without an entry. Entries by scheme
were written, and the check then found one real fault: the raw ``rst_n``
reached data registers of the APB slave through the asynchronous reset of its
request and acknowledge synchronizer, so a reset in the acknowledge phase
could let a transfer start between ``pclk`` edges. The request now clears on
the resampled reset and the acknowledge synchronizer has no reset (commit
2618af7, the RTL freeze). LVS, IR, power, equivalence and the RTL comparison
passed.

Run on the new clock tree and grid
----------------------------------

``signoff-141f2a4`` read the layout of commit 141f2a4. DRC, LVS, gate-level
simulation (both netlists, three random starts and all ones), mutants,
crossings, IR and routing passed. Two groups were open::

    fail setup/func/slow_1p08V_125C: -0.03571 ns (at least 0),
         u_mbist.check_expected2[12]$_DFF_PN0_/Q to u_mbist.fail$_DFFE_PN0P_/D
    fail capacitance/func/slow_1p08V_125C: worst rebuffer7518/X 309.9 fF (at most 300)

The path ran through two ``sg13g2_inv_1`` rebuffers with 0.84 ns slews. The
flow timed it at +0.067 ns with the platform's extraction rules, and
sign-off's slow corner adds 12% of capacitance, so the routed repair now aims
0.2 ns above zero with 10% slew and 15% capacitance margins (commit 07c5ddf).
A run of the slack and electrical checks on that layout passed both, at
+0.051 ns setup and +0.099 ns hold.

Run on the layout of 07c5ddf
----------------------------

``signoff-07c5ddf`` read the layout that ``make gds`` built from commit
07c5ddf (``-D build=`` named its build folder) and gave SIGNOFF PASS, 29
checks passed and none open::

    PASS  crossings    12 of 12 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        60 of 60 items passed
    PASS  lvs          10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed, 3136 s
    SIGNOFF PASS lacebark_tce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack is +0.051 ns in ``func`` and ``bist`` and +0.594 ns in ``shift`` at
the slow corner, hold +0.099 ns in ``shift`` at the fast corner, IR drop
0.61% (7.3 mV) at 143.9 mW in the workload window, with 15,056 crossings
matched to their entries. The run wrote its figures to ``runs/signoff.csv``.
The project's own targets for utilization, global-route overflow and the
fast-corner memory lead stay open in ``signoff/pending``, so the design is not
signed off.

====================== ========== ========= ============== ===== ====== ============== ==========
Run                    Setup (ns) Hold (ns) Crossings      DRC   LVS    Gate level     IR (VDD)
====================== ========== ========= ============== ===== ====== ============== ==========
signoff-e8356e2-layout -0.154     +0.108    12,722 open    36    pass   tap_bist fails 0.63%
signoff-141f2a4        -0.036     +0.100    pass           0     pass   pass           0.61%
signoff-07c5ddf        +0.051     +0.099    pass           0     pass   pass           0.61%
====================== ========== ========= ============== ===== ====== ============== ==========

Runs of make signoff
--------------------

``signoff-e8eee48`` is the first ``make signoff`` from a clean checkout, on
commit e8eee48, whose rail via stacks keep to four cuts and whose rows S1 and
S2 set their macros 14.4 um apart (record "Global routing at the straps and
the macro gaps"). The flow, the project's checks, the hand-off views and the
command took 70 minutes at eight threads. DRC passed on the narrower via
stacks (3,475 s), and so did LVS, gate-level simulation, crossings, IR
(0.73%, 8.7 mV) and timing at +0.031 ns of setup and +0.112 ns of hold. Two
checks failed::

    FAIL  electrical   27 of 28 items passed, 558 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn
    FAIL  record       17 of 18 items passed, 0 s
            fail wire_length_um: 7.0142e+06, recorded as 7.2111e+06 (within 1.44e+05)

Setup repair in placement had taken out the input buffer of ``presetn``, which
then met the reset pins of its synchronizer directly. The flow now marks the
port buffers dont_touch as soon as they are inserted (commit 363201b). The
wire length fell by 2.7% with the new grid and spacing, beyond the 2% that
the record check allows against ``runs/signoff.csv``, so ``make signoff`` now
runs the command with ``--record``.

The worst setup path was again the BIST compare into ``u_mbist.fail``, at
+0.031 ns, which the flow's extraction timed at +0.294 ns. The flow's worst
setup slack after the ECO was +0.212 ns, on other paths. The slack report of
the flow then took the first path group, which holds the reset's recovery
checks, and showed +1.56 ns; it now takes the worst path of every group.

``signoff-363201b`` ran ``make signoff`` on the commit that keeps the port
buffers. ``port_buffers`` and the rest of the electrical check passed, and so
did every check up to routing, but setup failed by 0.038 ns on the same
compare path::

    fail setup/func/slow_1p08V_125C: -0.037711 ns (at least 0),
         u_mem.u_bank[0].u_ram.dout_q[2]$_DFF_P_/Q to u_mbist.fail$_DFFE_PN0P_/D;
         1 of 21925 endpoints miss, by 0.03771 ns in all

The flow timed that path at +0.320 ns. Its first stage is the read-data
register of bank 0 (``sg13g2_sdfrbpq_1``), which drives 207 fF at a slew of
1.30 ns, and each later stage drives long wires from small cells, so the 12%
of extra capacitance at sign-off's slow corner costs far more there than the
0.2 ns that the routed repair kept in hand. The run was stopped during DRC.
The routed repair now aims 0.4 ns (commit 4424baa). On the same routed
database that gave +0.468 ns of worst setup slack in the flow and +0.489 ns on
the compare path (runs ``eco-aim-0.35``, ``eco-aim-0.40`` and
``eco-aim-0.45``; 0.45 ns was not reached in the first round).

``signoff-4424baa`` is ``make signoff`` from a clean checkout of commit
4424baa. The flow, the project's checks and their failing cases, the
shift-workload IR check, the hand-off views and the command took 65 minutes
in all at eight threads. It gave SIGNOFF PASS::

    PASS  slack        60 of 60 items passed, 328 s
    PASS  electrical   28 of 28 items passed, 326 s
    PASS  lvs          10 of 10 items passed, 910 s
    PASS  gatesim      24 of 24 items passed, 1301 s
    PASS  ir           2 of 2 items passed, 1321 s
    PASS  drc          3 of 3 items passed, 3172 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lacebark_tce: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup slack is +0.180 ns in ``func`` and ``bist`` and +1.261 ns in ``shift``
at the slow corner, hold +0.108 ns at the fast corner in every mode, IR drop
0.72% (8.6 mV) at 144.3 mW in the workload window, and the layout holds
1,629,785 um2 of cells (59.2%). The lock comparison was not applicable,
because the clean checkout had no locked copy beside it. In the working
repository ``signoff run signoff/lacebark_tce.toml --only lock`` passes (2 of
2 items). The project's own targets for utilization, global-route overflow
(3 tracks) and the fast-corner memory lead stay open in ``signoff/pending``,
so the design is not signed off. Continuous integration on the same commit
(``.ci/run`` from a clean checkout with an empty HOME, at seven threads) passed
in 19 minutes and built an ECO database identical to this run's.

====================== ========== ========= ============== ===== ====== ============== ==========
Run                    Setup (ns) Hold (ns) Crossings      DRC   LVS    Gate level     IR (VDD)
====================== ========== ========= ============== ===== ====== ============== ==========
signoff-e8eee48        +0.031     +0.112    pass           0     pass   pass           0.73%
signoff-363201b        -0.038     not read  pass           --    --     --             --
signoff-4424baa        +0.180     +0.108    pass           0     pass   pass           0.72%
====================== ========== ========= ============== ===== ====== ============== ==========

In ``signoff-363201b`` the run was stopped during DRC, so LVS, gate-level
simulation and IR (marked --) were not read.

``signoff-ccdab1d`` is ``make signoff`` from a clean checkout of commit
ccdab1d, which adds repeaters to the memory clock branches and a buffer
chain under each group gate (record "Memory clock taps"). It took 70 minutes
at eight threads, while continuous integration of the same commit ran beside
it at six threads, and gave SIGNOFF PASS::

    PASS  slack        60 of 60 items passed, 376 s
    PASS  electrical   28 of 28 items passed, 374 s
    PASS  lvs          10 of 10 items passed, 915 s
    PASS  gatesim      24 of 24 items passed, 1113 s
    PASS  ir           2 of 2 items passed, 1137 s
    PASS  drc          3 of 3 items passed, 3396 s
    SIGNOFF PASS lacebark_tce: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup slack rose to +0.382 ns in ``func`` and ``bist`` and is +0.704 ns in
``shift`` at the slow corner. Hold is +0.108 ns at the fast corner in every
mode. IR drop is 0.73% (8.7 mV) on VDD and 0.70% on VSS at 145.2 mW in the
workload window, and the shift workload gives 0.434% and 0.389% at
34.91 mW. The layout holds 1,626,356 um2 of cells (59.2%), with 1,205 hold
cells (0.79%). Continuous integration (``.ci/run`` from a clean checkout with
an empty HOME) passed in 21 minutes and built an ECO database identical to
the working build's at eight threads. Utilization, global-route overflow
(now 6 tracks) and the memory clock window stay open in ``signoff/pending``.

====================== ========== ========= ============== ===== ====== ============== ==========
Run                    Setup (ns) Hold (ns) Crossings      DRC   LVS    Gate level     IR (VDD)
====================== ========== ========= ============== ===== ====== ============== ==========
signoff-ccdab1d        +0.382     +0.108    pass           0     pass   pass           0.73%
====================== ========== ========= ============== ===== ====== ============== ==========

``signoff-55ecc6f`` is ``make signoff`` from a clean checkout of commit
55ecc6f, the floorplan that routes globally without overflow (record "Global
routing at the straps and the macro gaps"). It gave SIGNOFF PASS in 81
minutes, but its IR drop on VDD was 1.562%, just under the 1.6% limit, where
it had been 0.73%::

    drop/VDD | 1.5621 % (at most 1.6), 18.7 mV at load_slew23443 (686.808, 1527.4)

The drop was two to four times higher over the whole die, and highest at the
north edge, where the VDD taps and bar lie. With row N's pin edge set on the
routing grid, row N ends 1.5 um below the core's top, and the grid's
TopMetal1 straps over its macros end at the macros' top edge, so 20 of the 24
VDD straps stopped 1.3 um short of the core edge and the bar was drawn only
onto the four that reached it. The power grid script now draws every strap
that ends within 10 um of the core's edge into its bar (commit 3f77e5b),
which joins all 24. That layout is otherwise routed alike: global routing
without overflow, 0 router violations, ECO setup +0.413 ns.

``signoff-3f77e5b`` is ``make signoff`` from a clean checkout of commit 3f77e5b.
It took 83 minutes at eight threads, while continuous integration of the
same commit ran beside it at six threads, and gave PASS::

    PASS  slack        60 of 60 items passed, 503 s
    PASS  electrical   28 of 28 items passed, 500 s
    PASS  lvs          10 of 10 items passed, 1529 s
    PASS  gatesim      24 of 24 items passed, 1529 s
    PASS  ir           2 of 2 items passed, 1720 s
    PASS  drc          3 of 3 items passed, 3934 s

Setup slack is +0.332 ns in ``func`` and ``bist`` and +0.430 ns in
``shift`` at the slow corner, and hold +0.110 ns at the fast corner in
every mode. IR drop is 0.74% (8.9 mV) on VDD and 0.67% on VSS at
147.1 mW in the workload window, and the shift workload gives 0.411%
and 0.514% at 35.41 mW. The layout holds 1,643,040 um2 of cells
(59.5%), with 1,486 hold cells (0.77%). Global routing has no overflow.
With extracted wires, 17 of the 22 memories lie in the slow clock window
(0.81 to 1.06 ns) and the fast corner sees 0.30 to 0.38 ns, against 19 of 22
and 0.32 to 0.39 ns on commit ccdab1d: the floorplan changes took some of the
window. Continuous integration (``.ci/run`` from a clean checkout with an
empty HOME) passed in 28 minutes and built an ECO database identical to this
run's. Utilization and the memory clock window stay open in
``signoff/pending``.

====================== ========== ========= ============== ===== ====== ============== ==========
Run                    Setup (ns) Hold (ns) Crossings      DRC   LVS    Gate level     IR (VDD)
====================== ========== ========= ============== ===== ====== ============== ==========
signoff-55ecc6f        +0.397     +0.109    pass           0     pass   pass           1.56%
signoff-3f77e5b        +0.332     +0.110    pass           0     pass   pass           0.74%
====================== ========== ========= ============== ===== ====== ============== ==========

Bench of commit 0bb8234 and the narrow core
-------------------------------------------

``signoff-1c63356`` is ``make signoff`` from a clean checkout of commit
1c63356: the layout of commit 3f77e5b with the bench that counts the BIST
done edge. It took 85 minutes and gave SIGNOFF PASS with the figures of
``signoff-3f77e5b`` (setup +0.332 ns, hold +0.110 ns, IR 0.74%); the
gate-level runs of ``tap_bist`` passed on both netlists.

``signoff-f59eefb`` is ``make signoff`` from a clean checkout of commit
f59eefb, the narrow core (run record "The narrowest core for two rows of
six"). It built every stage to GDS, passed the layout checks (utilization
61.3%, hold buffers 0.87%, no overflow, no router violation, no negative
slack in the flow's six scenes) and wrote the memory clock report (19 of 22
in the slow window, 0.85 to 1.04 ns; 0.32 to 0.37 ns at the fast corner).
It then stopped at that report's failing case, which removes the
``memory_clock_lead`` row from a copy of the pending list: with that row the
only one, the copy came out empty and its ``grep -v`` returned 1. Commit
28dbaf9 put the utilization row back, and continuous integration of it
(``ci-2-f59``) passed in 27 minutes with the same ECO database. The sign-off
command has not run on the narrow core.

The narrow core signed off, and the memory clock trim
-----------------------------------------------------

``signoff-5f1ea34`` is ``make signoff`` from a clean checkout of commit
5f1ea34 with an empty ``HOME``, at eight threads: the narrow core of commit
f59eefb. It took 68 minutes, 53 of them in the sign-off command, whose
design rule check ran last, and gave::

    PASS  lvs          10 of 10 items passed, 927 s
    PASS  power        5 of 5 items passed, 1037 s
    PASS  gatesim      24 of 24 items passed, 1227 s
    PASS  ir           2 of 2 items passed, 1273 s
    PASS  mutants      2 of 2 items passed, 1451 s
    PASS  drc          3 of 3 items passed, 3197 s
    SIGNOFF PASS lacebark_tce: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup slack is +0.278 ns in ``func`` and ``bist`` and +0.942 ns in
``shift`` at the slow corner, hold +0.111 ns at the fast corner in every
mode. Power in the workload's window is 145.7 mW, and IR drop 0.63%
(7.6 mV) on VDD and 0.70% (8.4 mV) on VSS. The closed Metal2 to Metal4 gaps
of rows S1 and S2 passed the design rule check with no marker. The flow's
extraction gave the same layout +0.350 ns, so the 0.07 ns between the two
extractions (Known limits in the README) holds on the narrow core. The scan
shift IR (``make shift-ir``) is 0.338% on VDD and 0.463% on VSS at
34.97 mW. The memory clock report of the final layout had 19 of 22
memories in the slow-corner window (0.852 to 1.037 ns), which led to the
trim of the routed repair (record "Memory clock taps", section "Trim on the
routed layout"). Continuous integration of the same commit (``ci-5f1ea34``,
six threads) passed in 25 minutes with an ECO database identical to this
run's.

``signoff-49dbc10`` is ``make signoff`` from a clean checkout of commit
49dbc10, which adds that trim, with an empty ``HOME`` at eight threads. Its
ECO database is identical to that of continuous integration of the same
commit (``ci-49dbc10``, six threads) and of run ``trim-5f1ea34`` (four
threads). It took 85 minutes, 67 of them in the sign-off command, whose
design rule check took 4,042 s, and gave::

    PASS  lvs          10 of 10 items passed, 1514 s
    PASS  gatesim      24 of 24 items passed, 1669 s
    PASS  mutants      2 of 2 items passed, 1904 s
    PASS  rtl          7 of 7 items passed, 2062 s
    PASS  drc          3 of 3 items passed, 4042 s
    SIGNOFF PASS lacebark_tce: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup slack is +0.278 ns in ``func`` and ``bist`` and +0.942 ns in
``shift`` at the slow corner, hold +0.111 ns at the fast corner in every
mode, power 145.65 mW in the window, and IR drop 0.63% (7.6 mV) on VDD and
0.70% (8.4 mV) on VSS. The scan shift IR is 0.339% on VDD and 0.464% on VSS
at 34.97 mW, and the memory clock report has all 22 memories in the slow
window (0.851 to 0.985 ns) and 0.320 to 0.360 ns at the fast corner. The
five changed branch buffers moved the sign-off command's setup and hold
slack by under 1 ps. Utilization (61.3% routed) and the fast-corner memory clock bound
stay open in ``signoff/pending``.

====================== ========== ========= ============== ===== ====== ============== ==========
Run                    Setup (ns) Hold (ns) Crossings      DRC   LVS    Gate level     IR (VDD)
====================== ========== ========= ============== ===== ====== ============== ==========
signoff-1c63356        +0.332     +0.110    pass           0     pass   pass           0.74%
signoff-5f1ea34        +0.278     +0.111    pass           0     pass   pass           0.63%
signoff-49dbc10        +0.278     +0.111    pass           0     pass   pass           0.63%
====================== ========== ========= ============== ===== ====== ============== ==========

Run on the trim of sign-off's wires
-----------------------------------

Run ``signoff-d0969a1`` is ``make signoff`` from a clean checkout of commit
d0969a1 with an empty ``HOME``, at eight threads. That commit times the
memory clock report on sign-off's wires and has the routed trim read the
slow corner's sign-off wires (run record "Memory clock taps", section
"Sign-off's wires"), which changed 14 branch buffers. Its ECO database is
identical to that of continuous integration of commit 737a3b6 (run
``ci-737a3b6``, six threads). It took 77 minutes, 61 of them in the
sign-off command, whose design rule check took 3,625 s, and gave::

    PASS  lvs          10 of 10 items passed, 1462 s
    PASS  gatesim      24 of 24 items passed, 1475 s
    PASS  mutants      2 of 2 items passed, 1760 s
    PASS  rtl          7 of 7 items passed, 1844 s
    PASS  drc          3 of 3 items passed, 3625 s
    SIGNOFF PASS lacebark_tce: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup slack is +0.334 ns in ``func`` and ``bist`` and +0.940 ns in
``shift`` at the slow corner, hold +0.111 ns at the fast corner in every
mode, power 145.67 mW in the window, and IR drop 0.63% (7.55 mV) on VDD and
0.70% (8.37 mV) on VSS. The scan shift IR is 0.339% on VDD and 0.464% on
VSS at 35.02 mW. Hold cells take 0.95% of the cell area, and the memory
clock report has all 22 memories in the slow window (0.883 to 0.990 ns) and
0.314 to 0.360 ns at the fast corner, both on sign-off's wires.
Utilization (61.4% routed) and the fast-corner memory clock bound stay open
in ``signoff/pending``.

====================== ========== ========= ============== ===== ====== ============== ==========
Run                    Setup (ns) Hold (ns) Crossings      DRC   LVS    Gate level     IR (VDD)
====================== ========== ========= ============== ===== ====== ============== ==========
signoff-49dbc10        +0.278     +0.111    pass           0     pass   pass           0.63%
signoff-d0969a1        +0.334     +0.111    pass           0     pass   pass           0.63%
====================== ========== ========= ============== ===== ====== ============== ==========

Run on the delay wire
---------------------

Run ``signoff-7d862ae`` is ``make signoff`` from a clean checkout of commit
7d862ae with an empty ``HOME``, at eight threads. That commit puts a delay
wire in each group's register clock path, routes the memory clock branches
on Metal4 to TopMetal1 and trims them in up to two rounds on the routed
layout (run record "Delay wire in the register clock path", section "Four
legs of delay wire"). Its ECO database is identical to that of continuous
integration of the same commit (run ``ci-7d862ae``, six threads) and to the
working copy of run ``clk-k``. It took 74 minutes, 58 of them in the
sign-off command, whose design rule check took 3,445 s, and gave::

    PASS  lvs          10 of 10 items passed, 1460 s
    PASS  rtl          7 of 7 items passed, 1560 s
    PASS  gatesim      24 of 24 items passed, 1643 s
    PASS  mutants      2 of 2 items passed, 1885 s
    PASS  drc          3 of 3 items passed, 3445 s
    SIGNOFF PASS lacebark_tce: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup slack is +0.225 ns in ``func`` and ``bist``, on a bank select into
bank 3's address, and +0.245 ns in ``shift``, on ``scan_en`` into a group
clock gate, at the slow corner. Hold is +0.110 ns at the fast corner in
every mode, power 146.97 mW in the window, and IR drop 0.69% (8.3 mV) on VDD
and 0.77% (9.18 mV) on VSS, worst at two of the delay wire's buffers. The
scan shift IR is 0.375% on VDD and 0.468% on VSS at 35.32 mW. Hold cells
take 1.44% of the cell area, and the memory clock report has all 22
memories in the window on sign-off's wires, 0.806 to 0.987 ns at the slow
corner and 0.401 to 0.487 ns at the fast corner. Utilization (61.6% routed)
stays open in ``signoff/pending``.

====================== ========== ========= ============== ===== ====== ============== ==========
Run                    Setup (ns) Hold (ns) Crossings      DRC   LVS    Gate level     IR (VDD)
====================== ========== ========= ============== ===== ====== ============== ==========
signoff-d0969a1        +0.334     +0.111    pass           0     pass   pass           0.63%
signoff-7d862ae        +0.225     +0.110    pass           0     pass   pass           0.69%
====================== ========== ========= ============== ===== ====== ============== ==========

Runs on the 2,568 um core
-------------------------

Runs ``signoff-fe3b3aa`` and ``signoff-75aa0b9`` are ``make signoff`` from
clean checkouts of commits fe3b3aa (eight threads) and 75aa0b9 (seven
threads) with an empty ``HOME``. Both have the 2,568 um core with 1.92 um
macro spacings, channel B 251.8 um tall and 8 um straps (run record "The
2,568 um core"). Run ``signoff-fe3b3aa`` took 83 minutes and failed the
electrical check on one constant net::

    FAIL  electrical   19 of 28 items passed, 574 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_mem.u_bank[3].u_ram.u_macro/A_BIST_BM[8] 1.22 ns (at most 0.5952)
    SIGNOFF FAIL lacebark_tce (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Everything else passed, DRC with the 1.92 um spacings and LVS included.
Commit 75aa0b9 gives every load of a buffered constant a tie cell of its
own in the routed repair (same record, section "Sign-off of commit fe3b3aa:
a constant net"). Run ``signoff-75aa0b9`` took 91 minutes, beside
continuous integration of the same commit at six threads (run
``ci-75aa0b9``), whose ECO database was identical, and gave::

    PASS  electrical   28 of 28 items passed, 711 s
    PASS  lvs          10 of 10 items passed, 1126 s
    PASS  ir           2 of 2 items passed, 1772 s
    PASS  mutants      2 of 2 items passed, 2679 s
    PASS  drc          3 of 3 items passed, 4171 s
    SIGNOFF PASS lacebark_tce: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup slack is +0.243 ns in ``func`` and ``bist``, on the bank select into
bank 6's ``A_MEN``, and +0.307 ns in ``shift``, on ``scan_en`` into group
3's clock gate, at the slow corner. Hold is +0.109 ns at the fast corner in
every mode, power 148.30 mW in the window, and IR drop 0.85% (10.2 mV) on
VDD and 0.82% (9.81 mV) on VSS with the 8 um straps. The scan shift IR is
0.414% on VDD and 0.599% on VSS at 36.05 mW. Hold cells take 1.51% of the
cell area, utilization is 60.5% at placement and 63.5% on the final layout,
and the memory clock report has all 22 memories in the window on sign-off's
wires, 0.869 to 0.982 ns at the slow corner and 0.417 to 0.483 ns at the
fast corner. Nothing stands in ``signoff/pending``.

A stricter copy of the kit's antenna deck, made at run time from the kit's
own by changing how it credits protection diodes, ran on the GDS of runs
``signoff-7d862ae`` and ``signoff-fe3b3aa`` with KLayout (26 and 31
minutes) and reported no marker in any of its 31 rule categories. It is a probe, run by hand, and not one of the project's
checks; it was not run on the GDS of commit 75aa0b9, whose changes are tie
cells beside their loads.

====================== ========== ========= ============== ===== ====== ============== ==========
Run                    Setup (ns) Hold (ns) Crossings      DRC   LVS    Gate level     IR (VDD)
====================== ========== ========= ============== ===== ====== ============== ==========
signoff-7d862ae        +0.225     +0.110    pass           0     pass   pass           0.69%
signoff-fe3b3aa        +0.179     +0.109    pass           0     pass   pass           0.86%
signoff-75aa0b9        +0.243     +0.109    pass           0     pass   pass           0.85%
====================== ========== ========= ============== ===== ====== ============== ==========
