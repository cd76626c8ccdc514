// ADC elastic buffer
module elastic_buffer (
  // write side, adc_fclk
  input  logic        wclk,
  input  logic        wrst,
  input  logic [31:0] pair,
  input  logic        pair_valid,

  // read side, core_clk
  input  logic        rclk,
  input  logic        rrst,
  input  logic        recentre,
  output logic [15:0] sample,
  output logic        running,
  output logic        overflow,
  output logic        underflow,
  output logic        stall
);

  localparam int ENTRIES = 8;
  localparam int POINTER_BITS = 4;
  localparam logic [1:0] MOVES_BEFORE_START = 2'd3;
  localparam logic [POINTER_BITS-1:0] OVERFLOW_FILL = 4'd7;
  localparam logic [4:0] STALL_CYCLES = 5'd16;

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // write side
  logic [31:0]             entries [ENTRIES];
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_next;

  // The pointer is kept in Gray code alone, so every write changes exactly one bit.
  assign write_binary = gray_to_binary(write_gray);
  assign write_next = write_binary + 1'b1;

  always_ff @(posedge wclk) begin
    if (wrst)
      write_gray <= '0;
    else if (pair_valid)
      write_gray <= write_next ^ (write_next >> 1);
  end

  always_ff @(posedge wclk) begin
    if (pair_valid)
      entries[write_binary[2:0]] <= pair;
  end

  // write pointer into core_clk
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic [POINTER_BITS-1:0] write_pointer;
  logic                    pointer_moved;

  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) write_pointer_sync (
    .clk (rclk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  always_ff @(posedge rclk) begin
    write_gray_seen <= write_gray_synced;
  end

  assign write_pointer = gray_to_binary(write_gray_synced);
  assign pointer_moved = write_gray_synced != write_gray_seen;

  // read side conditions
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    second_half;
  logic [1:0]              moves;
  logic [4:0]              still_cycles;
  logic [POINTER_BITS-1:0] fill;
  logic                    underflow_now;
  logic                    overflow_now;
  logic                    stall_now;
  logic                    start_now;
  logic                    stop_now;

  assign fill = write_pointer - read_pointer;
  assign underflow_now = running & ~second_half & (fill == '0);
  assign overflow_now = running & (fill >= OVERFLOW_FILL);
  assign stall_now = ~pointer_moved & (still_cycles == STALL_CYCLES - 1'b1);
  assign stop_now = recentre | overflow_now | underflow_now | stall_now;

  // The fourth move starts the read side, which reads its first entry one cycle later, so a pointer
  // bit that the synchroniser resolves a cycle late or early never meets a read of its entry.
  assign start_now = ~running & pointer_moved & (moves == MOVES_BEFORE_START);

  // cycles since the pointer last moved
  always_ff @(posedge rclk) begin
    if (rrst)
      still_cycles <= '0;
    else if (pointer_moved)
      still_cycles <= '0;
    else if (still_cycles != STALL_CYCLES)
      still_cycles <= still_cycles + 1'b1;
  end

  // read sequence
  always_ff @(posedge rclk) begin
    if (rrst) begin
      running <= 1'b0;
      second_half <= 1'b0;
      read_pointer <= '0;
      moves <= '0;
    end else if (stop_now) begin
      running <= 1'b0;
      second_half <= 1'b0;
      moves <= '0;
    end else if (start_now) begin
      running <= 1'b1;
      second_half <= 1'b0;
      read_pointer <= write_pointer - 1'b1;
    end else if (running) begin
      second_half <= ~second_half;
      if (second_half)
        read_pointer <= read_pointer + 1'b1;
    end else if (pointer_moved) begin
      moves <= moves + 1'b1;
    end
  end

  // read register, first sample of a pair first
  logic [31:0] read_entry;

  assign read_entry = entries[read_pointer[2:0]];

  always_ff @(posedge rclk) begin
    if (rrst)
      sample <= '0;
    else if (running & ~stop_now)
      sample <= second_half ? read_entry[31:16] : read_entry[15:0];
    else
      sample <= '0;
  end

  // flag pulses
  always_ff @(posedge rclk) begin
    if (rrst) begin
      overflow <= 1'b0;
      underflow <= 1'b0;
      stall <= 1'b0;
    end else begin
      overflow <= overflow_now;
      underflow <= underflow_now;
      stall <= stall_now;
    end
  end

endmodule
