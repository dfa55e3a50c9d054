The 2,568 um core
=================

Runs ``n68-a`` to ``n68-h``: ``make route`` and, from ``n68-c`` on, ``make
check-layout final clock-final``, at four to eight threads, in working copies
of commit b386127 with the changes below, from the synthesized netlist of
the frozen RTL. The working copies were not kept; every change that they
made is listed here, and the one that was taken went into commit fe3b3aa.

Why
---

The committed layout kept the 2,580 um core, the narrowest that held two
rows of six macros with 4.8 um between the macros of each group of three and
the 60 um centre gap, at 59.7% utilization at placement and 61.6% on the
routed layout (run ``signoff-7d862ae``). The floorplan check holds
utilization to its band of 60 to 66% around the specification's 63%, so the
placed layout failed it, and the row stood in ``signoff/pending``. The runs
of the record "Two rows of six at 63% utilization" had already used 1.92 um
between the macros, the least that the kit's NWell spacing (NW.b1, 1.8 um)
allows, and the 4.8 um gaps take no wires on Metal2 to Metal4 (record "The
narrowest core for two rows of six"). With 1.92 um spacings and the 60 um
gap, six macros and the gap need 2,567.52 um, so the core becomes 2,568.00
by 1,712.34 um on the site and row grid (die 2,647.68 by 1,765.26 um), 12 um
narrower and 7.6 um lower than before, with a centre gap of 60.5 um.

Runs
----

"Route" is the worst functional setup and hold slack at the slow corner
after detailed routing, before the routed repair; "ECO" is the worst
functional setup slack at the slow corner after the routed repair, and its
hold cells as a share of the cell area. "Memory clock" is the final report
on sign-off's wires (``make clock-final``). Every run had no router
violation after detailed routing.

======== ============================================ ======== ================ =============== ============================
Run      Change                                       Overflow Route (ns)       ECO             Memory clock
                                                      (tracks)
======== ============================================ ======== ================ =============== ============================
n68-a    2,568 um core, 1.92 um spacings, channel B   9        -0.141 / -0.031  not run         not run
         244.6 um, 10 um straps
n68-b    channel B 251.8 um                           24       -0.158 / -0.121  not run         not run
n68-c    channel B 259.0 um                           0        -0.397 / -0.053  not run         not run
n68-c2   as c, VSS supply pins found 15 um from the   0        -0.307 / -0.045  +0.329, 1.54%   bank 13 0.392 ns fast: FAIL
         core's top
n68-c3   as c2, a second root per group from one      stopped  stopped          not run         not run
         delay stage further up
n68-c4   as c2, a lagging branch drops its group's    3        -0.298 / -0.078  +0.414, 0.80%   not run (layout check failed)
         delay stage
n68-d    as c4, 100 global routing rounds             3        -0.298 / -0.078  +0.414, 0.80%   not run (layout check failed)
n68-e    as c4, channel B 266.2 um                    10       -0.317 / -0.161  +0.364, 1.16%   not run (layout check failed)
n68-f    as c4, 8 um straps                           0        -0.268 / -0.090  +0.403, 1.38%   bank 15 0.400 ns fast
                                                                                                (under 0.4 unrounded): FAIL
n68-g    as f, channel B 266.2 um                     0        -0.429 / -0.092  +0.385, 1.45%   22 of 22, fast 0.408 ns
                                                                                                and more
n68-h    as f, channel B 251.8 um                     0        -0.224 / -0.007  +0.422, 1.55%   22 of 22, slow 0.873 to
                                                                                                0.982 ns, fast 0.416 ns and
                                                                                                more
======== ============================================ ======== ================ =============== ============================

Global routing
--------------

In ``n68-a`` six of the nine tracks of overflow were horizontal, in channel
B at the east edge of the landing area that is kept clear above the centre
gap (x 1,454 to 1,534 um, y 367 to 439 um), on the receive data of channels
4 and 5, the memory wrappers and the correlation feed; three were vertical,
in the centre gap. A channel B one gcell taller (``n68-b``) moved all of
the overflow into the centre gap, and two gcells (``n68-c``) routed, but
the same floorplan overflowed again by 3 tracks once the tree stage changed
(``n68-c4``, channel B and the control band), and by 10 in the centre gap
with a channel B three gcells taller (``n68-e``). A hundred rounds of the
global router in place of fifty gave the same route (``n68-d``): it stopped
after forty rounds, at 3 tracks, as before.

The centre gap of rows S1 and S2 is the narrow part: each of its gcell
columns holds 27 to 29 tracks, and the routes filled them. Over the macros
only TopMetal1 runs north, which the straps share. Straps of 8 um in place
of 10 um leave 85.2% of TopMetal1's width free in place of 81.5%. With them, all three heights of channel B routed with no overflow
(``n68-f``, ``n68-g`` and ``n68-h``), so the straps were narrowed and
channel B kept at 251.8 um, the height of the best of the three. Sign-off
judges IR drop on the narrower straps.

Supply pins
-----------

On the lower core, row N's pin edge rounds to a gcell line that puts the
row above the core's top, so the floorplan moves it one gcell down (as in
the record "Two rows of six at 63% utilization"). The VSS straps then end
12.7 um below the core's top, and the VSS pins on the north edge, which sit
on the ends of straps that reach within 10 um of it, found only the straps
of row N's gap: the floorplan check failed ``supply_pins_VSS`` in
``n68-c``. The grid script now looks 15 um down.

Memory clock at the fast corner
-------------------------------

In ``n68-c2`` bank 13 led its registers by 0.850 ns at the slow corner and
0.392 ns at the fast corner. At the tree stage its branch had stayed at
0.882 ns with the fastest buffer, below the stage's aim of 0.95 ns,
because its group's delay stages were set by the group's middle memory and
its branch is the longest of the group. The routed trim could only bring it
to 0.848 ns, and the trim's fast-corner figures, on the flow's own wires,
read about 0.09 ns higher than the final report's on sign-off's.

A second root for such branches, fed from one delay stage further up
(``n68-c3``), loaded that stage, a ``sg13g2_buf_1``, with the input of a
``sg13g2_buf_16`` and made the whole group about 0.1 ns later; the run was
stopped at the tree stage. In ``n68-c4`` and later, a group with a branch
that stays under the aim with the fastest buffer drops the delay stage next
to its gate, and the tree stage trims the group's branches again, which
brings the others back with slower buffers or more repeaters. In ``n68-h``
that dropped one stage in groups 0 and 3 (for banks 13 and 1 and focal-law
table 2), and all 22 memories met the window on the final layout.

Sign-off of commit fe3b3aa: a constant net
------------------------------------------

Run ``signoff-fe3b3aa`` is ``make signoff`` from a clean checkout of commit
fe3b3aa with an empty ``HOME``, at eight threads. Its layout is that of run
``n68-h``. The electrical check failed on one pin in every mode and corner::

    FAIL  electrical   19 of 28 items passed, 574 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_mem.u_bank[3].u_ram.u_macro/A_BIST_BM[8] 1.22 ns (at most 0.5952)

The pin's net is driven by ``rebuffer3002``, a ``sg13g2_buf_1`` that setup
repair had put behind a ``sg13g2_tiehi``; it carries the constant to bank
3's mask bit and to the unused reset pins of three output registers in banks 2
and 3, 458 um apart, with 0.115 pF of wire. The flow's timer propagates no
slew on a constant, so neither the repairs nor the flow's reports saw it.
The layout had 13 tie cells whose nets feed buffers or inverters, in every
lane and in the memory wrappers.

Since commit 75aa0b9 the routed repair ends by giving each load behind a
buffer or inverter of such a tree a tie cell of its own beside it, removing
the tree's buffers and inverters, and routing the changed nets again. On
the layout of ``n68-h`` (run ``n68-h2``) that retied 7,897 loads and removed
1,726 buffers and inverters, with no router violation, setup +0.425 ns and
hold +0.105 ns; the tie cells took utilization on the repaired layout from
62.5% to 63.5%. Sign-off's electrical check alone (``signoff run --only
electrical``) then passed 28 of 28 items on that layout.
