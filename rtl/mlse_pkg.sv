package mlse_pkg;

  // sizes
  localparam int ENGINES     = 8;
  localparam int BURSTS      = 4;
  localparam int TRACEBACK   = 32;
  localparam int SLOT_CYCLES = 160;
  localparam int SCAN_CHAINS = 8;

  // number formats, see the specification's format table
  localparam int SAMPLE_BITS = 16;
  localparam int SYMBOL_BITS = 18;
  localparam int WORD_BITS   = 24;
  localparam int ERROR_BITS  = 18;
  localparam int D_BITS      = 28;
  localparam int G_BITS      = 17;
  localparam int GAIN_BITS   = 18;
  localparam int METRIC_BITS = 16;
  localparam int PATH_BITS   = 20;
  localparam int DELTA_BITS  = 24;
  localparam int HISTORY_BITS = 21;

  // bank word map inside a tag's 64 words
  localparam int WORD_H0      = 36;
  localparam int WORD_HISTORY = 44;

  // slot program landmarks, in engine cycles
  localparam int CYCLE_COMMIT        = 12;
  localparam int CYCLE_METRIC_OUT    = 20;
  localparam int CYCLE_SYMBOL_RECORD = 31;
  localparam int CYCLE_D_VALID       = 109;
  localparam int CYCLE_RECIP_REQUEST = 114;
  localparam int RESULT_LATENCY      = 5;
  localparam int READ_LATENCY        = 5;

  typedef struct packed {
    logic                         busy;
    logic [1:0]                   tag;
    logic                         first;
    logic [2:0]                   index;
    logic [6:0]                   position;
    logic                         last;
    logic                         known;
    logic [2:0]                   known_value;
    logic                         in_preamble;
    logic                         release_due;
    logic [3:0]                   shift;
    logic [DELTA_BITS-1:0]        delta;
    logic signed [SAMPLE_BITS-1:0] sample_i;
    logic signed [SAMPLE_BITS-1:0] sample_q;
  } slot_desc_t;

  typedef struct packed {
    logic [1:0]  tag;
    logic [6:0]  position;
    logic [23:0] winners;
    logic [2:0]  best;
    logic        last;
    logic        release_due;
  } symbol_record_t;

  typedef struct packed {
    logic [1:0]                    tag;
    logic                          start;
    logic                          last;
    logic                          known;
    logic [2:0]                    known_value;
    logic signed [SAMPLE_BITS-1:0] sample_i;
    logic signed [SAMPLE_BITS-1:0] sample_q;
  } sample_t;

  // 8-psk symbol components, 16 fraction bits
  function automatic logic signed [SYMBOL_BITS-1:0] symbol_re(input logic [2:0] j);
    case (j)
      3'd0: return 18'sd65536;
      3'd1: return 18'sd46341;
      3'd2: return 18'sd0;
      3'd3: return -18'sd46341;
      3'd4: return -18'sd65536;
      3'd5: return -18'sd46341;
      3'd6: return 18'sd0;
      default: return 18'sd46341;
    endcase
  endfunction

  function automatic logic signed [SYMBOL_BITS-1:0] symbol_im(input logic [2:0] j);
    return symbol_re(j - 3'd2);
  endfunction

  // row-major upper triangle
  function automatic logic [5:0] matrix_word(input int i, input int k);
    return 6'(8 * i - (i * (i - 1)) / 2 + (k - i));
  endfunction

endpackage
