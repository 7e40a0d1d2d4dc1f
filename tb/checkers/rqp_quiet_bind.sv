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

bind rqp_part rqp_part_port_checker u_port_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .bist_active (bist_active),
  .in_ready    (in_ready),
  .coef_ready  (coef_ready),
  .quant_valid (quant_valid),
  .max_valid   (max_valid)
);
