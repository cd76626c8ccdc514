// Control and status registers
module csr #(
  parameter int          N_SCAT = 6,
  parameter logic [31:0] ID     = 32'h5254_4503
) (
  input  logic                   clk,
  input  logic                   rst,

  // access from the register port
  input  logic                   acc_req,
  input  logic                   acc_we,
  input  logic [15:0]            acc_addr,
  input  logic [31:0]            acc_wdata,
  output logic                   acc_done,
  output logic [31:0]            acc_rdata,

  // controls
  output logic                   recentre,
  output logic                   swap_req,
  output logic [N_SCAT-1:0]      scat_en,
  output logic [11:0]            shift,
  output logic [N_SCAT*10-1:0]   start,
  output logic [3:0]             lane_test,

  // capture buffer host port
  output logic                   cb_req,
  output logic [7:0]             cb_addr,
  input  logic                   cb_ack,
  input  logic [63:0]            cb_rdata,

  // motion engine host port
  output logic                   me_req,
  output logic                   me_we,
  output logic [15:0]            me_addr,
  output logic [63:0]            me_wdata,
  input  logic                   me_ack,
  input  logic [63:0]            me_rdata,

  // status
  input  logic                   eb_overflow,
  input  logic                   eb_underflow,
  input  logic                   eb_stall,
  input  logic                   eb_running,
  input  logic                   delay_clamped,
  input  logic                   active_write,
  input  logic                   tap_miss,
  input  logic                   active_bank,
  input  logic                   swap_pending,
  input  logic [2:0]             sat_event,
  input  logic [31:0]            frame_count
);

  localparam int STICKY_BITS = 7;
  localparam int COUNT_BITS = 16;
  localparam logic [15:0] START_END = 16'h0010 + 16'(N_SCAT);

  typedef enum logic [3:0] {
    TARGET_ID,
    TARGET_CTRL,
    TARGET_STATUS,
    TARGET_SCAT_EN,
    TARGET_SHIFT,
    TARGET_FRAME,
    TARGET_SAT_COUNT,
    TARGET_START,
    TARGET_STAGE,
    TARGET_MOTION,
    TARGET_CAPTURE,
    TARGET_UNMAPPED
  } target_t;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_WAIT,
    STATE_SWAP
  } state_t;

  // address decode
  target_t    decoded_target;
  logic       decoded_wide;
  target_t    target;
  logic       wide;
  logic [2:0] index;
  logic       lane_test_selected;
  logic [31:0] stage;

  always_comb begin
    decoded_target = TARGET_UNMAPPED;
    decoded_wide = 1'b0;
    if (acc_addr == 16'h0000)
      decoded_target = TARGET_ID;
    else if (acc_addr == 16'h0001)
      decoded_target = TARGET_CTRL;
    else if (acc_addr == 16'h0002)
      decoded_target = TARGET_STATUS;
    else if (acc_addr == 16'h0003)
      decoded_target = TARGET_SCAT_EN;
    else if (acc_addr == 16'h0004)
      decoded_target = TARGET_SHIFT;
    else if (acc_addr == 16'h0005)
      decoded_target = TARGET_FRAME;
    else if (acc_addr >= 16'h0008 && acc_addr <= 16'h000A)
      decoded_target = TARGET_SAT_COUNT;
    else if (acc_addr >= 16'h0010 && acc_addr < START_END)
      decoded_target = TARGET_START;
    else if (acc_addr == 16'h0030)
      decoded_target = TARGET_STAGE;
    else if (acc_addr >= 16'h1000 && acc_addr <= 16'h183F) begin
      // trajectory banks and oscillators, contiguous
      decoded_target = TARGET_MOTION;
      decoded_wide = 1'b1;
    end else if (acc_addr >= 16'h1C00 && acc_addr <= 16'h1EFF)
      decoded_target = TARGET_MOTION;
    else if (acc_addr[15:8] == 8'h20 && !acc_we) begin
      decoded_target = TARGET_CAPTURE;
      decoded_wide = 1'b1;
    end
  end

  // access sequence
  state_t state;
  logic   execute;
  logic   register_write;
  logic   host_ack;
  logic   swap_write;

  assign execute = state == STATE_EXECUTE;
  assign register_write = execute & acc_we;
  assign swap_write = register_write & (target == TARGET_CTRL) & acc_wdata[1];
  assign host_ack = (cb_req & cb_ack) | (me_req & me_ack);

  // LANE_TEST (0x0006) is selected beside the target code, which keeps its
  // release 1.0 values, so the address still decodes as TARGET_UNMAPPED.
  always_ff @(posedge clk) begin
    if (acc_req) begin
      target <= decoded_target;
      wide <= decoded_wide;
      index <= acc_addr[2:0];
      lane_test_selected <= acc_addr == 16'h0006;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      acc_done <= 1'b0;
      cb_req <= 1'b0;
      me_req <= 1'b0;
    end else begin
      acc_done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (acc_req)
            state <= STATE_EXECUTE;
        end
        STATE_EXECUTE: begin
          if (target == TARGET_MOTION) begin
            me_req <= 1'b1;
            state <= STATE_WAIT;
          end else if (target == TARGET_CAPTURE) begin
            cb_req <= 1'b1;
            state <= STATE_WAIT;
          end else if (swap_write) begin
            state <= STATE_SWAP;
          end else begin
            acc_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end
        // CTRL.swap is acknowledged only once the banks have swapped, so the host's next access meets the new
        // banks however soon after the acknowledge it starts.
        STATE_SWAP: begin
          if (~swap_req & ~swap_pending) begin
            acc_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (host_ack) begin
            cb_req <= 1'b0;
            me_req <= 1'b0;
            acc_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // host ports, held until the ack by the register port's held fields
  assign cb_addr = acc_addr[7:0];
  assign me_we = acc_we;
  assign me_addr = acc_addr;
  assign me_wdata = {stage, acc_wdata};

  // control pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      recentre <= 1'b0;
      swap_req <= 1'b0;
    end else begin
      recentre <= register_write & (target == TARGET_CTRL) & acc_wdata[0];
      swap_req <= swap_write;
    end
  end

  // read-write registers
  always_ff @(posedge clk) begin
    if (rst) begin
      scat_en <= '0;
      shift <= '0;
      start <= '0;
    end else if (register_write) begin
      if (target == TARGET_SCAT_EN)
        scat_en <= acc_wdata[N_SCAT-1:0];
      if (target == TARGET_SHIFT)
        shift <= acc_wdata[11:0];
      for (int s = 0; s < N_SCAT; s++)
        if (target == TARGET_START && index == 3'(s))
          start[s*10 +: 10] <= acc_wdata[9:0];
    end
  end

  // lane test pattern enables (bits 2:0) and mark (bit 3)
  always_ff @(posedge clk) begin
    if (rst)
      lane_test <= '0;
    else if (register_write & lane_test_selected)
      lane_test <= acc_wdata[3:0];
  end

  // staging register, also loaded with the high half of a 64-bit read
  always_ff @(posedge clk) begin
    if (rst)
      stage <= '0;
    else if (register_write & (target == TARGET_STAGE))
      stage <= acc_wdata;
    else if (host_ack & wide & ~acc_we)
      stage <= cb_req ? cb_rdata[63:32] : me_rdata[63:32];
  end

  // sticky status, a new event wins over a clear in the same cycle
  logic [STICKY_BITS-1:0] sticky;
  logic [STICKY_BITS-1:0] sticky_events;
  logic [STICKY_BITS-1:0] sticky_clear;
  logic                   unmapped;

  assign unmapped = execute & (target == TARGET_UNMAPPED) & ~lane_test_selected;
  assign sticky_events = {tap_miss, active_write, delay_clamped, unmapped, eb_stall, eb_underflow, eb_overflow};
  assign sticky_clear = (register_write & (target == TARGET_STATUS)) ? acc_wdata[STICKY_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (rst)
      sticky <= '0;
    else
      sticky <= (sticky & ~sticky_clear) | sticky_events;
  end

  // saturation counters, a write clears but keeps an event of the same cycle
  logic [COUNT_BITS-1:0] sat_count [3];

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      if (rst)
        sat_count[a] <= '0;
      else if (register_write & (target == TARGET_SAT_COUNT) & (index == 3'(a)))
        sat_count[a] <= COUNT_BITS'(sat_event[a]);
      else if (sat_event[a] & (sat_count[a] != '1))
        sat_count[a] <= sat_count[a] + 1'b1;
    end
  end

  // read data
  logic [31:0] register_data;
  logic [31:0] read_value;

  always_comb begin
    register_data = '0;
    case (target)
      TARGET_ID:
        register_data = ID;
      TARGET_STATUS:
        register_data = {21'd0, swap_pending, active_bank, eb_running, 1'b0, sticky};
      TARGET_SCAT_EN:
        register_data[N_SCAT-1:0] = scat_en;
      TARGET_SHIFT:
        register_data[11:0] = shift;
      TARGET_FRAME:
        register_data = frame_count;
      // Indexes past the last counter or scatterer read 0, not an undefined value.
      TARGET_SAT_COUNT:
        if (index[1:0] != 2'd3)
          register_data[COUNT_BITS-1:0] = sat_count[index[1:0]];
      TARGET_START:
        if (32'(index) < N_SCAT)
          register_data[9:0] = start[index*10 +: 10];
      TARGET_STAGE:
        register_data = stage;
      default:
        register_data = '0;
    endcase
  end

  assign read_value = register_data | {28'd0, lane_test_selected ? lane_test : 4'd0};

  always_ff @(posedge clk) begin
    if (rst)
      acc_rdata <= '0;
    else if (execute)
      acc_rdata <= acc_we ? '0 : read_value;
    else if (host_ack)
      acc_rdata <= acc_we ? '0 : (cb_req ? cb_rdata[31:0] : me_rdata[31:0]);
  end

endmodule
