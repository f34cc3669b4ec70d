module mlse_acs
  import mlse_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [8:0]                          slot_cycle,
  input  slot_desc_t                          desc_b,
  input  logic [ENGINES-1:0][METRIC_BITS-1:0] metric,

  output logic [SURVIVORS-1:0][2:0]           winner,
  output symbol_record_t                      symbol,
  output logic                                symbol_valid
);

  localparam int STATES = 8;
  localparam logic [PATH_BITS-1:0] PATH_MAX = '1;

  typedef logic [PATH_BITS-1:0] path_t;

  logic unused_desc_fields;

  assign unused_desc_fields = ^{desc_b.index, desc_b.shift, desc_b.delta, desc_b.sample_i, desc_b.sample_q};

  // phase strobes
  // Every strobe is registered one cycle ahead, so the select and write
  // enables come straight from flops.
  logic [STATES-1:0] select_q;
  logic              load_q;
  logic              track_q;
  logic              close_q;
  logic [STATES-1:0] track_state_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q      <= '0;
      load_q        <= 1'b0;
      track_q       <= 1'b0;
      close_q       <= 1'b0;
      track_state_q <= '0;
    end else begin
      for (int j = 0; j < STATES; j++) begin
        select_q[j] <= desc_b.busy & (slot_cycle == 9'(CYCLE_SELECT - 1 + j));
      end
      load_q        <= desc_b.busy & (slot_cycle == 9'(CYCLE_SELECT - 3));
      track_q       <= |select_q;
      track_state_q <= select_q;
      close_q       <= track_state_q[STATES-1];
    end
  end

  // old metrics of the burst
  // Each tag keeps its metrics as selected together with their minimum, and
  // the normalized metrics are formed when they are copied into old_metric_q
  // before the first selection. That keeps the tag multiplexer and the
  // subtraction out of the one-cycle select.
  path_t [BURSTS-1:0][STATES-1:0] path_metric_q;
  path_t [BURSTS-1:0]             path_minimum_q;
  path_t [STATES-1:0]             old_metric_q;

  always_ff @(posedge clk) begin
    if (load_q) begin
      for (int s = 0; s < STATES; s++) begin
        old_metric_q[s] <= desc_b.first ? '0 : path_metric_q[desc_b.tag][s] - path_minimum_q[desc_b.tag];
      end
    end
  end

  // input register
  // Candidate s of every state is the metric of old survivor s. At four
  // engines engine e sends the metrics of survivor 2e in cycles 20 to 27 and
  // those of survivor 2e+1 in cycles 43 to 50. The first four of each state
  // wait in a queue of eight that shifts as they arrive and as they leave, so
  // that its head is the state whose second metrics arrive.
  logic [SURVIVORS-1:0][METRIC_BITS-1:0] metric_q;

  if (ENGINE_SURVIVORS == 1) begin : g_direct
    logic unused_scan_en;

    assign unused_scan_en = scan_en;

    always_ff @(posedge clk) begin
      metric_q <= metric;
    end
  end else begin : g_paired
    logic                                queue_shift;
    logic                                queue_clk;
    logic [ENGINES-1:0][METRIC_BITS-1:0] queue_q [STATES];

    assign queue_shift = (slot_cycle >= 9'(CYCLE_METRIC_OUT) && slot_cycle < 9'(CYCLE_METRIC_OUT + STATES))
                       || (slot_cycle >= 9'(CYCLE_METRIC_LAST) && slot_cycle < 9'(CYCLE_METRIC_LAST + STATES));

    mlse_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_shift),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      for (int j = 0; j < STATES - 1; j++) begin
        queue_q[j] <= queue_q[j+1];
      end
      queue_q[STATES-1] <= metric;
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < ENGINES; e++) begin
        metric_q[2*e]   <= queue_q[0][e];
        metric_q[2*e+1] <= metric[e];
      end
    end
  end

  // add
  path_t [STATES-1:0] candidate;

  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      logic [PATH_BITS:0] sum;
      sum          = {1'b0, old_metric_q[s]} + (PATH_BITS + 1)'(metric_q[s]);
      candidate[s] = sum[PATH_BITS] ? PATH_MAX : sum[PATH_BITS-1:0];
    end
  end

  // compare, balanced tree, lower index kept on a tie
  path_t      level1_metric [4];
  logic       level1_index  [4];
  path_t      level2_metric [2];
  logic [1:0] level2_index  [2];
  path_t      best_metric;
  logic [2:0] best_index;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (candidate[2*k+1] < candidate[2*k]) begin
        level1_metric[k] = candidate[2*k+1];
        level1_index[k]  = 1'b1;
      end else begin
        level1_metric[k] = candidate[2*k];
        level1_index[k]  = 1'b0;
      end
    end

    for (int k = 0; k < 2; k++) begin
      if (level1_metric[2*k+1] < level1_metric[2*k]) begin
        level2_metric[k] = level1_metric[2*k+1];
        level2_index[k]  = {1'b1, level1_index[2*k+1]};
      end else begin
        level2_metric[k] = level1_metric[2*k];
        level2_index[k]  = {1'b0, level1_index[2*k]};
      end
    end

    if (level2_metric[1] < level2_metric[0]) begin
      best_metric = level2_metric[1];
      best_index  = {1'b1, level2_index[1]};
    end else begin
      best_metric = level2_metric[0];
      best_index  = {1'b0, level2_index[0]};
    end
  end

  // known-symbol forcing
  // The metal-only respin rewires known_qualified to desc_b.known alone, so
  // it must stay one named net.
  logic known_qualified;

  assign known_qualified = desc_b.known & desc_b.in_preamble;

  // select
  // The selected metric goes straight into the tag's storage, because the old
  // metrics of the slot are held in old_metric_q until the last select.
  logic [2:0]             selected_state;
  path_t                  selected_metric;
  logic [2:0]             selected_state_q;
  path_t                  selected_metric_q;
  logic [STATES-1:0][2:0] winner_q;

  always_comb begin
    selected_state = 3'd0;
    for (int j = 1; j < STATES; j++) begin
      if (select_q[j]) begin
        selected_state = 3'(j);
      end
    end
  end

  assign selected_metric = (known_qualified && desc_b.known_value != selected_state) ? PATH_MAX : best_metric;

  always_ff @(posedge clk) begin
    selected_metric_q <= selected_metric;
    selected_state_q  <= selected_state;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_q <= '0;
    end else begin
      for (int j = 0; j < STATES; j++) begin
        if (select_q[j]) begin
          winner_q[j] <= best_index;
        end
      end
    end
  end

  assign winner = winner_q;

  // running minimum, one cycle behind the select
  path_t      minimum_q;
  logic [2:0] best_state_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      minimum_q    <= '0;
      best_state_q <= '0;
    end else if (track_q) begin
      if (track_state_q[0] || selected_metric_q < minimum_q) begin
        minimum_q    <= selected_metric_q;
        best_state_q <= selected_state_q;
      end
    end
  end

  // store
  always_ff @(posedge clk) begin
    for (int j = 0; j < STATES; j++) begin
      if (select_q[j]) begin
        path_metric_q[desc_b.tag][j] <= selected_metric;
      end
    end
    if (close_q) begin
      path_minimum_q[desc_b.tag] <= minimum_q;
    end
  end

  // symbol record
  symbol_record_t record_data_q;
  logic           symbol_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid_q <= 1'b0;
      record_data_q  <= '0;
    end else begin
      symbol_valid_q <= close_q;
      if (close_q) begin
        record_data_q.tag         <= desc_b.tag;
        record_data_q.position    <= desc_b.position;
        record_data_q.winners     <= winner_q;
        record_data_q.best        <= best_state_q;
        record_data_q.last        <= desc_b.last;
        record_data_q.release_due <= desc_b.release_due;
      end
    end
  end

  assign symbol       = record_data_q;
  assign symbol_valid = symbol_valid_q;

endmodule
