// ------------------------------------------------------------------
// rqp_reset_x_tb.sv  Unknown control outputs after reset
// ------------------------------------------------------------------
`timescale 1ns/1ps

module rqp_reset_x_tb;

  localparam real CLK_PERIOD   = 0.8888;
  localparam real PCLK_PERIOD  = 10.0;
  localparam real RESET_LENGTH = 40.0;
  localparam int  OUTPUTS      = 8;

  // ---- Design ------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [3:0]   pstrb = '0;
  logic [2:0]   pprot = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [63:0]  act_data = '0;
  logic         act_valid = 1'b0;
  logic         act_ready;
  logic [127:0] coef_data = '0;
  logic         coef_valid = 1'b0;
  logic         coef_ready;
  logic [127:0] out_data;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic         out_last;
  logic [15:0]  scale_data;
  logic         scale_valid;
  logic         scale_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  rqp_top dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // ---- Unknown samples per output ------------------------------------------

  string  names [OUTPUTS] = '{"act_ready", "coef_ready", "out_valid", "out_last",
                              "scale_valid", "pready", "pslverr", "scan_out"};
  logic   [OUTPUTS-1:0] unknown;
  int     unknown_samples [OUTPUTS];
  real    first_unknown [OUTPUTS];
  bit     checking = 1'b0;
  int     samples = 0;

  always_comb begin
    unknown[0] = $isunknown(act_ready);
    unknown[1] = $isunknown(coef_ready);
    unknown[2] = $isunknown(out_valid);
    unknown[3] = $isunknown(out_last);
    unknown[4] = $isunknown(scale_valid);
    unknown[5] = $isunknown(pready);
    unknown[6] = $isunknown(pslverr);
    unknown[7] = $isunknown(scan_out);
  end

  // Sample at the falling edges, half a cycle after the flops switched.
  always @(negedge clk or negedge pclk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index]) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown_samples[index]++;
        end
      end
    end
  end

  // ---- APB access ------------------------------------------------------------

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    paddr   <= address;
    pwrite  <= write;
    pwdata  <= data;
    pstrb   <= write ? 4'hf : 4'h0;
    psel    <= 1'b1;
    penable <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    for (int waited = 0; waited < 64; waited++) begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        break;
      end
    end
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

  // ---- Sequence --------------------------------------------------------------

  // Both resets are held for their minimum length only, and the check
  // starts in the cycle they end.
  initial begin
    #(RESET_LENGTH);
    rst_n    = 1'b1;
    presetn  = 1'b1;
    checking = 1'b1;
    repeat (20) @(posedge clk);

    apb(1'b0, 12'h000, 32'd0);
    apb(1'b0, 12'h010, 32'd0);
    apb(1'b1, 12'h008, 32'd1);
    apb(1'b0, 12'h3fc, 32'd0);
    repeat (400) @(posedge clk);

    checking = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] == 0) begin
        $display("RESET_X %s unknown 0 of %0d", names[index], samples);
      end else begin
        $display("RESET_X %s unknown %0d of %0d first %.3f ns", names[index], unknown_samples[index], samples,
                 first_unknown[index]);
      end
    end
    $display("RESET_X done after %.3f ns", $realtime);
    $finish;
  end

endmodule
