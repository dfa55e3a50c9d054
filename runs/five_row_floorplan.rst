Five-row floorplan at 63% utilization
=====================================

Runs ``place-rows-of-four``, ``route-rows-blocked``, ``route-channel-b-227``,
``route-rows-aligned`` and ``route-six-wide``. Each took the RTL of commit
68544bd through global routing with the clock tree of the memory roots
(``runs/memory_clock_tap.rst``). The five-row runs changed the group map in
the RTL as described below; ``route-six-wide`` kept the committed one. The congestion reports were summed by region of 200
by 100 um.

The final layout of run ``first-signoff`` holds 1,625,555 um2 of cells with the
scan flip-flops, the clock tree and the repairs in. With the 1,088,747 um2 of
the macros, 63% utilization gives a core of 2,542 by 1,695 um. Two rows of six
macros with their 4.8 um spacing and a 60 um centre gap need 2,579 um, so the
capture banks cannot stay in two rows of six at that size, and the rows were
rearranged as the specification's floorplan section asks.

The rearranged floorplan has five macro rows. Rows S1 and S2 (back to back,
pins south and north) hold channels 0 and 1 and channels 2 and 3, each
channel's pair at one end of the row, with an 856 um gap between them that
carries the receive data north. Rows S3 and S4 (back to back) hold channels 4
to 7 and the reference, row N the tables as before. The group map moved the
even channels to group 0 and the odd ones to group 3, which gave groups of
2,491, 2,506, 2,521 and 2,452 flip-flops (2.8%).

With the gaps of the capture rows open to cells, the placer spread four lanes
into the gap of rows S1 and S2, down to 40 um above the south edge, far from
the lane band. The gaps were then blocked, and global routing overflowed by
3,718 tracks, mostly vertical, in channel B at both inner ends of the macro
pairs and over the pairs of rows S3 and S4, where only TopMetal1 runs north.
Channel B, 151 um tall, held 56% of its rows in cells.

Raising channel B to 227 um and opening the gaps of rows S3 and S4 again cut
the overflow to 2,243 tracks, now at the east inner end of rows S3 and S4.
Spreading the macros of rows S3 and S4 over the width, with four 115 um gaps
that line up between the two rows, cut it to 1,699 tracks, left in channel B
at x 1,800 to 2,000 um on the correlation feed's read data and its buffers,
which gather the 32-bit read words of all eight channels from both ends of the
die. The rows-of-six floorplan with the same clock tree overflowed by 631
tracks. With a layer adjustment of 0.15 in place of 0.3 the same global routes
gave 742 and 75 tracks.

============================ ==================== ============ ==========================================
Run                          Floorplan            Overflow     Where
============================ ==================== ============ ==========================================
``route-rows-blocked``       five rows, pairs at  3,718        channel B at the pairs' inner ends, over
                             the ends                          rows S3 and S4
``route-channel-b-227``      channel B 227 um     2,243        east inner end of rows S3 and S4
``route-rows-aligned``       rows S3, S4 spread   1,699 (742   channel B east, correlation feed
                                                  at 0.15)
``route-six-wide``           rows of six, 2,622   631 (75 at   channel B east of the centre gap
                             um core              0.15)
============================ ==================== ============ ==========================================

Timing on the global routes met setup in every scene of every run (worst
+0.444 to +0.885 ns, in ``shift`` at the slow corner), and hold
was within 0.055 ns of zero at the fast corner in ``shift``, before the routed
repair.

The three rearrangements missed by far, because the correlation feed reads
every channel's bank and the five-row plan puts the banks at both ends of the
die. Closing it would take the feed's read multiplexing split by side, an RTL
change that these runs do not justify ahead of the freeze. The layout keeps
two rows of six in the 2,622 um core, at 59% utilization, and the utilization
target stays open in ``signoff/pending``. The five-row scripts were not kept.
