// ------------------------------------------------------------------
// rqp_checkers_bind.sv  Binds the own checkers into the design
// ------------------------------------------------------------------

bind rqp_sram_256x128 rqp_sram_enable_checker u_enable_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .ce          (ce),
  .test_active (test_active),
  .test_ce     (test_ce),
  .macro_ce    (u_ram.ce_in)
);

bind rqp_top rqp_scale_loop_monitor u_scale_loop_check (
  .clk         (clk),
  .rst_n       (rst_part_n),
  .max_valid   ({u_part3.max_valid, u_part2.max_valid, u_part1.max_valid, u_part0.max_valid}),
  .recip_valid ({u_part3.recip_valid, u_part2.recip_valid, u_part1.recip_valid, u_part0.recip_valid})
);
