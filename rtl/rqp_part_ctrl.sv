// ---------------------------------------------------------------------------
// rqp_part_ctrl.sv
// Block sequencer, set swap and token buffer handover
// ---------------------------------------------------------------------------

module rqp_part_ctrl #(
  parameter int LANES = rqp_pkg::LANES
) (
  input  logic       clk,
  input  logic       mac_clk,
  input  logic       rst_n,

  input  logic [1:0] block_ready,
  input  logic [7:0] block_exponent [2],
  input  logic [1:0] block_first,
  input  logic [1:0] block_last,
  input  logic [1:0] block_swap,
  input  logic [1:0] block_special,
  output logic       block_release,
  output logic       block_sel,

  input  logic       set_pending,
  output logic       swap,

  input  logic       token_release,
  input  logic       token_release_sel,

  output logic       read_enable,
  output logic [7:0] read_addr,
  output logic       read_half,
  output logic [4:0] x_index,

  output logic       product_load,
  output logic       sum_valid,
  output logic       sum_first,
  output logic       sum_last,
  output logic       mac_active,

  output logic       hold_valid,
  output logic [7:0] pass_exponent,
  output logic       pass_first,
  output logic       pass_last,
  output logic       pass_special,
  output logic       pass_token_sel
);

  localparam int PASSES     = rqp_pkg::BLOCK_SIZE / LANES;
  localparam int PASS_WIDTH = (PASSES > 2) ? 2 : 1;

  // ---- Block state ----------------------------------------------------------

  logic                  busy;
  logic [4:0]            column;
  logic [PASS_WIDTH-1:0] pass;
  logic [1:0]            local_block;
  logic                  finishing;
  logic                  next_sel;
  logic                  start;
  logic [1:0]            token_busy;
  logic                  token_next;
  logic                  token_sel;
  logic [7:0]            exponent;
  logic                  first_block;
  logic                  last_block;
  logic                  special;

  assign finishing = busy & (column == 5'd31) & (pass == PASS_WIDTH'(PASSES - 1));
  assign next_sel  = finishing ? ~block_sel : block_sel;

  // A token's first block waits for its token buffer to be free, and a
  // tagged one also for the complete pending set.
  always_comb begin
    start = (~busy | finishing) & block_ready[next_sel];
    if (block_first[next_sel]) begin
      if (token_busy[token_next]) begin
        start = 1'b0;
      end
      if (block_swap[next_sel] && !set_pending) begin
        start = 1'b0;
      end
    end
  end

  assign swap          = start & block_first[next_sel] & block_swap[next_sel];
  assign block_release = finishing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      column      <= '0;
      pass        <= '0;
      local_block <= '0;
      block_sel   <= 1'b0;
      token_busy  <= '0;
      token_next  <= 1'b0;
      token_sel   <= 1'b0;
    end else begin
      if (finishing) begin
        block_sel <= ~block_sel;
      end

      if (start) begin
        busy   <= 1'b1;
        column <= '0;
        pass   <= '0;
        if (block_first[next_sel]) begin
          local_block            <= '0;
          token_sel              <= token_next;
          token_next             <= ~token_next;
          token_busy[token_next] <= 1'b1;
        end else begin
          local_block <= local_block + 2'd1;
        end
      end else if (finishing) begin
        busy <= 1'b0;
      end else if (busy) begin
        column <= column + 5'd1;
        if (column == 5'd31) begin
          pass <= pass + 1'b1;
        end
      end

      if (token_release) begin
        token_busy[token_release_sel] <= 1'b0;
      end
    end
  end

  always_ff @(posedge mac_clk) begin
    if (start) begin
      exponent    <= block_exponent[next_sel];
      first_block <= block_first[next_sel];
      last_block  <= block_last[next_sel];
      special     <= block_special[next_sel];
    end
  end

  // ---- Coefficient address --------------------------------------------------

  assign read_enable = busy;
  assign x_index     = column;

  generate
    if (PASSES == 2) begin : g_two_pass
      assign read_addr = {local_block, pass[0], column};
      assign read_half = 1'b0;
    end else begin : g_four_pass
      assign read_addr = {local_block, pass[1], column};
      assign read_half = pass[0];
    end
  endgenerate

  // ---- Lane pipeline --------------------------------------------------------

  // Stage 1 is the macro read, stage 2 the read register, stage 3 the weight
  // copy, stage 4 the product and stage 5 the sum.
  logic [5:1] stage_valid;
  logic [4:1] stage_first;
  logic [5:1] stage_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], busy};
    end
  end

  // The flags shift only under the lane clock, which runs while any stage
  // holds a valid entry, so they stay aligned with stage_valid.
  always_ff @(posedge mac_clk) begin
    stage_first <= {stage_first[3:1], column == 5'd0};
    stage_last  <= {stage_last[4:1], column == 5'd31};
  end

  assign product_load = stage_valid[3];
  assign sum_valid    = stage_valid[4];
  assign sum_first    = stage_first[4];
  assign sum_last     = stage_last[4];
  assign hold_valid   = stage_valid[5] & stage_last[5];
  assign mac_active   = start | busy | (|stage_valid[4:1]);

  // ---- Pass context ---------------------------------------------------------

  always_ff @(posedge mac_clk) begin
    if (busy && column == 5'd31) begin
      pass_exponent  <= exponent;
      pass_first     <= first_block & (pass == '0);
      pass_last      <= last_block & (pass == PASS_WIDTH'(PASSES - 1));
      pass_special   <= special;
      pass_token_sel <= token_sel;
    end
  end

endmodule
