// ============================================================================
// fakeregfile_128x64.sv : behavioural model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  // Read port: registered output, held while ren_in is low
  bit          scramble;
  bit          scramble_all;
  logic [63:0] noise;

  fakeregfile_scramble u_scramble (
    .clk          (rclk),
    .scramble     (scramble),
    .scramble_all (scramble_all),
    .noise        (noise)
  );

  always_ff @(posedge rclk) begin
    if (ren_in && !scramble_all) begin
      rdata_out <= mem[raddr_in];
    end else if (scramble) begin
      rdata_out <= noise;
    end
  end

  // Write port: bit mask, lands at the end of the cycle
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
