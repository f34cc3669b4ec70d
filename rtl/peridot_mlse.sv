module peridot_mlse
  import mlse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   apb_pclk,
  input  logic                   apb_presetn,

  input  logic                   smp_valid,
  output logic                   smp_ready,
  input  logic [39:0]            smp_data,

  output logic                   dec_valid,
  input  logic                   dec_ready,
  output logic [31:0]            dec_data,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic core_rst_n;
  logic apb_rst_n;

  logic                           enable;
  logic [3:0]                     lambda_shift;
  logic [DELTA_BITS-1:0]          delta;
  logic [BURSTS-1:0][9:0]         preamble;

  logic                           request;
  logic                           request_write;
  logic [9:0]                     request_address;
  logic [31:0]                    request_write_data;
  logic                           acknowledge;
  logic [31:0]                    response_read_data;
  logic                           response_error;
  logic                           restart;

  logic                           pop;
  logic [1:0]                     pop_tag;
  sample_t                        sample;
  logic [9:0]                     sample_preamble;
  logic                           sample_valid;
  logic [BURSTS-1:0]              queue_nonempty;
  logic [BURSTS-1:0]              burst_open;
  logic                           sequence_error;
  logic                           dropped;
  logic                           input_busy;

  logic [8:0]                     slot_cycle;
  slot_desc_t                     desc_u;
  slot_desc_t                     desc_b;
  slot_desc_t                     desc_v;
  logic                           engines_run;
  logic                           symbol_equalized;
  logic                           scheduler_busy;

  logic [BURSTS-1:0][6:0]         free_position;
  logic                           request_room;
  symbol_record_t                 symbol;
  logic                           symbol_valid;
  logic                           beat_done;
  logic                           traceback_busy;

  logic [ENGINES-1:0][METRIC_BITS-1:0] metric;
  logic [SURVIVORS-1:0][2:0]      winner;
  logic [SURVIVORS-1:0][D_BITS-1:0] d;
  logic [ENGINES-1:0]             engine_saturated;
  logic                           saturated;
  logic [ENGINES-1:0]             engine_read_enable;
  logic [ENGINES-1:0]             engine_read_set;
  logic [ENGINES-1:0][7:0]        engine_read_address;
  logic [SURVIVORS-1:0]           pair_write_enable;
  logic [ENGINES-1:0]             engine_write_set;
  logic [ENGINES-1:0][7:0]        engine_write_address;
  logic [ENGINES-1:0][47:0]       engine_write_data;
  logic [SURVIVORS-1:0][47:0]     pair_word;
  logic [SURVIVORS-1:0][47:0]     read_bus;

  logic                           recip_valid;
  logic [2:0]                     recip_survivor;
  logic [G_BITS-1:0]              recip_g;
  logic                           recip_saturated;

  // resets
  mlse_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  mlse_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // register access
  mlse_apb_bridge u_apb_bridge (
    .apb_pclk           (apb_pclk),
    .apb_rst_n          (apb_rst_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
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
    .sequence_error     (sequence_error),
    .saturated          (saturated),
    .symbol_done        (symbol_equalized),
    .beat_done          (beat_done),
    .dropped            (dropped),
    .burst_open         (burst_open),
    .busy               (scheduler_busy)
  );

  // north input and slot sequencing
  mlse_input_buffer u_input_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .enable          (enable),
    .preamble_length (preamble),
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
    .rst_n            (core_rst_n),
    .lambda_shift     (lambda_shift),
    .delta            (delta),
    .queue_nonempty   (queue_nonempty),
    .pop              (pop),
    .pop_tag          (pop_tag),
    .sample           (sample),
    .sample_preamble  (sample_preamble),
    .sample_valid     (sample_valid),
    .free_position    (free_position),
    .request_room     (request_room),
    .slot_cycle       (slot_cycle),
    .desc_u           (desc_u),
    .desc_b           (desc_b),
    .desc_v           (desc_v),
    .engines_run      (engines_run),
    .input_busy       (input_busy),
    .traceback_busy   (traceback_busy),
    .symbol_equalized (symbol_equalized),
    .busy             (scheduler_busy)
  );

  // survivor engines
  // Engine e serves survivors e * ENGINE_SURVIVORS and up, and sequences
  // their bank pairs with one read command and a write enable for each.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    mlse_engine #(
      .ENGINE_INDEX (e)
    ) u_engine (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .engines_run    (engines_run),
      .slot_cycle     (slot_cycle),
      .desc_u         (desc_u),
      .desc_b         (desc_b),
      .desc_v         (desc_v),
      .winner         (winner[e*ENGINE_SURVIVORS +: ENGINE_SURVIVORS]),
      .read_bus       (read_bus),
      .recip_valid    (recip_valid),
      .recip_survivor (recip_survivor),
      .recip_g        (recip_g),
      .metric         (metric[e]),
      .d              (d[e*ENGINE_SURVIVORS +: ENGINE_SURVIVORS]),
      .saturated      (engine_saturated[e]),
      .read_enable    (engine_read_enable[e]),
      .read_set       (engine_read_set[e]),
      .read_address   (engine_read_address[e]),
      .write_enable   (pair_write_enable[e*ENGINE_SURVIVORS +: ENGINE_SURVIVORS]),
      .write_set      (engine_write_set[e]),
      .write_address  (engine_write_address[e]),
      .write_data     (engine_write_data[e])
    );
  end

  // bank pairs, one a survivor
  for (genvar s = 0; s < SURVIVORS; s++) begin : g_survivor
    localparam int ENGINE = s / ENGINE_SURVIVORS;

    mlse_bank_pair u_bank_pair (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .read_enable   (engine_read_enable[ENGINE]),
      .read_set      (engine_read_set[ENGINE]),
      .read_address  (engine_read_address[ENGINE]),
      .write_enable  (pair_write_enable[s]),
      .write_set     (engine_write_set[ENGINE]),
      .write_address (engine_write_address[ENGINE]),
      .write_data    (engine_write_data[ENGINE]),
      .read_word     (pair_word[s])
    );
  end

  // The engines' clamp events are gathered and registered here, in the centre
  // column, before they reach STATUS: the OR of all engines and the sticky bit
  // behind it did not fit one cycle across the strip.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= |engine_saturated;
    end
  end

  mlse_read_bus u_read_bus (
    .clk       (clk),
    .pair_word (pair_word),
    .bus_word  (read_bus)
  );

  mlse_reciprocal u_reciprocal (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slot_cycle      (slot_cycle),
    .d               (d),
    .recip_valid     (recip_valid),
    .recip_survivor  (recip_survivor),
    .recip_g         (recip_g),
    .recip_saturated (recip_saturated)
  );

  // selection, traceback and south output
  mlse_acs u_acs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .slot_cycle   (slot_cycle),
    .desc_b       (desc_b),
    .metric       (metric),
    .winner       (winner),
    .symbol       (symbol),
    .symbol_valid (symbol_valid)
  );

  mlse_traceback u_traceback (
    .clk           (clk),
    .rst_n         (core_rst_n),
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

  // scan chains are stitched in the layout; the ports stand here so that the
  // rtl and the block's views agree
  assign scan_out = '0;

endmodule
