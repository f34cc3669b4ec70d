module tb_traceback;
  import mlse_pkg::*;

  localparam int MAX_SYMBOLS = 4096;
  localparam int STALL_CYCLES = 30000;
  localparam int SHORT_BURSTS = 60;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  symbol_record_t          symbol;
  logic                    symbol_valid;
  logic [BURSTS-1:0][6:0]  free_position;
  logic                    request_room;
  logic                    dec_valid;
  logic                    dec_ready;
  logic [31:0]             dec_data;
  logic                    beat_done;
  logic                    busy;

  mlse_traceback dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .symbol        (symbol),
    .symbol_valid  (symbol_valid),
    .free_position (free_position),
    .request_room  (request_room),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
    .beat_done     (beat_done),
    .busy          (busy)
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

  // burst plan, one list of lengths per tag
  int lengths [BURSTS][$];
  int random_lengths [12];
  int fixed_lengths [16] = '{1, 2, 7, 8, 9, 24, 31, 32, 33, 39, 40, 41, 63, 64, 65, 150};

  // model state of every tag
  logic [23:0] winners_of [BURSTS][MAX_SYMBOLS];
  int          position_of [BURSTS];
  int          symbol_index [BURSTS];
  int          burst_length [BURSTS];
  bit          burst_running [BURSTS];
  int          unreleased [BURSTS];
  int          last_slot [BURSTS];
  logic [31:0] expected [$];
  int          symbols_total = 0;
  int          symbols_done = 0;
  int          bursts_started [BURSTS] = '{default: 0};
  int          most_requests = 0;

  function automatic logic [31:0] beat_word(input int tag, input logic [2:0] decisions [$], input int first,
                                            input int count, input bit last);
    logic [23:0] field = '0;
    for (int k = 0; k < count; k++) begin
      field[3*k +: 3] = decisions[first + k];
    end
    return {1'b0, last, 4'(count), 2'(tag), field};
  endfunction

  // decisions of positions first .. newest, oldest first, traced from best at newest
  task automatic trace(input int tag, input int newest, input logic [2:0] best, input int first,
                       output logic [2:0] decisions [$]);
    logic [2:0] state = best;
    decisions = {};
    decisions.push_front(state);
    for (int t = newest; t > first; t--) begin
      state = winners_of[tag][t][3*state +: 3];
      decisions.push_front(state);
    end
  endtask

  task automatic expect_release(input int tag, input int position, input logic [2:0] best,
                                input bit last);
    logic [2:0] decisions [$];
    if (last) begin
      trace(tag, position, best, unreleased[tag], decisions);
      for (int first = 0; first < decisions.size(); first += 8) begin
        int count = (decisions.size() - first > 8) ? 8 : decisions.size() - first;
        expected.push_back(beat_word(tag, decisions, first, count, first + count == decisions.size()));
      end
      unreleased[tag] = position + 1;
    end else begin
      trace(tag, position, best, position - 31, decisions);
      expected.push_back(beat_word(tag, decisions, 0, 8, 1'b0));
      unreleased[tag] = position - 23;
    end
  endtask

  // slot emulation
  int         slot = 0;
  int         cycle = 0;
  bit         next_busy = 1'b0;
  int         next_tag = 0;
  bit         current_busy = 1'b0;
  int         current_tag = 0;
  int         round_robin = BURSTS - 1;
  bit         stalled = 1'b0;
  int         max_in_use = 0;
  int         commits_blocked_by_room = 0;
  int         commits_blocked_by_words = 0;

  function automatic bit tag_has_work(input int tag);
    return burst_running[tag] || lengths[tag].size() != 0;
  endfunction

  always @(posedge clk) begin : emulate
    bit             found;
    int             tag;
    int             in_use;
    symbol_record_t record;
    bit             last;
    bit             release_due;
    if (rst_n) begin
      symbol_valid <= 1'b0;

      if (cycle == CYCLE_COMMIT - 1) begin
        found = 1'b0;
        for (int k = 1; k <= BURSTS && !found; k++) begin
          tag    = (round_robin + k) % BURSTS;
          in_use = (position_of[tag] - int'(free_position[tag])) & 127;
          if (tag_has_work(tag) && last_slot[tag] <= slot - 2) begin
            if (!request_room) begin
              commits_blocked_by_room++;
            end else if (in_use >= 64) begin
              commits_blocked_by_words++;
            end else begin
              found = 1'b1;
              next_tag = tag;
            end
          end
        end
        next_busy = found;
        if (found) begin
          round_robin = next_tag;
          last_slot[next_tag] = slot + 1;
        end
      end

      if (cycle == CYCLE_SYMBOL_RECORD - 1 && current_busy) begin
        tag = current_tag;
        if (!burst_running[tag]) begin
          burst_running[tag] = 1'b1;
          burst_length[tag]  = lengths[tag].pop_front();
          bursts_started[tag]++;
          symbol_index[tag]  = 0;
        end
        last        = symbol_index[tag] == burst_length[tag] - 1;
        release_due = !last && symbol_index[tag] >= 31 && symbol_index[tag] % 8 == 7;
        record.tag         = 2'(tag);
        record.position    = 7'(position_of[tag]);
        record.winners     = $urandom;
        record.best        = 3'($urandom);
        record.last        = last;
        record.release_due = release_due;
        winners_of[tag][position_of[tag]] = record.winners;
        in_use = position_of[tag] + 1 - unreleased[tag];
        if (in_use > max_in_use) begin
          max_in_use = in_use;
        end
        check(in_use <= 64, "more than 64 winner words in use");
        if (release_due || last) begin
          expect_release(tag, position_of[tag], record.best, last);
        end
        symbol       <= record;
        symbol_valid <= 1'b1;
        position_of[tag]++;
        symbol_index[tag]++;
        symbols_done++;
        if (last) begin
          burst_running[tag] = 1'b0;
        end
      end

      if (cycle == SLOT_CYCLES - 1) begin
        cycle = 0;
        slot++;
        current_busy = next_busy;
        current_tag  = next_tag;
        next_busy    = 1'b0;
      end else begin
        cycle++;
      end
    end
  end

  // consumer
  int beats = 0;
  int beats_counted = 0;
  int ready_mode = 0;

  always @(posedge clk) begin : consume
    logic [31:0] want;
    if (rst_n) begin
      if (beat_done) begin
        beats_counted++;
      end
      if (dec_valid && dec_ready) begin
        beats++;
        if (expected.size() == 0) begin
          check(1'b0, $sformatf("unexpected beat %h", dec_data));
        end else begin
          want = expected.pop_front();
          check(dec_data == want, $sformatf("beat %0d is %h, expected %h", beats, dec_data, want));
        end
      end
      if (stalled) begin
        dec_ready <= 1'b0;
      end else begin
        case (ready_mode)
          0: dec_ready <= 1'b1;
          1: dec_ready <= $urandom_range(0, 1);
          default: dec_ready <= $urandom_range(0, 7) == 0;
        endcase
      end
    end
  end

  always @(posedge clk) begin
    if (dut.request_count_q > most_requests) begin
      most_requests = dut.request_count_q;
    end
  end

  // port rule
  logic        held;
  logic [31:0] held_data;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held) begin
        check(dec_valid && dec_data == held_data, "dec_valid or dec_data changed while not ready");
      end
      held      <= dec_valid && !dec_ready;
      held_data <= dec_data;
    end else begin
      held <= 1'b0;
    end
  end

  initial begin
    int seed;
    int limit;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // every tag gets the same lengths in another order, so the tags reach the short bursts together
    for (int k = 0; k < 6; k++) begin
      random_lengths[k] = $urandom_range(1, 90);
      random_lengths[k + 6] = $urandom_range(1, 90);
    end
    for (int tag = 0; tag < BURSTS; tag++) begin
      foreach (fixed_lengths[k]) begin
        lengths[tag].push_back(fixed_lengths[(k + 5 * tag) % 16]);
      end
      for (int k = 0; k < 6; k++) begin
        lengths[tag].push_back(random_lengths[(k + tag) % 6]);
      end
      for (int k = 0; k < SHORT_BURSTS; k++) begin
        lengths[tag].push_back((k < SHORT_BURSTS / 2) ? 1 : $urandom_range(1, 3));
      end
      for (int k = 0; k < 4; k++) begin
        lengths[tag].push_back(random_lengths[6 + k]);
      end
      for (int k = 0; k < lengths[tag].size(); k++) begin
        symbols_total += lengths[tag][k];
      end
      position_of[tag]   = 0;
      unreleased[tag]    = 0;
      last_slot[tag]     = -10;
      burst_running[tag] = 1'b0;
    end

    symbol       = '0;
    symbol_valid = 1'b0;
    dec_ready    = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // ready always, then random, then a long stall with every tag running, then sparse
    wait (symbols_done >= symbols_total / 5);
    ready_mode = 1;
    wait (symbols_done >= symbols_total / 3);
    stalled = 1'b1;
    repeat (STALL_CYCLES) @(posedge clk);
    stalled = 1'b0;

    // short bursts, so that end releases come in consecutive slots, under a second stall
    wait (bursts_started[0] > 26 && bursts_started[1] > 26 && bursts_started[2] > 26 && bursts_started[3] > 26);
    stalled = 1'b1;
    repeat (STALL_CYCLES / 10) @(posedge clk);
    stalled = 1'b0;
    ready_mode = 2;

    limit = symbols_total * SLOT_CYCLES * 8 + 200000;
    fork
      wait (symbols_done == symbols_total && expected.size() == 0 && !busy);
      begin
        repeat (limit) @(posedge clk);
        check(1'b0, "timed out");
      end
    join_any
    disable fork;
    repeat (20) @(posedge clk);

    check(expected.size() == 0, $sformatf("%0d beats never came", expected.size()));
    check(beats_counted == beats, "beat_done count differs from the beats transferred");
    check(commits_blocked_by_room > 0, "the stall never filled the request queue");
    for (int tag = 0; tag < BURSTS; tag++) begin
      check(free_position[tag] == 7'(position_of[tag]), $sformatf("tag %0d still holds words", tag));
    end
    $display("tb_traceback: %0d symbols, %0d beats, %0d checks, %0d errors, most words in use %0d",
             symbols_total, beats, checks, errors, max_in_use);
    $display("tb_traceback: commits held back by request room %0d, by winner words %0d, most requests queued %0d",
             commits_blocked_by_room, commits_blocked_by_words, most_requests);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
      $finish;
    end
    $display("0 passed, 1 failed");
    $fatal(1, "%0d checks failed", errors);
  end

  initial begin
    repeat (5000000) @(posedge clk);
    $display("0 passed, 1 failed");
    $fatal(1, "no end after 5000000 cycles");
  end

endmodule
