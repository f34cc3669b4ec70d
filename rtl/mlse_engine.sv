module mlse_engine
  import mlse_pkg::*;
#(
  parameter int ENGINE_INDEX = 0
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   engines_run,

  input  logic [8:0]                             slot_cycle,
  input  slot_desc_t                             desc_u,
  input  slot_desc_t                             desc_b,
  input  slot_desc_t                             desc_v,
  input  logic [ENGINE_SURVIVORS-1:0][2:0]       winner,

  input  logic [SURVIVORS-1:0][47:0]             read_bus,

  input  logic                                   recip_valid,
  input  logic [2:0]                             recip_survivor,
  input  logic [G_BITS-1:0]                      recip_g,

  output logic [METRIC_BITS-1:0]                 metric,
  output logic [ENGINE_SURVIVORS-1:0][D_BITS-1:0] d,
  output logic                                   saturated,

  output logic                                   read_enable,
  output logic                                   read_set,
  output logic [7:0]                             read_address,
  output logic [ENGINE_SURVIVORS-1:0]            write_enable,
  output logic                                   write_set,
  output logic [7:0]                             write_address,
  output logic [47:0]                            write_data
);

  if (ENGINES != 4 && ENGINES != 8) begin : g_engines_check
    $fatal(1, "mlse_engine implements the four-engine and eight-engine slot programs only");
  end

  if (ENGINE_INDEX < 0 || ENGINE_INDEX >= ENGINES) begin : g_index_check
    $fatal(1, "ENGINE_INDEX out of range");
  end

  // The same check once more at time 0, for a simulator that only warns at
  // elaboration.
  initial begin
    engine_configuration: assert ((ENGINES == 4 || ENGINES == 8) && ENGINE_INDEX >= 0 && ENGINE_INDEX < ENGINES);
  end

  localparam int LAST = ENGINE_SURVIVORS - 1;

  localparam logic [2:0] OWN_FIRST  = 3'(ENGINE_INDEX * ENGINE_SURVIVORS);
  localparam logic [2:0] OWN_SECOND = 3'(ENGINE_INDEX * ENGINE_SURVIVORS + PAIRED);

  // phase starts in issue cycles, first and second survivor
  localparam int TAIL_FIRST    = 0;
  localparam int TAIL_SECOND   = OFFSET_METRIC_SECOND;
  localparam int E_FIRST       = START_E + OFFSET_E_FIRST;
  localparam int E_SECOND      = START_E + OFFSET_E_SECOND;
  localparam int PI_FIRST      = START_PI + OFFSET_PI_FIRST;
  localparam int PI_SECOND     = START_PI + OFFSET_PI_SECOND;
  localparam int D_FIRST       = PI_FIRST + 64;
  localparam int D_SECOND      = PI_SECOND + 64;
  localparam int K_FIRST       = START_UPDATE + OFFSET_UPDATE_FIRST;
  localparam int K_SECOND      = START_UPDATE + OFFSET_UPDATE_SECOND;
  localparam int K_LAST        = PAIRED != 0 ? K_SECOND : K_FIRST;
  localparam int PREFETCH      = PI_FIRST - 3;

  // P writes that fall into the next slot, four at eight engines
  localparam int WRITE_LAST     = K_LAST + 57;
  localparam int WRAPPED_WRITES = WRITE_LAST >= SLOT_CYCLES ? WRITE_LAST - SLOT_CYCLES + 1 : 0;

  typedef logic signed [WORD_BITS-1:0] word_t;
  typedef logic signed [17:0]          short_t;

  logic unused_desc_fields;

  assign unused_desc_fields = ^{desc_u.last, desc_u.known, desc_u.known_value, desc_u.in_preamble,
                                desc_u.release_due, desc_u.position[6:1],
                                desc_b.last, desc_b.known, desc_b.known_value, desc_b.in_preamble,
                                desc_b.release_due, desc_b.position[6:1],
                                desc_v.last, desc_v.known, desc_v.known_value, desc_v.in_preamble,
                                desc_v.release_due, desc_v.position[6:1], desc_v.shift, desc_v.delta,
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
  // clock starts again. The phases and selects that steer the operands are
  // decoded one cycle earlier still, from the value that issue_q takes next,
  // and held in program_q beside it.
  function automatic logic in_range(input logic [8:0] cycle, input int first, input int last);
    return int'(cycle) >= first && int'(cycle) <= last;
  endfunction

  function automatic logic in_block(input logic [8:0] cycle, input int first, input int last);
    return in_range(cycle, first, last) || (PAIRED != 0 && in_range(cycle, first + METRIC_BLOCK, last + METRIC_BLOCK));
  endfunction

  function automatic logic in_phase(input logic [8:0] cycle, input int first_start, input int second_start,
                                    input int length);
    return in_range(cycle, first_start, first_start + length - 1)
        || (PAIRED != 0 && in_range(cycle, second_start, second_start + length - 1));
  endfunction

  // At four engines the metric block, the b operations and the u operations
  // of the second survivor each take its own state. The selects are constant
  // at eight engines.
  typedef struct packed {
    logic       tail;
    logic       err;
    logic       metric;
    logic       e;
    logic       pi;
    logic       d;
    logic       k;
    logic       h;
    logic       p;
    logic       block_second;
    logic       b_second;
    logic       bus_b_second;
    logic       e_second;
    logic       u_second;
    logic       update_second;
    logic       arrival_b;
    logic       arrival_history;
    logic [2:0] block_step;
    logic [2:0] e_step;
    logic [2:0] k_step;
    logic [2:0] d_index;
    logic [2:0] acc_select;
  } program_t;

  function automatic program_t program_at(input logic [8:0] cycle);
    program_t   step;
    logic       copy_pi;
    logic [2:0] metric_index;

    step.tail            = in_block(cycle, 0, 6);
    step.err             = in_block(cycle, 7, 14);
    step.metric          = in_block(cycle, 15, 22);
    step.e               = in_phase(cycle, E_FIRST, E_SECOND, 8);
    step.pi              = in_phase(cycle, PI_FIRST, PI_SECOND, 64);
    step.d               = in_phase(cycle, D_FIRST, D_SECOND, 8);
    step.k               = in_phase(cycle, K_FIRST, K_SECOND, 8);
    step.h               = in_phase(cycle, K_FIRST + 8, K_SECOND + 8, 8);
    step.p               = in_phase(cycle, K_FIRST + 16, K_SECOND + 16, 36);
    step.block_second    = PAIRED != 0 && in_range(cycle, TAIL_SECOND, TAIL_SECOND + METRIC_BLOCK - 1);
    step.b_second        = PAIRED != 0 && cycle >= 9'(PI_SECOND);
    step.bus_b_second    = PAIRED != 0 && cycle >= 9'(PI_SECOND - 1);
    step.e_second        = PAIRED != 0 && in_range(cycle, E_SECOND, E_SECOND + 7);
    step.update_second   = PAIRED != 0 && cycle >= 9'(K_SECOND);
    step.u_second        = step.e_second | step.update_second;
    step.arrival_b       = in_phase(cycle, PI_FIRST - 1, PI_SECOND - 1, 65);
    step.arrival_history = cycle == 9'(PI_FIRST - 1) || (PAIRED != 0 && cycle == 9'(PI_SECOND - 1));
    step.block_step      = step.block_second ? 3'(cycle - 9'(TAIL_SECOND)) : 3'(cycle - 9'(TAIL_FIRST));
    step.e_step          = step.e_second ? 3'(cycle - 9'(E_SECOND)) : 3'(cycle - 9'(E_FIRST));
    step.k_step          = step.update_second ? 3'(cycle - 9'(K_SECOND)) : 3'(cycle - 9'(K_FIRST));
    step.d_index         = step.b_second ? 3'(cycle - 9'(D_SECOND)) : 3'(cycle - 9'(D_FIRST));

    // The CMAC's read port serves the metric operands (err_j), the d operands
    // (pi_i of b) and the copy of the last survivor's pi of b into its pi of
    // u. Word i is copied in the eighth cycle before the slot ends plus i,
    // after the P update has read pi_i of u for the last time.
    copy_pi         = cycle >= 9'(SLOT_CYCLES - 7) || cycle == 9'd0;
    metric_index    = step.block_step - 3'd7;
    step.acc_select = copy_pi ? cycle[2:0] - 3'd1 : step.metric ? metric_index : step.d_index;
    return step;
  endfunction

  logic [8:0] issue_next;
  logic [8:0] issue_q;
  program_t   program_q;

  assign issue_next = (slot_cycle >= 9'(SLOT_CYCLES - 2)) ? slot_cycle - 9'(SLOT_CYCLES - 2) : slot_cycle + 9'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q   <= 9'd1;
      program_q <= program_at(9'd1);
    end else begin
      issue_q   <= issue_next;
      program_q <= program_at(issue_next);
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
  logic block_second;
  logic b_second;
  logic bus_b_second;
  logic e_second;
  logic update_second;
  logic u_second;

  assign phase_tail    = program_q.tail;
  assign phase_err     = program_q.err;
  assign phase_metric  = program_q.metric;
  assign phase_e       = program_q.e;
  assign phase_pi      = program_q.pi;
  assign phase_d       = program_q.d;
  assign phase_k       = program_q.k;
  assign phase_h       = program_q.h;
  assign phase_p       = program_q.p;
  assign block_second  = program_q.block_second;
  assign b_second      = program_q.b_second;
  assign bus_b_second  = program_q.bus_b_second;
  assign e_second      = program_q.e_second;
  assign update_second = program_q.update_second;
  assign u_second      = program_q.u_second;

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

  logic       pi_command_window;
  pi_step_t   pi_op_q;
  pi_step_t   pi_command_q;
  logic [2:0] update_row_q;
  logic [2:0] update_column_q;

  assign pi_command_window = in_phase(issue_q, PI_FIRST - 5, PI_SECOND - 5, 64);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      pi_op_q         <= '0;
      pi_command_q    <= '0;
      update_row_q    <= '0;
      update_column_q <= '0;
    end else begin
      if (issue_q == 9'(PI_FIRST - 1) || (PAIRED != 0 && issue_q == 9'(PI_SECOND - 1))) begin
        pi_op_q <= '0;
      end else if (phase_pi) begin
        pi_op_q <= pi_next(pi_op_q);
      end

      if (issue_q == 9'(PI_FIRST - 6) || (PAIRED != 0 && issue_q == 9'(PI_SECOND - 6))) begin
        pi_command_q <= '0;
      end else if (pi_command_window) begin
        pi_command_q <= pi_next(pi_command_q);
      end

      if (issue_q == 9'(K_FIRST + 15) || (PAIRED != 0 && issue_q == 9'(K_SECOND + 15))) begin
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
  // Words 36 to 44 of v are commanded in the first nine command cycles of
  // the first survivor's pi walk that carry no P word, and arrive five
  // cycles later. One command reads both own pairs at four engines.
  logic       prefetch_command;
  logic [3:0] prefetch_command_word;
  logic       prefetch_arrival;
  logic       prefetch_history;

  always_comb begin
    prefetch_command      = 1'b1;
    prefetch_command_word = 4'd0;
    case (issue_q)
      9'(PREFETCH):      prefetch_command_word = 4'd0;
      9'(PREFETCH + 2):  prefetch_command_word = 4'd1;
      9'(PREFETCH + 4):  prefetch_command_word = 4'd2;
      9'(PREFETCH + 6):  prefetch_command_word = 4'd3;
      9'(PREFETCH + 8):  prefetch_command_word = 4'd4;
      9'(PREFETCH + 10): prefetch_command_word = 4'd5;
      9'(PREFETCH + 12): prefetch_command_word = 4'd6;
      9'(PREFETCH + 15): prefetch_command_word = 4'd7;
      9'(PREFETCH + 17): prefetch_command_word = 4'd8;
      default:           prefetch_command = 1'b0;
    endcase
  end

  assign prefetch_arrival = issue_q inside {9'(PREFETCH + 5), 9'(PREFETCH + 7), 9'(PREFETCH + 9), 9'(PREFETCH + 11),
                                            9'(PREFETCH + 13), 9'(PREFETCH + 15), 9'(PREFETCH + 17),
                                            9'(PREFETCH + 20)};
  assign prefetch_history = issue_q == 9'(PREFETCH + 22);

  // read-bus select and first-symbol substitution
  // Winners are survivor numbers, which are also the numbers of the banks
  // and buses. The prefetch takes the engine's own buses directly.
  logic [ENGINE_SURVIVORS-1:0][2:0] winner_b_q;
  logic [ENGINE_SURVIVORS-1:0][2:0] winner_u_q;
  logic                             arrival_b;
  logic                             arrival_history;
  logic [2:0]                       bus_select;
  logic                             bus_first;
  logic                             bus_diagonal;
  logic [DELTA_BITS-1:0]            bus_delta;
  logic [47:0]                      bus_word;
  logic [ENGINE_SURVIVORS-1:0][47:0] own_word;

  assign arrival_b       = program_q.arrival_b;
  assign arrival_history = program_q.arrival_history;

  always_comb begin
    if (arrival_b) begin
      bus_select   = winner_b_q[bus_b_second];
      bus_first    = desc_b.first;
      bus_diagonal = !arrival_history && pi_op_q.row == pi_op_q.column;
      bus_delta    = desc_b.delta;
    end else begin
      bus_select   = winner_u_q[u_second];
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

  always_comb begin
    for (int k = 0; k < ENGINE_SURVIVORS; k++) begin
      own_word[k] = desc_v.first ? '0 : read_bus[int'(OWN_FIRST) + k];
    end
  end

  // winners and histories
  logic [ENGINE_SURVIVORS-1:0][HISTORY_BITS-1:0] history_b_q;
  logic [ENGINE_SURVIVORS-1:0][HISTORY_BITS-1:0] history_u_q;
  logic [ENGINE_SURVIVORS-1:0][HISTORY_BITS-1:0] history_own_q;
  logic [2:0]                                    index_own_q;

  always_ff @(posedge engine_clk) begin
    if (issue_q == 9'(PI_FIRST - 2)) begin
      winner_b_q <= winner;
    end
    if (issue_q == 9'd0) begin
      winner_u_q  <= winner_b_q;
      history_u_q <= history_b_q;
    end
    if (arrival_history) begin
      history_b_q[bus_b_second] <= bus_word[HISTORY_BITS-1:0];
    end
    if (prefetch_history) begin
      for (int k = 0; k < ENGINE_SURVIVORS; k++) begin
        history_own_q[k] <= own_word[k][HISTORY_BITS-1:0];
      end
      index_own_q <= desc_v.index;
    end
  end

  // own taps for the next slot's metrics
  // The taps of a survivor form a queue read at its head. The prefetch
  // shifts h_0 to h_7 in, and eight rotations from the cycle before the
  // survivor's tail hand out h_1 to h_7 for the tail and leave h_0 at the
  // head for the err operations.
  logic [ENGINE_SURVIVORS-1:0][47:0] tap_head;

  for (genvar k = 0; k < ENGINE_SURVIVORS; k++) begin : g_taps
    localparam int TAIL = k * METRIC_BLOCK;

    logic        rotate;
    logic        tap_clk;
    logic [47:0] tap_q [8];

    if (k == 0) begin : g_wrap
      assign rotate = issue_q == 9'(SLOT_CYCLES - 1) || issue_q <= 9'd6;
    end else begin : g_inner
      assign rotate = in_range(issue_q, TAIL - 1, TAIL + 6);
    end

    mlse_clock_gate u_tap_gate (
      .clk         (engine_clk),
      .enable      (rotate | prefetch_arrival),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      for (int i = 0; i < 7; i++) begin
        tap_q[i] <= tap_q[i+1];
      end
      tap_q[7] <= rotate ? tap_q[0] : own_word[k];
    end

    assign tap_head[k] = tap_q[0];
  end

  // accumulator reads
  logic [2:0]         acc_select;
  logic signed [27:0] acc_re;
  logic signed [27:0] acc_im;
  logic               copy_pi;
  logic [2:0]         copy_index;
  logic [2:0]         d_index;

  assign acc_select = program_q.acc_select;
  assign d_index    = program_q.d_index;
  assign copy_pi    = issue_q >= 9'(SLOT_CYCLES - 7) || issue_q == 9'd0;
  assign copy_index = issue_q[2:0] - 3'd1;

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
  // The last survivor's pi of b is copied from the accumulators at the end
  // of the slot. At four engines the first survivor's is taken by the d
  // operations that read it, because the second survivor's pi reuses the
  // accumulators, and is held until the first survivor's P update of the
  // slot has read its pi of u for the last time.
  logic [ENGINE_SURVIVORS-1:0][7:0][47:0] pi_u;

  for (genvar k = 0; k < ENGINE_SURVIVORS; k++) begin : g_pi_u
    logic [7:0][47:0] pi_u_q;

    if (k == LAST) begin : g_last
      for (genvar i = 0; i < 8; i++) begin : g_word
        logic        copy_clk;
        logic [47:0] word_q;

        mlse_clock_gate u_gate (
          .clk         (engine_clk),
          .enable      (copy_pi && copy_index == 3'(i)),
          .test_enable (scan_en),
          .gated_clk   (copy_clk)
        );

        always_ff @(posedge copy_clk) begin
          word_q <= {acc_word_im, acc_word_re};
        end

        assign pi_u_q[i] = word_q;
      end
    end else begin : g_first
      logic [7:0][47:0] pi_b;
      logic             move_clk;

      for (genvar i = 0; i < 8; i++) begin : g_word
        logic        copy_clk;
        logic [47:0] word_q;

        mlse_clock_gate u_gate (
          .clk         (engine_clk),
          .enable      (phase_d && !b_second && d_index == 3'(i)),
          .test_enable (scan_en),
          .gated_clk   (copy_clk)
        );

        always_ff @(posedge copy_clk) begin
          word_q <= {acc_word_im, acc_word_re};
        end

        assign pi_b[i] = word_q;
      end

      mlse_clock_gate u_move_gate (
        .clk         (engine_clk),
        .enable      (issue_q == 9'(K_FIRST + 52)),
        .test_enable (scan_en),
        .gated_clk   (move_clk)
      );

      always_ff @(posedge move_clk) begin
        pi_u_q <= pi_b;
      end
    end

    assign pi_u[k] = pi_u_q;
  end

  // gains of u
  // k_0 to k_7 are shifted in as they leave the CMAC, so during the h
  // operations k_i is always found at gain_q[6]. One more rotation after
  // the last k puts k_0 at gain_q[7], and the P update rotates once a row.
  word_t       result_re;
  word_t       result_im;
  logic        result_e;
  logic        result_k;
  word_t       scaled_re;
  word_t       scaled_im;
  logic        gain_rotate;
  logic        gain_clk;
  logic [35:0] gain_q [8];

  assign gain_rotate = issue_q == 9'(K_FIRST + 14) || (PAIRED != 0 && issue_q == 9'(K_SECOND + 14))
                     || (phase_p && update_column_q == 3'd7);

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
  logic [ENGINE_SURVIVORS-1:0][35:0]       error_u;
  logic [ENGINE_SURVIVORS-1:0][G_BITS-1:0] g_q;
  logic                                    error_second;

  assign error_second = PAIRED != 0 && issue_q >= 9'(E_SECOND);

  for (genvar k = 0; k < ENGINE_SURVIVORS; k++) begin : g_error
    logic        error_clk;
    logic [35:0] error_q;

    mlse_clock_gate u_error_gate (
      .clk         (engine_clk),
      .enable      (result_e && error_second == 1'(k)),
      .test_enable (scan_en),
      .gated_clk   (error_clk)
    );

    always_ff @(posedge error_clk) begin
      error_q <= {short_t'(result_im), short_t'(result_re)};
    end

    assign error_u[k] = error_q;
  end

  always_ff @(posedge engine_clk) begin
    for (int k = 0; k < ENGINE_SURVIVORS; k++) begin
      if (recip_valid && recip_survivor == OWN_FIRST + 3'(k)) begin
        g_q[k] <= recip_g;
      end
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
  logic [2:0]  block_step;
  logic [2:0]  e_step;
  logic [2:0]  k_step;
  logic [47:0] tap_word;
  logic [2:0]  own_b;
  logic [2:0]  own_u;

  assign conjugate_next = phase_tail | phase_err | phase_metric | phase_e | (phase_pi & pi_op_q.second)
                        | phase_d | phase_h | phase_p;
  assign block_step     = program_q.block_step;
  assign e_step         = program_q.e_step;
  assign k_step         = program_q.k_step;
  assign pi_u_select    = phase_k ? k_step : update_column_q;
  assign pi_term        = pi_op_q.second ? pi_op_q.row : pi_op_q.column;
  assign tap_word       = tap_head[block_second];
  assign own_b          = b_second ? OWN_SECOND : OWN_FIRST;
  assign own_u          = u_second ? OWN_SECOND : OWN_FIRST;

  // The accumulator port settles late, behind the CMAC's own use of it, so
  // the metric and d operands join the operand multiplexers last.
  word_t       a_re_other;
  word_t       a_im_other;
  logic [35:0] b_other;

  always_comb begin
    a_load     = !(phase_pi && pi_op_q.second);
    a_re_other = word_t'(tap_word[23:0]);
    a_im_other = word_t'(tap_word[47:24]);
    b_other    = '0;
    if (phase_tail) begin
      b_other = regressor({history_own_q[block_second], 3'd0}, block_step + 3'd1, index_own_q);
    end else if (phase_err) begin
      b_other = {symbol_im(block_step - 3'd7), symbol_re(block_step - 3'd7)};
    end else if (phase_e) begin
      a_re_other = word_t'(bus_word[23:0]);
      a_im_other = word_t'(bus_word[47:24]);
      b_other    = regressor({history_u_q[e_second], own_u}, e_step, desc_u.index);
    end else if (phase_pi) begin
      a_re_other = word_t'(bus_word[23:0]);
      a_im_other = word_t'(bus_word[47:24]);
      b_other    = regressor({history_b_q[b_second], own_b}, pi_term, desc_b.index);
    end else if (phase_d) begin
      b_other = regressor({history_b_q[b_second], own_b}, d_index, desc_b.index);
    end else if (phase_k) begin
      a_re_other = word_t'(pi_u[update_second][pi_u_select][23:0]);
      a_im_other = word_t'(pi_u[update_second][pi_u_select][47:24]);
      b_other    = {18'd0, 1'b0, g_q[update_second]};
    end else if (phase_h) begin
      a_re_other = word_t'(short_t'(error_u[update_second][17:0]));
      a_im_other = word_t'(short_t'(error_u[update_second][35:18]));
      b_other    = gain_q[6];
    end else if (phase_p) begin
      a_re_other = word_t'(pi_u[update_second][pi_u_select][23:0]);
      a_im_other = word_t'(pi_u[update_second][pi_u_select][47:24]);
      b_other    = gain_q[7];
    end

    if (phase_metric) begin
      a_re_next = word_t'(acc_short_re);
      a_im_next = word_t'(acc_short_im);
      b_next    = {acc_short_im, acc_short_re};
    end else if (phase_d) begin
      a_re_next = acc_word_re;
      a_im_next = acc_word_im;
      b_next    = b_other;
    end else begin
      a_re_next = a_re_other;
      a_im_next = a_im_other;
      b_next    = b_other;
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
  logic       first_next;
  logic       last_next;

  assign pi_fresh   = pi_op_q.row == 3'd0 && (pi_op_q.column == 3'd0 || pi_op_q.second);
  assign first_next = (phase_tail && block_step == 3'd0) || (phase_e && e_step == 3'd0)
                    || (phase_d && d_index == 3'd0) || (phase_pi && pi_fresh);
  assign last_next  = (phase_e && e_step == 3'd7) || (phase_d && d_index == 3'd7);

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
      op_first_q     <= first_next;
      op_last_q      <= last_next;
      op_index_q     <= phase_err ? block_step - 3'd7 : (pi_op_q.second ? pi_op_q.column : pi_op_q.row);
      op_busy_q      <= desc_u.busy;
    end
  end

  // forgetting factor
  logic [18:0] lambda;
  logic [3:0]  update_shift_q;

  assign lambda = 19'(1 << 18) - (19'(1 << 18) >> desc_b.shift);

  logic [D_BITS-1:0] d_last;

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
    .d            (d_last),
    .saturated    (saturated)
  );

  assign metric = result_re[METRIC_BITS-1:0];

  // d of each survivor
  // The CMAC's d register holds the last survivor's d. At four engines the
  // first survivor's d is copied out of it the cycle after it is written,
  // before the second survivor's d operations replace it.
  assign d[LAST] = d_last;

  if (PAIRED != 0) begin : g_d_first
    logic              d_clk;
    logic [D_BITS-1:0] d_q;

    mlse_clock_gate u_d_gate (
      .clk         (engine_clk),
      .enable      (issue_q == 9'(D_FIRST + 13)),
      .test_enable (scan_en),
      .gated_clk   (d_clk)
    );

    always_ff @(posedge d_clk) begin
      d_q <= d_last;
    end

    assign d[0] = d_q;
  end

  // bank commands
  // The write context of u is taken before the first write. At eight engines
  // it outlives the slot, because the last four P words are written in
  // cycles 0 to 3 of the next one. It is dropped with the last write command,
  // so a clock stopped after that cycle leaves no write pending.
  logic       update_busy_q;
  logic [1:0] update_tag_q;
  logic       update_set_q;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_busy_q  <= 1'b0;
      update_tag_q   <= '0;
      update_set_q   <= 1'b0;
      update_shift_q <= '0;
    end else if (issue_q == 9'(K_FIRST + 12)) begin
      update_busy_q  <= desc_u.busy;
      update_tag_q   <= desc_u.tag;
      update_set_q   <= ~desc_u.position[0];
      update_shift_q <= desc_u.shift;
    end else if (issue_q == 9'(WRAPPED_WRITES != 0 ? WRAPPED_WRITES - 1 : WRITE_LAST)) begin
      update_busy_q <= 1'b0;
    end
  end

  logic       e_read;
  logic       e_read_second;
  logic [2:0] e_read_step;
  logic       history_command;
  logic       b_read;
  logic       h_read;
  logic       p_read;
  logic       read_enable_next;
  logic       read_set_next;
  logic [1:0] read_tag_next;
  logic [5:0] read_word_next;

  assign e_read          = in_phase(issue_q, E_FIRST - 5, E_SECOND - 5, 8);
  assign e_read_second   = PAIRED != 0 && in_range(issue_q, E_SECOND - 5, E_SECOND + 2);
  assign e_read_step     = e_read_second ? 3'(issue_q - 9'(E_SECOND - 5)) : 3'(issue_q - 9'(E_FIRST - 5));
  assign history_command = issue_q == 9'(PI_FIRST - 6) || (PAIRED != 0 && issue_q == 9'(PI_SECOND - 6));
  assign b_read          = history_command || (pi_command_window && !pi_command_q.second);
  assign h_read          = in_phase(issue_q, K_FIRST + 3, K_SECOND + 3, 8);
  assign p_read          = in_phase(issue_q, K_FIRST + 11, K_SECOND + 11, 36);

  always_comb begin
    read_enable_next = 1'b0;
    read_set_next    = desc_u.position[0];
    read_tag_next    = desc_u.tag;
    read_word_next   = update_second ? 6'(issue_q - 9'(K_SECOND + 11)) : 6'(issue_q - 9'(K_FIRST + 11));
    if (e_read) begin
      read_enable_next = desc_u.busy & ~desc_u.first;
      read_word_next   = 6'(WORD_H0) + 6'(e_read_step);
    end else if (b_read) begin
      read_enable_next = desc_b.busy & ~desc_b.first;
      read_set_next    = desc_b.position[0];
      read_tag_next    = desc_b.tag;
      read_word_next   = history_command ? 6'(WORD_HISTORY)
                                         : matrix_word(int'(pi_command_q.row), int'(pi_command_q.column));
    end else if (prefetch_command) begin
      read_enable_next = desc_v.busy & ~desc_v.first;
      read_set_next    = desc_v.position[0];
      read_tag_next    = desc_v.tag;
      read_word_next   = 6'(prefetch_command_word) + 6'(WORD_H0);
    end else if (h_read) begin
      read_enable_next = desc_u.busy & ~desc_u.first;
      read_word_next   = 6'(WORD_H0) + 6'(3'(k_step - 3'd3));
    end else if (p_read) begin
      read_enable_next = desc_u.busy & ~desc_u.first;
    end
  end

  // writes of u, the h words, the history, then the P words
  logic                        write_second_next;
  logic [ENGINE_SURVIVORS-1:0] write_enable_next;
  logic [5:0]                  write_word_next;
  logic [1:0]                  write_source_next;
  logic                        write_h;
  logic                        write_history;
  logic                        write_p;
  logic                        write_p_wrap;

  assign write_h       = in_phase(issue_q, K_FIRST + 13, K_SECOND + 13, 8);
  assign write_history = issue_q == 9'(K_FIRST + 21) || (PAIRED != 0 && issue_q == 9'(K_SECOND + 21));
  assign write_p_wrap  = WRAPPED_WRITES != 0 && issue_q < 9'(WRAPPED_WRITES);
  assign write_p       = in_phase(issue_q, K_FIRST + 22, K_SECOND + 22, 36 - WRAPPED_WRITES) || write_p_wrap;

  always_comb begin
    write_second_next = PAIRED != 0 && issue_q >= 9'(K_SECOND + 13);
    write_source_next = 2'd2;
    if (write_p_wrap) begin
      write_word_next = 6'(issue_q + 9'(SLOT_CYCLES - K_FIRST - 22));
    end else if (write_second_next) begin
      write_word_next = 6'(issue_q - 9'(K_SECOND + 22));
    end else begin
      write_word_next = 6'(issue_q - 9'(K_FIRST + 22));
    end
    if (write_h) begin
      write_source_next = 2'd0;
      write_word_next   = 6'(WORD_H0) + 6'(3'(k_step - 3'd5));
    end else if (write_history) begin
      write_source_next = 2'd1;
      write_word_next   = 6'(WORD_HISTORY);
    end
    if (write_source_next == 2'd2 && write_word_next inside {6'd0, 6'd8, 6'd15, 6'd21, 6'd26, 6'd30, 6'd33, 6'd35}) begin
      write_source_next = 2'd3;
    end
    for (int k = 0; k < ENGINE_SURVIVORS; k++) begin
      write_enable_next[k] = update_busy_q && (write_h || write_history || write_p) && write_second_next == 1'(k);
    end
  end

  logic                        read_enable_q;
  logic                        read_set_q;
  logic [7:0]                  read_address_q;
  logic [ENGINE_SURVIVORS-1:0] write_enable_q;
  logic                        write_set_q;
  logic [7:0]                  write_address_q;
  logic [1:0]                  write_source_q;
  logic                        write_second_q;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q   <= 1'b0;
      read_set_q      <= 1'b0;
      read_address_q  <= '0;
      write_enable_q  <= '0;
      write_set_q     <= 1'b0;
      write_address_q <= '0;
      write_source_q  <= '0;
      write_second_q  <= 1'b0;
    end else begin
      read_enable_q   <= read_enable_next;
      read_set_q      <= read_set_next;
      read_address_q  <= {read_tag_next, read_word_next};
      write_enable_q  <= write_enable_next;
      write_set_q     <= update_set_q;
      write_address_q <= {update_tag_q, write_word_next};
      write_source_q  <= write_source_next;
      write_second_q  <= write_second_next;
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
      2'd1:    write_data = 48'({history_u_q[write_second_q][17:0], write_second_q ? OWN_SECOND : OWN_FIRST});
      2'd2:    write_data = {scaled_im, scaled_re};
      default: write_data = {24'd0, scaled_re};
    endcase
  end

endmodule
