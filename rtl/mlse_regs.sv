module mlse_regs
  import mlse_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       request,
  input  logic                       request_write,
  input  logic [9:0]                 request_address,
  input  logic [31:0]                request_write_data,
  output logic                       acknowledge,
  output logic [31:0]                response_read_data,
  output logic                       response_error,
  output logic                       restart,

  output logic                       enable,
  output logic [3:0]                 lambda_shift,
  output logic [DELTA_BITS-1:0]      delta,
  output logic [BURSTS-1:0][9:0]     preamble,

  input  logic                       sequence_error,
  input  logic                       saturated,
  input  logic                       symbol_done,
  input  logic                       beat_done,
  input  logic                       dropped,
  input  logic [BURSTS-1:0]          burst_open,
  input  logic                       busy
);

  // word addresses
  localparam logic [9:0] WORD_ID            = 10'd0;
  localparam logic [9:0] WORD_CONTROL       = 10'd1;
  localparam logic [9:0] WORD_LAMBDA        = 10'd2;
  localparam logic [9:0] WORD_DELTA         = 10'd3;
  localparam logic [9:0] WORD_PREAMBLE0     = 10'd4;
  localparam logic [9:0] WORD_PREAMBLE1     = 10'd5;
  localparam logic [9:0] WORD_PREAMBLE2     = 10'd6;
  localparam logic [9:0] WORD_PREAMBLE3     = 10'd7;
  localparam logic [9:0] WORD_STATUS        = 10'd8;
  localparam logic [9:0] WORD_COUNT_SYMBOLS = 10'd9;
  localparam logic [9:0] WORD_COUNT_BEATS   = 10'd10;
  localparam logic [9:0] WORD_COUNT_DROPPED = 10'd11;

  localparam logic [31:0] ID_VALUE = {16'h504D, 8'd1, 8'(ENGINES)};

  localparam logic [3:0]            LAMBDA_RESET = 4'd6;
  localparam logic [3:0]            SHIFT_MIN    = 4'd3;
  localparam logic [3:0]            SHIFT_MAX    = 4'd10;
  localparam logic [DELTA_BITS-1:0] DELTA_RESET  = 24'h100000;

  // bit 2 is the reciprocal saturation flag of the metal-only respin
  localparam int STICKY_BITS = 3;

  // the flag outlives a short reset by 16 low samples (at least 144 ns after rst_n
  // falls), while a request that the bridge raised before it saw the flag reaches
  // request_sync within about 92 ns at 50 MHz APB, so that request is never taken
  localparam int RESTART_SAMPLES = 16;

  logic                          request_sync;
  logic                          restart_q;
  logic [3:0]                    restart_count_q;
  logic                          request_seen_q;
  logic                          capture;
  logic                          access_q;
  logic                          acknowledge_q;
  logic                          write_q;
  logic [9:0]                    address_q;
  logic [DELTA_BITS-2:0]         write_data_q;
  logic                          write_strobe;
  logic                          unused_write_bits;

  logic                          enable_q;
  logic [3:0]                    lambda_q;
  logic [3:0]                    lambda_shift_q;
  logic [3:0]                    bounded_shift;
  logic [DELTA_BITS-1:0]         delta_q;
  logic [BURSTS-1:0][9:0]        preamble_q;
  logic [STICKY_BITS-1:0]        sticky_q;
  logic [STICKY_BITS-1:0]        sticky_event;
  logic [STICKY_BITS-1:0]        sticky_clear;
  logic [31:0]                   status_value;
  logic [31:0]                   count_symbols_q;
  logic [31:0]                   count_beats_q;
  logic [31:0]                   count_dropped_q;

  logic [31:0]                   read_value;
  logic                          read_error;
  logic [31:0]                   response_read_data_q;
  logic                          response_error_q;

  // request from apb_pclk
  mlse_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // restart flag, cleared once the request has been low through the whole synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_q <= 1'b1;
      restart_count_q <= '0;
    end else if (restart_q) begin
      if (request_sync) begin
        restart_count_q <= '0;
      end else if (restart_count_q == 4'(RESTART_SAMPLES - 1)) begin
        restart_q <= 1'b0;
      end else begin
        restart_count_q <= restart_count_q + 4'd1;
      end
    end
  end

  // one access per request rising edge
  assign capture = request_sync & ~request_seen_q & ~restart_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen_q <= 1'b0;
      access_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      request_seen_q <= request_sync & ~restart_q;
      access_q <= capture;
      acknowledge_q <= access_q | (acknowledge_q & request_sync);
    end
  end

  // held request fields, stable while the request is high
  always_ff @(posedge clk) begin
    if (capture) begin
      write_q <= request_write;
      address_q <= request_address;
      write_data_q <= request_write_data[DELTA_BITS-2:0];
    end
  end

  assign unused_write_bits = ^request_write_data[31:DELTA_BITS-1];

  assign write_strobe = access_q & write_q;

  // control registers
  always_comb begin
    bounded_shift = write_data_q[3:0];
    if (write_data_q[3:0] < SHIFT_MIN) begin
      bounded_shift = SHIFT_MIN;
    end else if (write_data_q[3:0] > SHIFT_MAX) begin
      bounded_shift = SHIFT_MAX;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      lambda_q <= LAMBDA_RESET;
      lambda_shift_q <= LAMBDA_RESET;
      delta_q <= DELTA_RESET;
      preamble_q <= '0;
    end else if (write_strobe) begin
      if (address_q == WORD_CONTROL) begin
        enable_q <= write_data_q[0];
      end
      if (address_q == WORD_LAMBDA) begin
        lambda_q <= write_data_q[3:0];
        lambda_shift_q <= bounded_shift;
      end
      if (address_q == WORD_DELTA) begin
        delta_q <= {1'b0, write_data_q};
      end
      if (address_q[9:2] == WORD_PREAMBLE0[9:2]) begin
        preamble_q[address_q[1:0]] <= write_data_q[9:0];
      end
    end
  end

  // status, an event wins over a clearing write in the same cycle
  assign sticky_event[0] = sequence_error;
  assign sticky_event[1] = saturated;
  // tied low until the respin connects the reciprocal saturation
  assign sticky_event[2] = 1'b0;

  assign sticky_clear = (write_strobe && address_q == WORD_STATUS) ? write_data_q[STICKY_BITS-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_q <= '0;
    end else begin
      sticky_q <= (sticky_q & ~sticky_clear) | sticky_event;
    end
  end

  assign status_value = {19'd0, busy, burst_open, 5'd0, sticky_q};

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_symbols_q <= '0;
      count_beats_q <= '0;
      count_dropped_q <= '0;
    end else begin
      if (symbol_done) begin
        count_symbols_q <= count_symbols_q + 32'd1;
      end
      if (beat_done) begin
        count_beats_q <= count_beats_q + 32'd1;
      end
      if (dropped) begin
        count_dropped_q <= count_dropped_q + 32'd1;
      end
    end
  end

  // read
  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (address_q)
      WORD_ID: read_value = ID_VALUE;
      WORD_CONTROL: read_value = {31'd0, enable_q};
      WORD_LAMBDA: read_value = {28'd0, lambda_q};
      WORD_DELTA: read_value = {8'd0, delta_q};
      WORD_PREAMBLE0, WORD_PREAMBLE1, WORD_PREAMBLE2, WORD_PREAMBLE3: read_value = {22'd0, preamble_q[address_q[1:0]]};
      WORD_STATUS: read_value = status_value;
      WORD_COUNT_SYMBOLS: read_value = count_symbols_q;
      WORD_COUNT_BEATS: read_value = count_beats_q;
      WORD_COUNT_DROPPED: read_value = count_dropped_q;
      default: read_error = 1'b1;
    endcase
  end

  // response, held until the next access
  always_ff @(posedge clk) begin
    if (access_q) begin
      response_read_data_q <= read_value;
      response_error_q <= read_error;
    end
  end

  assign acknowledge = acknowledge_q;
  assign response_read_data = response_read_data_q;
  assign response_error = response_error_q;
  assign restart = restart_q;

  assign enable = enable_q;
  assign lambda_shift = lambda_shift_q;
  assign delta = delta_q;
  assign preamble = preamble_q;

endmodule
