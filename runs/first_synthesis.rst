First synthesis and the lane count
==================================

The first synthesis of the whole design ran at the planned twelve lanes, on the
RTL of commit 648a875, with the slow-corner library, the technology LEF for
wire estimates and the functional constraints (``make synth``, four threads).
The lane count is a parameter from 6 to 14, and the plan sets it after the first
synthesis to the value whose cell count comes nearest 100,000.

Cells by unit at twelve lanes, with and without buffers:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Cells without buffers
     - Area without buffers (um2)
   * - one lane (``u_corr/u_lane[0]``)
     - 6,100
     - 74,245
     - 5,978
     - 73,164
   * - peak unit
     - 7,881
     - 107,601
     - 7,351
     - 102,806
   * - solver
     - 8,294
     - 112,244
     - 7,696
     - 106,850
   * - correlation feed
     - 1,075
     - 20,151
     - 998
     - 19,371
   * - capture, control, fold and link (``u_cal``)
     - 7,399
     - 112,245
     - 6,950
     - 108,048
   * - registers (``u_regs``)
     - 3,955
     - 64,996
     - 3,583
     - 61,640
   * - memory access and wrappers (``u_mem``, macros included)
     - 2,992
     - 1,142,896
     - 2,406
     - 1,137,410
   * - memory BIST
     - 1,434
     - 21,809
     - 1,302
     - 20,446
   * - firing-code bus
     - 514
     - 25,180
     - 514
     - 25,180
   * - TAP, APB front end, scan control, top
     - 791
     - 15,116
     - 597
     - 13,361
   * - total
     - 107,612
     - 2,513,701
     - 103,159
     - 2,473,088

A lane costs 6,100 cells, so eleven lanes give about 101,500 cells (97,200
without buffers) and twelve give 107,612 (103,159). Eleven is nearer 100,000 by
either count, and it costs no throughput, because 64 lags take six passes of
128 cycles at eleven lanes as at twelve. LANES was set to 11.

The synthesis of commit 3839b94 at eleven lanes confirms it:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Commit
     - Cells
     - Cells without buffers
     - Registers
     - Area (um2, macros included)
   * - 12
     - 648a875
     - 107,612
     - 103,159
     - 10,508
     - 2,513,701
   * - 11
     - 3839b94
     - 101,077
     - 96,962
     - 10,080
     - 2,437,682

Synthesis estimates its own slack with ideal clocks and fan-out wire loads,
before any repair. At eleven lanes it reports a worst slack of -2.36 ns, from
the averaging register through the variable shift of the solver's sampling
offset. The placed timing, which the layout repairs and measures with real
wires, is the figure that counts, and the placement records give it.

The bench's element time stays well inside the 15,500-cycle budget:
``FIGURE element_cycles`` was 6,619 at twelve lanes, before the change of the
sampling-phase sum, and 6,610 at eleven lanes after it (bench run workload,
sign-off bench check).
