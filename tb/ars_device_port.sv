// ============================================================================
// ars_device_port.sv : access-device drivers for dev_in and dev_out
// ============================================================================

package ars_port_pkg;

  import ars_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Ingress device: offers queued cells, holding each until the transfer
  // --------------------------------------------------------------------------

  class ars_ingress_driver;

    int    port;
    int    rate;
    cell_t queue [$];
    bit    valid;
    cell_t data;

    function new(int index);
      port  = index;
      rate  = 1000;
      valid = 0;
      data  = '0;
    endfunction

    // Sample cycle n; returns 1, and the cell, when one was transferred in it
    function bit step(int n, bit ready, output cell_t moved_cell);
      bit moved;
      moved      = valid && ready;
      moved_cell = data;
      if (moved) valid = 0;
      if (!valid && queue.size() != 0 && (rate >= 1000 || $urandom_range(999) < rate)) begin
        data  = queue.pop_front();
        valid = 1;
      end
      return moved;
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Egress device: ready pattern, and the hold rule of the valid/ready port
  // --------------------------------------------------------------------------

  class ars_egress_sink;

    int    port;
    int    rate;
    int    stall_from;
    int    stall_to;
    bit    ready;
    bit    last_valid;
    bit    last_ready;
    cell_t last_data;
    string error;

    function new(int index);
      port       = index;
      rate       = 1000;
      stall_from = 0;
      stall_to   = 0;
      ready      = 1;
      last_valid = 0;
      last_ready = 0;
      error      = "";
    endfunction

    function void step(int n, bit valid, cell_t data, bit check);
      if (check && last_valid && !last_ready && error == "") begin
        if (!valid)
          error = $sformatf("dev_out%0d_valid fell without a transfer in cycle %0d", port, n);
        else if (data != last_data)
          error = $sformatf("dev_out%0d_data changed while waiting in cycle %0d", port, n);
      end
      last_valid = valid;
      last_ready = ready;
      last_data  = data;
      if (n + 1 >= stall_from && n + 1 < stall_to) ready = 0;
      else ready = (rate >= 1000) || ($urandom_range(999) < rate);
    endfunction

  endclass

endpackage
