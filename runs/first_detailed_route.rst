First detailed route
====================

Run ``route-trial``: ``make final ROUTE_OVERFLOW_TRIAL=1`` on the floorplan
with the row S3 gaps and the areas about the centre gap kept clear. Global
routing still left 276 tracks of overflow on 220 gcell edges (see the
congestion record), so the detailed route is a trial, asked for on the
command line. The flow stops before detailed routing by default.

The router ran in 20 s on eight threads and left 32 violations after seven
rounds, all on TopVia1 and Metal5. The router's report (``drc.rpt``) counts
them by type:

============== ========= =====
Type           Layer     Count
============== ========= =====
Cut Spacing    TopVia1   18
Cut Short      TopVia1   10
Metal Spacing  Metal5    4
============== ========= =====

Every marker lies at the edge of a macro or its halo (for example x 1,135 um
at y 593 and 654 um, beside the reference memory in row S3, and x 1,305 um
at y 151 um, at the west side of the centre gap). The memory grid extends its
Metal5 straps past each macro (``-grid_over_boundary``) and drops TopVia1 cuts
onto the TopMetal1 straps there, and the signal vias to TopMetal1 beside them
collide with those cuts. This is the likely cause. It was not confirmed and
not fixed. Antenna checks after global and detailed routing found no net or
pin violation.

The ECO stage (``flow/eco.tcl``) ran the repair on extracted wires with
incremental routing, at the flow's hold margin of 0.1 ns. It added 635 cells
and resized 145. Of these cells 607 are hold buffers for 118 ends that the
repair counted under its margin, although the flow's own report gave 0.225 ns
of hold slack at the worst scene before the repair. That difference was not
looked into. The router's count stayed at 32. The slack on extracted
parasitics, before and after it:

============ ============== ============== ============== ==============
Scene        Setup, routed  Setup, ECO     Hold, routed   Hold, ECO
============ ============== ============== ============== ==============
func_slow    1.184          0.939          0.651          0.651
func_fast    4.107          4.005          0.225          0.225
shift_slow   0.416          0.172          0.784          0.784
shift_fast   3.918          3.817          0.284          0.284
bist_slow    1.184          0.939          0.651          0.651
bist_fast    4.107          4.005          0.225          0.225
============ ============== ============== ============== ==============

The repair spent 0.24 ns of setup slack in the shift mode for no gain in the
worst hold slack. A smaller ECO hold margin (0.05 ns) added 167 cells and
kept 0.388 ns of setup slack in shift; the stage now takes the same margin
as the clock-tree stage, and the lower margin is worth a try once the route
closes.

These figures are the flow's own estimate (the router's extraction with the
platform's rules, both corners in one session). Sign-off timing, DRC, LVS and
IR drop were not run on this layout. The SRAM views are the kit's, so the
figures that rest on them are estimates.
