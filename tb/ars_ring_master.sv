// ============================================================================
// ars_ring_master.sv : register ring master, one frame at a time
// ============================================================================

module ars_ring_master (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  int         frames_sent;
  int         responses_started;
  int         responses;
  int         cut_frames;
  logic [7:0] response [6];
  logic [7:0] collect  [6];
  int         collected;
  logic [7:0] burst    [$];
  logic [7:0] run      [$];
  int         bursts;

  initial begin
    ring_in_data      = '0;
    ring_in_valid     = 1'b0;
    frames_sent       = 0;
    responses_started = 0;
    responses         = 0;
    cut_frames        = 0;
    collected         = 0;
    bursts            = 0;
  end

  // --------------------------------------------------------------------------
  // Response collector
  // --------------------------------------------------------------------------

  always @(posedge clk_ring) begin
    // Every byte of the last run of valid cycles, however long
    if (ring_out_valid) run.push_back(ring_out_data);
    else if (run.size() != 0) begin
      burst = run;
      run.delete();
      bursts++;
    end
    if (ring_out_valid) begin
      if (collected == 0) responses_started++;
      if (collected < 6) collect[collected] = ring_out_data;
      collected++;
      if (collected == 6) begin
        response  = collect;
        responses++;
      end
    end
    else begin
      if (collected != 0 && collected != 6) cut_frames++;
      collected = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Frame sender; bytes stops early to cut a frame
  // --------------------------------------------------------------------------

  task automatic send(input logic [7:0] command, input logic [7:0] address,
                      input logic [31:0] data, input int bytes = 6);
    logic [7:0] frame [6];
    frame[0] = command;
    frame[1] = address;
    frame[2] = data[7:0];
    frame[3] = data[15:8];
    frame[4] = data[23:16];
    frame[5] = data[31:24];
    // Bytes change on the falling edge, away from the edge that samples them
    for (int b = 0; b < bytes; b++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data  = frame[b];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    if (bytes == 6) frames_sent++;
  endtask

  // Returns 0 if no whole frame arrives within limit ring cycles
  task automatic wait_response(input int limit, output bit got);
    int start_count;
    start_count = responses;
    got    = 0;
    for (int c = 0; c < limit; c++) begin
      @(posedge clk_ring);
      if (responses != start_count) begin
        got = 1;
        break;
      end
    end
  endtask

endmodule
