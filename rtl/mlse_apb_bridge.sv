module mlse_apb_bridge (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] response_read_data,
  input  logic        response_error,
  input  logic        restart
);

  localparam int SETTLE_CYCLES = 8;

  logic        acknowledge_sync;
  logic        core_in_reset;
  logic [3:0]  settle_count_q;
  logic        settled;
  logic        access_phase;
  logic        pending;
  logic        start;
  logic        refuse;
  logic        finish;
  logic        request_q;
  logic        request_write_q;
  logic [9:0]  request_address_q;
  logic [31:0] request_write_data_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        unused_byte_offset;

  // handshake levels from clk
  mlse_sync u_acknowledge_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // the core counts as in reset until its own flag has come through
  mlse_sync #(
    .RESET_VALUE (1'b1)
  ) u_restart_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (restart),
    .q     (core_in_reset)
  );

  // wait after own reset
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      settle_count_q <= '0;
    end else if (!settled) begin
      settle_count_q <= settle_count_q + 4'd1;
    end
  end

  assign settled = (settle_count_q == 4'(SETTLE_CYCLES));

  // transfer decisions
  assign access_phase = apb_psel & apb_penable & ~pready_q;
  assign pending = access_phase & ~request_q & settled;
  assign start = pending & ~core_in_reset & ~acknowledge_sync;
  assign refuse = pending & core_in_reset;
  assign finish = request_q & (acknowledge_sync | core_in_reset);

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request_q <= 1'b0;
    end else if (start) begin
      request_q <= 1'b1;
    end else if (finish) begin
      request_q <= 1'b0;
    end
  end

  // hold registers keep their value through a reset, so that a request cut short
  // by it is still performed with the address and data that it started with
  always_ff @(posedge apb_pclk) begin
    if (start) begin
      request_write_q <= apb_pwrite;
      request_address_q <= apb_paddr[11:2];
      request_write_data_q <= apb_pwdata;
    end
  end

  assign unused_byte_offset = ^apb_paddr[1:0];

  // completion
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= refuse | finish;
      pslverr_q <= refuse | (finish & (core_in_reset | response_error));
    end
  end

  // read data is taken only behind the synchronized acknowledge
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      prdata_q <= '0;
    end else if (refuse | finish) begin
      prdata_q <= core_in_reset ? '0 : response_read_data;
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;

  assign request = request_q;
  assign request_write = request_write_q;
  assign request_address = request_address_q;
  assign request_write_data = request_write_data_q;

endmodule
