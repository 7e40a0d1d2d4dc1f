// ---------------------------------------------------------------------------
// rqp_skid.sv
// Two-entry skid buffer with registered ready
// ---------------------------------------------------------------------------

module rqp_skid #(
  parameter int WIDTH     = 64,
  parameter bit RESET_OUT = 1'b0
) (
  input  logic             clk,
  input  logic             gclk,
  input  logic             rst_n,
  input  logic             accept_enable,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic             busy
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             load_out;
  logic             fill_out;
  logic             fill_skid;
  logic             skid_valid_next;

  assign accept          = in_valid & in_ready;
  assign load_out        = ~out_valid | out_ready;
  assign fill_out        = load_out & (skid_valid | accept);
  assign fill_skid       = accept & ~load_out;
  assign skid_valid_next = ~load_out & (skid_valid | accept);
  assign busy            = out_valid | skid_valid;

  // ---- Control -------------------------------------------------------------

  // in_ready is registered, so accept_enable applies to the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (load_out) begin
        out_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next & accept_enable;
    end
  end

  // ---- Data ----------------------------------------------------------------

  if (RESET_OUT) begin : g_reset_out
    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        out_data <= '0;
      end else if (fill_out) begin
        out_data <= skid_valid ? skid_data : in_data;
      end
    end
  end else begin : g_plain_out
    always_ff @(posedge gclk) begin
      if (fill_out) begin
        out_data <= skid_valid ? skid_data : in_data;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (fill_skid) begin
      skid_data <= in_data;
    end
  end

endmodule
