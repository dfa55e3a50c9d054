The routed repair on sign-off's wires
=====================================

Runs ``n70-a`` to ``n70-f``: ``make correlate``, ``flow/report_routed.tcl``
and ``make eco final clock-final`` with ``signoff run --only
slack,electrical`` and a whole sign-off run, at three to six threads, in
working copies of commit 201ab48 with the changes below. The changes that
were taken went into commits bec1ef7, ed30ad7 and 4c3df8f.

Why
---

Until commit 201ab48 the routed repair, its slack report and CI's slack gate
timed the layout on the flow's own extraction. It uses the kit's nominal
rules with a tenth of the technology LEF's via resistance, and with no
corner's spread, while sign-off extracts the same rules with the LEF's via
resistance and scales the capacitance by 1.12 at the slow corner and 0.88 at
the fast one. On the layout of commit 75aa0b9 the flow read +0.425 ns of
functional setup slack where sign-off read +0.243 ns, and on earlier layouts
the BIST compare into ``u_mbist.fail`` differed by 0.26 to 0.36 ns. The
repair therefore aimed 0.4 ns high, and a layout could pass CI's gate and
fail sign-off.

What changed
------------

``flow/report_routed.tcl`` writes each corner's wires as sign-off extracts
them (``write_signoff_parasitics``), reads them under a name for each
corner, and binds each scene to its corner's file, so that the fast scenes
get the fast corner's wires. The route and ECO stages run it after their
scripts and write ``slack.rpt``, ``limits.rpt`` (slew, capacitance and
fanout of every scene) and the path reports, which CI's slack gate reads. A
later extraction in the same session replaces the named files, and a file
read again under the same name is not read again, so the report is a
session of its own.

The repair extracts once for every scene, so it cannot hold two corners'
wires. It now extracts with a run-time copy of the kit's rules whose
capacitance tables are scaled by 1.12, with the LEF's via resistance set in
the database for the session and the database's put back before it is
saved. On the layout of commit 75aa0b9 that extraction gave the same slow
setup slack as the slow corner's sign-off file (+0.062 ns), and fast hold
slack 0.003 ns above that on the fast corner's file (run ``n70-c``).

``make correlate`` takes the twenty worst paths of each mode, corner and
check from the last whole sign-off run (one path per endpoint) and times
each on the final layout on both kinds of wires (``flow/correlate.tcl``,
``flow/correlate.py``).

Before
------

Layout of commit 75aa0b9, sign-off from run ``signoff-75aa0b9``, flow
timing from run ``n70-a``. Slack in ns. The path columns give the flow's
slack less sign-off's on the twenty worst sign-off paths of the row, least,
mean and most. ``bist`` equals ``func`` in every row.

===== ====== ===== ======== ========== ============== ======================== ========================
Mode  Corner Check Sign-off Flow wires Sign-off wires Flow wires, 20 paths     Sign-off wires, 20 paths
===== ====== ===== ======== ========== ============== ======================== ========================
func  slow   setup +0.243   +0.425     +0.061         -0.092 / +0.021 / +0.349 -0.287 / -0.164 / -0.107
func  slow   hold  +0.326   +0.213     +0.325         -0.196 / -0.013 / +0.008 -0.042 / -0.005 / +0.001
func  fast   setup +1.766   +1.665     +1.639         -0.106 / -0.095 / -0.087 -0.129 / -0.111 / -0.095
func  fast   hold  +0.109   +0.105     +0.105         -0.004 / +0.000 / +0.010 -0.016 / -0.003 / -0.000
shift slow   setup +0.307   +0.490     +0.112         -0.047 / +0.077 / +0.219 -0.267 / -0.191 / -0.107
shift slow   hold  +0.326   +0.324     +0.325         -0.016 / -0.004 / +0.008 -0.016 / -0.003 / +0.001
shift fast   setup +3.343   +3.313     +3.205         -0.177 / -0.085 / -0.021 -0.180 / -0.164 / -0.131
shift fast   hold  +0.109   +0.105     +0.105         -0.004 / +0.000 / +0.010 -0.016 / -0.003 / -0.000
===== ====== ===== ======== ========== ============== ======================== ========================

On its own wires the flow read up to 0.349 ns more setup slack than sign-off
on a path among the twenty worst, and up to 0.196 ns less hold slack. On
sign-off's wires every one of the 240 paths read less setup slack than
sign-off, by 0.095 to 0.287 ns, and hold within 0.042 ns below and 0.001 ns
above. The timers differ too: with sign-off's own files read in, the flow's
timer gave +0.129 ns on the worst functional path (bank select into bank 6's
``A_MEN``), against sign-off's +0.243 ns, with cell delays about 3% longer.

Aim
---

With the repair on sign-off's wires, the flow reads setup as a lower bound on
sign-off's on every sampled path, so the aim no longer needs to cover
optimistic wires. It is 0.05 ns, for paths outside the sample, and its reason
stands beside it in ``flow/eco.tcl``. The hold margin stays at 0.1 ns.

After
-----

Run ``n70-d``: the same routed database (route stage of run
``signoff-75aa0b9``), the ECO stage of commit ed30ad7, then ``make final
clock-final`` and ``signoff run --only slack,electrical``. The release
rebuilt the same final DEF from the RTL, and ``make correlate`` on its
sign-off run (``release-1.0``) gave this table unchanged.

===== ====== ===== ======== ========== ============== ======================== ========================
Mode  Corner Check Sign-off Flow wires Sign-off wires Flow wires, 20 paths     Sign-off wires, 20 paths
===== ====== ===== ======== ========== ============== ======================== ========================
func  slow   setup +0.314   +0.178     +0.103         -0.110 / -0.098 / -0.069 -0.175 / -0.152 / -0.030
func  slow   hold  +0.255   +0.050     +0.228         -0.223 / -0.211 / -0.203 -0.054 / -0.034 / -0.022
func  fast   setup +1.711   +1.616     +1.591         -0.111 / -0.094 / -0.083 -0.127 / -0.108 / -0.094
func  fast   hold  +0.109   +0.092     +0.089         -0.005 / -0.000 / +0.001 -0.011 / -0.002 / -0.000
shift slow   setup +0.367   +0.573     +0.190         +0.004 / +0.124 / +0.218 -0.247 / -0.198 / -0.177
shift slow   hold  +0.326   +0.325     +0.325         -0.017 / -0.005 / -0.001 -0.017 / -0.002 / +0.001
shift fast   setup +3.367   +3.351     +3.237         -0.050 / -0.040 / -0.007 -0.158 / -0.150 / -0.123
shift fast   hold  +0.109   +0.092     +0.089         -0.005 / -0.000 / +0.001 -0.011 / -0.002 / -0.000
===== ====== ===== ======== ========== ============== ======================== ========================

================================= ==================== =================
Figure                            signoff-75aa0b9      n70-d
================================= ==================== =================
Setup, func and bist, slow        +0.243 ns            +0.314 ns
Setup, shift, slow                +0.307 ns            +0.367 ns
Hold, every mode, fast            +0.109 ns            +0.109 ns
ECO cells added, resized, removed 10,269, 3,495, 1,735 9,282, 778, 1,735
Hold buffers                      1.51%                1.52%
Utilization, repaired layout      63.5%                63.3%
Memory clock lead, fast, least    0.417 ns             0.420 ns
Electrical (sign-off)             28 of 28             28 of 28
================================= ==================== =================

The repair now spends less: it no longer upsizes paths that only the flow's
wires showed short, and it repairs those that they hid. The whole sign-off
of the layout passed in the normal mode (run ``signoff-n70-d``, 30 checks,
DRC with the extra rules and LVS clean) and under the release bars on both
configurations (run ``release-1.0``), with hold cells at 1.52% of the cell
area, so the change was taken.

The twenty worst paths
----------------------

Before, the worst functional paths were the bank select into bank 6's
``A_MEN`` (+0.243 ns), the read data of the correlation memory into the
handshake read data, the host index into the focal-law memory's ``A_MEN``
and the BIST compare into ``u_mbist.fail`` (+0.447 ns), the last of these
the worst in four earlier runs: a read-data register driving 207 fF at 1.30
ns of slew. The cause common to them is the one above. On the flow's wires
they met the 0.4 ns aim, while on sign-off's they stood at +0.06 to +0.1 ns,
so the repair left small drivers on long nets. Repaired on sign-off's wires,
the bank select stands at +0.425 ns and the BIST compare at +0.471 ns (run
``n70-d``), and none of these is among the twenty worst.

Nineteen of the twenty worst functional paths are now ``rx_valid`` into the
enables of ``u_cal.u_rx.rx_data_q`` (+0.314 to +0.352 ns). Each passes the
port's buffer tree and then the two delay cells that hold repair put on each
register's data pin for the ``rx_data`` inputs, whose minimum input delay is
0. In shift, the four worst are ``scan_en`` into the group clock gates'
``GATE`` pins (+0.367 to +0.510 ns): the gates stand at the root of the
clock tree, so they capture about 2.6 ns before the port registers that the
input budget is measured against, and the enable reaches them at the end of
the scan enable's buffer tree. Both have more slack than the aim and were
left as they are.

Bus stages in fences
--------------------

Run ``n70-e`` fenced each stage of the firing-code bus in the control band
at one third and two thirds of the core's width (160 um wide, the band's
height), as the specification places them; the layout leaves them free and
the placer draws both to the east. Placement took the fences, but the routed
layout, on sign-off's wires, had hold at -0.641 ns on scan paths (scan_in[3]
into ``u_regs.host_wdata[19]``), a slew of 1.12 ns at bank 4's ``A_ADDR[4]``
and 113 pins at their limits, against hold +0.027 ns and 22 pins without
the fences. After two rounds of the repair setup stood at -0.073 ns with 94
pins at their limits, and the run was stopped in the third. The change was
not taken; the stages' position stays a known limit.

What was not run
----------------

The sample is the twenty worst paths of each row. Paths outside it are
covered by the 0.05 ns aim alone. The correlation was not run at the typical
corner, which the flow does not time.
