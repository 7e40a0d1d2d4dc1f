// ---------------------------------------------------------------------------
// rqp_sram_256x128.sv
// Single-port 256x128 SRAM with memory-test access
// ---------------------------------------------------------------------------

module rqp_sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         scan_en,
  input  logic         test_active,
  input  logic         test_ce,
  input  logic         test_we,
  input  logic [7:0]   test_addr,
  input  logic         test_wdata,
  input  logic         test_cmp,
  input  logic         test_expect,
  input  logic         test_clear,
  output logic         test_fail
);

  // ---- Port multiplexer ---------------------------------------------------

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;

  // The enable is forced low during scan shift, when the flops feeding it
  // carry shift data rather than real requests.
  assign ram_ce    = ~scan_en & (test_active ? test_ce : ce);
  assign ram_we    = test_active ? test_we : we;
  assign ram_addr  = test_active ? test_addr : addr;
  assign ram_wdata = test_active ? {128{test_wdata}} : wdata;

  fakeram_256x128 u_ram (
    .rd_out  (rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  // ---- Read compare ---------------------------------------------------------

  logic compare_pending;
  logic compare_expect;
  logic test_clk;

  rqp_clock_gate u_gate_test (
    .clk     (clk),
    .enable  (~rst_n | test_active | test_clear | compare_pending),
    .scan_en (scan_en),
    .gclk    (test_clk)
  );

  // Read data appears one cycle after the read, so the compare request and
  // its expected bit are delayed by one cycle to meet it.
  always_ff @(posedge test_clk) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      compare_expect  <= 1'b0;
      test_fail       <= 1'b0;
    end else begin
      compare_pending <= test_active & test_cmp;
      compare_expect  <= test_expect;
      if (test_clear) begin
        test_fail <= 1'b0;
      end else if (compare_pending && (rdata != {128{compare_expect}})) begin
        test_fail <= 1'b1;
      end
    end
  end

endmodule
