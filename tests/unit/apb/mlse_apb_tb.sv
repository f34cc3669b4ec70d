module mlse_apb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mlse_pkg::*;

  localparam logic [11:0] ADDRESS_LAMBDA        = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS        = 12'h020;
  localparam logic [11:0] ADDRESS_COUNT_SYMBOLS = 12'h024;
  localparam logic [11:0] ADDRESS_COUNT_BEATS   = 12'h028;

  localparam int REGISTERS = 12;
  localparam int TRANSFER_LIMIT = 64;

  localparam logic [31:0] RESET_VALUE [REGISTERS] = '{
    {24'h504D01, 8'(ENGINES)}, 32'h00000000, 32'h00000006, 32'h00100000,
    32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000,
    32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000
  };

  localparam logic [31:0] WRITE_MASK [REGISTERS] = '{
    32'h00000000, 32'h00000001, 32'h0000000F, 32'h007FFFFF,
    32'h000003FF, 32'h000003FF, 32'h000003FF, 32'h000003FF,
    32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000
  };

  // clocks and resets
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic core_rst_n;
  logic apb_rst_n;

  // apb
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // handshake between the two units
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] response_read_data;
  logic        response_error;
  logic        restart;

  // core side
  logic                   enable;
  logic [3:0]             lambda_shift;
  logic [DELTA_BITS-1:0]  delta;
  logic [BURSTS-1:0][9:0] preamble;
  logic [BURSTS-1:0]      burst_open = '0;
  logic                   busy = 1'b0;

  // event order: sequence_error, saturated, symbol_done, beat_done, dropped
  logic [4:0] event_pulse = '0;
  logic [4:0] event_at_capture = '0;
  logic [4:0] event_at_access = '0;
  logic [4:0] event_after_access = '0;
  logic       access_delayed = 1'b0;
  logic [4:0] events;

  mlse_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  mlse_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .scan_mode (1'b0),
    .rst_n_out (apb_rst_n)
  );

  mlse_apb_bridge u_bridge (
    .apb_pclk           (apb_pclk),
    .apb_rst_n          (apb_rst_n),
    .apb_psel           (psel),
    .apb_penable        (penable),
    .apb_pwrite         (pwrite),
    .apb_paddr          (paddr),
    .apb_pwdata         (pwdata),
    .apb_prdata         (prdata),
    .apb_pready         (pready),
    .apb_pslverr        (pslverr),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .restart            (restart)
  );

  mlse_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .restart            (restart),
    .enable             (enable),
    .lambda_shift       (lambda_shift),
    .delta              (delta),
    .preamble           (preamble),
    .sequence_error     (events[0]),
    .saturated          (events[1]),
    .symbol_done        (events[2]),
    .beat_done          (events[3]),
    .dropped            (events[4]),
    .burst_open         (burst_open),
    .busy               (busy)
  );

  // events placed on the cycles of an access inside mlse_regs
  always @(posedge clk) begin
    access_delayed <= u_regs.access_q;
  end

  assign events = event_pulse
                | (event_at_capture & {5{u_regs.capture}})
                | (event_at_access & {5{u_regs.access_q}})
                | (event_after_access & {5{access_delayed}});

  // clk half period in ps, from minimum to minimum plus span
  int unsigned clk_half_minimum = 3850;
  int unsigned clk_half_span = 300;

  // results
  int checks = 0;
  int failures = 0;

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("%t FAIL %s", $realtime, what);
    end
  endfunction

  // register model
  logic [31:0] model [REGISTERS];
  logic [2:0]  sticky_model;
  logic [31:0] count_model [3];

  function automatic void reset_model();
    for (int i = 0; i < REGISTERS; i++) begin
      model[i] = RESET_VALUE[i];
    end
    sticky_model = '0;
  endfunction

  function automatic logic [31:0] expected(input int word);
    if (word == 8) begin
      return {19'd0, busy, burst_open, 5'd0, sticky_model};
    end
    if (word >= 9) begin
      return count_model[word - 9];
    end
    return model[word];
  endfunction

  function automatic void apply_write(input logic [11:0] address, input logic [31:0] data);
    int word;
    word = int'(address[11:2]);
    if (word == 8) begin
      sticky_model = sticky_model & ~data[2:0];
    end else if (word < REGISTERS) begin
      model[word] = (model[word] & ~WRITE_MASK[word]) | (data & WRITE_MASK[word]);
    end
  endfunction

  function automatic logic [3:0] bounded(input logic [3:0] value);
    if (value < 4'd3) begin
      return 4'd3;
    end
    if (value > 4'd10) begin
      return 4'd10;
    end
    return value;
  endfunction

  // counters follow the event wires while the core is out of reset
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_model[0] <= '0;
      count_model[1] <= '0;
      count_model[2] <= '0;
    end else begin
      count_model[0] <= count_model[0] + 32'(events[2]);
      count_model[1] <= count_model[1] + 32'(events[3]);
      count_model[2] <= count_model[2] + 32'(events[4]);
    end
  end

  // accesses performed in the clk domain, matched against the transfers issued
  typedef struct {
    bit          valid;
    bit          write;
    logic [9:0]  address;
    logic [22:0] data;
    int          performed;
    realtime     performed_at;
  } issue_t;

  issue_t current_issue = '{valid: 1'b0, write: 1'b0, address: '0, data: '0, performed: 0, performed_at: 0.0};
  issue_t previous_issue = '{valid: 1'b0, write: 1'b0, address: '0, data: '0, performed: 0, performed_at: 0.0};
  int performed_total = 0;

  function automatic bit issue_matches(input issue_t issue, input bit write, input logic [9:0] address, input logic [22:0] data);
    return issue.valid && issue.write == write && issue.address == address && (!write || issue.data == data);
  endfunction

  always @(posedge clk) begin
    if (u_regs.access_q) begin
      performed_total++;
      if (issue_matches(current_issue, u_regs.write_q, u_regs.address_q, u_regs.write_data_q)) begin
        current_issue.performed++;
        current_issue.performed_at = $realtime;
      end else if (issue_matches(previous_issue, u_regs.write_q, u_regs.address_q, u_regs.write_data_q)) begin
        previous_issue.performed++;
        previous_issue.performed_at = $realtime;
      end else begin
        check(1'b0, $sformatf("access performed that no transfer asked for: write %0b word %0d data %h",
                              u_regs.write_q, u_regs.address_q, u_regs.write_data_q));
      end
    end
  end

  // apb protocol and handshake rules
  logic request_before = 1'b0;

  always @(posedge apb_pclk) begin
    request_before <= request;
    if (pslverr) begin
      check(pready, "pslverr without pready");
    end
    if (pready) begin
      check(psel && penable, "pready outside an access phase");
    end
    if (request && !request_before) begin
      check(!acknowledge, "request raised while the acknowledge is high");
    end
  end

  // the master drops its transfer with the apb reset, as a real one would
  bit apb_reset_seen = 1'b0;
  realtime core_reset_time = 0.0;
  int settle_edges = 0;

  always @(negedge apb_presetn) begin
    apb_reset_seen = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
  end

  always @(negedge rst_n) begin
    core_reset_time = $realtime;
  end

  always @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      settle_edges <= 0;
    end else if (settle_edges < 1000) begin
      settle_edges <= settle_edges + 1;
    end
  end

  // transfers
  realtime     transfer_end;
  bit          transfer_error;
  bit          transfer_aborted;
  int          transfer_waits;
  logic [31:0] transfer_data;

  // the master drives and samples 1 ns after the apb_pclk edge, so that no
  // simulator ordering at the edge can change what it sees
  task automatic next_pclk();
    @(posedge apb_pclk);
    #1;
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input bit immediate);
    transfer_error = 1'b0;
    transfer_aborted = 1'b0;
    transfer_waits = 0;
    transfer_data = 'x;
    apb_reset_seen = 1'b0;
    if (!immediate) begin
      next_pclk();
    end
    previous_issue = current_issue;
    current_issue = '{valid: 1'b1, write: write, address: address[11:2], data: data[22:0], performed: 0, performed_at: 0.0};
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    next_pclk();
    if (apb_reset_seen) begin
      transfer_aborted = 1'b1;
    end else begin
      penable = 1'b1;
      forever begin
        if (apb_reset_seen) begin
          transfer_aborted = 1'b1;
          break;
        end
        if (pready) begin
          transfer_error = pslverr;
          transfer_data = prdata;
          next_pclk();
          transfer_end = $realtime;
          break;
        end
        transfer_waits++;
        if (transfer_waits > TRANSFER_LIMIT) begin
          check(1'b0, $sformatf("pready hangs at address %h", address));
          break;
        end
        next_pclk();
      end
    end
    psel = 1'b0;
    penable = 1'b0;
  endtask

  int fastest_access = TRANSFER_LIMIT;
  int slowest_access = 0;

  function automatic void count_waits();
    if (clk_half_minimum > 5000) begin
      return;
    end
    if (transfer_waits < fastest_access) begin
      fastest_access = transfer_waits;
    end
    if (transfer_waits > slowest_access) begin
      slowest_access = transfer_waits;
    end
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    transfer(1'b1, address, data, 1'b0);
    check(!transfer_aborted && !transfer_error, $sformatf("write %h completes without error", address));
    count_waits();
    apply_write(address, data);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    transfer(1'b0, address, '0, 1'b0);
    check(!transfer_aborted && !transfer_error, $sformatf("%s: read %h completes without error", what, address));
    count_waits();
    check(transfer_data === value, $sformatf("%s: read %h gives %h, expected %h", what, address, transfer_data, value));
  endtask

  task automatic check_all(input string what);
    for (int word = 0; word < REGISTERS; word++) begin
      read_expect(12'(word * 4), expected(word), what);
    end
    check(enable === model[1][0], $sformatf("%s: enable output", what));
    check(lambda_shift === bounded(model[2][3:0]), $sformatf("%s: lambda shift output", what));
    check(delta === model[3][23:0], $sformatf("%s: delta output", what));
    for (int tag = 0; tag < BURSTS; tag++) begin
      check(preamble[tag] === model[4 + tag][9:0], $sformatf("%s: preamble %0d output", what, tag));
    end
  endtask

  task automatic next_clk();
    @(posedge clk);
    #1;
  endtask

  task automatic pulse(input logic [4:0] mask);
    next_clk();
    event_pulse = mask;
    next_clk();
    event_pulse = '0;
  endtask

  task automatic random_events(input int cycles, input logic [4:0] mask);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      next_clk();
      event_pulse = 5'($urandom) & mask;
    end
    next_clk();
    event_pulse = '0;
    repeat (2) next_clk();
  endtask

  task automatic wait_ps(input int unsigned picoseconds);
    #(real'(picoseconds) / 1000.0);
  endtask

  task automatic wait_core_ready();
    int cycles;
    cycles = 0;
    while (restart !== 1'b0 && cycles < 200) begin
      @(posedge clk);
      cycles++;
    end
    check(restart === 1'b0, "restart flag clears after a core reset");
    repeat (4) @(posedge apb_pclk);
  endtask

  function automatic logic [11:0] random_rw_address();
    return 12'(4 * (1 + $urandom_range(6))) | 12'($urandom_range(3));
  endfunction

  function automatic logic [11:0] random_unmapped_address();
    return 12'(4 * (REGISTERS + $urandom_range(1023 - REGISTERS))) | 12'($urandom_range(3));
  endfunction

  // tests
  task automatic test_reset_values();
    reset_model();
    check_all("reset values");
  endtask

  task automatic test_read_write();
    logic [31:0] data;
    for (int round = 0; round < 4; round++) begin
      for (int word = 1; word < 8; word++) begin
        data = $urandom;
        write_register(12'(word * 4) | 12'($urandom_range(3)), data);
        read_expect(12'(word * 4) | 12'($urandom_range(3)), model[word], "read back");
      end
    end
    for (int value = 0; value < 16; value++) begin
      write_register(ADDRESS_LAMBDA, 32'(value));
      read_expect(ADDRESS_LAMBDA, 32'(value), "lambda stored as written");
      check(lambda_shift === bounded(4'(value)), $sformatf("lambda %0d acts as %0d", value, bounded(4'(value))));
    end
    for (int word = 0; word < REGISTERS; word++) begin
      if (word == 0 || word >= 9) begin
        write_register(12'(word * 4), $urandom);
      end
    end
    check_all("after writes of every register");
  endtask

  task automatic test_unmapped();
    logic [11:0] address;
    for (int round = 0; round < 40; round++) begin
      address = random_unmapped_address();
      transfer(1'b1, address, $urandom, 1'b0);
      check(!transfer_aborted && transfer_error, $sformatf("write to unmapped %h gives pslverr", address));
      address = random_unmapped_address();
      transfer(1'b0, address, '0, 1'b0);
      check(!transfer_aborted && transfer_error, $sformatf("read of unmapped %h gives pslverr", address));
      check(transfer_data === '0, $sformatf("read of unmapped %h gives 0", address));
    end
    check_all("after unmapped accesses");
  endtask

  task automatic test_status();
    logic [31:0] status;

    // state bits follow their inputs
    for (int round = 0; round < 6; round++) begin
      burst_open = 4'($urandom);
      busy = 1'($urandom);
      repeat (2) @(posedge clk);
      read_expect(ADDRESS_STATUS, expected(8), "open and busy");
    end

    // set by events, kept by writes of 0 and by writes of other bits
    pulse(5'b00001);
    sticky_model[0] = 1'b1;
    read_expect(ADDRESS_STATUS, expected(8), "sequence error sets its bit");
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFC);
    read_expect(ADDRESS_STATUS, expected(8), "write of 0 keeps the bits");
    pulse(5'b00010);
    sticky_model[1] = 1'b1;
    read_expect(ADDRESS_STATUS, expected(8), "saturated sets its bit");
    write_register(ADDRESS_STATUS, 32'h0000_0001);
    read_expect(ADDRESS_STATUS, expected(8), "write of 1 clears only its bit");
    write_register(ADDRESS_STATUS, 32'h0000_0002);
    read_expect(ADDRESS_STATUS, expected(8), "clearing write with no event clears");

    // event between the read and its clearing write
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      pulse(5'(1 << (1 - bit_index)));
      sticky_model[1 - bit_index] = 1'b1;
      transfer(1'b0, ADDRESS_STATUS, '0, 1'b0);
      status = transfer_data;
      check(status[bit_index] == 1'b0 && status[1 - bit_index] == 1'b1, "status before the event");
      pulse(5'(1 << bit_index));
      sticky_model[bit_index] = 1'b1;
      write_register(ADDRESS_STATUS, status);
      read_expect(ADDRESS_STATUS, expected(8), "event between read and clearing write stays set");
      write_register(ADDRESS_STATUS, 32'h3);
    end

    // event in the cycle before, of and after the clearing write
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      event_at_capture = 5'(1 << bit_index);
      write_register(ADDRESS_STATUS, 32'(1 << bit_index));
      event_at_capture = '0;
      read_expect(ADDRESS_STATUS, expected(8), "event in the cycle before the clearing write is cleared");

      pulse(5'(1 << bit_index));
      event_at_access = 5'(1 << bit_index);
      write_register(ADDRESS_STATUS, 32'(1 << bit_index));
      event_at_access = '0;
      sticky_model[bit_index] = 1'b1;
      read_expect(ADDRESS_STATUS, expected(8), "event in the cycle of the clearing write wins");

      event_after_access = 5'(1 << bit_index);
      write_register(ADDRESS_STATUS, 32'(1 << bit_index));
      event_after_access = '0;
      sticky_model[bit_index] = 1'b1;
      read_expect(ADDRESS_STATUS, expected(8), "event in the cycle after the clearing write sets");

      write_register(ADDRESS_STATUS, 32'(1 << bit_index));
      read_expect(ADDRESS_STATUS, expected(8), "clearing write with no event clears");
    end

    // reserved bits stay 0
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    read_expect(ADDRESS_STATUS, expected(8), "reserved and state bits ignore writes");
    burst_open = '0;
    busy = 1'b0;
  endtask

  task automatic test_counters();
    logic [31:0] previous_count;
    random_events(300, 5'b11100);
    check(count_model[0] > 0 && count_model[1] > 0 && count_model[2] > 0, "counter events were sent");
    check_all("counters after random events");

    // an increment in the cycle of the read is not seen by that read
    for (int counter = 0; counter < 3; counter++) begin
      previous_count = count_model[counter];
      event_at_access = 5'(1 << (counter + 2));
      transfer(1'b0, ADDRESS_COUNT_SYMBOLS + 12'(counter * 4), '0, 1'b0);
      event_at_access = '0;
      check(!transfer_error && transfer_data === previous_count, $sformatf("counter %0d read with an increment returns the old value", counter));
      check(count_model[counter] == previous_count + 1, "increment in the cycle of the read counted");
      read_expect(ADDRESS_COUNT_SYMBOLS + 12'(counter * 4), previous_count + 1, "counter after the increment");
    end

    // a write leaves a counter
    write_register(ADDRESS_COUNT_BEATS, 32'h0);
    check_all("counters after writes");
  endtask

  // core reset alone, at a random point of a write and with a random phase
  int core_outcome_error_before = 0;
  int core_outcome_error_not = 0;
  int core_outcome_ok_before = 0;
  int core_outcome_ok_late = 0;

  task automatic test_core_reset_in_write(input int iterations);
    logic [11:0] address;
    logic [31:0] data;
    int unsigned offset;
    int unsigned width;
    int word;
    for (int iteration = 0; iteration < iterations; iteration++) begin
      address = random_rw_address();
      word = int'(address[11:2]);
      data = $urandom;
      offset = $urandom_range(120000);
      width = (iteration % 2 == 0) ? 8000 : 8000 + $urandom_range(120000);
      fork
        transfer(1'b1, address, data, 1'b0);
        begin
          @(posedge apb_pclk);
          wait_ps(offset);
          rst_n = 1'b0;
          wait_ps(width);
          rst_n = 1'b1;
        end
      join
      check(!transfer_aborted, "write under a core reset completes");
      check(transfer_waits <= TRANSFER_LIMIT, "write under a core reset does not hang");
      if (current_issue.performed > 0) begin
        check(current_issue.performed == 1 && current_issue.performed_at < core_reset_time,
              $sformatf("write under a core reset performed only before the reset (offset %0d ps)", offset));
      end
      if (!transfer_error) begin
        check(current_issue.performed == 1, "write completed without error was performed");
        if (core_reset_time < transfer_end) begin
          core_outcome_ok_late++;
        end else begin
          core_outcome_ok_before++;
        end
      end else if (current_issue.performed > 0) begin
        core_outcome_error_before++;
      end else begin
        core_outcome_error_not++;
      end
      reset_model();
      wait_core_ready();
      read_expect(address, model[word], "register after a core reset in a write");
      check(previous_issue.performed == 0 || previous_issue.performed_at < core_reset_time,
            "no write performed after the core reset");
      if (iteration == 0) begin
        check_all("after the first core reset in a write");
      end
    end
    check_all("after core resets in writes");
  endtask

  // core reset alone, then a write in the first apb_pclk cycle after its end
  task automatic test_core_reset_first_access(input int iterations);
    logic [11:0] address;
    logic [31:0] data;
    int word;
    for (int iteration = 0; iteration < iterations; iteration++) begin
      address = random_rw_address();
      word = int'(address[11:2]);
      data = $urandom;
      @(posedge apb_pclk);
      wait_ps($urandom_range(20000));
      rst_n = 1'b0;
      wait_ps((iteration % 2 == 0) ? 8000 : 8000 + $urandom_range(200000));
      rst_n = 1'b1;
      transfer(1'b1, address, data, 1'b1);
      check(!transfer_aborted && transfer_waits <= TRANSFER_LIMIT, "first write after a core reset completes");
      check(transfer_error, "first write after a core reset gives pslverr");
      reset_model();
      wait_core_ready();
      read_expect(address, model[word], "first write after a core reset is not performed");
      check(previous_issue.performed == 0, "no access performed for the refused write");
      write_register(address, data);
      read_expect(address, model[word], "write after the restart flag clears");
    end
  endtask

  // long core reset, every access refused at once
  task automatic test_core_reset_long();
    rst_n = 1'b0;
    repeat (6) @(posedge apb_pclk);
    for (int round = 0; round < 8; round++) begin
      transfer(1'(round % 2), (round % 3 == 0) ? random_unmapped_address() : random_rw_address(), $urandom, 1'b0);
      check(!transfer_aborted && transfer_error, "access during a core reset gives pslverr");
      check(transfer_waits <= 1, $sformatf("access during a core reset completes at once (%0d waits)", transfer_waits));
      check(transfer_data === '0, "access during a core reset reads 0");
      check(current_issue.performed == 0, "access during a core reset is not performed");
    end
    rst_n = 1'b1;
    reset_model();
    wait_core_ready();
    check_all("after a long core reset");
  endtask

  // apb reset alone, at a random point of a write
  int apb_outcome_performed = 0;
  int apb_outcome_not = 0;

  task automatic test_apb_reset_in_write(input int iterations);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] old_value;
    int unsigned offset;
    int word;
    bit from_request;
    for (int iteration = 0; iteration < iterations; iteration++) begin
      address = random_rw_address();
      word = int'(address[11:2]);
      old_value = model[word];
      data = old_value ^ (WRITE_MASK[word] & ($urandom | 32'h1));
      from_request = (iteration % 2 == 0);
      offset = from_request ? $urandom_range(40000) : $urandom_range(200000);
      fork
        transfer(1'b1, address, data, 1'b0);
        begin
          if (from_request) begin
            @(posedge request);
          end else begin
            @(posedge apb_pclk);
          end
          wait_ps(offset);
          apb_presetn = 1'b0;
          wait_ps(1000 + $urandom_range(60000));
          apb_presetn = 1'b1;
        end
      join
      if (apb_presetn !== 1'b1) begin
        @(posedge apb_presetn);
      end

      // a read of the same register in the first cycle after the reset
      transfer(1'b0, address, '0, 1'b1);
      check(!transfer_aborted && !transfer_error, "first read after an apb reset completes without error");
      check(previous_issue.performed <= 1, "write under an apb reset performed at most once");
      if (previous_issue.performed == 1) begin
        apply_write(address, data);
        apb_outcome_performed++;
      end else begin
        apb_outcome_not++;
      end
      check(transfer_data === model[word],
            $sformatf("register after an apb reset in a write: %h, expected %h (old %h, written %h)",
                      transfer_data, model[word], old_value, data));
      if (iteration % 8 == 0) begin
        check_all("after an apb reset in a write");
      end
    end
    check_all("after apb resets in writes");
  endtask

  // the first request after an apb reset waits out the settling time
  always @(posedge apb_pclk) begin
    if (request && !request_before && apb_rst_n) begin
      check(settle_edges >= 9, $sformatf("request %0d edges after the apb reset", settle_edges));
    end
  end

  // a core clock slower than apb_pclk, so that the acknowledge is still high
  // when the next transfer arrives
  task automatic test_slow_core_clock();
    logic [11:0] address;
    logic [31:0] data;
    int word;
    clk_half_minimum = 25000;
    clk_half_span = 10000;
    repeat (4) @(posedge clk);
    for (int round = 0; round < 30; round++) begin
      address = random_rw_address();
      word = int'(address[11:2]);
      data = $urandom;
      write_register(address, data);
      read_expect(address, model[word], "slow core clock");
    end
    check_all("slow core clock");
    clk_half_minimum = 3850;
    clk_half_span = 300;
    repeat (4) @(posedge clk);
  endtask

  // run
  initial begin
    int unsigned seed;
    int iterations;
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("iterations=%d", iterations)) begin
      iterations = 500;
    end
    void'($urandom(seed));
    $display("seed %0d, %0d iterations", seed, iterations);

    fork
      begin
        wait_ps($urandom_range(8000));
        forever begin
          wait_ps(clk_half_minimum + $urandom_range(clk_half_span));
          clk = ~clk;
        end
      end
      begin
        wait_ps($urandom_range(20000));
        forever begin
          wait_ps(9650 + $urandom_range(800));
          apb_pclk = ~apb_pclk;
        end
      end
      begin
        #(1.0e6 + 1.0e4 * real'(iterations));
        $fatal(1, "unit bench timed out");
      end
    join_none

    reset_model();
    wait_ps(50000);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    wait_core_ready();

    test_reset_values();
    test_read_write();
    test_unmapped();
    test_status();
    test_counters();
    pulse(5'b00011);
    sticky_model = 3'b011;
    test_core_reset_in_write(iterations);
    test_core_reset_first_access(iterations / 4);
    test_core_reset_long();
    test_read_write();
    random_events(100, 5'b11100);
    pulse(5'b00011);
    sticky_model = 3'b011;
    check_all("before apb resets");
    test_apb_reset_in_write(iterations);
    test_slow_core_clock();
    test_status();

    $display("core reset in a write: %0d refused after the write was performed, %0d refused before it,",
             core_outcome_error_before, core_outcome_error_not);
    $display("  %0d completed without error as the acknowledge was already on its way, %0d completed before the reset",
             core_outcome_ok_late, core_outcome_ok_before);
    $display("apb reset in a write: %0d performed, %0d not performed; %0d accesses performed in all",
             apb_outcome_performed, apb_outcome_not, performed_total);
    $display("access phase of a mapped access: %0d to %0d apb_pclk cycles", fastest_access + 1, slowest_access + 1);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "unit bench failed");
    end
    $finish;
  end

endmodule
