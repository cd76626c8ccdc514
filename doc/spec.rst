Turaco-RTE specification
========================

Turaco-RTE is the echo emulator block of the UWB presence-radar test set.
It captures the pulses of the device under test on one ADC lane, delays each
scatterer's copy of them, rotates each copy by a gain-weighted phasor for each
of the device's three receive antennas, and returns the sums on three DAC
lanes. A motion engine moves every scatterer along a trajectory and adds
breathing oscillators, so the device sees range, micro-Doppler and
per-antenna phase. This document is the plan of the block. It is written from
the requirements (sections Function, Clocks, Interfaces and floorplan,
Targets) and the architecture (sections 1 to 10), and gives the exact formats
that the reference model, the RTL and the testbench share. Where it settles
something that those documents leave open, it says so.

One RTL gives two parts. ``turaco_rte`` has four scatterers and is release
2.0. ``turaco_rte6`` is the same design at six scatterers on its own outline
(section Turaco-RTE6). Where a statement holds for one part only, it names
the part.

Block parameters
----------------

.. list-table::
   :header-rows: 1

   * - Name
     - ``turaco_rte``
     - ``turaco_rte6``
     - Meaning
   * - ``N_SCAT``
     - 4
     - 6
     - scatterers, one tap engine each, 3 to 6 by the requirements.
       ``turaco_rte``'s is set from the first synthesis count (see Size).
       ``turaco_rte6`` takes the largest (section Turaco-RTE6)
   * - ``ID``
     - 0x52544503
     - 0x52543601
     - value of the register ``ID``. A parameter of ``turaco_rte`` whose
       default is 0x52544503
   * - ``L``
     - 19 cycles
     - 19 cycles
     - zero-delay latency, ADC pin to DAC pin, in core_clk cycles of the
       RTL. On ``turaco_rte``'s final layout 15.667 ns at SS, 20 cycles
       rounded up (see Latency at the pins)
   * - ``D_MAX``
     - 1,005
     - 1,005
     - largest delay in samples, 1,024 - ``L``
   * - frame
     - 64 cycles
     - 64 cycles
     - parameter update period

Ports
-----

All ports are on the top module ``turaco_rte``. ``turaco_rte6`` has the same
ports, sides and pin order.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - \-
     - west
     - 1,248 MHz core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - reset, active low
   * - ``scan_en``
     - in
     - 1
     - \-
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - per chain
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - per chain
     - west
     - scan chain outputs, tied low in the RTL
   * - ``adc_fclk``
     - in
     - 1
     - \-
     - south
     - 624 MHz forwarded ADC clock
   * - ``adc_i``, ``adc_q``
     - in
     - 8 each
     - adc_fclk, both edges
     - south
     - ADC sample, two's complement
   * - ``dac0_i``, ``dac0_q``
     - out
     - 10 each
     - dac_fclk[0], both edges
     - south
     - antenna 0 DAC sample, two's complement
   * - ``dac1_i``, ``dac1_q``, ``dac2_i``, ``dac2_q``
     - out
     - 10 each
     - dac_fclk[1], dac_fclk[2]
     - south
     - antennas 1 and 2
   * - ``dac_fclk``
     - out
     - 3
     - \-
     - south
     - forwarded DAC clocks, core_clk / 2
   * - ``reg_clk``
     - in
     - 1
     - \-
     - north
     - 100 MHz register clock
   * - ``reg_req``, ``reg_we``
     - in
     - 1 each
     - reg_clk
     - north
     - request and write flag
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
     - acknowledge, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - north
     - read data, valid while ``reg_ack`` is 1

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - ADC sample ``x``
     - I and Q, 8-bit two's complement each (-128 to 127)
   * - stored sample
     - 16 bits, ``{I[7:0], Q[7:0]}``
   * - capture word
     - 64 bits, sample ``4w + j`` in bits ``[16j+15:16j]``
   * - phasor ``P``
     - I and Q, 12-bit two's complement each (-2,048 to 2,047)
   * - product ``x * P``
     - complex, 21-bit two's complement per part:
       ``re = xi*pi - xq*pq``, ``im = xi*pq + xq*pi``
   * - antenna sum
     - sum of ``N_SCAT`` products, 24-bit two's complement per part
   * - output shift ``sh``
     - 4 bits, 0 to 15, per antenna
   * - DAC sample ``y``
     - 10-bit two's complement per part (-512 to 511)
   * - phase
     - 16 bits, a full turn is 65,536
   * - gain
     - 12-bit unsigned

Rounding and saturation of an antenna sum ``S`` (each part alike)::

    r = S                              if sh = 0
    r = (S + 2**(sh-1)) >> sh          otherwise, arithmetic shift (round half up)
    y = min(max(r, -512), 511)

A saturation is counted once per antenna and cycle when either part of ``r``
lies outside -512 to 511.

Output function
---------------

Number the samples that enter the capture buffer ``x[n]``, one per core_clk
cycle from the end of the core reset, zeros included. ``x[n] = 0`` for every
``n`` before the elastic buffer has started. For output sample ``m`` of
antenna ``a`` in frame ``f``::

    S = sum over s with en_s(f) = 1 of  x[m - d_s(f)] * P_sa(f)
    y_a[m] = sat(round(S, sh_a(f)))

``x[m - d]`` is zero when ``m - d`` lies before the first sample stored since
the core reset ended (second review, case 2). Sample ``m`` leaves the DAC pins
``L`` cycles after sample ``x[m]`` entered at the ADC pins. The frame ``f`` of
output sample ``m`` is the frame in whose cycle 0 to 63 the tap engines select
its input samples. Every parameter of a frame (delays, phasors, enables,
shifts) therefore changes on the same output sample.

Frame timing
------------

The frame counter runs from the end of the core reset: the first cycle out of
reset is cycle 0 of frame 0. The core reset ends at the second rising core_clk
edge after ``rst_n`` rises, so that edge starts cycle 0 of frame 0. During frame ``f`` the motion engine computes the
parameters of frame ``f + 1``.

.. list-table::
   :header-rows: 1

   * - Cycle of frame f
     - ``turaco_rte``
     - ``turaco_rte6``
     - Event
   * - 0
     - 0
     - 0
     - ``SCAT_EN``, ``SHIFT`` and a pending bank swap are sampled at the end
       of the cycle; the bank swap acts; newly enabled scatterers restart;
       the oscillator sweep begins
   * - 1 to ``N_SCAT``
     - 1 to 4
     - 1 to 6
     - one trajectory read per scatterer from the active bank, scatterer
       ``s`` in cycle 1 + ``s``
   * - 5 to 4 + 3 x ``N_SCAT``
     - 5 to 16
     - 5 to 22
     - antenna-table reads, pair ``p = 3s + a`` from table ``a`` in cycle
       5 + ``p`` (section Antenna tables)
   * - ``N_SCAT`` + 4
     - 8
     - 10
     - delays of frame ``f + 1`` delivered to the tap engines
       (``next_delay_valid``)
   * - by 16
     - by 16
     - by 16
     - bound on the delivery of the delays (second review, case 3)
   * - 0 to 63
     - 0 to 63
     - 0 to 63
     - oscillator sweep, one entry a cycle
   * - 3 x ``N_SCAT`` + 14
     - 26
     - 32
     - phasors, enables and shifts of frame ``f + 1`` delivered
       (``next_param_valid``)
   * - by 48
     - by 48
     - by 48
     - bound on the delivery of phasors, enables and shifts

A read in cycle ``c`` loads the macro's request registers at the end of
cycle ``c``, and the macro is clocked at the end of cycle ``c + 1``. The edge
that ends cycle 0 loads the enables, the active bank and the restart
segment, so the trajectory reads start in cycle 1. Scatterer ``s`` is read in
cycle 1 + ``s``. Its macro is clocked at the end of cycle 2 + ``s``, the
segment is registered at the end of cycle 3 + ``s``, and the scatterer's
state is written at the end of cycle 4 + ``s``. The last state is written at
the end of cycle ``N_SCAT`` + 3, so ``next_delay_valid`` is 1 in cycle
``N_SCAT`` + 4. The bound stays cycle 16 (second review, case 3). Section
Capture buffer and tap engines counts the read slots with the delays
delivered there, and the RTL delivers them 8 cycles earlier in
``turaco_rte`` and 6 in ``turaco_rte6``.

Delays reach the tap engines at least 48 cycles before their frame (56 in
``turaco_rte``, 54 in ``turaco_rte6``), so a tap has time to fetch the first
words of its new stream. Phasors and shifts need only reach the tap before
the frame's first sample is selected.

Host access cycles
~~~~~~~~~~~~~~~~~~

The arrival cycle ``a`` of a host access is the cycle in which it reaches the
core, the cycle in which ``csr`` performs a register access. For an access to
a trajectory bank or an antenna table, ``csr`` raises its request to the
motion engine at the end of cycle ``a``. The motion engine performs the macro
access in its launch cycle ``L``, at the earliest cycle ``a + 1``. A launch
in cycle ``L`` loads the macro's request registers at the end of cycle
``L``, the macro is clocked at the end of cycle ``L + 1``, and the motion
engine acknowledges in cycle ``L + 4``. A host access is never launched in a
cycle in which the motion engine reads the same macros. An oscillator access
has no launch. It rides the sweep (section Register map).

The trajectory banks take host accesses of either bank in cycles
``N_SCAT`` + 1 to 63, after the frame's trajectory reads.

.. list-table::
   :header-rows: 1

   * - Arrival cycle ``a``
     - ``turaco_rte``
     - ``turaco_rte6``
     - Launch cycle
   * - 63 of the frame before, 0 to ``N_SCAT`` - 1
     - 63, 0 to 3
     - 63, 0 to 5
     - ``N_SCAT`` + 1 (5 or 7), as for an arrival in cycle ``N_SCAT``
   * - ``N_SCAT`` to 62
     - 4 to 62
     - 6 to 62
     - ``a + 1``

A write to the active bank is refused in its launch cycle and sets
``active_write``. The active bank toggles at the end of cycle 0, and no
trajectory access is launched in cycle 0, so every trajectory access is
judged against the bank of the frame in which it is launched. When a swap
acts at cycle 0 of frame ``f``, a write that arrives in cycle 63 of frame
``f - 1`` is launched in frame ``f`` and judged against frame ``f``'s bank.

A swap acts at the end of cycle 0 of the frame after ``CTRL.swap`` arrives,
also when it arrives in cycle 63. ``csr`` acknowledges ``CTRL`` with ``swap``
at 1 only once the swap has acted, and the host's next access starts only
after the acknowledge (section Register port). Two accesses start at least 5
reg_clk cycles apart and arrive 61 core_clk cycles or more apart. The banks
keep the order of your accesses:

* A write that you send before ``CTRL.swap`` is launched before the swap
  acts, and is judged against the bank active before it.
* A write that you send after ``CTRL.swap`` is launched after the swap
  acts. A write to the bank that the swap makes active is then refused and
  sets ``active_write``.
* A ``STATUS`` read that you send after ``CTRL.swap`` shows the new
  ``active_bank`` and ``swap_pending`` 0. ``swap_pending`` is 1 only
  between the arrival of ``CTRL.swap`` and the swap, at most 64 cycles,
  before ``CTRL.swap`` is acknowledged, so no access of yours can arrive
  then.

No host can bring a write and ``CTRL.swap`` close enough for the launch
rule above to decide differently. The rule still decides each write at the
motion engine's ports, where the unit bench holds it for every arrival from
cycle 56 of frame ``g - 1`` to cycle 8 of frame ``g`` with the swap at
frame ``g`` (verification, section Host timing cases).

Antenna tables
~~~~~~~~~~~~~~

Pair ``p = 3s + a`` reads table ``a`` in cycle 5 + ``p``, so a frame's
table reads run in cycles 5 to 4 + 3 x ``N_SCAT`` (5 to 16 in
``turaco_rte``, 5 to 22 in ``turaco_rte6``). Scatterer ``s``'s angle is
written at the end of cycle 4 + ``s``, before its first pair is read. A host
table access is launched only outside the read cycles. The table gives, for a
host table access that arrives in cycle ``a`` of frame ``f``, its launch, the
frame in which a write is read and the frame whose phasors the write sets.

.. list-table::
   :header-rows: 1

   * - Arrival cycle ``a``
     - ``turaco_rte``
     - ``turaco_rte6``
     - Launch cycle
     - Write read in frame
     - Sets the phasors of frame
   * - 0 to 3
     - 0 to 3
     - 0 to 3
     - ``a + 1`` (1 to 4), before the reads
     - ``f``
     - ``f + 1``
   * - 4 to 3 + 3 x ``N_SCAT``
     - 4 to 15
     - 4 to 21
     - 5 + 3 x ``N_SCAT`` (17 or 23), after the reads
     - ``f + 1``
     - ``f + 2``
   * - 4 + 3 x ``N_SCAT`` to 62
     - 16 to 62
     - 22 to 62
     - ``a + 1``
     - ``f + 1``
     - ``f + 2``
   * - 63
     - 63
     - 63
     - cycle 0 of frame ``f + 1``
     - ``f + 1``
     - ``f + 2``

A write launched in cycle 4 clocks its table at the end of cycle 5, one edge
before the read of cycle 5 clocks it, so pair 0 reads the new entry. No host
access runs in the read cycles, so all 3 x ``N_SCAT`` reads of a frame see
one table state, and each frame reads one consistent table. A host read is
launched by the same rule.

Motion engine
-------------

Trajectory segment (64 bits, in bank A or B at index 0 to 1,023):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``delay``
     - delay in samples; a value above ``D_MAX`` is clamped to ``D_MAX`` and
       sets the flag ``delay_clamped``
   * - 17:10
     - ``angle``
     - index into the antenna tables
   * - 29:18
     - ``gain``
     - scatterer amplitude, unsigned
   * - 45:30
     - ``phase_step``
     - phase added each frame (Doppler), modulo 65,536
   * - 55:46
     - ``next``
     - segment that follows
   * - 63:56
     - ``dwell``
     - the segment lasts ``dwell + 1`` frames

Index ``k`` of a bank lies in macro ``k[9:8]`` of that bank at row ``k[7:0]``.

Scatterer state, per scatterer ``s``: ``cur_s`` (10 bits), ``count_s``
(8 bits), ``phase_s`` (16 bits). All are 0 after reset. In frame ``f``, with
``E_s`` the value of ``SCAT_EN[s]`` sampled at cycle 0 of frame ``f``::

    if E_s(f) and not E_s(f-1):       # newly enabled (E_s(-1) = 0)
        cur_s, count_s, phase_s = START_s, 0, 0
    if E_s(f):
        seg = bank[active(f)][cur_s]
        phase_s = (phase_s + seg.phase_step) mod 65536
        d_s(f+1) = min(seg.delay, D_MAX)
        angle_s, gain_s = seg.angle, seg.gain
        if count_s == seg.dwell: cur_s, count_s = seg.next, 0
        else:                    count_s = count_s + 1
    en_s(f+1) = E_s(f)
    sh_a(f+1) = SHIFT sampled at cycle 0 of frame f

A disabled scatterer keeps its state and contributes zero. Its delay and
phasor keep their last values. In frame 0 every ``en_s`` is 0 and every
``sh_a`` is 0.

Oscillator entry (64 bits, 64 entries):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``phase``
   * - 31:16
     - ``step``
   * - 43:32
     - ``amp``, unsigned
   * - 46:44
     - ``owner``, scatterer index. An entry whose owner is ``N_SCAT`` or
       more adds to no sum, and still steps while ``on`` is 1
   * - 47
     - ``on``
   * - 63:48
     - kept as written, no function

The sweep of frame ``f`` visits entry ``k`` in cycle ``k``. For an entry with
``on = 1``::

    phase' = (phase + step) mod 65536
    osc_s(f) += (amp * sin10(phase'[15:6])) >>> 9      # s = owner, modulo 65536
    write back the entry with phase'

Entries with ``on = 0`` are written back unchanged. ``osc_s(f)`` starts at 0
in each frame. The sum of frame ``f`` feeds the phasors of frame ``f + 2``;
``osc_s(-1) = 0``.

Antenna table entry (32 bits, 256 entries per antenna): bits 15:0 ``phase``,
bits 27:16 ``gain`` (unsigned), bits 31:28 kept as written.

Phasor of scatterer ``s`` and antenna ``a`` for frame ``f + 1``, with ``t``
the entry ``angle_s`` of antenna ``a``'s table read in frame ``f``::

    theta = (phase_s + osc_s(f-1) + t.phase) mod 65536
    A     = (gain_s * t.gain) >> 13                      # 0 to 2,047
    i     = theta[15:6]
    P_sa  = ((A * cos10(i) + 1024) >>> 11,  (A * sin10(i) + 1024) >>> 11)

``sin10(i) = round(2047 * sin(2 * pi * i / 1024))`` for ``i`` 0 to 1,023,
rounded half away from zero, and ``cos10(i) = sin10((i + 256) mod 1024)``.
The table is generated by the model (the generator is named in the file it
writes).

Bank swap: writing ``CTRL.swap`` sets ``swap_pending``. At the end of cycle 0
of the next frame the active bank toggles and ``swap_pending`` clears. The
host may write only the inactive bank. A write to the active bank is refused
in its launch cycle and sets ``active_write`` (section Host access cycles).

Capture buffer and tap engines
------------------------------

Samples are packed four to a 64-bit word. Word ``w`` of the 256-word ring lies
in macro ``w[0]`` (even or odd) at row ``w[7:1]``. Sample ``x[n]`` reaches the
capture buffer in cycle ``n``, counted from the end of the core reset. Word
``w`` is written in cycle ``4w + 3``, the cycle of its fourth sample, which
goes to the macro straight from the input. Each new word is read back once, in
cycle ``4w + 4``, into a window of the newest four words, which holds it from
cycle ``4w + 6``. The window serves delays 0 to 12. Delays 13 to ``D_MAX`` are
read from the macros.

Output sample ``m`` passes the datapath in these cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - ``m``
     - ``x[m]`` reaches the capture buffer
   * - ``m + 6``
     - each tap engine selects ``x[m - d]`` from the window or its stream
       buffer
   * - ``m + 7``
     - selected sample registered
   * - ``m + 8``
     - sample registered at each of the three rotators
   * - ``m + 9``, ``m + 10``
     - complex multiply, two stages
   * - ``m + 11``, ``m + 12``
     - adder tree, two stages; the rounding constant enters the first
   * - ``m + 12``
     - arithmetic shift and saturation, into the DAC lane's flops
   * - ``m + 13``
     - the DAC lane's flops launch ``y[m]``

The datapath therefore takes 13 cycles at every delay, and the select stage
lies 7 register stages before the DAC flops. With the 6 cycles of the ADC lane
and elastic buffer, ``L`` is 19. ``frame_start`` is 1 in cycle ``64f``, so the
tap engines select with frame ``f``'s parameters in cycles ``64f`` to
``64f + 63``, and frame ``f`` holds output samples ``64f - 6`` to
``64f + 57``. Each tap tags the first sample of a frame. Its rotators take the
frame's phasors and enable when the tag reaches them, and each combiner takes
the frame's shift when the tag reaches its first adder stage. Phasors and
enables may therefore arrive in any cycle of the previous frame except
cycle 0, in which the previous frame's first sample has not yet reached the
rotators.

Each tap engine keeps the last word it used and two stream buffers of four
words, one for the running stream and one for the next frame's. A step of one
sample at a frame boundary is served from the last word used, so it costs no
read. A tap requests a word as soon as its buffer has room for it, up to four
words ahead of the word in use, but only once the word has been written. A
read takes 4 cycles from its grant to the stream buffer (grant, macro read,
register at the macro output, stream buffer), so a word is read at the latest
3 cycles before its first sample is selected. The next frame's stream is
requested from the third cycle after ``next_delay_valid``. The running stream
stops at the word that holds the frame's last sample, unless no new delay has
come.

Each macro's read port is granted every cycle to the read-back of a new word
when one is due, and else to the request that is due earliest. A grant in
cycle ``c`` reads the macro in cycle ``c + 1``, so the read-back of word
``w`` is granted in cycle ``4w + 3``. A tap's request is due in the cycle in
which the first needed sample of its word is selected. The host's request is
due 60 cycles after it is made, and its due time counts down while it waits,
so a host read is served within about one frame. A tap wins a tie, and a tap
granted on a macro is not granted on it again in the next cycle.

A tap computes each request's due count one cycle before it asks. The count
is the number of cycles from then to the select of the word's first needed
sample, and it falls by one in each cycle that the request waits. The grant
margin of a read is its due count in the cycle of its grant. A word granted
in cycle ``c`` is in the stream buffer for a select in cycle ``c + 4``, so a
read needs a grant margin of 5 and misses at 4. The margin that the datapath
unit testbench prints, from a word's arrival in a stream buffer to that
select, is the grant margin less 5. The testbench also checks every tap read
that a select uses. Its due count in the cycle of its grant must equal the
number of cycles from the cycle before the grant to that select, or 63 where
that number is 63 or more. In run slot33u the counts of 14,592 reads at
``N_SCAT`` = 6 and 9,749 at 4 were equal to it.

A tap's request in the cycle after its grant was formed before the tap saw
the grant, and it mostly asks again for the word just granted. The rule keeps
that request from taking a second read. It costs a slot or a cycle in two
cases:

- A slot is left idle when every request for the macro in that cycle comes
  from a tap granted on it in the cycle before. No read waits when those
  requests ask for the words just granted.
- A read waits one cycle when the tap's earliest word on that macro changed
  in the cycle of its grant, so that its next request asks for another word.
  In the datapath unit testbench that word belongs to the running stream,
  whose select in the cycle before made room for it, after a grant to the
  next frame's stream. The request is then due in 15 cycles, 10 more than a
  read needs. If no other tap asks for the macro in that cycle, its slot is
  left idle as well.

In frames 0 to 150 of the datapath unit testbench, before its frames that
withhold grants, the rule delayed 139 reads at ``N_SCAT`` = 6 and 110 at 4,
and left 26 and 4 of their slots idle (run slots32b). In the top-level
testbench it delayed 24 reads at 6 and 42 at 4 in run ``buffer``, and 68 and
49 in the ``delay`` vectors (run slots32f). No delayed request was due in
fewer than 15 cycles. Both runs are probes outside the repository, and no
committed check counts the rule's delays.

Read slots per macro:

.. list-table::
   :header-rows: 1

   * - Use
     - Reads
   * - slots in 8 cycles
     - 8
   * - read-back of new words, in 8 cycles
     - 1
   * - each tap at a steady delay, in 8 cycles
     - 1
   * - spare at ``N_SCAT`` = 6, in 8 cycles
     - 1 (8 a frame)
   * - one tap in a frame whose delay has changed (its 64 samples span at most
       17 words, 9 of them in one macro)
     - 9 a frame
   * - worst frame at ``N_SCAT`` = 6 (8 read-backs, 6 taps of 9, one host
       read)
     - 63 of 64

The worst common step is the second review's case 3: at ``N_SCAT`` = 6 every
tap steps from ``d`` = 105 to ``d`` = 505, with the delays delivered in cycle
16 of frame ``f``, the bound of section Frame timing. The new streams are
requested and granted from cycle ``64f + 19`` and read from cycle
``64f + 20``. The count takes each macro's 45 reads in cycles ``64f + 19``
to ``64f + 63``, before the step takes effect in cycle ``64(f + 1)``. The
read-back of word ``16f + 15`` is granted in cycle ``64f + 63`` and reads in
cycle ``64(f + 1)``, after the window, so the even macro reads back 6 words
in it and the odd macro 5.
In cycle ``64f + 19`` each tap selects sample ``64f - 92``, the first of word
``16f - 23``, and its old stream still needs words ``16f - 19`` to
``16f - 12``, the last word of the frame, 4 in each macro. The new stream
starts at sample ``64f - 447`` in word ``16f - 112``, and its buffer takes
words ``16f - 112`` to ``16f - 109``, 2 in each macro. The taps step alike
and ask for each word in the same cycle, so one read serves all six (section
Capture buffer at six taps).

.. list-table::
   :header-rows: 1

   * - Reads in cycles ``64f + 19`` to ``64f + 63``, ``N_SCAT`` = 6
     - Even macro
     - Odd macro
   * - read-backs of words ``16f + 4`` to ``16f + 14``
     - 6
     - 5
   * - old streams, 4 words of each macro, each read serving six taps
     - 4 (24 tap reads)
     - 4 (24 tap reads)
   * - new streams, 2 words of each macro, each read serving six taps
     - 2 (12 tap reads)
     - 2 (12 tap reads)
   * - macro reads, against 45 slots
     - 12
     - 11
   * - read-backs and tap reads
     - 42
     - 41

Every tap enters frame ``f + 1`` with its full lead of four words. The even
macro has 33 slots to spare and the odd macro 34, of which a host read may
take one. The testbench's host took at most one (run slot33u). In the cycle
after each shared grant the six taps' requests on that macro are masked, so 6
of each macro's idle slots follow a grant. Each masked request asks for the
word just granted, and no read waits. The least grant margin is 15 cycles
(run slot33u). It falls on an old stream, and the new streams' reads are
granted 45 cycles or more ahead (run slots32b, a probe outside the
repository).

At four taps (``turaco_rte``) one read serves one tap, and the four reads of
a word take turns. The even macro then also reads word ``16f - 20`` for
three taps in the window. Its reads take the read cycles ``64f + 18``,
``64f + 19``, ``64f + 21`` and ``64f + 22``, around the read-back of word
``16f + 4`` in cycle ``64f + 20``.

.. list-table::
   :header-rows: 1

   * - Reads in cycles ``64f + 19`` to ``64f + 63``, ``N_SCAT`` = 4
     - Even macro
     - Odd macro
   * - read-backs of words ``16f + 4`` to ``16f + 14``
     - 6
     - 5
   * - old streams, ``16f - 20`` for three taps and 4 words of each macro
       per tap
     - 19
     - 16
   * - new streams, 2 words of each macro per tap
     - 8
     - 8
   * - total, against 45 slots
     - 33
     - 29

Every tap enters frame ``f + 1`` with its full lead, and the least grant
margin is 11 cycles. At each size the datapath unit testbench holds the
table of that size in each of its 5 frames of this step (run slot33u). It
counts each macro's reads at the macro's pins in the read cycles above, with
the host's reads apart, and checks that every read serves exactly one
read-back, one host read or one tap grant, shared or not. The read-backs,
the macro reads, the read-backs and tap reads together, the lead of four
words and the least grant margin must equal the figures here. The split
between old and new streams is not held. It comes from run slots32b, a probe
outside the repository.

The RTL delivers the delays in cycle ``N_SCAT`` + 4, 10 in ``turaco_rte6``
and 8 in ``turaco_rte`` (section Frame timing). The new streams are then
requested from cycle ``64f + 13`` (``64f + 11`` in ``turaco_rte``), and the
window holds 51 reads of each macro (53). A read-back takes its slot first,
and else the request due earliest wins. The new streams' requests are due in
frame ``f + 1``, after every read of the old streams. The earlier cycles
therefore hold the old streams' reads of those cycles and free slots for the
new streams, and take no slot from the reads counted above. The datapath unit
testbench, with case 3's delays in the RTL's cycle, holds the read-backs,
the macro reads and the tap reads in all of this table in the same way (run
slot33u). The split between old and new streams comes from run slots32c, a
probe outside the repository:

.. list-table::
   :header-rows: 1

   * - Reads in cycles ``64f + 13`` (``64f + 11``) to ``64f + 63``
     - ``turaco_rte6``, even
     - ``turaco_rte6``, odd
     - ``turaco_rte``, even
     - ``turaco_rte``, odd
   * - slots
     - 51
     - 51
     - 53
     - 53
   * - read-backs
     - 6
     - 6
     - 7
     - 6
   * - old streams
     - 5 (30 tap reads)
     - 5 (30 tap reads)
     - 23
     - 20
   * - new streams
     - 2 (12 tap reads)
     - 2 (12 tap reads)
     - 8
     - 8
   * - macro reads
     - 13
     - 13
     - 38
     - 34

The least grant margin is again 15 cycles at six taps and 11 at four. The
benches measure smaller margins where the slots are under more pressure, and
none comes near a miss:

.. list-table::
   :header-rows: 1

   * - Case
     - Least grant margin, 6 taps; 4 taps
     - Held by the testbench
     - Run
   * - case 3 at the bound and at the RTL's delivery cycle, each step
     - 15; 11 cycles
     - equal
     - slot33u
   * - datapath unit testbench, case-3 frames, with the steps back from 505
       to 105 (printed margin 9 and 5 cycles)
     - 14; 10 cycles
     - equal
     - slot33u
   * - datapath unit testbench, steps of hundreds
     - 10; 9 cycles
     - at least
     - slot33u
   * - datapath unit testbench, distinct delays in phase
     - 6; 9 cycles
     - at least
     - slot33u
   * - datapath unit testbench, random delays
     - 9; 10 cycles
     - at least
     - slot33u
   * - top-level testbench, run ``buffer`` with the slot steps, probe
     - 13; 10 cycles
     - no
     - slots32f
   * - top-level testbench, ``delay`` vectors with case 3, probe
     - 11; 10 cycles
     - no
     - slots32f
   * - slot-pressure cases with shared reads, scratch bench
     - 6 cycles at six taps
     - no
     - mut30b
   * - a read that misses
     - 4 cycles
     - not a case
     - the read timing above

Run slot33u is the datapath unit testbench as the unit bench runs it, and
once more with case 3's delays in the RTL's cycle. Case 3 fixes its delays
and their delivery cycle, and the host is the one drawn input in its frames.
A host read wins a slot only when every waiting tap read is due later than
the host's count, so the least margins there must equal their figures. The
other stages draw their delays, and their least margins must be at least
their figures. Runs slots32b and slots32f are probes outside the repository.
Run slots32b, a copy of the datapath unit testbench, split the grants by
stream and counted the rule's delays. Run slots32f, a copy of the top-level
testbench, recorded the due count of every grant. The top-level testbench
sees the block only at its pins, where no grant shows, so no check holds its
margins.

A tap misses when the word that holds the sample it must select is not in
its stream buffer. It then selects zero for that sample and for every later
sample that it takes from the same word, up to the word's last sample, also
when that sample is the first of the next frame. The stream does not stop or
slip. The tap takes the next word from its buffer as usual, so one missing
word costs 1 to 4 samples, and the read of the missing word is dropped when
it returns. A tap that serves its delay from the window (0 to 12) never
misses.

In each antenna sum the missing tap's term is zero for those output samples.
The other taps' terms, the rounding, the shift and the saturation count are
unchanged, so the DAC lanes carry the sum of the other enabled taps. Each
missed select raises the tap's miss output for one cycle, the cycle after the
select, also for a disabled tap and for a sample before the first stored
one. The taps' outputs are ORed into ``STATUS.tap_miss`` (bit 6), which stays
set until you write 1 to it or the core resets. It counts no misses and names
no tap.

No case in this specification may set ``tap_miss``. The top-level testbench
fails on it at every STATUS read, and reads STATUS at the end of every run and
before every reset. The datapath unit testbench withholds reads from one tap
at a time and checks these outputs.

The oldest sample is read before its overwrite. At ``D_MAX`` the first needed
sample of word ``w`` is selected in cycle ``T = 4w + 1011 + j``, where ``j``
is its place in the word (0 to 3, above 0 only after a frame boundary). The
word is read by cycle ``T - 3``, and its row is rewritten with word
``w + 256`` in cycle ``4w + 1027``, a read in that cycle still returning the
old word. The margin is therefore ``19 - j`` cycles, at least 16, and grows
by one cycle for each sample of delay below ``D_MAX``.

Samples stored since reset: the capture buffer counts the samples received
since the core reset ended, saturating at 1,024. In cycle ``c`` the count is
``c`` until it saturates. A tap selects zero in place of ``x[n]`` for every
``n`` below 0, that is while ``d + 6`` exceeds the cycle of its select, so
the macros' contents from before the reset never reach the DAC lanes.

Elastic buffer
--------------

The ADC lane captures a sample on each adc_fclk edge: on the rising edge the
first of a pair, on the falling edge the second. Each pair (32 bits, first
sample in bits 15:0) is written into an 8-entry FIFO on the next rising edge.
The write pointer is Gray coded and synchronised into core_clk by two flops.

The read side is idle after reset, after ``CTRL.recentre`` and after an
overflow or underflow. It starts at the fourth move of the synchronised write
pointer after the cycle in which it went idle, with the newest entry, the one
that this move brought. So the first pair that it stores is the third or
fourth written after it went idle, by the adc_fclk phase. It then reads one
sample a cycle (first sample of a pair first) and keeps that offset from the
synchronised write pointer. While idle it outputs zeros.

.. list-table::
   :header-rows: 1

   * - Flag
     - Set when
   * - ``eb_overflow``
     - the synchronised write pointer is 7 or more entries ahead of the read
       pointer
   * - ``eb_underflow``
     - the read side needs an entry the synchronised write pointer has not
       passed
   * - ``eb_stall``
     - the synchronised write pointer has not moved for 16 core_clk cycles
       while the read side runs or waits to start

Overflow and underflow set their flag and return the read side to idle. A
stall sets its flag; the read side returns to idle and waits for the pointer
to advance four entries, once. It does not restart in a loop.

From the ADC pins to the read register a sample takes 5 cycles plus the time
from the pair's write edge to the first core_clk edge that samples the new
pointer, which is up to 1 cycle. The unit testbench measured 5.03 to 6.00
cycles over 17 clock phases. The start waits one cycle after the fourth
pointer move, so that a pointer bit resolved a cycle late in the synchroniser
never meets a read of its entry. In the layout the write pointer's
clock-to-output and wire delay add to that time, so at the worst phase the
stage can take a few tens of ps over 6 cycles. The spare cycle of the latency
budget covers it: the testbench measured ``L`` = 19 at every phase it tried.

Latency at the pins
~~~~~~~~~~~~~~~~~~~

``L`` counts core_clk edges in the RTL. The requirement counts from the ADC
pin to the DAC pin, so it also holds the clock insertion, the crossing and
the DAC lane's output path. ``make latency`` measures it on the final layout
in a timed gate-level simulation of the final netlist, with the SDF of SS and
of FF (late values, written one corner a session), at 48 adc_fclk phases
33.4 ps apart. Latency runs from the adc_fclk edge at the pin that captures a
marker sample to the last bit of a DAC lane settling to its echo, worst lane.

.. list-table::
   :header-rows: 1

   * - Run (closure1 layout)
     - Worst
     - Cycles
     - Best
   * - RTL, no delays
     - 15.208 ns
     - 19
     - 14.439 ns (19)
   * - SS
     - 15.667 ns
     - 20
     - 14.875 ns (19)
   * - FF
     - 15.439 ns
     - 20
     - 14.665 ns (19)

The limit is 20 cycles (16.0 ns), and the worst is 15.667 ns at SS. Between
two phases of the sweep the latency can rise by at most one step, so the
worst at SS lies below 15.700 ns. At every phase the layout adds 0.36 ns at SS
and 0.20 ns at FF for the DAC lane's clock insertion, clock-to-output and
output path. The write pointer's delay also moves the phase at which the
synchroniser takes one core_clk edge later, to adc_fclk edges 84 to 117 ps
before a core_clk edge at SS (17 to 50 ps at FF). At those phases the elastic
buffer stage takes more than 6 cycles and the latency 19.56 cycles, which is
20 cycles rounded up, where ``L`` is 19. The spare cycle of the budget is
then used. Rising- and falling-edge samples have the same latency. The SDF
holds no OCV derate, which at SS would add about 20 to 30 ps to the 0.36 ns.

DAC lanes
---------

Each lane drives its 20 data bits from flops on core_clk's rising edge, and
its forwarded clock from a divider flop on core_clk's falling edge, so every
clock edge falls midway between data changes. The DAC samples on both edges
of ``dac_fclk``. During the core reset the data are 0 and ``dac_fclk`` is
held at 0. The first rising edge of ``dac_fclk`` after reset samples the data
launched in cycle 0.

Lane test pattern
~~~~~~~~~~~~~~~~~

From release 1.1, ``LANE_TEST`` bit ``a`` puts DAC lane ``a`` into test
pattern. The pattern lets you check the wiring between the block and the
DAC, and the DAC's choice of clock edge, with no echo programmed. From
release 1.2, ``LANE_TEST`` bit 3 ``mark`` replaces the words of every lane
in test pattern with marked codes (see Marked codes).

- Lane ``a`` drives ``dac<a>_i`` = ``dac<a>_q`` = 0x333 on the data
  launched at the start of every even cycle and 0x0CC on every odd cycle.
  Cycles count from cycle 0, the first cycle after the core reset.
- Every bit toggles at every data change. A rising ``dac_fclk[a]`` edge
  samples the data of an even cycle, so a DAC that captures 0x0CC on a
  rising edge uses the wrong edge.
- An I/Q swap or a reversed bus leaves both words unchanged, so those
  wiring faults cannot mask a wrong edge.
- The pattern's phase is the cycle parity, which also sets the forwarded
  clock's divider. It never depends on the cycle of entry.

A write performed in cycle ``c`` takes effect from cycle ``c + 1``, as every
register write does. Entry and exit happen at the first even cycle at or
after ``c + N``, with ``N`` = 2. A write performed in an even cycle ``c``
therefore acts at ``c + 2``, and one in an odd cycle at ``c + 3``.

The boundary is even because the pattern's phase is fixed by the cycle
parity. An odd boundary would start the pattern with 0x0CC on a falling
edge and split a ``dac_fclk`` period between echo and pattern. At an even
boundary each ``dac_fclk`` period carries either one echo pair or the pair
0x333, 0x0CC, and the first pattern word falls on a rising edge. With
``N`` = 2 the lane reads the new value in cycle ``c + 1``, its first cycle
in effect, for the data launched at the start of ``c + 2``, so no stage is
added.

The echo path runs on under the pattern. ``SAT_COUNT`` of antenna ``a``
counts the combiner's saturations exactly as without the pattern, while the
lane shows the pattern. The other lanes are untouched. A core reset clears
``LANE_TEST``, the pattern state and the mark state. During the reset the
data are 0, and after it every lane carries echoes.

No stage is added, by the pattern or by the mark. Latency, lane timing and
throughput are those of release 1.0.

Marked codes
^^^^^^^^^^^^

The pattern of release 1.1 is blind to an I/Q swap and a reversed bus by
design, so those faults cannot mask a wrong ``dac_fclk`` edge. Once the edge
is right, bring-up needs to find those wiring faults. The marked codes show
them.

- ``mark`` is ``LANE_TEST`` bit 3, RW, reset 0, cleared by the core reset.
  Bits 31:4 read 0 and ignore writes. ``LANE_TEST`` reads back bits 3:0.
- The marked codes are I_m = 0x332 and Q_m = 0x331. While a lane's mark
  state is set, the lane in test pattern drives I_m on ``dac<a>_i`` and
  Q_m on ``dac<a>_q`` on the data of every even cycle, and their
  complements 0x0CD and 0x0CE on every odd cycle.
- An unmarked lane in test pattern keeps 0x333 and 0x0CC on both buses. A
  lane not in test pattern carries echoes whatever ``mark`` is.

The codes meet these properties.

- I_m differs from Q_m and from the complement of Q_m.
- Each differs from its own bit reversal and from the other's.
- Neither is 0x333 or 0x0CC, so a marked word is never taken for an
  unmarked one.

Each code clears one bit that 0x333 sets, I_m bit 0 and Q_m bit 1. No code
may be 0x333, so one bit each is the smallest change that meets the
properties.

The table gives the pair (I, Q) that a rising ``dac_fclk[a]`` edge captures
at the converter under each fault alone and under each pair of faults.

- Wrong edge: the rising edge samples the odd cycle's words, the
  complements.
- I/Q swap: the converter's I input gets the Q bus and its Q input the I
  bus.
- Reversed I bus: bit ``k`` of the converter's I input gets bit ``9 - k``
  of the word on its wires. Reversed Q bus likewise.

In a pair with the swap, the swap is applied first. A reversed I bus then
reverses the Q word, which the swap brings to the converter's I input.
Applied the other way round, swap and reversed I bus would give the pair of
swap and reversed Q bus. The complement commutes with the swap and the
reversals, so the wrong edge has no order.

.. list-table::
   :header-rows: 1

   * - Faults
     - I
     - Q
   * - none (right)
     - 0x332
     - 0x331
   * - wrong edge
     - 0x0CD
     - 0x0CE
   * - I/Q swap
     - 0x331
     - 0x332
   * - reversed I bus
     - 0x133
     - 0x331
   * - reversed Q bus
     - 0x332
     - 0x233
   * - wrong edge, I/Q swap
     - 0x0CE
     - 0x0CD
   * - wrong edge, reversed I bus
     - 0x2CC
     - 0x0CE
   * - wrong edge, reversed Q bus
     - 0x0CD
     - 0x1CC
   * - I/Q swap, then reversed I bus
     - 0x233
     - 0x332
   * - I/Q swap, then reversed Q bus
     - 0x331
     - 0x133
   * - reversed I bus, reversed Q bus
     - 0x133
     - 0x233

Each of the 11 entries differs from the right pair and from every other
entry, so the captured pair names the fault or the pair of faults. The five
cases of three or four faults also give pairs of their own.

Each lane takes ``mark`` into its own mark state through the same parity
select as its pattern state::

    mark_select = odd cycle ? mark : mark_state
    mark_state <= mark_select      (cleared by the core reset)

An odd cycle computes the data of an even cycle. A change of ``mark``
therefore acts at the first even cycle at or after ``c + 2``, the entry and
exit rule with ``N`` = 2, and a ``dac_fclk`` period never carries half of
each code.

- A lane that enters with ``mark`` set starts marked. Its first word is
  0x332 on I and 0x331 on Q.
- One write that sets bits 2:0 and bit 3 acts at one boundary. The lanes
  enter marked.
- ``mark`` changed while a lane is in test pattern changes its words at the
  boundary. The lane stays in the pattern.
- ``mark`` set while a lane is not in test pattern changes nothing at its
  pins until it enters.

At a mark boundary the bits in which the marked codes differ from 0x333
and 0x0CC, I bit 0 and Q bit 1, keep their level for one data change. For
example an odd cycle carries 0x0CC on I and the next even cycle, marked,
0x332, so I bit 0 stays 0. Every other bit toggles at every data change, as
without the mark.

``ID`` of ``turaco_rte`` reads 0x52544503 from release 1.2 on. Release 1.1
read 0x52544502 and release 1.0 0x52544501. ``turaco_rte6`` reads 0x52543601.

Register port
-------------

An access starts on a rising ``reg_req`` seen at a reg_clk edge. ``reg_we``,
``reg_addr`` and ``reg_wdata`` must be held until ``reg_ack``. ``reg_ack`` is
high for one reg_clk cycle, with ``reg_rdata`` valid in that cycle.
``reg_req`` must be low for at least one reg_clk cycle between accesses, so an
acknowledge never repeats an access. An access is outstanding up to and
including the edge at which the host sees ``reg_ack``, and a rise of
``reg_req`` while an access is outstanding starts nothing, so two accesses
start at least 5 reg_clk cycles apart. An access whose starting edge falls in
cycle ``c`` reaches the core in cycle ``c + 5``, or ``c + 6`` where the
synchroniser resolves a cycle late, whatever its address. Counting the
starting edge as edge 0, the host sees ``reg_ack`` at edge 4 for a register,
at edges 4 to 9 for ``CTRL`` with ``swap`` at 1, which waits for the swap, at
edge 5 at the latest for a trajectory bank, 6 for an antenna table, 10 for
the capture buffer and 15 for an oscillator entry. The edge detector's history is 0 after
the reg_clk reset, so a ``reg_req`` that is high when that reset ends starts a
new access (second review, case 1). A write interrupted by a reset may
therefore be performed twice. The port takes no access until the core reset
has also ended.

Register map
------------

Addresses are 32-bit word addresses. Unmapped addresses read 0, ignore writes
and set the flag ``unmapped``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ``ID``
     - R
     - ``turaco_rte`` 0x52544503 from release 1.2 (release 1.1 read
       0x52544502, release 1.0 read 0x52544501); ``turaco_rte6`` 0x52543601
   * - 0x0001
     - ``CTRL``
     - W
     - bit 0 ``recentre``, bit 1 ``swap``; writing 1 acts, reads 0
   * - 0x0002
     - ``STATUS``
     - R, W1C
     - see below
   * - 0x0003
     - ``SCAT_EN``
     - RW
     - bits ``N_SCAT``-1:0, bit ``s`` enables scatterer ``s``
   * - 0x0004
     - ``SHIFT``
     - RW
     - bits 3:0, 7:4, 11:8: shift of antennas 0, 1, 2
   * - 0x0005
     - ``FRAME``
     - R
     - frames since the core reset, 32 bits
   * - 0x0006
     - ``LANE_TEST``
     - RW
     - bits 3:0. Bit ``a`` of bits 2:0 puts DAC lane ``a`` into test
       pattern, bit 3 ``mark`` selects the marked codes (see Lane test
       pattern). Reset 0. Bits 31:4 read 0. An access sets no ``unmapped``
   * - 0x0008 to 0x000A
     - ``SAT_COUNT0..2``
     - R, write clears
     - saturations of antenna 0 to 2, 16 bits, saturating
   * - 0x0010 + s
     - ``START_s``
     - RW
     - bits 9:0: first segment of scatterer ``s``, for ``s`` below
       ``N_SCAT``. 0x0010 + ``N_SCAT`` and the addresses after it to 0x002F
       are unmapped
   * - 0x0030
     - ``STAGE``
     - RW
     - high half of a 64-bit macro word
   * - 0x1000 to 0x13FF
     - bank A
     - RW
     - trajectory segments, 64 bits
   * - 0x1400 to 0x17FF
     - bank B
     - RW
     - trajectory segments, 64 bits
   * - 0x1800 to 0x183F
     - oscillators
     - RW
     - oscillator entries, 64 bits
   * - 0x1C00 to 0x1CFF, 0x1D00, 0x1E00
     - antenna tables 0, 1, 2
     - RW
     - 32 bits
   * - 0x2000 to 0x20FF
     - capture buffer
     - R
     - capture words, 64 bits; a write is refused and sets ``unmapped``

``STATUS`` bits: 0 ``eb_overflow``, 1 ``eb_underflow``, 2 ``eb_stall``,
3 ``unmapped``, 4 ``delay_clamped``, 5 ``active_write``, 6 ``tap_miss``
(sticky, write 1 to clear); 8 ``eb_running``, 9 ``active_bank`` (0 = A),
10 ``swap_pending`` (read only).

64-bit words: to write, write ``STAGE`` with bits 63:32, then the window
address with bits 31:0; the word is written whole. To read, read the window
address, which returns bits 31:0 and loads bits 63:32 into ``STAGE``, then
read ``STAGE``.

Host access to a macro waits for a free slot. Trajectory accesses of either
bank are launched in cycles ``N_SCAT`` + 1 to 63 (section Host access
cycles), capture-buffer reads go behind the read-back and the taps, and
antenna-table accesses are launched outside the table reads of cycles 5 to
4 + 3 x ``N_SCAT`` (section Antenna tables). An oscillator access rides the
sweep: it waits for the next cycle 0, then a write to entry ``k`` replaces
its write-back data when the sweep reaches ``k``, and a read returns that
write-back data. The motion engine takes an oscillator access for the next
sweep in cycle 63, and it sees an access from the cycle after its arrival.
An oscillator access that arrives in cycles 0 to 62 of frame ``f`` therefore
acts in the sweep of frame ``f + 1``, whatever ``k`` is, and one that arrives
in cycle 63 in the sweep of frame ``f + 2``. Section Register port gives the
reg_clk edge of each access's acknowledge.

Clocks, crossings and resets
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 801.282 ps
     - port, west
   * - ``adc_fclk``
     - 1,602.564 ps, both edges used
     - port, south; asynchronous
   * - ``dac_fclk0..2``
     - 1,602.564 ps
     - generated from core_clk's falling edges, on ports ``dac_fclk[0..2]``
   * - ``reg_clk``
     - 10 ns
     - port, north; asynchronous

Crossings, each through a synchroniser wrapper of two flops:

* adc_fclk to core_clk: Gray write pointer; FIFO words qualified by it.
* core_clk to adc_fclk: none. The write side runs free; recentring is done on
  the read side.
* reg_clk to core_clk: request toggle; write flag, address and data qualified.
* core_clk to reg_clk: acknowledge toggle; read data qualified; core reset
  state (the port waits for it).
* ``rst_n`` into each domain.

Resets: ``rst_n`` is synchronised into each domain by two flops. Every flop
resets synchronously. The minimum pulse is 3 reg_clk cycles (30 ns) with all
clocks running. A domain leaves reset up to three of its own cycles after
``rst_n`` rises. The macros are not cleared; the sample count above keeps
stale samples from the DAC lanes.

Scan: 8 chains, 6 on core_clk, 1 on adc_fclk, 1 on reg_clk. Falling-edge flops
lead their chain. ``ce`` and write enables of every macro are held inactive
while ``scan_en`` is 1. Scan ports stand in the RTL with ``scan_out`` tied low
and are stitched after the first global placement.

Floorplan
---------

The outline follows from the synthesised area and the starting utilisation
of 52% (requirements, Interfaces and floorplan). The figures below are from
the first synthesis at ``N_SCAT`` = 4 and the layout route4. From release
2.0 the flow sets this outline outright (``DIE_AREA`` and ``CORE_AREA``), so
that a respin keeps the die, rows, pins and macro places that the top has
taken; the 2.0 synthesis fills 52.21% of the core (layout check, run resp1).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - macros
     - 8 x 702.2 + 2 x 280.9 + 3 x 351.1 + 234.1 = 7,467 um2
   * - cells at synthesis
     - 6,818 um2 (47,228 cells as sign-off counts them)
   * - core at 52%
     - (7,467 + 6,818) / 0.52 = 27,471 um2; built 170.9 x 162.0 um
       (27,679 um2), height over width 0.95
   * - die
     - 175.0 x 166.4 um, aspect 1.05, a 2 um margin on each side
   * - utilisation after routing
     - 57.6% (8,326 um2 of cells and 7,467 um2 of macros)

The macros are placed by script from the data flow. The eight trajectory
macros form one block of two rows at the north-west corner: bank A above,
bank B 1.08 um below it so that the router can reach the top pin of each
bank B macro. Each row is two mirrored pairs that face an 8 um pin channel.
The three antenna tables and the oscillator file form one row of two
mirrored pairs at the north-east, flush with the north edge. The register
port's pins lie between the two blocks. The capture-buffer pair faces one
channel at the south centre, 12 um above the ADC lane, with the elastic
buffer below it. The pin channels are kept free of cells for the hold
buffers at the macro inputs.

Pins, by edge:

* South, west to east: DAC lane 0, DAC lane 1, the ADC lane (its clock at
  the die centre), DAC lane 2. Each lane's pins are contiguous with its clock
  in the middle.
* North: the register port.
* West: ``core_clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``.

The lane flops (32 ADC capture flops, 20 data flops and the divider of each
DAC lane) are held in regions within about 1 um of their pins.

Where the units landed
~~~~~~~~~~~~~~~~~~~~~~

The placement picture by unit (``runs/placement_units.png``, written by
``make units`` from the final layout of run closure1) shows each unit's cells
in its own colour. The netlist is flat, so 9,753 cells are assigned by their
names and the rest by the registers that they feed or, failing that, by their
driver.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Final layout
   * - trajectory block
     - north-west, two rows
     - as planned, x 2.1 to 84.9 um, y 79.1 to 164.2 um
   * - antenna tables, oscillator file
     - north-east, flush with the north edge
     - as planned, x 123.5 to 172.9 um
   * - register port
     - north centre, between the macro blocks
     - as planned, x 90 to 114 um, y 141 to 157 um, with the CSR block just
       south
   * - capture buffer, elastic buffer, ADC lane
     - south centre, above the ADC pins
     - as planned. The macro pair stands at x 75.1 to 99.8 um, and the
       elastic buffer and ADC lane lie under it over the ADC pins
   * - motion engine
     - between the trajectory block and the tables
     - the stepper east of and below the trajectory block, the oscillator
       sweep and phasor unit below the tables
   * - tap engines
     - around the capture buffer
     - the south 60% of the core. Each tap is split: its stream buffers lie
       beside the capture buffer, and each of its three rotators beside the
       combiner that it feeds
   * - antenna combiners
     - each above its own DAC lane's pins
     - not as planned. Combiner 0 lies at the south edge over DAC lane 2's
       pins, combiner 1 on the east side (y 35 to 58 um), combiner 2 at the
       centre east (y 77 to 98 um)
   * - DAC lanes
     - at their pins
     - as planned, the flops in the bottom rows over their pins

The placer put each combiner where its 168 input bits from the rotators are
shortest, not over its 20 output pins. A combiner's output register therefore
drives its DAC lane's flops over 85 to 122 um (between the means of the two
groups of registers). That path has a whole core_clk cycle and no logic, and
the lane flops stay at their pins, so the DAC window is not affected. The
worst setup slack of the design (+26.9 ps at SS, sign-off) is not on it.

The worst setup path at SS in the functional mode is in tap engine 0's
complex multiply, the first stage for antenna 2, from
``rotator_sample[42]`` to ``product_ii[55]``. It spans 14.3 um from start to
end, and its pins fit a 5.6 x 10.0 um box, so its delay is logic, not wire.
The router's timer reads +21.7 ps on it where sign-off reads +26.9 ps with its
own extraction. Each of the twelve buses from a tap to a combiner is 42 bits
(``product_re`` and ``product_im``), so each combiner takes 168 bits. The
longest, tap engine 3 to combiner 2, spans 29.1 um from a product flop to its
farthest load, in a 33.5 x 17.3 um box, with 45.4 ps of slack at SS. The
worst slack on any of these buses is 34.5 ps.

Routing uses M2 to M7. The top keeps a third of M7's tracks: vertical bands
7.68 um wide every 23.04 um, which leave 35.1% of the M7 tracks free of
signal and supply.

Power grid: M1 and M2 rails, M5 and M6 straps at a 2.7 um pitch (M5 over
every macro), and two M7 strap pairs in each 23.04 um band period, between
the bands. The block's supply pins are the M7 straps. Static IR drop is
judged with feed points every 20 um along each M7 strap, where the top's M8
straps at a 20 um pitch would cross them, with the SRAM power of the
requirements. The drop is 2.13% on VDD and 2.67% on VSS against 3% per rail.
The top must budget its own drop on top of this, since the drops add.

Clock plan
----------

core_clk enters on the west. The tree is built from LVT buffers (BUFx4f to
BUFx12f) with its wires priced on M5. The SRAM clock pins hang on copies of
the nearest leaf buffers, placed at each macro, so they share the register
tree. The tree's mean arrival is 212.6 ps at SS (the architecture planned
about 280 ps), which leaves room under both insertion limits. From release
2.0 a memory clock gate takes the place of that copy at 13 macros: the gate
stands at its macro's clock pins and hangs on the input net of the nearest
leaf buffer (section Memory clock gates). From release 3.3 both parts give
each gate pair, the lone gate and the ungated macro a clock buffer of their
own, on the tree net and of the cell that their measured arrival chooses
(``MACRO_CLOCK_DRIVERS`` = own), and ``turaco_rte``'s tree takes BUFx8 and
BUFx12f only, which keeps its leaves at about 40 sinks and its logic power
within the goal (review table, section Release 3.3, R5). The table gives
route4; release 2.0 is in section Release 2.0, release 3.3's figures are in
the integration notes.

.. list-table::
   :header-rows: 1

   * - Figure (route4)
     - SS
     - FF
     - Limit
   * - core_clk insertion, latest flop
     - 274.9 ps
     - 164.6 ps
     - 350 ps
   * - core_clk skew
     - 62.4 ps
     - 40.6 ps
     - 80 ps
   * - dac_fclk insertion, worst lane
     - 375.9 ps
     - 213.4 ps
     - 420 ps
   * - forwarded clock spread
     - 15.0 ps
     - 7.1 ps
     - 100 ps
   * - ADC data minus clock delay, worst bit
     - -43.7 ps
     - -24.5 ps
     - +-100 ps

The 63 DAC lane outputs, data and forwarded clock alike, are built from the
same fixed cells (flop, inverter, port buffer), so each lane's data and clock
paths match and the three forwarded clocks track each other. The divider flop
toggles on core_clk's falling edge, so its edges fall midway between data
changes. The 32 ADC capture flops hang on a short branch of two buffers from
the adc_fclk pin, which balances their clock against the data from the pins.
reg_clk has its own small tree.

Memory clock gates
------------------

Release 2.0 gates the clocks of 13 of the 14 macros to save power. Each gate
is the kit's integrated clock gate ``ICGx8DC_ASAP7_75t_R``, instantiated as
``u_clock_gate`` (module ``clock_gate``) in the macro's RAM wrapper. Its latch
is open while the clock is low, and ``GCLK`` is the clock ANDed with the
latched enable. Function, register map and ``ID`` (0x52544503) stay as in
release 1.2.

.. list-table::
   :header-rows: 1

   * - Macros
     - Wrapper
     - Clock pins
     - Gate enable
     - Gates
   * - trajectory macros 0 to 7
     - ``ram_1rw_256x64``
     - ``clk``, gated
     - ``ce & ~scan_en``
     - 8
   * - antenna tables 0 to 2
     - ``ram_1rw_256x32``
     - ``clk``, gated
     - ``ce & ~scan_en``
     - 3
   * - capture files 0 and 1
     - ``ram_1r1w_128x64``
     - ``rclk`` and ``wclk`` on one net, gated
     - ``(ren | wen) & ~scan_en``
     - 2
   * - oscillator file
     - ``ram_1r1w_64x64``
     - ``rclk`` and ``wclk`` on core_clk, not gated
     - none
     - 0

The 13 gates drive 15 of the 17 macro clock pins. The oscillator file reads
an entry and writes one back in every cycle of the sweep, so a gate there
would save nothing (see the duty table below).

Gate cell
~~~~~~~~~

The macros limit the slew at their clock pins to 227 ps. The x1 gate that
synthesis infers gives about 237 ps at TT and 385 ps at SS into a 25 fF macro
clock pin, past that limit. The x8DC gives about 33 ps and 53 ps. These are
the architecture's figures. Each wrapper therefore instantiates the x8DC by
name.

Edge rule
~~~~~~~~~

The gate enable is the wrapper's masked enable, the same signal that drives
the macro's own ``ce_in`` (or ``ren_in`` and ``wen_in``). An enable that its
flop raises after edge N is latched while the clock is low and lets edge
N + 1 through, the edge at which the macro's own enable acts, as in release
1.2. A gated macro therefore sees exactly the edges at which it reads or
writes, with the same addresses and data as before, and no edge at which it
is idle.

Capture files
~~~~~~~~~~~~~

One gate drives the joined ``rclk`` and ``wclk`` net of each capture file. It
opens when either port is enabled. A read and a write of one row at one edge
therefore see one clock edge, and the read returns the old word, which the
overwrite margin of the capture buffer relies on (section Capture buffer and
tap engines). The next read of that row returns the new word.

Scan shift
~~~~~~~~~~

In shift ``scan_en`` is 1, so every gate enable is 0 and the gated macros get
no clock. The gate's test enable ``SE`` is tied low. The scan step after the
floorplan joins the test enables of the clock gates that synthesis infers to
``scan_en``, and leaves the memory gates out, so that shift cannot open them.
The oscillator file keeps its clock in shift, with its enables held low as
before.

Duty of the macro clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the share of core_clk cycles in which each pin's enable is
high in the workload run of the top-level testbench (``+test=workload`` at
801.282 ps). It comes from run duty1 (``make duty``, 2026-12-26). The window
runs from the rising edge that ends cycle 0 after the first core reset to the
last edge of the run. It holds 104,365 cycles, 501 of them in the 13 resets of
the phase sweep. The release 1.2 RTL gave the same count at every pin. In the
release 2.0 RTL each gated pin got one clock pulse per cycle of its gate
enable, and each oscillator pin one per cycle.

.. list-table::
   :header-rows: 1

   * - Macro
     - Pin
     - Enable
     - Cycles high
     - Duty
   * - trajectory macro 0
     - ``clk``
     - ``ce``
     - 61
     - 0.06%
   * - trajectory macros 1 to 3
     - ``clk``
     - ``ce``
     - 0 each
     - 0%
   * - trajectory macro 4
     - ``clk``
     - ``ce``
     - 2,414
     - 2.31%
   * - trajectory macros 5 to 7
     - ``clk``
     - ``ce``
     - 0 each
     - 0%
   * - antenna tables 0 to 2
     - ``clk``
     - ``ce``
     - 2,445 each
     - 2.34%
   * - capture file 0
     - ``rclk``
     - ``ren``
     - 29,681
     - 28.44%
   * - capture file 0
     - ``wclk``
     - ``wen``
     - 12,986
     - 12.44%
   * - capture file 0
     - gate
     - ``ren | wen``
     - 40,701
     - 39.00%
   * - capture file 1
     - ``rclk``
     - ``ren``
     - 29,636
     - 28.40%
   * - capture file 1
     - ``wclk``
     - ``wen``
     - 12,974
     - 12.43%
   * - capture file 1
     - gate
     - ``ren | wen``
     - 40,608
     - 38.91%
   * - oscillator file
     - ``rclk``
     - ``ren``
     - 104,365
     - 100.00%
   * - oscillator file
     - ``wclk``
     - ``wen``
     - 103,835
     - 99.49%

The workload's segments lie in the first 256 indexes of each bank, so only
trajectory macros 0 and 4 are clocked in it. In each frame the stepper reads
one row of the active bank per enabled scatterer, so its reads hold a
trajectory macro's duty at or below ``N_SCAT`` / 64 (6.25% at ``N_SCAT`` = 4,
9.38% at ``N_SCAT`` = 6) for any trajectories. Host accesses add to that.
Each capture file's gate is open in about two cycles of five. No gated pin
has its enable high in most cycles.

Size
----

``N_SCAT`` of ``turaco_rte`` is set from the first synthesis count to come
nearest 50,000 cells (requirements, first paragraph). The count and the
decision are in the run records. ``turaco_rte6`` takes ``N_SCAT`` = 6 for its
purpose, not from a count. Its size is in section Turaco-RTE6.

Release 2.0 by the main flow
----------------------------

Release 2.0 (the memory clock gates) is a full respin from the RTL by the
main flow, on the release 1.2 floorplan, so the top takes the block without
change.

- Outline, rows, pins, pin order and macro places are those of release 1.2.
  Sign-off compares the final layout with the release 1.2 final layout
  (``[frozen]``: ports, pins, pin order and outline). The release record,
  section Release 2.0, gives how that layout is rebuilt and held.
- Each gate is placed before placement, fixed, on the free site nearest its
  macro's clock pins, 2.48 to 2.58 um from them. Its CLK pin is lifted before
  the tree is built and joined afterwards to the input net of the nearest
  leaf buffer, so the gate's delay replaces the leaf buffer's.
- The spare cells of release 1.1 (section Spare cells) are put in by the
  main flow, after global placement and before detailed placement, at the
  same anchors. Their flops join core_clk chains and become tree sinks.
- The lane test pattern and ``mark`` come from synthesis of the RTL.

.. list-table::
   :header-rows: 1

   * - Figure (own clock check, resp1)
     - SS
     - FF
     - Limit
   * - core_clk insertion, latest sink
     - 278.4 ps
     - 174.8 ps
     - 350 ps
   * - core_clk skew, all 9,240 sinks
     - 57.1 ps
     - 45.8 ps
     - 80 ps
   * - gated macro pins, latest
     - 278.4 ps
     - 174.8 ps
     - within the two above
   * - gated macro pin slew, worst
     - 74.9 ps
     - 32.5 ps
     - 227 ps (macro Liberty)
   * - dac_fclk insertion, worst lane
     - 362.3 ps
     - 211.2 ps
     - 420 ps
   * - forwarded clock spread
     - 3.4 ps
     - 1.6 ps
     - 100 ps

In shift every gated pin is unclocked, as planned; core_clk's other 9,227
sinks are within 43.7 ps at SS. Power on the locked workload falls from
98.1 mW to 53.4 mW, the logic part from 18.49 mW to 18.59 mW (runs mark3
and resp1; power record).

Turaco-RTE6
-----------

Turaco-RTE6 is the same design at ``N_SCAT`` = 6, laid out on its own outline
for a die that carries it in place of ``turaco_rte`` (architecture, section
10). A test set that emulates several people at once needs more than four
scatterers, and the requirements allow up to six. ``turaco_rte`` stays
release 2.0, with four scatterers, and both parts build and sign off from
one checkout.

- Module ``turaco_rte6`` (``rtl/turaco_rte6.sv``) is one short wrapper. It
  instantiates ``turaco_rte`` as ``u_rte`` with ``N_SCAT`` = 6 and ``ID`` =
  0x52543601, and joins every port straight through.
- The level, top module, netlist, LEF macro, Liberty cell and GDS top cell
  are all named ``turaco_rte6``, so both parts can stand in one library.
- Every register of ``turaco_rte6`` has ``u_rte.`` in front of its
  ``turaco_rte`` path. Tap engine 5, for example, is
  ``u_rte.g_tap[5].u_tap_engine``. The flow and the project's scripts
  therefore find units by the end of their names and count the tap engines
  from the netlist.
- ``ID`` is a parameter of ``turaco_rte`` whose default is 0x52544503, so
  ``turaco_rte``'s netlist does not change (release record, section
  Release 3.0).
- The ports, clocks, modes, scan chains and memory clock gates are those of
  ``turaco_rte`` (sections Ports, Clocks, crossings and resets, and Memory
  clock gates).

What differs
~~~~~~~~~~~~

The function sections of this document, from Ports to Clocks, crossings and
resets and Memory clock gates, hold for both parts, each with its own
``N_SCAT``. Their measured figures, and the layout sections from Floorplan
on, are ``turaco_rte``'s. The table gives each figure that depends on
``N_SCAT``. The delivery cycles come from the RTL's constants.
``next_delay_valid`` and ``next_param_valid`` are 1 in the cycles given, both
within the bounds of section Frame timing (by 16 and by 48).

.. list-table::
   :header-rows: 1

   * - Item
     - ``turaco_rte``
     - ``turaco_rte6``
   * - ``N_SCAT``, tap engines
     - 4
     - 6
   * - ``ID``
     - 0x52544503
     - 0x52543601
   * - ``SCAT_EN`` bits
     - 3:0
     - 5:0
   * - ``START_s`` registers
     - ``START_0`` to ``START_3`` at 0x0010 to 0x0013
     - ``START_0`` to ``START_5`` at 0x0010 to 0x0015
   * - first unmapped address after them
     - 0x0014
     - 0x0016
   * - oscillator owners that count
     - 0 to 3
     - 0 to 5
   * - trajectory reads a frame, at most
     - 4
     - 6
   * - trajectory reads, cycles
     - 1 to 4
     - 1 to 6
   * - host trajectory launches, cycles
     - 5 to 63
     - 7 to 63
   * - antenna-table reads a frame, at most
     - 12
     - 18
   * - antenna-table reads, cycles
     - 5 to 16
     - 5 to 22
   * - host table accesses that arrive in cycles 4 to 3 + 3 x ``N_SCAT``,
       launched in cycle
     - 17
     - 23
   * - delays delivered (``next_delay_valid``)
     - cycle 8
     - cycle 10
   * - phasors, enables and shifts delivered (``next_param_valid``)
     - cycle 26
     - cycle 32
   * - products in each antenna sum
     - 4
     - 6
   * - pair sums into the combiner's second stage
     - 2
     - 3
   * - capture buffer, worst frame, read slots per macro
     - 45 of 64
     - 63 of 64
   * - one read serves every tap that asks for the granted row
       (``SHARE_READS``)
     - no
     - yes
   * - ``L`` in the RTL
     - 19 cycles
     - 19 cycles

``ID`` reads 0x52543601 in ``turaco_rte6``. Its first three bytes are
``RT6`` in ASCII and its last is revision 1, as ``turaco_rte``'s read
``RTE`` and revision 3. ``START_0`` to ``START_5`` lie at 0x0010 to 0x0015.
0x0016 is unmapped, as 0x0014 is in ``turaco_rte``. It reads 0, ignores
writes and sets ``unmapped``. The rest of the register map is that of
``turaco_rte`` (section Register map).

Capture buffer at six taps
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro's read port takes one read a cycle. It goes to the read-back of a
new word when one is due, and else to the request due earliest, among six
tap requests instead of four. At six taps one read also serves every other
tap that asks for the granted row in the same cycle (``SHARE_READS``, on
beyond four taps). At four taps the capture buffer is unchanged. The slot
budget is used in earnest. The count per macro over one frame of 64 cycles:

.. list-table::
   :header-rows: 1

   * - Reads per macro in one frame
     - Count
     - Derivation
   * - slots
     - 64
     - one read a cycle for 64 cycles
   * - read-backs
     - 8
     - 16 new words a frame, even and odd words in turn (``readback_due``
       of each macro is 1 in one cycle of 8)
   * - six taps, each in a frame whose delay has changed
     - 54
     - 64 samples at 4 a word span 17 words when the first sample is not
       the first of its word. Words ``w`` to ``w + 16`` alternate between
       the macros, so 9 of them lie in the macro of word ``w``. 6 x 9 = 54
   * - host
     - 1
     - one capture read, as in section Capture buffer and tap engines
   * - worst frame
     - 63 of 64
     - 8 + 54 + 1

One slot a frame is spare. A second host read in the same frame would take
it, with no tap read lost. At four taps the same frame takes
8 + 4 x 9 + 1 = 45 of 64. At a steady delay each tap reads 16 words a frame,
8 from each macro, so a steady frame at six taps takes 8 + 6 x 8 + 1 = 57
and leaves 7.

Section Capture buffer and tap engines counts the worst common step, the
second review's case 3, as the RTL grants it. With the delays delivered at
the bound, cycle 16, the six taps' 36 reads of each macro and its
read-backs, 6 on the even macro and 5 on the odd, come to 42 and 41 of the
45 reads before the step. The shared reads serve them with 12 and 11 macro
reads. Four taps take 33 and 29, one read a tap. At the RTL's delivery
cycle, 10 at six taps and 8 at four, the window holds 51 and 53 reads, of
which the step takes 13 and 13 at six taps and 38 and 34 at four. The
datapath unit testbench holds these counts at both sizes (run slot33u).

With one read a grant at six taps the same step does not fit the window. On
a copy of the RTL with ``SHARE_READS`` off, outside the repository, the even
macro takes all 45 reads and the odd macro 43, and taps enter frame
``f + 1`` with three words in place of four. No tap misses there, at a least
grant margin of 8 cycles, and the datapath unit testbench's printed margin
in its case-3 frames falls to 3 cycles. The testbench fails on that copy
(run slot33alt). In the even macro 29 old-stream reads fall in the window in
place of 24, and two new-stream words are read after the step (run
slots32e, a probe outside the repository).

The count alone does not settle the deadlines. When every tap steps from a
long delay to one short delay at a frame start (497 to 17 samples, say),
each new word is written about 20 cycles before every tap needs it, while
the long streams still read. Six separate reads of each word then miss
their deadline: with one read a grant, the bench's case with every tap
alike set ``tap_miss`` (tap 5 granted with a margin of 4 cycles, where a
read needs 5; run b6old). Four taps keep a grant margin of 10 cycles or
more in the same case.
With shared reads the six requests for one word take one slot, and the case
passes at both sizes (testbench run ``buffer``, slot steps; runs b6fix, f6
and f4). The shared reads cost 1,164 cells at six (run synth30b). At four
``SHARE_READS`` is off, and the netlist is that of release 2.0.

Antenna combiner
~~~~~~~~~~~~~~~~

Each combiner sums six products in the same two stages.

- The first stage forms three pair sums, products 0 and 1 with the rounding
  constant, 2 and 3, and 4 and 5.
- The second stage adds the three pair sums, where ``turaco_rte``'s adds
  two. The shift and saturation follow in the same cycle, as before.

The widths of section Number formats hold. A product part is at most
2 x 128 x 2,048 = 524,288 in magnitude. A pair sum with the rounding
constant (at most 16,384) is at most 1,064,960 and fits its 22 bits. The sum
of six with the constant is at most 3,162,112, below 2\ :sup:`23`, and fits
the 24-bit antenna sum.

Latency
~~~~~~~

The pipeline keeps every stage, so ``L`` is 19 cycles in the RTL, as in
``turaco_rte``. At the pins the limit is 20 core_clk cycles (16.0 ns) at the
worst adc_fclk phase, as for ``turaco_rte``, and ``make latency`` measures
it as section Latency at the pins describes. ``turaco_rte`` gave 15.615 ns at
SS and 15.403 ns at FF, 20 cycles (run latency4). One more core_clk stage
would give about 15.615 + 0.801 = 16.42 ns, past the limit. The six-input
sum must therefore close in the same two stages at 801.282 ps.

Outline and size
~~~~~~~~~~~~~~~~

The outline follows from the first synthesis of ``turaco_rte6`` (run
synth30) at the starting utilisation of 52%, as for release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``turaco_rte`` (release 2.0)
     - ``turaco_rte6`` (run synth30)
   * - cells at synthesis
     - 47,394, 6,983.7 um2
     - 65,279, 9,624.9 um2
   * - registers at synthesis
     - \-
     - 12,840
   * - macros
     - 14, 7,467.1 um2
     - 14, 7,467.1 um2
   * - core
     - 170.952 x 162.404 um (27,763 um2)
     - 180.0 x 182.5 um (32,850 um2)
   * - cells and macros in the core
     - 52.21% (run resp1)
     - 52.0% (17,092.0 um2)
   * - die, with a 2 um ring
     - 174.952 x 166.404 um (29,113 um2)
     - 184.0 x 186.5 um (34,316 um2)
   * - aspect, height over width
     - 0.95
     - 1.014

- The core is (9,624.9 + 7,467.1) / 0.52 = 32,869 um2, built near-square as
  180.0 x 182.5 um, which the cells and macros fill to 52.0%.
- The die is 5.2% wider, 12.1% taller and 17.9% larger than
  ``turaco_rte``'s. The architecture estimated about 66,000 cells,
  9,700 um2 and a die of about 34,600 um2.
- A near-square core between 51% and 53% full, with its 2 um ring, gives a
  die of 33,702 to 34,994 um2. The die-area goal is therefore 33,700 to
  35,000 um2. The aspect limit is 1.3.
- The top keeps M7 bands 7.68 um wide every 23.04 um, as over
  ``turaco_rte``. Eight bands, 61.44 um, hold 33.4% of the 184.0 um width.
- The lock allows 132,000 cells, twice the architecture's estimate.
- The synthesis with the shared capture reads (run synth30b) has 66,443
  cells and 14 macros, 66,457 in all, and 17,057.9 um2 with the macros by
  Liberty. With the macros' LEF area it fills the same core to 52.48%,
  within 52% ± 1%, so the outline and the die-area goal stay those of run
  synth30.

The floorplan is that of ``turaco_rte`` on the new edges (section
Floorplan). The trajectory block stands at the north-west, the tables and
oscillator file at the north-east, and the register port at the north
centre. The south pin order, the pin pitches and the lane flops at their
pins are kept. The plan puts the six tap engines around the capture files in
the south band, and each combiner between the tap engines and its own DAC
lane. The main flow puts in the spare groups of section Spare cells, with a
grid that cuts the core in 8 each way (7 in ``turaco_rte``).

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

Power of ``turaco_rte6`` is a record, not a goal. It is measured at TT on
the top-level testbench's workload run at ``N_SCAT`` = 6 (``+test=workload``),
which moves six scatterers. Macro figures are estimates: the SRAM views are
typical only and charge every clock edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``turaco_rte`` (run resp1)
     - ``turaco_rte6`` (run s6e, on the layout of rte6e)
   * - power on the workload
     - 53.41 mW
     - 61.38 mW
   * - macros (Liberty and the requirements' estimates)
     - 34.82 mW
     - 35.98 mW
   * - logic part (power less the macros)
     - 18.59 mW
     - 25.40 mW
   * - each capture file, Liberty
     - 2.77 mW
     - 3.27 mW
   * - capture files' clock duty, from their internal power
     - 39% (run duty1: 39.0% and 38.9%)
     - about 46% (3.12 of 6.71 mW)
   * - static IR drop, VDD and VSS
     - 2.01% and 2.50%
     - 1.77% and 2.13%

The logic part rises by 6.8 mW, as the architecture estimated (6.7 mW). The
capture files' gates open in about 46% of the cycles, less than the 7 of 8
that the plan assumed. That figure comes from the Liberty internal power; no
duty run was made at six scatterers. The
grid keeps each rail at or below 2.5%, so the top keeps at least the 0.50%
that release 2.0 left it within the 3% limit (1.23% and 0.87% here). IR is
judged with a feed point every 20 um along each M7 strap, where the top's M8
straps would cross it, as for ``turaco_rte``.

Release 1.2 by metal-only ECO
-----------------------------

Release 1.2 (the marked codes and ``ID`` 0x52544503) is made on the
signed-off layout of release 1.1 as a change after the base layers exist:
only wires and vias change, and the new logic is built from the release 1.1
spare cells.

- The start is the release 1.1 final layout, rebuilt and held as the
  release record gives (section Release 1.2).
- No cell is added, removed, moved, resized or renamed. Fillers, taps,
  decaps and the power grid stay. Nothing repairs: timing closes with the
  choice of spares alone.
- Each lane: a spare flop and spare gates of one of the lane's groups make
  the mark register and its parity select. A spare AO22 builds the marked
  ``ones`` net from the lane's 1.1 ``ones_even`` and ``ones_odd`` nets, and
  only the B pins of the AO21s of I bit 0 and Q bit 1 move to it. The AO21s'
  echo inputs stay, so no gate is added on the echo path.
- csr: a spare flop beside the csr holds ``mark``. Spare gates add its write,
  reset and read-back, and ``ID`` bit 0. ``mark`` reaches the lanes through
  two spare buffers on the way, as a one-cycle path timed at SS with OCV.
- A reconnected pin is reached by V1 and M2, so the change keeps to M2 to M6
  and V1 to V5. M1, V6 and M7 upward are kept.
- Sign-off proves the final netlist equal to the 1.2 RTL's synthesis and
  compares the final layout with the 1.1 layout (``[frozen]``: base layers,
  placement, pins, pin order, ports, outline, clock tree and the kept
  layers), with no exception.

The ECO uses 24 spare cells in 7 groups and leaves 690 gates and flops (run
mark3; ECO records, section Release 1.2 ECO). Its masks are V1 to V5 and M2
to M6.

Release 1.1 by ECO
------------------

Release 1.1 (the lane test pattern) is made on the signed-off layout of
release 1.0, not by running the flow again from the new RTL. A scripted ECO
changes the frozen release 1.0 layout, rebuilt as the release record gives
(section Release 1.1).

- The patch adds a select in front of the D pin of each changed register and
  keeps the register's release 1.0 next-state logic behind it. The changed
  registers are the 60 DAC lane data flops, bits 15:0 of the read data
  register and the ``unmapped`` flag. The patch's leaves are registers of the
  release 1.0 netlist, found by name, because two flat syntheses share no
  gate names.
- The 10 new registers are ``LANE_TEST`` (3), the access's LANE_TEST select,
  and the parity and pattern state of each lane (2 each). Each is a scan
  flop on a core_clk leaf, put into a core_clk chain ahead of its nearest
  chain flop.
- No start cell is moved, resized or removed. Fillers give way only where a
  new cell stands. Only nets on a new cell are repaired and routed again.
- Sign-off proves the final netlist equal to the 1.1 RTL's synthesis and
  compares the final layout with the 1.0 layout (``[frozen]``: placement,
  pins, pin order, ports, outline and clock tree). The clock tree differs
  only by the new and spare flops as added sinks.

Spare cells
~~~~~~~~~~~

The 1.1 ECO also placed spare cells for later metal-only changes: 42 groups,
756 cells and 82.1 um2, 0.98% of the cell area (ECO log of run lane2). From
release 2.0 the main flow puts in the same groups at the same anchors
(``flow/spares.tcl``; 1.02% of 8,030 um2 of cells in resp1), and all 756 are
unused. Each group is named
``spare_<g>_*`` and holds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Number in a group
   * - ``INVx1``, ``BUFx2``
     - 2 each
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
   * - ``AO22x1`` (the kit has no 2-input multiplexer)
     - 2
   * - ``SDFHx1`` scan flop
     - 1
   * - ``TIELOx1``, which ties every input of the group low
     - 1

All are RVT cells. Spare outputs are left open. The spare flop
``spare_<g>_flop`` has D tied low, hangs on a core_clk leaf and sits on a
core_clk scan chain like every other flop. Four groups stand along each DAC
lane, two beside each antenna combiner, three beside the csr and 21 on a
grid over the core, 3 um or more from the macros.

Release 1.2 used 24 of them and left these (``make eco-picture`` at commit
cbe8af6, on the result of run mark3). Release 2.0 is a new layout with all
756 free:

.. list-table::
   :header-rows: 1

   * - Region (groups)
     - Used
     - Left
   * - each DAC lane (0-3, 6-9, 12-15)
     - 5 in one group (1, 7, 14): OAI22, INV, NOR2, AO22, flop
     - 63 gates and flops, 3 flops among them
   * - each combiner (4-5, 10-11, 16-17)
     - none
     - 34, 2 flops
   * - csr (18-20)
     - 4 in group 19: OAI22, INV, NOR2, flop
     - 47, 2 flops
   * - grid (21-41)
     - 5: a BUF in groups 22 and 32, a NOR2 and both AO22s in group 41
     - 352, 21 flops
   * - all
     - 24
     - 690: 80 INV, 82 BUF, 126 NAND2, 121 NOR2, 42 AOI21, 42 OAI21, 42
       AOI22, 38 OAI22, 79 AO22, 38 flops
