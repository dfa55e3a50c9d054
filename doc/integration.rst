==============================
Lacebark-TCE Integration Notes
==============================

Lacebark-TCE is a hard block of one flat level, ``lacebark_tce``, in IHP
SG13G2. You place it as a macro of 2,647.68 by 1,765.26 um that uses Metal1 to
TopMetal1 and takes its supply from your TopMetal2 at twelve taps. Its core
clock runs at 155 MHz, its APB at 50 MHz and its TAP at 20 MHz. It is tested
through an IEEE 1149.1 TAP behind the chip's, with sixteen scan chains and a
memory BIST. What the ports do is given in the document Lacebark-TCE
Interface, and the design in Lacebark-TCE Specification.

You receive the layout in GDS, an abstract LEF, a timing model for each
corner, the netlist, parasitics, constraints for each mode and the scan chain
description (section "Views"). All of them come from run ``signoff-n71-g``,
the layout of commit d1d7096 (layout run ``n71-g``), built by ``make`` from
the RTL through the final layout, the project's own checks, the memory clock
report, the shift current analysis and the hand-off views, and signed off by
the sign-off command on both configurations with SIGNOFF PASS. Each figure
below names the run that made it.


Outline
=======

.. list-table:: Outline (final DEF of run n71-g)
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Size (um)
     - Position (um)
   * - Die
     - 2,647.68 x 1,765.26 (4.674 mm2)
     - origin at (0, 0)
   * - Core
     - 2,568.00 x 1,712.34 (4.397 mm2)
     - lower left corner at (39.84, 26.46)

The long axis runs west to east. Utilization on the final layout is 63.2%
(layout check of run signoff-n71-g).

Pins
----

All signal pins lie on the die edge. Pins on the north and south edges are
0.20 by 0.72 um on Metal2 or Metal4, and pins on the west and east edges are
0.80 by 0.20 um on Metal3 or Metal5. Spans are the x or y range of the pin
centres.

.. list-table:: Signal pins (final DEF of run n71-g)
   :header-rows: 1
   :widths: 22 8 34 8 14 14

   * - Interface
     - Edge
     - Pins
     - Count
     - Layers
     - Span (um)
   * - Clocks and resets
     - north
     - ``tck``, ``trst_n``, ``rst_n``, ``presetn``, ``clk``, ``pclk``
     - 6
     - Metal2, Metal4
     - x 1,345.44 to 1,347.36
   * - Scan
     - north
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - Metal2, Metal4
     - x 1,348.32 to 1,407.84
   * - APB
     - north
     - ``paddr[15:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``,
       ``prdata[31:0]``, ``pready``, ``pslverr``, ``irq``
     - 86
     - Metal2, Metal4
     - x 1,408.80 to 1,523.04
   * - TAP
     - north
     - ``tms``, ``tdi``, ``tdo``
     - 3
     - Metal2, Metal4
     - x 1,459.68 to 1,467.36
   * - Sequencer link
     - north
     - ``seq_valid``, ``seq_data[63:0]``, ``seq_ready``, ``seq_burst``
     - 67
     - Metal2, Metal4
     - x 1,524.00 to 1,621.92
   * - Receive stream
     - south
     - ``rx_valid``, ``rx_data[191:0]``
     - 193
     - Metal2, Metal4
     - x 1,074.72 to 1,918.56
   * - Firing-code bus in
     - west
     - ``fb_in_valid``, ``fb_in_code[255:0]``
     - 257
     - Metal3, Metal5
     - y 1,465.80 to 1,573.32
   * - Firing-code bus out
     - east
     - ``fb_out_valid``, ``fb_out_code[255:0]``
     - 257
     - Metal3, Metal5
     - y 1,465.80 to 1,573.32

The north pins sit in the gap of the northern memory row, and the TAP pins lie
among the APB pins. The clock and reset pins stand in pairs at one x on Metal4
and Metal2: ``tck`` and ``trst_n`` at 1,345.44 um, ``presetn`` and ``rst_n``
at 1,346.40 um, ``clk`` and ``pclk`` at 1,347.36 um. The firing-code bus
leaves at the heights at which it enters, so the sequencer side and the pulser
side line up across the block. ``fb_in_valid`` is on Metal3 at y = 1,465.80
um, and code bit b is at y = 1,465.80 + 0.84 x floor((b + 1) / 2) um, on
Metal5 for even b and on Metal3 for odd b. The east pins mirror the west ones.

Blockages
---------

The abstract blocks Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1 over
the whole die. These layers are taken by the block. TopMetal2 and TopVia2 are
left to the chip, which may route TopMetal2 anywhere over the block and feeds
the supply through it. The firing-code bus passes through the block's pipeline
registers (section "Firing-code crossing"), so it needs no route of yours
across the block.


Supply
======

The block has one supply pair, VDD and VSS at 1.2 V nominal, with no
internal domains. Both rails run as 8 um TopMetal1 straps over the whole core
and form two interleaved combs. The VDD comb has its bar along the north edge
(y 1,742.74 to 1,763.26 um) and the VSS comb along the south edge (y 2.00 to
22.52 um). Each rail has six pin shapes on TopMetal1, three on each edge. On
the edge of its bar a rail's shape lies at one sixth, one half and five sixths
of the die width. On the far edge it lies on the end of the strap nearest
those points, so the far-edge shapes are displaced by up to 50.56 um.

.. list-table:: Supply pin shapes on TopMetal1 (final DEF of run n71-g)
   :header-rows: 1
   :widths: 10 10 25 25 30

   * - Rail
     - Edge
     - Centre x (um)
     - Centre y (um)
     - Shape (um)
   * - VDD
     - north
     - 441.28, 1,323.84, 2,206.40
     - 1,753.00
     - 8.00 x 20.52, on the VDD bar
   * - VDD
     - south
     - 437.84, 1,301.84, 2,165.84
     - 33.61
     - 8.00 x 8.00, on a strap end
   * - VSS
     - south
     - 441.28, 1,323.84, 2,206.40
     - 12.26
     - 8.00 x 20.52, on the VSS bar
   * - VSS
     - north
     - 491.84, 1,355.84, 2,219.84
     - 1,722.10, 1,731.65, 1,722.10
     - 8.00 x 8.00, on a strap end

Your TopMetal2 taps must land on all twelve shapes, through TopVia2 inside
each shape. Sign-off fed each rail at its six shapes, so a tap that is left
out or moved to another point of the bar is not covered by the figures below.
The north VSS shapes lie 7 to 25 um below the VDD bar, and the south VDD
shapes 7 to 15 um above the VSS bar, so the TopMetal2 of those taps passes
over the other rail's bar.

IR drop and power
-----------------

The customer's requirements allow a static drop of 2% (24 mV) per rail at
1.25 times the power of each of two workloads. Static drop scales with the
current, so the block's sign-off limit is 1.6% at the workload's power.
Sign-off measures the drop from the pin shapes to the cells, with the shapes
taken as ideal supplies. Your drop from the chip's supply to the taps adds to
it, so your grid must keep its drop within the rest of the 2%.

The functional workload is the span of the bench run ``workload`` in which
every lane correlates while the capture averages the next element (297,135
to 309,884 ns). The shift workload is the bench run ``scan_shift``, which
shifts every chain for twice the longest chain at 100 MHz with the stagger
(5,646 to 55,886 ns, 5,024 shift edges). Both are analysed on the final
netlist at the typical corner.

.. list-table:: Power and static IR drop (run signoff-n71-g)
   :header-rows: 1
   :widths: 14 13 13 13 14 16 17

   * - Workload
     - Power
     - Rail
     - Drop at that power
     - Drop at 1.25 times
     - Share of the 2%
     - Left to the chip at 1.25 times
   * - Functional
     - 146.06 mW
     - VDD
     - 0.85% (10.1 mV)
     - 1.06% (12.7 mV)
     - 53%
     - 0.94% (11.3 mV)
   * - Functional
     - 146.06 mW
     - VSS
     - 0.80% (9.6 mV)
     - 1.00% (12.0 mV)
     - 50%
     - 1.00% (12.0 mV)
   * - Scan shift
     - 39.15 mW
     - VDD
     - 0.21% (2.5 mV)
     - 0.27% (3.2 mV)
     - 13%
     - 1.73% (20.8 mV)
   * - Scan shift
     - 39.15 mW
     - VSS
     - 0.23% (2.8 mV)
     - 0.29% (3.5 mV)
     - 15%
     - 1.71% (20.5 mV)

Both rows come from the sign-off command in run signoff-n71-g, the functional
ones from the main configuration and the shift ones from the configuration
``lacebark_tce_shift``, whose power and drop check takes the scan shift
workload in shift mode.


Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 10 40 50

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 6.4516 ns (155 MHz) in ``func`` and ``bist``, 10 ns in ``shift``
     - every register except the APB slave and the TAP
   * - ``pclk``
     - 20 ns
     - the APB slave
   * - ``tck``
     - 50 ns
     - the TAP

The three clocks are asynchronous to each other. ``clk`` must not run slower
than 155 MHz in functional mode, because the firing interval is counted in
its cycles, and SAMPLE_SCALE must be reprogrammed for any other frequency.
``clk`` must also run while ``rst_n`` is low (section "Resets").

Insertion delay
---------------

The insertion delay is the mean clock arrival at the block's registers,
taken midway between the early and the late arrival of each register, with
the memories and clock gates left out. In scan mode the APB registers run on
``clk``, so ``pclk`` has no figure in ``shift``.

.. list-table:: Mean clock arrival at the registers, ns (run signoff-n71-g)
   :header-rows: 1

   * - Clock
     - Modes
     - Slow corner
     - Fast corner
   * - ``clk``
     - ``func``, ``bist``
     - 2.809
     - 1.306
   * - ``clk``
     - ``shift``
     - 2.810
     - 1.306
   * - ``pclk``
     - ``func``, ``bist``
     - 0.794
     - 0.322
   * - ``tck``
     - all modes
     - 0.735
     - 0.318

The memory clock report of the final layout (``make clock-final``) gives the
spread in functional mode, with the late arrival at the slow corner and the
early arrival at the fast corner. It leaves out the 96 registers of the APB
side, which the test clock multiplexer also puts on ``clk``.

.. list-table:: Register clock arrival, ns (run signoff-n71-g, make clock-final)
   :header-rows: 1

   * - Clock
     - Registers
     - Slow, late (min, mean, max)
     - Fast, early (min, mean, max)
   * - ``clk``
     - 9,885
     - 2.901, 3.028, 3.172
     - 1.126, 1.237, 1.272
   * - ``tck``
     - 88
     - 0.795, 0.803, 0.811
     - 0.294, 0.304, 0.311

Memory clock lead
-----------------

The clock pins of the 22 memories see the edge earlier than the registers
around them. Hold on the memories' address, data and mask inputs is up to
0.91 ns at the slow corner, which no plain flip-flop output meets, so the
memory clocks branch from the tree above the register leaves. Each group's
register clock path carries a delay wire that keeps about half of its delay
at the fast corner. The routed repair trims each memory branch on the slow
corner's wires as sign-off extracts them (Lacebark-TCE Specification,
sections "Memories" and "Clock").

.. list-table:: Memory clock lead over the memory's output register (run signoff-n71-g, make clock-final)
   :header-rows: 1

   * - Corner
     - Memory clock pin (ns)
     - Lead (ns)
     - Required lead (ns)
   * - Slow, late arrival
     - 2.021 to 2.200
     - 0.849 to 0.991
     - 0.8 to 1.0
   * - Fast, early arrival
     - 0.734 to 0.806
     - 0.431 to 0.496
     - at least 0.4

The fast-corner margin is thin. Banks 13 and 12 lead by 0.431 and 0.436 ns. If
you time the block with other parasitics or derates than sign-off's, check the
hold of the memory inputs, because it rests on this lead. The lead is part of
the block's clock tree, and the timing models and the SPEF contain it.

What the budgets count from
---------------------------

The port budgets count from the mean clock arrival at the block's registers in
the table above, not from the clock pin. The sign-off command times them that
way, and the hand-off constraints give each port delay with a reference pin,
the register of its clock whose arrival lies nearest the mean. For the chip,
this means that the edge a budget refers to is the edge at the block's
registers. Balance your clock tree to the block's mean insertion delay, as if
the block's registers were your sinks. The registers on port paths lie within
0.068 ns of their ``clk`` mean in ``func`` at the slow corner, and within
0.136 ns of it in ``shift``, where the chains make almost every register a
port register (run signoff-n71-g). The sign-off command allows 0.5 ns.

The timing models refer their arcs to the clock pins, so the insertion delay
is inside them. In the slow model of run signoff-n71-g, for example,
``rx_data[0]`` must hold 1.45 to 1.66 ns after the edge at ``clk`` for
transitions up to 0.17 ns.


Port budgets
============

Each budget is the largest external delay, counted from the mean clock
arrival (section "Clocks"). An input budget is the time from the edge to
the data at the pin, and an output budget is the time that you need after
the pin up to your capturing edge. All minimum external delays are 0 ns.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 20 36 12 12 20

   * - Interface
     - Ports
     - Clock
     - Budget
     - Modes
   * - Receive stream
     - ``rx_valid``, ``rx_data`` (in)
     - ``clk``
     - 3.5 ns
     - ``func``, ``shift``, ``bist``
   * - Firing-code bus
     - ``fb_in_valid``, ``fb_in_code`` (in), ``fb_out_valid``,
       ``fb_out_code`` (out)
     - ``clk``
     - 2.6 ns
     - ``func``, ``shift``, ``bist``
   * - Sequencer link
     - ``seq_ready``, ``seq_burst`` (in), ``seq_valid``, ``seq_data`` (out)
     - ``clk``
     - 2.9 ns
     - ``func``, ``shift``, ``bist``
   * - APB
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata`` (in),
       ``prdata``, ``pready``, ``pslverr``, ``irq`` (out)
     - ``pclk``
     - 10 ns
     - ``func``, ``shift``, ``bist``
   * - TAP
     - ``tms``, ``tdi`` (in), ``tdo`` (out)
     - ``tck``
     - 20 ns
     - ``func``, ``shift``, ``bist``
   * - Scan
     - ``scan_en``, ``scan_in`` (in), ``scan_out`` (out)
     - ``clk`` at 10 ns
     - 4 ns
     - ``shift``

``tdo`` is launched on the falling edge of ``tck`` and taken on the rising
one. The constraints of ``func`` and ``bist`` hold ``scan_en`` and ``scan_in``
at 0, so keep them low in functional and BIST use. In ``shift`` the APB
registers run on ``clk``, and the APB inputs are bounded at 20 ns, since the
tester holds them steady. The resets ``rst_n``, ``presetn`` and ``trst_n`` are
asynchronous. The paths from their pins are bounded at one core period (6.4516
ns) and have no hold check.

The block was signed off with each input driven by ``sg13g2_buf_4``, the
clocks by ``sg13g2_buf_8`` and 30 fF on each output. Drive and load the
ports no worse than that, or time the block again with your drivers and
loads.

Firing-code crossing
--------------------

The sequencer's 256-bit firing code and its valid cross the block from west
to east through two pipeline stages. ``fb_out_valid`` and ``fb_out_code``
equal ``fb_in_valid`` and ``fb_in_code`` two ``clk`` edges earlier, at every
edge outside scan mode, during any reset and whatever the engine does. The
firing schedule counts these two cycles, so the latency must stay exactly
two. The stages therefore have no reset and never stall, and their outputs
are unknown until two edges after their inputs are known.

.. list-table:: Bus registers (final DEF of run n71-g)
   :header-rows: 1
   :widths: 12 38 14 18 18

   * - Stage
     - Registers
     - Clock
     - x (um)
     - y (um)
   * - 1
     - ``u_fb.stage1_valid``, ``u_fb.stage1_code[255:0]``
     - group clock 1
     - 843.4 to 1,696.3
     - 1,462.9 to 1,580.0
   * - 2
     - ``u_fb.stage2_valid``, ``u_fb.stage2_code[255:0]``
     - group clock 2
     - 1,250.9 to 2,190.2
     - 1,459.1 to 1,580.0

The positions are the origins of the 514 scan flip-flops. Stage 1 is spread
over the middle third of the control band and stage 2 from its centre towards
the east, so the wires from the west pins to stage 1 run 0.84 to 1.70 mm
inside the block, and those from stage 2 to the east pins 0.46 to 1.40 mm. The
bus nets are routed on Metal3 to Metal5. In scan mode the stage registers are
part of the chains of groups 1 and 2, so ``fb_out_valid`` and ``fb_out_code``
carry chain data while the tester shifts. Keep the pulser channel logic from
acting on them in scan mode.


Resets
======

Each clock domain has a separate reset, and a reset of one domain leaves the
other domains running. The resets are active low and can be asserted
together in any combination and released in any order. Each domain then
behaves as it does alone.

.. list-table:: Resets
   :header-rows: 1
   :widths: 10 16 40 34

   * - Reset
     - Low for at least
     - While asserted
     - After release
   * - ``rst_n``
     - 100 ns (15 ``clk``, 5 ``pclk`` cycles)
     - ``clk`` must run. Two ``clk`` edges after the fall (three if the
       synchronizer resolves late) the whole ``clk`` domain is reset.
       ``seq_valid`` and ``seq_data`` clear together just after one edge.
       Every APB transfer completes by the fourth ``pclk`` edge after the
       fall or after its setup phase, whichever is later (the fifth if the
       synchronizer resolves late). A waiting transfer that the ``clk``
       domain finished before its reset gets its own response, and every
       other gets ``pslverr``, with no effect except that a memory write may
       have taken place. ``irq`` falls. A sweep, fold or BIST run is abandoned. The memories
       keep their contents, and the TAP and the firing-code bus carry on.
     - The domain leaves reset two ``clk`` edges after the rise. An APB
       transfer whose setup phase lies within three ``pclk`` cycles after
       the rise may complete normally or with ``pslverr``, and later
       transfers complete normally. A BIST start that is still set begins a
       new run.
   * - ``presetn``
     - 100 ns (5 ``pclk`` cycles)
     - The APB slave alone is reset. ``pready``, ``pslverr``, ``prdata`` and
       ``irq`` are 0, and from the third ``pclk`` edge after the fall no
       transfer is accepted. A transfer already handed to the ``clk`` domain
       takes effect as presented and its response is dropped.
     - A transfer whose setup phase is in the first ``pclk`` cycle after the
       rise completes normally, with wait states. ``irq`` returns if an
       enabled event is set.
   * - ``trst_n``
     - 100 ns (2 ``tck`` cycles)
     - The TAP is in Test-Logic-Reset with IDCODE selected. Scan mode is
       off, and a BIST run stops within four ``clk`` cycles.
     - The TAP follows ``tms`` from the first rising ``tck`` edge. Hold
       ``tms`` high while ``trst_n`` rises.

``rst_n`` is synchronized on both edges, so the ``clk`` domain enters and
leaves reset at a clock edge and the sequencer does not see a half-cleared
message. The ``pclk`` side learns of it through a synchronizer. In
scan mode ``rst_n`` reaches every register directly, and after you leave
scan mode you must apply ``rst_n``, because the registers hold scan data.
The reasons for each length are given in Lacebark-TCE Specification,
section "Resets", and the behaviour at each port in Lacebark-TCE Interface,
section "Resets".


Test
====

TAP
---

The block's TAP follows IEEE 1149.1 and is chained behind the chip's TAP. It
adds a 4-bit instruction register to the chain, whose capture value is 0101,
and one bit in BYPASS. ``tdo`` changes on the falling edge of ``tck``.
All registers shift their least significant bit first. ``trst_n`` and the
Test-Logic-Reset state select IDCODE and return SCAN_CFG and MBIST_CTRL to
their reset values. Any other code selects BYPASS.

.. list-table:: TAP instructions
   :header-rows: 1
   :widths: 8 18 10 64

   * - IR
     - Instruction
     - Length
     - Data register
   * - 0001
     - IDCODE
     - 32
     - 0x17CE_1001: version 1, part number 0x7CE1, manufacturer field 0
       (to be set at chip integration) and bit 0 set. Selected at reset.
   * - 1111
     - BYPASS
     - 1
     - Captures 0.
   * - 1000
     - SCAN_CFG
     - 6
     - [0] scan mode (0), [1] stagger enable (1), [5:2] group enable
       (0xF). Captures its current value.
   * - 1001
     - MBIST_CTRL
     - 3
     - [0] start (0), [2:1] background (0): 1 solid, 2 checkerboard, 0 or 3
       both. Captures its current value.
   * - 1010
     - MBIST_STATUS
     - 24
     - [0] done, [1] fail, [23:2] fail flag of memory m at bit m + 2. Read
       only.

The TAP registers are not on the scan chains, because they hold scan mode.
The bench run ``tap_bist``, which reads IDCODE and runs the memory BIST,
passes on the final netlist in run signoff-n71-g.

Scan
----

All ``clk`` and ``pclk`` registers except the phase counter, the group
clock gates, the reset synchronizers and the TAP are mux-D scan flip-flops
on sixteen chains. Chain k of group g runs from ``scan_in[4g+k]`` to
``scan_out[4g+k]``.

To enter scan mode, load SCAN_CFG with 0x3F (scan mode, stagger and all four
groups) while the engine is idle. In scan mode:

- ``scan_en`` high selects shift, and a ``clk`` edge with ``scan_en`` low is a
  capture edge, which all four groups take,
- shift runs at 100 MHz on the ``clk`` pin,
- ``rst_n`` drives every asynchronous reset directly, so hold it high while
  you shift and capture unless you mean to reset the chains,
- the APB registers are clocked from group clock 0 through the test clock
  multiplexer, so ``pclk`` need not run,
- the memories are disabled,
- ``scan_out`` carries chain data only in scan mode and is low otherwise.

With stagger enabled, group g shifts on edges 4i + g + 1 of each load (i =
0, 1, 2 and so on), so each group shifts on every fourth ``clk`` edge and no
two groups share an edge. The phase counter is held at 0 while ``scan_en``
is low, so group 0 takes the first shift edge after each capture. A load of
the longest chain (628 bits) takes 2,512 ``clk`` edges, 25.12 us. Stagger can
be disabled for debugging, but the enabled groups then shift on each
edge, which exceeds the tester's shift-current budget.

.. list-table:: Chains (chain description of the final layout, run n71-g)
   :header-rows: 1

   * - Group
     - Chains
     - Lengths
     - Group total
     - Lockup latches
   * - 0
     - 0 to 3
     - 627, 628, 627, 628
     - 2,510
     - 1, on chain 2
   * - 1
     - 4 to 7
     - 622, 622, 622, 623
     - 2,489
     - 0
   * - 2
     - 8 to 11
     - 619, 620, 619, 620
     - 2,478
     - 0
   * - 3
     - 12 to 15
     - 624, 624, 624, 624
     - 2,496
     - 0

The chains hold 9,973 flip-flops. The chains spread by 1.5% and the groups
by 1.3%, against 10% allowed. The scan shift simulation (``make scan-sim``)
on the final netlist measured each chain at its described length and passed
(run signoff-n71-g).
Chain 2 starts with the 92 APB registers, which are clocked through the test
clock multiplexer, and passes to the tree of group 0 through the lockup latch
``scan_lockup_2`` (``sg13g2_dllrq_1``). The latch adds no bit to the chain.
The other chains stay on one clock tree.

The chain description (``lacebark_tce_chains.txt``) has a line for each chain
and below it a line for each cell in shift order, the first next to
``scan_in``::

    chain 2 group 0 length 627 lockup 1 scan_in scan_in[2] scan_out scan_out[2]
      flop u_apb.u_irq_sync.stage2$_DFF_PN0_ pclk/group0
      ...
      latch scan_lockup_2 pclk/group0
      flop u_corr.u_lane[0].u_lane.product_qi[8]$_DFF_P_ group0

The length counts flip-flops. The last field of a cell is the clock gate
behind it (``group0`` to ``group3``), with ``pclk/`` in front for a register
behind the test clock multiplexer. After the chains, a line for each
register or clock gate that no chain holds gives its instance and cell::

    unscanned u_scan.group[0].u_gate.u_cell sg13g2_slgcp_1

These are the 110 flip-flops of the phase counter, the reset synchronizers
and the TAP, and the four group clock gates, about 1.1% of the block's
sequential cells. Their faults are not covered by scan.

Shift current
-------------

The stagger spreads the shift current of the four groups over four ``clk``
edges. The table gives the charge drawn from VDD on each shift edge of the
scan shift simulation of the final netlist, over the flush of a load, the
capture and the unload of the next (5,280 shift edges), with the stagger and
on a copy of the netlist whose four groups all take group 0's edges. Each
rising transition of a net counts its wire capacitance from the typical
SPEF plus the input pin capacitance of its loads at 1.2 V (``make
shift-current``, run signoff-n71-g).

.. list-table:: Charge per shift edge (run signoff-n71-g)
   :header-rows: 1

   * - Case
     - Peak (pC)
     - Peak switched capacitance (pF)
     - Mean (pC)
     - Capture edge (pC)
   * - Stagger, each group on its own edge
     - 243
     - 202.8
     - 122
     - 492
   * - All groups on the same edge
     - 803
     - 669.5
     - 120
     - 493

The stagger lowers the peak per edge 3.30 times and changes the mean little
(the unstaggered mean is 0.98 of the staggered one). Spread over the 10 ns
shift cycle, the staggered peak is 24.3 mA and the mean 12.2 mA. The capture
edge, which every group takes, draws about twice the staggered peak, so it is
the edge that your tester's budget must cover. The figures leave out the
cells' internal power (the flip-flops' own clock nodes and short-circuit
current, twice the switching power in the shift workload by the sign-off
command's power check), glitches, since the simulation has no cell delays, and
the nets inside the memories. They come from the bench's patterns (a random
flush and an alternating unload), not from ATPG patterns.

Memory BIST
-----------

The BIST runs March C- on all 22 memories at once through their BIST ports
at the functional clock. To run it:

1. Load MBIST_CTRL with 0x1 for both backgrounds, 0x3 for solid or 0x5 for
   checkerboard.
2. Read MBIST_STATUS until done is 1. The engine must be idle, or the BIST
   waits for it. Counting the first rising ``clk`` edge after the start
   rises as edge 1, done is set at edge 2,568 for one background and 5,128
   for two (about 33 us at 155 MHz).
3. Read fail and the flag of each memory.
4. Load MBIST_CTRL with 0x0.

.. list-table:: Memory index m in MBIST_STATUS
   :header-rows: 1

   * - m
     - Memory
     - Instance
   * - 0 to 15
     - capture bank of channel m >> 1, set m & 1
     - ``u_mem.u_bank[m]``
   * - 16
     - reference
     - ``u_mem.u_ref``
   * - 17
     - correction table
     - ``u_mem.u_cor``
   * - 18 to 21
     - focal-law table m - 18
     - ``u_mem.u_law[m - 18]``

While the BIST owns the memories, APB memory accesses and engine starts get
``pslverr``. The BIST overwrites all 22 memories, so you reload the reference
and the focal-law tables afterwards. A run stopped by start falling or by
``trst_n`` leaves done at 0, and done and the fail flags clear when start
rises again.


Views
=====

``make handoff`` writes the views to ``build/lacebark_tce/handoff/`` and
checks that the netlist, the LEF and each timing model have the same ports.
The views below are those of run signoff-n71-g. The slow corner is 1.08 V
and 125 C, the typical 1.2 V and 25 C and the fast 1.32 V and -40 C (the
memories' fast view is at -55 C).

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 26 16 58

   * - File
     - Corner and mode
     - Contents, and what it leaves out
   * - ``lacebark_tce.gds``
     - none
     - The final layout, merged with the layouts of the PDK's cells and
       memories, with filler cells. It has no metal density fill, and
       sign-off's DRC did not check density. The memories were black boxes
       in DRC.
   * - ``lacebark_tce.lef``
     - none
     - Abstract with the die size, the 902 signal pins with their antenna
       areas, the twelve supply shapes and blockages on Metal1 to TopMetal1
       over the whole die. It leaves out the inner geometry.
   * - ``lacebark_tce.v``
     - none
     - Netlist of the final layout with scan, lockup latch, BIST, clock
       tree, hold buffers, tie cells and antenna diodes. It leaves out the
       filler cells and has no supply ports.
   * - ``lacebark_tce_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - each corner, ``func`` and ``bist``
     - Timing model of the routed block in functional mode, with the 5%
       derates of the constraints. It leaves out paths between internal
       registers, among them the bounds of the clock-domain crossings, the
       exceptions with ``-through`` or ``-to``, which can make it too
       tight, and the scan ports' arcs. The BIST mode has the functional
       clocks, port budgets and case analysis except the value of the TAP's
       BIST-start register, which reaches only the TAP's own logic and the
       first stage of the start synchronizer, so models written in that
       mode came out equal to these and it has none of its own.
   * - ``lacebark_tce_shift_slow.lib``, ``_shift_fast.lib``
     - slow and fast, ``shift``
     - Timing model in scan shift at the 10 ns shift period, with setup
       and hold arcs of ``scan_in`` and ``scan_en`` and the clock-to-output
       arcs of ``scan_out`` against ``clk``, and the APB ports' 20 ns
       bounds against ``clk``. It leaves out what the functional models
       leave out. There is no typical model in shift.
   * - ``lacebark_tce_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - each corner
     - Parasitics of all nets, from the nominal extraction with the
       capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
       one, as sign-off extracts them. The resistance is the same at all
       corners.
   * - ``lacebark_tce_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - each mode, all corners
     - Constraints of each mode as the flow reads them on the built tree.
       The port delays name internal register pins as reference pins, so
       these files serve timing of the flat netlist with its SPEF and not
       of the timing model. The drivers carry no library name.
   * - ``lacebark_tce_chains.txt``
     - ``shift``
     - Scan chain description of the final layout (section "Scan").

The maximum delays between the asynchronous clocks (APB, TAP and core) lie
between registers inside the block, so no timing model can carry them. The
block's sign-off times them in every mode, and the SDC of each mode carries
them, so that flat timing of the netlist with its SPEF checks them at the
chip too. ``make test-handoff`` checks that each model has the arcs of its
mode, that the corners of a mode have the same arcs with every delay
smaller at the fast corner, and that the netlist, the LEF and the models
have the same ports. It is seen to fail on a LEF without a pin, a model
without a pin, a shift model without a scan output's arcs and a fast shift
model with the slow delays.
