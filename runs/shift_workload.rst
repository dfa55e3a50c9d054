Scan shift workload in sign-off
===============================

Runs ``bench-scan-shift`` and ``shift-ir-75aa0b9``. The bench gained the run
``scan_shift``, and the sign-off command now judges power and static IR drop
in scan shift from that run, in the configuration
``signoff/lacebark_tce_shift.toml``. Both configurations include the locked
limits and one file of shared settings, and differ only in their ``[power]``
table. The shift configuration takes mode ``shift``, the workload
``test=scan_shift`` and the window between the figures
``shift_window_start_ns`` and ``shift_window_end_ns``.

The test runs ``clk`` at the 10 ns test clock throughout. After the resets it
drives random ``scan_in`` with ``scan_en`` low for 200 edges and checks that
``scan_out`` stays low. It then loads SCAN_CFG with 0x3f through the TAP
(scan mode, stagger, all four groups) and shifts for 5,016 edges with
``scan_en`` high and random ``scan_in``. That is two loads of the longest
chain, 627 flip-flops in the chain description of the final layout, at one
shift edge in four for each group. It leaves scan mode (SCAN_CFG must read
back 0x3f), pulses ``rst_n`` and ``presetn``, checks ``scan_out`` low again,
and then checks the IDCODE, the register reset values, a register write and a
focal-law word through APB. The shift data itself is not checked, because the
RTL and the synthesized netlist have no chains.

Sign-off allows twelve bench runs. The tests ``presetn`` and ``fb_reset`` now
share the run ``presetn,fb_reset``, so that the bench stays at twelve.

Results
-------

``signoff run signoff/lacebark_tce.toml --only design,bench --out
build/signoff/bench -j 4`` passed every run on the RTL::

    PASS  bench        17 of 17 items passed, 326 s
            pass run/test=presetn,fb_reset: BENCH PASS
            pass run/test=scan_shift: BENCH PASS

``signoff run signoff/lacebark_tce_shift.toml --only power,ir --out
build/signoff/shift-ir -j 4`` ran the test on the final netlist of commit
75aa0b9 and passed::

    pass total: 39.59 mW on the run test=scan_shift, mode shift, corner typ_1p20V_25C
    pass period/clk: the workload test=scan_shift runs clk at 10 ns, and the mode shift signs it off at 10 ns
    note: activity is counted from 5646 to 55806 ns of the run's 67308.7
    pass drop/VDD: 0.22417 % (at most 1.6), 2.69 mV at rebuffer7288 (917.688, 105.562)
    pass drop/VSS: 0.24242 % (at most 1.6), 2.91 mV at clkbuf_7_0__f_clk (1715.28, 1070.13)

The window holds exactly the 5,016 shift edges. On the final netlist
``fb_out`` changed at 888 of them, all on group 2 edges, as the bench's
stage-2 rule requires.

.. list-table:: Static IR drop in shift on the final layout of commit 75aa0b9
   :header-rows: 1

   * - Run
     - Method
     - Power
     - VDD
     - VSS
   * - signoff-75aa0b9
     - ``make shift-ir``
     - 36.05 mW
     - 0.414%
     - 0.599%
   * - shift-ir-75aa0b9
     - sign-off command
     - 39.59 mW
     - 0.224% (2.69 mV)
     - 0.242% (2.91 mV)

The two methods take different runs (the project's own shift simulation also
captures and unloads, and checks every chain's data) and compute power and
drop differently. The difference in drop was not investigated. Both are far
below the specification's 1.6%.

A fault is caught
-----------------

The test was run on two copies of the RTL in the build folder, built with
the command's simulator options and run with ``+test=scan_shift
+period_ns=6.4516``. With ``scan_out`` driven from ``scan_in`` it fails before
scan mode is entered::

    [448.8 ns] ERROR scan_out a9a2 outside scan mode
    BENCH FAIL 12 errors, first: scan_out a9a2 outside scan mode

With the IDCODE changed to 0x17CE_1003 it fails after leaving scan mode::

    [65498.8 ns] ERROR after scan mode: TAP: IDCODE 17ce1003, expected 17ce1001
    BENCH FAIL 1 errors, first: after scan mode: TAP: IDCODE 17ce1003, expected 17ce1001

Unchecked
---------

The design and bench check ran before two changes to the test's messages.
The group edge count now starts after the last functional edge, so that run
printed 1,255 edges a group where the later runs print 1,254. The message
that ``scan_out`` stayed low now prints only when it did, which no run in
this record has exercised on a failure.
``signoff run signoff/lacebark_tce.toml --only gatesim --out
build/signoff/gatesim -j 4`` passed every run on the synthesized and the
final netlist, in 1,134 s::

    PASS  gatesim      24 of 24 items passed, 1134 s
            pass synth/test=scan_shift: passes from seed1, seed2, seed3, ones
            pass final/test=scan_shift: passes from seed1, seed2, seed3, ones

Its bench builds began while the second message change was being made, so
either version of the test may have run there. The whole shift configuration
has not been run, and it has no rows in the sign-off record yet.
