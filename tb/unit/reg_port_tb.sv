// Register port and csr unit testbench
`timescale 1ps / 1fs

module reg_port_tb;

  localparam int N_SCAT = 6;
  localparam realtime CORE_PERIOD = 801.282;
  localparam realtime REG_PERIOD = 10000.0;
  localparam realtime RESET_TIME = 3.0 * REG_PERIOD;
  localparam int ACK_TIMEOUT = 200;

  // clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(1234.5);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  logic reg_rst;
  logic core_rst;

  reset_sync reg_reset (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .rst      (reg_rst)
  );

  reset_sync core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  // host pins
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // core side
  logic                 acc_req;
  logic                 acc_we;
  logic [15:0]          acc_addr;
  logic [31:0]          acc_wdata;
  logic                 acc_done;
  logic [31:0]          acc_rdata;
  logic                 recentre;
  logic                 swap_req;
  logic [N_SCAT-1:0]    scat_en;
  logic [11:0]          shift;
  logic [N_SCAT*10-1:0] start;
  logic                 cb_req;
  logic [7:0]           cb_addr;
  logic                 cb_ack = 1'b0;
  logic [63:0]          cb_rdata = '0;
  logic                 me_req;
  logic                 me_we;
  logic [15:0]          me_addr;
  logic [63:0]          me_wdata;
  logic                 me_ack = 1'b0;
  logic [63:0]          me_rdata = '0;
  logic                 eb_overflow = 1'b0;
  logic                 eb_underflow = 1'b0;
  logic                 eb_stall = 1'b0;
  logic                 eb_running = 1'b0;
  logic                 delay_clamped = 1'b0;
  logic                 active_write = 1'b0;
  logic                 tap_miss = 1'b0;
  logic                 active_bank = 1'b0;
  logic                 swap_pending = 1'b0;
  logic [2:0]           sat_event = '0;
  logic [31:0]          frame_count = '0;

  reg_port port (
    .reg_clk   (reg_clk),
    .reg_rst   (reg_rst),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .acc_req   (acc_req),
    .acc_we    (acc_we),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_done  (acc_done),
    .acc_rdata (acc_rdata)
  );

  csr #(
    .N_SCAT (N_SCAT)
  ) registers (
    .clk           (core_clk),
    .rst           (core_rst),
    .acc_req       (acc_req),
    .acc_we        (acc_we),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata),
    .recentre      (recentre),
    .swap_req      (swap_req),
    .scat_en       (scat_en),
    .shift         (shift),
    .start         (start),
    .cb_req        (cb_req),
    .cb_addr       (cb_addr),
    .cb_ack        (cb_ack),
    .cb_rdata      (cb_rdata),
    .me_req        (me_req),
    .me_we         (me_we),
    .me_addr       (me_addr),
    .me_wdata      (me_wdata),
    .me_ack        (me_ack),
    .me_rdata      (me_rdata),
    .eb_overflow   (eb_overflow),
    .eb_underflow  (eb_underflow),
    .eb_stall      (eb_stall),
    .eb_running    (eb_running),
    .delay_clamped (delay_clamped),
    .active_write  (active_write),
    .tap_miss      (tap_miss),
    .active_bank   (active_bank),
    .swap_pending  (swap_pending),
    .sat_event     (sat_event),
    .frame_count   (frame_count)
  );

  // motion engine host port: a small memory, answered after a random wait
  logic [63:0] motion_words [int];
  logic [15:0] motion_last_addr;
  logic [63:0] motion_last_data;
  int          motion_writes = 0;
  int          motion_reads = 0;
  int          capture_reads = 0;

  initial begin
    forever begin
      @(posedge core_clk);
      if (me_req && !me_ack) begin
        repeat ($urandom_range(12)) @(posedge core_clk);
        if (me_we) begin
          motion_words[int'(me_addr)] = me_wdata;
          motion_last_addr = me_addr;
          motion_last_data = me_wdata;
          motion_writes++;
        end else begin
          motion_reads++;
        end
        me_rdata <= motion_words.exists(int'(me_addr)) ? motion_words[int'(me_addr)] : 64'hDEAD_BEEF_DEAD_BEEF;
        me_ack <= 1'b1;
        @(posedge core_clk);
        me_ack <= 1'b0;
        me_rdata <= 64'hBAD0_BAD0_BAD0_BAD0;
      end
    end
  end

  // capture buffer host port: a fixed pattern of the address
  function automatic logic [63:0] capture_word(input logic [7:0] address);
    return {8'hC0, 16'h0000, address, 8'h3A, 16'h0000, ~address};
  endfunction

  initial begin
    forever begin
      @(posedge core_clk);
      if (cb_req && !cb_ack) begin
        repeat ($urandom_range(12)) @(posedge core_clk);
        capture_reads++;
        cb_rdata <= capture_word(cb_addr);
        cb_ack <= 1'b1;
        @(posedge core_clk);
        cb_ack <= 1'b0;
        cb_rdata <= 64'hBAD1_BAD1_BAD1_BAD1;
      end
    end
  end

  // pulse counters
  int accesses = 0;
  int acks = 0;
  int recentres = 0;
  int swaps = 0;

  always @(posedge core_clk) begin
    accesses += int'(acc_req);
    recentres += int'(recentre);
    swaps += int'(swap_req);
  end

  always @(posedge reg_clk) begin
    acks += int'(reg_ack);
  end

  // Pulses from a random start state before the reset has acted are not counted.
  task automatic clear_counts();
    accesses = 0;
    acks = 0;
    recentres = 0;
    swaps = 0;
    capture_reads = 0;
    motion_reads = 0;
    motion_writes = 0;
  endtask

  // checks
  int failures = 0;

  task automatic fail(input string what);
    failures++;
    $display("  FAIL at %0.3f ns: %s", $realtime / 1000.0, what);
  endtask

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s: 0x%0h, expected 0x%0h", what, seen, wanted));
  endtask

  // host accesses; the host drops reg_req hold cycles after it sees reg_ack
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, input int hold);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < ACK_TIMEOUT);
    if (!reg_ack)
      fail($sformatf("no ack for address 0x%04h", address));
    read_data = reg_rdata;
    @(posedge reg_clk);
    #(1000.0);
    repeat (hold) @(posedge reg_clk);
    reg_req = 1'b0;
    @(posedge reg_clk);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused, 0);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, data, 0);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    read_register(address, data);
    expect_equal($sformatf("read 0x%04h", address), 64'(data), 64'(wanted));
  endtask

  // one-cycle event pulses: 0 to 5 the sticky status inputs, 6 to 8 the saturation events
  task automatic pulse(input int which);
    @(negedge core_clk);
    set_event(which, 1'b1);
    @(negedge core_clk);
    set_event(which, 1'b0);
  endtask

  task automatic set_event(input int which, input logic level);
    case (which)
      0: eb_overflow = level;
      1: eb_underflow = level;
      2: eb_stall = level;
      3: delay_clamped = level;
      4: active_write = level;
      5: tap_miss = level;
      default: sat_event[which - 6] = level;
    endcase
  endtask

  // watchdog
  initial begin
    #(2.0e8);
    $display("reg_port_tb: FAIL, watchdog");
    $fatal(1, "watchdog");
  end

  // test sequence
  logic [31:0] data;
  int          accesses_before;
  int          acks_before;

  initial begin
    $display("reg_port_tb: start");

    // reg_req high when the reset ends: one access
    $display("  reg_req high through reset");
    reg_we = 1'b1;
    reg_addr = 16'h0003;
    reg_wdata = 32'h0000_0015;
    reg_req = 1'b1;
    #(RESET_TIME);
    @(negedge reg_clk);
    clear_counts();
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait (reg_ack);
    @(negedge reg_clk);
    repeat (20) @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (20) @(negedge reg_clk);
    expect_equal("accesses with reg_req high at reset end", accesses, 1);
    expect_equal("acks with reg_req high at reset end", acks, 1);
    expect_equal("SCAT_EN written at reset end", 64'(scat_en), 64'h15);

    // identity and read-write registers
    $display("  read-write registers");
    expect_read(16'h0000, 32'h5254_4503);
    write_register(16'h0003, 32'hFFFF_FFFF);
    expect_read(16'h0003, 32'h0000_003F);
    expect_equal("scat_en", 64'(scat_en), 64'h3F);
    write_register(16'h0004, 32'hFFFF_FABC);
    expect_read(16'h0004, 32'h0000_0ABC);
    expect_equal("shift", 64'(shift), 64'hABC);
    for (int s = 0; s < N_SCAT; s++)
      write_register(16'h0010 + 16'(s), 32'hFFFF_FC00 | 32'(s * 97 + 5));
    for (int s = 0; s < N_SCAT; s++) begin
      expect_read(16'h0010 + 16'(s), 32'(s * 97 + 5));
      expect_equal($sformatf("start %0d", s), 64'(start[s*10 +: 10]), 64'(s * 97 + 5));
    end
    write_register(16'h0030, 32'h1357_9BDF);
    expect_read(16'h0030, 32'h1357_9BDF);
    write_register(16'h0000, 32'h0);
    expect_read(16'h0000, 32'h5254_4503);
    frame_count = 32'h1234_5678;
    expect_read(16'h0005, 32'h1234_5678);

    // control pulses, one per write
    $display("  control pulses");
    write_register(16'h0001, 32'h1);
    write_register(16'h0001, 32'h2);
    write_register(16'h0001, 32'h3);
    expect_read(16'h0001, 32'h0);
    expect_equal("recentre pulses", recentres, 2);
    expect_equal("swap pulses", swaps, 2);

    // reg_req held through the ack: one access
    $display("  reg_req held through the ack");
    accesses_before = accesses;
    acks_before = acks;
    access(1'b1, 16'h0001, 32'h2, data, 25);
    repeat (25) @(negedge reg_clk);
    expect_equal("accesses with reg_req held", accesses - accesses_before, 1);
    expect_equal("acks with reg_req held", acks - acks_before, 1);
    expect_equal("swap pulses with reg_req held", swaps, 3);

    // sticky status, write 1 to clear
    $display("  status");
    write_register(16'h0002, 32'hFFFF_FFFF);
    expect_read(16'h0002, 32'h0);
    for (int which = 0; which < 6; which++)
      pulse(which);
    expect_read(16'h0002, 32'h77);
    write_register(16'h0002, 32'h05);
    expect_read(16'h0002, 32'h72);
    write_register(16'h0002, 32'h7F);
    eb_running = 1'b1;
    active_bank = 1'b1;
    swap_pending = 1'b1;
    expect_read(16'h0002, 32'h700);
    eb_running = 1'b0;
    active_bank = 1'b0;
    swap_pending = 1'b0;

    // unmapped addresses read 0 and set the flag
    $display("  unmapped addresses");
    begin
      logic [15:0] unmapped_addresses [11] = '{16'h0007, 16'h000B, 16'h0010 + 16'(N_SCAT), 16'h002F, 16'h0031,
                                               16'h0FFF, 16'h1840, 16'h1BFF, 16'h1F00, 16'h2100, 16'hFFFF};
      foreach (unmapped_addresses[i]) begin
        write_register(16'h0002, 32'h8);
        expect_read(unmapped_addresses[i], 32'h0);
        expect_read(16'h0002, 32'h8);
        write_register(16'h0002, 32'h8);
        write_register(unmapped_addresses[i], 32'hFFFF_FFFF);
        expect_read(16'h0002, 32'h8);
      end
    end
    write_register(16'h0002, 32'h8);
    expect_read(16'h0002, 32'h0);

    // LANE_TEST (release 1.2): bits 3:0 read back, 31:4 read 0, no unmapped flag
    $display("  LANE_TEST");
    expect_read(16'h0006, 32'h0);
    write_register(16'h0006, 32'hFFFF_FFFF);
    expect_read(16'h0006, 32'hF);
    write_register(16'h0006, 32'h5);
    expect_read(16'h0006, 32'h5);
    write_register(16'h0006, 32'h8);
    expect_read(16'h0006, 32'h8);
    write_register(16'h0006, 32'h0);
    expect_read(16'h0006, 32'h0);
    expect_read(16'h0002, 32'h0);

    // capture buffer: read only, 64-bit through STAGE
    $display("  capture buffer window");
    expect_read(16'h2007, capture_word(8'h07)[31:0]);
    expect_read(16'h0030, capture_word(8'h07)[63:32]);
    expect_read(16'h20F1, capture_word(8'hF1)[31:0]);
    expect_read(16'h0030, capture_word(8'hF1)[63:32]);
    write_register(16'h2005, 32'h1234);
    expect_read(16'h0002, 32'h8);
    expect_equal("capture reads", capture_reads, 2);
    write_register(16'h0002, 32'h8);

    // 64-bit staging to the trajectory banks and oscillators, 32-bit tables
    $display("  64-bit staging");
    write_register(16'h0030, 32'hA5A5_0001);
    write_register(16'h1234, 32'h1111_2222);
    expect_equal("trajectory write address", 64'(motion_last_addr), 64'h1234);
    expect_equal("trajectory write word", motion_last_data, 64'hA5A5_0001_1111_2222);
    write_register(16'h0030, 32'h5A5A_0002);
    write_register(16'h183F, 32'h3333_4444);
    expect_equal("oscillator write word", motion_last_data, 64'h5A5A_0002_3333_4444);
    write_register(16'h0030, 32'h0);
    expect_read(16'h1234, 32'h1111_2222);
    expect_read(16'h0030, 32'hA5A5_0001);
    expect_read(16'h183F, 32'h3333_4444);
    expect_read(16'h0030, 32'h5A5A_0002);
    write_register(16'h1D10, 32'h5555_6666);
    expect_equal("table write address", 64'(motion_last_addr), 64'h1D10);
    expect_equal("table write low word", 64'(motion_last_data[31:0]), 64'h5555_6666);
    write_register(16'h0030, 32'h7777_7777);
    expect_read(16'h1D10, 32'h5555_6666);
    expect_read(16'h0030, 32'h7777_7777);
    write_register(16'h1EFF, 32'h0000_0042);
    expect_read(16'h1EFF, 32'h0000_0042);
    expect_read(16'h0002, 32'h0);

    // saturation counters
    $display("  saturation counters");
    repeat (5) pulse(6);
    @(negedge core_clk);
    sat_event[2] = 1'b1;
    repeat (70000) @(negedge core_clk);
    sat_event[2] = 1'b0;
    expect_read(16'h0008, 32'd5);
    expect_read(16'h0009, 32'd0);
    expect_read(16'h000A, 32'h0000_FFFF);
    write_register(16'h000A, 32'h0);
    expect_read(16'h000A, 32'd0);
    write_register(16'h0008, 32'h0);
    expect_read(16'h0008, 32'd0);

    // core side still in reset: the access waits for it
    $display("  core side in reset");
    reg_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(RESET_TIME);
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    accesses_before = accesses;
    acks_before = acks;
    fork
      expect_read(16'h0000, 32'h5254_4503);
      begin
        repeat (30) @(negedge reg_clk);
        expect_equal("accesses with the core in reset", accesses - accesses_before, 0);
        expect_equal("acks with the core in reset", acks - acks_before, 0);
        core_rst_n = 1'b1;
      end
    join
    expect_equal("accesses after the core reset", accesses - accesses_before, 1);
    expect_equal("SCAT_EN after reset", 64'(scat_en), 64'h0);

    // reset in each core_clk cycle of an access, then an access at once
    $display("  reset during an access");
    for (int delay = 0; delay < 100; delay++) begin
      @(negedge reg_clk);
      reg_we = 1'b1;
      reg_addr = 16'h0004;
      reg_wdata = 32'(delay);
      reg_req = 1'b1;
      repeat (delay) @(negedge core_clk);
      reg_rst_n = 1'b0;
      core_rst_n = 1'b0;
      @(negedge reg_clk);
      reg_req = 1'b0;
      #(RESET_TIME);
      reg_rst_n = 1'b1;
      core_rst_n = 1'b1;
      wait (!reg_rst && !core_rst);
      acks_before = acks;
      accesses_before = accesses;
      expect_read(16'h0000, 32'h5254_4503);
      repeat (4) @(negedge reg_clk);
      expect_equal($sformatf("acks after a reset %0d core_clk cycles into an access", delay), acks - acks_before, 1);
      expect_equal($sformatf("accesses after a reset %0d core_clk cycles into an access", delay),
                   accesses - accesses_before, 1);
      expect_equal("SHIFT after reset", 64'(shift), 64'h0);
    end

    if (failures == 0) begin
      $display("reg_port_tb: PASS");
      $finish;
    end else begin
      $display("reg_port_tb: FAIL, %0d failures", failures);
      $fatal(1, "failures");
    end
  end

endmodule
