// ---------------------------------------------------------------------------
// fakeram_256x128_stuck.sv
// SRAM macro model with bit 37 stuck at one
// ---------------------------------------------------------------------------

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam int STUCK_BIT = 37;

  logic [127:0] memory [256];
  logic [127:0] read_word;

  assign read_word = memory[addr_in] | (128'd1 << STUCK_BIT);

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= read_word;
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
