// ============================================================================
// ars_link_partner.sv : fabric side of one credited link
// ============================================================================

package ars_link_pkg;

  import ars_tb_pkg::*;

  typedef struct {
    cell_t data;
    int    not_before;
  } link_cell_t;

  class ars_link_partner;

    int    link;
    string error;

    // ------------------------------------------------------------------------
    // Receive side: cells from the design's lnk_tx
    // ------------------------------------------------------------------------

    int    slots;
    int    free_slots;
    int    granted;
    int    drain_min;
    int    drain_max;
    bit    restart_seen;
    bit    busy;
    int    beats;
    cell_t frame;
    int    slot_free_at [$];
    cell_t received [$];
    int    received_at [$];

    // ------------------------------------------------------------------------
    // Transmit side: cells into the design's lnk_rx
    // ------------------------------------------------------------------------

    int         credits;
    link_cell_t send_queue [$];
    bit         sending;
    int         send_beat;
    cell_t      send_cell;
    int         restart_left;
    int         restart_at;
    int         restart_for;
    bit         gap_next;
    bit         gap_now;
    int         grace;
    int         grace_cycles;
    int         cut_at;
    bit         force_next;
    bit         unsent;
    int         sent_without_credit;
    int         idle_with_credit;
    cell_t      cut_cells [$];
    cell_t      sent [$];
    int         sent_at [$];

    bit    credit_out;
    bit    valid_out;
    bit    first_out;
    word_t data_out;

    function new(int index);
      link         = index;
      error        = "";
      slots        = 8;
      free_slots   = 8;
      granted      = 0;
      drain_min    = 0;
      drain_max    = 0;
      restart_seen = 1;
      busy         = 0;
      credits      = 0;
      sending      = 0;
      restart_left = 0;
      restart_at   = -1;
      restart_for  = 0;
      gap_next     = 0;
      gap_now      = 0;
      grace        = 0;
      grace_cycles = 0;
      cut_at       = 0;
      force_next   = 0;
      unsent       = 0;
      sent_without_credit = 0;
      idle_with_credit    = 0;
      credit_out   = 0;
      valid_out    = 0;
      first_out    = 0;
      data_out     = '0;
    endfunction

    function void set_slots(int count);
      free_slots += count - slots;
      slots       = count;
    endfunction

    function void queue_cell(cell_t data, int not_before);
      link_cell_t c;
      c.data       = data;
      c.not_before = not_before;
      send_queue.push_back(c);
    endfunction

    function void queue_next(cell_t data);
      link_cell_t c;
      c.data       = data;
      c.not_before = 0;
      send_queue.push_front(c);
    endfunction

    function int backlog();
      return send_queue.size() + sending;
    endfunction

    // The partner's own restart: it takes back the credits it granted and
    // sends the restart code for a few cycles. A cell it was sending is cut,
    // and returned so that the bench no longer expects it. The design may
    // start a cell on an older credit until its credits fall to zero two
    // cycles into the code, and such a cell is received whole.
    function bit restart(int cycles, output cell_t cut);
      cut          = send_cell;
      restart_left = cycles;
      grace        = granted;
      grace_cycles = 3;
      granted      = 0;
      return sending;
    endfunction

    // Sample cycle n (the design's outputs and this partner's own), then
    // set the outputs of cycle n+1.
    function void step(int n, bit tx_valid, bit tx_first, word_t tx_data, bit rx_credit);
      bit restart_in;
      bit cut_now;
      bit start_ok;
      cell_t cut;

      // A restart whose code starts in a given cycle
      if (restart_at == n + 1) begin
        if (restart(restart_for, cut)) cut_cells.push_back(cut);
        restart_at = -1;
      end

      // Receive framing
      // The restart code discards a partial cell, whose slot returns with
      // the credits granted and not used
      restart_in = tx_first && !tx_valid;
      if (restart_in) begin
        free_slots += granted + busy;
        busy        = 0;
        credits     = 0;
        granted     = 0;
      end
      else if (tx_valid && tx_first) begin
        if (granted < 1 && grace > 0 && grace_cycles > 0) grace--;
        else begin
          if (granted < 1 && error == "")
            error = $sformatf("link %0d: the design started a frame without a credit in cycle %0d", link, n);
          granted--;
        end
        if (busy && error == "")
          error = $sformatf("link %0d: the design started a frame after only %0d beats in cycle %0d", link, beats, n);
        busy  = 1;
        beats = 1;
        frame  = '0;
        frame[63:0] = tx_data;
      end
      else if (tx_valid && busy) begin
        frame[64*beats +: 64] = tx_data;
        beats++;
        if (beats == 8) begin
          busy = 0;
          received.push_back(frame);
          received_at.push_back(n);
          slot_free_at.push_back(n + drain_min + ((drain_max > drain_min) ? $urandom_range(drain_max - drain_min) : 0));
        end
      end
      else if (!tx_valid && !tx_first && busy && error == "")
        error = $sformatf("link %0d: idle cycle inside a frame at beat %0d in cycle %0d", link, beats, n);
      restart_seen = restart_in;
      if (grace_cycles > 0) grace_cycles--;

      // Receive slots drain in any order of their times
      for (int j = slot_free_at.size() - 1; j >= 0; j--)
        if (slot_free_at[j] <= n) begin
          slot_free_at.delete(j);
          if (restart_left == 0) free_slots++;
        end

      // Credits for the design's transmit side
      credit_out = 0;
      if (!restart_in && restart_left == 0 && free_slots > 0) begin
        credit_out = 1;
        free_slots--;
        granted++;
      end

      // Transmit side
      // A pulse that arrives while the restart code is sent, in its last
      // cycle too, was taken back by the receiver and is not counted
      if (rx_credit && restart_left == 0 && !(first_out && !valid_out)) credits++;
      valid_out = 0;
      first_out = 0;
      data_out  = '0;
      start_ok  = send_queue.size() != 0 && send_queue[0].not_before <= n + 1 && (credits > 0 || force_next);

      // A new first beat in place of beat cut_at: the receiver discards
      // the partial cell
      cut_now = sending && send_beat == cut_at && start_ok && restart_left == 0;
      if (cut_now) begin
        cut_cells.push_back(send_cell);
        cut_at  = 0;
        sending = 0;
      end

      if (!sending && !start_ok && credits > 0 && restart_left == 0) idle_with_credit++;

      if (restart_left > 0) begin
        first_out = 1;
        restart_left--;
        sending = 0;
        credits = 0;
        if (restart_left == 0) free_slots = slots - slot_free_at.size() - busy;
      end
      else if (sending && gap_now && send_beat == 4) begin
        // One idle beat inside the cell: the receiver discards it, and the
        // beats after the gap are ignored
        gap_now = 0;
        cut_cells.push_back(send_cell);
        send_beat = 100;
      end
      else if (sending && send_beat >= 100) begin
        valid_out = 1;
        data_out  = cell_word(send_cell, send_beat - 100 + 4);
        send_beat++;
        if (send_beat == 104) sending = 0;
      end
      else if (sending) begin
        valid_out = 1;
        data_out  = cell_word(send_cell, send_beat);
        send_beat++;
        if (send_beat == 8) begin
          sending = 0;
          if (unsent) cut_cells.push_back(send_cell);
          else begin
            sent.push_back(send_cell);
            sent_at.push_back(n + 1);
          end
        end
      end
      else if (start_ok) begin
        // A cell sent without a credit is dropped by the receiver
        send_cell  = send_queue.pop_front().data;
        gap_now    = gap_next;
        gap_next   = 0;
        unsent     = credits == 0;
        if (unsent) sent_without_credit++;
        force_next = 0;
        if (!unsent) credits--;
        sending    = 1;
        valid_out = 1;
        first_out = 1;
        data_out  = cell_word(send_cell, 0);
        send_beat = 1;
      end
    endfunction

  endclass

endpackage
