// Capture buffer
module capture_buffer #(
  parameter int N_SCAT = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [15:0]           sample,

  // host port
  input  logic                  cb_req,
  input  logic [7:0]            cb_addr,
  output logic                  cb_ack,
  output logic [63:0]           cb_rdata,

  // tap engines, request k = 2 * scatterer + parity
  output logic [255:0]          window,
  output logic [8:0]            written_word,
  output logic [10:0]           sample_count,
  input  logic [2*N_SCAT-1:0]   fetch_req,
  input  logic [2*N_SCAT*7-1:0] fetch_row,
  input  logic [2*N_SCAT*6-1:0] fetch_deadline,
  output logic [2*N_SCAT-1:0]   fetch_grant,
  output logic [127:0]          fetch_data
);

  localparam logic [10:0] COUNT_LIMIT = 11'd1024;

  // The host competes with a deadline that starts here and falls while it waits, so it is served within a frame.
  localparam logic [5:0] HOST_DEADLINE = 6'd60;
  // Beyond four taps, taps that step to one short delay together ask for each new word within a few cycles of its
  // write, more reads than the slots hold, so one read serves every tap that asks for the granted row. Four taps
  // keep at least 10 cycles in hand there, and keep one read a grant.
  localparam bit SHARE_READS = N_SCAT > 4;

  // packing
  logic [1:0]        pack_lane;
  logic [8:0]        pack_word;
  logic [2:0][15:0]  packed_samples;
  logic [1:0]        write_enable;
  logic [63:0]       write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_lane <= '0;
      pack_word <= '0;
      packed_samples <= '0;
      write_enable <= '0;
      written_word <= '1;
      sample_count <= '0;
    end else begin
      pack_lane <= pack_lane + 2'd1;
      for (int j = 0; j < 3; j++) begin
        if (pack_lane == 2'(j))
          packed_samples[j] <= sample;
      end
      write_enable[0] <= (pack_lane == 2'd2) & ~pack_word[0];
      write_enable[1] <= (pack_lane == 2'd2) & pack_word[0];
      if (pack_lane == 2'd3) begin
        pack_word <= pack_word + 9'd1;
        written_word <= pack_word;
      end
      if (sample_count != COUNT_LIMIT)
        sample_count <= sample_count + 11'd1;
    end
  end

  // The fourth sample goes to the macro straight from the input, so a word is written in the cycle its last sample arrives.
  assign write_data = {sample, packed_samples[2], packed_samples[1], packed_samples[0]};

  // read-back slot of each macro
  logic [1:0] readback_due;

  assign readback_due[0] = (pack_lane == 2'd3) & ~pack_word[0];
  assign readback_due[1] = (pack_lane == 2'd3) & pack_word[0];

  // host request
  logic       host_busy;
  logic       host_done;
  logic [1:0] host_wants;
  logic [5:0] host_deadline;

  assign host_wants[0] = cb_req & ~host_busy & ~host_done & ~cb_addr[0];
  assign host_wants[1] = cb_req & ~host_busy & ~host_done & cb_addr[0];

  // earliest deadline first, per macro
  logic [1:0][N_SCAT-1:0] candidate;
  logic [1:0][N_SCAT-1:0] before_host;
  logic [1:0][N_SCAT-1:0] first_wins;
  logic [1:0][N_SCAT-1:0] tap_wins;
  logic [1:0][6:0]        granted_row;
  logic [1:0]             host_wins;
  logic [1:0]             next_read;
  logic [1:0][6:0]        next_row;
  logic                   beaten;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < N_SCAT; s++) begin
        candidate[p][s] = fetch_req[2*s+p] & ~fetch_grant[2*s+p];
        before_host[p][s] = candidate[p][s] & (fetch_deadline[(2*s+p)*6 +: 6] <= host_deadline);
      end
      host_wins[p] = host_wants[p] & ~(|before_host[p]) & ~readback_due[p];
      for (int s = 0; s < N_SCAT; s++) begin
        beaten = 1'b0;
        for (int u = 0; u < N_SCAT; u++) begin
          if (u < s)
            beaten = beaten | (candidate[p][u] & (fetch_deadline[(2*u+p)*6 +: 6] <= fetch_deadline[(2*s+p)*6 +: 6]));
          if (u > s)
            beaten = beaten | (candidate[p][u] & (fetch_deadline[(2*u+p)*6 +: 6] < fetch_deadline[(2*s+p)*6 +: 6]));
        end
        first_wins[p][s] = candidate[p][s] & ~beaten & ~readback_due[p] & ~host_wins[p];
      end
      granted_row[p] = '0;
      for (int s = 0; s < N_SCAT; s++) begin
        granted_row[p] = granted_row[p] | ({7{first_wins[p][s]}} & fetch_row[(2*s+p)*7 +: 7]);
      end
      for (int s = 0; s < N_SCAT; s++) begin
        if (SHARE_READS)
          tap_wins[p][s] = first_wins[p][s]
                         | (candidate[p][s] & (|first_wins[p]) & (fetch_row[(2*s+p)*7 +: 7] == granted_row[p]));
        else
          tap_wins[p][s] = first_wins[p][s];
      end
      next_read[p] = readback_due[p] | (|candidate[p]) | host_wins[p];
      next_row[p] = granted_row[p];
      if (readback_due[p])
        next_row[p] = pack_word[7:1];
      else if (host_wins[p])
        next_row[p] = cb_addr[7:1];
    end
  end

  // registered grants and macro read ports
  logic [1:0]      read_enable;
  logic [1:0][6:0] read_row;
  logic [1:0]      readback_issued;
  logic [1:0]      readback_returns;
  logic            readback_half;
  logic            readback_half_returns;
  logic [1:0]      host_issued;
  logic [1:0]      host_in_flight;
  logic [1:0]      host_returns;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= '0;
      read_row <= '0;
      fetch_grant <= '0;
      readback_issued <= '0;
      readback_returns <= '0;
      readback_half <= 1'b0;
      readback_half_returns <= 1'b0;
      host_issued <= '0;
      host_in_flight <= '0;
      host_returns <= '0;
    end else begin
      read_enable <= next_read;
      read_row <= next_row;
      for (int s = 0; s < N_SCAT; s++) begin
        fetch_grant[2*s] <= tap_wins[0][s];
        fetch_grant[2*s+1] <= tap_wins[1][s];
      end
      readback_issued <= readback_due;
      readback_returns <= readback_issued;
      readback_half <= pack_word[1];
      readback_half_returns <= readback_half;
      host_issued <= host_wins;
      host_in_flight <= host_issued;
      host_returns <= host_in_flight;
    end
  end

  // host handshake: one read per request, and a new request only after cb_req has fallen
  always_ff @(posedge clk) begin
    if (rst) begin
      host_busy <= 1'b0;
      host_done <= 1'b0;
      host_deadline <= HOST_DEADLINE;
      cb_ack <= 1'b0;
      cb_rdata <= '0;
    end else begin
      cb_ack <= |host_returns;
      if ((host_wants[0] | host_wants[1]) & ~(|host_wins)) begin
        if (host_deadline != 6'd0)
          host_deadline <= host_deadline - 6'd1;
      end else begin
        host_deadline <= HOST_DEADLINE;
      end
      if (|host_wins)
        host_busy <= 1'b1;
      else if (|host_returns)
        host_busy <= 1'b0;
      if (|host_returns)
        host_done <= 1'b1;
      else if (~cb_req)
        host_done <= 1'b0;
      if (host_returns[0])
        cb_rdata <= fetch_data[63:0];
      else if (host_returns[1])
        cb_rdata <= fetch_data[127:64];
    end
  end

  // macros: even words and odd words
  logic [1:0][63:0] macro_rdata;

  for (genvar p = 0; p < 2; p++) begin : g_macro
    ram_1r1w_128x64 u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ren     (read_enable[p]),
      .raddr   (read_row[p]),
      .rdata   (macro_rdata[p]),
      .wen     (write_enable[p]),
      .waddr   (pack_word[7:1]),
      .wdata   (write_data)
    );
  end

  // Read data is registered straight at the macro outputs: the window takes read-backs, fetch_data every read.
  logic [3:0][63:0] window_words;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_words <= '0;
      fetch_data <= '0;
    end else begin
      fetch_data <= {macro_rdata[1], macro_rdata[0]};
      for (int p = 0; p < 2; p++) begin
        if (readback_returns[p] & ~readback_half_returns)
          window_words[p] <= macro_rdata[p];
        if (readback_returns[p] & readback_half_returns)
          window_words[p+2] <= macro_rdata[p];
      end
    end
  end

  // sample n of the window lies at position n mod 16
  assign window = window_words;

endmodule
