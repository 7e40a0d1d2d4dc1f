// ---------------------------------------------------------------------------
// rqp_act_in.sv
// Activation input, west pipeline and block distributor
// ---------------------------------------------------------------------------

module rqp_act_in (
  input  logic            core_clk,
  input  logic            clk,
  input  logic            gclk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [63:0]     act_data,
  input  logic            act_valid,
  output logic            act_ready,

  input  logic [13:2]     hidden,
  input  logic            port_open,
  input  logic            start_allowed,
  input  logic            set_pending,
  output logic            set_taken,
  output logic            token_started,
  input  logic            scale_accept,
  output logic            beat_idle,
  output logic            port_quiet,
  output logic            open_empty,
  output logic            gate_enable,
  output logic            branch_enable,

  output logic [63:0]     part_data,
  output logic [3:0]      part_valid,
  input  logic [3:0]      part_ready,
  output logic            part_start,
  output logic            part_swap,
  output logic [6:0]      part_blocks
);

  // ---- Port stage and token framing ----------------------------------------

  logic [10:0] beat_count;
  logic [2:0]  open_count;
  logic [2:0]  open_now;
  logic [2:0]  open_after_accept;
  logic [2:0]  open_after_idle;
  logic        token_seen;
  logic        token_accept;
  logic        port_accept;
  logic        first_beat;
  logic        last_beat;
  logic        enable_after_accept;
  logic        enable_after_idle;

  assign first_beat   = beat_count == 11'd0;
  assign last_beat    = beat_count == 11'(hidden[13:2] - 12'd1);
  assign token_accept = port_accept & first_beat;
  assign set_taken    = token_accept & set_pending;
  assign beat_idle    = first_beat;

  // The accept reaches only this leaf gate and free-running flops, never
  // the branch's root gate, whose clock arrives too early for an input
  // port's budget.
  logic port_clk;

  rqp_clock_gate u_gate_port (
    .clk     (core_clk),
    .enable  (~rst_n | port_accept),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  // port_clk ticks only on an accept or a reset, so the count needs no
  // enable, and act_valid reaches none of its D pins.
  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else begin
      beat_count <= last_beat ? 11'd0 : beat_count + 11'd1;
    end
  end

  // Both events reach the open count through a register, so token_seen is
  // added back for admission.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      token_seen <= 1'b0;
    end else begin
      token_seen <= token_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= '0;
    end else begin
      open_count <= open_count + {2'b00, token_seen} - {2'b00, scale_accept};
    end
  end

  // Admission for the next cycle
  assign open_now            = open_count + {2'b00, token_seen};
  assign open_after_accept   = open_now + {2'b00, first_beat} - {2'b00, scale_accept};
  assign open_after_idle     = open_now - {2'b00, scale_accept};
  assign enable_after_accept = port_open & (~last_beat | (start_allowed & (open_after_accept < 3'd4)));
  assign enable_after_idle   = port_open & (~first_beat | (start_allowed & (open_after_idle < 3'd4)));
  assign open_empty          = open_now == 3'd0;
  assign token_started       = token_seen;

  // ---- West channel pipeline -----------------------------------------------

  logic [65:0] port_out;
  logic        port_out_valid;
  logic        port_out_ready;
  logic        port_busy;
  logic [65:0] dist_in;
  logic        dist_in_valid;
  logic        dist_in_ready;
  logic        west_busy;

  rqp_port_in #(
    .WIDTH               (66)
  ) u_port (
    .core_clk            (core_clk),
    .hold_clk            (port_clk),
    .clk                 (clk),
    .gclk                (gclk),
    .rst_n               (rst_n),
    .in_data             ({set_pending & first_beat, first_beat, act_data}),
    .in_valid            (act_valid),
    .in_ready            (act_ready),
    .accept              (port_accept),
    .quiet               (port_quiet),
    .enable_after_accept (enable_after_accept),
    .enable_after_idle   (enable_after_idle),
    .out_data            (port_out),
    .out_valid           (port_out_valid),
    .out_ready           (port_out_ready),
    .busy                (port_busy)
  );

  rqp_skid #(
    .WIDTH         (66)
  ) u_west (
    .clk           (clk),
    .gclk          (gclk),
    .rst_n         (rst_n),
    .accept_enable (1'b1),
    .in_data       (port_out),
    .in_valid      (port_out_valid),
    .in_ready      (port_out_ready),
    .out_data      (dist_in),
    .out_valid     (dist_in_valid),
    .out_ready     (dist_in_ready),
    .busy          (west_busy)
  );

  // ---- Distributor ---------------------------------------------------------

  logic [10:0] dist_beat;
  logic [10:0] beat_index;
  logic        token_swap;
  logic        part_accept;
  logic        dist_load;

  assign part_accept   = |(part_valid & part_ready);
  assign dist_in_ready = ~(|part_valid) | part_accept;
  assign dist_load     = dist_in_valid & dist_in_ready;
  assign beat_index    = dist_in[64] ? 11'd0 : dist_beat;

  // Round robin by block
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      part_valid <= '0;
      dist_beat  <= '0;
      token_swap <= 1'b0;
    end else begin
      if (dist_in_ready) begin
        part_valid <= dist_load ? 4'(1 << beat_index[4:3]) : 4'b0000;
      end
      if (dist_load) begin
        dist_beat <= beat_index + 11'd1;
      end
      if (dist_load && dist_in[64]) begin
        token_swap <= dist_in[65];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (dist_load) begin
      part_data   <= dist_in[63:0];
      part_start  <= (beat_index[10:5] == 6'd0) && (beat_index[2:0] == 3'd0);
      part_swap   <= dist_in[64] ? dist_in[65] : token_swap;
      part_blocks <= hidden[13:7];
    end
  end

  // ---- Clock gate enables --------------------------------------------------

  // Registered terms only. The branch acts on a beat one cycle after its
  // accept, when the port register already holds it, and the open count
  // follows token_seen and scale_accept.
  assign gate_enable   = ~rst_n | port_busy | west_busy | (|part_valid);
  assign branch_enable = gate_enable | token_seen | scale_accept;

endmodule
