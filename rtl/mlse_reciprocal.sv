module mlse_reciprocal
  import mlse_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [8:0]                       slot_cycle,
  input  logic [SURVIVORS-1:0][D_BITS-1:0] d,

  output logic                             recip_valid,
  output logic [2:0]                       recip_survivor,
  output logic [G_BITS-1:0]                recip_g,
  output logic                             recip_saturated
);

  // Restoring division of 2^34 by d. For d > 2^17 the quotient has 17 bits
  // and every partial remainder stays below d, so 28 bits hold it. The
  // request register finds the first two quotient bits, each of the five
  // stages three more.
  localparam int FIRST_STEPS = 2;
  localparam int STEPS       = 3;
  localparam int STAGES      = 5;
  localparam int FIRST_OUT   = CYCLE_RECIP_REQUEST + STAGES + 1;

  typedef logic [D_BITS-1:0] value_t;

  function automatic value_t divide_step(input value_t remainder, input value_t divisor, output logic quotient_bit);
    logic [D_BITS:0] doubled;
    doubled      = {remainder, 1'b0};
    quotient_bit = doubled >= {1'b0, divisor};
    return quotient_bit ? D_BITS'(doubled - {1'b0, divisor}) : D_BITS'(doubled);
  endfunction

  // request: survivor i in cycle CYCLE_RECIP_REQUEST + i
  logic [2:0]             take_survivor;
  value_t                 request_d;
  value_t                 request_remainder;
  logic [FIRST_STEPS-1:0] request_quotient;

  assign take_survivor = 3'(slot_cycle - 9'(CYCLE_RECIP_REQUEST));
  assign request_d     = d[take_survivor];

  always_comb begin
    request_remainder = value_t'(1 << G_BITS);
    for (int k = 0; k < FIRST_STEPS; k++) begin
      request_remainder = divide_step(request_remainder, request_d, request_quotient[FIRST_STEPS - 1 - k]);
    end
  end

  value_t divisor_q [STAGES];
  value_t remainder_q [STAGES];

  always_ff @(posedge clk) begin
    divisor_q[0]   <= request_d;
    remainder_q[0] <= request_remainder;
  end

  // stage s holds FIRST_STEPS + STEPS * s quotient bits; the last one feeds
  // the result registers
  logic [G_BITS-1:0] quotient_last;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int KNOWN = FIRST_STEPS + STEPS * s;

    logic [KNOWN-1:0]         quotient_q;
    value_t                   remainder;
    logic [KNOWN+STEPS-1:0]   quotient;

    if (s == 0) begin : g_first
      always_ff @(posedge clk) begin
        quotient_q <= request_quotient;
      end
    end else begin : g_next
      always_ff @(posedge clk) begin
        quotient_q <= g_stage[s-1].quotient;
      end
    end

    always_comb begin
      remainder = remainder_q[s];
      quotient  = {quotient_q, STEPS'(0)};
      for (int k = 0; k < STEPS; k++) begin
        remainder = divide_step(remainder, divisor_q[s], quotient[STEPS - 1 - k]);
      end
    end

    if (s + 1 < STAGES) begin : g_register
      always_ff @(posedge clk) begin
        divisor_q[s+1]   <= divisor_q[s];
        remainder_q[s+1] <= remainder;
      end
    end else begin : g_last
      assign quotient_last = quotient;
    end
  end

  // result
  // A d of 2^17 or less, which a positive definite P never gives, returns
  // the largest g and raises recip_saturated.
  logic              saturated_next;
  logic              recip_valid_q;
  logic [2:0]        recip_survivor_q;
  logic [G_BITS-1:0] recip_g_q;
  logic              recip_saturated_q;

  assign saturated_next = divisor_q[STAGES-1] <= value_t'(1 << (G_BITS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_valid_q     <= 1'b0;
      recip_survivor_q  <= '0;
      recip_saturated_q <= 1'b0;
    end else begin
      recip_valid_q     <= slot_cycle >= 9'(FIRST_OUT - 1) && slot_cycle < 9'(FIRST_OUT - 1 + SURVIVORS);
      recip_survivor_q  <= 3'(slot_cycle - 9'(FIRST_OUT - 1));
      recip_saturated_q <= saturated_next;
    end
  end

  always_ff @(posedge clk) begin
    recip_g_q <= saturated_next ? '1 : quotient_last;
  end

  assign recip_valid     = recip_valid_q;
  assign recip_survivor  = recip_survivor_q;
  assign recip_g         = recip_g_q;
  assign recip_saturated = recip_saturated_q;

endmodule
