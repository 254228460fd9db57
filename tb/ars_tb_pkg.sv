// ============================================================================
// ars_tb_pkg.sv : testbench sizes, cell fields and observation record
// ============================================================================

package ars_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int PORTS          = 4;
  localparam int SLICES         = 4;
  localparam int LINKS          = 8;
  localparam int ALL_LINKS      = 32;
  localparam int TX_SLOTS       = 64;
  localparam int RX_SLOTS       = 64;
  localparam int EGRESS_CREDITS = 6;
  localparam int CONTEXTS       = 32;
  localparam int HOLD_CAP       = 35;
  localparam int CREDIT_CAP     = 4;
  localparam int WINDOW         = 16;
  localparam int TABLE_ROWS     = 128;
  localparam int MIN_EPOCH      = 1024;

  // Ring addresses
  localparam int TOP_STATUS       = 8'h00;
  localparam int TOP_EPOCH_LENGTH = 8'h01;
  localparam int TOP_SCRATCH      = 8'h02;
  localparam int TOP_INGRESS      = 8'h10;
  localparam int TOP_EGRESS       = 8'h14;
  localparam int SL_STATUS        = 8'h00;
  localparam int SL_LINK_ENABLE   = 8'h01;
  localparam int SL_EPOCH_LENGTH  = 8'h02;
  localparam int SL_HOLD_TIMEOUT  = 8'h03;
  localparam int SL_IDLE_TIMEOUT  = 8'h04;
  localparam int SL_TX_CELLS      = 8'h10;
  localparam int SL_RX_CELLS      = 8'h11;
  localparam int SL_RX_DROPS      = 8'h12;
  localparam int SL_FLUSHES       = 8'h13;
  localparam int SL_TIMEOUTS      = 8'h14;
  localparam int SL_LATE_CELLS    = 8'h15;

  typedef logic [511:0] cell_t;
  typedef logic [63:0]  word_t;

  // --------------------------------------------------------------------------
  // Header fields
  // --------------------------------------------------------------------------

  function automatic int cell_dest(cell_t c);
    return int'(c[8:0]);
  endfunction

  function automatic int cell_source(cell_t c);
    return int'(c[17:9]);
  endfunction

  function automatic int cell_sequence(cell_t c);
    return int'(c[29:18]);
  endfunction

  function automatic bit cell_first(cell_t c);
    return c[30];
  endfunction

  function automatic int cell_report_dest(cell_t c);
    return int'(c[40:32]);
  endfunction

  function automatic int cell_report_load(cell_t c);
    return int'(c[44:41]);
  endfunction

  function automatic bit cell_report_valid(cell_t c);
    return c[45];
  endfunction

  // Every cell the bench makes carries a unique number in its last word
  function automatic int unsigned cell_tag(cell_t c);
    return c[511:480];
  endfunction

  function automatic word_t cell_word(cell_t c, int k);
    return c[64*k +: 64];
  endfunction

  function automatic logic [63:0] make_header(int dest, int source, int seq_number, bit first,
                                              int rep_dest, int rep_load, bit rep_valid,
                                              logic [17:0] reserved);
    logic [63:0] h;
    h        = '0;
    h[8:0]   = dest[8:0];
    h[17:9]  = source[8:0];
    h[29:18] = seq_number[11:0];
    h[30]    = first;
    h[40:32] = rep_dest[8:0];
    h[44:41] = rep_load[3:0];
    h[45]    = rep_valid;
    h[63:46] = reserved;
    return h;
  endfunction

  // --------------------------------------------------------------------------
  // Aged load of one table byte
  // --------------------------------------------------------------------------

  function automatic int aged_load(logic [7:0] entry);
    int load;
    int age;
    int raised;
    load = int'(entry[3:0]);
    age  = int'(entry[7:4]);
    if (load == 15 && age < 15) return 15;
    raised = load + ((age > 2) ? age - 2 : 0);
    return (raised < 14) ? raised : 14;
  endfunction

  function automatic logic [7:0] aged_entry(logic [7:0] entry);
    return {(entry[7:4] == 4'hf) ? 4'hf : entry[7:4] + 4'd1, entry[3:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Port activity of one core cycle
  // --------------------------------------------------------------------------

  class ars_obs;
    longint      cycle;
    bit          rst;
    bit          in_ready  [PORTS];
    bit          in_valid  [PORTS];
    cell_t       in_data   [PORTS];
    bit          out_valid [PORTS];
    bit          out_ready [PORTS];
    cell_t       out_data  [PORTS];
    logic [31:0] tx_valid;
    logic [31:0] tx_first;
    logic [31:0] tx_credit;
    word_t       tx_data   [ALL_LINKS];
    logic [31:0] rx_valid;
    logic [31:0] rx_first;
    logic [31:0] rx_credit;
    word_t       rx_data   [ALL_LINKS];
  endclass

endpackage
