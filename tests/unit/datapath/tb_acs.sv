module tb_acs;
  import mlse_pkg::*;

  localparam int SLOTS = 3000;
  localparam int STATES = 8;
  localparam int PATH_MAX = (1 << PATH_BITS) - 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic [8:0]                          slot_cycle;
  slot_desc_t                          desc_b;
  logic [ENGINES-1:0][METRIC_BITS-1:0] metric;
  logic [SURVIVORS-1:0][2:0]           winner;
  symbol_record_t                      symbol;
  logic                                symbol_valid;

  mlse_acs dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .slot_cycle   (slot_cycle),
    .desc_b       (desc_b),
    .metric       (metric),
    .winner       (winner),
    .symbol       (symbol),
    .symbol_valid (symbol_valid)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR at %0t: %s", $time, message);
      end
    end
  endtask

  // model
  int          path_metric [BURSTS][STATES];
  int          branch [STATES][STATES];
  int          expected_winner [STATES];
  int          expected_best;
  logic [23:0] expected_winners;
  int          saturations = 0;
  int          forced = 0;
  int          ties = 0;
  int          busy_slots = 0;

  task automatic select_slot(input slot_desc_t desc);
    int old_metric [STATES];
    int new_metric [STATES];
    int minimum;
    for (int s = 0; s < STATES; s++) begin
      old_metric[s] = desc.first ? 0 : path_metric[desc.tag][s];
    end
    for (int j = 0; j < STATES; j++) begin
      int best_candidate = PATH_MAX + 1;
      int equal = 0;
      for (int s = 0; s < STATES; s++) begin
        int candidate = old_metric[s] + branch[s][j];
        if (candidate > PATH_MAX) begin
          candidate = PATH_MAX;
          saturations++;
        end
        if (candidate < best_candidate) begin
          best_candidate = candidate;
          expected_winner[j] = s;
          equal = 0;
        end else if (candidate == best_candidate) begin
          equal++;
        end
      end
      if (equal > 0) begin
        ties++;
      end
      if (desc.known && desc.in_preamble && desc.known_value != 3'(j)) begin
        best_candidate = PATH_MAX;
        forced++;
      end
      new_metric[j] = best_candidate;
      expected_winners[3*j +: 3] = 3'(expected_winner[j]);
    end
    minimum = new_metric[0];
    expected_best = 0;
    for (int j = 1; j < STATES; j++) begin
      if (new_metric[j] < minimum) begin
        minimum = new_metric[j];
        expected_best = j;
      end
    end
    for (int j = 0; j < STATES; j++) begin
      path_metric[desc.tag][j] = new_metric[j] - minimum;
    end
  endtask

  function automatic int draw_branch(input int style);
    case (style)
      0: return $urandom_range(0, 3);
      1: return $urandom_range(0, 65535);
      2: return $urandom_range(60000, 65535);
      default: return $urandom_range(0, 400);
    endcase
  endfunction

  // stimulus and checks, all on the clock edge that starts the cycle
  int         cycle = SLOT_CYCLES - 1;
  int         slot = -1;
  slot_desc_t current;
  bit         previous_busy = 1'b0;
  int         previous_winner [STATES];

  always @(posedge clk) begin : drive
    int         next_cycle;
    slot_desc_t next_desc;
    int         style;
    if (rst_n) begin
      next_cycle = (cycle == SLOT_CYCLES - 1) ? 0 : cycle + 1;

      // cycle that has just ended
      if (cycle == CYCLE_SYMBOL_RECORD) begin
        check(symbol_valid == current.busy, "symbol_valid in the record cycle differs from busy");
        if (current.busy) begin
          check(symbol.tag == current.tag && symbol.position == current.position
                && symbol.last == current.last && symbol.release_due == current.release_due,
                "symbol record fields");
          check(symbol.winners == expected_winners, $sformatf("record winners %h, expected %h",
                symbol.winners, expected_winners));
          check(symbol.best == 3'(expected_best), $sformatf("best %0d, expected %0d", symbol.best,
                expected_best));
        end
      end else begin
        check(!symbol_valid, "symbol_valid outside the record cycle");
      end
      for (int j = 0; j < STATES; j++) begin
        if (current.busy && cycle >= CYCLE_SELECT + 1 + j) begin
          check(winner[j] == 3'(expected_winner[j]), $sformatf("winner %0d is %0d, expected %0d", j,
                winner[j], expected_winner[j]));
        end
        if (previous_busy && cycle <= CYCLE_SELECT + j) begin
          check(winner[j] == 3'(previous_winner[j]), $sformatf("winner %0d changed before its cycle", j));
        end
      end

      // next cycle
      if (next_cycle == 0) begin
        slot++;
        previous_busy = current.busy;
        if (current.busy) begin
          previous_winner = expected_winner;
        end
        next_desc             = '0;
        next_desc.busy        = $urandom_range(0, 9) != 0;
        next_desc.tag         = 2'($urandom);
        next_desc.first       = $urandom_range(0, 15) == 0 || slot < 4;
        next_desc.position    = 7'($urandom);
        next_desc.last        = $urandom_range(0, 15) == 0;
        next_desc.release_due = !next_desc.last && $urandom_range(0, 7) == 0;
        next_desc.known       = $urandom_range(0, 3) == 0;
        next_desc.known_value = 3'($urandom);
        next_desc.in_preamble = $urandom_range(0, 1);
        next_desc.sample_i    = 16'($urandom);
        if (slot < 4) begin
          next_desc.busy = 1'b1;
          next_desc.tag  = 2'(slot);
        end
        style = $urandom_range(0, 3);
        for (int s = 0; s < STATES; s++) begin
          for (int j = 0; j < STATES; j++) begin
            branch[s][j] = draw_branch(style);
          end
        end
        current = next_desc;
        if (current.busy) begin
          busy_slots++;
          select_slot(current);
        end
        desc_b <= next_desc;
      end

      // engine e sends the metrics of its survivors in turn, the second block one metric block later
      metric <= {ENGINES{16'($urandom)}};
      for (int k = 0; k < ENGINE_SURVIVORS; k++) begin
        int first_cycle;
        first_cycle = CYCLE_METRIC_OUT + k * OFFSET_METRIC_SECOND;
        if (next_cycle >= first_cycle && next_cycle < first_cycle + STATES) begin
          for (int e = 0; e < ENGINES; e++) begin
            metric[e] <= 16'(branch[e * ENGINE_SURVIVORS + k][next_cycle - first_cycle]);
          end
        end
      end

      slot_cycle <= 9'(next_cycle);
      cycle = next_cycle;
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    slot_cycle = 9'(SLOT_CYCLES - 1);
    desc_b     = '0;
    metric     = '0;
    current    = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    wait (slot == SLOTS);
    repeat (SLOT_CYCLES) @(posedge clk);
    check(saturations > 0 && forced > 0 && ties > 0, "a case was never reached");
    $display("tb_acs: %0d busy slots, %0d saturated candidates, %0d forced states, %0d ties, %0d checks, %0d errors",
             busy_slots, saturations, forced, ties, checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
      $finish;
    end
    $display("0 passed, 1 failed");
    $fatal(1, "%0d checks failed", errors);
  end

  initial begin
    repeat (2000000) @(posedge clk);
    $display("0 passed, 1 failed");
    $fatal(1, "no end after 2000000 cycles");
  end

endmodule
