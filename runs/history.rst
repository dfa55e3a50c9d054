Run history
===========

Lacebark-TCE was released as 1.0 from commit 066338c, in run
``release-1.0``, after it first reached SIGNOFF PASS at commit 75aa0b9 on the
same core of 2,568.0 by 1,712.3 um. The APB slave was then mended, and the
layout made anew from the RTL (run ``n71-f``, record "The APB slave repair
and its layout") failed its sign-off, run ``signoff-n71-f``, on the shift
port skew alone. With the ungated clock registers trimmed on the routed
layout (run ``n71-g``), run ``signoff-n71-g`` gave SIGNOFF PASS on both
configurations. The table of runs is ``runs.csv``, the
sign-off command's figures of the last recorded run are in ``signoff.csv``,
and each run that decided something has a record of its own in this folder.

Sign-off runs
-------------

Run ``signoff-n71-g`` is ``make signoff`` at seven threads (four for the
shift configuration) in a clean checkout of commit d1d7096 beside the locked
limits: every stage from the RTL, the own checks and the hand-off views, and
the sign-off command with ``--record`` on both configurations side by side.
Both gave SIGNOFF PASS, the main configuration with 29 checks passed in 74
minutes.

Run ``signoff-n71-f`` is ``make own-checks`` and then the sign-off command
with ``--record`` on both configurations side by side, in a clean checkout
beside the locked limits with an empty ``HOME``. The stages and own checks
were built at commit 0c58278, and the checkout was brought to commit
e2b0619 by fast-forwards that change no build input before the command ran.
The first attempt of the command, at commit 61aaeea, was stopped after the
kernel ended the main configuration's process for want of memory, with a
test bench build of another working copy beside it.

Run ``release-1.0`` is ``make signoff RELEASE=1`` from a clean checkout of
commit 066338c beside the locked limits, with an empty ``HOME``: the project's
own checks with their failing cases, the hand-off views, and the sign-off
command under its release bars on the main configuration and on the shift
workload's configuration side by side. Both gave SIGNOFF PASS (record
"Release 1.0"). Its stages were built from the RTL in the same checkout at
commit bfcfdef, whose build inputs equal those of 066338c, and the commits
between change only the make target of the sign-off and the record of
figures. The layout is that of the routed repair on sign-off's wires (record
"The routed repair on sign-off's wires"), the same final DEF as run
``signoff-n70-d``, whose whole sign-off in the normal mode ran DRC's extra
rules without a marker. Continuous integration of commit bfcfdef (run
``ci-bfcfdef``) passed and built the same ECO database.

Run ``signoff-75aa0b9`` is ``make signoff`` from a clean checkout of commit
75aa0b9 with an empty ``HOME``, at seven threads: every stage to GDS, the
project's checks with their failing cases, the hand-off views and the whole
sign-off, which gave SIGNOFF PASS with 28 checks passed in all three modes,
DRC and LVS included, in 91 minutes (run record "Whole sign-off runs"). Its
lock comparison was not applicable, because that checkout has no locked copy
beside it. It passes in the working repository. Continuous integration of
commit 75aa0b9 (run ``ci-75aa0b9``) passed in 30 minutes at six threads,
beside the sign-off run, and built the same ECO database.

The locked limits gained the outline's die-area goal of 4,674,000 um2 after
run ``signoff-75aa0b9``. Runs ``signoff-n70-d`` and ``release-1.0`` judged it
and passed, with 4,673,844 um2.

``make signoff`` gave SIGNOFF PASS on the 2,568 um core (commit 75aa0b9, 91
minutes), before that on the 2,580 um core (commits 5f1ea34, 49dbc10, d0969a1
and 7d862ae) and on the wider core of commit 3f77e5b. Run ``signoff-fe3b3aa``
failed on 1.22 ns of slew on a net behind a buffered tie cell, which commit
75aa0b9 mended.

Layout at sign-off
------------------

The layout is the core of commit fe3b3aa, 2,568.0 by 1,712.3 um (die 2,647.7
by 1,765.3 um): two rows of six macros with 1.92 um between the macros of
each group of three, the least that the kit's NWell spacing allows, and the
plan's 60 um centre gap (60.5 um), which is the narrowest core that holds
them. Channel B is 251.8 um tall, and the TopMetal1 power straps are 8 um
wide, which leaves the wires that cross rows S1 and S2 more of TopMetal1 (run
record "The 2,568 um core").

Each group's register clock path starts with a delay wire, four legs of
1,500 um on Metal4 and Metal5 driven by strong buffers, whose delay the fast
corner cuts less than a cell's. The memory clocks branch ahead of it, so they
keep 0.4 ns of lead at the fast corner from about 0.8 ns at the slow corner
(run record "Delay wire in the register clock path"). A group whose longest
memory branch stays under the window with the fastest buffer loses one of the
small buffers in front of its memory roots (since commit fe3b3aa).

The routed repair starts with a trim of the memory clock branches on the slow
corner's wires as sign-off extracts them, in up to two rounds, and ends by
giving every load behind a buffered tie cell a tie cell of its own (since
commit 75aa0b9, after sign-off found 1.22 ns of slew on such a net in run
``signoff-fe3b3aa``). The memory clock report (``make clock-final``) times
each corner in a session of its own on sign-off's wires (run record "Memory
clock taps", section "Sign-off's wires").

Outline and utilization
-----------------------

The RTL is frozen at commit 2618af7, whose last change came from the crossing
check of the sign-off command (the APB request now clears on the resampled
``clk``-domain reset). A later RTL change needs a reason from a report, a
review or a failing test.

The final layout of commit 3f77e5b held 1,643,040 um2 of cells with the scan
flip-flops, the clock tree and the repairs in. At 63% utilization with the
1,088,747 um2 of the macros, that area gives a core of 2,550 by 1,700 um
(3:2, long axis west to east, die 2,630 by 1,753 um). That is narrower than
the 2,567.5 um that two rows of six macros with 1.92 um spacings and the
60 um centre gap need, so the macro rows set the width (specification,
section "Minimum width").

Floorplans with five macro rows at 63% overflowed global routing by 1,699
tracks and more (run record "Five-row floorplan at 63% utilization"). Two
rows of six in the 2,545.9 um core that 63% gives, with a 38.4 um centre gap,
overflowed by 3 tracks or more in 35 runs (run records "Two rows of six at
63% utilization" and "Bank logic beside the memory rows at 63%
utilization").

The 2,568 um core holds the layout at 60.5% utilization at placement and
63.5% on the final layout (run ``signoff-75aa0b9``), inside the floorplan
check's band of 60 to 66% around the specification's 63%.

Closed items
------------

- Specification, interface description and plan review table, reference
  model and generated bench cases.
- RTL at full size with eleven lanes, frozen, and a self-checking bench of
  twelve runs that passes on the RTL and, in the sign-off command, on the
  synthesized and the final netlist from three random starts and from all
  ones (MBIST of all 22 memories and the TAP IDCODE read included). Coverage
  is 99.5% of lines and 98.8% of branches, and the mutant bars are met at 29
  of 30 and 20 of 20 (run ``signoff-75aa0b9``, with the bench of commit
  0bb8234).
- Constraints for the ``func``, ``shift`` and ``bist`` modes, with every
  clock-domain crossing listed by scheme.
- The layout flow from synthesis to GDS with 16 scan chains, the clock tree
  with memory roots, a detailed route with no router violation, the routed
  ECO stage, fill and GDS merge, and the hand-off views (GDS, LEF, Liberty at
  the slow, typical and fast corners, netlist, SPEF, SDC by mode, chain
  description).
- The project's own checks, each with a case that shows it failing:
  floorplan, pin, macro and scan structure, routing, slack and hold-buffer
  area of the repaired layout, the four-state reset check, the scan shift
  simulation through every chain on the routed netlist, the equivalence of
  the CI flow's last netlist with the RTL, IR drop in the scan shift
  workload, and the agreement of the hand-off views.
- Global routing without overflow on the 2,568 um core (runs
  ``signoff-75aa0b9`` and ``ci-75aa0b9``). TopMetal1 keeps no routing
  adjustment and its straps are 8 um wide, each macro row's pin edge sits
  just above a line of the global routing grid, row S3's macros keep to that
  grid, the 1.92 um gaps of rows S1 and S2 are closed to Metal2 to Metal4,
  channel B is 251.8 um tall, and the delay wires keep to Metal4 and Metal5
  (run records "Global routing at the straps and the macro gaps", "The
  narrowest core for two rows of six", "Delay wire in the register clock
  path" and "The 2,568 um core"). The result is a narrow one: on the same
  core, 10 um straps or another height of channel B left 3 to 24 tracks.
- ``make signoff`` as one command from a clean checkout (section "Sign-off
  runs").
- The memory clock window at both corners: all 22 memories see their clock
  0.869 to 0.982 ns before their registers at the slow corner and 0.417 to
  0.483 ns before them at the fast corner on the final layout, on the wires
  that sign-off extracts (``make clock-final``, run ``signoff-75aa0b9``),
  with the delay wire in the register clock path, the delay stage dropped
  where a branch lags, and after the routed repair's trim.
- Utilization and outline: a 3:2 core of 2,568.0 by 1,712.3 um, the
  narrowest that holds two rows of six macros, at 60.5% at placement and
  63.5% on the final layout against the specification's 63% (band 60 to
  66%), runs ``signoff-75aa0b9`` and ``ci-75aa0b9``.

Known limits
------------

The list below is the state at commit 75aa0b9. Release 1.0 closed three of
its items: the hand-off models now cover ``shift`` too, the project's own
shift-workload IR check gave way to the sign-off command's, and the routed
repair and its reports read sign-off's wires, with an aim of 0.05 ns. The
README lists the limits of the release.

- The fast-corner memory clock margin is thin: banks 2 and 8 lead by
  0.417 ns (run ``signoff-75aa0b9``). The routed trim reads sign-off's wires
  for the slow corner only. Its fast-corner figures, on the flow's
  extraction, read about 0.09 ns above the final report's (run record "The
  2,568 um core"). The delay wire also spreads the tree, since the four
  groups are balanced at the slow corner and keep different shares of wire at
  the fast corner. ``clk`` spreads by 0.585 ns at the slow corner, hold cells
  take 1.51% of the cell area, and setup in ``shift`` (+0.307 ns) is set by
  ``scan_en`` into the group clock gates, which sit ahead of the delay wire.
- Utilization on the final layout (63.5%) is above the 62.5% of the repaired
  layout before commit 75aa0b9, because every load of a constant now has a
  tie cell of its own (7,897 more tie cells).
- The hand-off Liberty models cover the ``func`` mode only, carry the 5% OCV
  derates of the constraints, and lack the crossings' maximum delays, which
  the model writer drops. Each corner's model is written in a session with
  only that corner loaded. A fast-corner model written once with and once
  without the constraints' port drivers came out identical on the layout of
  commit ccdab1d, so the assumed drivers do not enter the arcs. The SPEF
  files scale capacitance alone between the corners.
- One mutant of the "all" draw survives (number 32 of runs ``ci-0bb8234``,
  ``signoff-49dbc10``, ``signoff-d0969a1``, ``signoff-7d862ae`` and
  ``signoff-75aa0b9``). It loads the first element into the element counter
  when a sweep start arrives while the controller drains its last element.
  The register file refuses a sweep start while the engine is busy, so that
  input never reaches the controller in that state, and no port shows the
  mutant. The mutant that set BIST done two ``clk`` edges early, the other
  survivor until commit 0bb8234, now fails the ``tap_bist`` run, which stops
  ``clk`` and reads MBIST_STATUS one edge before and on the done edge that
  the specification gives.
- The shift-workload IR check takes the clock nets' activity from the
  constraints, which counts the stopped TCK tree at its full rate.
- The memory clock report (``make clock-final``) times the functional mode
  only, since each corner's session reads one mode. The routed trim reads
  sign-off's wires for the slow corner only, and its fast-corner figures
  come from the flow's extraction.
- The flow's extraction gives the slow corner about 12% less wire capacitance
  than sign-off's, so the routed repair aims 0.4 ns of setup slack, which
  left +0.18 to +0.38 ns at sign-off. On the BIST compare into
  ``u_mbist.fail`` the two differed by 0.26 to 0.36 ns.
- The routed repair's incremental global route warns of up to 47 tracks of
  overflow among the routes it keeps in memory (layout of commit ccdab1d).
  Its detailed route finishes with no violation, and the overflow target is
  judged on the routing stage.
- Until commit 4424baa the flow's slack report gave the worst path of the
  first path group (the reset's recovery checks) instead of the worst of all
  groups, so the flow's setup figures in earlier rows of the run table are
  that group's slack. Sign-off rows are not affected.
- The firing-code bus registers are placed in the north east of the core, in
  the final DEF of run ``signoff-75aa0b9``: stage 1 between 2,011 and
  2,374 um from the west edge and stage 2 between 2,388 and 2,591 um. The
  specification (sections "Calibration control and element hand-off",
  "Routing and power" and "Bus corridor") places stage 1 at one third of the width and stage 2 at two
  thirds, with segments of about 870 um, and no script of the flow places
  them. The input segment from the west edge is therefore at least 2,000 um
  long. Sign-off timing passed with it (run ``signoff-75aa0b9``).
