Ports and registers
===================

Turaco-RTE takes the device's pulses on one ADC lane, returns echoes on three
DAC lanes, and is programmed through a register port. This document gives
what you see at those ports, enough to verify the block from them. The
numbers and formats of the Turaco-RTE specification (sections Number formats,
Output function, Motion engine) are used here without being repeated. Where
this document and the specification differ, the specification holds.

The block comes as two parts built from one RTL, with the same ports, clocks
and register port. They differ in the number of scatterers ``N_SCAT`` and in
what depends on it. Check which part you verify. ``ID`` tells them apart.

.. list-table::
   :header-rows: 1

   * - Part
     - Top module
     - ``N_SCAT``
     - ``ID``
     - ``SCAT_EN`` bits
     - ``START_s``
     - First unmapped address after ``START_s``
   * - Turaco-RTE, release 2.0
     - ``turaco_rte``
     - 4
     - 0x52544503
     - 3:0
     - 0x0010 to 0x0013
     - 0x0014
   * - Turaco-RTE6, the six-scatterer derivative
     - ``turaco_rte6``
     - 6
     - 0x52543601
     - 5:0
     - 0x0010 to 0x0015
     - 0x0016

In the text below, ``N_SCAT`` is that of the part you verify, ``L`` is 19
cycles and ``D_MAX`` is 1,005 samples in both. A cycle is a core_clk cycle
unless another clock is named, and cycle 0 of frame 0 is the first cycle
after the core reset.

Release 2.0 of ``turaco_rte`` gates the clocks of the memories inside the
block (specification, section Memory clock gates). Nothing changes at the
ports or in the registers. Its register map, ``ID`` (0x52544503), macro
windows and access times are those of release 1.2, so everything in this
document holds for both releases. Its power and IR drop are given in
Integration notes, section Power, and the release in the Release record,
section Release 2.0.

``turaco_rte6`` is the same design at ``N_SCAT`` = 6, with the memory clock
gates of release 2.0, on its own outline (specification, section
Turaco-RTE6). Everything in this document holds for it with ``N_SCAT`` = 6,
except the measured figures, which name ``turaco_rte``. Its power on the
workload is recorded in that section.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Timed by
     - Side
     - Description
   * - ``core_clk``
     - in
     - 1
     - \-
     - west
     - core clock, 1,248 MHz (801.282 ps)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - reset, active low, at least 3 reg_clk cycles
   * - ``scan_en``
     - in
     - 1
     - \-
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - chain's clock
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain's clock
     - west
     - scan chain outputs
   * - ``adc_fclk``
     - in
     - 1
     - \-
     - south
     - forwarded ADC clock, 624 MHz, both edges used
   * - ``adc_i``, ``adc_q``
     - in
     - 8 each
     - adc_fclk, both edges
     - south
     - ADC sample, two's complement
   * - ``dac0_i``, ``dac0_q``
     - out
     - 10 each
     - ``dac_fclk[0]``, both edges
     - south
     - antenna 0 sample, two's complement
   * - ``dac1_i``, ``dac1_q``
     - out
     - 10 each
     - ``dac_fclk[1]``, both edges
     - south
     - antenna 1 sample
   * - ``dac2_i``, ``dac2_q``
     - out
     - 10 each
     - ``dac_fclk[2]``, both edges
     - south
     - antenna 2 sample
   * - ``dac_fclk``
     - out
     - 3
     - core_clk, falling edge
     - south
     - forwarded DAC clocks, core_clk divided by two, one per lane
   * - ``reg_clk``
     - in
     - 1
     - \-
     - north
     - register clock, 100 MHz
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - north
     - request, whose rising edge starts an access
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - north
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - north
     - acknowledge, high for one reg_clk cycle per access
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - north
     - read data, valid only while ``reg_ack`` is 1

Every input is sampled on the rising edge of the clock named, except the ADC
data, which are sampled on both edges of ``adc_fclk``. Every output changes
after the rising edge of its clock, except ``dac_fclk``, which changes after
core_clk's falling edge.

Register port
-------------

You make one access at a time. To start it, you drive ``reg_we``,
``reg_addr`` and, for a write, ``reg_wdata``, and raise ``reg_req``. The
access starts at the first rising reg_clk edge at which ``reg_req`` is 1,
having been 0 at the edge before. You must hold ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable from that edge until the edge at which you see
``reg_ack`` at 1.

``reg_ack`` is 1 for exactly one reg_clk cycle per access. For a read,
``reg_rdata`` holds the data in that cycle. For a write, and at every other
time, ``reg_rdata`` has no meaning. Every access is acknowledged, including
one to an unmapped address and a refused write.

``reg_req`` may stay high through the acknowledge. It must then be 0 for at
least one rising reg_clk edge before the next access starts, because only a
rising edge starts an access. A request that stays high after its
acknowledge therefore never repeats the access. If ``reg_req`` falls before
``reg_ack``, the access still completes and is acknowledged.

An access is outstanding from its starting edge up to and including the edge
at which you see ``reg_ack`` at 1. A rising edge of ``reg_req`` while an
access is outstanding starts nothing. This includes a rise seen at the edge at
which you see ``reg_ack``, where your fields are still those of the
acknowledged access. The earliest start of your next access is therefore the
edge after the one at which you see ``reg_ack``, and two accesses start at
least 5 reg_clk cycles apart.

The table gives the edge at which you see ``reg_ack`` at 1, counting the
starting edge as edge 0, at the requirements' clocks (core_clk at 1,248 MHz,
reg_clk at 100 MHz). A macro access waits for its macro as the table under
Macro windows shows, and ``CTRL`` with ``swap`` at 1 waits for the swap.

.. list-table::
   :header-rows: 1

   * - Access
     - Edge of ``reg_ack``
   * - register, except ``CTRL`` with ``swap`` at 1
     - 4
   * - ``CTRL`` with ``swap`` at 1
     - 4 to 9
   * - trajectory bank
     - 5 at the latest
   * - antenna table
     - 6 at the latest
   * - capture buffer
     - 10 at the latest
   * - oscillator
     - 15 at the latest

The edges hold once both resets have ended. An access that you start
earlier waits for the core to leave reset (section Resets).

An access whose starting reg_clk edge falls in cycle ``c`` reaches the core
in cycle ``c + 5``, or ``c + 6`` where the synchroniser resolves a cycle
late, whatever its address. The cycle in which it reaches the core is its
arrival cycle. Below, the
frame of that cycle is called the frame of the access. A register access is
performed in its arrival cycle, and a register write performed in cycle ``c``
takes effect from cycle ``c + 1``. An access to a trajectory bank or an
antenna table is performed later, in its launch cycle, at the earliest the
cycle after its arrival (section Macro windows). An access started in cycle
58 of a frame may arrive in the next frame, and one started in cycle 59 or
later does. An access started at cycle 0 of a frame
arrives in that frame, well clear of its end, so start every access whose
frame matters there.

Register map
------------

Addresses are word addresses. Every address not listed reads 0, ignores
writes and sets ``unmapped``. This includes ``0x0010 + s`` for ``s`` of
``N_SCAT`` or more, from 0x0014 in ``turaco_rte`` and from 0x0016 in
``turaco_rte6``. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - R
     - 0x52544503 or 0x52543601, by part
     - part identifier. ``turaco_rte`` reads 0x52544503 from release 1.2
       on (release 1.1 reads 0x52544502 and release 1.0 0x52544501).
       ``turaco_rte6`` reads 0x52543601.
   * - 0x0001
     - ``CTRL``
     - W
     - 0
     - bit 0 ``recentre``, bit 1 ``swap``. A 1 acts once. Reads 0.
   * - 0x0002
     - ``STATUS``
     - R, W1C
     - 0
     - flags and state, see below
   * - 0x0003
     - ``SCAT_EN``
     - RW
     - 0
     - bits ``N_SCAT``-1:0, bit ``s`` enables scatterer ``s``. Bits 3:0
       in ``turaco_rte``, bits 5:0 in ``turaco_rte6``
   * - 0x0004
     - ``SHIFT``
     - RW
     - 0
     - bits 3:0, 7:4 and 11:8, output shift of antennas 0, 1 and 2
   * - 0x0005
     - ``FRAME``
     - R
     - 0
     - number of the current frame, modulo 2\ :sup:`32`
   * - 0x0006
     - ``LANE_TEST``
     - RW
     - 0
     - bits 3:0. Bit ``a`` of bits 2:0 puts DAC lane ``a`` into test
       pattern, and bit 3 ``mark`` selects the marked codes (section DAC
       lanes). Bits 31:4 read 0 and ignore writes.
   * - 0x0008, 0x0009, 0x000A
     - ``SAT_COUNT0`` to ``SAT_COUNT2``
     - R, WC
     - 0
     - bits 15:0, saturations of antenna 0, 1, 2, stopping at 65,535
   * - 0x0010 + ``s``, ``s`` below ``N_SCAT``
     - ``START_s``
     - RW
     - 0
     - bits 9:0, first segment of scatterer ``s``. ``START_0`` to
       ``START_3`` (0x0010 to 0x0013) in ``turaco_rte``, ``START_0`` to
       ``START_5`` (0x0010 to 0x0015) in ``turaco_rte6``
   * - 0x0030
     - ``STAGE``
     - RW
     - 0
     - bits 63:32 of a macro word
   * - 0x1000 to 0x13FF
     - bank A
     - RW, 64 bits
     - kept
     - trajectory segment ``addr - 0x1000``
   * - 0x1400 to 0x17FF
     - bank B
     - RW, 64 bits
     - kept
     - trajectory segment ``addr - 0x1400``
   * - 0x1800 to 0x183F
     - oscillators
     - RW, 64 bits
     - kept
     - oscillator entry ``addr - 0x1800``
   * - 0x1C00 to 0x1CFF
     - antenna table 0
     - RW
     - kept
     - table entry ``addr - 0x1C00``
   * - 0x1D00 to 0x1DFF
     - antenna table 1
     - RW
     - kept
     - table entry ``addr - 0x1D00``
   * - 0x1E00 to 0x1EFF
     - antenna table 2
     - RW
     - kept
     - table entry ``addr - 0x1E00``
   * - 0x2000 to 0x20FF
     - capture buffer
     - R, 64 bits
     - kept
     - capture word ``addr - 0x2000``. A write is ignored and sets
       ``unmapped``.

The access kinds are R (read only, writes ignored without a flag), W (write
only, reads 0), RW (read and write), W1C (a 1 written to a flag clears it)
and WC (a write of any data clears the register). "Kept" means that a reset
does not change the memory. Its contents after power-up are unknown.

The formats of a trajectory segment, an oscillator entry and an antenna-table
entry are those of the specification (section Motion engine). Their unused
bits are kept as written. An oscillator entry whose ``owner`` is ``N_SCAT``
or more (4 to 7 in ``turaco_rte``, 6 and 7 in ``turaco_rte6``) adds to no
sum, and still steps while ``on`` is 1. Sample ``x[n]`` lies in capture word
``(n >> 2) mod 256``, in bits ``16j+15:16j`` with ``j = n mod 4``, counting
``n`` from 0 at the end of the core reset as the specification does.

``STATUS`` holds seven sticky flags and three state bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Kind
     - Set when
   * - 0
     - ``eb_overflow``
     - sticky
     - the synchronised write pointer is 7 or more entries ahead of the
       read pointer
   * - 1
     - ``eb_underflow``
     - sticky
     - the elastic buffer's read side needs an entry that has not been written
   * - 2
     - ``eb_stall``
     - sticky
     - the ADC write pointer has not moved for 16 cycles while the read side
       runs or waits to start, once per stop of the pointer
   * - 3
     - ``unmapped``
     - sticky
     - an access to an unmapped address, or a write to the capture buffer
   * - 4
     - ``delay_clamped``
     - sticky
     - the motion engine reads, for an enabled scatterer, a segment whose
       delay exceeds ``D_MAX``
   * - 5
     - ``active_write``
     - sticky
     - a write to the active trajectory bank is refused
   * - 6
     - ``tap_miss``
     - sticky
     - a tap engine has no sample when it must select one. No case in the
       specification may set it.
   * - 8
     - ``eb_running``
     - state
     - the elastic buffer's read side runs: 1 from the cycle before the
       first sample that the read side stores to the cycle before its first
       zero
   * - 9
     - ``active_bank``
     - state
     - 0 while bank A is active, 1 while bank B is active
   * - 10
     - ``swap_pending``
     - state
     - a bank swap has been written and not yet acted

A sticky flag is set in the cycle of its event and stays 1 until you write 1
to its bit. If a flag's event and your clear fall in the same cycle, the set
wins and the flag stays 1. Writes to the state bits are ignored.

``eb_stall`` is set once when the pointer stops. If you clear it while the
pointer is still stopped, it is set again only after the pointer has moved and
stopped again.

The counter of antenna ``a`` counts the cycles in which either part of its
rounded sum lies outside -512 to 511. It stops at 65,535. A write clears it.
The saturation of output sample ``m`` falls in cycle ``m + 13``, in which
the DAC flops launch ``y[m]``. If a write and a saturation fall in the same
cycle, the count restarts at 1, so that cycle's saturation is counted.

64-bit words and STAGE
----------------------

Trajectory segments, oscillator entries and capture words are 64 bits wide
and pass through ``STAGE``.

To write a word, you write ``STAGE`` with bits 63:32, then the word's address
with bits 31:0. The word is written whole, with ``STAGE`` as it is when the
second write is performed. ``STAGE`` keeps its value, so words that share
bits 63:32 need ``STAGE`` written only once.

To read a word, you read its address, which returns bits 31:0 and loads bits
63:32 into ``STAGE``, then you read ``STAGE``.

``STAGE`` is changed only by a write to ``STAGE`` and by a read of a 64-bit
word. Any such access between a word read and the read of ``STAGE`` replaces
the high half, and the ``STAGE`` read then returns the later value. Writes to
macros, refused writes, unmapped accesses and accesses to other registers
leave ``STAGE`` alone. A word write that follows a word read without a
``STAGE`` write therefore writes the high half that was read.

Macro windows
-------------

A host access to a macro is performed when the macro is free, and the
acknowledge waits for it. An access to a trajectory bank or an antenna table
is performed in its launch cycle, at the earliest the cycle after its
arrival. The table gives the launch by arrival cycle.

.. list-table::
   :header-rows: 1

   * - Window
     - Host read
     - Host write
   * - active trajectory bank
     - launched only in cycles ``N_SCAT`` + 1 to 63 of a frame (5 to 63 in
       ``turaco_rte``, 7 to 63 in ``turaco_rte6``). One that arrives in
       cycles ``N_SCAT`` to 62 is launched in the next cycle. One that
       arrives in cycle 63 of the frame before or in cycles 0 to
       ``N_SCAT`` - 1 waits, and is launched in cycle ``N_SCAT`` + 1, as if
       it had arrived in cycle ``N_SCAT``
     - refused in its launch cycle, sets ``active_write``
   * - inactive trajectory bank
     - waits as a read of the active bank does
     - waits as a read of the active bank does
   * - oscillators
     - in the sweep of the next frame (of the frame after it for an arrival
       in cycle 63), returns the data written back there
     - in the same sweep as a read, replaces the data written back there
   * - antenna tables
     - launched only outside the frame's table reads, which run one a
       cycle in cycles 5 to 4 + 3 x ``N_SCAT`` (5 to 16 in ``turaco_rte``,
       5 to 22 in ``turaco_rte6``). One that arrives in cycles 0 to 3 is
       launched in the next cycle, before the reads. One that arrives in
       cycles 4 to 3 + 3 x ``N_SCAT`` waits, and is launched in cycle
       5 + 3 x ``N_SCAT`` (17 or 23), after them. A later one is launched
       in the next cycle, which for an arrival in cycle 63 is cycle 0 of
       the next frame
     - launched as a read is
   * - capture buffer
     - in a cycle that no read-back or tap needs
     - ignored, sets ``unmapped``

Whether a trajectory write is refused depends on the active bank in its
launch cycle. The bank changes at the end of cycle 0 of a frame, and no
trajectory access is launched in cycle 0, so a write is judged against the
bank of the frame in which it is launched. A write that arrives in cycle 63
is launched in the next frame and judged against that frame's bank.

A swap acts within 64 cycles of the arrival of ``CTRL.swap``, and
``CTRL`` with ``swap`` at 1 is acknowledged only once the swap has acted.
Every access is performed before its acknowledge, and your next access starts
only after it. So every access that you send after ``CTRL.swap`` meets the
banks as the swap leaves them, and every write that you send before it is
launched before the swap.

An oscillator access that arrives in cycles 0 to 62 of frame ``f`` waits
for cycle 0 of frame ``f + 1``. The motion engine takes an oscillator access
for the next sweep in cycle 63 alone, and it sees an access from the cycle
after its arrival, so one that arrives in cycle 63 of frame ``f`` waits for
cycle 0 of frame ``f + 2``. Below, ``f + 1`` is that frame for an arrival in
cycles 0 to 62, and every frame is one later for an arrival in cycle 63. The
sweep of that frame reaches entry ``k`` in cycle ``k``. It reads the entry and adds its
share to ``osc_s(f + 1)`` from the stored data. A host write replaces only what the
sweep writes back, so the written entry first counts in the sweep of frame
``f + 2``, whose sum feeds the phasors of frame ``f + 4``. A host read returns
the entry as that sweep writes it back, with its phase already stepped.

A capture-buffer read returns the word stored in the macro in the cycle of
the read. The word is not forced to 0 by the count of samples stored since
reset, so after a reset it can hold samples from before the reset.

ADC lane
--------

The ADC drives one sample on each edge of ``adc_fclk``. The sample on a
rising edge is the first of a pair and the sample on the next falling edge
the second. Each bit must be valid from 260 ps before to 260 ps after each
``adc_fclk`` edge at the block's pins. ``adc_fclk`` must have the same source
as core_clk, so the lane carries exactly one sample per core_clk cycle. Its
phase against core_clk may be anything.

The samples enter an elastic buffer. Its read side is idle after the core
reset, after ``CTRL.recentre`` and after an overflow, underflow or stall.
While it is idle, zeros enter the capture buffer in place of samples, and the
ADC samples of that time are lost. The read side starts when the synchronised
write pointer has advanced four entries (eight samples) since it went idle. It then
stores consecutive ADC samples, one a cycle, beginning with the first sample
of a pair, and ``eb_running`` reads 1.

From one start of the read side to the next idle period, the delay from the
ADC pins to the capture buffer is fixed. It depends on the phase of
``adc_fclk`` against core_clk. At every phase, a sample with zero programmed
delay leaves the DAC pins at most ``L`` = 19 cycles (15.2 ns) after it was
sampled at the ADC pins. The testbench measured 19 cycles at each of 12
``adc_fclk`` phases on ``turaco_rte`` (run ``workload``). ``turaco_rte6``
has the same pipeline stages.

If ``adc_fclk`` stops while the read side runs, the read side soon needs an
entry that has not been written, so ``eb_underflow`` is set and the read side
goes idle. Sixteen cycles after the pointer's last move ``eb_stall`` is set.
The read side then waits for the pointer to advance four entries and starts
once. It does not restart in a loop.

DAC lanes
---------

Each DAC lane ``a`` carries 20 data bits (``dac0_i`` and ``dac0_q`` for
lane 0, and so on) and its forwarded clock ``dac_fclk[a]``. The data change after each rising core_clk
edge, one sample a cycle. The forwarded clock toggles after each falling
core_clk edge, so each of its edges falls midway between two data changes,
and the DAC samples on both edges. At the pins, each data bit switches within
150 ps of the midpoint between two ``dac_fclk[a]`` edges, so it is stable
from at least 250 ps before to 250 ps after every clock edge. The three forwarded
clocks lie within 100 ps of each other.

During the core reset the data are 0 and ``dac_fclk`` is held at 0. After the
reset, the first falling core_clk edge, in cycle 0, raises ``dac_fclk``. So
every rising edge of ``dac_fclk`` samples the data launched at the start of
an even cycle (0, 2, 4 and on), and every falling edge the data launched at
the start of an odd cycle. The data launched at the start of cycle 0 are 0.

Test pattern
~~~~~~~~~~~~

You put lane ``a`` into test pattern with bit ``a`` of ``LANE_TEST``. With
``mark`` (bit 3) at 0 the lane drives the same word on ``dac<a>_i`` and
``dac<a>_q``. With ``mark`` at 1 it drives the marked codes, a different
word on each bus. ``mark`` acts on every lane in test pattern, and on no
other lane.

.. list-table::
   :header-rows: 1

   * - Data launched at the start of
     - Unmarked ``dac<a>_i``, ``dac<a>_q``
     - Marked ``dac<a>_i``
     - Marked ``dac<a>_q``
     - Sampled by
   * - an even cycle
     - 0x333 (11 0011 0011)
     - 0x332 (11 0011 0010)
     - 0x331 (11 0011 0001)
     - the rising edge of ``dac_fclk[a]``
   * - an odd cycle
     - 0x0CC (00 1100 1100)
     - 0x0CD (00 1100 1101)
     - 0x0CE (00 1100 1110)
     - the falling edge of ``dac_fclk[a]``

Every bit toggles at every data change. If your DAC captures 0x0CC on a
rising edge, it samples on the wrong edge. An I/Q swap or a reversed bus
leaves the unmarked words unchanged, so those faults cannot hide a wrong
edge. Check the edge first, unmarked. The pattern's phase is the cycle
parity, the same as the forwarded clock's, and never depends on the cycle of
entry.

Then set ``mark`` to find the wiring faults. A rising edge must capture
0x332 on I and 0x331 on Q. The Turaco-RTE specification (section Lane test
pattern) lists the pair that a rising edge captures under a wrong edge, an
I/Q swap, a reversed I bus and a reversed Q bus, alone and in pairs. These
pairs all differ, so the pair you capture names the fault. For example 0x331 on I and 0x332 on Q is an I/Q swap, and 0x133
on I with 0x331 on Q a reversed I bus.

A ``LANE_TEST`` write performed in cycle ``c`` takes effect from cycle
``c + 1``. The lanes it changes enter or leave the pattern at the first even
cycle at or after ``c + 2``. A change of ``mark`` acts at the same boundary,
on the lanes in test pattern then.

.. list-table::
   :header-rows: 1

   * - Write performed in
     - First cycle in the new state
     - Its word, if entering
     - Sampled by
   * - even cycle ``c``
     - ``c + 2``
     - 0x333, or 0x332 and 0x331 with ``mark``
     - a rising ``dac_fclk`` edge
   * - odd cycle ``c``
     - ``c + 3``
     - 0x333, or 0x332 and 0x331 with ``mark``
     - a rising ``dac_fclk`` edge

The data of the cycle before the boundary are still those of the old state.
At a boundary where the mark changes, I bit 0 and Q bit 1 keep their level
for one data change, because the marked codes differ from 0x333 and 0x0CC
only there. Every other bit toggles.
On exit, the boundary cycle carries the echo sample that the lane would
carry had it never been in the pattern. The lanes whose bit does not change
are untouched, and carry their echoes throughout. ``SAT_COUNT`` of a lane in
the pattern keeps counting the saturations of its echo path, which runs
underneath. During a core reset the data are 0. The reset clears
``LANE_TEST``, ``mark`` included, so after it every lane carries echoes.

After the reset the lanes carry 0 until an enabled scatterer's echo
arrives. Every scatterer is disabled in frames 0 and 1 at least. Samples that
entered while the elastic buffer was idle are 0, and a tap whose delay
reaches back past the samples stored since the reset selects 0.

Frame timing seen from the host
-------------------------------

A frame is 64 cycles (51.3 ns). The motion engine computes the parameters of
frame ``f + 1`` during frame ``f``. The parameters of a frame act on the
output samples whose input samples the tap engines select in that frame. The
table gives, for an access in frame ``f`` (the frame in which it reaches the
core), when it acts.

.. list-table::
   :header-rows: 1

   * - Access in frame ``f``
     - Acts
   * - write ``SCAT_EN``
     - sampled at cycle 0 of frame ``f + 1``. A newly enabled scatterer
       restarts there from ``START_s``, and its echo appears from frame
       ``f + 2``. A disabled scatterer contributes zero from frame ``f + 2``
       and keeps its state.
   * - write ``SHIFT``
     - sampled at cycle 0 of frame ``f + 1``, used in frame ``f + 2``
   * - write ``START_s``
     - used at the next restart of scatterer ``s``
   * - write ``CTRL.swap``
     - ``swap_pending`` is 1 until the swap acts. The active bank toggles at
       cycle 0 of frame ``f + 1`` and ``swap_pending`` clears. The new
       bank's segments set the parameters of frame ``f + 2``. ``CTRL.swap``
       is acknowledged after the swap (section Macro windows), so a
       ``STATUS`` read after ``CTRL.swap`` shows the new ``active_bank`` and
       ``swap_pending`` 0.
   * - write a segment of the inactive bank
     - read once that bank is active and a scatterer reaches the segment
   * - write an oscillator entry that arrives in cycles 0 to 62
     - stored by the sweep of frame ``f + 1``, first counted in the sweep of
       frame ``f + 2``, which feeds the phasors of frame ``f + 4``
   * - write an oscillator entry that arrives in cycle 63
     - stored by the sweep of frame ``f + 2``, first counted in the sweep of
       frame ``f + 3``, which feeds the phasors of frame ``f + 5``
   * - write an antenna-table entry that arrives in cycles 0 to 3
     - launched before the frame's table reads and read in frame ``f``, so
       it acts on the phasors of frame ``f + 1``
   * - write an antenna-table entry that arrives in cycles 4 to 63
     - read in frame ``f + 1``, so it acts on the phasors of frame ``f + 2``
       (section Macro windows)
   * - write ``CTRL.recentre``
     - the read side goes idle in the next cycle, so ``x[c + 2]`` is the
       first zero for a write performed in cycle ``c``
   * - write ``STATUS``, ``SAT_COUNT0`` to ``SAT_COUNT2``
     - in the next cycle

A write that reaches the core in cycle 0 of a frame counts as a write in
that frame, so it is sampled at cycle 0 of the next frame. ``FRAME`` reads
the number of the frame in which the read is performed.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register,
memory entry or port. Where the order is free, it says so.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - host write and motion-engine read of one trajectory segment
     - cannot meet, because the motion engine reads only the active bank and
       a write to the active bank is refused (not written, ``active_write``
       set, acknowledged)
   * - host read and motion-engine read of the active bank
     - the host waits for the frame's reads. A host read that arrives in
       cycle 63 of the frame before or in cycles 0 to ``N_SCAT`` - 1 is
       launched in cycle ``N_SCAT`` + 1 (5 or 7, by part) and reads the
       stored segment
   * - ``CTRL.swap`` and a host write to the bank that becomes active
     - decided by the frame in which the write is launched. When the swap
       acts at cycle 0 of frame ``g``, a write that arrives in cycle 63 of
       frame ``g - 1`` or later is launched in frame ``g`` or later and is
       refused. One that arrives by cycle 62 of frame ``g - 1`` is launched
       in that frame and written. ``CTRL.swap`` is acknowledged only once
       the swap has acted, so a write that you send after it is refused,
       and one that you send before it is written
   * - host write to an oscillator entry and the sweep's write-back
     - the host data are stored and the sweep's stepped entry is lost
   * - host read of an oscillator entry and the sweep's write-back
     - the read returns the written-back entry
   * - host write and table read of one antenna-table entry
     - no host access is launched while the frame's table reads run, so
       each frame reads one consistent table. A write that arrives in cycles
       0 to 3 of frame ``f`` is launched before the reads and read in frame
       ``f``. One that arrives in cycles 4 to 63 is read in frame ``f + 1``
   * - host read of the capture buffer and read-backs or tap reads
     - the host goes last and waits. Which write of the word it returns is
       free to the design
   * - host read of a capture word and the word's write in the same cycle
     - the read returns the old word
   * - ``CTRL.swap`` written twice
     - two swaps. The second ``CTRL.swap`` starts only after the first is
       acknowledged, when its swap has acted
   * - ``CTRL`` written with ``swap`` = 0 and a pending swap
     - cannot meet, because no access starts while a swap is pending
   * - ``SCAT_EN`` or ``SHIFT`` written twice in one frame
     - the value held at cycle 0 of the next frame counts, so a scatterer
       disabled and enabled again within one frame does not restart
   * - ``SCAT_EN`` and ``START_s`` written in the same frame
     - the restart uses the new ``START_s``, in either order
   * - ``START_s`` written while scatterer ``s`` is enabled
     - no effect until the scatterer is disabled and enabled again
   * - a flag's event and a write of 1 to it in the same cycle
     - the set wins, the flag stays 1
   * - a saturation and a write of its counter in the same cycle
     - the count restarts at 1, that saturation is counted
   * - another 64-bit read or a ``STAGE`` write between a word read and its
       ``STAGE`` read
     - ``STAGE`` holds the later value, so you must keep each pair together
   * - ``CTRL.recentre`` while the elastic buffer runs
     - the read side goes idle, zeros enter the capture buffer until it
       restarts four entries later, no flag is set, and ``eb_running`` reads
       0 in between. Each echo carries that gap.
   * - ``CTRL.recentre`` while the read side waits to start
     - the count of four entries starts again
   * - ``CTRL`` with ``recentre`` and ``swap`` both 1
     - both act
   * - a ``LANE_TEST`` write and a core reset
     - the reset wins. A write performed before the core reset ends is lost,
       ``LANE_TEST`` reads 0 after the reset, and every lane carries echoes
       from cycle 1 (the data of cycle 0 are 0). A request held across the
       reset may have the write performed again after it (section Resets),
       and it then acts as a new write
   * - a ``LANE_TEST`` write and the entry or exit of the write before it
     - the newest value in effect at the odd cycle before an even cycle
       decides the state of that even cycle and the odd cycle after it. A
       value written in cycle ``c`` is in effect from ``c + 1``, so a value
       replaced before that odd cycle never shows. Through the register
       port this cannot happen. An access starts only after the one before
       it is acknowledged, several reg_clk cycles of about 12.5 cycles each,
       so two writes are never performed within 2 cycles of each other
   * - a ``LANE_TEST`` read in the cycle of entry or exit
     - the read returns the newest value written, which is in effect from
       ``c + 1``. A read in the cycle of entry or exit therefore returns the
       new value, and so does one in ``c + 1``, before the lane has changed
   * - a ``SAT_COUNT`` saturation of a lane in the pattern
     - counted, as without the pattern
   * - a ``LANE_TEST`` write that changes ``mark`` and a core reset
     - the reset wins, as for any ``LANE_TEST`` write. ``LANE_TEST`` reads
       0 after the reset, bit 3 included, and every lane carries echoes.
       The reset also clears each lane's mark state, so a lane that you
       put into the pattern after it without ``mark`` is unmarked
   * - one write that sets lanes in bits 2:0 and sets ``mark``
     - one boundary, at the first even cycle at or after ``c + 2``. The
       lanes enter marked, with 0x332 and 0x331 as their first words
   * - ``mark`` changed while a lane is in the pattern, by a write
       performed in an even cycle ``c``
     - the lane stays in the pattern and its words change at ``c + 2``
   * - ``mark`` changed while a lane is in the pattern, by a write
       performed in an odd cycle ``c``
     - the lane stays in the pattern and its words change at ``c + 3``
   * - ``mark`` changed by the write that takes a lane out of the pattern
     - one boundary. The lane leaves and carries echoes from the boundary.
       The new ``mark`` shows only when a lane next enters
   * - ``mark`` written while a lane is not in the pattern
     - nothing changes at its pins. The lane's mark state takes the new
       value at the next boundary, and the lane's next entry shows the
       ``mark`` then in effect

Resets
------

``rst_n`` is synchronised by two flops into each of the three domains
(core_clk, adc_fclk, reg_clk). Every flop resets synchronously. Each domain
enters reset within three of its own cycles after ``rst_n`` falls and leaves
it within three of its own cycles after ``rst_n`` rises. The core reset ends
at the second rising core_clk edge after ``rst_n`` rises, which starts cycle 0
of frame 0. The domains therefore enter and leave reset at different times.
While a domain is in reset, its ports behave as the table gives, whatever the
other domains do.

.. list-table::
   :header-rows: 1

   * - Domain
     - Cleared by its reset
     - Ports while it is in reset
   * - core_clk
     - every register of the map, the frame counter, the motion engine's
       scatterer state, the elastic buffer's read side (idle), the count of
       samples stored, the datapath's pipeline, the DAC data and divider
       flops, the lane test pattern and mark states, the core side of the
       register-port handshake
     - DAC data are 0 and ``dac_fclk`` is 0. The register port starts no
       access and acknowledges none that the core has not performed. ADC
       samples are not stored.
   * - adc_fclk
     - the capture flops, the pair register and the FIFO's write pointer (0)
     - ADC samples are ignored
   * - reg_clk
     - the ``reg_req`` edge history (0), the request and acknowledge flops
     - ``reg_ack`` is 0 and no access starts

Macros are not cleared. The count of samples stored since the reset keeps
their old contents away from the DAC lanes. A core reset cuts the oscillator
sweep short. The up to three entries that it has read and not yet written
back keep their earlier phase.

The register port takes no access until both the reg_clk and the core reset
have ended. Because the edge history is 0 when the reg_clk reset ends, a
``reg_req`` that is 1 then starts exactly one access at the first reg_clk
edge after the reset. This holds for a request that was waiting for its
acknowledge when the reset came, and for one raised after ``rst_n`` rose but
before the reg_clk reset ended.

An access whose acknowledge reaches ``reg_ack`` before the reg_clk reset
begins completes as usual, even though ``rst_n`` has fallen. An access that is
still outstanding when the reg_clk reset begins is never acknowledged. If it
was a write, the core may have performed it before its own reset, so a
request held across the reset may have the write performed twice, the second
time on the state after the reset. A segment write to bank A, for example, is
then refused, because bank A is active after a reset.

An access started in the first reg_clk cycle after the reset ends is
performed normally. The first ADC samples after the adc_fclk reset ends are
written into the FIFO, and the read side starts four entries later.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The minimum ``rst_n`` pulse is 3 reg_clk cycles (30 ns), with every clock
running. reg_clk is the slowest clock, so it sets the length.

A pulse of 30 ns contains at least three rising reg_clk edges. The first may
miss it, the second and third sample it low, so the reg_clk reset is asserted
and held for at least one more edge, at which every reg_clk flop is cleared.
The core's acknowledge toggle is cleared within a few core_clk cycles of the
fall, and two reg_clk edges after that flush the acknowledge synchroniser,
which has no reset. So no stale acknowledge is left when the reg_clk reset
ends. While the core is in reset, the reg_clk side takes no change of the
acknowledge toggle as an acknowledge, so the toggle's return to 0 does not
acknowledge an access that the reset dropped.

The same 30 ns are about 37 core_clk cycles and 18 adc_fclk cycles. Each of
those domains needs only its two synchroniser stages and one clearing edge.
The FIFO's write pointer returns to 0 in the adc_fclk domain, and its
synchronised copy in core_clk settles long before the core reset ends, so the
read side starts from a clean count. The core clears its pipeline, the DAC
lanes and its side of both register-port toggles.

The reg_clk domain leaves reset last. Until it has, the core takes no change
of the request toggle as a new access, so a request toggle that is cleared
after the core reset has ended does not start an access. A pulse shorter than
the minimum can clear one side of the register-port handshake only.
