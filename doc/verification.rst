Verification
============

The testbench checks the block against the reference model in two ways. The
model computes every frame's parameters (delays, phasors, enables, shifts)
from the host accesses of a test case, and the expected read data of host
reads. The testbench's own scoreboard applies the output function of the
specification (section Output function) to the samples it drives into the
ADC lane, with the model's parameters, and compares every DAC sample.

Test cases and vectors
----------------------

A test case is a JSON file in ``tests/cases/``. The model's vector generator
turns each into a folder ``tb/vectors/CASE/`` of ``$readmemh`` files. The
vectors are generated files: they are committed with their generator and say
so in their first line (a ``//`` comment).

``host.mem``, one host access a line, 17 hex digits (68 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 67:52
     - ``frame``: the access starts at cycle 0 of this frame, or as soon
       as the access before it has ended, whichever is later
   * - 51:48
     - ``kind``: 1 write, 0 read and compare, 2 read without compare
   * - 47:32
     - ``addr``
   * - 31:0
     - ``data``: write data, or the expected read data

The model assumes that an access started at cycle 0 of frame ``f`` reaches
the core within frame ``f``. A case never starts two accesses that must act
in the same frame. The last line has ``frame`` = 0xFFFF and ends the list.
The frames need not increase: an access whose frame has passed starts as soon
as the one before it has ended.

The model also assumes that every access ends within a fixed time of its
start, and the testbench must check that it does:

.. list-table::
   :header-rows: 1

   * - Access
     - Ends within
   * - register, trajectory bank
     - 128 cycles (2 frames)
   * - antenna table, capture buffer
     - 192 cycles (3 frames)
   * - oscillator entry
     - 256 cycles (4 frames)

An access has ended when the testbench may raise ``reg_req`` for the next
one. For a read without compare, ``data`` holds the model's prediction where
it has one (``FRAME``, for example), and 0 otherwise.

``params.mem``, ``N_SCAT + 1`` lines a frame from frame 0, 22 hex digits
(88 bits) a line. The first line of a frame holds the three shifts in bits
11:0 (as ``SHIFT``). Line ``1 + s`` holds scatterer ``s``: bits 87:84
``en``, bits 83:72 the delay, bits 71:48, 47:24 and 23:0 the phasors of
antennas 0, 1 and 2 as ``{I[11:0], Q[11:0]}``. The file holds one frame more
than the run, so that the last samples of the run have their parameters.

``adc.mem``, one ADC sample a line, 4 hex digits ``{I[7:0], Q[7:0]}``,
driven on consecutive adc_fclk edges (rising first) from cycle 0 of the
start frame. It holds a sample for every cycle to the end of the run and one
frame more. Where a case is quiet the samples are 0.

``case.mem``, one line of 8 hex digits each: ``N_SCAT``, the number of
frames in ``params.mem``, the frame at which the testbench starts the ADC
lane, the number of ADC samples, and the frames to run.

Reference model
---------------

``model/turaco_model.py`` is written from the specification alone. It models
the frame sequencer, the trajectory step (restart, dwell, phase, clamp), the
bank swap, the oscillator sweep with host accesses riding it, the antenna
tables and the phasor unit, the register map with ``STAGE``, and the output
function (rounding, saturation and the saturation counts). It imports
``sin10`` and ``cos10`` from ``model/sine_table.py``, which also writes the
RTL's sine ROM, and otherwise uses the Python standard library only.

The model works frame by frame. In each frame it first performs the cycle 0
events and the motion engine's work, then the host accesses that reach the
core in that frame, in order. It stops with an error, rather than guess,
where a result depends on something it does not know:

* a segment, table entry or oscillator entry that was never written is used
  (the macros are not cleared, so every case writes all 64 oscillator
  entries first);
* a STATUS read falls in the frame in which the motion engine sets
  ``delay_clamped``;
* a STATUS read or clear comes before the elastic buffer has surely
  started (two frames after the ADC start). Until a case writes 1 to the
  elastic-buffer flags after that, the model does not predict them;
* a ``SAT_COUNT`` read or clear falls within 16 cycles of a frame in which
  that antenna saturates.

``swap_pending`` reads 1 only in the frame of the swap write, and the next
access cannot be sure to arrive in that frame, so the cases read it as 0
after the swap has acted.

The generator, ``model/gen_vectors.py``, runs each case under four access
schedules: every access taking its whole time from the table above, none of
it, and two seeded random choices in between. It requires the same
parameters for every frame and the same data for every compared read under
all four. For ``SAT_COUNT`` reads it also moves the ADC samples against the
frames by 2 to 24 cycles, drops up to 16 samples at the start, and moves the
counting cycle, and requires the same counts. A case that fails these checks
is reported and gets no vectors.

You regenerate the vectors with ``python3 model/gen_vectors.py`` (every case;
or name the cases), and ``--n-scat`` builds them for another size. The
output is the same on every run. ``python3 -m pytest model`` checks the
model against worked figures of the specification and checks that the
committed vectors are current. pytest is the only package it needs beyond
the standard library.

Case files
~~~~~~~~~~

A case gives ``run_frames`` (frames after the ADC start), the ADC stimulus
and a list of operations. Each operation has a ``frame``: a number,
``"after"`` (the first frame by which every earlier access has surely ended,
so the operation starts at cycle 0 of it), ``"after+K"`` or ``"adc+K"``
(relative to the ADC start).

.. list-table::
   :header-rows: 1

   * - Operation
     - Accesses
   * - ``write``, ``read``
     - one register access, by name (``SCAT_EN``, ``START3``) or address
   * - ``segment``, ``trajectory``
     - a segment, or a ring of segments with fields interpolated or cycled,
       written through ``STAGE`` (skipped when it already holds the high
       half; the word write then follows 2 frames later)
   * - ``oscillator``, ``antenna``
     - one entry or a range of entries
   * - ``read_word``
     - a 64-bit window read and the ``STAGE`` read after it
   * - ``adc_start``
     - the frame at which the testbench starts the ADC lane

ADC bursts are random, constant, or pulses like the device's (a five-sample
pulse in one of eight directions, with noise), placed by frames after the ADC
start. Each case has its own seed.

Cases
~~~~~

Every case first writes all 64 oscillator entries, the antenna-table entries
it uses and its trajectories into bank B, swaps to bank B, clears
``STATUS`` once the ADC runs, and reads ``STATUS`` later, so that
``tap_miss`` is checked at 0. Frames are the whole run, setup included; the
setup is host-bound and quiet.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames
     - What it exercises
   * - ``workload``
     - 1,352
     - six moving, breathing scatterers on random samples for 600 frames:
       steps of one approaching and receding, jumps of hundreds, 12 and 13,
       Doppler, oscillators on every scatterer and two with owners 6 and 7,
       antenna gain and phase per angle, a scatterer disabled and restarted.
       The throughput and activity run
   * - ``delay_limits``
     - 732
     - delays 0, 12, 13, 1,004 and 1,005 on separate taps; 1,006 and 1,023
       clamped to 1,005 with ``delay_clamped`` read, cleared and set again;
       every tap at 500, 13, 12, 1,005 and 0 together; one tap alternating
       12 and 13 every frame
   * - ``delay``
     - 820
     - steps of one sample a frame approaching and receding (600, 200, and
       across 13 and 12 both ways); steps of hundreds every second frame,
       0 to 1,005; every tap from 105 to 505 and back at once (second
       review, case 3)
   * - ``bank_swap``
     - 738
     - four swaps under load, with delays jumping by about 800; bank A
       loaded while B is active; a refused write to the active bank, read
       back unchanged, with ``active_write``; ``active_bank`` after each
       swap; register read-back, unmapped reads and writes, a
       capture-buffer write
   * - ``oscillators``
     - 552
     - host writes and reads of oscillator entries while the sweep runs:
       entries 0 and 63, two entries on one scatterer, new step and
       amplitude on a running entry, owners 6 and 7, a stopped entry,
       unused bits kept; stationary scatterers, so the oscillators alone
       move the phasors
   * - ``saturation``
     - 1,527
     - full-scale pulses at the largest gain with shifts 0, 4 and 15;
       ``SAT_COUNT`` read and cleared between bursts; 1,030 frames of
       constant input, so that two counts stop at 65,535
   * - ``frame_changes``
     - 730
     - delay, angle, gain (0 included) and Doppler changing every frame,
       with phase steps of half a turn; ``SCAT_EN`` and ``SHIFT`` written
       in turn every second frame, shifts from 0 to 15

The cases together run 6,451 frames (about 413,000 cycles).
