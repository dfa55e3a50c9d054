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
