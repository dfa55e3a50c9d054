Memory clock taps
=================

Runs ``cts-first`` and ``cts-below-gate``: ``make cts`` (``flow/cts.tcl``),
with the memory clock pins taken off the group clocks before the tree is
built and hung on a buffer of their own afterwards. The arrivals come from
``flow/report_clock.tcl`` (``clock.rpt`` in the stage folder), late arrival
at the slow corner and early arrival at the fast corner, each against the
mean arrival at the memory's own output register.

In ``cts-first`` each memory buffer was fed from the tree net that came
nearest the window, with the distance to the memory weighed in. Six or
seven memory buffers of a group ended on the output of the group clock gate
itself. That gate is the kit's only clock gate cell (``sg13g2_slgcp_1``),
and with those long branches on it the probe of bank 0 read::

    u_scan.group[0].u_gate.u_cell/CLK     slow 0.309 fast 0.147 slew 0.115
    u_scan.group[0].u_gate.u_cell/GCLK    slow 1.879 fast 0.635 slew 2.175
    u_mem.u_bank[0].u_ram.dout_q[0]/CLK   slow 3.476 fast 1.261 slew 0.076

The gate took 1.57 ns and all registers came 1.5 ns later than needed.
In ``cts-below-gate`` the taps are limited to the nets above each memory's
output register up to the first buffer below the gate, so the gate drives
its tree alone. The register insertion delay fell from 3.37 to 1.84 ns at
the slow corner, setup slack in the functional mode rose from 0.133 to
0.742 ns, and hold repair added 378 cells (0.41% of the cell area). The
same script on the final floorplan of the routing trial (``cts-route-trial``)
gave the figures of the last row.

=============== ============== =============== =============== ============
Run             Register mean  Memories early  Memories early  Hold cells
                slow (ns)      slow (ns)       fast (ns)       (area)
=============== ============== =============== =============== ============
cts-first       3.37           0.52 to 0.86    0.09 to 0.33    479 (0.31%)
cts-below-gate  1.84           0.33 to 0.77    0.04 to 0.32    378 (0.41%)
cts-route-trial 1.94           0.39 to 0.73    0.07 to 0.27    363 (0.36%)
=============== ============== =============== =============== ============

Neither run meets the window of review finding R13 (0.8 to 1.0 ns at the slow
corner, at least 0.4 ns at the fast corner). The highest tap below the gate
leaves at most 0.77 ns. The two bounds also conflict in this kit: the
fast-corner lead was at most 0.42 of the slow-corner lead on every memory in
both runs, because the lead is made of cell delay, so 0.4 ns at the fast
corner needs about 0.95 ns or more at the slow corner, at the top of the
slow-corner window. Hold at the memory inputs was
repaired in every mode at both corners within the 2% area budget, so the
budget that R13 protects holds, but the window itself stays open.

A third try, ``cts-gate-copies``, clocked each memory that the taps left
late from a copy of its group gate placed beside the memory, with the
copies of a group fed by one extra buffer on the trunk net of the group
gate. The long wires from that buffer to the copies made the memories late
instead of early (from -0.14 to +0.52 ns at the slow corner, and down to
-0.38 ns at the fast corner), so the copies were taken out of the flow again.
