Global routing at the straps and the macro gaps
===============================================

Runs ``stacks-4``, ``stacks-8``, ``gaps-9.6``, ``gaps-14.4``,
``gaps-14.4-mouths``, ``gaps-15.36`` and ``gaps-14.4-rx-centre``: ``make
route`` from the synthesized netlist of the frozen RTL, each with the change
named below, at seven threads (``gaps-14.4`` again at eight, with the same
result). The overflow is the sum of the congestion report of the global
route. The slack columns are the worst recovery slack of the reset
distribution at the slow corner in the ``func`` mode, on the global route and
after detailed routing. The flow's slack report of that time gave the worst
path of the first path group, which holds the recovery checks, instead of the
worst path of all groups; the report now takes the worst over every group.
The worst setup slack after the ECO stage was 0.212 ns on ``gaps-14.4``, at
the ECO's aim of 0.2 ns.

The 58 tracks of overflow on the layout of commit 07c5ddf lay in two places.
Forty gcell edges sat in a column every 108 um (x 108, 216, 324 and on), with
a vertical capacity of 2 and a usage of 3::

    comment: capacity:2 usage:3 congestion:1
    bbox = (1620.0000, 403.2000) - (1627.2000, 410.4000) on Layer -

These are the gcells at the west edge of the VSS straps. The core grid joined
each Metal1 rail to each TopMetal1 strap with a via stack of 24 cuts across
the strap's full 10 um, one every row, and those stacks blocked every Metal2
and Metal4 track under both rails' straps, 18.5% of the vertical tracks
below TopMetal1. The rest of the overflow lay around x 1,800 um at the top of
row S2, on receive registers (``u_cal.u_rx.rx_data_q``) and the read data of
row S1, which pass from channel A north to channel B through the 4.8 um gaps
between the macros of a group (capacity 5 and usage 7 there).

The via stacks now keep to four cuts (``-max_columns 4``), which leaves most
tracks under the straps free (``stacks-4``: 8 tracks). With eight cuts
(``stacks-8``) 13 were left. What remained was in the gaps of rows S1 and S2,
so the macros of those rows were set 9.6, 14.4 and 15.36 um apart. At
15.36 um the centre gap is 62.9 um, just above the plan's 60 um, and at
14.4 um it is 65.3 um.

==================== ========== ========= ========= ========================================
Run                  Overflow   Recovery  Recovery  Where the overflow is
                     (tracks)   GR (ns)   DR (ns)
==================== ========== ========= ========= ========================================
commit 07c5ddf       58         0.462     0.791     strap edges, gaps of rows S1 and S2
stacks-4             8          1.972     2.241     gap at x 1,820 um, rows S1 and S2
stacks-8             13         1.411     1.786     gap at x 1,820 um, pins of row S2
gaps-9.6             8          1.050     1.114     gap at x 1,810 um, pins of row S2
gaps-14.4            2          1.385     1.562     gap at x 1,807 um, pins of row S2
gaps-14.4-mouths     6          1.647     1.744     gaps at x 886 and 1,807 um, row S1 pins
gaps-15.36           47         1.288     1.591     one TopMetal1 column over row S1 and S2
gaps-14.4-rx-centre  1          0.840     1.087     gap at x 1,807 um
==================== ========== ========= ========= ========================================

Two further changes were tried on top of ``gaps-14.4``. Clear areas 40 by
30 um at both mouths of each narrow gap (``gaps-14.4-mouths``) moved the
overflow to other gaps. Gaps of 15.36 um left a column of TopMetal1 over the
macros, beside a strap, with one track of capacity and two nets, over the
full height of rows S1 and S2 (35 gcell edges). Constraining the receive
pins of channels 3 to 7 to 300 um below the centre gap
(``gaps-14.4-rx-centre``) left 1 track, because the placer still put their
registers east of the clear area of channel A. It took 0.5 ns from the
reset's recovery slack and brought the change of a pin plan, so it was not
kept.

The flow keeps ``gaps-14.4``: 2 tracks on 2 gcell edges, both at the north
mouth of the gap between the macros of channels 4 and 5 in row S2, where
about 50 wires pass through two gcell columns. The detailed route finishes
with 0 violations in every run above, and the reset's recovery slack rose by
0.77 ns. The ECO on
``gaps-14.4`` used 1,398 hold cells (0.66% of the cell area, against 880 and
0.42% before). The overflow stays open in the pending list with this figure.
The narrower stacks were not yet checked by the sign-off command's DRC and IR
analysis when this record was written; the whole sign-off of the layout is in
record "Whole sign-off runs".

Gaps after the memory branch repeaters
--------------------------------------

The repeaters and buffer chains of commit ccdab1d (record "Memory clock
taps") moved the placement slightly, and global routing then overflowed by
6 tracks on 5 gcell edges, against 3 before. Every edge lies in the 14.4 um
gaps next to the centre gap of rows S1 and S2 (x 887 um and x 1,800 um), in
the gcell row below the north mouth (y 345.6 to 352.8 um) or at the south
mouth, where the macros' pins of row S2 take part of the tracks. The nets
are the receive data registers of channel A on their way to channel B.

Two runs gave the two inner gaps more width and the outer ones less, with
the same total width:

================ ===================== ========== ==================================
Run              Gaps west to east     Overflow   Where
                 (um)
================ ===================== ========== ==================================
ccdab1d          14.4 14.4 14.4 14.4   6 on 5     inner gaps, both mouths
gaps-9.6-19.2    9.6 19.2 19.2 9.6     4 on 4     inner gaps, and one edge in channel B
gaps-12-16.8     12.0 16.8 16.8 12.0   4 on 4     inner east gap, outer east gap
================ ===================== ========== ==================================

Neither cleared the gaps, and in ``gaps-12-16.8`` only 16 memories met the
slow clock window, so the spacing stays at 14.4 um.

A count of the routed wires that cross the middle of row S2 on the layout of
commit ccdab1d showed 50 wires in the west inner gap, 48 in the east inner
gap and 46 in the east outer gap, all at their capacity, but only 107 in the
65 um centre gap, about half of its capacity, and almost none in the west
outer gap. The clear areas of 400 um that keep cells out of channels A and B
around the centre gap push the receive registers away from it, so three runs
narrowed them:

================ =============== ========== ==================================
Run              Clear area (um) Overflow   Where
================ =============== ========== ==================================
ccdab1d          400             6 on 5     inner gaps
landing-300      300             9 on 9     inner gaps, channel B east
landing-200      200             8 on 7     edges of the clear area, east gap
landing-100      100             11 on 11   channel B east of the centre, east gap
================ =============== ========== ==================================

Every narrower clear area overflowed more, now also where the wires leave
the centre gap into cells, so the clear areas stay at 400 um. The detailed
route of commit ccdab1d has no violations. The overflow stays open in
``signoff/pending``.

TopMetal1 capacity and the routing grid
---------------------------------------

Runs ``grt-early-end-off`` to ``gaps-s3-n-grid-b`` below. The first six routed
the tree-stage database of commit ccdab1d globally, with the change named
and nothing else; the rest ran ``make route`` from the floorplan in a
working copy of their own, at four or five threads.

The global router ended its rounds at 18 of 50, with or without the early
end and with 100 rounds allowed, and its log said why::

    [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.

Keeping the 420 nets that cross rows S1 and S2 (pins south of row S1 and
north of row S2) on Metal5 and TopMetal1 moved the overflow into a
TopMetal1 column of channel A, and keeping only the 198 of them driven by
receive registers, or the 310 near the inner gaps, left 4 tracks. Their
congestion reports showed TopMetal1 over the macros with a capacity of one
track a gcell::

    comment: capacity:1 usage:2 congestion:1
    bbox = (1656.0000, 345.6000) - (1663.2000, 352.8000) on Layer -

TopMetal1 has a pitch of 3.28 um, so a 7.2 um gcell holds two of its
tracks, and the 15% adjustment rounds two down to one. The resource table
gave TopMetal1 a reduction of 42.6%, against 18 to 20% on the other layers.
The plan keeps TopMetal1 over the macros as the reserve for wires that
cross the macro rows, and no pin lies on it, so its adjustment is now 0.
That cleared the inner gaps of rows S1 and S2 but one edge, and showed the
remaining edges at the gcells that a macro row's edge cuts: the south
mouth of the gaps of row S3 and the top of its west gap.

Every pin edge was 1.8 to 2.0 um past a gcell line (rows S1, S2 and S3 and
row N), so the gcell that holds the pins was a quarter or three quarters
blocked. The floorplan now sets each pin edge 0.3 um above the nearest
line. Row S3's gap edges lay 0.96 um past a line, which left gcell columns
two tracks wide a layer at the gap sides, and its macros now start 0.48 um
past a line.

======================= ============================================== ======== ===================================
Run                     Change                                         Overflow Where
======================= ============================================== ======== ===================================
commit ccdab1d          none                                           6 on 5   inner gaps of rows S1 and S2
grt-early-end-off       early end off, and 100 rounds                  6 on 5   the same, both stop at round 18
grt-crossing-all        420 crossing nets on Metal5 and TopMetal1      8 on 8   TopMetal1 column in channel A
grt-crossing-flops      198 of them, driven by receive registers       4 on 4   TopMetal1 over row S2, east gaps
grt-crossing-near       310 of them, near the inner gaps               4 on 4   TopMetal1 over row S2, east gap
grt-top-0               TopMetal1 adjustment 0                         5 on 5   row S3 south mouth, one inner gap
grt-top-0-flops         and the 198 nets                               9 on 9   inner gaps, row S3
gaps-9.6-19.2-19.2-14.4 gaps 9.6 19.2 19.2 14.4 um                     5 on 4   east inner gap, row S3 top
                        the same, TopMetal1 adjustment 0               11 on 11 inner gaps, row S3
edges                   pin edges 0.3 um above a gcell line            7 on 7   west inner gap, row S3 south mouth
                        the same, TopMetal1 adjustment 0               3 on 2   east inner gap, row S3 west gap top
gaps-b                  edges, adjustment 0, gaps 9.6 14.4 19.2 14.4   2 on 1   row S3 west gap top
gaps-c                  edges, adjustment 0, gaps 9.6 19.2 19.2 14.4   3 on 2   east inner gap, row S3 west gap top
gaps-s3-n-grid          edges, adjustment 0, rows S3 and N on the grid 9 on 9   east outer gap of rows S1 and S2
gaps-s3-grid            gaps-b with row S3 on the grid                 0        none
gaps-s3-n-grid-b        gaps-b with rows S3 and N on the grid          1 on 1   west inner gap, south mouth
======================= ============================================== ======== ===================================

The flow keeps ``gaps-s3-grid``: the gaps of rows S1 and S2 are 9.6, 14.4,
19.2 and 14.4 um west to east (the west outer gap had carried almost no
wires, the east inner gap was full), the centre gap stays 65.3 um, the pin
edges sit 0.3 um above a gcell line, row S3's macros keep to the grid, and
TopMetal1 has no adjustment. Its detailed route has 0 violations, and the
routed ECO stage reached +0.417 ns of setup and +0.109 ns of hold, against
+0.409 and +0.108 ns on commit ccdab1d. The tree stage put 21 of 22 memories
in the slow clock window (0.76 to 0.99 ns) and 0.32 to 0.40 ns at the fast
corner, where none met both bounds (ccdab1d: 20 of 22, bank 3 met both).

The overflow moved by several tracks with each of these changes, and the
two runs around the kept one (row N on the grid as well, or row S3 left
off it) gave 1 and 2 tracks, so the zero is a narrow margin. A later
change to the placement may bring a few tracks back, and the routing
check will then report them.
