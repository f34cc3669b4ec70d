module tb_datapath;
  import mlse_pkg::*;

  localparam int STATES = 8;
  localparam int STALL_CYCLES = 30000;
  localparam int MEASURE_SLOTS = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // registers
  logic                    enable;
  logic [3:0]              lambda_shift;
  logic [DELTA_BITS-1:0]   delta;
  logic [BURSTS-1:0][9:0]  preamble_length;

  // ports
  logic                    smp_valid;
  logic                    smp_ready;
  logic [39:0]             smp_data;
  logic                    dec_valid;
  logic                    dec_ready;
  logic [31:0]             dec_data;

  // between the units
  logic                    pop;
  logic [1:0]              pop_tag;
  sample_t                 sample;
  logic [9:0]              sample_preamble;
  logic                    sample_valid;
  logic [BURSTS-1:0]       queue_nonempty;
  logic [BURSTS-1:0]       burst_open;
  logic                    sequence_error;
  logic                    dropped;
  logic                    input_busy;
  logic [BURSTS-1:0][6:0]  free_position;
  logic [BURSTS-1:0][6:0]  free_position_seen;
  bit                      hold_tag0 = 1'b0;
  logic [6:0]              hold_position;
  logic                    request_room;
  logic [8:0]              slot_cycle;
  slot_desc_t              desc_u;
  slot_desc_t              desc_b;
  slot_desc_t              desc_v;
  logic                    engines_run;
  logic                    symbol_equalized;
  logic                    busy;
  logic [ENGINES-1:0][METRIC_BITS-1:0] metric;
  logic [SURVIVORS-1:0][2:0] winner;
  symbol_record_t          symbol;
  logic                    symbol_valid;
  logic                    beat_done;
  logic                    traceback_busy;

  mlse_input_buffer u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (enable),
    .preamble_length (preamble_length),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_data        (smp_data),
    .pop             (pop),
    .pop_tag         (pop_tag),
    .sample          (sample),
    .sample_preamble (sample_preamble),
    .sample_valid    (sample_valid),
    .queue_nonempty  (queue_nonempty),
    .burst_open      (burst_open),
    .sequence_error  (sequence_error),
    .dropped         (dropped),
    .busy            (input_busy)
  );

  mlse_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .lambda_shift     (lambda_shift),
    .delta            (delta),
    .queue_nonempty   (queue_nonempty),
    .pop              (pop),
    .pop_tag          (pop_tag),
    .sample           (sample),
    .sample_preamble  (sample_preamble),
    .sample_valid     (sample_valid),
    .free_position    (free_position_seen),
    .request_room     (request_room),
    .slot_cycle       (slot_cycle),
    .desc_u           (desc_u),
    .desc_b           (desc_b),
    .desc_v           (desc_v),
    .engines_run      (engines_run),
    .input_busy       (input_busy),
    .traceback_busy   (traceback_busy),
    .symbol_equalized (symbol_equalized),
    .busy             (busy)
  );

  mlse_acs u_acs (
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

  mlse_traceback u_traceback (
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
    .busy          (traceback_busy)
  );

  // the scheduler can be shown a tag 0 whose 64 winner words are all in use
  always_comb begin
    free_position_seen = free_position;
    if (hold_tag0) begin
      free_position_seen[0] = hold_position;
    end
  end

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

  // Stand-in engines: the branch metric favours the symbol carried in the
  // low bits of I by 1000 or more, so the decisions must repeat the sent
  // symbols, except where a qualified known symbol forces its own value.
  always @(posedge clk) begin : engines
    int next_cycle;
    int first_cycle;
    int j;
    int s;
    next_cycle = (int'(slot_cycle) + 1) % SLOT_CYCLES;
    metric <= '1;
    for (int k = 0; k < ENGINE_SURVIVORS; k++) begin
      first_cycle = CYCLE_METRIC_OUT + k * OFFSET_METRIC_SECOND;
      if (next_cycle >= first_cycle && next_cycle < first_cycle + STATES) begin
        j = next_cycle - first_cycle;
        for (int e = 0; e < ENGINES; e++) begin
          s = e * ENGINE_SURVIVORS + k;
          if (desc_b.sample_i[2:0] == 3'(j)) begin
            metric[e] <= '0;
          end else begin
            metric[e] <= 16'(1000 + 37 * s + j);
          end
        end
      end
    end
  end

  // sample plan and model
  typedef struct {
    logic [39:0] data;
    int          index;
    int          preamble;
    bit          legal;
  } planned_t;

  planned_t    plan [BURSTS][$];
  planned_t    accepted [BURSTS][$];
  logic [2:0]  decisions [BURSTS][$];
  int          beats_seen [BURSTS];
  int          position_of [BURSTS];
  int          symbols_planned = 0;
  int          symbols_seen = 0;
  int          drops_planned = 0;
  int          drop_events = 0;
  int          fill_tag = -1;
  int          lengths [BURSTS][$];
  int          burst_left [BURSTS];

  task automatic plan_burst(input int tag, input int length, input int drop_at = -1);
    planned_t item;
    logic [2:0] symbol_value;
    lengths[tag].push_back(length);
    for (int n = 0; n < length; n++) begin
      if (n == drop_at) begin
        plan_drop(tag, 1'b1);
      end
      symbol_value = 3'($urandom);
      item.data        = '0;
      item.data[15:0]  = {13'($urandom), symbol_value};
      item.data[31:16] = 16'($urandom);
      item.data[33:32] = 2'(tag);
      item.data[34]    = n == 0;
      item.data[35]    = n == length - 1;
      item.data[36]    = $urandom_range(0, 3) == 0;
      item.data[39:37] = 3'($urandom);
      item.index       = n;
      item.preamble    = 0;
      item.legal       = 1'b1;
      plan[tag].push_back(item);
      symbols_planned++;
    end
  endtask

  task automatic plan_drop(input int tag, input bit start);
    planned_t item;
    item.data        = '0;
    item.data[31:0]  = $urandom;
    item.data[33:32] = 2'(tag);
    item.data[34]    = start;
    item.index       = -1;
    item.preamble    = 0;
    item.legal       = 1'b0;
    plan[tag].push_back(item);
    drops_planned++;
  endtask

  // source, holding each sample until it is taken and then moving to the next tag
  int source_tag = 0;
  int offered_tag = -1;

  always @(posedge clk) begin : source
    planned_t item;
    int       tag;
    if (rst_n) begin
      if (smp_valid && smp_ready) begin
        item = plan[offered_tag].pop_front();
        if (item.legal) begin
          accepted[offered_tag].push_back(item);
          fill_tag = offered_tag;
        end
        offered_tag = -1;
      end
      for (int k = 1; k <= BURSTS && offered_tag < 0; k++) begin
        tag = (source_tag + k) % BURSTS;
        if (plan[tag].size() != 0) begin
          offered_tag = tag;
          source_tag  = tag;
        end
      end
      if (offered_tag >= 0) begin
        smp_valid <= 1'b1;
        smp_data  <= plan[offered_tag][0].data;
      end else begin
        smp_valid <= 1'b0;
      end
      if (sequence_error) begin
        drop_events++;
      end
    end
  end

  // the input buffer takes the length in the cycle after the acceptance
  int latched_preamble [BURSTS];

  always @(negedge clk) begin
    int last;
    if (fill_tag >= 0) begin
      last = accepted[fill_tag].size() - 1;
      if (accepted[fill_tag][last].data[34]) begin
        latched_preamble[fill_tag] = preamble_length[fill_tag];
      end
      accepted[fill_tag][last].preamble = latched_preamble[fill_tag];
      fill_tag = -1;
    end
  end

  // scheduler and descriptor checks
  int          slot = 0;
  int          busy_slots = 0;
  int          slot_tag_history [3] = '{-1, -1, -1};
  slot_desc_t  desc_u_before;
  slot_desc_t  desc_b_before;
  slot_desc_t  desc_v_before;
  logic [3:0]  shift_at_commit;
  logic [23:0] delta_at_commit;
  logic [3:0]  shift_of_v;
  logic [23:0] delta_of_v;
  bit          expect_commit;
  int          expect_tag;
  int          last_commit_tag = BURSTS - 1;
  bit          v_committed = 1'b0;
  bit          previous_u_busy = 1'b0;
  int          measure_busy = 0;
  int          blocked_slots = 0;
  int          measure_slots = 0;
  bit          measuring = 1'b0;

  function automatic logic [3:0] bounded(input logic [3:0] shift);
    if (shift < 4'd3) begin
      return 4'd3;
    end
    if (shift > 4'd10) begin
      return 4'd10;
    end
    return shift;
  endfunction

  always @(posedge clk) begin : scheduler_checks
    int c;
    planned_t item;
    int n;
    if (rst_n) begin
      c = int'(slot_cycle);
      check(!$isunknown({smp_ready, dec_valid, pop, pop_tag, sample_valid, queue_nonempty, burst_open,
                         sequence_error, dropped, input_busy, free_position, request_room, slot_cycle, desc_u.busy,
                         desc_b.busy, desc_v.busy, engines_run, symbol_equalized, busy, winner, symbol_valid,
                         beat_done, traceback_busy}), "a control output is unknown");
      check(pop == (c == CYCLE_COMMIT && desc_v.busy), "pop outside cycle 12 or without a commit");

      if (c == 0) begin
        check(desc_u == desc_b_before, "desc_u at cycle 0 is not the previous b");
        check(desc_b == desc_v_before, "desc_b at cycle 0 is not the previous v");
        previous_u_busy = desc_u_before.busy;
        v_committed = 1'b0;
        slot_tag_history[2] = slot_tag_history[1];
        slot_tag_history[1] = slot_tag_history[0];
        slot_tag_history[0] = desc_b.busy ? int'(desc_b.tag) : -1;
        if (desc_b.busy) begin
          busy_slots++;
          check(slot_tag_history[1] != slot_tag_history[0] && slot_tag_history[2] != slot_tag_history[0],
                "a tag in two slots less than three apart");
          check(accepted[desc_b.tag].size() > 0, "slot for a tag without an accepted sample");
          item = accepted[desc_b.tag].pop_front();
          n = item.index;
          check(desc_b.first == (n == 0) && desc_b.last == item.data[35], "first or last");
          check(desc_b.index == 3'((n > 7) ? 7 : n), "index");
          check(desc_b.position == 7'(position_of[desc_b.tag]), "position");
          check(desc_b.known == item.data[36] && desc_b.known_value == item.data[39:37], "known fields");
          check(desc_b.in_preamble == (n < item.preamble), $sformatf("in_preamble at n %0d, length %0d", n,
                item.preamble));
          check(desc_b.release_due == (n >= 31 && n % 8 == 7 && !item.data[35]), "release_due");
          check(desc_b.sample_i == item.data[15:0] && desc_b.sample_q == item.data[31:16], "sample");
          check(desc_b.shift == bounded(shift_of_v) && desc_b.delta == delta_of_v, "shift or delta");
          position_of[desc_b.tag]++;
          if (item.data[36] && n < item.preamble) begin
            decisions[desc_b.tag].push_back(item.data[39:37]);
          end else begin
            decisions[desc_b.tag].push_back(item.data[2:0]);
          end
          symbols_seen++;
        end
        if (measuring) begin
          measure_slots++;
          if (desc_b.busy) begin
            measure_busy++;
          end
        end
        slot++;
      end else begin
        check(desc_b == desc_b_before && desc_u == desc_u_before, "desc_u or desc_b changed after cycle 0");
      end
      if (c > 26) begin
        check(desc_v == desc_v_before, "desc_v changed after cycle 26");
      end

      // the commit decided in cycle 11
      if (c == CYCLE_COMMIT - 1) begin
        expect_commit = 1'b0;
        for (int k = 1; k <= BURSTS && !expect_commit; k++) begin
          int tag;
          tag = (last_commit_tag + k) % BURSTS;
          if (queue_nonempty[tag] && request_room
              && !(desc_u.busy && desc_u.tag == 2'(tag)) && !(desc_b.busy && desc_b.tag == 2'(tag))
              && 7'(position_of[tag] - int'(free_position_seen[tag])) < 7'd64) begin
            expect_commit = 1'b1;
            expect_tag = tag;
          end
        end
        shift_at_commit = lambda_shift;
        delta_at_commit = delta;
      end
      if (c == CYCLE_COMMIT) begin
        v_committed = desc_v.busy;
        check(desc_v.busy == expect_commit, "commit differs from the eligibility rule");
        if (expect_commit) begin
          check(desc_v.tag == 2'(expect_tag), "committed tag differs from the round robin");
          last_commit_tag = expect_tag;
        end
        shift_of_v = shift_at_commit;
        delta_of_v = delta_at_commit;
      end

      check(engines_run == (desc_u.busy || desc_b.busy || v_committed || previous_u_busy),
            $sformatf("engines_run in cycle %0d", c));

      desc_u_before = desc_u;
      desc_b_before = desc_b;
      desc_v_before = desc_v;
    end
  end

  // consumer
  bit stalled = 1'b0;
  int ready_mode = 0;
  int beats = 0;
  int beats_counted = 0;

  always @(posedge clk) begin : consumer
    int tag;
    int count;
    logic [2:0] want;
    if (rst_n) begin
      if (beat_done) begin
        beats_counted++;
      end
      if (dec_valid && dec_ready) begin
        beats++;
        tag = int'(dec_data[25:24]);
        count = int'(dec_data[29:26]);
        check(dec_data[31] == 1'b0 && count >= 1 && count <= 8, "beat format");
        if (burst_left[tag] == 0) begin
          if (lengths[tag].size() == 0) begin
            check(1'b0, $sformatf("beat of tag %0d after its last burst", tag));
          end else begin
            burst_left[tag] = lengths[tag].pop_front();
          end
        end
        check(count == ((burst_left[tag] > 8) ? 8 : burst_left[tag]), $sformatf("tag %0d beat count %0d", tag,
              count));
        check(dec_data[30] == (burst_left[tag] <= 8), $sformatf("tag %0d last flag", tag));
        burst_left[tag] -= count;
        for (int k = 0; k < 8; k++) begin
          if (k < count) begin
            if (decisions[tag].size() == 0) begin
              check(1'b0, $sformatf("tag %0d released a decision never equalized", tag));
            end else begin
              want = decisions[tag].pop_front();
              check(dec_data[3*k +: 3] == want, $sformatf("tag %0d decision %0d", tag, beats_seen[tag] * 8 + k));
            end
          end else begin
            check(dec_data[3*k +: 3] == 3'd0, "unused decision field not zero");
          end
        end
        beats_seen[tag]++;
      end
      if (stalled) begin
        dec_ready <= 1'b0;
      end else if (ready_mode == 0) begin
        dec_ready <= 1'b1;
      end else begin
        dec_ready <= $urandom_range(0, 2) != 0;
      end
    end
  end

  // registers written now and then
  always @(posedge clk) begin : registers
    if (rst_n) begin
      if ($urandom_range(0, 3000) == 0) begin
        lambda_shift <= 4'($urandom);
      end
      if ($urandom_range(0, 3000) == 0) begin
        delta <= 24'($urandom);
      end
      if ($urandom_range(0, 2000) == 0) begin
        preamble_length[$urandom_range(0, BURSTS - 1)] <= 10'($urandom_range(0, 48));
      end
    end
  end

  task automatic clear_model();
    for (int tag = 0; tag < BURSTS; tag++) begin
      plan[tag]        = {};
      accepted[tag]    = {};
      decisions[tag]   = {};
      lengths[tag]     = {};
      burst_left[tag]  = 0;
      position_of[tag] = 0;
    end
    symbols_planned  = 0;
    symbols_seen     = 0;
    fill_tag         = -1;
    offered_tag      = -1;
    slot_tag_history = '{-1, -1, -1};
    last_commit_tag  = BURSTS - 1;
    v_committed      = 1'b0;
    previous_u_busy  = 1'b0;
    expect_commit    = 1'b0;
    desc_u_before    = '0;
    desc_b_before    = '0;
    desc_v_before    = '0;
    smp_valid        = 1'b0;
    metric           = '1;
  endtask

  task automatic wait_drained(input int limit);
    fork
      wait (symbols_seen == symbols_planned && plan[0].size() + plan[1].size() + plan[2].size()
            + plan[3].size() == 0);
      begin
        repeat (limit) @(posedge clk);
        check(1'b0, "traffic never drained");
      end
    join_any
    disable fork;
  endtask

  task automatic measure(input int active, input int expected_percent);
    int percent;
    for (int tag = 0; tag < active; tag++) begin
      int planned;
      planned = 0;
      while (planned < 200) begin
        int length;
        length = $urandom_range(40, 140);
        plan_burst(tag, length);
        planned += length;
      end
    end
    repeat (SLOT_CYCLES * 20) @(posedge clk);
    measure_busy = 0;
    measure_slots = 0;
    measuring = 1'b1;
    wait (measure_slots == MEASURE_SLOTS);
    measuring = 1'b0;
    percent = measure_busy * 100 / measure_slots;
    $display("tb_datapath: %0d bursts, %0d of %0d slots busy, %0d cycles per symbol", active, measure_busy,
             measure_slots, measure_slots * SLOT_CYCLES / measure_busy);
    check(percent >= expected_percent - 1 && percent <= expected_percent + 1,
          $sformatf("%0d bursts use %0d%% of the slots, expected %0d%%", active, percent, expected_percent));
    wait_drained(2000000);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    enable          = 1'b0;
    lambda_shift    = 4'd6;
    delta           = 24'h100000;
    preamble_length = '0;
    smp_valid       = 1'b0;
    smp_data        = '0;
    dec_ready       = 1'b0;
    metric          = '1;
    desc_u_before   = '0;
    desc_b_before   = '0;
    desc_v_before   = '0;
    for (int tag = 0; tag < BURSTS; tag++) begin
      position_of[tag] = 0;
      beats_seen[tag]  = 0;
      burst_left[tag]  = 0;
      preamble_length[tag] = 10'(8 * tag + 3);
    end
    repeat (5) @(posedge clk);
    rst_n  <= 1'b1;
    enable <= 1'b1;

    // four bursts with lengths that hit every release case, ready always
    foreach (plan[tag]) begin
      static int fixed [12] = '{1, 8, 31, 32, 33, 39, 40, 41, 63, 64, 65, 7};
      foreach (fixed[k]) begin
        plan_burst(tag, fixed[(k + 3 * tag) % 12]);
      end
    end
    plan_drop(1, 1'b0);
    plan_burst(1, 20, 5);
    plan_drop(1, 1'b0);
    plan_burst(2, 45, 33);
    wait (symbols_seen > symbols_planned / 3);

    // random ready, then a long stall with every tag running
    ready_mode = 1;
    wait (symbols_seen > symbols_planned / 2);
    stalled = 1'b1;
    repeat (STALL_CYCLES) @(posedge clk);
    check(busy, "busy low during the stall");
    stalled = 1'b0;
    wait_drained(3000000);
    ready_mode = 0;

    // tag 0 with all 64 winner words in use must wait while the others go on
    for (int tag = 0; tag < BURSTS; tag++) begin
      plan_burst(tag, 120);
    end
    repeat (SLOT_CYCLES * 20) @(posedge clk);
    @(negedge clk);
    hold_position = 7'(position_of[0] - 64);
    hold_tag0 = 1'b1;
    blocked_slots = 0;
    repeat (SLOT_CYCLES * 40) begin
      @(posedge clk);
      if (slot_cycle == 9'd1 && desc_b.busy) begin
        check(desc_b.tag != 2'd0, "tag 0 committed with 64 winner words in use");
        blocked_slots++;
      end
    end
    hold_tag0 = 1'b0;
    check(blocked_slots > 30, "other tags stopped while tag 0 waited for words");
    wait_drained(1000000);

    // throughput with one to four bursts
    measure(4, 100);
    measure(3, 100);
    measure(2, 67);
    measure(1, 33);

    // last beats
    fork
      wait (!busy);
      begin
        repeat (SLOT_CYCLES * 100) @(posedge clk);
        check(1'b0, "still busy after the last symbol");
      end
    join_any
    disable fork;
    repeat (10) @(posedge clk);
    for (int tag = 0; tag < BURSTS; tag++) begin
      check(decisions[tag].size() == 0 && lengths[tag].size() == 0 && burst_left[tag] == 0,
            $sformatf("tag %0d has %0d decisions never released", tag, decisions[tag].size()));
      check(free_position[tag] == 7'(position_of[tag]), $sformatf("tag %0d still holds winner words", tag));
      check(!burst_open[tag], "burst still open");
    end
    check(beats_counted == beats, "beat_done count");
    check(drop_events == drops_planned, "dropped samples");

    // reset in mid-traffic, then traffic again from a clean model
    for (int tag = 0; tag < BURSTS; tag++) begin
      plan_burst(tag, 100);
    end
    ready_mode = 1;
    wait (symbols_seen > symbols_planned - 250);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) begin
      @(negedge clk);
      check(!smp_ready && !dec_valid, "smp_ready or dec_valid during reset");
    end
    clear_model();
    @(posedge clk);
    #1 rst_n = 1'b1;
    for (int tag = 0; tag < BURSTS; tag++) begin
      plan_burst(tag, $urandom_range(30, 70));
      plan_burst(tag, $urandom_range(1, 40));
    end
    wait_drained(1000000);
    fork
      wait (!busy);
      begin
        repeat (SLOT_CYCLES * 100) @(posedge clk);
        check(1'b0, "still busy after the reset run");
      end
    join_any
    disable fork;
    repeat (10) @(posedge clk);
    for (int tag = 0; tag < BURSTS; tag++) begin
      check(decisions[tag].size() == 0 && lengths[tag].size() == 0 && burst_left[tag] == 0,
            $sformatf("tag %0d has %0d decisions never released after the reset", tag, decisions[tag].size()));
    end

    $display("tb_datapath: %0d symbols, %0d beats, %0d checks, %0d errors", busy_slots, beats, checks, errors);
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
