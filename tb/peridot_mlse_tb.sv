module peridot_mlse_tb;

  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_BEATS   = 16384;
  localparam int MAX_REGS    = 256;

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CONTROL       = 12'h004;
  localparam logic [11:0] ADDR_LAMBDA        = 12'h008;
  localparam logic [11:0] ADDR_DELTA         = 12'h00C;
  localparam logic [11:0] ADDR_PREAMBLE0     = 12'h010;
  localparam logic [11:0] ADDR_STATUS        = 12'h020;
  localparam logic [11:0] ADDR_COUNT_SYMBOLS = 12'h024;
  localparam logic [11:0] ADDR_COUNT_BEATS   = 12'h028;
  localparam logic [11:0] ADDR_COUNT_DROPPED = 12'h02C;

  localparam logic [23:0] ID_FIXED     = 24'h504D_01;
  localparam logic [31:0] LAMBDA_RESET = 32'h0000_0006;
  localparam logic [31:0] DELTA_RESET  = 32'h0010_0000;

  localparam int SOURCE_STEADY = 0;
  localparam int SOURCE_GAPS   = 1;

  localparam int SINK_READY  = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD   = 2;

  // engine cycles of one symbol, shared out over the engines of a slot
  localparam int SYMBOL_ENGINE_CYCLES = 1280;

  localparam int APB_TIMEOUT        = 100;
  localparam int STALL_GAP          = 16;
  localparam int SPARSE_SAMPLES     = 40;
  localparam int PULSE_STEPS        = 16;

  // limits and gaps in slots
  localparam int IDLE_SLOTS         = 900;
  localparam int SPARSE_GAP_SLOTS   = 4;
  localparam int BACKPRESSURE_SLOTS = 160;
  localparam int STALL_LIMIT_SLOTS  = 900;
  localparam int STALL_WINDOW_SLOTS = 40;
  localparam int BEAT_SLOTS         = 125;
  localparam int BUSY_SLOTS         = 25;
  localparam int WATCHDOG_SLOTS     = 45000;

  localparam int SWEEP_FIRST = -24;
  localparam int SWEEP_LAST  = 30;

  // design ports
  logic        clk = 1'b0;
  logic        rst_n;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn;
  logic        smp_valid;
  logic        smp_ready;
  logic [39:0] smp_data;
  logic        dec_valid;
  logic        dec_ready;
  logic [31:0] dec_data;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  peridot_mlse dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_data    (smp_data),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_data    (dec_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  peridot_mlse_tb_port_check u_port_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data)
  );

  peridot_mlse_tb_apb_check u_apb_check (
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // run settings
  string       test_name;
  string       case_root;
  real         clk_period;
  real         apb_period;
  real         apb_offset;
  real         limit_ms;
  int unsigned source_random;
  int unsigned sink_random;
  int unsigned test_random;

  // case files
  logic [39:0] sample_mem [MAX_SAMPLES];
  logic [31:0] beat_mem   [MAX_BEATS];
  logic [43:0] reg_mem    [MAX_REGS];
  logic [31:0] expect_mem [8];
  string       case_name;
  int          case_samples;
  int          case_beats;
  int          case_regs;
  logic [31:0] case_symbols;
  logic [31:0] case_dropped;
  logic [1:0]  case_status;
  int          case_last_start [4];

  // expected beats of each tag, in order
  logic [31:0] tag_beats [4][MAX_BEATS];
  int          tag_beat_count [4];
  int          tag_beat_next [4];
  bit          beat_fields_only;

  // sample source
  int          stream_next;
  int          stream_end;
  int          stream_gap;
  int          source_mode;
  int          sparse_until;
  int          sparse_max;
  int          accept_cycle [MAX_SAMPLES];
  int          active_bursts [MAX_SAMPLES];
  bit          inject_armed;
  int          inject_cycle;
  logic [39:0] inject_data;

  // beat sink
  int          sink_mode;
  int          sink_stall;

  // what the interface rules allow
  bit          open_model [4];
  int          dropped_model;
  int          symbols_model;
  bit          beats_blocked;
  bit          enable_known_off;
  int          enable_off_countdown;

  // apb requests
  bit          apb_request;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_answer_data;
  bit          apb_answer_error;
  bit          apb_answer_aborted;
  int          apb_answer_waits;

  // build, from the ID register
  logic [31:0] id_value;
  int          engines;
  int          slot_cycles;

  // bookkeeping
  int          cycle;
  int          idle_cycles;
  int          apb_reset_count;
  real         apb_setup_ns;
  real         apb_complete_ns;
  logic [31:0] shadow [12];
  logic [31:0] base_symbols;
  logic [31:0] base_beats;
  logic [31:0] base_dropped;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s at %0.3f ns", message, $realtime / 1ns);
    $error("%s", message);
    $finish;
  endfunction

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_below(inout int unsigned state, input int limit);
    int unsigned value;
    value = next_random(state);
    return int'(value % limit);
  endfunction

  function automatic int slots(input int count);
    return count * slot_cycles;
  endfunction

  // the first read after power-on gives the engine count, every later one must repeat it
  function automatic void check_id(input logic [31:0] data);
    if (engines > 0) begin
      if (data !== id_value)
        fail($sformatf("ID reads %h, %h before", data, id_value));
      return;
    end
    if (data[31:8] !== ID_FIXED || (data[7:0] !== 8'd4 && data[7:0] !== 8'd8))
      fail($sformatf("ID reads %h after reset", data));
`ifdef MLSE_ENGINES
    if (data[7:0] != 8'(`MLSE_ENGINES))
      fail($sformatf("ID gives %0d engines in a build for %0d", data[7:0], `MLSE_ENGINES));
`endif
    id_value = data;
    engines = int'(data[7:0]);
    slot_cycles = SYMBOL_ENGINE_CYCLES / engines;
    $display("%0d engines, slot of %0d cycles", engines, slot_cycles);
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    case (address[11:2])
      ADDR_CONTROL[11:2]:       return 32'h0000_0001;
      ADDR_LAMBDA[11:2]:        return 32'h0000_000F;
      ADDR_DELTA[11:2]:         return 32'h007F_FFFF;
      ADDR_PREAMBLE0[11:2],
      ADDR_PREAMBLE0[11:2] + 1,
      ADDR_PREAMBLE0[11:2] + 2,
      ADDR_PREAMBLE0[11:2] + 3: return 32'h0000_03FF;
      default:                  return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit is_rw_register(input logic [11:0] address);
    return address[11:2] >= ADDR_CONTROL[11:2] && address[11:2] <= ADDR_PREAMBLE0[11:2] + 3;
  endfunction

  function automatic logic [39:0] make_sample(input int tag, input bit start, input bit last,
                                              input bit known, input int value,
                                              input logic [15:0] sample_i, input logic [15:0] sample_q);
    return {3'(value), known, last, start, 2'(tag), sample_q, sample_i};
  endfunction

  function automatic logic [31:0] make_beat(input int tag, input int count, input bit last,
                                            input logic [23:0] decisions);
    return {1'b0, last, 4'(count), 2'(tag), decisions};
  endfunction

  // sequence rules of the input, in acceptance order
  function automatic bit sequence_drop(input logic [39:0] sample, inout bit open [4]);
    int  tag;
    bit  start;
    bit  last;
    tag = int'(sample[33:32]);
    start = sample[34];
    last = sample[35];
    if (open[tag] == start)
      return 1'b1;
    open[tag] = !last;
    return 1'b0;
  endfunction

  function automatic int open_mask(input bit open [4]);
    return {28'd0, open[3], open[2], open[1], open[0]};
  endfunction

  // clocks
  task automatic run_core_clock();
    forever begin
      #(clk_period * 0.5ns);
      clk = ~clk;
    end
  endtask

  task automatic run_apb_clock();
    #(apb_offset * 1ns);
    forever begin
      #(apb_period * 0.5ns);
      apb_pclk = ~apb_pclk;
    end
  endtask

  // first rising edge of clk strictly after a time
  function automatic int clk_edge_after(input real time_ns);
    return int'($floor(time_ns / clk_period - 0.5)) + 1;
  endfunction

  // time of the first rising edge of apb_pclk strictly after a time
  function automatic real apb_edge_after(input real time_ns);
    real count;
    count = $floor((time_ns - apb_offset) / apb_period - 0.5) + 1.0;
    return apb_offset + (count + 0.5) * apb_period;
  endfunction

  // core cycle, driven at the falling edge
  always @(negedge clk) begin
    cycle = clk_edge_after(now_ns());
    idle_cycles = idle_cycles + 1;
    if (idle_cycles > slots(IDLE_SLOTS))
      fail($sformatf("no sample, beat or register access for %0d cycles", slots(IDLE_SLOTS)));

    if (enable_off_countdown > 0) begin
      enable_off_countdown = enable_off_countdown - 1;
      if (enable_off_countdown == 0)
        enable_known_off = 1'b1;
    end
    if (rst_n && enable_known_off && smp_ready === 1'b1)
      fail("smp_ready high while CONTROL.ENABLE is 0");
    if (rst_n && beats_blocked && dec_valid === 1'b1)
      fail($sformatf("beat %h offered before any sample since the core reset", dec_data));

    sink_step();
    source_step();
  end

  task automatic sink_step();
    int unsigned value;
    case (sink_mode)
      SINK_HOLD:
        dec_ready = 1'b0;
      SINK_RANDOM: begin
        value = next_random(sink_random);
        if (sink_stall > 0) begin
          sink_stall = sink_stall - 1;
          dec_ready = 1'b0;
        end else begin
          if (value[5:0] == 6'd0)
            sink_stall = 20 + int'(value[16:8]);
          dec_ready = value[31:30] != 2'd0;
        end
      end
      default:
        dec_ready = 1'b1;
    endcase
    if (rst_n && dec_valid === 1'b1 && dec_ready)
      take_beat(dec_data);
  endtask

  function automatic void take_beat(input logic [31:0] beat);
    int          tag;
    logic [31:0] expected;
    tag = int'(beat[25:24]);
    if (tag_beat_next[tag] >= tag_beat_count[tag])
      fail($sformatf("unexpected beat %h on tag %0d after %0d expected beats", beat, tag, tag_beat_count[tag]));
    expected = tag_beats[tag][tag_beat_next[tag]];
    if (beat_fields_only ? beat[31:24] !== expected[31:24] : beat !== expected)
      fail($sformatf("case %s tag %0d beat %0d: got %h, expected %h",
                     case_name, tag, tag_beat_next[tag], beat, expected));
    tag_beat_next[tag] = tag_beat_next[tag] + 1;
    idle_cycles = 0;
  endfunction

  function automatic int draw_gap(input int index);
    int unsigned value;
    if (index < sparse_until)
      return random_below(source_random, sparse_max + 1);
    if (source_mode == SOURCE_STEADY)
      return 0;
    value = next_random(source_random);
    if (value[9:0] == 10'd0)
      return slot_cycles + int'(value[21:10]) % slots(6);
    if (value[1:0] == 2'd0)
      return 1 + int'(value[6:3]);
    return 0;
  endfunction

  task automatic source_step();
    logic [39:0] junk;
    junk = {8'(next_random(source_random)), next_random(source_random)};
    if (inject_armed && cycle == inject_cycle) begin
      inject_armed = 1'b0;
      smp_valid = 1'b1;
      smp_data = inject_data;
      if (smp_ready !== 1'b1)
        fail($sformatf("injected sample met smp_ready=%b", smp_ready));
      note_acceptance(inject_data);
    end else if (stream_next < stream_end) begin
      if (stream_gap > 0) begin
        stream_gap = stream_gap - 1;
        smp_valid = 1'b0;
        smp_data = junk;
      end else begin
        smp_valid = 1'b1;
        smp_data = sample_mem[stream_next];
        if (rst_n && smp_ready === 1'b1) begin
          accept_cycle[stream_next] = cycle;
          note_acceptance(sample_mem[stream_next]);
          stream_next = stream_next + 1;
          stream_gap = draw_gap(stream_next);
        end
      end
    end else begin
      smp_valid = 1'b0;
      smp_data = junk;
    end
  endtask

  function automatic void note_acceptance(input logic [39:0] sample);
    idle_cycles = 0;
    if (sequence_drop(sample, open_model)) begin
      dropped_model = dropped_model + 1;
    end else begin
      symbols_model = symbols_model + 1;
      beats_blocked = 1'b0;
    end
  endfunction

  // one apb master serves every caller
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output bit aborted,
                              output int waits);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_request = 1'b1;
    wait (!apb_request);
    read_data = apb_answer_data;
    error = apb_answer_error;
    aborted = apb_answer_aborted;
    waits = apb_answer_waits;
  endtask

  task automatic run_apb_master();
    forever begin
      wait (apb_request);
      apb_serve(apb_request_write, apb_request_address, apb_request_data,
                apb_answer_data, apb_answer_error, apb_answer_aborted, apb_answer_waits);
      apb_request = 1'b0;
    end
  endtask

  // driven at the falling edge of apb_pclk
  task automatic apb_serve(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                           output logic [31:0] read_data, output bit error, output bit aborted,
                           output int waits);
    int resets;
    resets = apb_reset_count;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    waits = 0;
    @(negedge apb_pclk);
    if (resets != apb_reset_count || !apb_presetn) begin
      aborted = 1'b1;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : next_random(test_random);
    apb_setup_ns = now_ns();

    @(negedge apb_pclk);
    if (resets != apb_reset_count) begin
      aborted = 1'b1;
      return;
    end
    apb_penable = 1'b1;
    forever begin
      #(10ps);
      if (resets != apb_reset_count) begin
        aborted = 1'b1;
        return;
      end
      if (apb_pready === 1'b1)
        break;
      waits = waits + 1;
      if (waits > APB_TIMEOUT)
        fail($sformatf("APB %0s of %h did not complete in %0d cycles", write ? "write" : "read", address, APB_TIMEOUT));
      @(negedge apb_pclk);
      if (resets != apb_reset_count) begin
        aborted = 1'b1;
        return;
      end
    end
    error = apb_pslverr;
    read_data = apb_prdata;
    apb_complete_ns = now_ns() + apb_period * 0.5;
    idle_cycles = 0;

    @(negedge apb_pclk);
    if (resets == apb_reset_count) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = 12'(next_random(test_random));
      apb_pwdata = next_random(test_random);
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    int          waits;
    if (address[11:2] == ADDR_CONTROL[11:2] && data[0]) begin
      enable_known_off = 1'b0;
      enable_off_countdown = 0;
    end
    apb_transfer(1'b1, address, data, unused, error, aborted, waits);
    if (aborted)
      fail($sformatf("write of %h to %h aborted", data, address));
    if (error)
      fail($sformatf("write of %h to %h answered PSLVERR", data, address));
    if (is_rw_register(address))
      shadow[address[5:2]] = data & register_mask(address);
    // the write took effect before it completed, and smp_ready falls within three cycles of that
    if (address[11:2] == ADDR_CONTROL[11:2] && !data[0])
      enable_off_countdown = 4;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    int waits;
    apb_transfer(1'b0, address, '0, data, error, aborted, waits);
    if (aborted)
      fail($sformatf("read of %h aborted", address));
    if (error)
      fail($sformatf("read of %h answered PSLVERR", address));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // every register in address order, RW ones against the shadow and the rest at reset
  task automatic check_registers(input bit from_reset, input string what);
    logic [31:0] expected;
    for (int index = 0; index < 12; index++) begin
      if (index == 0)
        expected = id_value;
      else if (index <= 7)
        expected = shadow[index];
      else
        expected = 32'd0;
      if (from_reset || index <= 7)
        check_register(12'(4 * index), expected, what);
    end
  endtask

  // resets
  function automatic void clear_expectations();
    for (int tag = 0; tag < 4; tag++) begin
      tag_beat_count[tag] = 0;
      tag_beat_next[tag] = 0;
    end
    beat_fields_only = 1'b0;
  endfunction

  function automatic void forget_core_state();
    stream_end = stream_next;
    inject_armed = 1'b0;
    clear_expectations();
    for (int tag = 0; tag < 4; tag++)
      open_model[tag] = 1'b0;
    dropped_model = 0;
    symbols_model = 0;
    beats_blocked = 1'b1;
    enable_known_off = 1'b1;
    enable_off_countdown = 0;
    for (int index = 0; index < 12; index++)
      shadow[index] = 32'd0;
    shadow[2] = LAMBDA_RESET;
    shadow[3] = DELTA_RESET;
  endfunction

  task automatic core_reset_assert();
    rst_n = 1'b0;
    forget_core_state();
  endtask

  task automatic apb_reset_assert();
    apb_presetn = 1'b0;
    apb_reset_count = apb_reset_count + 1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_reset_pulse(input real low_ns);
    apb_reset_assert();
    #(low_ns * 1ns);
    apb_presetn = 1'b1;
  endtask

  // retries while the bridge still reports the core in reset
  task automatic wait_core_ready();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          waits;
    for (int attempt = 0; attempt < 32; attempt++) begin
      apb_transfer(1'b0, ADDR_ID, '0, data, error, aborted, waits);
      if (aborted)
        fail("read of ID aborted");
      if (!error) begin
        check_id(data);
        return;
      end
      if (data !== 32'd0)
        fail($sformatf("read of ID refused with read data %h", data));
    end
    fail("every access still answers PSLVERR 32 accesses after the core reset");
  endtask

  task automatic power_on_reset();
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    #(1ns);
    core_reset_assert();
    apb_reset_assert();
    #(120ns);
    rst_n = 1'b1;
    #(27.3ns);
    apb_presetn = 1'b1;
    wait_core_ready();
  endtask

  // case files
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string       directory;
    bit          open [4];
    int          dropped;
    int          length [4];
    int          expected_beats [4];

    case_name = name;
    directory = {case_root, "/", name};
    if (!file_exists({directory, "/samples.hex"}) || !file_exists({directory, "/beats.hex"}) ||
        !file_exists({directory, "/regs.hex"}) || !file_exists({directory, "/expect.hex"}))
      fail($sformatf("case %s is incomplete in %s", name, directory));

    for (int index = 0; index < MAX_SAMPLES; index++)
      sample_mem[index] = '1;
    for (int index = 0; index < MAX_BEATS; index++)
      beat_mem[index] = '1;
    for (int index = 0; index < MAX_REGS; index++)
      reg_mem[index] = '1;
    for (int index = 0; index < 8; index++)
      expect_mem[index] = '1;
    $readmemh({directory, "/samples.hex"}, sample_mem);
    $readmemh({directory, "/beats.hex"}, beat_mem);
    $readmemh({directory, "/regs.hex"}, reg_mem);
    $readmemh({directory, "/expect.hex"}, expect_mem);

    case_samples = int'(expect_mem[0]);
    case_beats = int'(expect_mem[1]);
    case_regs = int'(expect_mem[2]);
    case_symbols = expect_mem[3];
    case_dropped = expect_mem[4];
    case_status = expect_mem[5][1:0];
    if (expect_mem[5] === '1 || expect_mem[6] !== '1)
      fail($sformatf("case %s: expect.hex does not hold six values", name));
    if (case_samples <= 0 || case_samples >= MAX_SAMPLES || case_beats >= MAX_BEATS || case_regs >= MAX_REGS)
      fail($sformatf("case %s: counts %0d %0d %0d out of range", name, case_samples, case_beats, case_regs));
    if (sample_mem[case_samples] !== '1 || sample_mem[case_samples - 1] === '1)
      fail($sformatf("case %s: samples.hex does not hold %0d lines", name, case_samples));
    if (beat_mem[case_beats] !== '1 || (case_beats > 0 && beat_mem[case_beats - 1] === '1))
      fail($sformatf("case %s: beats.hex does not hold %0d lines", name, case_beats));
    if (reg_mem[case_regs] !== '1 || (case_regs > 0 && reg_mem[case_regs - 1] === '1))
      fail($sformatf("case %s: regs.hex does not hold %0d lines", name, case_regs));

    clear_expectations();
    for (int index = 0; index < case_beats; index++)
      expect_beat(beat_mem[index]);

    // the files must agree with the burst rules of the interface
    dropped = 0;
    for (int tag = 0; tag < 4; tag++) begin
      open[tag] = open_model[tag];
      length[tag] = 0;
      expected_beats[tag] = 0;
      case_last_start[tag] = -1;
    end
    for (int index = 0; index < case_samples; index++) begin
      int tag;
      tag = int'(sample_mem[index][33:32]);
      if (sequence_drop(sample_mem[index], open)) begin
        dropped = dropped + 1;
      end else begin
        if (sample_mem[index][34]) begin
          case_last_start[tag] = index;
          length[tag] = 0;
        end
        length[tag] = length[tag] + 1;
        if (sample_mem[index][35])
          expected_beats[tag] = expected_beats[tag] + (length[tag] + 7) / 8;
      end
    end
    for (int tag = 0; tag < 4; tag++) begin
      if (open[tag] && length[tag] >= 32)
        expected_beats[tag] = expected_beats[tag] + (length[tag] - 32) / 8 + 1;
      if (expected_beats[tag] != tag_beat_count[tag])
        fail($sformatf("case %s: tag %0d has %0d beats in beats.hex, the bursts give %0d",
                       name, tag, tag_beat_count[tag], expected_beats[tag]));
    end
    if (32'(dropped) != case_dropped || 32'(case_samples - dropped) != case_symbols)
      fail($sformatf("case %s: expect.hex gives %0d symbols and %0d drops, the samples give %0d and %0d",
                     name, case_symbols, case_dropped, case_samples - dropped, dropped));
    $display("case %s: %0d samples, %0d beats, %0d register writes", name, case_samples, case_beats, case_regs);
  endtask

  // leaves the registers as a fresh reset would, apart from the counters
  task automatic prepare_case();
    logic [31:0] status;
    if (shadow[2] != LAMBDA_RESET)
      apb_write(ADDR_LAMBDA, LAMBDA_RESET);
    if (shadow[3] != DELTA_RESET)
      apb_write(ADDR_DELTA, DELTA_RESET);
    for (int tag = 0; tag < 4; tag++)
      if (shadow[4 + tag] != 32'd0)
        apb_write(ADDR_PREAMBLE0 + 12'(4 * tag), 32'd0);
    apb_write(ADDR_STATUS, 32'h0000_0003);
    apb_read(ADDR_STATUS, status);
    if (status[1:0] != 2'b00)
      fail($sformatf("STATUS %h after clearing its events", status));
    apb_read(ADDR_COUNT_SYMBOLS, base_symbols);
    apb_read(ADDR_COUNT_BEATS, base_beats);
    apb_read(ADDR_COUNT_DROPPED, base_dropped);
    dropped_model = 0;
    symbols_model = 0;
  endtask

  task automatic apply_case_registers();
    logic [11:0] address;
    logic [31:0] data;
    bit          enabled;
    enabled = shadow[1][0];
    for (int index = 0; index < case_regs; index++) begin
      address = reg_mem[index][43:32];
      data = reg_mem[index][31:0];
      apb_write(address, data);
      if (address[11:2] == ADDR_CONTROL[11:2])
        enabled = data[0];
    end
    if (!enabled)
      apb_write(ADDR_CONTROL, 32'h0000_0001);
  endtask

  function automatic void start_stream(input int mode, input int sparse_count, input int sparse_gap);
    source_mode = mode;
    sparse_until = sparse_count;
    sparse_max = sparse_gap;
    stream_next = 0;
    stream_gap = draw_gap(0);
    stream_end = case_samples;
  endfunction

  function automatic bit beats_complete();
    for (int tag = 0; tag < 4; tag++)
      if (tag_beat_next[tag] < tag_beat_count[tag])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle();
    logic [31:0] status;
    int          limit;
    limit = cycle + slots(BUSY_SLOTS);
    forever begin
      apb_read(ADDR_STATUS, status);
      if (!status[12]) begin
        repeat (32) @(negedge clk);
        if (dec_valid !== 1'b0)
          fail("dec_valid high with STATUS.BUSY low");
        return;
      end
      if (cycle > limit)
        fail($sformatf("STATUS.BUSY still set %0d cycles after the last beat", slots(BUSY_SLOTS)));
    end
  endtask

  task automatic finish_case();
    logic [31:0] value;
    while (stream_next < stream_end)
      @(negedge clk);
    while (!beats_complete())
      @(negedge clk);
    wait_idle();

    apb_read(ADDR_COUNT_SYMBOLS, value);
    if (value - base_symbols != case_symbols || 32'(symbols_model) != case_symbols)
      fail($sformatf("case %s: COUNT_SYMBOLS rose by %0d with %0d symbols accepted, expected %0d",
                     case_name, value - base_symbols, symbols_model, case_symbols));
    apb_read(ADDR_COUNT_BEATS, value);
    if (value - base_beats != 32'(case_beats))
      fail($sformatf("case %s: COUNT_BEATS rose by %0d, expected %0d", case_name, value - base_beats, case_beats));
    apb_read(ADDR_COUNT_DROPPED, value);
    if (value - base_dropped != case_dropped || 32'(dropped_model) != case_dropped)
      fail($sformatf("case %s: COUNT_DROPPED rose by %0d with %0d drops seen, expected %0d",
                     case_name, value - base_dropped, dropped_model, case_dropped));
    apb_read(ADDR_STATUS, value);
    if (value !== {19'd0, 1'b0, 4'(open_mask(open_model)), 6'd0, case_status})
      fail($sformatf("case %s: STATUS reads %h, expected events %b and open bursts %b",
                     case_name, value, case_status, 4'(open_mask(open_model))));
    $display("case %s: %0d beats matched at %0.3f us", case_name, case_beats, now_ns() / 1000.0);
  endtask

  // steady rate over whole rounds of the slots, with the queues full
  task automatic measure_rate(input int from_index, input int bursts, output real rate);
    bit open [4];
    int run_first;
    int run_last;
    int filled;
    int start;
    int span;
    for (int tag = 0; tag < 4; tag++)
      open[tag] = 1'b0;
    for (int index = 0; index < case_samples; index++) begin
      active_bursts[index] = -1;
      if (!sequence_drop(sample_mem[index], open))
        active_bursts[index] = $countones(4'(open_mask(open))) + (sample_mem[index][35] ? 1 : 0);
    end
    run_first = -1;
    run_last = -1;
    for (int index = from_index; index < case_samples; index++) begin
      if (active_bursts[index] == bursts) begin
        if (run_first < 0)
          run_first = index;
        run_last = index;
      end else if (run_first >= 0) begin
        break;
      end
    end
    if (run_first < 0)
      fail($sformatf("case %s has no stretch with %0d open bursts", case_name, bursts));
    filled = -1;
    for (int index = run_first + 1; index <= run_last; index++)
      if (accept_cycle[index] - accept_cycle[index - 1] > STALL_GAP) begin
        filled = index;
        break;
      end
    if (filled < 0)
      fail($sformatf("case %s: the queues never filled with %0d bursts open", case_name, bursts));

    // One freed entry can let two samples in, because ready is decided before the last acceptance
    // reaches the queue count. The window therefore starts and ends on a sample that waited.
    start = -1;
    span = 0;
    for (int index = filled + 2 * bursts; index <= run_last; index++)
      if (accept_cycle[index] - accept_cycle[index - 1] > STALL_GAP) begin
        if (start < 0)
          start = index;
        else if ((index - start) % bursts == 0)
          span = index - start;
      end
    if (span < 16 * bursts)
      fail($sformatf("case %s: only %0d samples in the steady window", case_name, span));
    rate = real'(accept_cycle[start + span] - accept_cycle[start]) / real'(span);
    $display("rate over samples %0d to %0d: %0.3f cycles per symbol", start, start + span, rate);
  endtask

  task automatic check_rate(input real rate, input real nominal);
    if (rate > nominal * 1.01 || rate < nominal * 0.99)
      fail($sformatf("%0.3f cycles per symbol, the interface gives %0.0f", rate, nominal));
  endtask

  // a sample that breaks the burst rules, presented in a chosen cycle
  function automatic logic [39:0] sequence_error_sample();
    int unsigned value;
    value = next_random(test_random);
    for (int tag = 0; tag < 4; tag++)
      if (!open_model[(int'(value[1:0]) + tag) % 4])
        return make_sample((int'(value[1:0]) + tag) % 4, 1'b0, value[8], value[9], int'(value[12:10]),
                           16'(value >> 8), 16'(value >> 16));
    return make_sample(int'(value[1:0]), 1'b1, value[8], value[9], int'(value[12:10]),
                       16'(value >> 8), 16'(value >> 16));
  endfunction

  task automatic inject_at(input int at_cycle, input logic [39:0] sample);
    if (at_cycle <= cycle + 1)
      fail("injection scheduled in the past");
    inject_data = sample;
    inject_cycle = at_cycle;
    inject_armed = 1'b1;
    while (inject_armed)
      @(negedge clk);
  endtask

  task automatic inject_soon(input logic [39:0] sample);
    @(negedge clk);
    while (smp_ready !== 1'b1)
      @(negedge clk);
    inject_at(cycle + 2, sample);
  endtask

  // runs

  // empty queues take a sample every other cycle
  task automatic check_initial_pace();
    int count;
    count = case_samples < 48 ? case_samples : 48;
    while (stream_next < count)
      @(negedge clk);
    for (int index = 1; index < count; index++)
      if (accept_cycle[index] - accept_cycle[index - 1] != 2)
        fail($sformatf("samples %0d and %0d accepted %0d cycles apart into empty queues",
                       index - 1, index, accept_cycle[index] - accept_cycle[index - 1]));
  endtask

  // the output stalls until the input backs up and the commits stop
  task automatic hold_output();
    int          hold_start;
    int          last_accept;
    logic [31:0] symbols_before;
    logic [31:0] symbols_after;
    int          accepted;
    hold_start = cycle;
    forever begin
      repeat (500) @(negedge clk);
      last_accept = stream_next > 0 ? accept_cycle[stream_next - 1] : hold_start;
      if (cycle - hold_start >= slots(BACKPRESSURE_SLOTS) && cycle - last_accept >= slots(STALL_WINDOW_SLOTS))
        break;
      if (cycle - hold_start > slots(STALL_LIMIT_SLOTS))
        fail($sformatf("samples still accepted %0d cycles into a stall of the output", slots(STALL_LIMIT_SLOTS)));
      if (stream_next >= case_samples)
        fail("every sample was taken while dec_ready was low, the input never backed up");
    end
    accepted = stream_next;
    apb_read(ADDR_COUNT_SYMBOLS, symbols_before);
    repeat (slots(13)) @(negedge clk);
    apb_read(ADDR_COUNT_SYMBOLS, symbols_after);
    if (symbols_after != symbols_before || stream_next != accepted)
      fail($sformatf("commits went on during the stall: COUNT_SYMBOLS %0d then %0d", symbols_before, symbols_after));
    if (dec_valid !== 1'b1)
      fail("no beat offered during the stall");
    $display("output held %0d cycles, input stalled from cycle %0d with %0d samples taken and %0d symbols equalized",
             cycle - hold_start, last_accept - hold_start, stream_next, symbols_after - base_symbols);
    sink_mode = SINK_RANDOM;
  endtask

  task automatic check_case_registers();
    logic [11:0] address;
    for (int index = 0; index < case_regs; index++) begin
      address = reg_mem[index][43:32];
      if (is_rw_register(address))
        check_register(address, shadow[address[5:2]], "case registers");
    end
  endtask

  // each burst keeps the preamble length it was accepted with
  task automatic rewrite_preambles();
    bit done [4];
    int pending;
    pending = 0;
    for (int tag = 0; tag < 4; tag++) begin
      done[tag] = case_last_start[tag] < 0;
      pending = pending + (done[tag] ? 0 : 1);
    end
    while (pending > 0 && stream_next < stream_end) begin
      for (int tag = 0; tag < 4; tag++) begin
        if (!done[tag] && stream_next > case_last_start[tag]) begin
          apb_write(ADDR_PREAMBLE0 + 12'(4 * tag), shadow[4 + tag] ^ 32'h0000_0155);
          done[tag] = 1'b1;
          pending = pending - 1;
        end
      end
      @(negedge clk);
    end
  endtask

  // writing 0 leaves a sticky bit set and writing 1 clears it, each bit on its own
  task automatic check_sequence_status();
    logic [31:0] dropped;
    logic [31:0] open_bits;
    logic [31:0] status;
    logic [31:0] written [4];
    logic [1:0]  events;
    if (case_dropped == 0 || case_status != 2'b11)
      fail($sformatf("case sequence gives STATUS events %b, both are needed", case_status));
    open_bits = 32'(open_mask(open_model)) << 8;
    apb_read(ADDR_COUNT_DROPPED, dropped);
    written[0] = 32'h0000_0000;
    written[1] = 32'hFFFF_FFFC;
    written[2] = 32'h0000_0001;
    written[3] = 32'h0000_0002;
    events = case_status;
    for (int step = 0; step < 5; step++) begin
      if (step < 4) begin
        apb_write(ADDR_STATUS, written[step]);
        events = events & ~written[step][1:0];
      end else begin
        inject_soon(sequence_error_sample());
        dropped = dropped + 1;
        events = 2'b01;
        repeat (40) @(negedge clk);
      end
      apb_read(ADDR_STATUS, status);
      if (status !== (open_bits | 32'(events)))
        fail($sformatf("STATUS reads %h in step %0d of the sticky event checks, expected %h",
                       status, step, open_bits | 32'(events)));
      check_register(ADDR_COUNT_DROPPED, dropped, "COUNT_DROPPED with STATUS writes");
    end
    apb_write(ADDR_STATUS, 32'h0000_0001);
  endtask

  task automatic test_cases();
    string       names [5];
    int          count;
    int          mode;
    int          sink;
    int          bursts;
    int          sparse;
    real         nominal;
    real         rate;
    logic [31:0] id;

    names[0] = test_name;
    count = 1;
    mode = SOURCE_GAPS;
    sink = SINK_RANDOM;
    bursts = 0;
    nominal = 0.0;
    case (test_name)
      "workload": begin
        mode = SOURCE_STEADY;
        sink = SINK_READY;
        bursts = 4;
        nominal = real'(slot_cycles);
      end
      "multipath": begin
        mode = SOURCE_STEADY;
        sink = SINK_READY;
      end
      "one_burst": begin
        mode = SOURCE_STEADY;
        sink = SINK_READY;
        bursts = 1;
        nominal = 3.0 * slot_cycles;
      end
      "two_bursts": begin
        mode = SOURCE_STEADY;
        sink = SINK_READY;
        bursts = 2;
        nominal = 1.5 * slot_cycles;
      end
      "backpressure": begin
        mode = SOURCE_STEADY;
        sink = SINK_HOLD;
      end
      "same_tag": begin
        names[1] = "short_bursts";
        count = 2;
      end
      // Each clamps case clamps on the survivors of one engine only, and STATUS is cleared
      // before each. The case sequence comes last, as its STATUS checks follow the loop.
      "sequence": begin
        names[0] = "clamp_s01";
        names[1] = "clamp_s23";
        names[2] = "clamp_s45";
        names[3] = "clamp_s67";
        names[4] = "sequence";
        count = 5;
      end
      "noisy", "known": ;
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    for (int index = 0; index < count; index++) begin
      load_case(names[index]);
      prepare_case();
      apply_case_registers();
      if (test_name == "known")
        check_case_registers();
      sparse = 0;
      if (bursts > 0 && bursts < 4)
        sparse = case_samples / 4 < SPARSE_SAMPLES ? case_samples / 4 : SPARSE_SAMPLES;
      sink_mode = sink;
      start_stream(mode, sparse, slots(SPARSE_GAP_SLOTS));
      if (test_name == "workload")
        check_initial_pace();
      if (test_name == "backpressure")
        hold_output();
      if (test_name == "known")
        rewrite_preambles();
      finish_case();
      if (bursts > 0) begin
        measure_rate(sparse, bursts, rate);
        check_rate(rate, nominal);
      end
    end

    if (test_name == "sequence")
      check_sequence_status();
    if (test_name == "workload") begin
      apb_read(ADDR_ID, id);
      $display("FIGURE cycles_per_symbol %0.2f", rate);
      $display("FIGURE engines %0d", id[7:0]);
    end
  endtask

  // two core resets, a long one in a write and a short one in a read, each dropping a case for the next
  task automatic test_core_reset();
    string       abandoned [2];
    string       following [2];
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          waits;
    int          at_sample;
    bit          short_pulse;
    logic [31:0] symbols_before;

    abandoned[0] = "noisy";
    following[0] = "multipath";
    abandoned[1] = "multipath";
    following[1] = "workload";
    for (int round = 0; round < 2; round++) begin
      short_pulse = round == 1;
      load_case(abandoned[round]);
      prepare_case();
      apply_case_registers();
      sink_mode = SINK_RANDOM;
      start_stream(SOURCE_GAPS, 0, 0);
      at_sample = case_samples / 3 + random_below(test_random, case_samples / 3 + 1);
      while (stream_next < at_sample)
        @(negedge clk);
      apb_read(ADDR_COUNT_SYMBOLS, symbols_before);

      fork
        begin
          apb_transfer(!short_pulse, short_pulse ? ADDR_COUNT_SYMBOLS : ADDR_LAMBDA, 32'h0000_000B,
                       data, error, aborted, waits);
          if (aborted)
            fail("access aborted by the core reset");
          if (error && data !== 32'd0)
            fail($sformatf("access cut by the core reset answered PSLVERR with read data %h", data));
          if (short_pulse && !error && (data < symbols_before || data == 32'd0))
            fail($sformatf("read across the core reset answered OKAY with COUNT_SYMBOLS %0d, %0d before it",
                           data, symbols_before));
        end
        begin
          @(negedge apb_pclk);
          repeat (1 + random_below(test_random, 4))
            @(negedge apb_pclk);
          #((0.3 + 0.01 * random_below(test_random, 700)) * 1ns);
          core_reset_assert();
          load_case(following[round]);
          start_stream(SOURCE_GAPS, 0, 0);
          stream_gap = 0;
          if (short_pulse) begin
            #(1.5ns);
            rst_n = 1'b1;
          end
        end
      join
      $display("core reset in case %s after %0d samples, the access in flight answered %0s",
               abandoned[round], at_sample, error ? "PSLVERR" : "OKAY");

      if (!short_pulse) begin
        repeat (4) @(negedge apb_pclk);
        for (int access = 0; access < 2; access++) begin
          apb_transfer(access == 1, access == 1 ? ADDR_CONTROL : ADDR_ID, 32'h0000_0001,
                       data, error, aborted, waits);
          if (!error || aborted || waits != 1 || data !== 32'd0)
            fail($sformatf("access %0d during core reset: error %b, aborted %b, %0d wait states, read data %h",
                           access, error, aborted, waits, data));
        end
        repeat (10 + random_below(test_random, 20))
          @(negedge clk);
        #((1.0 + 0.01 * random_below(test_random, 200)) * 1ns);
        rst_n = 1'b1;
      end

      // the first apb cycle after the release
      apb_transfer(1'b0, ADDR_LAMBDA, '0, data, error, aborted, waits);
      if (aborted || (!error && data !== LAMBDA_RESET))
        fail($sformatf("first access after the core reset: aborted %b, LAMBDA %h", aborted, data));
      $display("first access after the core reset answered %0s", error ? "PSLVERR" : "OKAY");
      wait_core_ready();
      if (stream_next != 0)
        fail("a sample was accepted before CONTROL.ENABLE was set");
      check_registers(1'b1, "after core reset");
      base_symbols = 0;
      base_beats = 0;
      base_dropped = 0;
      apply_case_registers();
      sink_mode = SINK_RANDOM;
      finish_case();
    end
    sweep_core_reset_pulses();
    probe_core_release();
  endtask

  // short core resets swept over a write, which may land only if the reset came before its request
  // was raised, and then perhaps even with PSLVERR, as AMBA APB allows
  task automatic sweep_core_reset_pulses();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          waits;
    real         offset;
    for (int step = 0; step < PULSE_STEPS; step++) begin
      offset = 0.2 + step * 0.75 * apb_period + 0.01 * random_below(test_random, 1000);
      fork
        begin
          apb_transfer(1'b1, ADDR_LAMBDA, 32'h0000_000B, data, error, aborted, waits);
          if (aborted)
            fail("write aborted by a core reset pulse");
          if (error && data !== 32'd0)
            fail($sformatf("write refused by a core reset pulse with read data %h", data));
        end
        begin
          @(negedge apb_pclk);
          #(offset * 1ns);
          core_reset_assert();
          #((0.5 + 0.01 * random_below(test_random, 700)) * 1ns);
          rst_n = 1'b1;
        end
      join
      wait_core_ready();
      apb_read(ADDR_LAMBDA, data);
      if (data !== LAMBDA_RESET && (offset > 1.5 * apb_period || data !== 32'h0000_000B))
        fail($sformatf("LAMBDA %h after a core reset %0.1f ns into its write, which answered %0s",
                       data, offset, error ? "PSLVERR" : "OKAY"));
      if (data !== LAMBDA_RESET)
        apb_write(ADDR_LAMBDA, LAMBDA_RESET);
    end
  endtask

  // The restart flag clears at the 18th rising clk edge after rst_n rises (two synchronizer
  // stages and 16 low samples of the request), and the bridge sees that two apb_pclk edges later.
  // An access phase that starts at the second apb_pclk edge after the flag cleared is refused, one
  // at the third is performed. An apb_pclk edge is placed in the clk cycle before the 18th edge,
  // where a release one cycle early would show.
  task automatic probe_core_release();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          waits;
    int          first_edge;
    int          limit;
    real         clear_ns;
    real         decision_ns;
    real         setup_ns;
    bit          late;

    for (int round = 0; round < 4; round++) begin
      late = round >= 2;
      @(negedge clk);
      core_reset_assert();
      first_edge = cycle + 3 + random_below(test_random, 8);
      limit = first_edge + 400;
      forever begin
        clear_ns = (first_edge + 17.5) * clk_period;
        if (apb_edge_after(clear_ns - clk_period + 1.0) < clear_ns - 1.0)
          break;
        first_edge = first_edge + 1;
        if (first_edge > limit)
          fail("no usable phase between the clocks for the release probe");
      end
      #(((first_edge + 0.4 - 0.01 * random_below(test_random, 80)) * clk_period - now_ns()) * 1ns);
      rst_n = 1'b1;

      decision_ns = apb_edge_after(clear_ns) + (late ? 2.0 : 1.0) * apb_period;
      setup_ns = decision_ns - 1.5 * apb_period;
      #((setup_ns - 0.5 * apb_period - now_ns()) * 1ns);
      apb_transfer(1'b0, ADDR_LAMBDA, '0, data, error, aborted, waits);
      if (apb_setup_ns < setup_ns - 0.01 || apb_setup_ns > setup_ns + 0.01)
        fail($sformatf("release probe set up at %0.3f ns, planned %0.3f ns", apb_setup_ns, setup_ns));
      if (aborted || (late ? (error || data !== LAMBDA_RESET) : (!error || data !== 32'd0 || waits != 1)))
        fail($sformatf("access at apb_pclk edge %0d after the restart flag can clear: error %b, aborted %b, read data %h, %0d wait states",
                       late ? 3 : 2, error, aborted, data, waits));
      wait_core_ready();
    end
    $display("release probes: refused at the second apb_pclk edge after the restart flag, performed at the third");
  endtask

  // apb reset in a write, in a read and as a short pulse, while a case runs
  task automatic test_apb_reset();
    int          tag;
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          waits;
    int          normal_waits;
    int          accepted;

    load_case("workload");
    prepare_case();
    apply_case_registers();
    sink_mode = SINK_RANDOM;
    start_stream(SOURCE_GAPS, 0, 0);

    // a preamble register that no later start sample reads
    tag = 0;
    for (int candidate = 0; candidate < 4; candidate++)
      if (case_last_start[candidate] < case_last_start[tag])
        tag = candidate;
    while (stream_next < case_samples / 4 || stream_next <= case_last_start[tag])
      @(negedge clk);
    if (stream_next >= case_samples - 16)
      fail($sformatf("case %s too short for the APB reset run", case_name));
    accepted = stream_next;

    for (int round = 0; round < 3; round++) begin
      address = round == 0 ? ADDR_PREAMBLE0 + 12'(4 * tag) : round == 1 ? ADDR_COUNT_SYMBOLS : ADDR_DELTA;
      old_value = round == 0 ? shadow[4 + tag] : shadow[3];
      new_value = old_value ^ 32'h0000_02A5;
      apb_transfer(1'b0, ADDR_ID, '0, data, error, aborted, normal_waits);
      if (aborted || error || data !== id_value)
        fail($sformatf("ID reads %h before APB reset %0d", data, round));
      fork
        begin
          if (round < 2)
            apb_transfer(round == 0, address, new_value, data, error, aborted, waits);
        end
        begin
          // within two cycles of the setup phase, before an acknowledge can have crossed back
          @(negedge apb_pclk);
          repeat (random_below(test_random, 2))
            @(negedge apb_pclk);
          #((0.2 + 0.01 * random_below(test_random, 1980)) * 1ns);
          apb_reset_pulse(round == 2 ? 2.1 : 20.0 * (2 + random_below(test_random, 5)) + 0.37);
        end
      join
      if (round < 2 && !aborted)
        fail($sformatf("access in round %0d completed across the APB reset", round));

      // the first apb cycle after the release
      if (round == 1)
        address = ADDR_DELTA;
      apb_transfer(1'b0, address, '0, data, error, aborted, waits);
      if (aborted || error || (data !== old_value && data !== new_value) || (round > 0 && data !== old_value))
        fail($sformatf("first access after APB reset %0d: error %b, aborted %b, %h reads %h",
                       round, error, aborted, address, data));
      // the bridge waits eight cycles after its own release before it raises a request, less
      // up to one cycle each for the release phase and the clock phase
      if (waits < normal_waits + 5)
        fail($sformatf("first access after APB reset %0d took %0d wait states, a plain one %0d",
                       round, waits, normal_waits));
      if (round == 0) begin
        $display("interrupted write of PREAMBLE%0d %0s", tag, data === new_value ? "performed" : "not performed");
        shadow[4 + tag] = data;
        apb_write(address, old_value ^ 32'h0000_0155);
        repeat (30) @(negedge apb_pclk);
      end
      check_registers(1'b0, $sformatf("after APB reset %0d", round));
    end
    if (stream_next == accepted && stream_next < case_samples)
      fail("no sample accepted while the APB side was reset");
    finish_case();
  endtask

  // registers
  task automatic test_registers();
    logic [31:0] patterns [5];
    logic [11:0] rw_addresses [7];
    logic [11:0] unmapped [8];
    logic [31:0] data;
    logic [31:0] status;
    bit          error;
    bit          aborted;
    int          waits;
    int          drops;
    int          accepted;

    check_registers(1'b1, "reset value");

    // read and write of every RW register
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'h5555_5555;
    patterns[3] = 32'hAAAA_AAAA;
    patterns[4] = next_random(test_random);
    rw_addresses[0] = ADDR_CONTROL;
    rw_addresses[1] = ADDR_LAMBDA;
    rw_addresses[2] = ADDR_DELTA;
    for (int tag = 0; tag < 4; tag++)
      rw_addresses[3 + tag] = ADDR_PREAMBLE0 + 12'(4 * tag);
    foreach (patterns[pattern]) begin
      foreach (rw_addresses[index]) begin
        apb_write(rw_addresses[index], patterns[pattern] ^ 32'(index));
        check_registers(1'b0, $sformatf("after writing %h", rw_addresses[index]));
      end
    end

    // the low address bits are ignored
    apb_write(ADDR_DELTA | 12'h003, 32'h0012_3456);
    check_register(ADDR_DELTA | 12'h001, 32'h0012_3456, "byte offset");
    check_register(ADDR_DELTA | 12'h002, 32'h0012_3456, "byte offset");
    apb_write(ADDR_LAMBDA | 12'h002, 32'h0000_000C);
    check_registers(1'b0, "byte offset");

    // read-only registers
    apb_write(ADDR_CONTROL, 32'd0);
    apb_write(ADDR_LAMBDA, LAMBDA_RESET);
    apb_write(ADDR_DELTA, DELTA_RESET);
    for (int tag = 0; tag < 4; tag++)
      apb_write(ADDR_PREAMBLE0 + 12'(4 * tag), 32'd0);
    apb_write(ADDR_ID, 32'hFFFF_FFFF);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_COUNT_SYMBOLS, 32'hFFFF_FFFF);
    apb_write(ADDR_COUNT_BEATS, 32'h1234_5678);
    apb_write(ADDR_COUNT_DROPPED, 32'hFFFF_FFFF);
    check_registers(1'b1, "after writes to read-only registers");

    // unmapped addresses
    unmapped[0] = 12'h030;
    unmapped[1] = 12'h034;
    unmapped[2] = 12'h03C;
    unmapped[3] = 12'h040;
    unmapped[4] = 12'h100;
    unmapped[5] = 12'h800;
    unmapped[6] = 12'hFFC;
    unmapped[7] = 12'h030 + 12'(4 * random_below(test_random, 1012));
    foreach (unmapped[index]) begin
      apb_transfer(1'b0, unmapped[index], '0, data, error, aborted, waits);
      if (!error || aborted || data !== 32'd0)
        fail($sformatf("read of unmapped %h: error %b, data %h", unmapped[index], error, data));
      apb_transfer(1'b1, unmapped[index], 32'hFFFF_FFFF, data, error, aborted, waits);
      if (!error || aborted)
        fail($sformatf("write of unmapped %h: error %b", unmapped[index], error));
    end
    check_registers(1'b1, "after accesses to unmapped addresses");

    // preamble and known symbols on one-symbol bursts
    apb_write(ADDR_CONTROL, 32'h0000_0001);
    repeat (6) @(negedge clk);
    if (smp_ready !== 1'b1)
      fail("smp_ready low with CONTROL.ENABLE set and the queues empty");
    apb_write(ADDR_PREAMBLE0, 32'h0000_0001);
    expect_beat(make_beat(0, 1, 1'b1, 24'd5));
    sink_mode = SINK_HOLD;
    inject_soon(make_sample(0, 1'b1, 1'b1, 1'b1, 5, 16'h1234, 16'hF00D));
    while (dec_valid !== 1'b1)
      @(negedge clk);
    repeat (slots(3)) @(negedge clk);
    check_register(ADDR_STATUS, 32'h0000_1000, "STATUS with a beat waiting at the port");
    sink_mode = SINK_READY;
    wait_beats();
    apb_write(ADDR_PREAMBLE0, 32'h0000_0000);
    expect_beat(make_beat(0, 1, 1'b1, 24'd0));
    inject_soon(make_sample(0, 1'b1, 1'b1, 1'b1, 5, 16'h1234, 16'hF00D));
    wait_beats();
    apb_write(ADDR_PREAMBLE0 + 12'h00C, 32'h0000_0002);
    expect_beat(make_beat(3, 1, 1'b1, 24'd3));
    inject_soon(make_sample(3, 1'b1, 1'b1, 1'b1, 3, 16'h2000, 16'hE000));
    wait_beats();

    // OPEN follows a burst
    inject_soon(make_sample(2, 1'b1, 1'b0, 1'b0, 0, 16'h0400, 16'hFC00));
    repeat (slots(6)) @(negedge clk);
    check_register(ADDR_STATUS, 32'h0000_0400, "STATUS with tag 2 open");
    expect_beat(make_beat(2, 2, 1'b1, 24'd0));
    beat_fields_only = 1'b1;
    inject_soon(make_sample(2, 1'b0, 1'b1, 1'b0, 0, 16'hFC00, 16'h0400));
    wait_beats();
    beat_fields_only = 1'b0;
    wait_idle();
    check_register(ADDR_STATUS, 32'h0000_0000, "STATUS after the burst");
    check_register(ADDR_COUNT_SYMBOLS, 32'd5, "COUNT_SYMBOLS");
    check_register(ADDR_COUNT_BEATS, 32'd4, "COUNT_BEATS");
    check_register(ADDR_COUNT_DROPPED, 32'd0, "COUNT_DROPPED");

    // sticky events
    drops = 0;
    inject_soon(sequence_error_sample());
    drops = drops + 1;
    repeat (40) @(negedge clk);
    check_register(ADDR_STATUS, 32'h0000_0001, "STATUS after a sequence error");
    check_register(ADDR_COUNT_DROPPED, 32'(drops), "COUNT_DROPPED");
    apb_write(ADDR_STATUS, 32'h0000_0000);
    check_register(ADDR_STATUS, 32'h0000_0001, "STATUS after writing 0");
    apb_write(ADDR_STATUS, 32'h0000_0002);
    check_register(ADDR_STATUS, 32'h0000_0001, "STATUS after clearing the other event");
    apb_write(ADDR_STATUS, 32'h0000_0001);
    check_register(ADDR_STATUS, 32'h0000_0000, "STATUS after clearing");

    // an event between the read and the write that clears what was read
    apb_read(ADDR_STATUS, status);
    inject_soon(sequence_error_sample());
    drops = drops + 1;
    repeat (40) @(negedge clk);
    apb_write(ADDR_STATUS, status);
    check_register(ADDR_STATUS, 32'h0000_0001, "STATUS after writing back an older read");
    check_register(ADDR_COUNT_DROPPED, 32'(drops), "COUNT_DROPPED");
    apb_write(ADDR_STATUS, 32'h0000_0001);

    sweep_clearing_write(drops);

    // enable off while samples wait, queued ones still decoded
    synthetic_burst(1, 30);
    sink_mode = SINK_READY;
    start_stream(SOURCE_STEADY, 0, 0);
    while (stream_next < 6)
      @(negedge clk);
    apb_write(ADDR_CONTROL, 32'h0000_0000);
    check_register(ADDR_CONTROL, 32'h0000_0000, "CONTROL");
    accepted = stream_next;
    if (accepted >= 30)
      fail("the whole burst was accepted before ENABLE fell");
    repeat (slots(13)) @(negedge clk);
    if (stream_next != accepted)
      fail("samples accepted with CONTROL.ENABLE at 0");
    apb_write(ADDR_CONTROL, 32'h0000_0001);
    wait_beats();
    wait_idle();
    check_register(ADDR_COUNT_SYMBOLS, 32'd35, "COUNT_SYMBOLS at the end");
    check_register(ADDR_COUNT_BEATS, 32'd8, "COUNT_BEATS at the end");
  endtask

  // a burst of random samples whose decisions are not predicted, only its beat fields
  function automatic void synthetic_burst(input int tag, input int length);
    int unsigned value;
    case_name = "synthetic";
    case_samples = length;
    for (int index = 0; index < length; index++) begin
      value = next_random(test_random);
      sample_mem[index] = make_sample(tag, index == 0, index == length - 1, 1'b0, 0,
                                      16'($signed(16'(value)) >>> 2), 16'($signed(16'(value >> 16)) >>> 2));
    end
    clear_expectations();
    for (int first = 0; first < length; first = first + 8)
      expect_beat(make_beat(tag, length - first < 8 ? length - first : 8, length - first <= 8, 24'd0));
    beat_fields_only = 1'b1;
  endfunction

  function automatic void expect_beat(input logic [31:0] beat);
    tag_beats[beat[25:24]][tag_beat_count[beat[25:24]]] = beat;
    tag_beat_count[beat[25:24]] = tag_beat_count[beat[25:24]] + 1;
  endfunction

  task automatic wait_beats();
    int limit;
    limit = cycle + slots(BEAT_SLOTS);
    while (!beats_complete()) begin
      @(negedge clk);
      if (cycle > limit)
        fail($sformatf("expected beat did not arrive in %0d cycles", slots(BEAT_SLOTS)));
    end
  endtask

  // events at many cycles around a clearing write, which leaves the bit set unless the event came first
  task automatic sweep_clearing_write(inout int drops);
    bit          result [SWEEP_LAST - SWEEP_FIRST + 1];
    int          lead;
    real         setup_ns;
    real         phase;
    int          reference;
    int          completion;
    logic [31:0] status;
    int          first_set;

    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      // choose a start whose phase against clk keeps every crossing in the same cycle
      @(negedge apb_pclk);
      lead = 16;
      forever begin
        setup_ns = now_ns() + lead * apb_period;
        phase = setup_ns + apb_period * 0.5 - clk_period * 0.5;
        phase = phase - clk_period * $floor(phase / clk_period);
        if (phase > 0.3 && phase < 1.5)
          break;
        lead = lead + 1;
        if (lead > 400)
          fail("no usable phase between the clocks");
      end
      reference = clk_edge_after(setup_ns + apb_period * 0.5);
      fork
        inject_at(reference + offset, sequence_error_sample());
        begin
          repeat (lead - 1)
            @(negedge apb_pclk);
          apb_write(ADDR_STATUS, 32'h0000_0001);
          if (apb_setup_ns < setup_ns - 0.01 || apb_setup_ns > setup_ns + 0.01)
            fail($sformatf("clearing write set up at %0.3f ns, planned %0.3f ns", apb_setup_ns, setup_ns));
          completion = clk_edge_after(apb_complete_ns) - reference;
        end
      join
      drops = drops + 1;
      repeat (40) @(negedge clk);
      apb_read(ADDR_STATUS, status);
      result[offset - SWEEP_FIRST] = status[0];
      if (offset >= completion && !status[0])
        fail($sformatf("event %0d cycles after the clearing write began, %0d after it ended, was lost",
                       offset, offset - completion));
      check_register(ADDR_COUNT_DROPPED, 32'(drops), "COUNT_DROPPED in the sweep");
      apb_write(ADDR_STATUS, 32'h0000_0001);
      check_register(ADDR_STATUS, 32'h0000_0000, "STATUS cleared in the sweep");
    end

    first_set = SWEEP_LAST + 1;
    for (int offset = SWEEP_LAST; offset >= SWEEP_FIRST; offset--)
      if (result[offset - SWEEP_FIRST])
        first_set = offset;
    for (int offset = first_set; offset <= SWEEP_LAST; offset++)
      if (!result[offset - SWEEP_FIRST])
        fail($sformatf("event at offset %0d cleared although an earlier one at %0d survived", offset, first_set));
    if (first_set == SWEEP_FIRST || first_set > SWEEP_LAST)
      fail($sformatf("no clearing boundary between offsets %0d and %0d", SWEEP_FIRST, SWEEP_LAST));
    $display("clearing write sweep: events from offset %0d on survive the write", first_set);
  endtask

  // short run for the four-state check
  task automatic test_xprop();
    logic [31:0] status;
    apb_write(ADDR_CONTROL, 32'h0000_0001);
    synthetic_burst(1, 20);
    sink_mode = SINK_RANDOM;
    start_stream(SOURCE_GAPS, 0, 0);
    wait_beats();
    inject_soon(sequence_error_sample());
    wait_idle();
    check_register(ADDR_COUNT_SYMBOLS, 32'd20, "COUNT_SYMBOLS");
    check_register(ADDR_COUNT_BEATS, 32'd3, "COUNT_BEATS");
    check_register(ADDR_COUNT_DROPPED, 32'd1, "COUNT_DROPPED");
    apb_read(ADDR_STATUS, status);
    if ((status & ~32'h0000_0002) !== 32'h0000_0001)
      fail($sformatf("STATUS reads %h after the short run", status));
  endtask

  // the limit follows the slot, or +limit_ms
  function automatic real watchdog_ms();
    return limit_ms > 0.0 ? limit_ms : slots(WATCHDOG_SLOTS) * clk_period * 1.0e-6;
  endfunction

  task automatic run_watchdog();
    do
      #(10us);
    while (now_ns() < watchdog_ms() * 1.0e6);
    fail($sformatf("watchdog: run %s still going after %0.1f ms", test_name, watchdog_ms()));
  endtask

  // main
  initial begin
    int unsigned seed;

    rst_n = 1'b1;
    apb_presetn = 1'b1;
    smp_valid = 1'b0;
    smp_data = '0;
    dec_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    clk_period = 8.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    apb_period = 20.1;
    apb_offset = 1.37;
    seed = 32'h2545_F491;
    void'($value$plusargs("seed=%d", seed));
    for (int index = 0; index < test_name.len(); index++)
      seed = seed * 33 + 32'(test_name[index]);
    if (seed == 0)
      seed = 1;
    source_random = seed ^ 32'h1111_1111;
    sink_random = seed ^ 32'h2222_2222;
    test_random = seed ^ 32'h4444_4444;
    limit_ms = 0.0;
    void'($value$plusargs("limit_ms=%f", limit_ms));

    // the longest slot stands until the ID register is read
    engines = 0;
    slot_cycles = SYMBOL_ENGINE_CYCLES / 4;
    id_value = 'x;

    cycle = 0;
    idle_cycles = 0;
    sink_mode = SINK_READY;
    sink_stall = 0;
    source_mode = SOURCE_STEADY;
    stream_next = 0;
    stream_end = 0;
    stream_gap = 0;
    apb_reset_count = 0;
    forget_core_state();

    apb_request = 1'b0;
    fork
      run_core_clock();
      run_apb_clock();
      run_apb_master();
      run_watchdog();
    join_none

    $display("run %s, clk %0.3f ns, apb_pclk %0.3f ns", test_name, clk_period, apb_period);
    power_on_reset();
    case (test_name)
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      "registers":  test_registers();
      "xprop":      test_xprop();
      default:      test_cases();
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
