Scan group balance
==================

Runs ``scan-12-lanes`` and ``scan-11-lanes``: ``make scan`` (stitching after
global placement, ``flow/scan_stitch.tcl``), with the group counts taken from
the flip-flops under each group clock gate.

The first stitch ran on the netlist with twelve lanes and the first group
map. Group 3 held the peak unit, the solver, the fold, three lanes and the
five tables, and the groups missed the 10% balance by far::

    scan_stitch: flip-flops by group 2507 2309 2057 3525, spread 71.4%

The unit table that the stitch writes (``scan_groups.rpt``) gave 428
flip-flops a lane, 892 in the peak unit, 885 in the solver, 304 in the fold
and 131 in the sequencer link. With eleven lanes the counts left after the
fixed units (APB, registers and BIST on group 0, the two bus stages on
groups 1 and 2) were split by moving whole units along the west-to-east
order: the lanes split 3, 4, 3 and 1 over groups 0 to 3, the fold and the
correlation feed move to group 2, and the sequencer link to group 3. The map
stays in the localparams of the calibration engine, the correlation engine
and the memory access unit.

============= ====================== ========================= ==================
Run           Flip-flops by group     Group spread              Chain lengths
============= ====================== ========================= ==================
scan-12-lanes 2507 2309 2057 3525     71.4%                     514 to 882
scan-11-lanes 2507 2489 2478 2496     1.2%                      619 to 627
============= ====================== ========================= ==================

Both stitches put the 89 APB flip-flops (clocked through the test clock mux
in scan mode) as one block at the head of one group-0 chain, behind one lockup latch.
The floorplan check (``--scan``) traced the 16 chains from the DEF on its
own and passed every scan item on ``scan-11-lanes``; its fault test fails
the check on a chain led past the latch and on an ungated scan output.
No shift simulation was run on the stitched netlist.
