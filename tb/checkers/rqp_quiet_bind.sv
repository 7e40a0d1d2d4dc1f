// ------------------------------------------------------------------
// rqp_quiet_bind.sv  Binds the reset and idle power checks
// ------------------------------------------------------------------

bind fakeram_256x128 rqp_macro_quiet_checker u_quiet_check (
  .clk          (clk),
  .ce           (ce_in),
  .core_reset_n (rqp_tb.rst_n),
  .block_idle   (rqp_tb.block_idle)
);

bind ICGx1_ASAP7_75t_L rqp_gate_quiet_checker u_quiet_check (
  .clk        (CLK),
  .enable     (ENA),
  .block_idle (rqp_tb.block_idle)
);

bind ICGx1_ASAP7_75t_L rqp_root_gate_checker u_root_check (
  .clk        (CLK),
  .enable     (ENA),
  .block_idle (rqp_tb.root_block_idle),
  .act_idle   (rqp_tb.act_branch_idle),
  .coef_idle  (rqp_tb.coef_branch_idle),
  .scale_idle (rqp_tb.scale_branch_idle),
  .rob_idle   (rqp_tb.rob_branch_idle)
);

bind fakeram_256x128 rqp_rob_macro_checker u_rob_check (
  .clk      (clk),
  .core_clk (rqp_tb.clk),
  .ce       (ce_in),
  .armed    (rqp_tb.model_on)
);

bind rqp_part rqp_part_port_checker u_port_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .bist_active (bist_active),
  .in_ready    (in_ready),
  .coef_ready  (coef_ready),
  .quant_valid (quant_valid),
  .max_valid   (max_valid)
);
