`ifndef MLSE_ENGINES
`define MLSE_ENGINES 4
`endif

package mlse_pkg;

  // sizes
  localparam int ENGINES          = `MLSE_ENGINES;
  localparam int SURVIVORS        = 8;
  localparam int ENGINE_SURVIVORS = SURVIVORS / ENGINES;
  localparam int BURSTS           = 4;
  localparam int TRACEBACK        = 32;
  localparam int SLOT_CYCLES      = 1280 / ENGINES;
  localparam int SCAN_CHAINS      = 8;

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

  // slot program
  // Phase starts are issue cycles of the eight-engine program. At four
  // engines the metric block runs once for each of an engine's two
  // survivors, and every later phase of a survivor keeps its eight-engine
  // order at a fixed offset.
  localparam int PAIRED = ENGINE_SURVIVORS - 1;

  localparam int METRIC_BLOCK = 23;
  localparam int START_E      = 23;
  localparam int START_PI     = 33;
  localparam int START_UPDATE = 106;

  localparam int OFFSET_METRIC_SECOND = METRIC_BLOCK;
  localparam int OFFSET_E_FIRST       = PAIRED * 23;
  localparam int OFFSET_E_SECOND      = PAIRED * 177;
  localparam int OFFSET_PI_FIRST      = PAIRED * 23;
  localparam int OFFSET_PI_SECOND     = PAIRED * 95;
  localparam int OFFSET_UPDATE_FIRST  = PAIRED * 102;
  localparam int OFFSET_UPDATE_SECOND = PAIRED * 154;

  // landmarks, in slot cycles
  localparam int CYCLE_COMMIT        = 12;
  localparam int CYCLE_METRIC_OUT    = 20;
  localparam int CYCLE_METRIC_LAST   = CYCLE_METRIC_OUT + PAIRED * OFFSET_METRIC_SECOND;
  localparam int CYCLE_SELECT        = CYCLE_METRIC_LAST + 1;
  localparam int CYCLE_SYMBOL_RECORD = CYCLE_SELECT + 10;
  localparam int CYCLE_D_VALID       = 109 + OFFSET_PI_FIRST;
  localparam int CYCLE_RECIP_REQUEST = 114 + OFFSET_UPDATE_SECOND;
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
