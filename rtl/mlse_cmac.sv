module mlse_cmac
  import mlse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic signed [WORD_BITS-1:0]   a_re,
  input  logic signed [WORD_BITS-1:0]   a_im,
  input  logic signed [WORD_BITS:0]     a_sum,
  input  logic signed [17:0]            b_re,
  input  logic signed [18:0]            b_difference,
  input  logic signed [18:0]            b_sum,
  input  logic signed [WORD_BITS-1:0]   init_re,
  input  logic signed [WORD_BITS-1:0]   init_im,

  input  logic                          op_tail,
  input  logic                          op_err,
  input  logic                          op_metric,
  input  logic                          op_e,
  input  logic                          op_pi,
  input  logic                          op_d,
  input  logic                          op_k,
  input  logic                          op_h,
  input  logic                          op_p,
  input  logic                          op_conjugate,
  input  logic                          op_first,
  input  logic                          op_last,
  input  logic [2:0]                    op_index,
  input  logic                          op_busy,

  input  logic signed [SAMPLE_BITS-1:0] sample_b_re,
  input  logic signed [SAMPLE_BITS-1:0] sample_b_im,
  input  logic signed [SAMPLE_BITS-1:0] sample_u_re,
  input  logic signed [SAMPLE_BITS-1:0] sample_u_im,
  input  logic [18:0]                   lambda,
  input  logic [3:0]                    scale_shift,

  input  logic [2:0]                    acc_select,
  output logic signed [27:0]            acc_re,
  output logic signed [27:0]            acc_im,
  output logic signed [WORD_BITS-1:0]   result_re,
  output logic signed [WORD_BITS-1:0]   result_im,
  output logic                          result_e,
  output logic                          result_k,
  output logic signed [WORD_BITS-1:0]   scaled_re,
  output logic signed [WORD_BITS-1:0]   scaled_im,
  output logic [D_BITS-1:0]             d,
  output logic                          saturated
);

  localparam int ACC_BITS = 28;

  typedef logic signed [ACC_BITS-1:0] acc_t;

  typedef enum logic [3:0] {
    KIND_NONE,
    KIND_TAIL,
    KIND_ERR,
    KIND_METRIC,
    KIND_E,
    KIND_PI,
    KIND_D,
    KIND_K,
    KIND_H,
    KIND_P
  } kind_t;

  typedef struct packed {
    kind_t      kind;
    logic       first;
    logic       last;
    logic [2:0] index;
    logic       busy;
  } control_t;

  typedef struct packed {
    kind_t kind;
    logic  last;
    logic  busy;
  } result_control_t;

  // products, first stage
  // The complex product takes three real multiplies on operands that the
  // engine registers already summed: a_sum = a_re + conj(a)_im,
  // b_difference = b_im - b_re and b_sum = b_re + b_im. Then
  //   re = k1 - k3, im = k1 + k2
  //   k1 = b_re a_sum, k2 = a_re b_difference, k3 = conj(a)_im b_sum.
  // conj(a)_im enters k3 as ~a_im plus one b_sum, which keeps the operand at
  // 24 bits when a_im is -2^23. The initial value of an h or P update is
  // folded into k2 and k3 scaled by 2^s, with the sign of the whole term,
  // because the term is negated only after the shift:
  //   h: init + (p >>> 10)
  //   P: ((init << 16) + 2^15 - p) >>> 16 = -((p - (init << 16) + 2^15 - 1) >>> 16)
  // The rounding offset of P thus enters as 2^15 - 1 before the negation.
  logic signed [WORD_BITS-1:0] a_im_x;
  logic signed [18:0]          fix;
  logic signed [WORD_BITS-1:0] init_re_x;
  logic signed [WORD_BITS-1:0] init_im_x;
  logic signed [43:0]          fold_2;
  logic signed [43:0]          fold_3;
  logic signed [43:0]          fold_2_carry;
  logic signed [43:0]          fold_3_carry;

  assign a_im_x = a_im ^ {WORD_BITS{op_conjugate}};
  assign fix    = op_conjugate ? b_sum : 19'sd0;

  // k2 takes +init_im for h and -init_im for P, k3 -init_re for h and
  // +init_re for P. A negated value enters as its complement plus a carry
  // term, so the sum needs no carry chain of its own.
  assign init_im_x = init_im ^ {WORD_BITS{op_p}};
  assign init_re_x = init_re ^ {WORD_BITS{op_h}};

  always_comb begin
    fold_2       = '0;
    fold_3       = '0;
    fold_2_carry = '0;
    fold_3_carry = '0;
    if (op_h) begin
      fold_2       = 44'(init_im_x) <<< 10;
      fold_3       = 44'(init_re_x) <<< 10;
      fold_3_carry = 44'sd1 <<< 10;
    end else if (op_p) begin
      fold_2       = 44'(init_im_x) <<< 16;
      fold_2_carry = (44'sd1 <<< 16) + (44'sd1 <<< 15) - 44'sd1;
      fold_3       = 44'(init_re_x) <<< 16;
      fold_3_carry = 44'sd1 - (44'sd1 <<< 15);
    end
  end

  logic signed [43:0] k1_q;
  logic signed [43:0] k2_q;
  logic signed [43:0] k3_q;

  always_ff @(posedge clk) begin
    k1_q <= 44'(a_sum * b_re);
    k2_q <= 44'(a_re * b_difference) + fold_2 + fold_2_carry;
    k3_q <= 44'(a_im_x * b_sum) + 44'(fix) + fold_3 + fold_3_carry;
  end

  // control pipeline
  kind_t           kind;
  control_t        control_1_q;
  control_t        control_2_q;
  control_t        control_3_q;
  result_control_t control_4_q;

  always_comb begin
    kind = KIND_NONE;
    if (op_tail) begin
      kind = KIND_TAIL;
    end else if (op_err) begin
      kind = KIND_ERR;
    end else if (op_metric) begin
      kind = KIND_METRIC;
    end else if (op_e) begin
      kind = KIND_E;
    end else if (op_pi) begin
      kind = KIND_PI;
    end else if (op_d) begin
      kind = KIND_D;
    end else if (op_k) begin
      kind = KIND_K;
    end else if (op_h) begin
      kind = KIND_H;
    end else if (op_p) begin
      kind = KIND_P;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_1_q <= '0;
      control_2_q <= '0;
      control_3_q <= '0;
      control_4_q <= '0;
    end else begin
      control_1_q <= '{kind: kind, first: op_first, last: op_last, index: op_index, busy: op_busy};
      control_2_q <= control_1_q;
      control_3_q <= control_2_q;
      control_4_q <= '{kind: control_3_q.kind, last: control_3_q.last, busy: control_3_q.busy};
    end
  end

  // products, second stage: sum and shift
  // 28 bits are kept. A symbol has modulus 2^16, so a pi or d term stays
  // below 2^23.5 and eight of them below 2^26.5; the h and P terms, with
  // their folded initial values, stay below 2^25.4.
  logic signed [44:0] product_re;
  logic signed [44:0] product_im;
  acc_t               shifted_re_q;
  acc_t               shifted_im_q;

  assign product_re = 45'(k1_q) - 45'(k3_q);
  assign product_im = 45'(k1_q) + 45'(k2_q);

  function automatic acc_t shift_term(input logic signed [44:0] value, input kind_t operation);
    case (operation)
      KIND_H:                     return acc_t'(value >>> 10);
      KIND_K:                     return acc_t'(value >>> 18);
      KIND_TAIL, KIND_ERR, KIND_E: return acc_t'(value >>> 22);
      default:                    return acc_t'(value >>> 16);
    endcase
  endfunction

  always_ff @(posedge clk) begin
    shifted_re_q <= shift_term(product_re, control_1_q.kind);
    shifted_im_q <= shift_term(product_im, control_1_q.kind);
  end

  // sign of the term
  logic subtract;
  acc_t term_re_q;
  acc_t term_im_q;

  assign subtract = control_2_q.kind inside {KIND_TAIL, KIND_ERR, KIND_E, KIND_P};

  always_ff @(posedge clk) begin
    term_re_q <= subtract ? -shifted_re_q : shifted_re_q;
    term_im_q <= subtract ? -shifted_im_q : shifted_im_q;
  end

  // accumulate
  // pi accumulates into eight indexed accumulators, err_j lands in
  // accumulator j, and every other operation uses the scalar one.
  kind_t kind_3;
  logic  write_scalar;
  logic  write_indexed;
  logic  base_indexed;
  acc_t  scalar_re_q;
  acc_t  scalar_im_q;
  acc_t  indexed_re [8];
  acc_t  indexed_im [8];

  assign kind_3        = control_3_q.kind;
  assign write_indexed = kind_3 inside {KIND_ERR, KIND_PI};
  assign write_scalar  = kind_3 != KIND_NONE && !write_indexed;
  assign base_indexed  = kind_3 == KIND_PI && !control_3_q.first;

  // The read port is shared: pi takes it while it accumulates into
  // accumulators 0 to 5, the engine at every other time. Accumulators 6 and
  // 7 have a private path, because the last pi operations still add to them
  // in cycles 96 to 99 while the d operands are read.
  logic [2:0] port_select;
  acc_t       port_re;
  acc_t       port_im;
  acc_t       base_re;
  acc_t       base_im;
  acc_t       sum_re;
  acc_t       sum_im;

  assign port_select = (base_indexed && control_3_q.index[2:1] != 2'b11) ? control_3_q.index : acc_select;
  assign port_re     = indexed_re[port_select];
  assign port_im     = indexed_im[port_select];

  always_comb begin
    base_re = '0;
    base_im = '0;
    if (base_indexed) begin
      if (control_3_q.index[2:1] == 2'b11) begin
        base_re = indexed_re[{2'b11, control_3_q.index[0]}];
        base_im = indexed_im[{2'b11, control_3_q.index[0]}];
      end else begin
        base_re = port_re;
        base_im = port_im;
      end
    end else if (kind_3 inside {KIND_TAIL, KIND_E, KIND_D} && control_3_q.first) begin
      if (kind_3 == KIND_TAIL) begin
        base_re = acc_t'(sample_b_re) <<< 1;
        base_im = acc_t'(sample_b_im) <<< 1;
      end else if (kind_3 == KIND_E) begin
        base_re = acc_t'(sample_u_re) <<< 1;
        base_im = acc_t'(sample_u_im) <<< 1;
      end else begin
        base_re = acc_t'(lambda);
      end
    end else if (kind_3 inside {KIND_TAIL, KIND_ERR, KIND_E, KIND_D}) begin
      base_re = scalar_re_q;
      base_im = scalar_im_q;
    end
  end

  assign sum_re = base_re + term_re_q;
  assign sum_im = base_im + term_im_q;

  // Every accumulator has a clock gate of its own in place of a load enable.
  logic       scalar_clk;
  logic [7:0] indexed_clk;

  mlse_clock_gate u_scalar_gate (
    .clk         (clk),
    .enable      (write_scalar),
    .test_enable (scan_en),
    .gated_clk   (scalar_clk)
  );

  always_ff @(posedge scalar_clk) begin
    scalar_re_q <= sum_re;
    scalar_im_q <= sum_im;
  end

  for (genvar i = 0; i < 8; i++) begin : g_accumulator
    acc_t value_re_q;
    acc_t value_im_q;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_indexed && control_3_q.index == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (indexed_clk[i])
    );

    always_ff @(posedge indexed_clk[i]) begin
      value_re_q <= sum_re;
      value_im_q <= sum_im;
    end

    assign indexed_re[i] = value_re_q;
    assign indexed_im[i] = value_im_q;
  end

  assign acc_re = port_re;
  assign acc_im = port_im;

  // clamp
  localparam acc_t WORD_HIGH  = acc_t'((1 << (WORD_BITS - 1)) - 1);
  localparam acc_t WORD_LOW   = -WORD_HIGH - acc_t'(1);
  localparam acc_t ERROR_HIGH = acc_t'((1 << (ERROR_BITS - 1)) - 1);
  localparam acc_t ERROR_LOW  = -ERROR_HIGH - acc_t'(1);

  function automatic logic signed [WORD_BITS-1:0] clamp(input acc_t value, input logic narrow);
    acc_t high;
    acc_t low;
    high = narrow ? ERROR_HIGH : WORD_HIGH;
    low  = narrow ? ERROR_LOW : WORD_LOW;
    if (value > high) begin
      return WORD_BITS'(high);
    end else if (value < low) begin
      return WORD_BITS'(low);
    end
    return WORD_BITS'(value);
  endfunction

  kind_t                       kind_4;
  logic                        narrow;
  logic                        checked;
  logic signed [WORD_BITS-1:0] clamped_re;
  logic signed [WORD_BITS-1:0] clamped_im;
  logic [METRIC_BITS-1:0]      metric_value;
  logic                        clamp_changed;

  assign kind_4        = control_4_q.kind;
  assign narrow        = kind_4 inside {KIND_E, KIND_K};
  assign checked       = control_4_q.busy && ((kind_4 == KIND_E && control_4_q.last) || kind_4 inside {KIND_H, KIND_P});
  assign clamped_re    = clamp(scalar_re_q, narrow);
  assign clamped_im    = clamp(scalar_im_q, narrow);
  assign metric_value  = (scalar_re_q > acc_t'(2 ** METRIC_BITS - 1)) ? '1 : METRIC_BITS'(scalar_re_q);
  assign clamp_changed = (acc_t'(clamped_re) != scalar_re_q) | (acc_t'(clamped_im) != scalar_im_q);

  logic signed [WORD_BITS-1:0] result_re_q;
  logic signed [WORD_BITS-1:0] result_im_q;

  always_ff @(posedge clk) begin
    if (kind_4 == KIND_METRIC) begin
      result_re_q <= WORD_BITS'(metric_value);
      result_im_q <= '0;
    end else begin
      result_re_q <= clamped_re;
      result_im_q <= clamped_im;
    end
  end

  logic              d_clk;
  logic [D_BITS-1:0] d_q;

  mlse_clock_gate u_d_gate (
    .clk         (clk),
    .enable      (kind_4 == KIND_D && control_4_q.last),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_q <= scalar_re_q[ACC_BITS-1] ? '0 : D_BITS'(scalar_re_q);
  end

  logic result_e_q;
  logic result_k_q;
  logic scale_check_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_e_q    <= 1'b0;
      result_k_q    <= 1'b0;
      scale_check_q <= 1'b0;
    end else begin
      result_e_q    <= kind_4 == KIND_E && control_4_q.last;
      result_k_q    <= kind_4 == KIND_K;
      scale_check_q <= kind_4 == KIND_P && control_4_q.busy;
    end
  end

  // division by lambda
  // (Q + 2^(m-1)) >>> m is formed as (Q >>> (m-1)) + 1, halved.
  function automatic logic signed [WORD_BITS-1:0] divide_lambda(input logic signed [WORD_BITS-1:0] q,
                                                                input logic [3:0] m,
                                                                output logic changed);
    logic signed [WORD_BITS-1:0] once;
    logic signed [WORD_BITS-1:0] twice;
    logic signed [WORD_BITS+1:0] total;
    once    = q >>> (m - 4'd1);
    twice   = q >>> ({m, 1'b0} - 5'd1);
    total   = (WORD_BITS + 2)'(q) + (WORD_BITS + 2)'(once >>> 1) + (WORD_BITS + 2)'(twice >>> 1)
            + (WORD_BITS + 2)'(once[0]) + (WORD_BITS + 2)'(twice[0]);
    changed = total[WORD_BITS+1:WORD_BITS-1] != {3{total[WORD_BITS+1]}};
    if (changed) begin
      return {total[WORD_BITS+1], {(WORD_BITS - 1){~total[WORD_BITS+1]}}};
    end
    return total[WORD_BITS-1:0];
  endfunction

  logic signed [WORD_BITS-1:0] scaled_re_next;
  logic signed [WORD_BITS-1:0] scaled_im_next;
  logic                        scale_changed_re;
  logic                        scale_changed_im;
  logic signed [WORD_BITS-1:0] scaled_re_q;
  logic signed [WORD_BITS-1:0] scaled_im_q;

  always_comb begin
    scaled_re_next = divide_lambda(result_re_q, scale_shift, scale_changed_re);
    scaled_im_next = divide_lambda(result_im_q, scale_shift, scale_changed_im);
  end

  always_ff @(posedge clk) begin
    scaled_re_q <= scaled_re_next;
    scaled_im_q <= scaled_im_next;
  end

  // saturation event
  logic saturated_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_q <= 1'b0;
    end else begin
      saturated_q <= (checked & clamp_changed) | (scale_check_q & (scale_changed_re | scale_changed_im));
    end
  end

  assign result_re = result_re_q;
  assign result_im = result_im_q;
  assign result_e  = result_e_q;
  assign result_k  = result_k_q;
  assign scaled_re = scaled_re_q;
  assign scaled_im = scaled_im_q;
  assign d         = d_q;
  assign saturated = saturated_q;

endmodule
