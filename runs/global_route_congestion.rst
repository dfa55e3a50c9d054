Global route congestion
=======================

Runs ``grt-scan-first-floorplan``, ``grt-scan-wider-channel-b`` and
``route-s3-gaps-open``. The first two are trial global routes of the stitched
placement (before the clock tree), with the flow's layer adjustment of 0.3 on
Metal2 to TopMetal1. The third is ``make route`` after the clock tree. Each
congestion report was summed by region of 200 by 100 um and by the nets named
in it.

With the first floorplan, global routing left 2,652 tracks of overflow. Most
of it lay in channel B just east of the centre gap of rows S1 and S2 (x 1,400
to 1,600 um, y 300 to 500 um), on nets of the register file, the memory BIST,
the correlation feed and the memory access unit, which all meet every
memory there. The rest lay along the west edge of the firing-code bus,
where each bus bit took every track of Metal3 and Metal5::

    comment: capacity:22 usage:28 congestion:6
    bbox = (0.0000, 1548.0000) - (7.2000, 1555.2000) on Layer -

Channel B was raised from 147 to 223 um (from the lane band) and the bus pins
were spread to every second track of each layer (108 um of height in the
control band). The trial route then left 723 tracks, all at the crossing of
rows S1 and S2 and in channel B.

After the clock tree and repair (``route-s3-gaps-open``) the overflow was
1,857 tracks. The largest share (over 500 tracks) was vertical, in the gaps
of row S3 at x 456, 1,008 and 1,559 um. These 135 um gaps were wider than the
120 um below which the floorplan blocked a channel, so the placer had put
34,000 um2 of cells into them, right where the wires from channel B to the
lanes must pass. The floorplan now blocks channels between macros up to
140 um, which keeps the row S3 gaps for wiring.

With the row S3 gaps kept clear (``route-s3-gaps-blocked``) 1,159 tracks were
left, in channel B right above the centre gap, on nets of the correlation
feed, the register file, the memory access unit and the BIST. A partial
placement blockage that capped channel B at 45% density was tried first: the
placer treated it as a full blockage, left channel B empty, and 16% of the die
went over capacity, so it was dropped. A full blockage 400 um wide and 110 um
tall above the gap then gave the wires room to fan out, and the hot spot moved
to channel A below the gap. The same clear area in channel A (its full height)
brought the overflow to 276 tracks, now at the east edge of the clear area in
channel B. Making the areas 600 um wide and 150 um tall made it worse (411),
so the 400 by 110 um areas stay.

========================= ========== ===============================================
Run                       Overflow   Where
========================= ========== ===============================================
grt-scan-first-floorplan  2,652      channel B east of the centre gap, bus pins
grt-scan-wider-channel-b  723        rows S1 and S2, channel B
route-s3-gaps-open        1,857      row S3 gaps, channel B east of the centre gap
route-s3-gaps-blocked     1,159      channel B above the centre gap
route-landing-b           797        channel A below the centre gap
route-landing-a-b         276        channel B east of the clear area
route-landing-600         411        channel B and rows S1 and S2
========================= ========== ===============================================

Timing on the global routes met in every mode in each run, for example 0.813
ns of setup slack and 0.252 ns of hold slack at the worst scenes of
``route-landing-a-b`` (0.095 ns of setup slack in the shift mode). The
overflow is not closed. The flow stops before detailed routing when global
routing overflows, and a detailed route on the 276-track global route was run
only as a trial (``ROUTE_OVERFLOW_TRIAL=1``), recorded in the routing record.
