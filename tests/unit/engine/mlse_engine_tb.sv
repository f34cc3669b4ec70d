module mlse_engine_tb #(
  parameter int J = 1
);
  timeunit 1ns;
  timeprecision 1ps;

  import mlse_pkg::*;

  localparam int SLOTS = 64;
  localparam int WORDS = 256;
  localparam int ES    = ENGINE_SURVIVORS;

  // slot program of each survivor of the engine, in issue cycles
  function automatic int tail_start(int k);
    return k * OFFSET_METRIC_SECOND;
  endfunction

  function automatic int e_start(int k);
    return START_E + ((k == 0) ? OFFSET_E_FIRST : OFFSET_E_SECOND);
  endfunction

  function automatic int d_start(int k);
    return START_PI + ((k == 0) ? OFFSET_PI_FIRST : OFFSET_PI_SECOND) + 64;
  endfunction

  function automatic int k_start(int k);
    return START_UPDATE + ((k == 0) ? OFFSET_UPDATE_FIRST : OFFSET_UPDATE_SECOND);
  endfunction

  // writes that run past the slot end, at eight engines the last four P words
  localparam int WRAP_CYCLES = k_start(ES - 1) + 58 - SLOT_CYCLES;
  localparam int EVENT_BITS  = SLOT_CYCLES + 4;

  // engine J is the one under test, serving survivors J * ES + k
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4 clk = ~clk;

  logic [8:0]                 slot_cycle;
  slot_desc_t                 desc_u;
  slot_desc_t                 desc_b;
  slot_desc_t                 desc_v;
  logic                       engines_run;
  logic [ES-1:0][2:0]         winner;
  logic [SURVIVORS-1:0][47:0] pair_word;
  logic [SURVIVORS-1:0][47:0] bus_word;
  logic                       recip_valid;
  logic [2:0]                 recip_survivor;
  logic [G_BITS-1:0]          recip_g;
  logic                       recip_saturated;
  logic [SURVIVORS-1:0][D_BITS-1:0] d_all;
  logic [SURVIVORS-1:0][D_BITS-1:0] d_other;

  logic [METRIC_BITS-1:0]     metric;
  logic [ES-1:0][D_BITS-1:0]  d;
  logic                       saturated;
  logic                       read_enable;
  logic                       read_set;
  logic [7:0]                 read_address;
  logic [ES-1:0]              write_enable;
  logic                       write_set;
  logic [7:0]                 write_address;
  logic [47:0]                write_data;

  mlse_engine #(.ENGINE_INDEX(J)) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .engines_run   (engines_run),
    .slot_cycle    (slot_cycle),
    .desc_u        (desc_u),
    .desc_b        (desc_b),
    .desc_v        (desc_v),
    .winner        (winner),
    .read_bus      (bus_word),
    .recip_valid   (recip_valid),
    .recip_survivor (recip_survivor),
    .recip_g       (recip_g),
    .metric        (metric),
    .d             (d),
    .saturated     (saturated),
    .read_enable   (read_enable),
    .read_set      (read_set),
    .read_address  (read_address),
    .write_enable  (write_enable),
    .write_set     (write_set),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // bank pairs: the others follow the engine's reads and take random data
  // on its writes, as their own engines would in lockstep
  logic                       preload;
  logic [7:0]                 preload_address;
  logic                       preload_set;
  logic [SURVIVORS-1:0][47:0] preload_data;
  logic [SURVIVORS-1:0][47:0] other_data;

  for (genvar p = 0; p < SURVIVORS; p++) begin : g_pair
    logic        pair_read_enable;
    logic        pair_write_enable;
    logic        pair_write_set;
    logic [7:0]  pair_write_address;
    logic [47:0] pair_write_data;

    assign pair_read_enable   = preload ? 1'b0 : read_enable;
    assign pair_write_enable  = preload ? 1'b1 : write_enable[p % ES];
    assign pair_write_set     = preload ? preload_set : write_set;
    assign pair_write_address = preload ? preload_address : write_address;
    assign pair_write_data    = preload ? preload_data[p] : (p / ES == J) ? write_data : other_data[p];

    mlse_bank_pair u_pair (
      .clk           (clk),
      .rst_n         (rst_n),
      .read_enable   (pair_read_enable),
      .read_set      (read_set),
      .read_address  (read_address),
      .write_enable  (pair_write_enable),
      .write_set     (pair_write_set),
      .write_address (pair_write_address),
      .write_data    (pair_write_data),
      .read_word     (pair_word[p])
    );
  end

  mlse_read_bus u_read_bus (
    .clk       (clk),
    .pair_word (pair_word),
    .bus_word  (bus_word)
  );

  always_comb begin
    d_all = d_other;
    for (int k = 0; k < ES; k++) begin
      d_all[J * ES + k] = d[k];
    end
  end

  mlse_reciprocal u_reciprocal (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_cycle      (slot_cycle),
    .d               (d_all),
    .recip_valid     (recip_valid),
    .recip_survivor  (recip_survivor),
    .recip_g         (recip_g),
    .recip_saturated (recip_saturated)
  );

  // reference arithmetic, one formula per operation
  typedef struct {
    longint re;
    longint im;
  } complex_t;

  function automatic longint sat(longint value, int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic complex_t csat(complex_t value, int bits);
    complex_t result;
    result.re = sat(value.re, bits);
    result.im = sat(value.im, bits);
    return result;
  endfunction

  function automatic logic changed(complex_t value, int bits);
    return sat(value.re, bits) != value.re || sat(value.im, bits) != value.im;
  endfunction

  // (conj(a) if ca) * b, each component shifted right by s
  function automatic complex_t term(complex_t a, logic ca, complex_t b, int s);
    complex_t result;
    longint   ai;
    ai = ca ? -a.im : a.im;
    result.re = (a.re * b.re - ai * b.im) >>> s;
    result.im = (a.re * b.im + ai * b.re) >>> s;
    return result;
  endfunction

  function automatic complex_t word_value(logic [47:0] word);
    complex_t result;
    result.re = longint'($signed(word[23:0]));
    result.im = longint'($signed(word[47:24]));
    return result;
  endfunction

  function automatic logic [47:0] value_word(complex_t value);
    return {value.im[23:0], value.re[23:0]};
  endfunction

  function automatic complex_t symbol(logic [2:0] j);
    complex_t result;
    result.re = longint'(symbol_re(j));
    result.im = longint'(symbol_im(j));
    return result;
  endfunction

  function automatic complex_t zero();
    complex_t result;
    result.re = 0;
    result.im = 0;
    return result;
  endfunction

  // shadow of the sixteen banks
  logic [47:0] shadow [SURVIVORS][2][WORDS];

  // schedule
  slot_desc_t schedule [SLOTS + 2];
  logic [2:0] winners [SLOTS + 2][ES];

  function automatic slot_desc_t slot_of(int t);
    if (t < 0 || t >= SLOTS + 2) return '0;
    return schedule[t];
  endfunction

  // expected results, per slot of b and survivor of the engine
  logic [15:0] expect_metric [SLOTS][ES][8];
  logic [27:0] expect_d [SLOTS][ES];
  logic [35:0] expect_e [SLOTS][ES];
  logic [35:0] expect_k [SLOTS][ES][8];
  logic [47:0] expect_write [SLOTS][ES][64];
  logic        expect_saturated [SLOTS];
  logic [EVENT_BITS-1:0] expect_event [SLOTS];

  int checks = 0;
  int errors = 0;

  task automatic check(string what, logic condition, string detail);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 40) $display("ERROR %s: %s", what, detail);
    end
  endtask

  task automatic compute(int t);
    slot_desc_t b;
    logic [1:0] tag;
    logic       old_set;
    int         n;
    logic [2:0] w;
    complex_t   sample2;
    complex_t   h_own [8];
    logic [20:0] history_own;
    complex_t   x [8];
    complex_t   tail;
    complex_t   err;
    longint     metric_value;
    complex_t   p_word [36];
    complex_t   h_win [8];
    logic [20:0] history_win;
    complex_t   pi [8];
    complex_t   pi_sum [8];
    longint     d_value;
    longint     g_value;
    complex_t   e_sum;
    complex_t   e_value;
    complex_t   k_value [8];
    complex_t   h_new;
    complex_t   q_value;
    complex_t   p_new;
    logic       any_saturated;
    logic [EVENT_BITS-1:0] event_cycles;
    int         m;
    int         word;
    int         own;

    b = schedule[t];
    tag = b.tag;
    old_set = b.position[0];
    n = int'(b.index);
    m = int'(b.shift);
    sample2.re = longint'(b.sample_i) * 2;
    sample2.im = longint'(b.sample_q) * 2;

    any_saturated = 1'b0;
    event_cycles = '0;
    for (int survivor = 0; survivor < ES; survivor++) begin
      own = J * ES + survivor;
      w = winners[t][survivor];

      // own taps and history, for the metrics
      for (int k = 0; k < 8; k++) begin
        h_own[k] = b.first ? zero() : word_value(shadow[own][old_set][{tag, 6'(36 + k)}]);
      end
      history_own = b.first ? '0 : shadow[own][old_set][{tag, 6'd44}][20:0];

      tail = sample2;
      for (int k = 1; k < 8; k++) begin
        complex_t xk;
        complex_t product;
        xk = (k > n) ? zero() : symbol(history_own[3*(k-1) +: 3]);
        product = term(h_own[k], 1'b1, xk, 22);
        tail.re -= product.re;
        tail.im -= product.im;
      end
      for (int j = 0; j < 8; j++) begin
        complex_t product;
        product = term(h_own[0], 1'b1, symbol(3'(j)), 22);
        err.re = tail.re - product.re;
        err.im = tail.im - product.im;
        err = csat(err, 18);
        metric_value = (err.re * err.re + err.im * err.im) >>> 16;
        expect_metric[t][survivor][j] = (metric_value > 65535) ? 16'hFFFF : 16'(metric_value);
      end

      // winner's matrix, taps and history
      for (int i = 0; i < 8; i++) begin
        for (int k = i; k < 8; k++) begin
          word = int'(matrix_word(i, k));
          if (b.first) begin
            p_word[word] = zero();
            if (i == k) p_word[word].re = longint'(b.delta);
          end else begin
            p_word[word] = word_value(shadow[w][old_set][{tag, 6'(word)}]);
          end
        end
      end
      for (int k = 0; k < 8; k++) begin
        h_win[k] = b.first ? zero() : word_value(shadow[w][old_set][{tag, 6'(36 + k)}]);
      end
      history_win = b.first ? '0 : shadow[w][old_set][{tag, 6'd44}][20:0];
      x[0] = symbol(3'(own));
      for (int k = 1; k < 8; k++) begin
        x[k] = (k > n) ? zero() : symbol(history_win[3*(k-1) +: 3]);
      end

      // pi and d
      for (int i = 0; i < 8; i++) pi_sum[i] = zero();
      for (int i = 0; i < 8; i++) begin
        for (int k = i; k < 8; k++) begin
          complex_t product;
          word = int'(matrix_word(i, k));
          product = term(p_word[word], 1'b0, x[k], 16);
          pi_sum[i].re += product.re;
          pi_sum[i].im += product.im;
          if (k != i) begin
            product = term(p_word[word], 1'b1, x[i], 16);
            pi_sum[k].re += product.re;
            pi_sum[k].im += product.im;
          end
        end
      end
      d_value = (longint'(1) <<< 18) - (longint'(1) <<< (18 - m));
      for (int i = 0; i < 8; i++) begin
        pi[i] = csat(pi_sum[i], 24);
        d_value += (pi[i].re * x[i].re + pi[i].im * x[i].im) >>> 16;
      end
      if (d_value < 0) d_value = 0;
      if (d_value > (longint'(1) <<< 28) - 1) d_value = (longint'(1) <<< 28) - 1;
      expect_d[t][survivor] = 28'(d_value);
      g_value = (d_value > 131072) ? (longint'(1) <<< 34) / d_value : 131071;

      // update of the next slot
      e_sum = sample2;
      for (int k = 0; k < 8; k++) begin
        complex_t product;
        product = term(h_win[k], 1'b1, x[k], 22);
        e_sum.re -= product.re;
        e_sum.im -= product.im;
      end
      any_saturated |= changed(e_sum, 18);
      event_cycles[e_start(survivor) + 12] |= changed(e_sum, 18);
      e_value = csat(e_sum, 18);
      expect_e[t][survivor] = {e_value.im[17:0], e_value.re[17:0]};

      for (int i = 0; i < 8; i++) begin
        complex_t gain;
        complex_t g_complex;
        g_complex.re = g_value;
        g_complex.im = 0;
        gain = term(pi[i], 1'b0, g_complex, 18);
        k_value[i] = csat(gain, 18);
        expect_k[t][survivor][i] = {k_value[i].im[17:0], k_value[i].re[17:0]};
      end

      for (int i = 0; i < 8; i++) begin
        complex_t product;
        product = term(e_value, 1'b1, k_value[i], 10);
        h_new.re = h_win[i].re + product.re;
        h_new.im = h_win[i].im + product.im;
        any_saturated |= changed(h_new, 24);
        event_cycles[k_start(survivor) + 13 + i] |= changed(h_new, 24);
        expect_write[t][survivor][36 + i] = value_word(csat(h_new, 24));
      end
      expect_write[t][survivor][44] = 48'({history_win[17:0], 3'(own)});

      // P rounds to nearest: one unshifted term over the aligned word plus 2^15
      for (int i = 0; i < 8; i++) begin
        for (int k = i; k < 8; k++) begin
          complex_t product;
          complex_t scaled;
          word = int'(matrix_word(i, k));
          product = term(pi[k], 1'b1, k_value[i], 0);
          q_value.re = ((p_word[word].re <<< 16) + (longint'(1) <<< 15) - product.re) >>> 16;
          q_value.im = ((p_word[word].im <<< 16) + (longint'(1) <<< 15) - product.im) >>> 16;
          any_saturated |= changed(q_value, 24);
          event_cycles[k_start(survivor) + 21 + word] |= changed(q_value, 24);
          q_value = csat(q_value, 24);
          scaled.re = q_value.re + ((q_value.re + (longint'(1) <<< (m - 1))) >>> m)
                    + ((q_value.re + (longint'(1) <<< (2 * m - 1))) >>> (2 * m));
          scaled.im = q_value.im + ((q_value.im + (longint'(1) <<< (m - 1))) >>> m)
                    + ((q_value.im + (longint'(1) <<< (2 * m - 1))) >>> (2 * m));
          any_saturated |= changed(scaled, 24);
          event_cycles[k_start(survivor) + 22 + word] |= changed(scaled, 24);
          p_new = csat(scaled, 24);
          if (i == k) p_new.im = 0;
          expect_write[t][survivor][word] = value_word(p_new);
        end
      end
    end

    expect_saturated[t] = any_saturated;
    expect_event[t] = event_cycles;
  endtask

  // random data: narrow values keep every clamp quiet, wide ones hit them
  function automatic logic [47:0] random_word(logic wide);
    logic [23:0] re;
    logic [23:0] im;
    re = $urandom();
    im = $urandom();
    if (!wide) begin
      re = 24'($signed(re[17:0]));
      im = 24'($signed(im[17:0]));
    end
    return {im, re};
  endfunction

  function automatic logic [47:0] random_matrix_word(int word, logic wide);
    logic [47:0] value;
    value = random_word(wide);
    if (!wide) begin
      value = {24'($signed(value[47:24]) >>> 2), 24'($signed(value[23:0]) >>> 2)};
      if (word inside {0, 8, 15, 21, 26, 30, 33, 35}) begin
        value = {24'd0, 24'(20'd400000 + value[15:0])};
      end
    end
    return value;
  endfunction

  function automatic logic [47:0] random_history();
    return 48'($urandom() & 32'h1F_FFFF);
  endfunction

  task automatic build_schedule(logic wide);
    int last_slot [4];
    int count [4];
    int position [4];
    for (int tag = 0; tag < 4; tag++) begin
      last_slot[tag] = -10;
      count[tag] = 0;
      position[tag] = $urandom_range(0, 127);
    end
    for (int t = 0; t < SLOTS + 2; t++) begin
      slot_desc_t s;
      int choice;
      s = '0;
      choice = -1;
      if (t < SLOTS && $urandom_range(0, 9) > 1) begin
        int start;
        start = $urandom_range(0, 3);
        for (int k = 0; k < 4; k++) begin
          if (choice < 0 && last_slot[(start + k) % 4] <= t - 3) choice = (start + k) % 4;
        end
      end
      if (choice >= 0) begin
        logic first;
        first = count[choice] == 0 || $urandom_range(0, 15) == 0;
        if (first) count[choice] = 0;
        s.busy        = 1'b1;
        s.tag         = 2'(choice);
        s.first       = first;
        s.index       = (count[choice] > 7) ? 3'd7 : 3'(count[choice]);
        s.position    = 7'(position[choice]);
        s.shift       = 4'($urandom_range(3, 10));
        s.delta       = wide ? 24'($urandom_range(0, (1 << 23) - 1)) : 24'($urandom_range(65536, 1 << 21));
        s.sample_i    = wide ? 16'($urandom()) : 16'($signed(14'($urandom())));
        s.sample_q    = wide ? 16'($urandom()) : 16'($signed(14'($urandom())));
        count[choice]++;
        position[choice]++;
        last_slot[choice] = t;
      end else begin
        s = slot_desc_t'({$urandom(), $urandom(), $urandom()});
        s.busy = 1'b0;
      end
      schedule[t] = s;
      for (int k = 0; k < ES; k++) begin
        winners[t][k] = 3'($urandom_range(0, 7));
      end
    end
  endtask

  // the first test is narrow, the second wide
  task automatic run(logic wide);
    int write_count [SLOTS];
    int saturated_count [SLOTS];
    logic [ES-1:0][2:0] winner_now;

    build_schedule(wide);

    // load every word of every bank
    preload = 1'b1;
    for (int set = 0; set < 2; set++) begin
      for (int address = 0; address < WORDS; address++) begin
        @(negedge clk);
        preload_set = 1'(set);
        preload_address = 8'(address);
        for (int p = 0; p < SURVIVORS; p++) begin
          logic [47:0] value;
          if (address[5:0] < 36) value = random_matrix_word(address[5:0], wide);
          else if (address[5:0] == 44) value = random_history();
          else value = random_word(wide);
          preload_data[p] = value;
          shadow[p][set][address] = value;
        end
      end
    end
    @(negedge clk);
    preload = 1'b0;

    for (int t = 0; t < SLOTS; t++) begin
      write_count[t] = 0;
      saturated_count[t] = 0;
    end
    winner_now = '0;

    for (int t = -1; t < SLOTS + 2; t++) begin
      for (int c = 0; c < SLOT_CYCLES; c++) begin
        slot_desc_t b_now;
        slot_desc_t u_now;
        @(negedge clk);
        b_now = slot_of(t);
        u_now = slot_of(t - 1);

        // outputs of cycle c, survivor by survivor
        for (int k = 0; k < ES; k++) begin
          int first_metric;
          int d_valid;
          int d_taken;
          int e_ready;
          int k_first;
          first_metric = CYCLE_METRIC_OUT + tail_start(k);
          d_valid = d_start(k) + 12 + ((k < ES - 1) ? 1 : 0);
          d_taken = CYCLE_RECIP_REQUEST + J * ES + k;
          e_ready = e_start(k) + 17;
          k_first = k_start(k) + 5;
          if (t >= 0 && t < SLOTS && b_now.busy) begin
            if (c >= first_metric && c < first_metric + 8) begin
              check("metric", metric == expect_metric[t][k][c-first_metric],
                    $sformatf("slot %0d survivor %0d state %0d: %0d, expected %0d", t, J * ES + k, c - first_metric,
                              metric, expect_metric[t][k][c-first_metric]));
            end
            if (c == d_valid || c == d_taken) begin
              check("d", d[k] == expect_d[t][k], $sformatf("slot %0d survivor %0d cycle %0d: %0d, expected %0d",
                                                          t, J * ES + k, c, d[k], expect_d[t][k]));
            end
          end
          if (t >= 1 && t <= SLOTS && u_now.busy) begin
            if (c == e_ready) begin
              check("e", u_dut.error_u[k] == expect_e[t-1][k],
                    $sformatf("slot %0d survivor %0d: %h, expected %h", t - 1, J * ES + k, u_dut.error_u[k],
                              expect_e[t-1][k]));
            end
            if (c >= k_first && c < k_first + 8) begin
              check("k", u_dut.result_k && {u_dut.result_im[17:0], u_dut.result_re[17:0]} == expect_k[t-1][k][c-k_first],
                    $sformatf("slot %0d survivor %0d k_%0d: %h, expected %h", t - 1, J * ES + k, c - k_first,
                              {u_dut.result_im[17:0], u_dut.result_re[17:0]}, expect_k[t-1][k][c-k_first]));
            end
          end
        end

        // bank writes of u, in this slot and at eight engines in cycles 0 to 3 of the next
        check("write enables", $onehot0(write_enable), $sformatf("slot %0d cycle %0d: both pairs written", t, c));
        for (int k = 0; k < ES; k++) begin
          if (write_enable[k]) begin
            int owner;
            owner = (c < WRAP_CYCLES) ? t - 2 : t - 1;
            if (owner < 0 || owner >= SLOTS || !slot_of(owner).busy) begin
              check("write", 1'b0, $sformatf("slot %0d cycle %0d: write without a busy update", t, c));
            end else begin
              slot_desc_t o;
              o = slot_of(owner);
              write_count[owner]++;
              check("write set", write_set == ~o.position[0] && write_address[7:6] == o.tag,
                    $sformatf("slot %0d cycle %0d: set %0d tag %0d", t, c, write_set, write_address[7:6]));
              check("write", write_data == expect_write[owner][k][write_address[5:0]],
                    $sformatf("update of slot %0d survivor %0d word %0d: %h, expected %h", owner, J * ES + k,
                              write_address[5:0], write_data, expect_write[owner][k][write_address[5:0]]));
              shadow[J * ES + k][write_set][write_address] = write_data;
              for (int p = 0; p < SURVIVORS; p++) begin
                if (p / ES != J && p % ES == k) begin
                  other_data[p] = (write_address[5:0] < 36) ? random_matrix_word(int'(write_address[5:0]), wide)
                                : (write_address[5:0] == 44) ? random_history() : random_word(wide);
                  shadow[p][write_set][write_address] = other_data[p];
                end
              end
            end
          end
        end
        if (read_enable) begin
          check("read window", c >= e_start(0) - 5, $sformatf("slot %0d: read in cycle %0d", t, c));
        end
        // saturation events of u, cycle by cycle
        begin
          int owner;
          int offset;
          logic expected;
          owner = (c < WRAP_CYCLES) ? t - 2 : t - 1;
          offset = (c < WRAP_CYCLES) ? c + SLOT_CYCLES : c;
          expected = owner >= 0 && owner < SLOTS && slot_of(owner).busy && expect_event[owner][offset];
          if (saturated && owner >= 0 && owner < SLOTS) saturated_count[owner]++;
          check("saturated", saturated == expected,
                $sformatf("slot %0d cycle %0d: event %0d, expected %0d", t, c, saturated, expected));
        end

        // reciprocal of every survivor
        if (recip_valid) begin
          longint dv;
          logic [16:0] g_expected;
          dv = longint'(d_all[recip_survivor]);
          g_expected = (dv > 131072) ? 17'((longint'(1) <<< 34) / dv) : 17'h1FFFF;
          check("g", recip_g == g_expected && recip_saturated == (dv <= 131072) && c >= CYCLE_RECIP_REQUEST
                     && c < SLOT_CYCLES,
                $sformatf("slot %0d cycle %0d survivor %0d d %0d: g %0d sat %0d, expected %0d", t, c,
                          recip_survivor, dv, recip_g, recip_saturated, g_expected));
        end

        // inputs of cycle c
        slot_cycle = 9'(c);
        if (c == 0) begin
          desc_u = slot_of(t - 1);
          desc_b = slot_of(t);
          for (int p = 0; p < SURVIVORS; p++) begin
            case ($urandom_range(0, 5))
              0:       d_other[p] = 28'($urandom_range(131070, 131075));
              1:       d_other[p] = 28'($urandom_range(0, 140000));
              2:       d_other[p] = 28'((1 << 28) - 1 - $urandom_range(0, 3));
              default: d_other[p] = 28'($urandom());
            endcase
          end
        end
        // at eight engines the last writes of an earlier update of the same tag land in cycles 0 to 3
        if (c == 5 && t + 1 >= 0 && t + 1 < SLOTS && slot_of(t + 1).busy) begin
          compute(t + 1);
        end
        if (c == 26) begin
          desc_v = slot_of(t + 1);
        end else if (c == 0) begin
          desc_v = slot_desc_t'({$urandom(), $urandom(), $urandom()});
        end
        for (int k = 0; k < ES; k++) begin
          if (c == CYCLE_SELECT + 1 + J * ES + k) winner_now[k] = (t >= 0) ? winners[t][k] : 3'($urandom());
        end
        winner = winner_now;
        engines_run = slot_of(t).busy | slot_of(t - 1).busy | slot_of(t - 2).busy
                    | (c >= 12 && slot_of(t + 1).busy);
      end
    end

    for (int t = 0; t < SLOTS; t++) begin
      if (slot_of(t).busy) begin
        check("write count", write_count[t] == 45 * ES, $sformatf("slot %0d: %0d writes", t, write_count[t]));
        check("saturated", (saturated_count[t] > 0) == expect_saturated[t],
              $sformatf("slot %0d: %0d events, expected %0d", t, saturated_count[t], expect_saturated[t]));
      end
    end
  endtask

  int busy_slots;
  int saturating_slots;

  initial begin
    preload = 1'b0;
    preload_set = 1'b0;
    preload_address = '0;
    preload_data = '0;
    other_data = '0;
    d_other = '0;
    slot_cycle = '0;
    desc_u = '0;
    desc_b = '0;
    desc_v = '0;
    winner = '0;
    engines_run = 1'b0;
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int pass = 0; pass < 2; pass++) begin
      run(pass == 1);
      busy_slots = 0;
      saturating_slots = 0;
      for (int t = 0; t < SLOTS; t++) begin
        if (schedule[t].busy) begin
          busy_slots++;
          if (expect_saturated[t]) saturating_slots++;
        end
      end
      $display("pass %0d (%s): %0d busy slots, %0d with a clamp", pass, pass == 1 ? "wide" : "narrow",
               busy_slots, saturating_slots);
    end

    $display("mlse_engine_tb: engine %0d, %0d checks, %0d errors", J, checks, errors);
    if (errors != 0 || checks == 0) begin
      $fatal(1, "mlse_engine_tb failed");
    end
    $display("PASS mlse_engine_tb");
    $finish;
  end

endmodule
