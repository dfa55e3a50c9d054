The narrowest core for two rows of six
======================================

Runs ``narrow-a`` to ``narrow-e``: ``make route`` from the synthesized
netlist of commit 1c63356 (the RTL of the freeze) with a core of 2,580.00 by
1,719.90 um in place of 2,622.72 by 1,750.14 um, then ``make eco`` on two of
them. The final layout of run ``signoff-3f77e5b`` holds 1,643,040 um2 of
cells; at 63% with the 1,088,747 um2 of the macros that gives a core
2,550 um wide, narrower than two rows of six macros can be. Twelve macros of
416.64 um, 4.8 um between the macros of each group of three and the 60 um
centre gap need 2,579.04 um, so the core is 2,580 um wide (a 60.96 um centre
gap), which gives about 61.5% utilization instead of 59.5%.

An earlier trial with 4.8 um spacings (record "Global routing at the straps
and the macro gaps") overflowed in those gaps. Since then TopMetal1 keeps no
routing adjustment, which doubled its capacity over the macros, so the
narrow rows were tried again.

narrow-a: hold repair delays every input by the tree
----------------------------------------------------

With only the spacings and the core changed (and the north pin regions: the
narrower row N left the scan pins 1.6 um west of the clock pins, so they
moved east of them), hold repair after the tree added 2,188 cells (2.01% of
the cell area, over the 2% limit) and setup at global route read -2.307 ns
on an input path from ``rx_data[26]`` that carried five
``sg13g2_dlygate4sd3_1``. The hold repair started from -2.145 ns at
``u_cal.u_rx.burst_q``, as if the input delays counted from the clock
source rather than from the registers' mean arrival (2.1 ns at the slow
corner). The global route overflowed by 14 tracks.

The clock tree stage read the modes twice, before and after the tree. The
second reading defined every scene again (``STA-3539``: "there is a scene
func_slow already. Both are timed"), so the repairs timed the first copies
too, whose constraints were read before the tree and whose port budgets
count from the clock source. Run ``narrow-b`` read the modes a third time
right before hold repair and gave the same 2,188 cells. A session that read
the modes twice, the second time without new scenes, still reported the
input paths from the clock source, so a second reading does not take its
port budgets from the tree either.

The stage now builds the tree in the functional constraints of the setup and
reads the modes once, after the tree, as the routing and ECO stages do, and
``flow/modes.tcl`` stops with an error when it is read a second time in a
session. The committed layout had the same two readings, with 353 hold
cells after the tree.

narrow-c to narrow-e: global routing
------------------------------------

============ ================================= ========== ========= ===================================
Run          Change                            Hold cells Overflow  Where
                                               after tree (tracks)
============ ================================= ========== ========= ===================================
narrow-a     4.8 um spacings, 2,580 um core    2,188      14        row S1's pin edge
narrow-c     and the modes read once           417        21        channel B, horizontal, east of the
                                                                    centre gap's landing area
narrow-d     and channel B 21.6 um taller      351        12        vertical, at the mouths of the
                                                                    4.8 um gaps of rows S1 and S2
narrow-e     and those gaps closed to Metal2   226        0
             to Metal4
============ ================================= ========== ========= ===================================

In ``narrow-c`` the receive and read data that had used the 9.6 to 19.2 um
gaps came north through the centre gap and spread east on Metal3 and Metal5
at y 389 to 547 um, inside and just east of the cleared landing area. Channel
B, 21.6 um (three gcells) taller in ``narrow-d``, took that spread, and the
overflow left channel B. The 12 tracks that remained were vertical, in the
gcells of the 4.8 um gaps at row S1's south edge and row S2's north edge:
each gap lies across two gcells that the macros mostly fill (capacities of
5 to 17 tracks). In ``narrow-e`` routing obstructions close those eight gaps
on Metal2 to Metal4, and global routing finished without overflow; the
detailed route had no violations.

The ECO stage on ``narrow-c`` reached setup +0.415 ns and hold +0.102 ns
with no router violation, so timing closes on the narrow core as on the
wide one.
