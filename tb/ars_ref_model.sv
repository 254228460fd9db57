// ============================================================================
// ars_ref_model.sv : cycle-level reference model of Hanley-ARS
// ============================================================================

package ars_model_pkg;

  import ars_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  typedef struct {
    cell_t           data;
    int              dest;
    int              accepted;
    logic [31:0]     gbytes;
    logic [3:0][1:0] order;
  } top_cell_t;

  typedef struct {
    cell_t           data;
    int              dest;
    int              accepted;
    logic [63:0]     row;
    logic [7:0][3:0] aged;
    logic [7:0]      excluded;
  } slice_cell_t;

  typedef struct {
    cell_t data;
    int    start;
    int    rot;
    int    accepted;
  } link_job_t;

  typedef struct {
    cell_t data;
    int    first_beat;
    int    accepted;
  } link_send_t;

  typedef struct {
    bit    expiry;
    int    ctx_index;
    cell_t data;
    int    enqueue;
  } queue_op_t;

  // One request of the release path, from R2's request to its last cycle
  typedef struct {
    int ctx_index;
    bit flush;
    int requested;
    int started;
    int ended;
    int cells;
    int first_expect;
    int last_expect;
  } release_record_t;

  typedef struct {
    int dest;
    int link;
    int load;
    int write_from;
  } load_report_t;

  typedef struct {
    int dest;
    int load;
    int write_at;
  } group_report_t;

  typedef struct {
    bit          due;
    bit          active;
    bit          have_row;
    int          row;
    int          read_cycle;
    logic [63:0] snapshot;
    logic [7:0]  masked;
    int          hit_cycle;
    int          hit_row;
    logic [7:0]  hit_bytes;
  } ager_t;

  // Timing choices where the specification names a stage but not the edge
  // inside it. Each is one number so that a reading can be changed in one
  // place once the RTL shows which the design takes.
  localparam int REPORT_WRITE_DELAY = 2;   // beat 7 in b, written with the header in b+2
  localparam int DEV_OUT_SLACK      = 12;  // cycles an egress cell may lead its release
  localparam int MAX_CANDIDATES     = 400;
  localparam int SEQ_SPACE          = 4096;
  localparam int LATE_FROM          = 2048;
  localparam int TIMER_MAX          = 4095;

  // ==========================================================================
  // Model
  // ==========================================================================

  class ars_ref_model;

    // ------------------------------------------------------------------------
    // Candidate bookkeeping
    // ------------------------------------------------------------------------

    bit    failed;
    string message;
    int    trace_from;
    int    trace_to;


    bit    write_landed;
    int    landed_cycle;
    string landings;

    // ------------------------------------------------------------------------
    // Time base and registers
    // ------------------------------------------------------------------------

    int         cyc;
    bit         rst_prev;
    bit         was_reset;
    bit         open;
    int         start_cycle;

    int         top_epoch_length;
    int         top_epoch_count;
    int         slice_epoch_length [SLICES];
    int         slice_epoch_count  [SLICES];
    logic [7:0] link_enable        [SLICES];
    logic [7:0] link_enable_prev1  [SLICES];
    logic [7:0] link_enable_prev2  [SLICES];
    int         hold_timeout       [SLICES];
    int         idle_timeout       [SLICES];

    int unsigned ingress_cells [PORTS];
    int unsigned egress_cells  [PORTS];
    int unsigned tx_cells      [SLICES];
    int unsigned rx_cells      [SLICES];
    int unsigned rx_drops      [SLICES];
    int unsigned flushes       [SLICES];
    int unsigned timeouts      [SLICES];
    int unsigned late_cells    [SLICES];
    int unsigned ager_races    [SLICES];
    int unsigned ager_read_races;
    int unsigned empty_expiries;
    int unsigned expiries_releasing;
    int unsigned idle_holds;

    // ------------------------------------------------------------------------
    // Top: ingress pipeline, credits, group-load tables
    // ------------------------------------------------------------------------

    top_cell_t   in_buffer [PORTS][$];
    top_cell_t   g1 [PORTS];
    bit          g1_valid [PORTS];
    bit          g1_new   [PORTS];
    top_cell_t   g2 [PORTS];
    bit          g2_valid [PORTS];
    bit          g2_new   [PORTS];
    top_cell_t   ga [PORTS];
    bit          ga_valid [PORTS];
    bit          granted  [PORTS];
    int          grant_slice [PORTS];
    int          alloc_pointer;
    int          top_credit [SLICES];
    int          top_credit_back [SLICES][$];
    int          slot_free_at [SLICES][$];
    int          credit_pending [SLICES];
    top_cell_t   cin_flight [SLICES][$];
    int          cin_arrive [SLICES][$];

    logic [63:0]   group_table [PORTS][2][TABLE_ROWS];
    ager_t         group_ager  [PORTS][2];
    bit            group_port_used [PORTS][2];
    group_report_t group_reports [SLICES][$];

    // ------------------------------------------------------------------------
    // Slices: link select, transmit links, load tables
    // ------------------------------------------------------------------------

    logic [63:0]  load_table [SLICES][4][TABLE_ROWS];
    int           boundaries [SLICES];
    int           report_epoch [SLICES][4][TABLE_ROWS][LINKS];
    int           ahead_seen [SLICES][4][TABLE_ROWS][LINKS];
    int unsigned  ages_ahead_one [SLICES];
    int unsigned  ages_ahead_two [SLICES];
    ager_t        load_ager  [SLICES][4];
    bit           load_port_used [SLICES][4];
    load_report_t report_queue [SLICES][$];

    slice_cell_t cin_queue [SLICES][$];
    slice_cell_t s1 [SLICES];
    bit          s1_valid [SLICES];
    bit          s1_new   [SLICES];
    slice_cell_t s2 [SLICES];
    bit          s2_valid [SLICES];
    bit          s2_new   [SLICES];
    slice_cell_t s3 [SLICES];
    bit          s3_valid [SLICES];
    bit          s3_new   [SLICES];
    bit          s3_chose [SLICES];
    int          depth  [SLICES][LINKS];
    int          rotate [SLICES];
    int          earliest [SLICES][LINKS];

    bit          s2_last_valid [SLICES];
    int          s2_last_dest  [SLICES];
    int          s2_last_load  [SLICES];
    int          refresh_dest  [SLICES];
    bit          refresh_read  [SLICES];
    logic [63:0] refresh_row   [SLICES];
    int          refresh_load  [SLICES];

    link_job_t   link_jobs  [ALL_LINKS][$];
    link_send_t  link_sends [ALL_LINKS][$];
    int          tx_credit  [ALL_LINKS];
    int          tx_credit_due [ALL_LINKS][$];
    int          tx_credit_zero [ALL_LINKS];
    int          tx_credit_zero_to [ALL_LINKS];
    int          link_free_at  [ALL_LINKS];

    // ------------------------------------------------------------------------
    // Slices: receive framing, credits, header queue, reorder
    // ------------------------------------------------------------------------

    bit          frame_busy  [ALL_LINKS];
    int          frame_beats [ALL_LINKS];
    cell_t       frame_cell  [ALL_LINKS];
    int          outstanding [ALL_LINKS];
    int          outstanding_hist [3][ALL_LINKS];
    bit          pulse_hist [3][ALL_LINKS];
    bit          restart_hist [3][ALL_LINKS];
    int          grant_last [SLICES];

    queue_op_t   header_wait [SLICES][$];
    queue_op_t   header_queue [SLICES][$];
    queue_op_t   expiry_fired [SLICES][$];

    // Operation path
    queue_op_t   r0_op [SLICES];
    queue_op_t   r1_op [SLICES];
    queue_op_t   r2_op [SLICES];
    bit          r0_valid [SLICES];
    bit          r1_valid [SLICES];
    bit          r2_valid [SLICES];
    bit          r2_waiting [SLICES];
    bit          r2_at_cap [SLICES];

    // Contexts; held cells by context and whole sequence number
    bit          ctx_valid     [SLICES][CONTEXTS];
    int          ctx_source    [SLICES][CONTEXTS];
    int          ctx_dest      [SLICES][CONTEXTS];
    int          ctx_expect    [SLICES][CONTEXTS];
    int          ctx_count     [SLICES][CONTEXTS];
    bit          ctx_releasing [SLICES][CONTEXTS];
    bit          ctx_pending   [SLICES][CONTEXTS];
    bit          ctx_expired   [SLICES][CONTEXTS];
    int          ctx_timer     [SLICES][CONTEXTS];
    bit          ctx_restart   [SLICES][CONTEXTS];
    bit          ctx_touch     [SLICES][CONTEXTS];
    int          ctx_hold_start [SLICES][CONTEXTS];
    cell_t       held_at       [SLICES][int];
    int          held_total    [SLICES];
    bit          cap_victim    [SLICES][CONTEXTS];
    int          candidate     [SLICES][2];

    // Release path
    int          request_ctx   [SLICES][$];
    bit          request_flush [SLICES][$];
    int          request_rec   [SLICES][$];
    bit          x1_valid [SLICES];
    bit          x1_flush [SLICES];
    bit          x1_lead  [SLICES];
    int          x1_ctx   [SLICES];
    int          x1_rec   [SLICES];
    release_record_t releases [SLICES][$];

    // Egress queue, egress read and cout credits
    cell_t       egress_queue [SLICES][$];
    bit          egress_read_valid [SLICES];
    cell_t       egress_read_cell  [SLICES];
    bit          egress_wait [SLICES];
    int          egress_credit [SLICES];
    int          egress_credit_back [SLICES][$];
    cell_t       expect_out  [SLICES][$];
    cell_t       early_out   [SLICES][$];
    int          early_at    [SLICES][$];

    // Events that cases look for
    int unsigned cap_waits      [SLICES];
    int unsigned first_waits    [SLICES];
    int unsigned joins          [SLICES];
    int unsigned duplicates     [SLICES];
    int unsigned passed_numbers [SLICES];
    int unsigned idle_kept      [SLICES];
    int unsigned egress_waits   [SLICES];
    int unsigned expiries_held_off [SLICES];
    int unsigned expiries_restarted [SLICES];
    int unsigned forwards       [SLICES];
    int          last_hold_key  [SLICES];
    int          last_hold_cycle [SLICES];

    // ========================================================================
    // Construction, copy, failure
    // ========================================================================

    function new();
      failed       = 0;
      message      = "";
      trace_from   = 1 << 30;
      trace_to     = 0;


      write_landed = 0;
      landed_cycle = -1;
      landings     = "";
      rst_prev     = 0;
      was_reset    = 0;
      reset_state();
    endfunction

    function ars_ref_model clone();
      ars_ref_model copy;
      copy = new this;
      return copy;
    endfunction

    function bit tracing();
      return cyc >= trace_from && cyc <= trace_to;
    endfunction

    function void fail(string text);
      if (!failed) begin
        failed  = 1;
        message = $sformatf("cycle %0d (S+%0d): %s", cyc, cyc - start_cycle, text);
      end
    endfunction

    // ========================================================================
    // Reset
    // ========================================================================

    function void reset_state();
      open             = 0;
      start_cycle      = 0;
      top_epoch_length = MIN_EPOCH;
      top_epoch_count  = 0;
      alloc_pointer    = 0;
      for (int i = 0; i < PORTS; i++) begin
        in_buffer[i].delete();
        g1_valid[i]      = 0;
        g1_new[i]        = 0;
        g2_valid[i]      = 0;
        g2_new[i]        = 0;
        ga_valid[i]      = 0;
        granted[i]       = 0;
        ingress_cells[i] = 0;
        egress_cells[i]  = 0;
        for (int m = 0; m < 2; m++) begin
          group_ager[i][m] = '{default: '0};
          for (int r = 0; r < TABLE_ROWS; r++) group_table[i][m][r] = '0;
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        slice_epoch_length[s] = MIN_EPOCH;
        slice_epoch_count[s]  = 0;
        link_enable[s]        = 8'hff;
        link_enable_prev1[s]  = 8'hff;
        link_enable_prev2[s]  = 8'hff;
        hold_timeout[s]       = 1024;
        idle_timeout[s]       = 4095;
        tx_cells[s]           = 0;
        rx_cells[s]           = 0;
        rx_drops[s]           = 0;
        flushes[s]            = 0;
        timeouts[s]           = 0;
        late_cells[s]         = 0;
        ager_races[s]         = 0;
        ager_read_races       = 0;
        empty_expiries        = 0;
        expiries_releasing    = 0;
        idle_holds            = 0;
        cap_waits[s]          = 0;
        first_waits[s]        = 0;
        joins[s]              = 0;
        duplicates[s]         = 0;
        passed_numbers[s]     = 0;
        idle_kept[s]          = 0;
        egress_waits[s]       = 0;
        expiries_held_off[s]  = 0;
        expiries_restarted[s] = 0;
        forwards[s]           = 0;
        last_hold_key[s]      = -1;
        last_hold_cycle[s]    = -1;
        boundaries[s]         = 0;
        ages_ahead_one[s]     = 0;
        ages_ahead_two[s]     = 0;
        top_credit[s]         = TX_SLOTS;
        top_credit_back[s].delete();
        slot_free_at[s].delete();
        credit_pending[s]     = 0;
        cin_flight[s].delete();
        cin_arrive[s].delete();
        group_reports[s].delete();
        report_queue[s].delete();
        cin_queue[s].delete();
        s1_valid[s]           = 0;
        s1_new[s]             = 0;
        s2_valid[s]           = 0;
        s2_new[s]             = 0;
        s3_valid[s]           = 0;
        s3_new[s]             = 0;
        s3_chose[s]           = 0;
        rotate[s]             = 0;
        s2_last_valid[s]      = 0;
        refresh_dest[s]       = 0;
        refresh_read[s]       = 0;
        for (int L = 0; L < LINKS; L++) begin
          depth[s][L]    = 0;
          earliest[s][L] = 0;
        end
        for (int m = 0; m < 4; m++) begin
          load_ager[s][m] = '{default: '0};
          for (int r = 0; r < TABLE_ROWS; r++) begin
            load_table[s][m][r] = '0;
            for (int L = 0; L < LINKS; L++) begin
              report_epoch[s][m][r][L] = 0;
              ahead_seen[s][m][r][L]   = 0;
            end
          end
        end
        header_wait[s].delete();
        header_queue[s].delete();
        expiry_fired[s].delete();
        r0_valid[s]   = 0;
        r1_valid[s]   = 0;
        r2_valid[s]   = 0;
        r2_waiting[s] = 0;
        r2_at_cap[s]  = 0;
        for (int c = 0; c < CONTEXTS; c++) begin
          ctx_valid[s][c]      = 0;
          ctx_count[s][c]      = 0;
          ctx_releasing[s][c]  = 0;
          ctx_pending[s][c]    = 0;
          ctx_expired[s][c]    = 0;
          ctx_timer[s][c]      = 0;
          ctx_restart[s][c]    = 0;
          ctx_touch[s][c]      = 0;
          cap_victim[s][c]     = 0;
        end
        held_at[s].delete();
        held_total[s]   = 0;
        candidate[s][0] = -1;
        candidate[s][1] = -1;
        request_ctx[s].delete();
        request_flush[s].delete();
        request_rec[s].delete();
        x1_valid[s] = 0;
        releases[s].delete();
        egress_queue[s].delete();
        egress_read_valid[s] = 0;
        egress_wait[s]       = 0;
        egress_credit[s]     = EGRESS_CREDITS;
        grant_last[s]        = LINKS - 1;
        egress_credit_back[s].delete();
        expect_out[s].delete();
        early_out[s].delete();
        early_at[s].delete();
      end
      for (int l = 0; l < ALL_LINKS; l++) begin
        link_jobs[l].delete();
        link_sends[l].delete();
        tx_credit[l] = 0;
        tx_credit_due[l].delete();
        tx_credit_zero[l]    = -1;
        tx_credit_zero_to[l] = -1;
        link_free_at[l] = 0;
        frame_busy[l]   = 0;
        frame_beats[l]  = 0;
        outstanding[l]  = 0;
        for (int h = 0; h < 3; h++) begin
          outstanding_hist[h][l] = 0;
          pulse_hist[h][l]       = 0;
          restart_hist[h][l]     = 0;
        end
      end
    endfunction

    // ========================================================================
    // Register ring
    // ========================================================================

    function void apply_write(int node, int addr, logic [31:0] data);
      int s;
      if (node == 0) begin
        if (addr == TOP_EPOCH_LENGTH)
          top_epoch_length = (data[15:0] < MIN_EPOCH) ? MIN_EPOCH : int'(data[15:0]);
        return;
      end
      s = node - 1;
      case (addr)
        SL_LINK_ENABLE:  link_enable[s] = data[7:0];
        SL_EPOCH_LENGTH: slice_epoch_length[s] = (data[15:0] < MIN_EPOCH) ? MIN_EPOCH : int'(data[15:0]);
        SL_HOLD_TIMEOUT: hold_timeout[s] = (data[11:0] == 0) ? 1 : int'(data[11:0]);
        SL_IDLE_TIMEOUT: idle_timeout[s] = (data[11:0] == 0) ? 1 : int'(data[11:0]);
        default: ;
      endcase
    endfunction

    // Value a read of this cycle returns; 0 when the node holds no such
    // register. SCRATCH is kept by the bench.
    function bit read_register(int node, int addr, output logic [31:0] value);
      int s;
      value = '0;
      if (node == 0) begin
        if (addr == TOP_STATUS) begin
          value[0] = open;
          for (int t = 0; t < SLICES; t++) value[4 + t] = open && (link_enable_prev1[t] != 0);
          return 1;
        end
        if (addr == TOP_EPOCH_LENGTH) begin
          value = top_epoch_length;
          return 1;
        end
        if (addr >= TOP_INGRESS && addr < TOP_INGRESS + PORTS) begin
          value = ingress_cells[addr - TOP_INGRESS];
          return 1;
        end
        if (addr >= TOP_EGRESS && addr < TOP_EGRESS + PORTS) begin
          value = egress_cells[addr - TOP_EGRESS];
          return 1;
        end
        return (addr == TOP_SCRATCH);
      end
      s = node - 1;
      case (addr)
        SL_STATUS: begin
          value[0] = open;
          value[1] = !open || (link_enable_prev1[s] == 0);
        end
        SL_LINK_ENABLE:  value = link_enable[s];
        SL_EPOCH_LENGTH: value = slice_epoch_length[s];
        SL_HOLD_TIMEOUT: value = hold_timeout[s];
        SL_IDLE_TIMEOUT: value = idle_timeout[s];
        SL_TX_CELLS:     value = tx_cells[s];
        SL_RX_CELLS:     value = rx_cells[s];
        SL_RX_DROPS:     value = rx_drops[s];
        SL_FLUSHES:      value = flushes[s];
        SL_TIMEOUTS:     value = timeouts[s];
        SL_LATE_CELLS:   value = late_cells[s];
        default:         return 0;
      endcase
      return 1;
    endfunction

    // ========================================================================
    // Landing probes
    // ========================================================================

    // A load report in the header of a cell whose beat 7 is in cycle b
    function int probe_report_cycle(int beat7_cycle);
      return beat7_cycle + REPORT_WRITE_DELAY;
    endfunction

    // A group-load report at slice s's gload port in cycle x
    function int probe_group_cycle(int s, int x);
      int w;
      w = x + 1;
      while (((w - start_cycle) % 4) != s) w++;
      return w;
    endfunction

    // ========================================================================
    // One core cycle
    // ========================================================================

    function void step(ars_obs o);
      cyc = int'(o.cycle);
      if (o.rst) begin
        // The cycle in which the reset falls still shows the old state
        if (!rst_prev && open) run_cycle(o);
        else if (rst_prev) check_closed(o);
        reset_state();
        rst_prev  = 1;
        was_reset = 1;
        return;
      end
      rst_prev = 0;
      if (!open) begin
        if (!was_reset) return;
        if (!o.in_ready[0]) begin
          check_closed(o);
          shift_codes(o);
          return;
        end
        open        = 1;
        start_cycle = cyc;
        for (int i = 1; i < PORTS; i++)
          if (!o.in_ready[i]) fail($sformatf("dev_in%0d_ready low in cycle S", i));
      end
      run_cycle(o);
    endfunction

    // Ports while the core is in reset and until cycle S
    function void check_closed(ars_obs o);
      for (int i = 0; i < PORTS; i++) begin
        if (o.in_ready[i])  fail($sformatf("dev_in%0d_ready high before cycle S", i));
        if (o.out_valid[i]) fail($sformatf("dev_out%0d_valid high before cycle S", i));
      end
      if (o.tx_first != '1 || o.tx_valid != '0)
        fail($sformatf("lnk_tx not sending the restart code before cycle S (first %h valid %h)",
                       o.tx_first, o.tx_valid));
      if (o.rx_credit != '0)
        fail($sformatf("lnk_rx_credit %h before cycle S", o.rx_credit));
      for (int l = 0; l < ALL_LINKS; l++)
        if (o.tx_data[l] != '0)
          fail($sformatf("link %0d: lnk_tx_data %h with lnk_tx_valid low before cycle S", l, o.tx_data[l]));
    endfunction

    // The receive side sees restart codes before cycle S, and a code in
    // S-1 passes its link over in S. Other beats before S are ignored.
    function void shift_codes(ars_obs o);
      for (int h = 2; h > 0; h--)
        for (int l = 0; l < ALL_LINKS; l++) restart_hist[h][l] = restart_hist[h-1][l];
      for (int l = 0; l < ALL_LINKS; l++) restart_hist[0][l] = o.rx_first[l] && !o.rx_valid[l];
    endfunction

    function void run_cycle(ars_obs o);
      int k;
      k = cyc - start_cycle;
      begin_cycle();
      top_decide();
      for (int s = 0; s < SLICES; s++) slice_decide(s, k);
      top_write();
      for (int s = 0; s < SLICES; s++) slice_write(s);
      check_links(o);
      take_ingress(o);
      take_receive(o);
      for (int s = 0; s < SLICES; s++) reorder_step(s);
      check_egress(o);
      top_advance();
      for (int s = 0; s < SLICES; s++) slice_advance(s);
      end_cycle();
    endfunction

    // ========================================================================
    // Start of cycle: credits, epochs, timers
    // ========================================================================

    function void begin_cycle();
      for (int s = 0; s < SLICES; s++) begin
        while (top_credit_back[s].size() != 0 && top_credit_back[s][0] <= cyc) begin
          void'(top_credit_back[s].pop_front());
          top_credit[s]++;
        end
        while (egress_credit_back[s].size() != 0 && egress_credit_back[s][0] <= cyc) begin
          void'(egress_credit_back[s].pop_front());
          egress_credit[s]++;
        end

        // One cin_credit pulse per cycle: slots freed in one cycle by two
        // links leave one pulse each, in following cycles
        while (slot_free_at[s].size() != 0 && slot_free_at[s][0] <= cyc) begin
          void'(slot_free_at[s].pop_front());
          credit_pending[s]++;
        end
        if (credit_pending[s] != 0) begin
          credit_pending[s]--;
          top_credit_back[s].push_back(cyc + 2);
        end
      end
      for (int l = 0; l < ALL_LINKS; l++) begin
        if (cyc >= tx_credit_zero[l] && cyc <= tx_credit_zero_to[l]) tx_credit[l] = 0;
        while (tx_credit_due[l].size() != 0 && tx_credit_due[l][0] <= cyc) begin
          void'(tx_credit_due[l].pop_front());
          tx_credit[l]++;
        end
      end
    endfunction

    // ========================================================================
    // Top: ranking, allocation, group-load lookup
    // ========================================================================

    function void top_decide();
      bit   taken [SLICES];
      bit   usable [SLICES];
      int   value [SLICES];
      bit   lookup [PORTS][2];
      int   p;
      int   d;

      for (int s = 0; s < SLICES; s++) begin
        taken[s]  = 0;
        usable[s] = (cyc - 1 >= start_cycle) && (link_enable_prev2[s] != 0);
      end

      // G2 ranking in the cell's first cycle there
      for (int i = 0; i < PORTS; i++) begin
        if (g2_valid[i] && g2_new[i]) begin
          int list [SLICES];
          for (int s = 0; s < SLICES; s++)
            value[s] = aged_load(g2[i].gbytes[8*s +: 8]) + (TX_SLOTS - top_credit[s]);
          for (int j = 0; j < SLICES; j++) list[j] = (i + j) % SLICES;
          for (int a = 1; a < SLICES; a++)
            for (int b = a; b > 0 && value[list[b]] < value[list[b-1]]; b--) begin
              int t;
              t         = list[b];
              list[b]   = list[b-1];
              list[b-1] = t;
            end
          for (int j = 0; j < SLICES; j++) g2[i].order[j] = list[j][1:0];
          g2_new[i] = 0;
          if (tracing())
            $display("model %0d: G2 port %0d cell %08h dest %0d values %0d %0d %0d %0d credits %0d %0d %0d %0d order %0d %0d %0d %0d",
                     cyc, i, cell_tag(g2[i].data), g2[i].dest, value[0], value[1], value[2], value[3],
                     top_credit[0], top_credit[1], top_credit[2], top_credit[3], list[0], list[1], list[2], list[3]);
        end
      end

      // A: rotating port order
      for (int j = 0; j < PORTS; j++) begin
        p = (alloc_pointer + j) % PORTS;
        granted[p] = 0;
        if (!ga_valid[p]) continue;
        for (int r = 0; r < SLICES; r++) begin
          int s;
          s = ga[p].order[r];
          if (taken[s] || top_credit[s] < 1 || !usable[s]) continue;
          taken[s]       = 1;
          granted[p]     = 1;
          grant_slice[p] = s;
          if (tracing())
            $display("model %0d: A port %0d cell %08h to slice %0d (pointer %0d)", cyc, p, cell_tag(ga[p].data), s,
                     alloc_pointer);
          break;
        end
      end

      // G1 lookup in the cell's first cycle there
      for (int i = 0; i < PORTS; i++) begin
        lookup[i][0] = 0;
        lookup[i][1] = 0;
        if (g1_valid[i] && g1_new[i]) begin
          logic [63:0] row;
          d   = g1[i].dest;
          row = group_table[i][d >> 8][(d >> 1) & 127];
          g1[i].gbytes = (d & 1) ? row[63:32] : row[31:0];
          lookup[i][d >> 8] = 1;
          g1_new[i] = 0;
        end
      end

      for (int i = 0; i < PORTS; i++)
        for (int m = 0; m < 2; m++) group_port_used[i][m] = lookup[i][m];
    endfunction

    // ========================================================================
    // Slice: select loop, link starts, lookups, reports
    // ========================================================================

    function void slice_decide(int s, int k);
      bit          used [4];
      logic [7:0]  excluded;
      int          d;

      for (int m = 0; m < 4; m++) used[m] = 0;

      // S3
      s3_chose[s] = 0;
      if (s3_valid[s]) begin
        int best;
        int best_value;
        excluded = s3_new[s] ? s3[s].excluded : ~link_enable_prev1[s];
        s3_new[s] = 0;
        best       = -1;
        best_value = 1 << 30;
        for (int j = 0; j < LINKS; j++) begin
          int L;
          int v;
          L = (rotate[s] + j) % LINKS;
          if (excluded[L]) continue;
          v = depth[s][L] + int'(s3[s].aged[L]);
          if (v < best_value) begin
            best       = L;
            best_value = v;
          end
        end
        if (best >= 0) begin
          link_job_t job;
          int        start;
          start                 = (cyc + 2 > earliest[s][best]) ? cyc + 2 : earliest[s][best];
          job.data              = s3[s].data;
          job.start             = start;
          job.rot               = (start + best) % 8;
          job.accepted          = s3[s].accepted;
          earliest[s][best]     = start + 8;
          link_jobs[s*LINKS + best].push_back(job);
          depth[s][best]++;
          rotate[s]   = (best + 1) % LINKS;
          s3_chose[s] = 1;
          if (tracing())
            $display("model %0d: S3 slice %0d cell %08h link %0d start %0d rot %0d aged %h depth %0d",
                     cyc, s, cell_tag(job.data), best, start, job.rot, s3[s].aged, depth[s][best] - 1);
        end
      end

      // Link starts
      for (int L = 0; L < LINKS; L++) begin
        int l;
        l = s*LINKS + L;
        if (link_jobs[l].size() == 0) continue;
        if (cyc < link_jobs[l][0].start) continue;
        if (((cyc + L) % 8) != link_jobs[l][0].rot) continue;
        if (tx_credit[l] < 1 || cyc < link_free_at[l]) continue;
        begin
          link_send_t send;
          send.data       = link_jobs[l][0].data;
          send.first_beat = cyc + 2;
          send.accepted   = link_jobs[l][0].accepted;
          link_sends[l].push_back(send);
          void'(link_jobs[l].pop_front());
          tx_credit[l]--;
          depth[s][L]--;
          link_free_at[l] = cyc + 8;
          tx_cells[s]++;
          slot_free_at[s].push_back(cyc + 8);
        end
      end

      // S1 lookup in the cell's first cycle there
      if (s1_valid[s] && s1_new[s]) begin
        d = s1[s].dest;
        s1[s].row = load_table[s][d >> 7][d & 127];
        used[d >> 7] = 1;
        s1_new[s] = 0;
        if (tracing()) $display("model %0d: S1 slice %0d cell %08h dest %0d row %h", cyc, s, cell_tag(s1[s].data), d, s1[s].row);
      end

      // Refresh reader
      if ((k % 8) == 3) begin
        d = refresh_dest[s];
        refresh_read[s] = !used[d >> 7];
        if (refresh_read[s]) begin
          refresh_row[s] = load_table[s][d >> 7][d & 127];
          used[d >> 7]   = 1;
        end
      end

      for (int m = 0; m < 4; m++) load_port_used[s][m] = used[m];

      // S2 in the cell's first cycle there
      if (s2_valid[s] && s2_new[s]) begin
        for (int L = 0; L < LINKS; L++)
          s2[s].aged[L] = link_enable[s][L] ? 4'(aged_load(s2[s].row[8*L +: 8])) : 4'd15;
        s2[s].excluded = ~link_enable[s];
        s2_new[s] = 0;
      end

      // Group-load reports
      if ((k % 8) == 1 && s2_last_valid[s])
        send_group_report(s, s2_last_dest[s], s2_last_load[s]);
      if ((k % 8) == 4)
        refresh_load[s] = least_enabled(s, refresh_row[s]);
      if ((k % 8) == 5 && refresh_read[s]) begin
        send_group_report(s, refresh_dest[s], refresh_load[s]);
        refresh_dest[s] = (refresh_dest[s] + 1) % 512;
      end

      s2_last_valid[s] = s2_valid[s];
      if (s2_valid[s]) begin
        int least;
        least = 15;
        for (int L = 0; L < LINKS; L++)
          if (int'(s2[s].aged[L]) < least) least = int'(s2[s].aged[L]);
        s2_last_dest[s] = s2[s].dest;
        s2_last_load[s] = least;
      end
    endfunction

    function int least_enabled(int s, logic [63:0] row);
      int least;
      least = 15;
      for (int L = 0; L < LINKS; L++)
        if (link_enable[s][L] && aged_load(row[8*L +: 8]) < least) least = aged_load(row[8*L +: 8]);
      return least;
    endfunction

    function void send_group_report(int s, int dest, int load);
      group_report_t r;
      r.dest     = dest;
      r.load     = load;
      r.write_at = probe_group_cycle(s, cyc);
      group_reports[s].push_back(r);
    endfunction

    // ========================================================================
    // Table writes: reports, then ager write-backs
    // ========================================================================

    function void top_write();
      bit written [2];
      written[0] = 0;
      written[1] = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (group_reports[s].size() == 0 || group_reports[s][0].write_at != cyc) continue;
        begin
          group_report_t r;
          int            m;
          int            row;
          int            b;
          r   = group_reports[s].pop_front();
          m   = r.dest >> 8;
          row = (r.dest >> 1) & 127;
          b   = 4*(r.dest & 1) + s;
          written[m] = 1;
          for (int i = 0; i < PORTS; i++) begin
            group_table[i][m][row][8*b +: 8] = {4'd0, 4'(r.load)};
            ager_mask(group_ager[i][m], row, b, s);
          end
        end
      end
      for (int i = 0; i < PORTS; i++)
        for (int m = 0; m < 2; m++)
          void'(ager_step(group_ager[i][m], !group_port_used[i][m], written[m], group_table[i][m],
                          tracing() ? $sformatf("group copy %0d macro %0d", i, m) : ""));
    endfunction

    function void slice_write(int s);
      bit written [4];
      for (int m = 0; m < 4; m++) written[m] = 0;
      if (report_queue[s].size() != 0 && report_queue[s][0].write_from <= cyc) begin
        load_report_t r;
        int           m;
        r = report_queue[s].pop_front();
        m = r.dest >> 7;
        load_table[s][m][r.dest & 127][8*r.link +: 8] = {4'd0, 4'(r.load)};
        report_epoch[s][m][r.dest & 127][r.link] = boundaries[s];
        ahead_seen[s][m][r.dest & 127][r.link]   = 0;
        if (tracing()) $display("model %0d: report slice %0d dest %0d link %0d load %0d (queued from %0d, %0d behind)", cyc, s, r.dest, r.link, r.load, r.write_from, report_queue[s].size());
        ager_mask(load_ager[s][m], r.dest & 127, r.link, s);
        written[m] = 1;
      end
      for (int m = 0; m < 4; m++) begin
        int row;
        row = ager_step(load_ager[s][m], !load_port_used[s][m], written[m], load_table[s][m],
                        tracing() ? $sformatf("slice %0d macro %0d", s, m) : "");
        if (row >= 0) age_bound(s, m, row);
      end
    endfunction

    // An age may run ahead of the boundaries since its report: by one when
    // the sweep reaches the row after the report (L1), by two when a late
    // sweep and the one owed behind it both do (L2), never by more
    function void age_bound(int s, int m, int row);
      for (int L = 0; L < LINKS; L++) begin
        int age;
        int ahead;
        if (load_ager[s][m].masked[L]) continue;
        age   = int'(load_table[s][m][row][8*L+4 +: 4]);
        ahead = age - (boundaries[s] - report_epoch[s][m][row][L]);
        if (ahead < 1) continue;
        if (ahead > 2) fail($sformatf("slice %0d macro %0d row %0d link %0d: age %0d, %0d boundaries since its report",
                                      s, m, row, L, age, boundaries[s] - report_epoch[s][m][row][L]));
        if (ahead == 1) ages_ahead_one[s]++;
        else ages_ahead_two[s]++;
        if (ahead > ahead_seen[s][m][row][L]) ahead_seen[s][m][row][L] = ahead;
      end
    endfunction

    // ========================================================================
    // Ager of one macro
    // ========================================================================

    // One cycle of one macro's ager, after this cycle's report write. A
    // write-back waits for a cycle in which no report writes the macro, and
    // the next row is read only from the cycle after it, so a free macro
    // ages a row every two cycles. A report in the read cycle is masked.
    function int ager_step(ref ager_t a, input bit port_free, input bit report_hit,
                           ref logic [63:0] rows [TABLE_ROWS], input string who);
      int wrote_row;
      wrote_row = -1;
      if (a.have_row && a.read_cycle < cyc && !report_hit) begin
        logic [63:0] value;
        wrote_row = a.row;
        value = rows[a.row];
        for (int b = 0; b < 8; b++)
          if (!a.masked[b]) value[8*b +: 8] = aged_entry(a.snapshot[8*b +: 8]);
        if (tracing() && value != rows[a.row])
          $display("model %0d: ager of %s writes row %0d (read in %0d) %h -> %h", cyc, who, a.row, a.read_cycle,
                   rows[a.row], value);
        rows[a.row] = value;
        a.have_row  = 0;
        a.row++;
        if (a.row == TABLE_ROWS) a.active = 0;
      end
      if (a.have_row || wrote_row >= 0) return wrote_row;
      if (!a.active) begin
        if (!a.due) return -1;
        a.active = 1;
        a.due    = 0;
        a.row    = 0;
      end
      if (!port_free) return -1;
      a.snapshot   = rows[a.row];
      a.masked     = '0;
      a.have_row   = 1;
      a.read_cycle = cyc;
      if (report_hit && a.hit_cycle == cyc && a.hit_row == a.row) begin
        a.masked = a.hit_bytes;
        ager_read_races++;
      end
      return -1;
    endfunction

    function void ager_mask(ref ager_t a, input int row, input int b, input int s);
      if (a.hit_cycle != cyc) a.hit_bytes = '0;
      a.hit_cycle    = cyc;
      a.hit_row      = row;
      a.hit_bytes[b] = 1;
      if (a.have_row && a.row == row) begin
        a.masked[b] = 1;
        ager_races[s]++;
      end
    endfunction

    // ========================================================================
    // Link transmit check, beat by beat
    // ========================================================================

    function void check_links(ars_obs o);
      for (int l = 0; l < ALL_LINKS; l++) begin
        bit    valid;
        bit    first;
        word_t data;
        valid = 0;
        first = 0;
        data  = '0;
        while (link_sends[l].size() != 0 && link_sends[l][0].first_beat + 7 < cyc)
          void'(link_sends[l].pop_front());
        if (link_sends[l].size() != 0 && link_sends[l][0].first_beat <= cyc) begin
          int b;
          b     = cyc - link_sends[l][0].first_beat;
          valid = 1;
          first = (b == 0);
          data  = cell_word(link_sends[l][0].data, b);
        end
        if (tracing() && o.tx_valid[l] && o.tx_first[l])
          $display("model %0d: link %0d starts header %h%s; model expects %s", cyc, l, o.tx_data[l],
                   where_is(o.tx_data[l]), (valid && first) ? $sformatf("%08h", cell_tag(link_sends[l][0].data)) : "none");
        if (o.tx_valid[l] == valid && o.tx_first[l] == first && o.tx_data[l] == data)
          continue;
        if (valid && first)
          fail($sformatf("link %0d: expected beat 0 of cell %08h (accepted in %0d), saw valid %0d first %0d tag %08h%s",
                         l, cell_tag(link_sends[l][0].data), link_sends[l][0].accepted,
                         o.tx_valid[l], o.tx_first[l], o.tx_data[l][63:32], where_is(o.tx_data[l])));
        else if (valid)
          fail($sformatf("link %0d: beat %0d of cell %08h wrong (valid %0d first %0d data %h, expected %h)",
                         l, cyc - link_sends[l][0].first_beat, cell_tag(link_sends[l][0].data),
                         o.tx_valid[l], o.tx_first[l], o.tx_data[l], data));
        else if (!o.tx_valid[l] && !o.tx_first[l])
          fail($sformatf("link %0d: idle with data %h, not zero", l, o.tx_data[l]));
        else
          fail($sformatf("link %0d: expected idle, saw valid %0d first %0d header %h%s",
                         l, o.tx_valid[l], o.tx_first[l], o.tx_data[l], where_is(o.tx_data[l])));
      end
    endfunction

    // Where the model has a cell whose header matches, for the message
    function string where_is(word_t header);
      for (int l = 0; l < ALL_LINKS; l++) begin
        foreach (link_jobs[l][j])
          if (cell_word(link_jobs[l][j].data, 0) == header)
            return $sformatf(" (model: cell %08h queued on link %0d, start %0d, rotation %0d, credits %0d)",
                             cell_tag(link_jobs[l][j].data),
                             l, link_jobs[l][j].start, link_jobs[l][j].rot, tx_credit[l]);
        foreach (link_sends[l][j])
          if (cell_word(link_sends[l][j].data, 0) == header)
            return $sformatf(" (model: cell %08h, sending on link %0d from %0d)", cell_tag(link_sends[l][j].data), l,
                             link_sends[l][j].first_beat);
      end
      for (int s = 0; s < SLICES; s++) begin
        if (s3_valid[s] && cell_word(s3[s].data, 0) == header) return $sformatf(" (model: in S3 of slice %0d)", s);
        if (s2_valid[s] && cell_word(s2[s].data, 0) == header) return $sformatf(" (model: in S2 of slice %0d)", s);
        if (s1_valid[s] && cell_word(s1[s].data, 0) == header) return $sformatf(" (model: in S1 of slice %0d)", s);
        foreach (cin_queue[s][j])
          if (cell_word(cin_queue[s][j].data, 0) == header) return $sformatf(" (model: at cin of slice %0d)", s);
        foreach (cin_flight[s][j])
          if (cell_word(cin_flight[s][j].data, 0) == header) return $sformatf(" (model: granted to slice %0d)", s);
      end
      for (int i = 0; i < PORTS; i++) begin
        if (ga_valid[i] && cell_word(ga[i].data, 0) == header) return $sformatf(" (model: in A of port %0d)", i);
        if (g2_valid[i] && cell_word(g2[i].data, 0) == header) return $sformatf(" (model: in G2 of port %0d)", i);
        if (g1_valid[i] && cell_word(g1[i].data, 0) == header) return $sformatf(" (model: in G1 of port %0d)", i);
      end
      return "";
    endfunction

    // ========================================================================
    // Ingress transfers and link credits
    // ========================================================================

    function void take_ingress(ars_obs o);
      for (int i = 0; i < PORTS; i++) begin
        if (o.in_valid[i] && o.in_ready[i]) begin
          top_cell_t c;
          c.data     = o.in_data[i];
          c.dest     = cell_dest(o.in_data[i]);
          c.accepted = cyc;
          c.gbytes   = '0;
          c.order    = '0;
          in_buffer[i].push_back(c);
          ingress_cells[i]++;
          if (tracing()) $display("model %0d: accept port %0d cell %08h dest %0d", cyc, i, cell_tag(c.data), c.dest);
        end
      end
      for (int l = 0; l < ALL_LINKS; l++)
        if (o.tx_credit[l]) tx_credit_due[l].push_back(cyc + 2);
    endfunction

    // ========================================================================
    // Receive: framing, credits, header and report queues
    // ========================================================================

    function void take_receive(ars_obs o);
      int pulses [SLICES];
      for (int s = 0; s < SLICES; s++) pulses[s] = 0;
      for (int l = 0; l < ALL_LINKS; l++)
        if (o.rx_credit[l]) check_credit_choice(l, o);

      for (int l = 0; l < ALL_LINKS; l++) begin
        int s;
        s = l / LINKS;
        if (o.rx_first[l] && !o.rx_valid[l]) begin
          if (frame_busy[l]) rx_drops[s]++;
          frame_busy[l]     = 0;
          outstanding[l]    = 0;
          // Each cycle of the code zeroes the credits two cycles later
          if (tx_credit_zero_to[l] < cyc + 1) tx_credit_zero[l] = cyc + 2;
          tx_credit_zero_to[l] = cyc + 2;
          while (tx_credit_due[l].size() != 0 && tx_credit_due[l][$] >= cyc + 2) void'(tx_credit_due[l].pop_back());
        end
        else if (o.rx_valid[l] && o.rx_first[l] && outstanding[l] < 1) begin
          // No credit outstanding: the cell is dropped and counted
          if (frame_busy[l]) rx_drops[s]++;
          rx_drops[s]++;
          frame_busy[l] = 0;
        end
        else if (o.rx_valid[l] && o.rx_first[l]) begin
          if (frame_busy[l]) rx_drops[s]++;
          outstanding[l]--;
          frame_busy[l]  = 1;
          frame_beats[l] = 1;
          frame_cell[l]  = '0;
          frame_cell[l][63:0] = o.rx_data[l];
        end
        else if (!o.rx_valid[l] && frame_busy[l]) begin
          frame_busy[l] = 0;
          rx_drops[s]++;
        end
        else if (o.rx_valid[l] && frame_busy[l]) begin
          frame_cell[l][64*frame_beats[l] +: 64] = o.rx_data[l];
          frame_beats[l]++;
          if (frame_beats[l] == 8) begin
            queue_op_t op;
            frame_busy[l] = 0;
            rx_cells[s]++;
            op.expiry  = 0;
            op.ctx_index  = -1;
            op.data    = frame_cell[l];
            op.enqueue = cyc + 2;
            header_wait[s].push_back(op);
            if (tracing())
              $display("model %0d: complete link %0d cell %08h source %0d dest %0d seq %0d first %0d report %0d %0d %0d",
                       cyc, l, cell_tag(frame_cell[l]), cell_source(frame_cell[l]), cell_dest(frame_cell[l]),
                       cell_sequence(frame_cell[l]), cell_first(frame_cell[l]), cell_report_valid(frame_cell[l]),
                       cell_report_dest(frame_cell[l]), cell_report_load(frame_cell[l]));
            if (cell_report_valid(frame_cell[l])) begin
              load_report_t r;
              r.dest       = cell_report_dest(frame_cell[l]);
              r.link       = l % LINKS;
              r.load       = cell_report_load(frame_cell[l]);
              r.write_from = probe_report_cycle(cyc);
              report_queue[s].push_back(r);
            end
          end
        end
        if (tracing() && (o.rx_credit[l] || (o.rx_first[l] && !o.rx_valid[l])))
          $display("model %0d: link %0d%s%s, outstanding %0d", cyc, l, o.rx_credit[l] ? " credit" : "",
                   (o.rx_first[l] && !o.rx_valid[l]) ? " restart" : "", outstanding[l]);
        // A pulse was granted in the cycle before it, so the restart code in
        // that cycle or this one takes it back
        if (o.rx_credit[l]) begin
          pulses[s]++;
          if (!restart_hist[0][l] && !(o.rx_first[l] && !o.rx_valid[l])) outstanding[l]++;
        end
      end

      for (int s = 0; s < SLICES; s++) begin
        int granted;
        if (pulses[s] > 1) fail($sformatf("slice %0d granted %0d receive credits in one cycle", s, pulses[s]));
        granted = 0;
        for (int L = 0; L < LINKS; L++) begin
          if (outstanding[s*LINKS + L] > CREDIT_CAP)
            fail($sformatf("link %0d holds %0d receive credits", s*LINKS + L, outstanding[s*LINKS + L]));
          granted += outstanding[s*LINKS + L];
        end
        if (granted + slots_in_use(s) > RX_SLOTS)
          fail($sformatf("slice %0d: %0d receive credits outstanding and %0d slots in use", s, granted, slots_in_use(s)));
      end

      for (int h = 2; h > 0; h--)
        for (int l = 0; l < ALL_LINKS; l++) begin
          outstanding_hist[h][l] = outstanding_hist[h-1][l];
          pulse_hist[h][l]       = pulse_hist[h-1][l];
          restart_hist[h][l]     = restart_hist[h-1][l];
        end
      for (int l = 0; l < ALL_LINKS; l++) begin
        outstanding_hist[0][l] = outstanding[l];
        pulse_hist[0][l]       = o.rx_credit[l];
        restart_hist[0][l]     = o.rx_first[l] && !o.rx_valid[l];
      end
    endfunction

    // Cells that hold a receive slot: frames in progress, complete cells in
    // the header queue and the operation path, held cells, and released
    // cells not yet read from the buffer
    function int slots_in_use(int s);
      int count;
      count = held_total[s] + egress_queue[s].size() + header_wait[s].size();
      for (int L = 0; L < LINKS; L++) count += frame_busy[s*LINKS + L];
      foreach (header_queue[s][j]) count += !header_queue[s][j].expiry;
      count += r0_valid[s] && !r0_op[s].expiry;
      count += r1_valid[s] && !r1_op[s].expiry;
      count += r2_valid[s] && !r2_op[s].expiry;
      return count;
    endfunction

    // A credit goes to the link with the fewest outstanding among links below
    // the cap and not sending the restart code. Ties go to the first such
    // link counting from the one after the last grant's, link 7 after reset.
    // A pulse in cycle n was granted in cycle n-1 on the counts at the start
    // of that cycle, which hold every earlier pulse and the first beats and
    // restart codes on lnk_rx up to cycle n-3. A pulse in n-2 is left out
    // when the code in n-3 took it back. The receive side sees the code of
    // cycle n-2 in the grant cycle, and that link is passed over, from the
    // code in S-1 on.
    function void check_credit_choice(int l, ars_obs o);
      int s;
      int own;
      int rank [LINKS];
      bit fits;
      int view [LINKS];
      bit skip [LINKS];
      s   = l / LINKS;
      own = l % LINKS;
      for (int L = 0; L < LINKS; L++) begin
        int m;
        m       = s*LINKS + L;
        view[L] = outstanding_hist[2][m] + (pulse_hist[1][m] && !restart_hist[2][m]) + pulse_hist[0][m];
        skip[L] = restart_hist[1][m];
        rank[L] = (L - grant_last[s] - 1 + LINKS) % LINKS;
      end

      fits = !skip[own] && view[own] < CREDIT_CAP;
      for (int L = 0; L < LINKS && fits; L++) begin
        if (L == own || skip[L] || view[L] >= CREDIT_CAP) continue;
        if (view[L] < view[own] || (view[L] == view[own] && rank[L] < rank[own])) fits = 0;
      end
      if (!fits)
        fail($sformatf("link %0d got a receive credit but was not first by the grant rule (outstanding %0d %0d %0d %0d %0d %0d %0d %0d, restart %b, last grant on link %0d)",
                       l, view[0], view[1], view[2], view[3], view[4], view[5], view[6], view[7],
                       {skip[7], skip[6], skip[5], skip[4], skip[3], skip[2], skip[1], skip[0]},
                       s*LINKS + grant_last[s]));
      grant_last[s] = own;
    endfunction

    // ========================================================================
    // Reorder engine
    // ========================================================================

    function int held_key(int c, int q);
      return c * SEQ_SPACE + (q % SEQ_SPACE);
    endfunction

    function bit is_held(int s, int c, int q);
      return held_at[s].exists(held_key(c, q));
    endfunction

    function int held_count(int s, int c);
      return ctx_count[s][c];
    endfunction

    function int find_context(int s, int source, int dest);
      for (int c = 0; c < CONTEXTS; c++)
        if (ctx_valid[s][c] && ctx_source[s][c] == source && ctx_dest[s][c] == dest) return c;
      return -1;
    endfunction

    function int free_context(int s);
      for (int c = 0; c < CONTEXTS; c++)
        if (!ctx_valid[s][c]) return c;
      return -1;
    endfunction

    function bit opens_early(cell_t data);
      return !cell_first(data) && cell_sequence(data) >= 1 && cell_sequence(data) <= HOLD_CAP;
    endfunction

    // A cell of slice s still arriving on its links
    function bit receiving(int s);
      for (int L = 0; L < LINKS; L++) if (frame_busy[s*LINKS + L]) return 1;
      return 0;
    endfunction

    // Nothing left to do in the engine of slice s
    function bit engine_quiet(int s);
      return r0_valid[s] == 0 && r1_valid[s] == 0 && r2_valid[s] == 0 && !x1_valid[s] &&
             request_ctx[s].size() == 0 && egress_queue[s].size() == 0 && !egress_read_valid[s] &&
             expiry_fired[s].size() == 0;
    endfunction

    // The context named by an operation, on the contexts as they stand
    function int named_by(int s, queue_op_t op);
      if (op.expiry) return op.ctx_index;
      return find_context(s, cell_source(op.data), cell_dest(op.data));
    endfunction

    // Hold and idle timer restarts from zero at the end of the cycle
    function void timer_zero(int s, int c);
      ctx_restart[s][c]    = 1;
      ctx_expired[s][c]    = 0;
      ctx_hold_start[s][c] = cyc;
    endfunction

    function void open_context(int s, int c, cell_t data, int first_number);
      ctx_valid[s][c]     = 1;
      ctx_source[s][c]    = cell_source(data);
      ctx_dest[s][c]      = cell_dest(data);
      ctx_expect[s][c]    = first_number;
      ctx_count[s][c]     = 0;
      ctx_releasing[s][c] = 0;
      ctx_pending[s][c]   = 0;
      ctx_touch[s][c]     = 1;
      timer_zero(s, c);
    endfunction

    function void hold_cell(int s, int c, cell_t data);
      if (ctx_count[s][c] == 0) timer_zero(s, c);
      held_at[s][held_key(c, cell_sequence(data))] = data;
      last_hold_key[s]   = held_key(c, cell_sequence(data));
      last_hold_cycle[s] = cyc;
      ctx_count[s][c]++;
      held_total[s]++;
      if (tracing()) $display("model %0d: slice %0d context %0d holds %0d (%0d held)", cyc, s, c,
                              cell_sequence(data), held_total[s]);
    endfunction

    function void request_release(int s, int c, bit flush);
      release_record_t rec;
      if (ctx_releasing[s][c]) fail($sformatf("slice %0d: a second release request for context %0d", s, c));
      rec.ctx_index    = c;
      rec.flush        = flush;
      rec.requested    = cyc;
      rec.started      = -1;
      rec.ended        = -1;
      rec.cells        = 0;
      rec.first_expect = ctx_expect[s][c];
      rec.last_expect  = -1;
      releases[s].push_back(rec);
      request_ctx[s].push_back(c);
      request_flush[s].push_back(flush);
      request_rec[s].push_back(releases[s].size() - 1);
      ctx_releasing[s][c] = 1;
      if (tracing()) $display("model %0d: slice %0d requests a %s of context %0d at e %0d", cyc, s,
                              flush ? "flush" : "run", c, ctx_expect[s][c]);
    endfunction

    // X1 releases a cell in this cycle
    function bit x1_releases(int s);
      return x1_valid[s] && !x1_lead[s] && is_held(s, x1_ctx[s], ctx_expect[s][x1_ctx[s]]);
    endfunction

    // ------------------------------------------------------------------------
    // R2: the outcome of a header; 1 while it waits in R2
    // ------------------------------------------------------------------------

    function bit r2_header(int s, cell_t data, ref cell_t released [$], output bit at_cap);
      int c;
      int seq;
      int offset;
      bit capped;
      at_cap = 0;
      seq    = cell_sequence(data);
      capped = held_total[s] - x1_releases(s) >= HOLD_CAP;
      c      = find_context(s, cell_source(data), cell_dest(data));
      if (tracing())
        $display("model %0d: R2 slice %0d header source %0d seq %0d first %0d context %0d expect %0d held %0d (%0d in slice)%s",
                 cyc, s, cell_source(data), seq, cell_first(data), c, (c >= 0) ? ctx_expect[s][c] : -1,
                 (c >= 0) ? ctx_count[s][c] : 0, held_total[s], (c >= 0 && ctx_releasing[s][c]) ? " releasing" : "");

      // No context: an early cell of a new sequence waits at e = 0
      if (c < 0) begin
        int f;
        f = free_context(s);
        if (f >= 0 && opens_early(data)) begin
          if (capped) begin
            at_cap = 1;
            return 1;
          end
          open_context(s, f, data, 0);
          hold_cell(s, f, data);
          return 0;
        end
        released.push_back(data);
        if (f >= 0) open_context(s, f, data, (seq + 1) % SEQ_SPACE);
        return 0;
      end

      ctx_touch[s][c] = 1;
      offset = (seq - ctx_expect[s][c] + SEQ_SPACE) % SEQ_SPACE;

      if (offset >= LATE_FROM) begin
        late_cells[s]++;
        released.push_back(data);
        return 0;
      end

      if (cell_first(data) && offset != 0) begin
        if (ctx_releasing[s][c]) begin
          first_waits[s]++;
          return 1;
        end
        if (ctx_count[s][c] != 0) begin
          request_release(s, c, 1);
          flushes[s]++;
          first_waits[s]++;
          return 1;
        end
        released.push_back(data);
        ctx_expect[s][c] = (seq + 1) % SEQ_SPACE;
        timer_zero(s, c);
        return 0;
      end

      if (offset == 0 && !ctx_releasing[s][c]) begin
        released.push_back(data);
        ctx_expect[s][c] = (seq + 1) % SEQ_SPACE;
        timer_zero(s, c);
        if (ctx_count[s][c] != 0 && is_held(s, c, seq + 1)) request_release(s, c, 0);
        return 0;
      end

      if (is_held(s, c, seq)) begin
        duplicates[s]++;
        released.push_back(data);
        return 0;
      end

      // A cell at e of a releasing context joins the release, past the cap
      if (offset != 0 && capped) begin
        at_cap = 1;
        return 1;
      end
      if (offset == 0) joins[s]++;
      hold_cell(s, c, data);
      return 0;
    endfunction

    function void r2_expiry(int s, int c, bit expired);
      if (tracing()) $display("model %0d: R2 slice %0d expiry of context %0d (%0d held%s%s)", cyc, s, c,
                              ctx_count[s][c], expired ? ", timer not restarted" : "",
                              ctx_releasing[s][c] ? ", releasing" : "");
      if (!ctx_valid[s][c]) begin
        fail($sformatf("slice %0d: an expiry reached free context %0d", s, c));
        return;
      end
      ctx_pending[s][c] = 0;
      ctx_touch[s][c]   = 1;
      if (ctx_releasing[s][c]) begin
        expiries_releasing++;
        return;
      end
      if (expired && ctx_count[s][c] != 0) begin
        request_release(s, c, 1);
        timeouts[s]++;
        return;
      end
      if (ctx_count[s][c] != 0) expiries_restarted[s]++;
      empty_expiries++;
    endfunction

    // ------------------------------------------------------------------------
    // X1: one cycle of a run or flush
    // ------------------------------------------------------------------------

    // Any held cell of context c, or the number counted, in the aligned
    // block of size numbers that holds q
    function bit block_holds(int s, int c, int q, int size, int counted);
      int base;
      base = q - (q % size);
      for (int j = 0; j < size; j++)
        if (base + j == counted || is_held(s, c, base + j)) return 1;
      return 0;
    endfunction

    // Returns 1 when the release ends in this cycle
    function bit release_step(int s, ref cell_t released [$]);
      int k;
      int e;
      int n;
      int next;
      bit has;
      bit ends;
      k = x1_ctx[s];
      e = ctx_expect[s][k];
      if (x1_lead[s]) begin
        x1_lead[s] = 0;
        return 0;
      end
      has = is_held(s, k, e);
      if (!has && !x1_flush[s]) fail($sformatf("slice %0d: the run of context %0d reaches %0d, which is not held", s, k, e));
      if (has) begin
        released.push_back(held_at[s][held_key(k, e)]);
        held_at[s].delete(held_key(k, e));
        ctx_count[s][k]--;
        held_total[s]--;
        releases[s][x1_rec[s]].cells++;
      end
      else passed_numbers[s]++;

      n = (e + 1) % SEQ_SPACE;
      // A flush that empties its context leaves e one past its last cell,
      // wherever the block tests would have moved it
      if (!x1_flush[s] || ctx_count[s][k] == 0) next = n;
      else if (!block_holds(s, k, n, 64, has ? e : -1)) next = n - (n % 64) + 63;
      else if (!block_holds(s, k, n, 8, has ? e : -1)) next = n - (n % 8) + 7;
      else next = n;
      ctx_expect[s][k] = next;
      ctx_touch[s][k]  = 1;
      timer_zero(s, k);
      ends = ctx_count[s][k] == 0 || (!x1_flush[s] && !is_held(s, k, next));
      if (!ends && last_hold_cycle[s] == cyc && last_hold_key[s] == held_key(k, next)) forwards[s]++;
      if (tracing()) $display("model %0d: X1 slice %0d context %0d %s %0d, e to %0d%s", cyc, s, k,
                              has ? "releases" : "passes", e, next, ends ? ", ends" : "");
      if (ends) begin
        ctx_releasing[s][k] = 0;
        releases[s][x1_rec[s]].ended       = cyc;
        releases[s][x1_rec[s]].last_expect = next;
      end
      return ends;
    endfunction

    // ------------------------------------------------------------------------
    // One cycle of the engine of slice s
    // ------------------------------------------------------------------------

    function void reorder_step(int s);
      bit        v0 [CONTEXTS];
      int        n0 [CONTEXTS];
      bit        rel0 [CONTEXTS];
      bit        pend0 [CONTEXTS];
      bit        exp0 [CONTEXTS];
      int        t0 [CONTEXTS];
      bit        named [CONTEXTS];
      bit        held_now [CONTEXTS];
      int        requests0;
      bit        x1_was;
      bit        x1_ends;
      bit        expiry_queued;
      bit        stays;
      bit        at_cap;
      int        hold_ctx;
      cell_t     x1_out [$];
      cell_t     r2_out [$];

      // Start of the cycle
      for (int c = 0; c < CONTEXTS; c++) begin
        v0[c]    = ctx_valid[s][c];
        n0[c]    = ctx_count[s][c];
        rel0[c]  = ctx_releasing[s][c];
        pend0[c] = ctx_pending[s][c];
        exp0[c]  = ctx_expired[s][c];
        t0[c]    = ctx_timer[s][c];
        ctx_restart[s][c] = 0;
        ctx_touch[s][c]   = 0;
        named[c]    = 0;
        held_now[c] = 0;
      end
      requests0 = request_ctx[s].size();
      x1_was    = x1_valid[s];

      // Egress read: the cell read last cycle goes to cout with a credit;
      // without one it waits, and the next read waits behind it
      egress_wait[s] = egress_read_valid[s] && egress_credit[s] == 0;
      if (egress_wait[s]) egress_waits[s]++;
      if (egress_read_valid[s] && egress_credit[s] != 0) begin
        if (tracing()) $display("model %0d: cout slice %0d cell %08h next cycle", cyc, s, cell_tag(egress_read_cell[s]));
        expect_out[s].push_back(egress_read_cell[s]);
        egress_credit[s]--;
        egress_read_valid[s] = 0;
      end
      if (!egress_read_valid[s] && egress_queue[s].size() != 0) begin
        egress_read_cell[s]  = egress_queue[s].pop_front();
        egress_read_valid[s] = 1;
      end

      // R2 acts first
      stays = 0;
      at_cap = 0;
      if (r2_valid[s]) begin
        if (r2_op[s].expiry) begin
          named[r2_op[s].ctx_index] = 1;
          r2_expiry(s, r2_op[s].ctx_index, exp0[r2_op[s].ctx_index]);
        end
        else begin
          int count_before [CONTEXTS];
          for (int c = 0; c < CONTEXTS; c++) count_before[c] = ctx_count[s][c];
          hold_ctx = find_context(s, cell_source(r2_op[s].data), cell_dest(r2_op[s].data));
          if (hold_ctx >= 0) named[hold_ctx] = 1;
          stays = r2_header(s, r2_op[s].data, r2_out, at_cap);

          // A header that waits has not yet operated on its context, so
          // the context's idle timer runs on through the wait
          if (stays && hold_ctx >= 0) ctx_touch[s][hold_ctx] = 0;
          for (int c = 0; c < CONTEXTS; c++) held_now[c] = ctx_count[s][c] > count_before[c];
          if (at_cap) begin
            cap_waits[s]++;
            if (!x1_was && request_ctx[s].size() == 0) begin
              int k;
              k = candidate[s][1];
              if (k >= 0 && ctx_valid[s][k] && ctx_count[s][k] != 0 && !ctx_releasing[s][k]) begin
                request_release(s, k, 1);
                flushes[s]++;
                cap_victim[s][k] = 1;
              end
            end
          end
        end
      end
      r2_waiting[s] = stays;
      r2_at_cap[s]  = at_cap;

      // X1 on the contexts as R2 left them, then X0
      x1_ends = 0;
      if (x1_valid[s]) begin
        x1_ends = release_step(s, x1_out);
        if (x1_ends) x1_valid[s] = 0;
      end
      if ((!x1_was || x1_ends) && requests0 != 0) begin
        x1_valid[s] = 1;
        x1_ctx[s]   = request_ctx[s].pop_front();
        x1_flush[s] = request_flush[s].pop_front();
        x1_rec[s]   = request_rec[s].pop_front();
        x1_lead[s]  = x1_flush[s];
        releases[s][x1_rec[s]].started = cyc + 1;
      end

      // R1 looks up on the contexts after this cycle's writes
      if (r1_valid[s]) begin
        int c;
        c = named_by(s, r1_op[s]);
        if (c >= 0) named[c] = 1;
      end

      // Expiries, timers and idle frees, from the start of the cycle. Only
      // the lowest context due queues its expiry, the rest wait their turn.
      expiry_queued = 0;
      for (int c = 0; c < CONTEXTS; c++) begin
        bit due;
        bit expire;
        bit idle_due;
        due    = v0[c] && n0[c] != 0 && t0[c] >= hold_timeout[s] && !egress_wait[s] && !pend0[c];
        expire = due && !expiry_queued && !rel0[c] && !ctx_releasing[s][c];
        if (due && (rel0[c] || ctx_releasing[s][c])) expiries_held_off[s]++;
        if (expire) begin
          queue_op_t op;
          expiry_queued = 1;
          op.expiry    = 1;
          op.ctx_index = c;
          op.data      = '0;
          op.enqueue   = cyc;
          expiry_fired[s].push_back(op);
          ctx_pending[s][c] = 1;
          if (!ctx_restart[s][c]) ctx_expired[s][c] = 1;
          if (tracing()) $display("model %0d: slice %0d context %0d queues an expiry (timer %0d)", cyc, s, c, t0[c]);
        end

        if (ctx_valid[s][c]) begin
          if (ctx_restart[s][c] || (ctx_count[s][c] == 0 && ctx_touch[s][c])) ctx_timer[s][c] = 0;
          else if (!egress_wait[s] && ctx_timer[s][c] < TIMER_MAX) ctx_timer[s][c]++;
        end

        // Freed in the cycle in which the timer reads IDLE_TIMEOUT; an
        // operation in R1 or R2 that names the context holds the free off
        idle_due = v0[c] && n0[c] == 0 && !rel0[c] && t0[c] >= idle_timeout[s] && !egress_wait[s] &&
                   !pend0[c];
        if (idle_due && named[c]) begin
          idle_kept[s]++;
          if (held_now[c]) idle_holds++;
        end
        else if (idle_due && ctx_valid[s][c] && ctx_count[s][c] == 0 && !ctx_releasing[s][c] &&
                 !ctx_pending[s][c]) begin
          if (tracing()) $display("model %0d: slice %0d frees context %0d", cyc, s, c);
          ctx_valid[s][c] = 0;
          ctx_timer[s][c] = 0;
        end
      end

      // The operation path moves on unless R2 waits
      if (!stays) begin
        r2_valid[s] = r1_valid[s];
        r2_op[s]    = r1_op[s];
        r1_valid[s] = r0_valid[s];
        r1_op[s]    = r0_op[s];
        r0_valid[s] = header_queue[s].size() != 0;
        if (r0_valid[s]) r0_op[s] = header_queue[s].pop_front();
      end

      // Released cells, X1's ahead of R2's
      foreach (x1_out[j]) egress_queue[s].push_back(x1_out[j]);
      foreach (r2_out[j]) egress_queue[s].push_back(r2_out[j]);

      // Hold cap candidate: greatest timer among the contexts that held
      // cells and were not releasing, used two cycles on
      candidate[s][1] = candidate[s][0];
      candidate[s][0] = -1;
      for (int c = 0; c < CONTEXTS; c++)
        if (v0[c] && n0[c] != 0 && !rel0[c] && (candidate[s][0] < 0 || t0[c] > t0[candidate[s][0]]))
          candidate[s][0] = c;
    endfunction

    // ========================================================================
    // Egress order
    // ========================================================================

    function void check_egress(ars_obs o);
      for (int e = 0; e < PORTS; e++) begin
        if (o.out_valid[e] && o.out_ready[e]) begin
          if (tracing()) $display("model %0d: dev_out%0d cell %08h", cyc, e, cell_tag(o.out_data[e]));
          egress_cells[e]++;
          egress_credit_back[e].push_back(cyc + 3);
          early_out[e].push_back(o.out_data[e]);
          early_at[e].push_back(cyc);
        end
        while (early_out[e].size() != 0 && expect_out[e].size() != 0) begin
          cell_t seen;
          cell_t want;
          seen = early_out[e].pop_front();
          want = expect_out[e].pop_front();
          void'(early_at[e].pop_front());
          if (seen != want) begin
            fail($sformatf("dev_out%0d: cell %08h (source %0d sequence %0d) where the model releases %08h (source %0d sequence %0d)",
                           e, cell_tag(seen), cell_source(seen), cell_sequence(seen),
                           cell_tag(want), cell_source(want), cell_sequence(want)));
            return;
          end
        end
        if (early_out[e].size() != 0 && cyc - early_at[e][0] > DEV_OUT_SLACK)
          fail($sformatf("dev_out%0d: cell %08h (source %0d sequence %0d) that the model has not released",
                         e, cell_tag(early_out[e][0]), cell_source(early_out[e][0]), cell_sequence(early_out[e][0])));
      end
    endfunction

    // ========================================================================
    // Pipeline moves
    // ========================================================================

    function void top_advance();
      bit any;
      any = 0;
      for (int i = 0; i < PORTS; i++) begin
        if (granted[i]) begin
          int s;
          s = grant_slice[i];
          cin_flight[s].push_back(ga[i]);
          cin_arrive[s].push_back(cyc + 2);
          top_credit[s]--;
          ga_valid[i] = 0;
          granted[i]  = 0;
          any         = 1;
        end
        if (!ga_valid[i] && g2_valid[i]) begin
          ga[i]       = g2[i];
          ga_valid[i] = 1;
          g2_valid[i] = 0;
        end
        if (!g2_valid[i] && g1_valid[i]) begin
          g2[i]       = g1[i];
          g2_valid[i] = 1;
          g2_new[i]   = 1;
          g1_valid[i] = 0;
        end
        if (!g1_valid[i] && in_buffer[i].size() != 0) begin
          g1[i]       = in_buffer[i].pop_front();
          g1_valid[i] = 1;
          g1_new[i]   = 1;
        end
      end
      if (any) alloc_pointer = (alloc_pointer + 1) % PORTS;
    endfunction

    function void slice_advance(int s);
      if (s3_chose[s]) s3_valid[s] = 0;
      if (!s3_valid[s] && s2_valid[s]) begin
        s3[s]       = s2[s];
        s3_valid[s] = 1;
        s3_new[s]   = 1;
        s2_valid[s] = 0;
      end
      if (!s2_valid[s] && s1_valid[s]) begin
        s2[s]       = s1[s];
        s2_valid[s] = 1;
        s2_new[s]   = 1;
        s1_valid[s] = 0;
      end
      while (cin_arrive[s].size() != 0 && cin_arrive[s][0] <= cyc) begin
        slice_cell_t c;
        top_cell_t   t;
        t = cin_flight[s].pop_front();
        void'(cin_arrive[s].pop_front());
        c.data     = t.data;
        c.dest     = t.dest;
        c.accepted = t.accepted;
        c.row      = '0;
        c.aged     = '0;
        c.excluded = '0;
        cin_queue[s].push_back(c);
      end
      if (!s1_valid[s] && cin_queue[s].size() != 0) begin
        s1[s]       = cin_queue[s].pop_front();
        s1_valid[s] = 1;
        s1_new[s]   = 1;
      end
    endfunction

    // ========================================================================
    // End of cycle: queue entries, epoch counters, register history
    // ========================================================================

    function void end_cycle();
      for (int s = 0; s < SLICES; s++) begin
        while (header_wait[s].size() != 0 && header_wait[s][0].enqueue <= cyc)
          header_queue[s].push_back(header_wait[s].pop_front());
        while (expiry_fired[s].size() != 0) header_queue[s].push_back(expiry_fired[s].pop_front());
      end

      // Epoch boundaries; a sweep may read from the next cycle on
      if (top_epoch_count >= top_epoch_length - 1) begin
        top_epoch_count = 0;
        for (int i = 0; i < PORTS; i++)
          for (int m = 0; m < 2; m++) group_ager[i][m].due = 1;
      end
      else top_epoch_count++;
      for (int s = 0; s < SLICES; s++) begin
        if (slice_epoch_count[s] >= slice_epoch_length[s] - 1) begin
          slice_epoch_count[s] = 0;
          boundaries[s]++;
          for (int m = 0; m < 4; m++) load_ager[s][m].due = 1;
        end
        else slice_epoch_count[s]++;
        link_enable_prev2[s] = link_enable_prev1[s];
        link_enable_prev1[s] = link_enable[s];
      end
    endfunction

    // ========================================================================
    // Drain state, for the end of a run
    // ========================================================================

    function bit idle(output string what);
      for (int i = 0; i < PORTS; i++)
        if (in_buffer[i].size() != 0 || g1_valid[i] || g2_valid[i] || ga_valid[i]) begin
          what = $sformatf("port %0d still holds cells", i);
          return 0;
        end
      for (int s = 0; s < SLICES; s++) begin
        if (cin_queue[s].size() != 0 || s1_valid[s] || s2_valid[s] || s3_valid[s] || cin_flight[s].size() != 0) begin
          what = $sformatf("slice %0d select pipeline still holds cells", s);
          return 0;
        end
        if (held_total[s] != 0 || !engine_quiet(s) || header_queue[s].size() != 0 ||
            header_wait[s].size() != 0 || expect_out[s].size() != 0) begin
          what = $sformatf("slice %0d: %0d held, %0d queued, %0d released and not seen on dev_out%0d",
                           s, held_total[s], header_queue[s].size(), expect_out[s].size() + egress_queue[s].size(), s);
          return 0;
        end
      end
      for (int l = 0; l < ALL_LINKS; l++)
        if (link_jobs[l].size() != 0 || link_sends[l].size() != 0) begin
          what = $sformatf("link %0d still has %0d cells to send (credits %0d)", l,
                           link_jobs[l].size() + link_sends[l].size(), tx_credit[l]);
          return 0;
        end
      what = "";
      return 1;
    endfunction

    // ========================================================================
    // Digest, to merge candidates that reached one state
    // ========================================================================

    local longint unsigned hash;

    function void mix(longint unsigned v);
      hash = (hash ^ v) * 64'h100000001b3;
      hash = hash ^ (hash >> 29);
    endfunction

    function void mix_cell(cell_t c);
      mix(c[63:0]);
      mix(c[511:448]);
    endfunction

    function longint unsigned digest();
      hash = 64'hcbf29ce484222325;
      mix(write_landed);
      mix(open);
      mix(start_cycle);
      mix(top_epoch_length);
      mix(top_epoch_count);
      mix(alloc_pointer);
      for (int i = 0; i < PORTS; i++) begin
        mix(in_buffer[i].size());
        mix({g1_valid[i], g2_valid[i], ga_valid[i], g1_new[i], g2_new[i]});
        if (g1_valid[i]) mix_cell(g1[i].data);
        if (g2_valid[i]) begin
          mix_cell(g2[i].data);
          mix(g2[i].gbytes);
          mix(g2[i].order);
        end
        if (ga_valid[i]) begin
          mix_cell(ga[i].data);
          mix(ga[i].order);
        end
        for (int m = 0; m < 2; m++) begin
          mix({group_ager[i][m].due, group_ager[i][m].active, group_ager[i][m].have_row});
          mix(group_ager[i][m].row);
          mix(group_ager[i][m].masked);
          for (int r = 0; r < TABLE_ROWS; r++) mix(group_table[i][m][r]);
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        mix(slice_epoch_length[s]);
        mix(slice_epoch_count[s]);
        mix({link_enable[s], link_enable_prev1[s], link_enable_prev2[s]});
        mix(hold_timeout[s]);
        mix(idle_timeout[s]);
        mix(top_credit[s]);
        mix(top_credit_back[s].size());
        mix(slot_free_at[s].size());
        mix(credit_pending[s]);
        mix(cin_flight[s].size());
        foreach (cin_flight[s][j]) mix_cell(cin_flight[s][j].data);
        mix(group_reports[s].size());
        foreach (group_reports[s][j]) mix({group_reports[s][j].dest, group_reports[s][j].load});
        mix(report_queue[s].size());
        mix(cin_queue[s].size());
        mix({s1_valid[s], s2_valid[s], s3_valid[s], s1_new[s], s2_new[s], s3_new[s]});
        if (s1_valid[s]) mix_cell(s1[s].data);
        if (s2_valid[s]) begin
          mix_cell(s2[s].data);
          mix(s2[s].aged);
          mix(s2[s].excluded);
        end
        if (s3_valid[s]) begin
          mix_cell(s3[s].data);
          mix(s3[s].aged);
          mix(s3[s].excluded);
        end
        mix(rotate[s]);
        for (int L = 0; L < LINKS; L++) begin
          mix(depth[s][L]);
          mix(earliest[s][L]);
        end
        mix({s2_last_valid[s], refresh_read[s]});
        mix(s2_last_dest[s]);
        mix(s2_last_load[s]);
        mix(refresh_dest[s]);
        mix(refresh_row[s]);
        mix(refresh_load[s]);
        for (int m = 0; m < 4; m++) begin
          mix({load_ager[s][m].due, load_ager[s][m].active, load_ager[s][m].have_row});
          mix(load_ager[s][m].row);
          mix(load_ager[s][m].masked);
          for (int r = 0; r < TABLE_ROWS; r++) mix(load_table[s][m][r]);
        end
        mix(header_queue[s].size());
        mix({r0_valid[s], r1_valid[s], r2_valid[s], r2_waiting[s], x1_valid[s], x1_flush[s], x1_lead[s],
             egress_read_valid[s], egress_wait[s]});
        mix(x1_ctx[s]);
        mix(held_total[s]);
        mix(request_ctx[s].size());
        mix(egress_queue[s].size());
        mix(egress_credit[s]);
        mix(expect_out[s].size());
        mix(candidate[s][0]);
        mix(candidate[s][1]);
        for (int c = 0; c < CONTEXTS; c++) begin
          mix(ctx_valid[s][c]);
          if (ctx_valid[s][c]) begin
            mix(ctx_expect[s][c]);
            mix(ctx_count[s][c]);
            mix(ctx_timer[s][c]);
            mix({ctx_releasing[s][c], ctx_pending[s][c], ctx_expired[s][c]});
          end
        end
      end
      for (int l = 0; l < ALL_LINKS; l++) begin
        mix(link_jobs[l].size());
        foreach (link_jobs[l][j]) begin
          mix_cell(link_jobs[l][j].data);
          mix(link_jobs[l][j].start);
          mix(link_jobs[l][j].rot);
        end
        mix(link_sends[l].size());
        foreach (link_sends[l][j]) mix(link_sends[l][j].first_beat);
        mix(tx_credit[l]);
        mix(tx_credit_due[l].size());
        mix(tx_credit_zero[l]);
        mix(tx_credit_zero_to[l]);
        mix(link_free_at[l]);
      end
      return hash;
    endfunction

  endclass

  // ==========================================================================
  // Candidate set
  // ==========================================================================

  // A ring write reaches the core through a synchronizer, some cycles after
  // the frame's last byte and before the response leaves the ring. The set
  // holds one model for every cycle of that window in which the write could
  // have landed, drops those that disagree with the ports, and merges those
  // that reach one state.
  class ars_model_set;

    ars_ref_model cands [$];
    string        last_message;
    bit           failed;
    bit           window_open;
    int           window_node;
    int           window_addr;
    logic [31:0]  window_data;
    int           max_cands;
    int           forks;
    bit           keep_going;

    function new();
      ars_ref_model m;
      m = new();
      cands.push_back(m);
      failed      = 0;
      window_open = 0;
      max_cands   = 1;
      forks       = 0;
      keep_going  = 0;
    endfunction

    function ars_ref_model primary();
      return cands[0];
    endfunction

    function void open_write(int node, int addr, logic [31:0] data);
      if (cands[0].tracing())
        $display("model %0d: ring write window opens: node %0d address %02h data %h, %0d candidates",
                 cands[0].cyc, node, addr, data, cands.size());
      window_open = 1;
      window_node = node;
      window_addr = addr;
      window_data = data;
      forks++;
      foreach (cands[i]) cands[i].write_landed = 0;
    endfunction

    // must_land is 0 after a ring reset, where the write may be lost
    function void close_write(bit must_land);
      if (!window_open) return;
      if (cands[0].tracing())
        $display("model %0d: ring write window closes, %0d candidates", cands[0].cyc, cands.size());
      window_open = 0;
      foreach (cands[i])
        if (!cands[i].write_landed && must_land) begin
          cands[i].apply_write(window_node, window_addr, window_data);
          cands[i].write_landed = 1;
          cands[i].landed_cycle = cands[i].cyc + 1;
        end
      merge();
    endfunction

    // Keep the candidates whose register reads the value the ring returned
    function void require(int node, int addr, logic [31:0] value);
      ars_ref_model kept [$];
      foreach (cands[i]) begin
        logic [31:0] v;
        void'(cands[i].read_register(node, addr, v));
        if (v == value) kept.push_back(cands[i]);
        else last_message = $sformatf("cycle %0d: candidate reads %h where the ring returned %h", cands[i].cyc, v, value);
      end
      if (kept.size() == 0) failed = 1;
      else cands = kept;
    endfunction

    function void merge();
      longint unsigned seen [$];
      ars_ref_model    kept [$];
      foreach (cands[i]) begin
        longint unsigned d;
        bit              dup;
        d   = cands[i].digest();
        dup = 0;
        foreach (seen[j]) if (seen[j] == d) dup = 1;
        if (!dup) begin
          seen.push_back(d);
          kept.push_back(cands[i]);
        end
      end
      cands = kept;
    endfunction

    function void step(ars_obs o);
      ars_ref_model kept [$];
      if (window_open) begin
        int n;
        n = cands.size();
        for (int i = 0; i < n; i++)
          if (!cands[i].write_landed) begin
            ars_ref_model c;
            c = cands[i].clone();
            c.apply_write(window_node, window_addr, window_data);
            c.write_landed = 1;
            c.landed_cycle = int'(o.cycle);
            c.landings     = {c.landings, $sformatf(" %0d", o.cycle)};
            cands.push_back(c);
          end
      end
      foreach (cands[i]) begin
        cands[i].step(o);
        if (cands[i].failed && keep_going) begin
          $display("mismatch (continuing): %s", cands[i].message);
          cands[i].failed = 0;
        end
        if (!cands[i].failed) kept.push_back(cands[i]);
        else begin
          last_message = cands[i].message;
          if (cands[i].tracing())
            $display("model %0d: candidate landed at%s dropped: %s", cands[i].cyc, cands[i].landings, cands[i].message);
        end
      end
      if (kept.size() == 0) begin
        failed = 1;
        return;
      end
      cands = kept;
      if (cands.size() > max_cands) max_cands = cands.size();
      if (cands.size() > MAX_CANDIDATES) begin
        failed       = 1;
        last_message = $sformatf("cycle %0d: %0d model candidates still disagree on when ring writes landed",
                                 o.cycle, cands.size());
      end
      // Candidates that have landed the write, or not, and reached one
      // state are one, so a window as long as a core reset stays small
      if (cands.size() > 1 && (o.cycle % 64) == 0) merge();
    endfunction

  endclass

endpackage
