// ============================================================================
// reset_x_tb.sv : top control outputs known after each reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // --------------------------------------------------------------------------
  // Ports of the top, by name
  // --------------------------------------------------------------------------

  logic          clk_core = 1'b0;
  logic          clk_ring = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_ring_n = 1'b0;
  logic          dev_in0_valid = 1'b0;
  logic [511:0]  dev_in0_data = '0;
  logic          dev_in0_ready;
  logic          dev_in1_valid = 1'b0;
  logic [511:0]  dev_in1_data = '0;
  logic          dev_in1_ready;
  logic          dev_in2_valid = 1'b0;
  logic [511:0]  dev_in2_data = '0;
  logic          dev_in2_ready;
  logic          dev_in3_valid = 1'b0;
  logic [511:0]  dev_in3_data = '0;
  logic          dev_in3_ready;
  logic          dev_out0_valid;
  logic [511:0]  dev_out0_data;
  logic          dev_out0_ready = 1'b1;
  logic          dev_out1_valid;
  logic [511:0]  dev_out1_data;
  logic          dev_out1_ready = 1'b1;
  logic          dev_out2_valid;
  logic [511:0]  dev_out2_data;
  logic          dev_out2_ready = 1'b1;
  logic          dev_out3_valid;
  logic [511:0]  dev_out3_data;
  logic          dev_out3_ready = 1'b1;
  logic [2047:0] lnk_tx_data;
  logic [31:0]   lnk_tx_valid;
  logic [31:0]   lnk_tx_first;
  logic [31:0]   lnk_tx_credit = '0;
  logic [2047:0] lnk_rx_data = '0;
  logic [31:0]   lnk_rx_valid = '0;
  logic [31:0]   lnk_rx_first = '0;
  logic [31:0]   lnk_rx_credit;
  logic [7:0]    ring_in_data = '0;
  logic          ring_in_valid = 1'b0;
  logic [7:0]    ring_out_data;
  logic          ring_out_valid;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [287:0]  scan_in = '0;
  logic [287:0]  scan_out;

  hanley_ars dut (.*);

  always #0.625 clk_core = ~clk_core;
  always #5.0   clk_ring = ~clk_ring;

  // --------------------------------------------------------------------------
  // Control outputs of the top, and the control ports of each slice
  // --------------------------------------------------------------------------

  wire [104:0] control = {dev_in3_ready, dev_in2_ready, dev_in1_ready, dev_in0_ready,
                          dev_out3_valid, dev_out2_valid, dev_out1_valid, dev_out0_valid,
                          lnk_tx_valid, lnk_tx_first, lnk_rx_credit, ring_out_valid};

  wire [6:0] slice0 = {dut.u_slice0.cin_valid, dut.u_slice0.cin_credit, dut.u_slice0.cin_nolink,
                       dut.u_slice0.cout_valid, dut.u_slice0.cout_credit, dut.u_slice0.gload_valid,
                       dut.u_slice0.ring_out_valid};
  wire [6:0] slice1 = {dut.u_slice1.cin_valid, dut.u_slice1.cin_credit, dut.u_slice1.cin_nolink,
                       dut.u_slice1.cout_valid, dut.u_slice1.cout_credit, dut.u_slice1.gload_valid,
                       dut.u_slice1.ring_out_valid};
  wire [6:0] slice2 = {dut.u_slice2.cin_valid, dut.u_slice2.cin_credit, dut.u_slice2.cin_nolink,
                       dut.u_slice2.cout_valid, dut.u_slice2.cout_credit, dut.u_slice2.gload_valid,
                       dut.u_slice2.ring_out_valid};
  wire [6:0] slice3 = {dut.u_slice3.cin_valid, dut.u_slice3.cin_credit, dut.u_slice3.cin_nolink,
                       dut.u_slice3.cout_valid, dut.u_slice3.cout_credit, dut.u_slice3.gload_valid,
                       dut.u_slice3.ring_out_valid};

  int unknown_cycles = 0;

  // Every core cycle of a window, and the cycle that the ports open in
  task automatic watch(input string phase, input int cycles);
    int opened = -1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      if (opened < 0 && dev_in0_ready === 1'b1) begin
        opened = cycle;
      end
      if ($isunknown({control, slice0, slice1, slice2, slice3})) begin
        unknown_cycles++;
        if (unknown_cycles <= 10) begin
          $error("%s, cycle %0d after release: ready %b valid %b tx_valid %h tx_first %h rx_credit %h ring_out_valid %b, slices %b %b %b %b",
                 phase, cycle, {dev_in3_ready, dev_in2_ready, dev_in1_ready, dev_in0_ready},
                 {dev_out3_valid, dev_out2_valid, dev_out1_valid, dev_out0_valid},
                 lnk_tx_valid, lnk_tx_first, lnk_rx_credit, ring_out_valid,
                 slice0, slice1, slice2, slice3);
        end
      end
    end
    if (opened < 0) begin
      $error("%s: dev_in0_ready never rose", phase);
      unknown_cycles++;
    end else begin
      $display("%s: ports open %0d cycles after release", phase, opened);
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets: both together, the core alone, the ring alone
  // --------------------------------------------------------------------------

  // Each window runs past the 128-cycle table sweep and 40 ring cycles.
  localparam int WINDOW = 400;

  initial begin
    repeat (4) @(posedge clk_ring);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    watch("both resets", WINDOW);

    rst_core_n = 1'b0;
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    watch("core reset", WINDOW);

    rst_ring_n = 1'b0;
    repeat (4) @(posedge clk_ring);
    @(negedge clk_core);
    rst_ring_n = 1'b1;
    watch("ring reset", WINDOW);

    if (unknown_cycles == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d cycles with an unknown control output", unknown_cycles);
    end
    $finish;
  end

endmodule
