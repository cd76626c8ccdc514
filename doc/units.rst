Unit interfaces
===============

The top ``turaco_rte`` joins the units below. Each unit is one module in one
file under ``rtl/``, named as in the architecture (section 2). All signals are
active high unless named ``_n``. ``rst`` inputs are synchronous resets from
``reset_sync``, one per domain. ``N`` stands for ``N_SCAT``. Packed arrays are
flat vectors, scatterer ``s`` (and antenna ``a``) at the lowest index first.

Shared wrappers
---------------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Notes
   * - ``sync_2ff #(WIDTH)``
     - ``clk``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``
     - two-flop synchroniser, no reset, first stage named ``stage1``
   * - ``reset_sync``
     - ``clk``, ``rst_n_in``, ``rst``
     - ``rst`` is 1 from two edges after ``rst_n_in`` falls to two edges
       after it rises
   * - ``ram_1r1w_128x64``
     - ``clk``, ``scan_en``, ``ren``, ``raddr[6:0]``, ``rdata[63:0]``,
       ``wen``, ``waddr[6:0]``, ``wdata[63:0]``
     - wraps ``fakeregfile_128x64``; read data one cycle after ``ren``
   * - ``ram_1r1w_64x64``
     - as above with 6-bit addresses
     - wraps ``fakeregfile_64x64``
   * - ``ram_1rw_256x64``
     - ``clk``, ``scan_en``, ``ce``, ``we``, ``addr[7:0]``,
       ``wdata[63:0]``, ``rdata[63:0]``
     - wraps ``fakeram_256x64``; read data one cycle after ``ce``
   * - ``ram_1rw_256x32``
     - as above with 32-bit data
     - wraps ``fakeram7_256x32``

Every RAM wrapper forces its enables to 0 while ``scan_en`` is 1. Clock gates
are inferred by synthesis on register groups of 16 bits or more, each with its
test enable on ``scan_en``; the RTL instantiates none. The
simulation models of the four macros are in ``tb/macros/``. A read of a row
that is written in the same cycle returns the old word.

Converter side
--------------

``adc_lane``: ``clk`` (adc_fclk), ``rst`` (adc domain), ``adc_i[7:0]``,
``adc_q[7:0]`` in; ``pair[31:0]``, ``pair_valid`` out. The first sample of a
pair is captured on the rising edge, the second on the falling edge, and the
pair comes straight from the capture flops with ``pair_valid``, to be
written into the elastic buffer on the next rising edge.

``elastic_buffer``: ``wclk``, ``wrst``, ``pair[31:0]``, ``pair_valid``;
``rclk`` (core_clk), ``rrst``, ``recentre``; out ``sample[15:0]`` (one each
core cycle, 0 while idle), ``running``, ``overflow``, ``underflow``,
``stall`` (one-cycle pulses in core_clk).

``dac_lane``: ``clk`` (core_clk), ``rst``, ``data_i[9:0]``, ``data_q[9:0]``
in; ``dac_i[9:0]``, ``dac_q[9:0]``, ``dac_fclk`` out. The 20 data flops
register ``data_*``; the divider flop toggles on core_clk's falling edge and
is held at 0 in reset.

Register side
-------------

``reg_port``: ``reg_clk``, ``reg_rst``, ``core_clk``, ``core_rst``, the
register-port pins; core side out ``acc_req`` (pulse), ``acc_we``,
``acc_addr[15:0]``, ``acc_wdata[31:0]``; in ``acc_done`` (pulse),
``acc_rdata[31:0]``.

``csr``: ``clk``, ``rst``; the core side of ``reg_port``; outputs
``recentre`` and ``swap_req`` (pulses), ``scat_en[N-1:0]``, ``shift[11:0]``,
``start[N*10-1:0]``; capture-buffer host port ``cb_req``,
``cb_addr[7:0]``, in ``cb_ack``, ``cb_rdata[63:0]``; motion-engine host port
``me_req``, ``me_we``, ``me_addr[15:0]``, ``me_wdata[63:0]``, in ``me_ack``,
``me_rdata[63:0]``; status in: ``eb_overflow``, ``eb_underflow``,
``eb_stall``, ``eb_running``, ``delay_clamped``, ``active_write``,
``tap_miss`` (pulses or levels as named in the specification's STATUS),
``active_bank``, ``swap_pending``, ``sat_event[2:0]`` (pulses),
``frame_count[31:0]``. A host port request is held until its ``ack`` pulse.

Motion engine
-------------

``motion_engine #(N_SCAT)``: ``clk``, ``rst``, ``scan_en``; from ``csr``
``scat_en``, ``shift``, ``start``, ``swap_req`` and the ``me_*`` host port;
out ``frame_start`` (1 in cycle 0 of each frame), ``frame_count[31:0]``,
``next_delay[N*10-1:0]`` with ``next_delay_valid`` (one-cycle pulse in
cycle ``N`` + 4, by cycle 16), ``next_phasor[N*3*24-1:0]`` (scatterer ``s``,
antenna ``a`` at ``[(s*3+a)*24 +: 24]``, ``{I[11:0], Q[11:0]}``),
``next_enable[N-1:0]``, ``next_shift[11:0]`` with ``next_param_valid``
(one-cycle pulse in cycle 3 x ``N`` + 14, by cycle 48), ``active_bank``,
``swap_pending``, ``delay_clamped`` and ``active_write`` (pulses).

Echo datapath
-------------

``capture_buffer``, ``tap_engine #(...)`` times ``N_SCAT`` and
``antenna_combiner`` times 3. Together they take ``sample[15:0]`` from the
elastic buffer, ``frame_start`` and the ``next_*`` buses from the motion
engine and the ``cb_*`` host port, and give each antenna's rounded and
saturated ``{i[9:0], q[9:0]}`` to its ``dac_lane``, with ``sat_event`` and
``tap_miss`` pulses. Their internal interfaces are the datapath's own.
