Delay wire in the register clock path
=====================================

Run ``clk-a``: ``make cts``, ``make eco``, ``make final`` and ``make
clock-final`` at seven or eight threads in a working copy of commit 84bf4b6
with the change below, from the placed and scanned databases of run
``signoff-49dbc10``. The clock report was the one of that commit, on the
flow's nominal wires at both corners. The change was not kept.

Why
---

The fast-corner bound of the memory clock window (0.4 ns) stays open because
the lead is made of cell delay, which the fast corner cuts to about 0.36 of
its slow-corner value (run record "Memory clock taps"). On the final layout
of ``signoff-49dbc10`` every clock cell was timed at both corners. No cell
type keeps more of its delay than the others:

==================== ===== ==================
Cell                 Cells Fast / slow delay
==================== ===== ==================
sg13g2_buf_2         1,987 0.345 to 0.383
sg13g2_buf_4           255 0.354 to 0.378
sg13g2_buf_8           339 0.327 to 0.391
sg13g2_buf_16           86 0.331 to 0.420
sg13g2_slgcp_1           4 0.369 to 0.377
sg13g2_dlygate4sd3_1     4 0.392 to 0.393
==================== ===== ==================

Wire delay keeps about 0.83 of itself on the flow's wires, which are the
same at both corners. On sign-off's wires, with 1.12 of the nominal
capacitance at the slow corner and 0.88 at the fast one, that becomes about
0.65 (an estimate from those factors). Wire in the register path, and none
in the memory branch, therefore raises the fast-corner lead for the same
slow-corner lead.

Change
------

The four ``sg13g2_buf_1`` stages under each group clock gate were replaced
by a hairpin: an ``sg13g2_buf_16`` at the gate drives a wire to a second
``sg13g2_buf_16`` 1,000 um away in the same row, which drives a wire back to
the group's tree driver. Both wires were kept to Metal2 and Metal3, and the
memory branches could not tap them.

Results
-------

Each 1,000 um wire carried 0.12 pF and took only 0.036 ns at the slow
corner and 0.030 ns at the fast corner, since the extracted Metal3 has about
0.6 ohm/um, and the delay of a wire grows with the square of its length.
The hairpin from the gate to the tree driver took 0.462 ns at the slow corner
and 0.196 ns at the fast one (0.42), where the four buffers had taken 0.521
and 0.188 ns (0.36)::

    group_clock_wire_start_1/A   slow 0.599 fast 0.222
    group_clock_wire_start_1/X   slow 0.825 fast 0.298
    group_clock_wire_turn_1/A    slow 0.861 fast 0.328
    group_clock_wire_turn_1/X    slow 1.032 fast 0.394
    group_clock_driver_1/A       slow 1.065 fast 0.422

=================== ================ ================ ========== =========
Run                 Early at slow    Early at fast    ECO setup  ECO hold
                    (ns, in window)  (ns)             (ns)       (ns)
=================== ================ ================ ========== =========
signoff-49dbc10     0.851 to 0.985   0.320 to 0.360   +0.339     +0.111
                    (22 of 22)
clk-a               0.770 to 1.017   0.320 to 0.410   +0.271     +0.111
                    (19 of 22)
=================== ================ ================ ========== =========

Only bank 9 met both bounds (0.983 and 0.410 ns). Where a memory sat near
the top of the slow window, the fast lead rose by about 0.035 ns (bank 0 from 0.346 to 0.380 ns at
0.970 ns slow). Global
routing left one track of overflow in row S2 and the router none, so the
layout would have needed another route as well.

Decision
--------

The hairpin was not taken in. A memory at 0.98 ns at the slow corner keeps
0.4 ns at the fast one only with some 0.16 ns more wire delay in its
register path than in its branch on sign-off's wires (cells at 0.36, wire
at 0.65), about four more segments of 1,000 um a
group with a strong buffer each, and the memories set lower in the window
need more still. The fast-corner bound stays open in ``signoff/pending``.
