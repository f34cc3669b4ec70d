module mlse_engine
  import mlse_pkg::*;
#(
  parameter int ENGINE_INDEX = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     engines_run,

  input  logic [7:0]               slot_cycle,
  input  slot_desc_t               desc_u,
  input  slot_desc_t               desc_b,
  input  slot_desc_t               desc_v,
  input  logic [2:0]               winner,

  input  logic [ENGINES-1:0][47:0] read_bus,

  input  logic                     recip_valid,
  input  logic [2:0]               recip_engine,
  input  logic [G_BITS-1:0]        recip_g,

  output logic [METRIC_BITS-1:0]   metric,
  output logic [D_BITS-1:0]        d,
  output logic                     saturated,

  output logic                     read_enable,
  output logic                     read_set,
  output logic [7:0]               read_address,
  output logic                     write_enable,
  output logic                     write_set,
  output logic [7:0]               write_address,
  output logic [47:0]              write_data
);

  if (ENGINES != 8) begin : g_engines_check
    $fatal(1, "mlse_engine implements the eight-engine slot program only");
  end

  if (ENGINE_INDEX < 0 || ENGINE_INDEX >= ENGINES) begin : g_index_check
    $fatal(1, "ENGINE_INDEX out of range");
  end

  // The same check once more at time 0, for a simulator that only warns at
  // elaboration.
  initial begin
    engine_configuration: assert (ENGINES == 8 && ENGINE_INDEX >= 0 && ENGINE_INDEX < ENGINES);
  end

  localparam logic [2:0] OWN = 3'(ENGINE_INDEX);

  typedef logic signed [WORD_BITS-1:0] word_t;
  typedef logic signed [17:0]          short_t;

  logic unused_desc_fields;

  assign unused_desc_fields = ^{desc_u.last, desc_u.known, desc_u.known_value, desc_u.in_preamble,
                                desc_u.release_due, desc_u.position[6:1],
                                desc_b.last, desc_b.known, desc_b.known_value, desc_b.in_preamble,
                                desc_b.release_due, desc_b.position[6:1],
                                desc_v.last, desc_v.known, desc_v.known_value, desc_v.in_preamble,
                                desc_v.release_due, desc_v.position[6:1], desc_v.shift,
                                desc_v.sample_i, desc_v.sample_q};

  // clock
  logic engine_clk;

  mlse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (engines_run),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // slot program
  // Operands and commands for cycle c are registered at the end of cycle
  // c-1, so everything is decoded from issue_q = slot_cycle + 1. issue_q runs
  // on the free-running clock: it takes the long slot_cycle wires and the
  // increment out of the operand paths, and is right at once when the engine
  // clock starts again.
  logic [7:0] issue_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q <= 8'd1;
    end else if (slot_cycle >= 8'(SLOT_CYCLES - 2)) begin
      issue_q <= slot_cycle - 8'(SLOT_CYCLES - 2);
    end else begin
      issue_q <= slot_cycle + 8'd2;
    end
  end

  logic phase_tail;
  logic phase_err;
  logic phase_metric;
  logic phase_e;
  logic phase_pi;
  logic phase_d;
  logic phase_k;
  logic phase_h;
  logic phase_p;

  assign phase_tail   = issue_q <= 8'd6;
  assign phase_err    = issue_q >= 8'd7 && issue_q <= 8'd14;
  assign phase_metric = issue_q >= 8'd15 && issue_q <= 8'd22;
  assign phase_e      = issue_q >= 8'd23 && issue_q <= 8'd30;
  assign phase_pi     = issue_q >= 8'd33 && issue_q <= 8'd96;
  assign phase_d      = issue_q >= 8'd97 && issue_q <= 8'd104;
  assign phase_k      = issue_q >= 8'd106 && issue_q <= 8'd113;
  assign phase_h      = issue_q >= 8'd114 && issue_q <= 8'd121;
  assign phase_p      = issue_q >= 8'd122 && issue_q <= 8'd157;

  // matrix walks
  // pi_op_q describes the pi operation issued next, pi_command_q the one
  // whose P word is commanded next, five cycles ahead. A command cycle that
  // falls on the second operation of a word carries no P word. The update
  // walk gives the word of the P operation issued next.
  typedef struct packed {
    logic [2:0] row;
    logic [2:0] column;
    logic       second;
  } pi_step_t;

  function automatic pi_step_t pi_next(input pi_step_t step);
    pi_step_t next;
    next = step;
    if (step.row != step.column && !step.second) begin
      next.second = 1'b1;
    end else begin
      next.second = 1'b0;
      if (step.column == 3'd7) begin
        next.row    = step.row + 3'd1;
        next.column = step.row + 3'd1;
      end else begin
        next.column = step.column + 3'd1;
      end
    end
    return next;
  endfunction

  pi_step_t   pi_op_q;
  pi_step_t   pi_command_q;
  logic [2:0] update_row_q;
  logic [2:0] update_column_q;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      pi_op_q         <= '0;
      pi_command_q    <= '0;
      update_row_q    <= '0;
      update_column_q <= '0;
    end else begin
      if (issue_q == 8'd32) begin
        pi_op_q <= '0;
      end else if (phase_pi) begin
        pi_op_q <= pi_next(pi_op_q);
      end

      if (issue_q == 8'd27) begin
        pi_command_q <= '0;
      end else if (issue_q >= 8'd28 && issue_q <= 8'd91) begin
        pi_command_q <= pi_next(pi_command_q);
      end

      if (issue_q == 8'd121) begin
        update_row_q    <= '0;
        update_column_q <= '0;
      end else if (phase_p) begin
        if (update_column_q == 3'd7) begin
          update_row_q    <= update_row_q + 3'd1;
          update_column_q <= update_row_q + 3'd1;
        end else begin
          update_column_q <= update_column_q + 3'd1;
        end
      end
    end
  end

  // prefetch of the next slot's own taps
  // Words 36 to 44 of v are commanded in the free cycles 30, 32, 34, 36, 38,
  // 40, 42, 45 and 47, and arrive five cycles later.
  logic       prefetch_command;
  logic [3:0] prefetch_command_word;
  logic       prefetch_arrival;
  logic       prefetch_history;

  always_comb begin
    prefetch_command      = 1'b1;
    prefetch_command_word = 4'd0;
    case (issue_q)
      8'd30:   prefetch_command_word = 4'd0;
      8'd32:   prefetch_command_word = 4'd1;
      8'd34:   prefetch_command_word = 4'd2;
      8'd36:   prefetch_command_word = 4'd3;
      8'd38:   prefetch_command_word = 4'd4;
      8'd40:   prefetch_command_word = 4'd5;
      8'd42:   prefetch_command_word = 4'd6;
      8'd45:   prefetch_command_word = 4'd7;
      8'd47:   prefetch_command_word = 4'd8;
      default: prefetch_command = 1'b0;
    endcase
  end

  assign prefetch_arrival = issue_q inside {8'd35, 8'd37, 8'd39, 8'd41, 8'd43, 8'd45, 8'd47, 8'd50};
  assign prefetch_history = issue_q == 8'd52;

  // read-bus select and first-symbol substitution
  logic [2:0]              winner_b_q;
  logic [2:0]              winner_u_q;
  logic                    arrival_b;
  logic [2:0]              bus_select;
  logic                    bus_first;
  logic                    bus_diagonal;
  logic [DELTA_BITS-1:0]   bus_delta;
  logic [47:0]             bus_word;

  assign arrival_b = issue_q >= 8'd32 && issue_q <= 8'd96;

  always_comb begin
    if (prefetch_arrival || prefetch_history) begin
      bus_select   = OWN;
      bus_first    = desc_v.first;
      bus_diagonal = 1'b0;
      bus_delta    = desc_v.delta;
    end else if (arrival_b) begin
      bus_select   = winner_b_q;
      bus_first    = desc_b.first;
      bus_diagonal = issue_q != 8'd32 && pi_op_q.row == pi_op_q.column;
      bus_delta    = desc_b.delta;
    end else begin
      bus_select   = winner_u_q;
      bus_first    = desc_u.first;
      bus_diagonal = phase_p && update_row_q == update_column_q;
      bus_delta    = desc_u.delta;
    end

    if (!bus_first) begin
      bus_word = read_bus[bus_select];
    end else if (bus_diagonal) begin
      bus_word = 48'(bus_delta);
    end else begin
      bus_word = '0;
    end
  end

  // winners and histories
  logic [HISTORY_BITS-1:0] history_b_q;
  logic [HISTORY_BITS-1:0] history_u_q;
  logic [HISTORY_BITS-1:0] history_own_q;
  logic [2:0]              index_own_q;

  always_ff @(posedge engine_clk) begin
    if (issue_q == 8'd31) begin
      winner_b_q <= winner;
    end
    if (issue_q == 8'd0) begin
      winner_u_q  <= winner_b_q;
      history_u_q <= history_b_q;
    end
    if (issue_q == 8'd32) begin
      history_b_q <= bus_word[HISTORY_BITS-1:0];
    end
    if (prefetch_history) begin
      history_own_q <= bus_word[HISTORY_BITS-1:0];
      index_own_q   <= desc_v.index;
    end
  end

  // own taps for the next slot's metrics
  // The taps form a queue read at tap_q[0]. The prefetch shifts h_0 to h_7
  // in, and eight rotations from cycle 158 hand out h_1 to h_7 for the tail
  // and leave h_0 at the head for the err operations.
  logic        tap_rotate;
  logic        tap_clk;
  logic [47:0] tap_q [8];

  assign tap_rotate = issue_q == 8'd159 || issue_q <= 8'd6;

  mlse_clock_gate u_tap_gate (
    .clk         (engine_clk),
    .enable      (tap_rotate | prefetch_arrival),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    for (int k = 0; k < 7; k++) begin
      tap_q[k] <= tap_q[k+1];
    end
    tap_q[7] <= tap_rotate ? tap_q[0] : bus_word;
  end

  // accumulator reads
  // The CMAC's read port serves the metric operands (err_j), the d operands
  // (pi_i of b) and the copy of pi of b into pi of u. Word i is copied in
  // cycle 152 + i, after the P update has read pi_i of u for the last time.
  logic [2:0]         acc_select;
  logic signed [27:0] acc_re;
  logic signed [27:0] acc_im;
  logic               copy_pi;
  logic [2:0]         copy_index;

  assign copy_pi    = issue_q >= 8'd153 || issue_q == 8'd0;
  assign copy_index = issue_q[2:0] - 3'd1;
  assign acc_select = copy_pi ? copy_index : phase_metric ? 3'(issue_q - 8'd15) : 3'(issue_q - 8'd97);

  function automatic word_t clamp_word(input logic signed [27:0] value);
    if (value > 28'sd8388607) begin
      return 24'sd8388607;
    end else if (value < -28'sd8388608) begin
      return -24'sd8388608;
    end
    return word_t'(value);
  endfunction

  function automatic short_t clamp_short(input logic signed [27:0] value);
    if (value > 28'sd131071) begin
      return 18'sd131071;
    end else if (value < -28'sd131072) begin
      return -18'sd131072;
    end
    return short_t'(value);
  endfunction

  word_t  acc_word_re;
  word_t  acc_word_im;
  short_t acc_short_re;
  short_t acc_short_im;

  assign acc_word_re  = clamp_word(acc_re);
  assign acc_word_im  = clamp_word(acc_im);
  assign acc_short_re = clamp_short(acc_re);
  assign acc_short_im = clamp_short(acc_im);

  // pi of u
  logic [7:0]  pi_u_clk;
  logic [47:0] pi_u [8];

  for (genvar i = 0; i < 8; i++) begin : g_pi_u
    logic [47:0] word_q;

    mlse_clock_gate u_gate (
      .clk         (engine_clk),
      .enable      (copy_pi && copy_index == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (pi_u_clk[i])
    );

    always_ff @(posedge pi_u_clk[i]) begin
      word_q <= {acc_word_im, acc_word_re};
    end

    assign pi_u[i] = word_q;
  end

  // gains of u
  // k_0 to k_7 are shifted in as they leave the CMAC, so during the h
  // operations k_i is always found at gain_q[6]. One more rotation in cycle
  // 119 puts k_0 at gain_q[7], and the P update rotates once a row.
  word_t       result_re;
  word_t       result_im;
  logic        result_e;
  logic        result_k;
  word_t       scaled_re;
  word_t       scaled_im;
  logic        gain_rotate;
  logic        gain_clk;
  logic [35:0] gain_q [8];

  assign gain_rotate = issue_q == 8'd120 || (phase_p && update_column_q == 3'd7);

  mlse_clock_gate u_gain_gate (
    .clk         (engine_clk),
    .enable      (result_k | gain_rotate),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    for (int i = 0; i < 7; i++) begin
      gain_q[i] <= gain_q[i+1];
    end
    gain_q[7] <= result_k ? {short_t'(result_im), short_t'(result_re)} : gain_q[0];
  end

  // error and reciprocal of u
  logic              error_clk;
  logic [35:0]       error_u_q;
  logic [G_BITS-1:0] g_q;

  mlse_clock_gate u_error_gate (
    .clk         (engine_clk),
    .enable      (result_e),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_u_q <= {short_t'(result_im), short_t'(result_re)};
  end

  always_ff @(posedge engine_clk) begin
    if (recip_valid && recip_engine == OWN) begin
      g_q <= recip_g;
    end
  end

  // regressor symbols
  function automatic logic [35:0] regressor(input logic [23:0] states, input logic [2:0] k, input logic [2:0] n);
    logic [2:0] state;
    state = states[3*k +: 3];
    if (k > n) begin
      return '0;
    end
    return {symbol_im(state), symbol_re(state)};
  endfunction

  // operands
  logic        conjugate_next;
  logic        a_load;
  word_t       a_re_next;
  word_t       a_im_next;
  logic [35:0] b_next;
  logic [2:0]  pi_u_select;
  logic [2:0]  pi_term;

  assign conjugate_next = phase_tail | phase_err | phase_metric | phase_e | (phase_pi & pi_op_q.second)
                        | phase_d | phase_h | phase_p;
  assign pi_u_select    = phase_k ? 3'(issue_q - 8'd106) : update_column_q;
  assign pi_term        = pi_op_q.second ? pi_op_q.row : pi_op_q.column;

  always_comb begin
    a_load    = 1'b1;
    a_re_next = word_t'(tap_q[0][23:0]);
    a_im_next = word_t'(tap_q[0][47:24]);
    b_next    = '0;
    if (phase_tail) begin
      b_next = regressor({history_own_q, 3'd0}, 3'(issue_q + 8'd1), index_own_q);
    end else if (phase_err) begin
      b_next = {symbol_im(3'(issue_q - 8'd7)), symbol_re(3'(issue_q - 8'd7))};
    end else if (phase_metric) begin
      a_re_next = word_t'(acc_short_re);
      a_im_next = word_t'(acc_short_im);
      b_next    = {acc_short_im, acc_short_re};
    end else if (phase_e) begin
      a_re_next = word_t'(bus_word[23:0]);
      a_im_next = word_t'(bus_word[47:24]);
      b_next    = regressor({history_u_q, OWN}, 3'(issue_q - 8'd23), desc_u.index);
    end else if (phase_pi) begin
      a_load    = !pi_op_q.second;
      a_re_next = word_t'(bus_word[23:0]);
      a_im_next = word_t'(bus_word[47:24]);
      b_next    = regressor({history_b_q, OWN}, pi_term, desc_b.index);
    end else if (phase_d) begin
      a_re_next = acc_word_re;
      a_im_next = acc_word_im;
      b_next    = regressor({history_b_q, OWN}, 3'(issue_q - 8'd97), desc_b.index);
    end else if (phase_k) begin
      a_re_next = word_t'(pi_u[pi_u_select][23:0]);
      a_im_next = word_t'(pi_u[pi_u_select][47:24]);
      b_next    = {18'd0, 1'b0, g_q};
    end else if (phase_h) begin
      a_re_next = word_t'(short_t'(error_u_q[17:0]));
      a_im_next = word_t'(short_t'(error_u_q[35:18]));
      b_next    = gain_q[6];
    end else if (phase_p) begin
      a_re_next = word_t'(pi_u[pi_u_select][23:0]);
      a_im_next = word_t'(pi_u[pi_u_select][47:24]);
      b_next    = gain_q[7];
    end
  end

  // The sums for the three-multiply product are formed here, where the
  // operand multiplexers leave time; a P word held for its second, conjugated
  // operation only has a_sum formed again.
  word_t                     a_re_q;
  word_t                     a_im_q;
  logic signed [WORD_BITS:0] a_sum_q;
  short_t                    b_re_q;
  logic signed [18:0]        b_difference_q;
  logic signed [18:0]        b_sum_q;
  word_t                     a_re_hold;
  word_t                     a_im_hold;
  short_t                    b_re_next;
  short_t                    b_im_next;

  assign a_re_hold = a_load ? a_re_next : a_re_q;
  assign a_im_hold = a_load ? a_im_next : a_im_q;
  assign b_re_next = short_t'(b_next[17:0]);
  assign b_im_next = short_t'(b_next[35:18]);

  always_ff @(posedge engine_clk) begin
    a_re_q         <= a_re_hold;
    a_im_q         <= a_im_hold;
    a_sum_q        <= conjugate_next ? 25'(a_re_hold) - 25'(a_im_hold) : 25'(a_re_hold) + 25'(a_im_hold);
    b_re_q         <= b_re_next;
    b_difference_q <= 19'(b_im_next) - 19'(b_re_next);
    b_sum_q        <= 19'(b_im_next) + 19'(b_re_next);
  end

  // initial values of the h and P updates
  logic  init_clk;
  word_t init_re_q;
  word_t init_im_q;

  mlse_clock_gate u_init_gate (
    .clk         (engine_clk),
    .enable      (phase_h | phase_p),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk) begin
    init_re_q <= word_t'(bus_word[23:0]);
    init_im_q <= word_t'(bus_word[47:24]);
  end

  // operation control
  logic       op_tail_q;
  logic       op_err_q;
  logic       op_metric_q;
  logic       op_e_q;
  logic       op_pi_q;
  logic       op_d_q;
  logic       op_k_q;
  logic       op_h_q;
  logic       op_p_q;
  logic       op_conjugate_q;
  logic       op_first_q;
  logic       op_last_q;
  logic [2:0] op_index_q;
  logic       op_busy_q;
  logic       pi_fresh;

  assign pi_fresh = pi_op_q.row == 3'd0 && (pi_op_q.column == 3'd0 || pi_op_q.second);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_tail_q      <= 1'b0;
      op_err_q       <= 1'b0;
      op_metric_q    <= 1'b0;
      op_e_q         <= 1'b0;
      op_pi_q        <= 1'b0;
      op_d_q         <= 1'b0;
      op_k_q         <= 1'b0;
      op_h_q         <= 1'b0;
      op_p_q         <= 1'b0;
      op_conjugate_q <= 1'b0;
      op_first_q     <= 1'b0;
      op_last_q      <= 1'b0;
      op_index_q     <= '0;
      op_busy_q      <= 1'b0;
    end else begin
      op_tail_q      <= phase_tail;
      op_err_q       <= phase_err;
      op_metric_q    <= phase_metric;
      op_e_q         <= phase_e;
      op_pi_q        <= phase_pi;
      op_d_q         <= phase_d;
      op_k_q         <= phase_k;
      op_h_q         <= phase_h;
      op_p_q         <= phase_p;
      op_conjugate_q <= conjugate_next;
      op_first_q     <= issue_q inside {8'd0, 8'd23, 8'd97} || (phase_pi && pi_fresh);
      op_last_q      <= issue_q inside {8'd30, 8'd104};
      op_index_q     <= phase_err ? 3'(issue_q - 8'd7) : (pi_op_q.second ? pi_op_q.column : pi_op_q.row);
      op_busy_q      <= desc_u.busy;
    end
  end

  // forgetting factor
  logic [18:0] lambda;
  logic [3:0]  update_shift_q;

  assign lambda = 19'(1 << 18) - (19'(1 << 18) >> desc_b.shift);

  mlse_cmac u_cmac (
    .clk          (engine_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .a_re         (a_re_q),
    .a_im         (a_im_q),
    .a_sum        (a_sum_q),
    .b_re         (b_re_q),
    .b_difference (b_difference_q),
    .b_sum        (b_sum_q),
    .init_re      (init_re_q),
    .init_im      (init_im_q),
    .op_tail      (op_tail_q),
    .op_err       (op_err_q),
    .op_metric    (op_metric_q),
    .op_e         (op_e_q),
    .op_pi        (op_pi_q),
    .op_d         (op_d_q),
    .op_k         (op_k_q),
    .op_h         (op_h_q),
    .op_p         (op_p_q),
    .op_conjugate (op_conjugate_q),
    .op_first     (op_first_q),
    .op_last      (op_last_q),
    .op_index     (op_index_q),
    .op_busy      (op_busy_q),
    .sample_b_re  (desc_b.sample_i),
    .sample_b_im  (desc_b.sample_q),
    .sample_u_re  (desc_u.sample_i),
    .sample_u_im  (desc_u.sample_q),
    .lambda       (lambda),
    .scale_shift  (update_shift_q),
    .acc_select   (acc_select),
    .acc_re       (acc_re),
    .acc_im       (acc_im),
    .result_re    (result_re),
    .result_im    (result_im),
    .result_e     (result_e),
    .result_k     (result_k),
    .scaled_re    (scaled_re),
    .scaled_im    (scaled_im),
    .d            (d),
    .saturated    (saturated)
  );

  assign metric = result_re[METRIC_BITS-1:0];

  // bank commands
  // The write context of u is taken before the first write and outlives the
  // slot, because the last four P words are written in cycles 0 to 3 of the
  // next one. It is dropped with the last write command, so a clock stopped
  // after that cycle leaves no write pending.
  logic       update_busy_q;
  logic [1:0] update_tag_q;
  logic       update_set_q;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_busy_q  <= 1'b0;
      update_tag_q   <= '0;
      update_set_q   <= 1'b0;
      update_shift_q <= '0;
    end else if (issue_q == 8'd118) begin
      update_busy_q  <= desc_u.busy;
      update_tag_q   <= desc_u.tag;
      update_set_q   <= ~desc_u.position[0];
      update_shift_q <= desc_u.shift;
    end else if (issue_q == 8'd3) begin
      update_busy_q <= 1'b0;
    end
  end

  logic       read_enable_next;
  logic       read_set_next;
  logic [1:0] read_tag_next;
  logic [5:0] read_word_next;
  logic       write_enable_next;
  logic [5:0] write_word_next;
  logic [1:0] write_source_next;

  always_comb begin
    read_enable_next = 1'b0;
    read_set_next    = desc_u.position[0];
    read_tag_next    = desc_u.tag;
    read_word_next   = 6'(issue_q - 8'd117);
    if (issue_q >= 8'd18 && issue_q <= 8'd25) begin
      read_enable_next = desc_u.busy & ~desc_u.first;
      read_word_next   = 6'(issue_q - 8'd18 + 8'(WORD_H0));
    end else if (issue_q == 8'd27 || (issue_q >= 8'd28 && issue_q <= 8'd91 && !pi_command_q.second)) begin
      read_enable_next = desc_b.busy & ~desc_b.first;
      read_set_next    = desc_b.position[0];
      read_tag_next    = desc_b.tag;
      read_word_next   = (issue_q == 8'd27) ? 6'(WORD_HISTORY)
                                          : matrix_word(int'(pi_command_q.row), int'(pi_command_q.column));
    end else if (prefetch_command) begin
      read_enable_next = desc_v.busy & ~desc_v.first;
      read_set_next    = desc_v.position[0];
      read_tag_next    = desc_v.tag;
      read_word_next   = 6'(prefetch_command_word) + 6'(WORD_H0);
    end else if (issue_q >= 8'd109 && issue_q <= 8'd116) begin
      read_enable_next = desc_u.busy & ~desc_u.first;
      read_word_next   = 6'(issue_q - 8'd109 + 8'(WORD_H0));
    end else if (issue_q >= 8'd117 && issue_q <= 8'd152) begin
      read_enable_next = desc_u.busy & ~desc_u.first;
    end

    write_enable_next = update_busy_q;
    write_source_next = 2'd2;
    write_word_next   = 6'(issue_q - 8'd128);
    if (issue_q >= 8'd119 && issue_q <= 8'd126) begin
      write_source_next = 2'd0;
      write_word_next   = 6'(issue_q - 8'd119 + 8'(WORD_H0));
    end else if (issue_q == 8'd127) begin
      write_source_next = 2'd1;
      write_word_next   = 6'(WORD_HISTORY);
    end else if (issue_q <= 8'd3) begin
      write_word_next = 6'(issue_q + 8'd32);
    end else if (issue_q < 8'd128) begin
      write_enable_next = 1'b0;
    end
    if (write_source_next == 2'd2 && write_word_next inside {6'd0, 6'd8, 6'd15, 6'd21, 6'd26, 6'd30, 6'd33, 6'd35}) begin
      write_source_next = 2'd3;
    end
  end

  logic       read_enable_q;
  logic       read_set_q;
  logic [7:0] read_address_q;
  logic       write_enable_q;
  logic       write_set_q;
  logic [7:0] write_address_q;
  logic [1:0] write_source_q;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q   <= 1'b0;
      read_set_q      <= 1'b0;
      read_address_q  <= '0;
      write_enable_q  <= 1'b0;
      write_set_q     <= 1'b0;
      write_address_q <= '0;
      write_source_q  <= '0;
    end else begin
      read_enable_q   <= read_enable_next;
      read_set_q      <= read_set_next;
      read_address_q  <= {read_tag_next, read_word_next};
      write_enable_q  <= write_enable_next;
      write_set_q     <= update_set_q;
      write_address_q <= {update_tag_q, write_word_next};
      write_source_q  <= write_source_next;
    end
  end

  assign read_enable   = read_enable_q;
  assign read_set      = read_set_q;
  assign read_address  = read_address_q;
  assign write_enable  = write_enable_q;
  assign write_set     = write_set_q;
  assign write_address = write_address_q;

  // a diagonal word of P' is written with a zero imaginary part
  always_comb begin
    case (write_source_q)
      2'd0:    write_data = {result_im, result_re};
      2'd1:    write_data = 48'({history_u_q[17:0], OWN});
      2'd2:    write_data = {scaled_im, scaled_re};
      default: write_data = {24'd0, scaled_re};
    endcase
  end

endmodule
