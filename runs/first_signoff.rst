First partial sign-off
======================

The sign-off command ran its timing, layout and logic groups on the final
layout of commit e8356e2 (``signoff run signoff/lacebark_tce.toml --only
timing,layout,logic``, twelve cores, 17 minutes). The function group, DRC and
LVS were left out of this run. The verdict was SIGNOFF FAIL, with 15 checks
passed and structure, crossings, slack, electrical and constrained failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - Setup slack, slow corner, ``func`` and ``bist``
     - -0.154 ns
     - 0
   * - Setup slack, slow corner, ``shift``
     - +0.009 ns
     - 0
   * - Hold slack, every mode, fast corner
     - +0.108 ns
     - 0
   * - Static IR drop, VDD and VSS
     - 0.63% (7.6 mV) and 0.55%
     - 1.6%
   * - Power in the workload window
     - 145.9 mW
     -
   * - Router violations (sign-off checker)
     - 0
     - 0
   * - Clock skew, latency, slew
     - 0.42 ns, 1.86 ns, 74 ps
     -
   * - Utilization
     - 59.1%
     - 63% (specification)

The equivalence of the final netlist with the synthesized one passed, and so
did the comparison with the RTL, which proved all but 1,287 of 33,975
compare points and ran 20,000 random cycles on those (the fold's amplitude
product among them). Placement, macros, grid, antennas, routing, power, IR,
clocks, corners, parasitics, sdc and exceptions passed.

The worst setup path runs from the BIST address register
(``u_mbist.address[2]``, group 0 at the west end) to ``A_BIST_ADDR`` of
focal-law table 0 in row N. It leaves through a 0.69 ns hold delay cell and
then crosses the die on a chain of single-strength inverters carrying 110 to
190 fF each, with slews up to 1.2 ns, while the memory's clock arrives 0.9 ns
before its neighbours' by design::

    u_mbist.address[2]$_DFFE_PN0P_/Q     2.420
    hold33572/X (sg13g2_dlygate4sd3_1)    3.108
    rebuffer6102/Y (sg13g2_inv_1)         7.569
    .../A_BIST_ADDR[2]                    7.946   required 7.792   slack -0.154

The flow's own report of the routed layout gave +1.18 ns for ``func`` at the
slow corner, so its repair never saw this path. The likely fixes are a
register stage for the BIST broadcast in each macro row, or repair of the
inverter chain on the routed database. Neither was tried.

The other misses:

- structure: the lockup latch of chain 2 and the unread inputs ``paddr[1:0]``
  and ``penable`` were not listed. Both are now listed with their reasons, and
  structure passed when rerun alone on the same layout.
- constrained: the scan inputs had no input delay in ``func`` and ``bist``.
  A delay there failed the sdc check, because the specification budgets the
  scan ports in ``shift`` alone, so the two modes now hold the scan inputs low
  by case analysis. Rerun alone on the same layout with the constraints of
  commit 8337780, sdc, constrained and exceptions passed.
- crossings: 12,722 crossings in ``func`` and ``bist`` and 2,561 in ``shift``
  have no entry yet (the reset synchronizers, the APB handshake, the TAP's
  static configuration, irq).
- electrical: one repair buffer drives 300.1 fF against a limit of 300 fF.

The misses that remain stand in ``signoff/pending``. The scan shift workload's
IR drop, the gate-level bench runs, DRC and LVS were not run.
