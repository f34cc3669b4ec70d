module tb_input_buffer;
  import mlse_pkg::*;

  localparam int CYCLES = 200000;
  localparam int QUEUE_DEPTH = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic                   enable;
  logic [BURSTS-1:0][9:0] preamble_length;
  logic [9:0]             sample_preamble;
  logic                   smp_valid;
  logic                   smp_ready;
  logic [39:0]            smp_data;
  logic                   pop;
  logic [1:0]             pop_tag;
  sample_t                sample;
  logic                   sample_valid;
  logic [BURSTS-1:0]      queue_nonempty;
  logic [BURSTS-1:0]      burst_open;
  logic                   sequence_error;
  logic                   dropped;
  logic                   busy;

  mlse_input_buffer dut (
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
    .busy            (busy)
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
  logic [49:0]       queue [BURSTS][$];
  logic [BURSTS-1:0] open;
  logic [BURSTS-1:0] open_seen [3];
  bit                error_pipe [3];
  int                accepted = 0;
  int                drops = 0;
  int                drop_events = 0;
  int                popped = 0;
  int                full_stalls = 0;
  int                most_queued = 0;

  // phases: 0 run, 1 pops held back, 2 enable toggling, 3 slot-paced pops, 4 drain
  int  phase = 0;
  int  cycle = 0;
  bit  accept_history [3];
  bit  pop_history [3];
  bit  enable_before;
  int  pop_wait = 0;
  int  pop_pending = 0;
  int  pop_age = 0;
  int  pending_tag = 0;
  logic [49:0] pending_head;
  int          fill_tag = -1;

  function automatic logic [39:0] next_sample();
    logic [1:0]  tag = 2'($urandom);
    logic        start;
    logic        stop;
    logic [39:0] data;
    if (open[tag]) begin
      start = $urandom_range(0, 40) == 0;
      stop  = $urandom_range(0, 12) == 0;
    end else begin
      start = $urandom_range(0, 20) != 0;
      stop  = $urandom_range(0, 6) == 0;
    end
    data[15:0]  = 16'($urandom);
    data[31:16] = 16'($urandom);
    data[33:32] = tag;
    data[34]    = start;
    data[35]    = stop;
    data[36]    = $urandom_range(0, 1);
    data[39:37] = 3'($urandom);
    return data;
  endfunction

  always @(posedge clk) begin : drive
    bit          accept;
    bit          error;
    bit          room;
    logic [1:0]  tag;
    logic [49:0] head;
    int          start_tag;
    if (rst_n) begin
      // cycle that has just ended
      accept = smp_valid && smp_ready;
      check(!(smp_ready && accept_history[0]), "smp_ready high right after an acceptance");
      check(!smp_ready || enable_before, "smp_ready high without enable");
      room = 1'b1;
      for (int t = 0; t < BURSTS; t++) begin
        if (queue[t].size() > QUEUE_DEPTH - 2) begin
          room = 1'b0;
        end
      end
      if (enable && enable_before && room && !accept_history[0] && !accept_history[1] && !accept_history[2]
          && !pop_history[0] && !pop_history[1] && !pop_history[2]) begin
        check(smp_ready, "smp_ready low with room in every queue");
      end
      if (!room && !smp_ready && smp_valid) begin
        full_stalls++;
      end

      check(sequence_error == error_pipe[1], "sequence_error pulse");
      check(dropped == error_pipe[1], "dropped pulse");
      check(burst_open == open_seen[1], $sformatf("burst_open %b, expected %b", burst_open, open_seen[1]));
      if (sequence_error) begin
        drop_events++;
      end

      for (int t = 0; t < BURSTS; t++) begin
        if (queue_nonempty[t]) begin
          check(queue[t].size() > 0, "queue_nonempty for an empty queue");
        end
      end

      if (pop) begin
        check(queue[pop_tag].size() > 0, "pop of an empty queue");
        pending_head = queue[pop_tag].pop_front();
      end
      if (sample_valid) begin
        check(pop_pending > 0, "sample_valid without a pop");
        check(pop_age <= 8, "sample later than eight cycles");
        head = pending_head;
        check(sample.tag == head[33:32] && sample.start == head[34] && sample.last == head[35]
              && sample.known == head[36] && sample.known_value == head[39:37]
              && sample.sample_i == head[15:0] && sample.sample_q == head[31:16]
              && sample_preamble == head[49:40],
              $sformatf("sample of tag %0d differs", pending_tag));
        pop_pending--;
        popped++;
      end else if (pop_pending > 0) begin
        pop_age++;
        check(pop_age <= 8, "no sample eight cycles after the pop");
      end

      // the length is taken in the cycle after the acceptance
      if (fill_tag >= 0) begin
        queue[fill_tag][queue[fill_tag].size() - 1][49:40] = preamble_length[fill_tag];
        fill_tag = -1;
      end

      error_pipe[1] = error_pipe[0];
      error_pipe[0] = 1'b0;
      open_seen[1]  = open_seen[0];
      if (accept) begin
        accepted++;
        tag   = smp_data[33:32];
        error = smp_data[34] == open[tag];
        if (error) begin
          drops++;
          error_pipe[0] = 1'b1;
        end else begin
          queue[tag].push_back({10'd0, smp_data});
          fill_tag = tag;
          open[tag] = !smp_data[35];
          if (queue[tag].size() > most_queued) begin
            most_queued = queue[tag].size();
          end
          check(queue[tag].size() <= QUEUE_DEPTH, "queue overflow");
        end
      end
      open_seen[0] = open;
      accept_history[2] = accept_history[1];
      accept_history[1] = accept_history[0];
      accept_history[0] = accept;
      pop_history[2] = pop_history[1];
      pop_history[1] = pop_history[0];
      pop_history[0] = pop;
      enable_before = enable;

      // next cycle
      cycle++;
      case (phase)
        0: if (cycle > CYCLES / 5) phase = 1;
        1: if (cycle > CYCLES / 5 + 20000) phase = 2;
        2: if (cycle > CYCLES / 2) phase = 3;
        3: if (cycle > CYCLES * 4 / 5) phase = 4;
        default: ;
      endcase

      if (phase == 2) begin
        if ($urandom_range(0, 50) == 0) begin
          enable <= !enable;
        end
      end else begin
        enable <= 1'b1;
      end
      if ($urandom_range(0, 30) == 0) begin
        preamble_length[$urandom_range(0, BURSTS - 1)] <= 10'($urandom);
      end
      smp_valid <= phase != 4 && $urandom_range(0, 3) != 0;
      smp_data  <= next_sample();

      pop <= 1'b0;
      if (pop_wait > 0) begin
        pop_wait--;
      end else if (pop_pending == 0 && phase != 1 && queue_nonempty != '0) begin
        start_tag = $urandom_range(0, BURSTS - 1);
        for (int k = 0; k < BURSTS; k++) begin
          if (pop_pending == 0 && queue_nonempty[(start_tag + k) % BURSTS]) begin
            pending_tag = (start_tag + k) % BURSTS;
            pop_pending = 1;
            pop_age = 0;
            pop <= 1'b1;
            pop_tag <= 2'(pending_tag);
          end
        end
        pop_wait = (phase == 3) ? SLOT_CYCLES - 1 : $urandom_range(1, 6);
      end
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    enable    = 1'b0;
    preamble_length = '0;
    smp_valid = 1'b0;
    smp_data  = '0;
    pop       = 1'b0;
    pop_tag   = '0;
    open      = '0;
    open_seen = '{default: '0};
    error_pipe = '{default: 1'b0};
    accept_history = '{default: 1'b0};
    pop_history = '{default: 1'b0};
    enable_before = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    wait (phase == 4);
    fork
      wait (queue[0].size() + queue[1].size() + queue[2].size() + queue[3].size() == 0 && pop_pending == 0);
      begin
        repeat (50000) @(posedge clk);
        check(1'b0, "queues never drained");
      end
    join_any
    disable fork;
    repeat (10) @(posedge clk);
    check(queue_nonempty == '0, "queue_nonempty after the drain");
    check(!busy, "busy after the drain");
    check(drop_events == drops, "dropped count");
    check(most_queued >= QUEUE_DEPTH - 1, "no queue ever filled");
    check(full_stalls > 0, "no stall on a full queue");
    $display("tb_input_buffer: %0d accepted, %0d dropped, %0d popped, largest queue %0d, %0d checks, %0d errors",
             accepted, drops, popped, most_queued, checks, errors);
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
