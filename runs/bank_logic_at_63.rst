Bank logic beside the memory rows at 63% utilization
====================================================

Runs ``b63-a`` to ``b63-t``: ``make route`` at seven or eight threads in
working copies of commit 337c43a with the changes below, on the 2,545.92 by
1,697.22 um core that 63% gives (run record "Two rows of six at 63%
utilization"), channel B 259.02 um, and ``make eco`` on ``b63-n``. The
working copies were not kept and nothing of them is in the repository; the
RTL stays frozen at commit 2618af7.

Why
---

On the committed layout, 593 nets join cells south of rows S1 and S2 to
cells north of them. 219 of them are read registers of the capture banks:
each read register of row S1 feeds the active-bank select, the host read
multiplexer and the BIST compare, which the placer put north of row S2, and
19 read registers of row S2 stood south of row S1. Two rows of six at 63%
leave a 38.4 um centre gap, which overflowed in every run of the earlier
record.

Changes tried
-------------

- RTL (not committed): each channel's active-bank and fill-bank selects in
  a module of their own; the host reads a capture bank through the active
  select, which follows the host's bank while no sweep runs (the only time
  the host reaches a capture bank); the BIST compare inside each memory
  wrapper, with the expected word reduced to its two repeating bits; each
  capture bank's port control (enable, write, address) in a module of its
  own. The bench's twelve runs passed on each version (``signoff run
  --only design,bench``).
- Placement: the wrapper logic, port control, bank selects and capture
  slice of each channel fenced into a strip along its macro row's pin edge,
  sized at half density; the receive pins placed after a first placement,
  below the logic that they feed; the TopMetal1 straps placed so that the
  centre gap lies halfway between two of them.

Runs
----

Setup is the worst functional slack at the slow corner after detailed
routing, before the routed repair. Each run keeps the changes of the runs
above it unless its row says otherwise.

======== ================================================ ========= =======
Run      Change                                           Overflow  Setup
                                                          (tracks)  (ns)
======== ================================================ ========= =======
b63-a    RTL changes without port control; fences over    43,146    stopped
         all of channels A and B: the placer kept every
         other cell out of them
b63-b    strips along the pin edges of rows S1 and S2     5         -1.060
b63-c    expected word of two bits                        451       -0.799
b63-d    receive pins below their logic                   91        -0.114
b63-e    channel A 120.96 um; detailed placement stopped  none      none
         (DPL-0036), the strips cutting rows
b63-f    as e, strips in whole rows, landing 250 um wide  4,421     stopped
b63-g    as e, strips in whole rows                       10        -2.225
b63-h    port control fenced                              16        -2.977
b63-i    strip for row S3                                 12        -1.512
b63-j    fill select in the bank select module            78        -0.787
b63-k    channel A 90.72 um                               8         -0.544
b63-l    channel A 105.84 um                              17        -0.853
b63-m    as k, capture slices fenced                      25        -0.310
b63-n    as m, 10 um straps                               11        -0.526
b63-o    as m, straps clear of the gap                    8         -0.244
b63-p    as n, straps clear of the gap                    8         -0.368
b63-q    as o, 3.36 um spacings in the west groups (gap   7         -0.708
         35.5 um)
b63-r    as p, the same                                   9         -0.648
b63-s    as q, 6 um straps                                10        -0.109
b63-t    as o, 6 um straps                                9         -0.131
======== ================================================ ========= =======

In ``b63-b`` the read registers of row S1 crossed the rows 15 times in
place of 219, but the BIST's 32-bit expected word crossed 96 times; in
``b63-n`` 713 nets crossed, since the shared controls of the bank ports
(capture and host address, host index, bank select) and the BIST address
crossed several times each behind their buffer trees. From ``b63-o`` on,
all overflow lies in the centre gap and at its two mouths, one track a
gcell.

The routed repair of ``b63-n`` reached +0.419 ns of functional setup and
+0.111 ns of hold, with 0.93% of the cell area in hold cells; the layout
check read 63.1% utilization, and failed the 38.4 um centre gap against the
plan's 60 um, the VSS supply pins (the VSS straps end 12 um below the core's
top, since row N stands one gcell below it, and the pins look for straps
within 10 um), the 11 tracks of overflow and 136 router violations.
Sign-off was not run.

Decision
--------

The fences and the later placement of the receive pins took the routed
repair's slack above the committed layout's, but no run reached a global
route without overflow, so none of these changes went into the design, and
utilization stays open in ``signoff/pending``. The centre gap is short by
about one track a gcell; the shared controls that now cross the rows
several times each are the next demand to cut.
