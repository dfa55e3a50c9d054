======================
Lacebark-TCE Interface
======================

Lacebark-TCE presents five interfaces to the chip: the receive stream from
the front-end, the sequencer's firing-code bus passing through, the 64-bit
sequencer link, an APB slave with the registers and memory windows, and a
TAP behind the chip's TAP. Scan ports serve the tester. The arithmetic and
the internal structure are given in the document Lacebark-TCE Specification.


Ports
=====

The module header lists the ports in the order of this table. Its only
parameter is ``LANES`` (default 11, legal 6 to 14).

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 16 10 36

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - External delay
   * - ``clk``
     - in
     - 1
     - clock
     - north
     - none
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - north
     - none
   * - ``pclk``
     - in
     - 1
     - clock
     - north
     - none
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - north
     - none
   * - ``tck``
     - in
     - 1
     - clock
     - north
     - none
   * - ``trst_n``
     - in
     - 1
     - asynchronous
     - north
     - none
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - south
     - 3.5 ns
   * - ``rx_data``
     - in
     - 192
     - ``clk``
     - south
     - 3.5 ns
   * - ``fb_in_valid``
     - in
     - 1
     - ``clk``
     - west
     - 2.6 ns
   * - ``fb_in_code``
     - in
     - 256
     - ``clk``
     - west
     - 2.6 ns
   * - ``fb_out_valid``
     - out
     - 1
     - ``clk``
     - east
     - 2.6 ns
   * - ``fb_out_code``
     - out
     - 256
     - ``clk``
     - east
     - 2.6 ns
   * - ``seq_valid``
     - out
     - 1
     - ``clk``
     - north
     - 2.9 ns
   * - ``seq_data``
     - out
     - 64
     - ``clk``
     - north
     - 2.9 ns
   * - ``seq_ready``
     - in
     - 1
     - ``clk``
     - north
     - 2.9 ns
   * - ``seq_burst``
     - in
     - 1
     - ``clk``
     - north
     - 2.9 ns
   * - ``paddr``
     - in
     - 16
     - ``pclk``
     - north
     - 10 ns
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - north
     - 10 ns
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - north
     - 10 ns
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - north
     - 10 ns
   * - ``pready``, ``pslverr``
     - out
     - 1
     - ``pclk``
     - north
     - 10 ns
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - north
     - 10 ns
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - north
     - 20 ns
   * - ``tdo``
     - out
     - 1
     - ``tck``, falling edge
     - north
     - 20 ns
   * - ``scan_en``
     - in
     - 1
     - ``clk`` in shift
     - north
     - 4 ns
   * - ``scan_in``
     - in
     - 16
     - ``clk`` in shift
     - north
     - 4 ns
   * - ``scan_out``
     - out
     - 16
     - ``clk`` in shift
     - north
     - 4 ns

The external delays are maximum delays counted from the mean clock arrival
at the registers. Every minimum delay is 0 ns. The scan ports are timed in
shift only, with 40% of the 10 ns shift period, and ``scan_en`` is low in
functional and BIST use. The following are integration assumptions, since
the customer's requirements give none: inputs are driven by
``sg13g2_buf_4``, clocks by ``sg13g2_buf_8``, and every output drives
30 fF.

Port formats
------------

``rx_data`` carries eight channels of 12-bit two's complement samples. For
channel c, I is ``rx_data[24c+11:24c]`` and Q is
``rx_data[24c+23:24c+12]``. ``rx_valid`` marks a sample, and the stream has
no ready.

Bit e of ``fb_in_code`` fires element e. That the code carries one enable bit
per element is an integration assumption.

``irq`` is a level, active high. ``seq_burst`` is high while the sequencer
fires a therapy burst.


Using the block
===============

You calibrate the array with a sweep and apply the result with a fold. With
the engine idle:

1. Write the reference pulse into the reference memory and the base focal
   laws into the four focal-law tables.
2. Program CAL_CFG, WINDOW_DELAY, COMMON_DELAY, REF_AMPLITUDE,
   CARRIER_PERIOD, HALF_PITCH and the receiver positions RX_X, RX_Y and RX_Z.
   SAMPLE_SCALE needs a new value only if ``clk`` does not run at 155 MHz.
3. Write CAL_START to CTRL. The engine fires each element N times through the
   sequencer, and EVENTS.CAL_DONE is set when the last correction has been
   written.
4. Read the correction table if you need it.
5. Between bursts, write FOLD_START to CTRL. The corrected laws go to the
   sequencer, and EVENTS.FOLD_DONE is set after the last COMMIT.
   LAW_OVERFLOW shows each law in which a field was limited. A fold with
   LAW_MASK 0 sends nothing and sets FOLD_DONE.

REF_AMPLITUDE is 0 after reset, which makes every gain correction 0. Program
it before a sweep. With CARRIER_PERIOD at 0, phase is neither removed from
the fit nor folded into the delay.

The engine reads its configuration registers when it uses them. You can
write them at any time, but the result of a sweep or fold that is running is
then undefined.


APB registers
=============

The slave follows APB3 with ``pready`` and ``pslverr``. Addresses are byte
addresses, every register is 32 bits and ``paddr[1:0]`` is ignored. Every
transfer crosses into the ``clk`` domain and back, so ``pready`` stays low for
several ``pclk`` cycles. A transfer completes within 16 ``pclk`` cycles of its
setup phase while ``clk`` runs.

A transfer completes with ``pslverr`` high, ``prdata`` 0 and no effect when
it:

- addresses no register or memory window,
- writes a register that is read only, or a capture bank,
- reaches a memory while one of its owners is busy or while BIST owns the
  memories,
- writes a start to CTRL that is refused (section "Where requests meet"),
- arrives while the ``clk`` domain is in reset (section "Resets").

Unused bits read 0, and writes affect only the bits that the table names.
Access types are RO (read only), WO (write only, reads 0), RW (read and
write) and RW1C (read, write 1 to clear).

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x7CE1_0100
     - [31:0] block identifier
   * - 0x004
     - CTRL
     - WO
     - 0x0000_0000
     - [0] CAL_START, [1] FOLD_START (write 1 to start)
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0000
     - [0] CAL_BUSY, [1] FOLD_BUSY, [2] BIST_OWNS, [15:8] CUR_ELEMENT,
       [24:16] ELEMENTS_DONE
   * - 0x00C
     - EVENTS
     - RW1C
     - 0x0000_0000
     - [0] CAL_DONE, [1] FOLD_DONE, [2] ELEMENT_DONE, [3] NO_SIGNAL,
       [4] FIRING_RESTART, [11:8] LAW_OVERFLOW
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0x0000_0000
     - [4:0] and [11:8], one enable per EVENTS bit
   * - 0x014
     - CAL_CFG
     - RW
     - 0xFFFF_0002
     - [2:0] AVG_LOG2 (2), [3] REF_SELECT (0), [15:8] FIRST_ELEMENT (0),
       [23:16] LAST_ELEMENT (255), [31:24] CHANNEL_MASK (0xFF)
   * - 0x018
     - WINDOW_DELAY
     - RW
     - 0x0000_0000
     - [11:0] D, samples
   * - 0x01C
     - COMMON_DELAY
     - RW
     - 0x0000_0000
     - [23:0] signed du
   * - 0x020
     - REF_AMPLITUDE
     - RW
     - 0x0000_0000
     - [26:0] expected peak amplitude of a channel
   * - 0x024
     - CARRIER_PERIOD
     - RW
     - 0x0000_0000
     - [19:0] du
   * - 0x028
     - SAMPLE_SCALE
     - RW
     - 0x0000_2108
     - [15:0] du per ``clk`` cycle, Q8 (8,456)
   * - 0x02C
     - HALF_PITCH
     - RW
     - 0x0000_0000
     - [15:0] du
   * - 0x030
     - FOLD_CFG
     - RW
     - 0x0000_000F
     - [3:0] LAW_MASK
   * - 0x034
     - ELEMENT_CYCLES
     - RO
     - 0x0000_0000
     - [15:0] largest element time since the last accepted CAL_START
   * - 0x040 + 4c
     - RX_X[c]
     - RW
     - 0x0000_0000
     - [19:0] signed du, receiver c = 0 to 7
   * - 0x060 + 4c
     - RX_Y[c]
     - RW
     - 0x0000_0000
     - [19:0] signed du
   * - 0x080 + 4c
     - RX_Z[c]
     - RW
     - 0x0000_0000
     - [19:0] signed du
   * - 0x1000 + 0x400m + 4a
     - memory m, word a
     - see below
     - not reset
     - memory windows, m = 0 to 21

The averaging count is N = 2^min(AVG_LOG2, 4), so AVG_LOG2 values 4 to 7
all give 16. The arithmetic of every field is given in Lacebark-TCE
Specification, section "Arithmetic".

CAL_BUSY is high from an accepted CAL_START until the last element's
correction has been written. CUR_ELEMENT is the element being captured,
from the accepted CAL_START on, and keeps the last one after a sweep. ELEMENTS_DONE counts the corrections
written since the last accepted CAL_START, which also clears
ELEMENT_CYCLES. BIST_OWNS is high while BIST owns the memories.

.. list-table:: Events
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Event
     - Set when
   * - 0
     - CAL_DONE
     - the last correction of a sweep has been written
   * - 1
     - FOLD_DONE
     - the last COMMIT of a fold has been transferred
   * - 2
     - ELEMENT_DONE
     - a correction word has been written
   * - 3
     - NO_SIGNAL
     - an element had no usable signal and got the neutral word
   * - 4
     - FIRING_RESTART
     - a burst overlapped a firing, and the element's firings restart
   * - 8 to 11
     - LAW_OVERFLOW[L]
     - the fold limited a delay or amplitude of law L

An event bit stays set until you write 1 to it. If an event occurs in the
same cycle as the write that clears it, the bit stays set. ``irq`` is high
while any bit of EVENTS is set together with its IRQ_ENABLE bit. It follows
EVENTS through a two-flop synchronizer, so it can stay high for up to two
``pclk`` cycles after the write that clears the last enabled event completes.

Memory windows
--------------

Memory m occupies the 1 KiB window from 0x1000 + 0x400m, one word per 4
bytes. Addresses from 0x6800 up are unmapped, as are the gaps in the
register map. A memory is reached
only when none of its owners is busy and BIST does not own the memories.

.. list-table::
   :header-rows: 1
   :widths: 8 18 26 10 38

   * - m
     - Window
     - Memory
     - Access
     - Owners
   * - 0 to 15
     - 0x1000 to 0x4FFF
     - capture bank of channel m >> 1, set m & 1
     - RO
     - the sweep
   * - 16
     - 0x5000 to 0x53FF
     - reference, word 128T + n for template T
     - RW
     - the sweep
   * - 17
     - 0x5400 to 0x57FF
     - correction table, word e for element e
     - RW
     - the sweep and the fold
   * - 18 to 21
     - 0x5800 to 0x67FF
     - focal-law table m - 18, word e for element e
     - RW
     - the fold

The sweep is busy while CAL_BUSY is high, so the reference, the capture banks
and the correction table are refused for the whole sweep, including the gaps
between elements. The focal-law tables can be reached during a sweep. The
word formats are given in Lacebark-TCE Specification, section "Data
formats". After a sweep, the k-th element handed to the correlation since
reset is in set k mod 2.


Sequencer link
==============

Every message is 64 bits, with the type in ``seq_data[63:60]`` and every bit
that the table does not name at 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Type
     - Message
     - Fields
   * - 1
     - FIRE
     - [55:48] element
   * - 2
     - TABLE_WRITE
     - [57:56] law, [55:48] element, [31:12] delay, [11:0] amplitude
   * - 3
     - COMMIT
     - [57:56] law, [0] overflow (a field of the law was limited)

A message is transferred at a ``clk`` edge at which ``seq_valid`` and
``seq_ready`` are both high. Once ``seq_valid`` is high it stays high, with
``seq_data`` unchanged, until the message is transferred, also while
``seq_burst`` is high. A new message appears on the link only at an edge
whose preceding edge sampled ``seq_burst`` low, so no message is first
offered during a burst, apart from one decided at the edge at which the burst
was first sampled.

A sweep sends only FIRE messages, N for each element in order from
FIRST_ELEMENT, and after an abort the element's N firings start again
(section "Capture window"). The engine sends the next FIRE only after the
previous window has closed. The next FIRE is offered at most 8 ``clk`` edges
after the edge at which the previous window closed, or after the first edge
that samples ``seq_burst`` low if that is later. The sequencer answers each
FIRE by firing that element alone, with ``seq_burst`` low, no sooner than
100 us after the firing that answered the previous FIRE.

A fold sends, for each law in LAW_MASK in the order 0 to 3, 256 TABLE_WRITE
messages for the elements 0 to 255 and then one COMMIT. Sweeps and folds
never run at the same time, so their messages never mix.


Capture window
==============

These rules fix which samples the engine averages. They are part of the
interface because the testbench builds its firings from them.

The capture is armed at the edge e_a at which a FIRE is transferred. The
firing's code is found at the first edge e_c after e_a at which, all sampled
at that edge:

- ``fb_in_valid`` is 1,
- ``fb_in_code`` has exactly one bit set, the bit of the requested element,
- ``seq_burst`` is 0.

Every other code is ignored. That includes codes of other elements, codes
with more than one bit set and any code while ``seq_burst`` is high. After
e_c, codes are ignored until the next FIRE is transferred.

The valid samples after the code are those at edges e > e_c with
``rx_valid`` high, numbered j = 0, 1, 2 and so on. A sample at edge e_c
itself is not counted. The window holds the samples j = D to D + 255, where D
is WINDOW_DELAY, and window sample k is sample j = D + k. The window closes
at the edge of window sample 255.

The arrival edge a(k) of window sample k is its edge less e_c, in ``clk``
edges. If the first valid sample follows the code by o edges and the gaps
between the following valid samples are g1, g2 and so on, then
a(k) = o + g1 + ... + g(D+k). The engine sums a(0) to a(255) over the
element's N firings into its arrival sum, from which the solver takes the
time of the window (Lacebark-TCE Specification, section "Solver").

Valid samples must be at least four ``clk`` edges apart. At 20 MS/s and
155 MHz they are 7 or 8 edges apart.

If ``seq_burst`` is high at any edge from e_c to the edge of window sample
255, the firing is aborted. The element's firing count and arrival sum
return to 0, FIRING_RESTART is set, and the element's N firings start again
with a new FIRE once ``seq_burst`` is low. The aborted firing leaves no trace in the
result. A burst after the window has closed has no effect on it.

The engine waits for a code and for samples without a time limit. A sweep
whose FIRE is never answered stays busy until ``rst_n``.


Firing-code bus
===============

``fb_out_valid`` and ``fb_out_code`` equal ``fb_in_valid`` and ``fb_in_code``
two ``clk`` edges earlier, at every edge outside scan mode, during any reset
and whatever the engine does. The bus is never stalled and has no reset. Its
outputs are therefore unknown until two edges after its inputs are known,
which any ``rst_n`` pulse of the minimum length covers while the sequencer
drives the bus. In scan mode its registers are part of the scan chains.


TAP
===

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register, whose capture value is 0101. ``tdo`` changes on the falling edge of
``tck``. Every register shifts least significant bit first. Outside Shift-IR
and Shift-DR, ``tdo`` carries no data, but it is never unknown after
``trst_n``. Hold ``tms`` high while ``trst_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 67

   * - IR
     - Instruction
     - Length
     - Data register
   * - 0001
     - IDCODE
     - 32
     - 0x17CE_1001, which holds version 1, part number 0x7CE1, a
       manufacturer field of 0 to be set at chip integration, and bit 0
       set. Selected at reset.
   * - 1111
     - BYPASS
     - 1
     - Captures 0.
   * - 1000
     - SCAN_CFG
     - 6
     - [0] scan mode (0), [1] stagger enable (1), [5:2] group enable (0xF).
       Captures its current value.
   * - 1001
     - MBIST_CTRL
     - 3
     - [0] start (0), [2:1] background (0), where 1 selects solid, 2
       checkerboard, and 0 or 3 both. Captures its current value.
   * - 1010
     - MBIST_STATUS
     - 24
     - [0] done, [1] fail (any flag set), [23:2] fail flag of memory m at
       bit m + 2. Read only. Cleared by ``rst_n``.

Every other instruction code selects BYPASS. Update-DR loads SCAN_CFG and
MBIST_CTRL. ``trst_n`` or the Test-Logic-Reset state selects IDCODE and
returns SCAN_CFG and MBIST_CTRL to their reset values, which ends scan mode
and stops BIST.

Memory BIST
-----------

To test the memories:

1. Load MBIST_CTRL with start 1 and the background.
2. Read MBIST_STATUS until done is 1. A run of both backgrounds takes about
   33 us once the engine is idle.
3. Read fail and the flag of each memory.
4. Load MBIST_CTRL with start 0.

Done and the fail flags clear when start rises again. A run that is stopped
by start falling or by ``trst_n`` leaves done at 0. BIST overwrites every
memory, so you reload the reference and the focal-law tables after it. It
writes each word at the address that the word has in its memory window, so a
run that is stopped leaves each memory as the march had left it at the stop.

Scan
----

You enter scan mode by loading SCAN_CFG with scan mode 1 while the engine is
idle. If you enter it while a sweep or fold runs, that operation is lost, but
the group clocks still follow the stagger, so the registers of each unit
change only on the edges of its group. In scan mode ``rst_n`` drives every asynchronous reset directly, the
memories are disabled and ``scan_en`` selects shift. Shift runs at 100 MHz on
``clk``. With stagger enabled, group g shifts on edges 4i + g + 1 of every
load, so group 0 takes the first edge. Chain k of group g runs from
``scan_in[4g+k]`` to ``scan_out[4g+k]``, and ``scan_out`` is low outside scan
mode. Apply ``rst_n`` after you leave scan mode, because the registers then
hold scan data.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - APB access to a memory while an owner of that memory is busy
     - ``pslverr``, no effect. The owners are listed in section "Memory
       windows".
   * - APB write to a capture bank
     - ``pslverr``, no effect, at any time.
   * - FOLD_START while a sweep runs, CAL_START while a fold runs, or either
       start while the same operation runs
     - ``pslverr``, no effect.
   * - CTRL write with both CAL_START and FOLD_START set
     - ``pslverr``, no effect.
   * - CTRL write with neither bit set
     - Normal completion, no effect.
   * - BIST start while a sweep or fold runs
     - BIST waits until both are finished, then runs.
   * - BIST start while an APB memory access is in progress
     - BIST waits until the access has completed.
   * - APB memory access, CAL_START or FOLD_START while BIST owns the
       memories, from its accepted start until the idle cycle after
       ``A_BIST_EN`` falls (BIST_OWNS high)
     - ``pslverr``, no effect. Register accesses complete normally.
   * - BIST start at the same ``clk`` edge as an APB memory access, CAL_START
       or FOLD_START
     - The order is free. Either the APB transfer completes normally and BIST
       waits for it (or for the sweep or fold it started), or BIST owns the
       memories and the transfer gets ``pslverr`` with no effect.
   * - Burst during a fold
     - No new message is offered while the burst lasts. A message already
       offered stays offered. The fold resumes after the burst.
   * - Burst between a FIRE and its code
     - Codes are ignored while ``seq_burst`` is high. The engine keeps waiting
       for the element's code.
   * - Burst from the code to the close of the window
     - The firing is aborted and the element's N firings restart (section
       "Capture window").
   * - Burst while a FIRE waits to be offered
     - The FIRE is held back until ``seq_burst`` is low.
   * - Code of another element, or with several bits, while armed
     - Ignored.
   * - Event in the same cycle as the EVENTS write that clears it
     - The event bit stays set.
   * - Configuration write during a sweep or fold
     - Accepted. The running operation's result is undefined.
   * - Capture of element e + 1 and correlation of element e
     - They use different bank sets and never meet.
   * - Sweep writes and fold reads of the correction table
     - Cannot meet, because a sweep and a fold never run together.


Resets
======

The minimum length of each reset, and the reason for it, are given in
Lacebark-TCE Specification, section "Resets". Each row describes the reset
alone.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - While asserted
     - Kept, and after release
   * - ``rst_n``
     - From two ``clk`` edges after ``rst_n`` falls (three if the
       synchronizer resolves late), every register of the ``clk`` domain is
       at its reset value. ``seq_valid`` and ``seq_data`` clear together just
       after one edge, so the sequencer has either taken the original message
       or sees none. ``rx_valid``, ``seq_ready`` and ``seq_burst`` are
       ignored. Every APB transfer completes by the fourth ``pclk`` edge
       after the fall or after its setup phase, whichever is later (the fifth
       if the synchronizer resolves late). A transfer set up after the fall
       completes with ``pslverr``, ``prdata`` 0 and no effect. A transfer that
       was waiting for the ``clk`` domain completes with its own response if
       the ``clk`` domain finished it before its reset, and otherwise with
       ``pslverr``, ``prdata`` 0 and no effect (its effect on a memory may or
       may not have happened). ``irq`` falls. A sweep, fold or BIST run is abandoned.
     - The memories keep their contents, the TAP keeps its state and the
       firing-code bus keeps running. A fold cut short leaves the sequencer
       with table writes that no COMMIT follows, and the sequencer must
       discard them. An APB transfer whose setup phase lies within three
       ``pclk`` cycles after ``rst_n`` rises may complete normally or with
       ``pslverr`` and no effect. Later transfers complete normally. If
       MBIST_CTRL start is still 1, a new BIST run starts from the beginning.
   * - ``presetn``
     - ``apb_if`` is reset. ``pready``, ``pslverr``, ``prdata`` and ``irq``
       are 0, and from the third ``pclk`` edge after the fall (the fourth if
       the synchronizer resolves late) no transfer is accepted. A transfer
       already handed to the ``clk`` domain finishes its crossing exactly as
       presented and takes effect, and its response is dropped.
     - Every ``clk``-domain register and the engine carry on. A transfer whose
       setup phase is in the first ``pclk`` cycle after ``presetn`` rises
       completes normally, with wait states until ``apb_if`` has left reset
       and any crossing from before the reset has finished. ``irq`` returns if
       an enabled event is set.
   * - ``trst_n``
     - The TAP is in Test-Logic-Reset with IDCODE selected, scan mode is off
       and the BIST start is 0. A BIST run stops within four ``clk`` cycles,
       through its idle cycles, and BIST_OWNS then falls.
     - The ``clk`` and ``pclk`` domains carry on. The TAP follows ``tms`` from
       the first rising ``tck`` edge after release. Done is 0 after a stopped
       run.

The resets can be asserted together in any combination and released in any
order. Each domain then behaves as it does alone. A write cut by ``presetn``
either takes full effect or none, never a partial or changed one. When
``rst_n`` and ``presetn`` overlap, the first transfer after both have risen
follows the ``rst_n`` row. When ``rst_n`` and ``trst_n`` overlap, BIST stops
and does not start again, because the start bit is 0. After all three have
been asserted together, every output other than the firing-code bus is at
its reset value, ``tdo`` is known, and the bus shows its inputs of two edges
before.
