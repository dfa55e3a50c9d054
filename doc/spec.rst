==========================
Lacebark-TCE Specification
==========================

Lacebark-TCE calibrates the transmit timing of a 256-element HIFU transmit
controller in place. During a calibration sweep it asks the transmit sequencer
to fire one element at a time, averages the echo on eight receive channels,
correlates each channel against a reference pulse and fits the element's
delay, gain and phase errors. Between therapy bursts it folds the stored
corrections into four focal laws and writes the corrected laws to the
sequencer.

The block is one flat level, ``lacebark_tce``, in IHP SG13G2. The core clock
runs at 155 MHz (6.4516 ns). The block holds about 100,000 standard cells and
22 single-port SRAM macros of 256 words by 32 bits, and carries its own IEEE
1149.1 TAP, scan with staggered shift clocks and a march memory BIST. Its
ports, registers, messages and test instructions are given in the document
Lacebark-TCE Interface. Where this specification and the customer's
requirements differ, the requirements stand.


Data flow
=========

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function
   * - Receive input
     - ``rx_capture``
     - Registers the 192-bit receive stream (eight channels of 12-bit I and Q)
       on every clk edge and keeps the samples at which ``rx_valid`` is high.
   * - Capture
     - ``rx_capture``, ``capture_slice`` x 8
     - Arms when a FIRE request is accepted, finds the element's firing code,
       opens a 256-sample window D samples later and adds every window sample
       into the inactive capture bank of its channel (read, add, write). The
       first of the N firings writes without reading. Sums the clk edges
       from the code to every window sample over the N firings.
   * - Correlation feed
     - ``corr_feed``
     - Reads one word of the active bank of one channel and one word of the
       reference per cycle and drives the lanes.
   * - Lanes
     - ``corr_lane`` x LANES
     - Complex multiply-accumulate of the sample times the conjugate of the
       reference, 16 by 16 bit products, 40-bit I and Q accumulators.
   * - Peak
     - ``peak_unit``
     - Finds each channel's lag of largest power, interpolates a fractional
       delay and gives amplitude and phase by CORDIC.
   * - Solver
     - ``ls_solver``
     - Fits the element's delay, gain and phase errors over the enabled
       channels by weighted least squares and writes one word to the
       correction table.
   * - Focal law
     - ``focal_law``
     - Between bursts, and never during a sweep, applies the corrections to
       the four stored laws and sends the corrected laws to the sequencer.
   * - Calibration control
     - ``cal_ctrl``
     - Walks the elements, issues FIRE requests, swaps the bank sets and
       starts the correlation.
   * - Sequencer link
     - ``seq_link``
     - 64-bit valid/ready output with a skid buffer for FIRE, TABLE_WRITE and
       COMMIT messages.
   * - Firing-code bus
     - ``fb_pipe``
     - Two pipeline stages of the sequencer's 256-bit firing code and its
       valid on their way from the west edge to the east edge.
   * - Registers
     - ``apb_if``, ``reg_file``
     - APB slave in the ``pclk`` domain, handshake into the ``clk`` domain,
       where every register and the memory windows live.
   * - Memories
     - ``mem_access``, ``sram_256x32`` x 22
     - The 22 macros behind their wrappers, with the request multiplexers of
       their owners.
   * - Test
     - ``tap_ctrl``, ``scan_ctrl``, ``mbist_ctrl``
     - TAP, group clock gates and resets, march memory BIST.

The top instantiates ``u_scan`` (``scan_ctrl``), ``u_tap`` (``tap_ctrl``),
``u_apb`` (``apb_if``), ``u_regs`` (``reg_file``), ``u_mem``
(``mem_access``), ``u_mbist`` (``mbist_ctrl``), ``u_fb`` (``fb_pipe``),
``u_cal`` (``cal_engine``) and ``u_corr`` (``corr_engine``). ``cal_engine``
contains ``u_rx`` (with ``u_slice[0]`` to ``u_slice[7]``), ``u_ctrl``,
``u_fold`` and ``u_link``. ``corr_engine`` contains ``u_feed``,
``u_lane[0]`` to ``u_lane[LANES-1]``, ``u_peak`` and ``u_solver``. The
floorplan finds units by these names.

The capture fills one set of eight banks while the correlation reads the
other set, so the capture of element e + 1 runs during the correlation of
element e. The correlation takes the channels in order. At the end of each
pass every lane moves its accumulators into a result register and starts
again, and the results shift east from lane to lane into ``peak_unit``
during the next pass. The peak of channel c is found while channel c + 1 is
correlated, and the solver runs after the eighth channel.

A pass needs 128 + LANES - 1 samples of the channel. The first LANES - 1 of
them were read in the previous pass, so ``corr_feed`` copies them into a
shadow register as they stream past and loads the lanes' tap line from it at
the pass boundary. At a channel change, the next channel's first LANES - 1
samples are read from its own bank during the current channel's last pass.
The reference is read once per cycle and broadcast to every lane.


Element schedule
================

Lane l computes lag LANES x p + l in pass p, and lags of 64 and above are
discarded. A channel therefore takes P = ceil(64 / LANES) passes of 128
cycles, and an element takes 8 x P x 128 cycles. At the planned twelve lanes
P is 6 and an element takes 6,144 cycles.

.. list-table:: Correlation time per element
   :header-rows: 1

   * - LANES
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - Passes per channel
     - 11
     - 10
     - 8
     - 8
     - 7
     - 6
     - 6
     - 5
     - 5
   * - Cycles per element
     - 11,264
     - 10,240
     - 8,192
     - 8,192
     - 7,168
     - 6,144
     - 6,144
     - 5,120
     - 5,120

LANES is chosen after the first synthesis as the legal value whose cell count
comes nearest 100,000. Note that 11 lanes need as many passes as 12, and 13 as
many as 14.

The sequencer fires an element no sooner than 100 us after the firing that
answered the previous FIRE. At 155 MHz that is 15,500 cycles, and with N = 1 a bank set is filled
in one such interval. Every element must therefore be finished, from the bank
swap to the correction write, within 15,500 cycles, or the sweep slows down.
The correlation takes 6,144 of them, which leaves 9,356 cycles for the feed
pipeline, the last channel's peak and the solver. The workload run reports
the largest element time as ``element_cycles``, and the goal is below
15,500. Because the budget is counted in cycles, clk must not run slower
than 155 MHz in functional mode, and SAMPLE_SCALE must be rewritten for any
other frequency.

A firing also waits for the previous window to close, (D + 256) x 50 ns
after its code, because the engine sends the next FIRE only then. The firing
period is therefore max(100 us, (D + 256) x 50 ns), plus the sequencer's own
response time. The window term is the larger for D above 1,744 samples and
reaches 217.55 us at the largest D of 4,095. A sweep of all 256 elements at
N = 16 and the minimum period takes at least 256 x 16 x 100 us = 410 ms.


Data formats
============

Every delay in the block, from the correlation lag to the focal-law delay, is
counted in delay units (du) of 1/256 sample period, 50 ns / 256 =
0.1953125 ns. Receiver positions, the array's half pitch, the common delay
and the carrier period are given in the same unit, so positions are acoustic
travel times. At 1,540 m/s one delay unit is 0.30 um of path. Phases are
counted in 1/65,536 of a turn inside the solver and in 1/256 of a turn in the
correction word. Gains are unsigned Q1.7, in which 128 is unity.

The formats of the receive stream, the firing code and the sequencer
messages are given in Lacebark-TCE Interface. The memory words are:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Memory
     - Address
     - Word
   * - Capture bank
     - window sample k
     - [31:16] Q sum, [15:0] I sum, both signed.
   * - Reference
     - 128 x T + n
     - [31:16] Q, [15:0] I of template T, sample n, both signed.
   * - Correction table
     - element
     - [31:16] delay correction (signed du), [15:8] gain correction
       (unsigned Q1.7), [7:0] phase correction (signed 1/256 turn).
   * - Focal-law table
     - element
     - [31:12] delay (unsigned du), [11:0] amplitude (unsigned).

A correction word of 0x0000_8000 is neutral (zero delay, unity gain, zero
phase). Elements are numbered e = 16 x row + column on a 16 by 16 grid, so
column = e[3:0] and row = e[7:4].


Arithmetic
==========

This section is bit-exact. The reference model and the RTL both follow it,
and the testbench compares the correction table and every TABLE_WRITE word
with the model's. In the listings, ``>>>`` is an arithmetic shift right
(rounding toward minus infinity), ``>>`` a logical one, ``trunc(a / b)``
rounds toward zero, ``sat16`` limits to the signed 16-bit range and ``sext16``
sign-extends to 16 bits.

Capture
-------

The code matching, the sample numbering and the arrival edges are rules of
the ports and are given in Lacebark-TCE Interface, section "Capture window". Each
firing f = 0 .. N - 1 of an element adds its window into the inactive set,
with N = 2^min(AVG_LOG2, 4)::

    for each channel c and window sample k = 0 .. 255:
        if f == 0:  bank[c][k].I = sext16(I)
                    bank[c][k].Q = sext16(Q)
        else:       bank[c][k].I = (bank[c][k].I + sext16(I)) mod 2^16
                    bank[c][k].Q = (bank[c][k].Q + sext16(Q)) mod 2^16

    arrival_sum = sum over f = 0 .. N - 1 and k = 0 .. 255 of a(f, k)   (28 bits)

Here a(f, k) is the arrival edge of window sample k of firing f, counted in
``clk`` edges from the firing's code.

The bank sums cannot overflow, because 16 x -2,048 = -32,768 and 16 x 2,047 =
32,752 fit in 16 bits. At 20 MS/s the first sample follows the code by at most
8 edges and no gap is longer than 8 edges, so at the largest D of 4,095 an
arrival edge is at most 8 + 8 x 4,350 = 34,808. That fits the 16-bit edge
counter. One firing sums to at most 8,649,728 and sixteen firings to
138,395,648, which is about half of 2^28, so the arrival sum never wraps. A
firing that a burst aborts leaves no trace in the sums (Lacebark-TCE
Interface, section "Capture window").

Correlation
-----------

For channel c, x is the active bank of c and r the reference template T =
REF_SELECT. For lag m = 0 .. 63::

    C[m].re = sum over n = 0 .. 127 of ( x[m+n].I * r[n].I + x[m+n].Q * r[n].Q )
    C[m].im = sum over n = 0 .. 127 of ( x[m+n].Q * r[n].I - x[m+n].I * r[n].Q )

The sums are exact in 40 bits, since their magnitude is at most 2^38. The
correlation reads samples 0 to 190 of the bank. All eight channels are
correlated in the order 0 to 7, and CHANNEL_MASK acts only in the solver.

Peak
----

For each channel::

    a[m] = C[m].re >>> 16                 (24 bits signed)
    b[m] = C[m].im >>> 16
    p[m] = a[m]^2 + b[m]^2                (48 bits unsigned)
    k    = the smallest m at which p[m] is largest

    if 1 <= k <= 62:
        num = p[k-1] - p[k+1]
        den = 2 * p[k] - p[k-1] - p[k+1]
        if den == 0:  delta = 0
        else:         q = min(128, floor(|num| * 128 / den))
                      delta = -q if num > 0 else q
    else:
        delta = 0

    lag_q8 = 256 * k + delta              (16 bits signed, du)

Amplitude and phase come from a vectoring CORDIC on (a[k], b[k]), with the
arctangent table in 1/65,536 turn::

    atan = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

    if a < 0:  x = -a, y = -b, z = 32768
    else:      x = a,  y = b,  z = 0
    for i = 0 .. 15:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + atan[i]
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - atan[i]

    amp   = x                             (unsigned, below 2^26)
    phase = z mod 2^16                    (1/65,536 turn)

x and y are 27 bits signed, z is 16 bits modulo 2^16, and each step computes
the new x and y from the old pair. amp carries the CORDIC gain of about
1.647.

Solver
------

The solver uses only the channels c with CHANNEL_MASK[c] = 1. Let n2 =
min(AVG_LOG2, 4). The measured delay of a channel is its lag plus the time of
window sample 0 after the code. The solver takes that time from the mean
arrival edge of the window less its mean sample index, 127.5 samples or
32,640 du::

    sample_offset = ((arrival_sum * SAMPLE_SCALE) >> (16 + n2)) - 32640
    tau[c]        = max(0, lag_q8[c] + sample_offset)

The product is below 2^44, and sample_offset is 29 bits signed. The limit at
zero acts only on arrival sums that a 20 MS/s stream cannot give. SAMPLE_SCALE
is the clk period in du as a Q8 number, round(65,536 x 20 MHz / f_clk), which
is 8,456 at 155 MHz.

The mean arrival edge removes the sampling phase. The receive front end
samples at uniform times 7.75 clk cycles (50 ns) apart, and the valid of each
sample arrives at the next clk edge. Window sample k, taken t0 + 7.75 k
cycles after the code, therefore arrives at edge ceil(t0 + 7.75 k), and it
lags that edge by 0 to 1 cycle. The lag grows by 0.25 cycle from one sample
to the next and wraps at 1, which gives the gaps of 8, 8, 8 and 7 edges. Any
four consecutive samples lag by h, h + 0.25, h + 0.5 and h + 0.75 cycles in
some order, with h from 0 to 0.25, and the window holds 64 samples of each
lag. The mean arrival edge is thus t0 + 988.125 + h + 0.375 cycles at every
gap phase, and 988.125 cycles are exactly 127.5 samples of 256 du. The edge of
window sample 0 alone carries that sample's own lag, up to one cycle (33 du)
depending on the gap phase, so identical elements fired at different phases
would fit different delays.

The remaining lag h + 0.375 lies between 0.375 and 0.625 cycles. Its mean of
0.5 cycle (16.5 du) is the same for every firing, so you calibrate it into
COMMON_DELAY together with the rest of the system latency. What is left is
within 0.125 cycle (4.1 du) for one firing and averages down over the N
firings. Note that tau also sets the carrier turns below, so the mean lag
turns every element's phase correction by the same 16.5 du of carrier period,
which is 0.8 LSB at a CARRIER_PERIOD of 5,120 du.

The geometric delay runs from the element to the receiver, with the array
flat and centred on the origin::

    ex = (2 * column - 15) * HALF_PITCH
    ey = (2 * row - 15) * HALF_PITCH
    g[c] = isqrt((RX_X[c] - ex)^2 + (RX_Y[c] - ey)^2 + RX_Z[c]^2)   (floor)

The delay error is the weighted mean residual::

    r[c] = tau[c] - g[c] - COMMON_DELAY
    w[c] = amp[c] >> 10                   (16 bits)
    W = sum of w[c],  S = sum of w[c] * r[c]
    delay_corr = sat16(-trunc(S / W))

The gain error compares the mean amplitude with REF_AMPLITUDE, which is given
in the units of amp and therefore includes the CORDIC gain::

    A = sum of amp[c],  n = number of enabled channels
    gain_corr = min(255, floor(REF_AMPLITUDE * n * 128 / A))

The echo of an element that fires late by t is also rotated by the carrier
phase of t. Each channel's phase is therefore turned back by the carrier
phase of its whole measured delay before the fit, so that a delay error is
corrected once, as delay, and geometry does not rotate the channels against
each other::

    turns[c] = floor(tau[c] * 65536 / CARRIER_PERIOD) mod 2^16
               (0 when CARRIER_PERIOD is 0)
    phi[c]   = (phase[c] + turns[c]) mod 2^16

Each channel then gives a vector of length amp[c] >> 4 at angle phi[c], by a
rotation CORDIC with the same table, in which z is phi read as signed 16
bits::

    x = amp[c] >> 4, y = 0, z = phi[c]
    if z >= 16384 or z < -16384:  x = -x, y = -y, z = (z - 32768) as signed 16 bits
    for i = 0 .. 15:
        if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - atan[i]
        else:       x, y, z = x + (y >>> i), y - (x >>> i), z + atan[i]

The vectors are summed into SX and SY (28 bits signed), and the vectoring
CORDIC of the peak unit applied to (SX >>> 4, SY >>> 4) gives phase_err. The
correction is its negative::

    phase_corr = ((-phase_err) mod 2^16) >> 8        (read as signed 1/256 turn)

The element has no signal when W = 0, A = 0 or CHANNEL_MASK = 0. Its word is
then the neutral 0x0000_8000 and ``no_signal`` pulses. Otherwise the word
{delay_corr, gain_corr, phase_corr} is written at address e of the
correction table.

Fold
----

A fold treats the laws L with LAW_MASK[L] = 1 in the order 0 to 3, and in
each law the elements 0 to 255. With the law word W and the correction word K
of element e::

    delay = W[31:12],  amp = W[11:0]
    cd = K[31:16] (signed),  cg = K[15:8],  cp = K[7:0] (signed)

    new_delay = delay + cd - ((cp * CARRIER_PERIOD) >>> 8)
    if new_delay < 0:          new_delay = 0,           overflow[L] = 1
    if new_delay > 2^20 - 1:   new_delay = 2^20 - 1,    overflow[L] = 1

    new_amp = (amp * cg) >> 7
    if new_amp > 4095:         new_amp = 4095,          overflow[L] = 1

The sum is formed without wrapping before it is limited. A leading phase is
corrected by firing later, because cp is already the negative of the phase
error. The fold sends TABLE_WRITE(L, e, {new_delay, new_amp}) for every
element and, after element 255, COMMIT(L, overflow[L]). overflow[L] starts at
0 for every fold. The stored laws are never changed by a fold, because they
are the uncorrected base laws.


Calibration control and element hand-off
=========================================

An accepted CAL_START begins a sweep over the elements FIRST_ELEMENT to
LAST_ELEMENT inclusive, or FIRST_ELEMENT alone when LAST_ELEMENT is smaller.
The engine reads its configuration registers when it uses them, so the
result of a sweep is undefined if you change them while it runs.

For each element, ``cal_ctrl`` makes N firings into the inactive set
(``~bank_sel``). It sends a FIRE request only after the previous window has
closed and only while ``seq_burst`` is low. When the N firings are complete
and ``corr_busy`` is low, it toggles ``bank_sel`` and pulses ``elem_start`` on
the same edge, with ``elem_id`` and ``elem_arrival_sum`` held until the next
``elem_start``. It then goes on with the next element into the new inactive
set. ``corr_busy`` is high from the cycle after ``elem_start`` up to and
including the cycle of ``elem_done``, which is the cycle in which the
correction write is issued. After the last element's ``elem_done``,
``cal_busy`` falls and ``cal_done`` pulses.

The element time runs from the edge of ``elem_start`` to the edge of
``elem_done``. The largest since the accepted CAL_START is kept in
ELEMENT_CYCLES. ``bank_sel`` is 0 after reset and is not changed by
CAL_START, so the k-th element handed over since reset lies in set k mod 2.

A fold starts on an accepted FOLD_START and is refused while a sweep runs.
While ``seq_ready`` is high it sends four messages in every six cycles,
because ``focal_law`` has at most four tokens out on a loop of about six
cycles, so the 1,028 messages of all four laws take about 1,540 cycles. It
pauses while ``seq_burst`` is high. ``fold_busy`` falls and
``fold_done`` pulses when the last COMMIT has been transferred.

The sequencer link holds a message on ``seq_valid`` and ``seq_data`` until it
is transferred, with registered outputs and a skid buffer for full
throughput. The firing-code bus has two stages, clocked by group clocks 1
and 2, whose places are given in Lacebark-TCE Integration Notes, section
"Firing-code crossing". Its
latency is exactly two cycles, it never stalls and no reset of the block
touches it, because the sequencer counts on the latency and owns the bus.
The capture looks at the code in the first stage, which holds the value that
``fb_in_code`` had at the same edge.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 6.4516 ns in ``func`` and ``bist``, 10 ns in ``shift``
     - Everything except ``apb_if`` and ``tap_ctrl``
   * - ``pclk``
     - 20 ns
     - ``apb_if``
   * - ``tck``
     - 50 ns
     - ``tap_ctrl``

The three clocks are asynchronous to each other, and the SDC names its clocks
after their ports. Setup uncertainty is 0.2 ns and hold uncertainty 0.05 ns
on every clock. Every crossing goes through the two-flop wrapper
``sync_cell`` or through a handshake whose data is held stable.

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Direction
     - Method
   * - APB request
     - ``pclk`` to ``clk``
     - ``sync_cell``, address, data and direction held stable
   * - APB acknowledge
     - ``clk`` to ``pclk``
     - ``sync_cell``, read data and error held stable, also through a reset
       of the ``clk`` domain
   * - ``irq``
     - ``clk`` to ``pclk``
     - ``sync_cell``
   * - Reset of the ``clk`` domain (``clk_reset_p``)
     - ``clk`` to ``pclk``
     - reset synchronizer, and ``sync_cell`` before it is used as data
   * - ``presetn``
     - pin to ``pclk``
     - reset synchronizer, and ``sync_cell`` before it is used as data
   * - BIST start
     - ``tck`` to ``clk``
     - ``sync_cell``, background held stable
   * - BIST done, fail and fail flags
     - ``clk`` to ``tck``
     - ``sync_cell`` per bit, flags stable once done is seen
   * - Scan mode, stagger, group enables
     - ``tck`` to ``clk``
     - static configuration, changed only with the block idle

Every ``clk``-domain register sits on one of four group clocks ``gclk[0]`` to
``gclk[3]``. Each is the output of a ``clock_gate`` wrapper around the kit's
``sg13g2_slgcp_1``, fed by ``clk`` and kept by synthesis as it is. Only the
two-bit phase counter and the reset synchronizer run on the ungated clock.
Every macro and its wrapper's output register use the same group clock, so a
zero-delay simulation has no skew races. The layout then takes the macro
clock pins from higher up the tree (section "Memories").

Gate g is enabled as follows:

- in functional mode (scan mode 0), always,
- in scan mode with ``scan_en`` low (capture), always,
- in scan mode with ``scan_en`` high, when group enable g is set and, with
  stagger enabled, the phase counter equals g.

The phase counter is held at 0 while ``scan_en`` is low and counts 0, 1, 2, 3,
0 on each ``clk`` edge while it is high, so group 0 takes the first shift
edge of every load.

.. list-table:: Timing modes
   :header-rows: 1
   :widths: 12 38 50

   * - Mode
     - Case analysis
     - Timed
   * - ``func``
     - scan mode 0, ``scan_en`` 0, BIST 0
     - Everything at 6.4516 ns
   * - ``shift``
     - scan mode 1, BIST 0, ``scan_en`` timed as an input
     - ``clk`` at 10 ns. Shift and capture paths, the ``scan_en`` net and
       hold over the whole block
   * - ``bist``
     - scan mode 0, ``scan_en`` 0, BIST 1
     - ``clk`` at 6.4516 ns, the BIST paths to and from all 22 macros

Scan mode and BIST come from TAP data registers, so their case analysis is
set on the outputs of the TAP's scan-mode and BIST-start registers.
``scan_en`` has the scan ports' budget of 4 ns in ``shift``, so that the
switch from the last shift edge to the capture edge is timed. Hold is
repaired in all three modes.

Group map
---------

Each group is a set of whole units in one slice of the die from west to
east, so that each group's tree covers one compact region. The flip-flop
counts of the groups must be equal within 10%. The RTL holds the map as local
parameters, one place per container, and the lanes are split 3, 4, 3 and 1
over groups 0 to 3 to balance the counts at eleven lanes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Group
     - Slice
     - Units
   * - 0
     - west
     - lanes 0 to 2, ``apb_if`` (through the test clock mux), ``reg_file``,
       ``mbist_ctrl``, capture slices 0, 3 and 6 with their banks
   * - 1
     - centre west
     - lanes 3 to 6, ``fb_pipe`` stage 1, the receive input registers,
       capture slices 1 and 4 with their banks, the reference
   * - 2
     - centre east
     - lanes 7 to 9, ``fb_pipe`` stage 2, capture slices 2, 5 and 7 with their
       banks, ``cal_ctrl``, ``corr_feed``, ``focal_law``
   * - 3
     - east
     - lane 10, ``peak_unit``, ``ls_solver``, ``seq_link``, the correction and
       focal-law tables

The banks of channel c are on the group of capture slice c.


Resets
======

Each clock domain has its own reset, and a reset of one domain leaves the
other domains running. What each reset does at the ports, alone and
together, is given in Lacebark-TCE Interface, section "Resets".

``rst_n`` resets the ``clk`` domain. In functional mode it passes through a
two-flop synchronizer on the ungated ``clk``, for its assertion as well as
its release, and every ``clk``-domain register resets asynchronously from the
synchronizer's output. The whole domain therefore clears just after one clk
edge, two edges after ``rst_n`` falls, and leaves reset two edges after it
rises. Because the assertion is synchronized, ``clk`` must run while
``rst_n`` is low. The synchronized assertion protects the sequencer link.
``seq_valid`` and ``seq_data`` clear together just after an edge, so the
sequencer has either taken the original message at an earlier edge or sees
none. The
firing-code bus and the output registers of the SRAM wrappers have no reset,
and the memories keep their contents. The ``pclk`` domain gets its own copy,
``clk_reset_p``, asserted asynchronously and released after two ``pclk``
edges, which tells ``apb_if`` that the registers are in reset. In scan mode
``rst_n`` reaches every register directly.

``presetn`` resets ``apb_if`` alone, through a reset synchronizer with
asynchronous assertion and release after two ``pclk`` edges. It clears only
the response registers (``pready``, ``pslverr``, ``prdata``) and the
interrupt synchronizer. ``apb_if`` decides to launch, complete or refuse a
transfer from signals synchronous to ``pclk`` alone. ``presetn`` and
``clk_reset_p`` each pass through a further two-flop synchronizer before
they are used as data, and the registers that track the transfer and hold
it for the crossing have no asynchronous reset. A transfer already handed to
the ``clk`` domain therefore finishes its crossing as presented. Either
reset, once resampled, returns the transfer tracking to idle, so ``rst_n``
alone brings ``apb_if`` back to idle after scan mode. The request clears once
``clk_reset_p`` has been low for two ``pclk`` edges. The address, data and
direction have no reset, and the synchronizer of the acknowledge has none
either, because the acknowledge clears with the ``clk`` domain. The
response of the ``clk`` domain (``hs_rdata``, ``hs_error``) has no reset, so
it stays as given until the ``pclk`` side has taken it. The asynchronous
edges of ``presetn`` and ``clk_reset_p`` therefore reach no ``pclk`` register
other than the synchronizers and the response registers.

``trst_n`` resets ``tap_ctrl`` asynchronously to Test-Logic-Reset, which
clears scan mode and the BIST start, so a BIST run stops.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 12 16 72

   * - Reset
     - Low for at least
     - Reason
   * - ``rst_n``
     - 100 ns (15 ``clk``, 5 ``pclk`` cycles)
     - The synchronizer needs two ``clk`` edges, up to three when it
       resolves late (19.4 ns). ``irq``, which is cleared in the ``clk``
       domain, then needs up to three ``pclk`` edges (60 ns) to fall. The
       sum of about 80 ns lies within the pulse, so ``irq`` and every
       ``clk``-domain register are reset before ``rst_n`` rises.
   * - ``presetn``
     - 100 ns (5 ``pclk`` cycles)
     - The assertion is asynchronous and the crossing finishes by itself, so
       the pulse has only to clear the synchronizer's flip-flops. The length
       is that of the other resets, and the testbench applies it.
   * - ``trst_n``
     - 100 ns (2 ``tck`` cycles)
     - The TAP resets asynchronously. The BIST stop is carried by the start
       bit, which stays 0 after ``trst_n`` rises, so it does not depend on
       the length. No BIST memory access takes place later than four ``clk``
       cycles after ``trst_n`` falls.


Test
====

TAP
---

The TAP sits behind the chip's TAP. It has a 4-bit instruction register and
carries IDCODE (selected at reset), BYPASS and three private instructions,
SCAN_CFG, MBIST_CTRL and MBIST_STATUS, which are listed in Lacebark-TCE
Interface, section "TAP". The TAP's registers are not on the scan chains, because they hold scan mode.

Scan groups and chains
----------------------

Scan replaces every ``clk`` and ``pclk`` register by the mux-D flip-flop
``sg13g2_sdfrbpq_1`` after the floorplan and stitches the chains by location
after global placement. The block has four shift groups, one per group clock
gate, and sixteen chains, four per group. Chain k of group g runs from
``scan_in[4g+k]`` to ``scan_out[4g+k]``, and ``scan_out`` is low outside scan
mode. The chain lengths must be equal within 10%. With about 14,000
flip-flops (estimate) a chain holds about 875 of them, so a load takes about
3,500 edges of the 100 MHz shift clock, 35 us.

With stagger enabled, group g shifts on edges 4i + g + 1 of each load (i = 0,
1, ...), which is every fourth edge of the shift clock, and no two groups
share an edge. In capture (``scan_en`` low) all four gates are open. With
stagger disabled, every enabled group shifts on every edge, which exceeds the
tester's shift-current budget and serves debugging only.

In scan mode:

- the ``pclk`` registers are clocked through the test clock mux
  ``clock_mux`` from ``gclk[0]``,
- every asynchronous reset comes straight from ``rst_n``,
- ``A_MEN`` and ``A_BIST_MEN`` of every macro are held low.

A chain that enters or leaves the ``pclk`` registers does so through a
lockup latch (``sg13g2_dllrq_1``). So does a chain that crosses between clock
trees whose skew can exceed a flip-flop's clock-to-output delay.

The phase counter, the group clock gates, the reset synchronizers and the
TAP are not scanned. Their faults are not covered, a loss of about 1% of the
flip-flops (estimate), which the chain description states from the netlist.

The ``shift`` timing mode times all groups against one 10 ns clock. That is
pessimistic for every path, because a group really shifts every 40 ns and no
scan path runs from one group to another. The stagger itself is shown by the
scan shift simulation through every chain.

Memory BIST
-----------

``mbist_ctrl`` runs March C- on all 22 macros at once through their BIST
ports at the functional clock::

    up (w0)   up (r0, w1)   up (r1, w0)   down (r0, w1)   down (r1, w0)   any (r0)

That is ten operations per word, 2,560 cycles per background. The solid
background writes 0x0000_0000 for 0 and 0xFFFF_FFFF for 1. The checkerboard
writes 0x5555_5555 for 0 at even addresses and 0xAAAA_AAAA at odd ones, and
the complement for 1. With both backgrounds selected the solid one runs
first, and a run takes 5,120 cycles plus a few idle cycles, about 33 us.
Every macro has its own comparator on its output register and a sticky fail
flag.

A run begins on a rising BIST start. The controller waits until the engine is
idle (no sweep, no fold and no APB memory access in progress) and then owns
all 22 memories. From that cycle until the idle cycle after ``A_BIST_EN``
falls, it refuses APB memory accesses and engine starts, so that nothing
reads or writes a macro that is switched to its BIST port. The run then
follows this order:

1. Ownership is taken (``bist_owns`` rises).
2. One idle cycle with ``A_BIST_EN`` high and no access.
3. March C- for each selected background.
4. One idle cycle, then ``A_BIST_EN`` low, then one more idle cycle.
5. Ownership is released and done is set.

Counted from the first rising ``clk`` edge after the start has risen, with
B backgrounds selected, the edges are: 1 and 2 through the start
synchronizer, 3 sees the rise, 4 takes ownership and raises ``A_BIST_EN``,
5 ends the idle cycle, 6 to 2,560 x B + 5 are the march, 2,560 x B + 6
lowers ``A_BIST_EN`` after the idle cycle, 2,560 x B + 7 releases ownership
after the second idle cycle, and 2,560 x B + 8 sets done (edge 2,568 for one
background, 5,128 for two). A tester may count on that edge.

The idle cycles on each side of a change of ``A_BIST_EN`` are a rule of the
memory's datasheet. A falling start or ``trst_n`` stops a run at once, through
the same steps 4 and 5 without setting done. A run overwrites every macro, so
you reload the reference and the focal-law tables afterwards. Each word is
written at the address that it has in its memory window, so a stopped run
leaves each macro as the march had left it.


Memories
========

All 22 memories are ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (416.64 um wide,
118.78 um tall, 0.0495 mm2), each behind the wrapper ``sram_256x32``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Index m
     - Memory
     - Content
   * - 0 to 15
     - Capture bank of channel m >> 1, set m & 1
     - 256 window samples of 16-bit I and Q sums
   * - 16
     - Reference
     - Two templates of 128 samples, 16-bit I and Q
   * - 17
     - Correction table
     - One correction word per element
   * - 18 to 21
     - Focal-law table m - 18
     - One law word per element

The wrapper ties ``A_DLY`` high, drives the BIST port from ``mbist_ctrl`` and
registers ``A_DOUT`` in its own flip-flops with no logic in between and no
reset. A unit that requests a read in cycle t (sampled at the edge that ends
t) sees the data on the output register in cycle t + 2. A write is requested
with the write enable in one cycle, with every bit of the mask set.

The macro's timing shapes the design. Clock to ``A_DOUT`` is 5.13 ns at the
slow corner, which leaves little of the 6.4516 ns period for the wire to the
output register, its setup, the uncertainty and the derate. The register
therefore sits beside the macro's pins. Hold on ``A_ADDR``, ``A_DIN`` and
``A_BM`` is up to 0.91 ns at the slow corner and 0.36 ns at the fast corner,
which no plain flip-flop output meets.

The macro clock pins therefore branch from a level of the clock tree above
the register leaves, so that the macros see the edge early:

- 0.8 to 1.0 ns before the registers around them at the slow corner,
- at least 0.4 ns before them at the fast corner.

Hold at the slow corner needs about 0.62 ns of early edge (0.91 ns of hold
plus 0.05 ns of uncertainty, less the fastest clock-to-output delay of the
launching flip-flop). A tree level's delay at the fast corner was taken as
roughly half its delay at the slow corner, so the 0.4 ns needed at the fast
corner set the lower limit of 0.8 ns at the slow corner. Both limits are
checked, since neither corner implies the other. The kit's cells keep
only 0.34 to 0.37 of their slow-corner delay at the fast corner with the
timing derates, so a lead made of cell delay alone gives under 0.4 ns at the
fast corner anywhere in the slow window. The register clock path therefore
carries a delay wire, which keeps about half of its delay at the fast corner
(section "Clock"), and the memories keep 0.4 ns at the fast corner from
about 0.8 ns at the slow corner. On the routed layout, with each corner
timed on the wires as sign-off extracts them, the memories lead by
0.849 to 0.991 ns at the slow corner and 0.431 to 0.496 ns at the fast corner (run
signoff-n71-g). The
early edge also adds to the read path. The upper limit of 1.0 ns keeps more than 4 ns of setup slack
on the paths into the macros. Without the early clock, the 3,300 input pins
of the 22 macros (150 each, counting both ports) would need hold buffers far
beyond the budget (section "Sizes and margins").


Floorplan
=========

The outline is a 3:2 rectangle with its long axis west to east. The memories
sit in rows running west to east, so that no signal has to run along a row of
macros, and every macro's pins face the logic that uses them. The bands are,
from south to north:

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Band
     - Height (um)
     - Content
   * - Channel A
     - about 90
     - Receive input registers beside the receive pins, capture slices of
       channels 0 to 2, the wrappers of row S1
   * - Row S1
     - 119
     - Six capture banks (channels 0 to 2, both sets), pins facing south
   * - Row S2
     - 119
     - Six capture banks (channels 3 to 5), pins facing north
   * - Channel B
     - about 100
     - Capture slices of channels 3 to 7, the wrappers of rows S2 and S3,
       ``corr_feed``
   * - Row S3
     - 119
     - Four banks of channels 6 and 7 with the reference at the centre, pins
       facing south
   * - Lane band
     - about 850
     - The lanes in one row from west to east, samples entering at the west
       end, the reference broadcast from the centre, results leaving at the
       east end
   * - Control band
     - about 200
     - ``peak_unit`` and ``ls_solver`` in the east, ``focal_law`` and
       ``seq_link`` in the north east, ``reg_file``, ``apb_if``,
       ``tap_ctrl``, ``scan_ctrl`` and ``mbist_ctrl`` in the west and centre.
       The firing-code bus crosses it.
   * - Row N
     - 119
     - The four focal-law tables and the correction table, pins facing
       south, with gaps for the north pins

Rows S1 and S2 lie against each other. Their spare width forms one gap of at
least 60 um at the centre (60.5 um), which carries the receive data of
channels 3 to 7 and the read data of channels 0 to 2 north, with TopMetal1
over the macros. Within each group of three the macros of these rows stand
1.92 um apart, the least that the kit's NWell spacing (rule NW.b1, 1.8 um)
allows, since each macro's NWell and Metal3 reach its side edges. Those
gaps are closed to wires on Metal2 to Metal4: a gap lies across two gcells
that the macros mostly fill, and global routing overfilled such gaps at
their mouths (run record "The narrowest core for two rows of six").
Channel B is 251.8 um tall, so that the wires leaving the centre gap spread
east and west within it (run record "The 2,568 um core"). Row S3's gaps carry its read data and
the reference north. Each row's pin edge lies 0.3 um above a line of the
global routing grid (7.2 um gcells), and row S3's macros start 0.48 um past
one, so that no gcell at a pin edge or gap side is cut into a small share
that global routing overfills (run record "Global routing at the straps and
the macro gaps"). Placement blockages keep logic out of narrow channels
beside macros, whose rows are removed too, so that no Metal1 rail brings the
core grid's via stacks next to a memory's own grid. The floorplan script
finds every macro and pin by query.

The die is 2,647.7 by 1,765.3 um with a core of 2,568.0 by 1,712.3 um. The
final layout of commit 3f77e5b held 1.64 mm2 of cells, with the scan
flip-flops, the clock tree and the repairs in; at 63% with the macros that
area gives a core 2,550 um wide, narrower than the 2,567.5 um that two rows
of six macros with 1.92 um spacings and the 60 um centre gap need. The core
is therefore the narrowest that holds the two rows, at 2,568 um, which gives
60.5% utilization at placement and about 62.5% on the routed layout, inside
the floorplan check's band of 60 to 66%. Floorplans with five macro rows at 63% were tried
and overflowed global routing by 1,699 tracks and more, because the
correlation feed gathers the read data of all eight channels from both ends
of the die (run record "Five-row floorplan at 63% utilization"). Two rows
of six in the 2,545.9 um core that 63% gives, with 1.92 um between the
macros (the least that the kit's NWell spacing allows, since each macro's
NWell and Metal3 reach its side edges) and a 38.4 um centre gap, overflowed
global routing in the gap by 3 tracks or more in fifteen runs (run record
"Two rows of six at 63% utilization").

The receive pins are on the south edge within channel A. The firing-code bus
enters on the west edge and leaves on the east edge at the height of the
control band. All other pins are on the north edge, in row N's gap: the
clocks and resets at the centre, then east of them the scan pins, the APB
and TAP pins and the sequencer link (the scan pins go west of the clocks
where the gap leaves 40 um there).

Routing and power
-----------------

Signals use Metal2 to TopMetal1. The macros block Metal1 to Metal4, so over
them only Metal5 (horizontal) and TopMetal1 (vertical) remain. Global
routing keeps 15% of Metal2 to Metal5 for the detailed router and none of
TopMetal1, whose 7.2 um gcells hold only two tracks, so that the wires that
cross the macro rows can use TopMetal1 over the macros as the plan's reserve. The
firing-code bus therefore never crosses a macro. It is routed on Metal3 and
Metal5 over the placed rows of the control band, which carries no Metal5
power straps. The places of its two stages are given in Lacebark-TCE
Integration Notes, section "Firing-code crossing".

The chip's TopMetal2 feeds each rail at six taps, three on the north edge and
three on the south, at one sixth, one half and five sixths of the width. The
block's supply pins are these twelve TopMetal1 shapes. TopMetal1 carries both
rails as vertical straps over the whole core, so a horizontal bar of one rail
cannot cross the other rail's straps on that layer, and the grid is made of
two interleaved combs. VDD has a TopMetal1 bar along the north edge that joins
its three north taps and every VDD strap, and its south taps land on three of
its straps. VSS is the mirror image with its bar along the south edge.
The straps are 8 um wide, one every 54 um, which leaves 85% of
TopMetal1 to the wires that cross the macro rows: with 10 um straps the
centre gap of rows S1 and S2 overflowed on the 2,568 um core (run record
"The 2,568 um core"). Metal5 straps cross the macros and tie their Metal4
supply pins to the straps above, and Metal1 rails feed the rows. Each rail joins each strap above it
through a via stack of four cuts, which leaves most of the Metal2 and Metal4
tracks under the straps to signals. No decap cells are used, because the
kit's decap cells break DRC rule M1.b.

Clock
-----

The clock enters at the centre of the north edge. A balanced trunk feeds the
four group gates, each placed at the centre of its registers, and each gate
feeds a tree over its slice. Below each gate a delay wire and a strong
buffer drive the register tree. Strong buffers in the gate's row drive four
legs of 1,500 um on Metal4 and Metal5, out toward the wider side of the core
and back twice, held 20 um inside the core, which deepens the tree by about
1 ns at the slow corner. A group whose registers see the edge early gets a
small buffer more. The memory clocks branch from strong buffers of their
own on the gate's output (at most seven memories on each, for the kit's
fanout limit of 8), behind small buffers that bring the roots to about
1.6 ns ahead of the registers. The group's middle memory sets how many; a
group with a branch that stays under the window with the fastest buffer
loses the small buffer next to its gate, and its branches are trimmed
again. Each branch has a repeater about every 250 um,
routed on Metal4 to TopMetal1, and one buffer beside its macro. An
unbuffered branch of a millimetre keeps most of its wire delay at the fast
corner, where it would take the lead that the delay wire gives, so the
repeaters turn it into cell delay. The buffer's size and the number of
repeaters are trimmed to the window of section "Memories", and on the routed
layout the branch buffer, and for a late branch its repeaters, are trimmed
again on the slow corner's wires as sign-off extracts them, in up to two
rounds. The four registers on the ungated clock (the phase counter and the
reset synchronizer) get a chain of delay cells up to the gated registers'
arrival, to stay in step with them. On the routed layout the cells of each
chain are trimmed again on the slow corner's wires as sign-off extracts
them, so that each of the four lies within 0.15 ns of the mean arrival of
the ``clk`` registers.


Sizes and margins
=================

Every figure in this section is a first estimate from the budgets below and
is replaced by the placed area at RTL freeze, when the outline joins the
sign-off limits.

.. list-table:: Budgets (estimates)
   :header-rows: 1

   * - Item
     - Estimate
   * - One lane
     - about 7,000 cells, 850 flip-flops
   * - Twelve lanes
     - about 84,000 cells, 1.37 mm2
   * - Everything else
     - about 26,000 cells, 4,000 flip-flops
   * - Flip-flops, all scanned
     - about 14,000, 3,500 a group, 875 a chain
   * - Cell area
     - about 1.8 mm2, half of it flip-flops
   * - Macros
     - 22 x 0.0495 mm2 = 1.09 mm2
   * - Hold buffers
     - under 2% of cell area, about 36,000 um2

Core size
---------

At 63% utilization, 1.8 mm2 of cells and 1.09 mm2 of macros need a core of
2.89 / 0.63 = 4.59 mm2. A 3:2 rectangle of that area is about 2,620 um wide
and 1,750 um tall. The outline is set from the placed area with the scan
flip-flops in, never from the synthesized area, which is about 0.2 mm2
smaller.

Minimum width
-------------

Rows S1 and S2 each hold six macros, 6 x 416.64 = 2,500 um, and need the
central gap of at least 60 um, so the core must be at least 2,560 um wide. A
3:2 core of that width is 4.37 mm2, which at 63% holds 2.75 mm2, or 1.66 mm2
of placed cells beside the macros. If the placed area gives a narrower core,
the macro rows are rearranged before the outline is frozen. The macros
cannot abut (section "Floorplan"), and with the 1.92 um that the kit's NWell
spacing asks between them the floor is 2,567.5 um. The placed area gave 2,550
um; five rearranged macro rows overflowed global routing (run record
"Five-row floorplan at 63% utilization"), so the core is the 2,568 um floor
itself.

Band heights
------------

Each band is sized from the placed area of its units at no more than about
75% local density after the clock tree and repair. Twelve lanes of about
1.37 mm2 grow by 15 to 20% with the tree and repair to 1.58 to 1.64 mm2,
which at 75% over a width of 2,620 um needs 800 to 835 um, so the lane band
is about 850 um. The four macro rows take 4 x 119 = 476 um. With channel A,
channel B and the control band at about 390 um together, the bands add up
to about 1,716 um of the 1,750 um core height.

Bus corridor
------------

The bus carries 257 bits (256 code bits and the valid). On Metal3 and Metal5,
at the horizontal track pitch of 0.42 um, 129 tracks a layer take about 54 um
of the control band's 200 um height. That uses about 27% of the band's
Metal3 tracks, and Metal5 there is free of power straps. Each of the three
segments is about 870 um long. The input and output segments have about
3.6 ns of the period after the 2.6 ns port budget and the setup uncertainty,
and the middle segment has a whole period.

IR drop
-------

The limit of the customer's requirements is 2% (24 mV) per rail at 1.25
times the power of each workload. Static drop scales with the current, so
the limit is 2% / 1.25 = 1.6% (19.2 mV) at the workload's own power. The
first estimate, with 15 to 20% of TopMetal1 given to straps, is 8 to 15 mV at
1.25 times 200 mW. It must be replaced by the measured drop in both
workloads.

The functional workload is the condition that the requirements name: all
lanes correlating while the capture averages the next element. The mean
power of a whole bench run includes idle lanes and capture gaps, about 70%
of that condition, so the power analysis is windowed to a span in which both
are true. The workload run marks the span with the figures
``ir_window_start_ns`` and ``ir_window_end_ns``. The shift workload is the
bench run ``scan_shift``, which shifts every chain through ``scan_in`` and
``scan_out`` for twice the longest chain at 100 MHz with the stagger, and
marks that span with ``shift_window_start_ns`` and ``shift_window_end_ns``.
A second sign-off configuration of the block takes its power and drop in
shift mode over that span, under the same 1.6%.

Hold buffers
------------

The budget is 2% of the cell area, about 36,000 um2. The memory inputs must
need none, which the early memory clock provides. At only 0.4 ns of early
edge at the slow corner, the 3,300 macro input pins would have missed hold by
about 0.21 ns and needed about 54,000 um2 of delay cells, 3% of the cell
area. The budget is left for the port inputs, whose minimum external delay is
zero, and for hold in ``shift`` between the group trees.
