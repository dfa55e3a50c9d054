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

Four legs of delay wire
-----------------------

Runs ``clk-b`` to ``clk-l``: ``make clock-final`` at seven threads in
working copies of commit a3b9a1d with the changes below, from the placed and
scanned databases of run ``signoff-d0969a1``. Each lead below is from the
memory clock report on sign-off's wires (section "Sign-off's wires" of run
record "Memory clock taps").

The hairpin of run ``clk-a`` carried too little wire, and a wire's delay
grows with the square of its length. The delay wire now has up to six legs
of 1,250 to 1,500 um, each driven by an ``sg13g2_buf_16``. With it the
register clock path keeps about half of its delay at the fast corner, so
every memory keeps 0.4 ns there from a slow-corner lead of about 0.8 ns, and
half of any lead above that.

Four legs of 1,500 um (``clk-b``) took the register trees from 2.2 to 3.2 ns
at the slow corner. The fast-corner leads rose to 0.387 to 0.450 ns, but the
memories settled low in the slow window (0.729 to 0.930 ns), and 11 of 22
missed a bound. A run with two legs (``clk-c``) stopped after the tree stage: small
buffers put in front of the memory roots until the roots led by 1.12 ns
left every memory 0.40 to 0.75 ns early, since the branch below the root
takes about 0.6 ns. Each change below was made for a cause that the
previous run showed:

=========== ============================================ ============ ============== ============== ========
Run         Change                                       Outside      Early at slow  Early at fast  Overflow
                                                         (of 22)      (ns)           (ns)           (tracks)
=========== ============================================ ============ ============== ============== ========
clk-b       four legs of 1,500 um, two turns outside     11           0.729 to 0.930 0.342 to 0.450 0
            the core
clk-d       legs held 20 um inside the core, memory      3            0.786 to 0.966 0.380 to 0.473 1
            roots led to 1.6 ns, every memory on its
            root, tree trim aimed at 0.90 to 0.99 ns,
            routed trim at 0.88 to 0.98 ns
clk-e       as clk-d, six legs                           1            0.828 to 1.050 0.470 to 0.562 1
clk-f       as clk-d, tree trim aimed at 0.95 to         1            0.771 to 0.994 0.395 to 0.483 2
            1.04 ns and free to add repeaters, delay
            cells on the ungated registers up to the
            gated tree
clk-g       as clk-f, memory branches on Metal4 to       2            0.792 to 1.005 0.412 to 0.484 1
            TopMetal1
clk-h       as clk-g, routed trim in two rounds, with    0            0.844 to 0.980 0.414 to 0.469 1
            strong repeaters on a late branch
clk-j       as clk-h, six legs of 1,250 um in every      0            0.831 to 0.985 0.419 to 0.521 2
            group
clk-k       as clk-h, delay wire on Metal4 and Metal5    0            0.806 to 0.987 0.401 to 0.487 0
clk-l       as clk-j, delay wire on Metal4 and Metal5    4            0.694 to 0.983 0.360 to 0.511 1
=========== ============================================ ============ ============== ============== ========

In ``clk-d`` the memories lost 0.03 to 0.16 ns of their tree-stage lead on
the routed layout, and the routed trim, which could only change the buffer
beside the macro, could not raise bank 4 (0.786 ns). Aiming the tree stage
higher (``clk-f``) left the routed trim to bring the highest memories down,
which its delay cells do well. Routing the memory branches on upper metal
(``clk-g``) cut their wire delay, and with it the share of the lead that the
fast corner loses. A second trim round and strong repeaters on the branches
that stay late (``clk-h``) put all 22 memories in both bounds.

Every run from ``clk-d`` on left one or two tracks of horizontal
global-route overflow in channel B, mostly over the pin escape of bank 9 at
about x = 1,512 um, where the signed-off layout had none. The congestion
report named the bank selects, BIST and receive nets there, and in one run a
memory clock branch. A 10% routing reserve on
Metal3 and Metal5 over channel B, set as a region adjustment in place of the
15% of the whole layer, made it 59 tracks (``clk-i``), since the region
adjustment comes on top of the layer's, and that run was stopped. The delay wires had
taken about 23 mm of Metal2 and Metal3 in the lane band. On Metal4 and Metal5,
which have the same sheet resistance, the global route of ``clk-k`` had no
overflow, at the price of about 0.01 ns of fast-corner lead. The six-leg
layout still overflowed by one track (``clk-l``), and its trim left four
memories outside the window.

The delay wire costs hold buffers and spreads the tree. The register trees
under the four gates differ in depth, and the groups are balanced at the
slow corner, so at the fast corner the group with more wire in its path is
late. With six legs of equal length (``clk-j``) the firing-code bus's
second stage, in group 2, saw its clock 0.26 ns after the first stage in
group 1 at the fast corner, and 250 of its inputs took hold cells. In
``clk-k`` the legs measure 1,266 to 1,512 um once placed, since those that
would leave the core are held inside it. The hold cells came to 1.44% of the cell area,
against 0.95% in ``signoff-d0969a1``, and ``clk`` spread by 0.497 ns at the
slow corner against 0.282 ns. The six legs of ``clk-j`` left +0.255 ns of
setup, on an input path whose capture registers saw their clock 0.48 ns
before the port's reference register. Setup at the routed repair was +0.408 ns
against +0.348 ns.

Run ``clk-k`` is commit 28bbb99.
