// ---------------------------------------------------------------------------
// rqp_port_in.sv
// Input port register with credit-counted ready
// ---------------------------------------------------------------------------

module rqp_port_in #(
  parameter int WIDTH = 64
) (
  input  logic             core_clk,
  input  logic             hold_clk,
  input  logic             clk,
  input  logic             gclk,
  input  logic             rst_n,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic             accept,
  output logic             quiet,
  input  logic             enable_after_accept,
  input  logic             enable_after_idle,

  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic             busy
);

  logic             hold_valid;
  logic [WIDTH-1:0] hold_data;
  logic             hold_ready;
  logic             skid_busy;
  logic [1:0]       count;
  logic             ready_copy;
  logic [1:0]       count_left;
  logic             pop;

  assign accept     = in_valid & ready_copy;
  assign quiet      = ~ready_copy;
  assign pop        = out_valid & out_ready;
  assign count_left = count - {1'b0, pop};
  assign busy       = hold_valid | skid_busy;

  // ---- Port register -------------------------------------------------------

  // The port register and the handshake flops are clocked outside the
  // branch's root gate, so that no input port reaches a root gate's
  // enable. hold_clk comes from a leaf gate enabled by the accept.
  always_ff @(posedge hold_clk) begin
    if (accept) begin
      hold_data <= in_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= accept | (hold_valid & ~hold_ready);
    end
  end

  // ---- Ready from credits --------------------------------------------------

  // A copy of the ready flop feeds the internal logic, so the port flop
  // drives only its pin.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count      <= '0;
      in_ready   <= 1'b0;
      ready_copy <= 1'b0;
    end else if (accept) begin
      count      <= count_left + 2'd1;
      in_ready   <= (count_left <= 2'd1) & enable_after_accept;
      ready_copy <= (count_left <= 2'd1) & enable_after_accept;
    end else begin
      count      <= count_left;
      in_ready   <= (count_left <= 2'd2) & enable_after_idle;
      ready_copy <= (count_left <= 2'd2) & enable_after_idle;
    end
  end

  // ---- Skid stage ----------------------------------------------------------

  rqp_skid #(
    .WIDTH         (WIDTH)
  ) u_skid (
    .clk           (clk),
    .gclk          (gclk),
    .rst_n         (rst_n),
    .accept_enable (1'b1),
    .in_data       (hold_data),
    .in_valid      (hold_valid),
    .in_ready      (hold_ready),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .busy          (skid_busy)
  );

endmodule
