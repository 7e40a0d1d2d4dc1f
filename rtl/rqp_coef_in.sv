// ---------------------------------------------------------------------------
// rqp_coef_in.sv
// Coefficient input and loader to the partitions
// ---------------------------------------------------------------------------

module rqp_coef_in (
  input  logic         core_clk,
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] coef_data,
  input  logic         coef_valid,
  output logic         coef_ready,

  input  logic         load_allowed,
  input  logic         discard,
  input  logic         set_taken,
  output logic         set_pending,
  output logic         set_available,
  output logic         loader_empty,
  output logic         port_quiet,
  output logic         gate_enable,
  output logic         branch_enable,

  output logic [127:0] part_coef_data,
  output logic [7:0]   part_coef_addr,
  output logic [3:0]   part_coef_valid,
  input  logic [3:0]   part_coef_ready
);

  // ---- Beat count and set state --------------------------------------------

  logic [9:0] beat_count;
  logic       port_accept;
  logic       last_beat;
  logic       set_done;

  assign last_beat = beat_count == 10'd1023;
  assign set_done  = port_accept & last_beat;

  // The accept reaches only this leaf gate and free-running flops, never
  // the branch's root gate, whose clock arrives too early for an input
  // port's budget.
  logic port_clk;

  rqp_clock_gate u_gate_port (
    .clk     (core_clk),
    .enable  (~rst_n | discard | port_accept),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  // port_clk ticks only on an accept, a reset or a discard, so the count
  // needs no enable, and coef_valid reaches none of its D pins.
  always_ff @(posedge port_clk) begin
    if (!rst_n || discard) begin
      beat_count <= '0;
    end else begin
      beat_count <= beat_count + 10'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || discard) begin
      set_pending   <= 1'b0;
      set_available <= 1'b0;
    end else begin
      set_pending <= set_done | (set_pending & ~set_taken);
      if (set_done) begin
        set_available <= 1'b1;
      end
    end
  end

  // ---- Port register -------------------------------------------------------

  // The ready flop sees set_pending as registered, so after a token claims
  // the set, ready rises one cycle later than it could.
  logic [137:0] port_out;
  logic         port_out_valid;
  logic         port_out_ready;
  logic         port_busy;

  rqp_port_in #(
    .WIDTH               (138)
  ) u_port (
    .core_clk            (core_clk),
    .hold_clk            (port_clk),
    .clk                 (clk),
    .gclk                (gclk),
    .rst_n               (rst_n),
    .in_data             ({beat_count, coef_data}),
    .in_valid            (coef_valid),
    .in_ready            (coef_ready),
    .accept              (port_accept),
    .quiet               (port_quiet),
    .enable_after_accept (load_allowed & ~set_pending & ~last_beat),
    .enable_after_idle   (load_allowed & ~set_pending),
    .out_data            (port_out),
    .out_valid           (port_out_valid),
    .out_ready           (port_out_ready),
    .busy                (port_busy)
  );

  // ---- Loader --------------------------------------------------------------

  // Beat 64b+32h+j goes to partition b mod 4 at word 64(b div 4)+32h+j.
  logic [9:0] beat_number;
  logic       loader_accept;
  logic       loader_free;
  logic       loader_load;

  assign beat_number    = port_out[137:128];
  assign loader_accept  = |(part_coef_valid & part_coef_ready);
  assign loader_free    = ~(|part_coef_valid) | loader_accept;
  assign port_out_ready = loader_free;
  assign loader_load    = port_out_valid & loader_free;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      part_coef_valid <= '0;
    end else if (loader_free) begin
      part_coef_valid <= loader_load ? 4'(1 << beat_number[7:6]) : 4'b0000;
    end
  end

  always_ff @(posedge gclk) begin
    if (loader_load) begin
      part_coef_data <= port_out[127:0];
      part_coef_addr <= {beat_number[9:8], beat_number[5:0]};
    end
  end

  assign loader_empty = ~port_busy & ~(|part_coef_valid);

  // ---- Clock gate enables --------------------------------------------------

  // Registered terms only. The branch acts on a beat one cycle after its
  // accept, when the port register already holds it.
  assign gate_enable   = ~rst_n | discard | port_busy | (|part_coef_valid);
  assign branch_enable = gate_enable;

endmodule
