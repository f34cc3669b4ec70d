module mlse_traceback
  import mlse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  symbol_record_t          symbol,
  input  logic                    symbol_valid,

  output logic [BURSTS-1:0][6:0]  free_position,
  output logic                    request_room,

  output logic                    dec_valid,
  input  logic                    dec_ready,
  output logic [31:0]             dec_data,

  output logic                    beat_done,
  output logic                    busy
);

  localparam int REQUEST_DEPTH = 4;
  localparam int DECISIONS     = TRACEBACK;

  typedef struct packed {
    logic [1:0] tag;
    logic [6:0] position;
    logic [2:0] best;
    logic       last;
  } request_t;

  // request queue
  request_t [REQUEST_DEPTH-1:0] request_q;
  logic [1:0]                   request_write_q;
  logic [1:0]                   request_read_q;
  logic [2:0]                   request_count_q;
  logic [2:0]                   request_count_next;
  logic                         request_push;
  logic                         request_pop;
  logic                         room_q;

  assign request_push = symbol_valid & (symbol.release_due | symbol.last);

  always_comb begin
    request_count_next = request_count_q;
    if (request_push) begin
      request_count_next = request_count_next + 3'd1;
    end
    if (request_pop) begin
      request_count_next = request_count_next - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write_q <= '0;
      request_read_q  <= '0;
      request_count_q <= '0;
      room_q          <= 1'b0;
    end else begin
      if (request_push) begin
        request_write_q <= request_write_q + 2'd1;
      end
      if (request_pop) begin
        request_read_q <= request_read_q + 2'd1;
      end
      request_count_q <= request_count_next;
      room_q          <= request_count_next <= 3'(REQUEST_DEPTH - 3);
    end
  end

  always_ff @(posedge clk) begin
    if (request_push) begin
      request_q[request_write_q] <= '{tag:      symbol.tag,
                                      position: symbol.position,
                                      best:     symbol.best,
                                      last:     symbol.last};
    end
  end

  assign request_room = room_q;

  // traceback control
  typedef enum logic [1:0] {
    IDLE,
    RUN,
    EMIT
  } phase_t;

  phase_t                  phase_q;
  logic [1:0]              tag_q;
  logic [6:0]              start_position_q;
  logic                    end_release_q;
  logic [6:0]              read_position_q;
  logic [4:0]              issue_left_q;
  logic [4:0]              consume_left_q;
  logic [2:0]              state_q;
  logic [5:0]              decisions_left_q;
  logic [3*DECISIONS-1:0]  decisions_q;
  logic [BURSTS-1:0][6:0]  free_position_q;

  request_t    head;
  logic [6:0]  unreleased;
  logic        start;
  logic        issue;
  logic        word_valid_q;
  logic [31:0] word_q;
  logic [2:0]  state_next;
  logic        shift_in;
  logic        finish;
  logic        out_room;
  logic        beat_push;
  logic [31:0] beat;
  logic        skid_valid_q;

  assign head        = request_q[request_read_q];
  assign unreleased  = 7'(head.position - free_position_q[head.tag]);
  assign start       = phase_q == IDLE && request_count_q != '0;
  assign request_pop = start;

  // The write of a new record takes the memory port, so no read is issued in
  // that cycle. Reads follow one a cycle otherwise.
  assign issue      = phase_q == RUN && issue_left_q != '0 && !symbol_valid;
  assign state_next = word_q[3*state_q +: 3];
  assign shift_in   = word_valid_q && (end_release_q || consume_left_q <= 5'd8);
  assign finish     = phase_q == RUN && word_valid_q && consume_left_q == 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q          <= IDLE;
      tag_q            <= '0;
      start_position_q <= '0;
      end_release_q    <= 1'b0;
      read_position_q  <= '0;
      issue_left_q     <= '0;
      consume_left_q   <= '0;
      state_q          <= '0;
      decisions_left_q <= '0;
      free_position_q  <= '0;
    end else begin
      case (phase_q)
        IDLE: begin
          if (start) begin
            tag_q            <= head.tag;
            start_position_q <= head.position;
            end_release_q    <= head.last;
            read_position_q  <= head.position;
            state_q          <= head.best;
            if (head.last) begin
              issue_left_q     <= unreleased[4:0];
              consume_left_q   <= unreleased[4:0];
              decisions_left_q <= 6'(unreleased[4:0]) + 6'd1;
            end else begin
              issue_left_q     <= 5'(DECISIONS - 1);
              consume_left_q   <= 5'(DECISIONS - 1);
              decisions_left_q <= 6'd8;
            end
            if (head.last && unreleased == '0) begin
              phase_q                   <= EMIT;
              free_position_q[head.tag] <= head.position + 7'd1;
            end else begin
              phase_q <= RUN;
            end
          end
        end

        RUN: begin
          if (issue) begin
            read_position_q <= read_position_q - 7'd1;
            issue_left_q    <= issue_left_q - 5'd1;
          end
          if (word_valid_q) begin
            state_q        <= state_next;
            consume_left_q <= consume_left_q - 5'd1;
          end
          // A regular release of n-31 to n-24 leaves n-23 as the oldest
          // decision held, so the words before it are free.
          if (finish) begin
            phase_q <= EMIT;
            if (end_release_q) begin
              free_position_q[tag_q] <= start_position_q + 7'd1;
            end else begin
              free_position_q[tag_q] <= start_position_q - 7'(DECISIONS - 9);
            end
          end
        end

        EMIT: begin
          if (beat_push) begin
            decisions_left_q <= decisions_left_q - 6'd8;
            if (decisions_left_q <= 6'd8) begin
              phase_q <= IDLE;
            end
          end
        end

        default: begin
          phase_q <= IDLE;
        end
      endcase
    end
  end

  assign free_position = free_position_q;

  // decision buffer, oldest decision in the low bits
  always_ff @(posedge clk) begin
    if (start) begin
      decisions_q <= {{(3*DECISIONS-3){1'b0}}, head.last ? head.best : 3'd0};
    end else if (phase_q == RUN && shift_in) begin
      decisions_q <= {decisions_q[3*DECISIONS-4:0], state_next};
    end else if (beat_push) begin
      decisions_q <= {24'd0, decisions_q[3*DECISIONS-1:24]};
    end
  end

  // winner memory port
  logic        memory_enable_q;
  logic        memory_write_q;
  logic [7:0]  memory_address_q;
  logic [23:0] memory_data_q;
  logic        read_pending_q;
  logic [31:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable_q <= 1'b0;
      memory_write_q  <= 1'b0;
      read_pending_q  <= 1'b0;
      word_valid_q    <= 1'b0;
    end else begin
      memory_enable_q <= symbol_valid | issue;
      memory_write_q  <= symbol_valid;
      read_pending_q  <= memory_enable_q & ~memory_write_q;
      word_valid_q    <= read_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      memory_address_q <= {symbol.tag, symbol.position[5:0]};
      memory_data_q    <= symbol.winners;
    end else if (issue) begin
      memory_address_q <= {tag_q, read_position_q[5:0]};
    end
  end

  mlse_sram_256x32 u_winner_memory (
    .clk        (clk),
    .enable     (memory_enable_q),
    .write      (memory_write_q),
    .address    (memory_address_q),
    .write_data ({8'd0, memory_data_q}),
    .read_data  (read_data)
  );

  // capture, straight from the macro pins
  always_ff @(posedge clk) begin
    word_q <= read_data;
  end

  // beats
  logic [3:0] beat_count;

  assign out_room   = ~skid_valid_q;
  assign beat_push  = phase_q == EMIT && out_room;
  assign beat_count = (decisions_left_q >= 6'd8) ? 4'd8 : decisions_left_q[3:0];
  assign beat       = {1'b0,
                       end_release_q && decisions_left_q <= 6'd8,
                       beat_count,
                       tag_q,
                       decisions_q[23:0]};

  // south port with skid register
  // dec_ready only steers the port and skid registers. Every other stage
  // sees the registered skid state, so no path runs from dec_ready beyond them.
  logic        out_valid_q;
  logic [31:0] out_data_q;
  logic [31:0] skid_data_q;
  logic        out_free;
  logic        beat_done_q;

  assign out_free = ~out_valid_q | dec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
      beat_done_q  <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q  <= skid_valid_q | beat_push;
        skid_valid_q <= 1'b0;
      end else if (beat_push) begin
        skid_valid_q <= 1'b1;
      end
      beat_done_q <= out_valid_q & dec_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data_q <= skid_valid_q ? skid_data_q : beat;
    end
    if (!out_free && beat_push) begin
      skid_data_q <= beat;
    end
  end

  assign dec_valid = out_valid_q;
  assign dec_data  = out_data_q;
  assign beat_done = beat_done_q;

  // status
  logic busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= symbol_valid | (request_count_next != '0) | (phase_q != IDLE) | out_valid_q | skid_valid_q;
    end
  end

  assign busy = busy_q;

  // checks
  // held_q and held_data_q only serve the port check and have no load in
  // the netlist.
  logic        held_q;
  logic [31:0] held_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= 1'b0;
    end else begin
      held_q <= dec_valid & ~dec_ready;
      no_request_overflow: assert (!request_push || request_count_q < 3'(REQUEST_DEPTH));
      end_release_fits: assert (!(start && head.last) || unreleased < 7'(DECISIONS));
      no_skid_overwrite: assert (!beat_push || !skid_valid_q);
      output_held: assert (!held_q || (dec_valid && dec_data == held_data_q));
    end
  end

  always_ff @(posedge clk) begin
    held_data_q <= dec_data;
  end

endmodule
