module mlse_scheduler
  import mlse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [3:0]              lambda_shift,
  input  logic [DELTA_BITS-1:0]   delta,

  input  logic [BURSTS-1:0]       queue_nonempty,
  output logic                    pop,
  output logic [1:0]              pop_tag,
  input  sample_t                 sample,
  input  logic [9:0]              sample_preamble,
  input  logic                    sample_valid,

  input  logic [BURSTS-1:0][6:0]  free_position,
  input  logic                    request_room,

  output logic [8:0]              slot_cycle,
  output slot_desc_t              desc_u,
  output slot_desc_t              desc_b,
  output slot_desc_t              desc_v,
  output logic                    engines_run,

  input  logic                    input_busy,
  input  logic                    traceback_busy,
  output logic                    symbol_equalized,
  output logic                    busy
);

  // slot counter
  logic [8:0] cycle_q;
  logic       slot_end;
  logic       decide;

  assign slot_end = cycle_q == 9'(SLOT_CYCLES - 1);
  assign decide   = cycle_q == 9'(CYCLE_COMMIT - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q <= '0;
    end else if (slot_end) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= cycle_q + 9'd1;
    end
  end

  assign slot_cycle = cycle_q;

  // per-tag state
  // symbol_count_q runs 0 to 31 and then cycles through 24 to 31, which keeps
  // n mod 8 and tells n >= 24 apart, all that the descriptors need.
  logic [BURSTS-1:0][6:0] position_q;
  logic [BURSTS-1:0][4:0] symbol_count_q;
  logic [BURSTS-1:0][9:0] preamble_left_q;
  logic [1:0]             last_tag_q;

  // eligibility, decided in cycle 11 so that pop is registered in cycle 12
  logic [BURSTS-1:0] eligible;
  logic [BURSTS-1:0] words_free;
  logic              commit;
  logic [1:0]        commit_tag;

  always_comb begin
    for (int t = 0; t < BURSTS; t++) begin
      words_free[t] = 7'(position_q[t] - free_position[t]) < 7'd64;
      eligible[t]   = queue_nonempty[t]
                    & words_free[t]
                    & request_room
                    & ~(desc_u.busy & desc_u.tag == 2'(t))
                    & ~(desc_b.busy & desc_b.tag == 2'(t));
    end
  end

  // round robin from the tag after the last commit
  always_comb begin
    commit     = 1'b0;
    commit_tag = last_tag_q;
    for (int k = 1; k <= BURSTS; k++) begin
      if (!commit && eligible[2'(last_tag_q + 2'(k))]) begin
        commit     = 1'b1;
        commit_tag = 2'(last_tag_q + 2'(k));
      end
    end
  end

  logic       pop_q;
  logic [1:0] pop_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_q      <= 1'b0;
      pop_tag_q  <= '0;
      last_tag_q <= 2'(BURSTS - 1);
    end else begin
      pop_q <= decide & commit;
      if (decide && commit) begin
        pop_tag_q  <= commit_tag;
        last_tag_q <= commit_tag;
      end
    end
  end

  assign pop     = pop_q;
  assign pop_tag = pop_tag_q;

  // returned sample against the tag state
  logic [1:0] v_tag;
  logic [4:0] count_now;
  logic [9:0] preamble_now;
  logic       in_preamble;

  assign v_tag        = desc_v.tag;
  assign count_now    = sample.start ? 5'd0 : symbol_count_q[v_tag];
  assign preamble_now = sample.start ? sample_preamble : preamble_left_q[v_tag];
  assign in_preamble  = preamble_now != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q      <= '0;
      symbol_count_q  <= '0;
      preamble_left_q <= '0;
    end else if (sample_valid) begin
      position_q[v_tag]      <= position_q[v_tag] + 7'd1;
      symbol_count_q[v_tag]  <= (count_now == 5'd31) ? 5'd24 : count_now + 5'd1;
      preamble_left_q[v_tag] <= in_preamble ? preamble_now - 10'd1 : preamble_now;
    end
  end

  // register values at commit
  logic [3:0] shift_bounded;

  always_comb begin
    if (lambda_shift < 4'd3) begin
      shift_bounded = 4'd3;
    end else if (lambda_shift > 4'd10) begin
      shift_bounded = 4'd10;
    end else begin
      shift_bounded = lambda_shift;
    end
  end

  // descriptors
  slot_desc_t desc_u_q;
  slot_desc_t desc_b_q;
  slot_desc_t desc_v_q;
  logic       previous_u_busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_u_q          <= '0;
      desc_b_q          <= '0;
      desc_v_q          <= '0;
      previous_u_busy_q <= 1'b0;
    end else begin
      if (slot_end) begin
        desc_u_q          <= desc_b_q;
        desc_b_q          <= desc_v_q;
        desc_v_q.busy     <= 1'b0;
        previous_u_busy_q <= desc_u_q.busy;
      end

      if (decide) begin
        desc_v_q.busy  <= commit;
        desc_v_q.tag   <= commit_tag;
        desc_v_q.shift <= shift_bounded;
        desc_v_q.delta <= delta;
      end

      if (sample_valid) begin
        desc_v_q.first       <= sample.start;
        desc_v_q.index       <= (count_now > 5'd7) ? 3'd7 : count_now[2:0];
        desc_v_q.position    <= position_q[v_tag];
        desc_v_q.last        <= sample.last;
        desc_v_q.known       <= sample.known;
        desc_v_q.known_value <= sample.known_value;
        desc_v_q.in_preamble <= in_preamble;
        desc_v_q.release_due <= (count_now == 5'd31) & ~sample.last;
        desc_v_q.sample_i    <= sample.sample_i;
        desc_v_q.sample_q    <= sample.sample_q;
      end
    end
  end

  assign desc_u = desc_u_q;
  assign desc_b = desc_b_q;
  assign desc_v = desc_v_q;

  // engine clock enable
  logic u_busy_next;
  logic b_busy_next;
  logic v_busy_next;
  logic previous_u_busy_next;
  logic run_q;

  always_comb begin
    u_busy_next          = desc_u_q.busy;
    b_busy_next          = desc_b_q.busy;
    v_busy_next          = desc_v_q.busy;
    previous_u_busy_next = previous_u_busy_q;
    if (slot_end) begin
      u_busy_next          = desc_b_q.busy;
      b_busy_next          = desc_v_q.busy;
      v_busy_next          = 1'b0;
      previous_u_busy_next = desc_u_q.busy;
    end else if (decide) begin
      v_busy_next = commit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
    end else begin
      run_q <= u_busy_next | b_busy_next | v_busy_next | previous_u_busy_next;
    end
  end

  assign engines_run = run_q;

  // events and status
  logic equalized_q;
  logic busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      equalized_q <= 1'b0;
      busy_q      <= 1'b0;
    end else begin
      equalized_q <= desc_b_q.busy & (cycle_q == 9'(CYCLE_SYMBOL_RECORD - 1));
      busy_q      <= run_q | input_busy | traceback_busy;
    end
  end

  assign symbol_equalized = equalized_q;
  assign busy             = busy_q;

  // checks
  // sample_pending_q only serves the checks and has no load in the netlist.
  logic sample_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_pending_q <= 1'b0;
    end else if (pop_q) begin
      sample_pending_q <= 1'b1;
    end else if (sample_valid) begin
      sample_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      sample_only_when_popped: assert (!sample_valid || sample_pending_q);
      sample_before_cycle_26: assert (cycle_q != 9'd25 || !sample_pending_q);
      sample_of_committed_tag: assert (!sample_valid || sample.tag == desc_v_q.tag);
      commit_three_slots_apart: assert (!(decide && commit)
                                        || !((desc_u_q.busy && desc_u_q.tag == commit_tag)
                                             || (desc_b_q.busy && desc_b_q.tag == commit_tag)));
      commit_within_word_room: assert (!(decide && commit)
                                       || 7'(position_q[commit_tag] - free_position[commit_tag]) < 7'd64);
      commit_with_request_room: assert (!(decide && commit) || request_room);
    end
  end

endmodule
