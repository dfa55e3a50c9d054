Two rows of six at 63% utilization
==================================

Runs ``u63-a`` to ``u63-o``: ``make route`` at four threads from the
synthesized netlist of commit 31e0f6f (the RTL of the freeze), in working
copies whose flow settings differed from the commit as the table below
says, and ``make final`` on ``u63-h``. The working copies were not kept;
every setting that differed is listed here, so that each run can be made
again.

The outline at 63%
------------------

The final layout of run ``signoff-49dbc10`` holds 1,633,510 um2 of cells.
At 63% with the 1,088,747 um2 of the macros, that gives a core of 2,545.92
by 1,697.22 um on the site and row grid (die 2,625.60 by 1,750.14 um). Two
rows of six macros fit that width only with less room between the macros
than the committed floorplan gives:

- The macros cannot abut. Each macro's Metal3 reaches both of its side
  edges at the same heights (132 shapes a side in the macro's GDS), so
  abutted macros would join those shapes, and its NWell also reaches both
  side edges. The kit's rule NW.b1 asks for 1.8 um between NWells of
  different nets, so the runs set 1.92 um (four sites) between the macros
  of each group of three, where the committed floorplan has 4.8 um.
- Six macros and four such spacings take 2,507.52 um, which leaves a centre
  gap of 38.4 um, against the plan's 60 um.

The rounding of row N's pin edge to the global routing grid put row N 1 um
above the top of this shorter core, and the floorplan stopped (MPL-0034).
The floorplan script now moves row N one gcell down when that happens; on
the committed core the rounding stays inside, so its floorplan does not
change.

Runs
----

Every run has the 2,545.92 um core, 1.92 um spacings and a 38.4 um centre
gap unless the change column says otherwise. "Gap" counts the overflow in
the centre gap of rows S1 and S2 and at its two mouths, "channel B" the
overflow between rows S2 and S3. Setup is the worst functional slack at the
slow corner after detailed routing, before the routed repair.

======== ====================================== ======== ========= ======= =========
Run      Change                                 Gap      Channel B Router  Setup
                                                (tracks) (tracks)  viol.   (ns)
======== ====================================== ======== ========= ======= =========
u63-a    channel B 244.6 um, as committed       9        0         130     -0.254
u63-b    channel B 259.0 um                     5        1         0       -0.252
u63-c    as a, with 0.96 um spacings (gap       7        1 (2      0       -0.222
         42.2 um)                                        more in
                                                         the
                                                         control
                                                         band)
u63-d    as b, gap's Metal2 and Metal4 kept     16       0         164     -0.678
         30% from the global router
u63-e    as d, 45%                              15       0         210     -0.643
u63-f    as d, landing area 600 um wide         16       0         122     -0.272
u63-g    as b, TopMetal1 straps 6 um wide       7        0         0       -0.277
u63-h    as b, TopMetal1 straps 8 um wide       1        2         0       -0.196
u63-i    as g, channel B 244.6 um               7        0         0       -0.185
u63-j    as h, 2.88 um spacings in the west     3        0         88      -0.593
         groups (gap 36.5 um, no thin gcell)
u63-k    as h, landing area 150 um tall         4        0         160     -1.101
u63-l    as j and k                             10       0         139     -0.620
u63-m    as h, gap's Metal2 and Metal4 kept     42       0         40      -0.162
         0% from the global router
u63-n    as b, the same                         49       1         126     -1.037
u63-o    as k, the same                         56       0         98      -1.409
======== ====================================== ======== ========= ======= =========

The committed layout (2,580 um core, 4.8 um spacings, 61.0 um gap, channel
B 244.6 um, 10 um straps) routes with no overflow and had -0.086 ns at the
same point (run ``signoff-49dbc10``).

What fills the rows' crossing
-----------------------------

In the detailed routes of ``u63-b``, 611 wires cross the middle of rows S1
and S2 (y 234 um): 414 over the macros (404 on TopMetal1), 142 in the centre
gap (60 on Metal2, 74 on Metal4, 8 on TopMetal1) and 55 in the die's side
margins. By the cells they join, 168 belong to the receive path (the
receive pins and registers and the capture slices), 168 join the register
file's memory access or the BIST controller, 184 join other logic of the
memory wrappers, 26 the correlation feed and lanes, and 16 are clocks.
Counted by 100 um of width, TopMetal1 carries 18
to 21 crossings from x 600 to 2,100 um, which is about every track that the
straps leave there, and 9 to 16 near the ends of the rows. The gap's gcells
hold 27 to 29 tracks at the 15% reserve, and every run overfilled some of
them, or the thin gcell at the gap's west edge, by one or two. Narrower
straps gave TopMetal1 5% (8 um) and 10% (6 um) more capacity; the overflow
moved but did not go.

Region settings on the gap made it worse in every case. At 30% and 45% the
global router kept the wires in the gap and overfilled it more; at 0% it
gave the gap's lowest gcell row 16 to 18 tracks instead of 27, and the
overflow rose to 42 and more.

The best run, repaired
----------------------

``make final`` on ``u63-h`` (three threads): the routed repair reached
+0.065 ns of functional setup (slow corner) and +0.100 ns of hold, with
393 hold cells (0.28% of the cell area) and no router violation. The
floorplan check read 61.6% utilization at placement and 63.0% on the
repaired layout, and failed the 38.4 um centre gaps against the plan's 60
um, the VSS supply pins ("6 shapes on TopMetal1"; the cause was not
looked into, since the run was not taken further), and the 3 tracks of
overflow. The worst path ran inside lane 0, from its reference
register to a product register, with the capture clock 0.29 ns earlier
than the launch clock. The committed layout's routed repair reached +0.339
ns, which sign-off read as +0.278 ns; with the same difference, +0.065 ns
in the flow would be about 0 ns at sign-off. Sign-off was not run on this
layout.

Decision
--------

At 63%, two rows of six leave every vertical track across rows S1 and S2
near the centre in use, and the global router overfilled the gap in all
fifteen runs. The layout therefore keeps the 2,580 um core at 61.3%
utilization on the routed layout, and the target stays open in
``signoff/pending``. Closing it would take fewer wires across the two rows, which none of
these flow settings gave. The remedy that the five-row floorplan pointed to,
the correlation feed's read multiplexing split by side (run record
"Five-row floorplan at 63% utilization"), changes the RTL after the freeze
and was not run.
