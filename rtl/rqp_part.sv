// ---------------------------------------------------------------------------
// rqp_part.sv
// Rotation and quantization partition for a quarter of channels
// ---------------------------------------------------------------------------

module rqp_part #(
  parameter int LANES = rqp_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  in_data,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_start,
  input  logic         in_swap,
  input  logic [6:0]   in_blocks,

  input  logic [127:0] coef_data,
  input  logic [7:0]   coef_addr,
  input  logic         coef_valid,
  output logic         coef_ready,

  output logic [15:0]  max_data,
  output logic         max_special,
  output logic         max_valid,

  input  logic [15:0]  recip_scale,
  input  logic [15:0]  recip_sig,
  input  logic         recip_valid,

  output logic [31:0]  quant_data,
  output logic         quant_valid,
  input  logic         quant_ready,


  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wdata,
  input  logic         bist_cmp,
  input  logic         bist_expect,
  output logic [3:0]   bist_fail,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int GROUPS = LANES / 4;

  // ---- Reset and memory-test registers --------------------------------------

  logic       reset_n;
  logic       test_active;
  logic       test_start;
  logic       test_ce;
  logic       test_we;
  logic [7:0] test_addr;
  logic       test_wdata;
  logic       test_cmp;
  logic       test_expect;
  logic [3:0] test_fail;
  logic       test_clk;

  // The reset is registered here as the root of the partition's reset tree.
  // The two ready registers also take the port reset, so both fall in the
  // first cycle of a reset.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  rqp_clock_gate u_gate_test (
    .clk     (clk),
    .enable  (~reset_n | bist_active | test_active),
    .scan_en (scan_en),
    .gclk    (test_clk)
  );

  always_ff @(posedge test_clk) begin
    if (!reset_n) begin
      test_active <= 1'b0;
      test_start  <= 1'b0;
      test_ce     <= 1'b0;
      test_we     <= 1'b0;
      test_addr   <= '0;
      test_wdata  <= 1'b0;
      test_cmp    <= 1'b0;
      test_expect <= 1'b0;
    end else begin
      test_active <= bist_active;
      test_start  <= bist_active & ~test_active;
      test_ce     <= bist_active & bist_ce;
      test_we     <= bist_we;
      test_addr   <= bist_addr;
      test_wdata  <= bist_wdata;
      test_cmp    <= bist_active & bist_cmp;
      test_expect <= bist_expect;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= test_fail;
    end
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // ---- Converter ------------------------------------------------------------

  logic [1:0]  block_ready;
  logic [7:0]  block_exponent [2];
  logic [1:0]  block_first;
  logic [1:0]  block_last;
  logic [1:0]  block_swap;
  logic [1:0]  block_special;
  logic        block_release;
  logic        block_sel;
  logic        read_enable;
  logic [7:0]  read_addr;
  logic        read_half;
  logic [4:0]  x_index;
  logic [11:0] x_data;

  rqp_bfp u_bfp (
    .clk               (clk),
    .rst_n             (reset_n),
    .port_rst_n        (rst_n),
    .scan_en           (scan_en),
    .in_data           (in_data),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_start          (in_start),
    .in_swap           (in_swap),
    .in_blocks         (in_blocks),
    .hold_input        (test_active),
    .block_ready       (block_ready),
    .block_exponent    (block_exponent),
    .block_first       (block_first),
    .block_last        (block_last),
    .block_swap        (block_swap),
    .block_special     (block_special),
    .block_release     (block_release),
    .block_release_sel (block_sel),
    .x_read            (read_enable),
    .x_sel             (block_sel),
    .x_index           (x_index),
    .x_data            (x_data)
  );

  // ---- Control --------------------------------------------------------------

  logic        set_pending;
  logic        swap;
  logic        token_release;
  logic        token_release_sel;
  logic        product_load;
  logic        sum_valid;
  logic        sum_first;
  logic        sum_last;
  logic        mac_active;
  logic        hold_valid;
  logic [7:0]  pass_exponent;
  logic        pass_first;
  logic        pass_last;
  logic        pass_special;
  logic        pass_token_sel;
  logic        mac_clk;

  rqp_clock_gate u_gate_mac (
    .clk     (clk),
    .enable  (~reset_n | mac_active),
    .scan_en (scan_en),
    .gclk    (mac_clk)
  );

  rqp_part_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk               (clk),
    .mac_clk           (mac_clk),
    .rst_n             (reset_n),
    .block_ready       (block_ready),
    .block_exponent    (block_exponent),
    .block_first       (block_first),
    .block_last        (block_last),
    .block_swap        (block_swap),
    .block_special     (block_special),
    .block_release     (block_release),
    .block_sel         (block_sel),
    .set_pending       (set_pending),
    .swap              (swap),
    .token_release     (token_release),
    .token_release_sel (token_release_sel),
    .read_enable       (read_enable),
    .read_addr         (read_addr),
    .read_half         (read_half),
    .x_index           (x_index),
    .product_load      (product_load),
    .sum_valid         (sum_valid),
    .sum_first         (sum_first),
    .sum_last          (sum_last),
    .mac_active        (mac_active),
    .hold_valid        (hold_valid),
    .pass_exponent     (pass_exponent),
    .pass_first        (pass_first),
    .pass_last         (pass_last),
    .pass_special      (pass_special),
    .pass_token_sel    (pass_token_sel)
  );

  // ---- Coefficients ---------------------------------------------------------

  logic [8*LANES-1:0] weight;

  rqp_coef_store #(
    .LANES (LANES)
  ) u_coef_store (
    .clk         (clk),
    .rst_n       (reset_n),
    .port_rst_n  (rst_n),
    .scan_en     (scan_en),
    .coef_data   (coef_data),
    .coef_addr   (coef_addr),
    .coef_valid  (coef_valid),
    .coef_ready  (coef_ready),
    .discard     (test_active),
    .read_enable (read_enable),
    .read_addr   (read_addr),
    .read_half   (read_half),
    .swap        (swap),
    .set_pending (set_pending),
    .weight      (weight),
    .test_active (test_active),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .test_cmp    (test_cmp),
    .test_expect (test_expect),
    .test_clear  (test_start),
    .test_fail   (test_fail[1:0])
  );

  // ---- MAC lanes ------------------------------------------------------------

  logic [11:0]         x_delay;
  logic [11:0]         x_group [GROUPS];
  logic [24*LANES-1:0] sum_hold;

  // The mantissa is copied once per group of four lanes to split the fanout.
  // The copies are equal registers, so synthesis must be told to keep them.
  always_ff @(posedge mac_clk) begin
    x_delay <= x_data;
    for (int group = 0; group < GROUPS; group++) begin
      x_group[group] <= x_delay;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    rqp_mac_lane u_mac (
      .clk          (mac_clk),
      .mantissa     (x_group[lane / 4]),
      .weight       (weight[8*lane +: 8]),
      .product_load (product_load),
      .sum_valid    (sum_valid),
      .sum_first    (sum_first),
      .sum_last     (sum_last),
      .sum_hold     (sum_hold[24*lane +: 24])
    );
  end

  // ---- Normalizer and maximum -----------------------------------------------

  logic [15:0] value;
  logic        value_valid;
  logic        value_first;
  logic        value_last;
  logic        value_special;
  logic        value_token_sel;

  rqp_normalize #(
    .LANES (LANES)
  ) u_normalize (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .sum_hold        (sum_hold),
    .hold_valid      (hold_valid),
    .pass_exponent   (pass_exponent),
    .pass_first      (pass_first),
    .pass_last       (pass_last),
    .pass_special    (pass_special),
    .pass_token_sel  (pass_token_sel),
    .value           (value),
    .value_valid     (value_valid),
    .value_first     (value_first),
    .value_last      (value_last),
    .value_special   (value_special),
    .value_token_sel (value_token_sel)
  );

  rqp_absmax u_absmax (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .value         (value[14:0]),
    .value_valid   (value_valid),
    .value_first   (value_first),
    .value_last    (value_last),
    .value_special (value_special),
    .max_data      (max_data),
    .max_special   (max_special),
    .max_valid     (max_valid)
  );

  // ---- Token store and quantizer --------------------------------------------

  logic [1:0]   token_complete;
  logic [7:0]   token_last_addr [2];
  logic         token_read_enable;
  logic         token_read_sel;
  logic [7:0]   token_read_addr;
  logic [127:0] token_read_data [2];

  rqp_token_store u_token_store (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .value           (value),
    .value_valid     (value_valid),
    .value_first     (value_first),
    .value_last      (value_last),
    .value_token_sel (value_token_sel),
    .token_complete  (token_complete),
    .token_last_addr (token_last_addr),
    .read_enable     (token_read_enable),
    .read_sel        (token_read_sel),
    .read_addr       (token_read_addr),
    .read_data       (token_read_data),
    .release_token   (token_release),
    .release_sel     (token_release_sel),
    .test_active     (test_active),
    .test_ce         (test_ce),
    .test_we         (test_we),
    .test_addr       (test_addr),
    .test_wdata      (test_wdata),
    .test_cmp        (test_cmp),
    .test_expect     (test_expect),
    .test_clear      (test_start),
    .test_fail       (test_fail[3:2])
  );

  rqp_quantize u_quantize (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .recip_scale     (recip_scale),
    .recip_sig       (recip_sig),
    .recip_valid     (recip_valid),
    .token_complete  (token_complete),
    .token_last_addr (token_last_addr),
    .read_enable     (token_read_enable),
    .read_sel        (token_read_sel),
    .read_addr       (token_read_addr),
    .read_data       (token_read_data),
    .release_token   (token_release),
    .release_sel     (token_release_sel),
    .quant_data      (quant_data),
    .quant_valid     (quant_valid),
    .quant_ready     (quant_ready)
  );

endmodule
