module mlse_input_buffer
  import mlse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    enable,
  input  logic [BURSTS-1:0][9:0]  preamble_length,

  input  logic                    smp_valid,
  output logic                    smp_ready,
  input  logic [39:0]             smp_data,

  input  logic                    pop,
  input  logic [1:0]              pop_tag,
  output sample_t                 sample,
  output logic [9:0]              sample_preamble,
  output logic                    sample_valid,
  output logic [BURSTS-1:0]       queue_nonempty,

  output logic [BURSTS-1:0]       burst_open,
  output logic                    sequence_error,
  output logic                    dropped,
  output logic                    busy
);

  localparam int QUEUE_DEPTH = 64;

  // north register band
  logic        ready_q;
  logic        entry_valid_q;
  logic [39:0] entry_data_q;
  logic        accept;

  assign accept = smp_valid & ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    entry_data_q <= smp_data;
  end

  // sequence check
  logic [1:0] entry_tag;
  logic       entry_start;
  logic       entry_end;
  logic       entry_error;
  logic       entry_keep;

  assign entry_tag   = entry_data_q[33:32];
  assign entry_start = entry_data_q[34];
  assign entry_end   = entry_data_q[35];
  assign entry_error = entry_valid_q & (entry_start == burst_open[entry_tag]);
  assign entry_keep  = entry_valid_q & ~entry_error;

  logic [BURSTS-1:0] open_q;
  logic              error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q  <= '0;
      error_q <= 1'b0;
    end else begin
      if (entry_keep) begin
        open_q[entry_tag] <= ~entry_end;
      end
      error_q <= entry_error;
    end
  end

  assign burst_open     = open_q;
  assign sequence_error = error_q;
  assign dropped        = error_q;

  // queue pointers
  logic [BURSTS-1:0][5:0] tail_q;
  logic [BURSTS-1:0][5:0] head_q;
  logic [BURSTS-1:0][6:0] count_q;
  logic [BURSTS-1:0][6:0] count_next;
  logic [BURSTS-1:0]      nonempty_q;

  always_comb begin
    for (int t = 0; t < BURSTS; t++) begin
      count_next[t] = count_q[t];
      if (entry_keep && entry_tag == 2'(t)) begin
        count_next[t] = count_next[t] + 7'd1;
      end
      if (pop && pop_tag == 2'(t)) begin
        count_next[t] = count_next[t] - 7'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_q     <= '0;
      head_q     <= '0;
      count_q    <= '0;
      nonempty_q <= '0;
    end else begin
      if (entry_keep) begin
        tail_q[entry_tag] <= tail_q[entry_tag] + 6'd1;
      end
      if (pop) begin
        head_q[pop_tag] <= head_q[pop_tag] + 6'd1;
      end
      count_q <= count_next;
      for (int t = 0; t < BURSTS; t++) begin
        nonempty_q[t] <= count_next[t] != '0;
      end
    end
  end

  assign queue_nonempty = nonempty_q;

  // ready rule
  // Room for two is needed because the sample accepted two cycles back is
  // not yet in count_q when the next ready is decided.
  logic room;

  always_comb begin
    room = 1'b1;
    for (int t = 0; t < BURSTS; t++) begin
      if (count_q[t] > 7'(QUEUE_DEPTH - 2)) begin
        room = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= enable & room & ~accept;
    end
  end

  assign smp_ready = ready_q;

  // write port, word 0 then word 1
  logic        write_q;
  logic [8:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        second_q;
  logic [17:0] markers_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q  <= 1'b0;
      second_q <= 1'b0;
    end else begin
      write_q  <= entry_keep | second_q;
      second_q <= entry_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_keep) begin
      write_address_q <= {entry_tag, tail_q[entry_tag], 1'b0};
      write_data_q    <= entry_data_q[31:0];
      markers_q       <= {preamble_length[entry_tag], entry_data_q[39:32]};
    end else if (second_q) begin
      write_address_q <= {write_address_q[8:1], 1'b1};
      write_data_q    <= {14'd0, markers_q};
    end
  end

  // read port, two words a pop
  logic       read_q;
  logic [8:0] read_address_q;
  logic       read_second_q;
  logic       components_load_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q            <= 1'b0;
      read_second_q     <= 1'b0;
      components_load_q <= 1'b0;
    end else begin
      read_q            <= pop | read_second_q;
      read_second_q     <= pop;
      components_load_q <= read_q & ~read_second_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      read_address_q <= {pop_tag, head_q[pop_tag], 1'b0};
    end else if (read_second_q) begin
      read_address_q <= {read_address_q[8:1], 1'b1};
    end
  end

  logic [31:0] read_data;

  mlse_sram_512x32_2p u_sample_buffer (
    .clk           (clk),
    .write_enable  (write_q),
    .write_address (write_address_q),
    .write_data    (write_data_q),
    .read_enable   (read_q),
    .read_address  (read_address_q),
    .read_data     (read_data)
  );

  // capture
  // The macro output settles late in the cycle (about 6.6 ns at the slow
  // corner), so it goes into read_word_q with no gate in front.
  logic [31:0] read_word_q;
  logic [31:0] components_q;
  logic        sample_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= components_load_q;
    end
  end

  always_ff @(posedge clk) begin
    read_word_q <= read_data;
    if (components_load_q) begin
      components_q <= read_word_q;
    end
  end

  assign sample.tag         = read_word_q[1:0];
  assign sample.start       = read_word_q[2];
  assign sample.last        = read_word_q[3];
  assign sample.known       = read_word_q[4];
  assign sample.known_value = read_word_q[7:5];
  assign sample_preamble    = read_word_q[17:8];
  assign sample.sample_i    = components_q[15:0];
  assign sample.sample_q    = components_q[31:16];
  assign sample_valid       = sample_valid_q;

  // status
  logic busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= entry_valid_q | second_q | (|nonempty_q);
    end
  end

  assign busy = busy_q;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_pop_of_empty_queue: assert (!pop || count_q[pop_tag] != '0);
      no_pop_while_reading: assert (!pop || !read_second_q);
      no_queue_overflow: assert (!entry_keep || count_q[entry_tag] < 7'(QUEUE_DEPTH));
      no_accept_after_accept: assert (!entry_valid_q || !ready_q);
    end
  end

endmodule
