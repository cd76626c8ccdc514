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

``params.mem``, ``N_SCAT + 1`` lines a frame from frame 0, 22 hex digits
(88 bits) a line. The first line of a frame holds the three shifts in bits
11:0 (as ``SHIFT``). Line ``1 + s`` holds scatterer ``s``: bits 87:84
``en``, bits 83:72 the delay, bits 71:48, 47:24 and 23:0 the phasors of
antennas 0, 1 and 2 as ``{I[11:0], Q[11:0]}``.

``adc.mem``, one ADC sample a line, 4 hex digits ``{I[7:0], Q[7:0]}``,
driven on consecutive adc_fclk edges (rising first).

``case.mem``, one line of 8 hex digits each: ``N_SCAT``, the number of
frames in ``params.mem``, the frame at which the testbench starts the ADC
lane, the number of ADC samples, and the frames to run.
