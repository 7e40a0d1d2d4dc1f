// ---------------------------------------------------------------------------
// rqp_mbist.sv
// March C- controller for all eighteen SRAMs
// ---------------------------------------------------------------------------

module rqp_mbist (
  input  logic        gclk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        decide,
  input  logic        datapath_empty,
  output logic        answer,
  output logic        refused,
  output logic        started,

  output logic        test_active,
  output logic        test_ce,
  output logic        test_we,
  output logic [7:0]  test_addr,
  output logic        test_wdata,
  output logic        test_cmp,
  output logic        test_expect,
  output logic        test_clear,

  input  logic [17:0] fail_in,
  output logic [17:0] fail_bits,
  output logic        done,
  output logic        gate_enable
);

  // ---- Start or refusal ----------------------------------------------------

  assign answer  = request & decide;
  assign started = answer & datapath_empty & ~test_active;
  assign refused = answer & ~started;

  // ---- Sequence ------------------------------------------------------------

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0).
  logic [2:0] element;
  logic       phase;
  logic [7:0] step;
  logic       running;
  logic       draining;
  logic [3:0] drain_count;
  logic       two_ops;
  logic       descending;
  logic       op_write;
  logic       element_end;

  assign two_ops     = (element != 3'd0) && (element != 3'd5);
  assign descending  = (element == 3'd3) || (element == 3'd4);
  assign op_write    = (element == 3'd0) || (two_ops && phase);
  assign element_end = (step == 8'd255) && (!two_ops || phase);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      test_active <= 1'b0;
      running     <= 1'b0;
      draining    <= 1'b0;
      element     <= '0;
      phase       <= 1'b0;
      step        <= '0;
      drain_count <= '0;
      done        <= 1'b0;
    end else if (started) begin
      test_active <= 1'b1;
      running     <= 1'b1;
      element     <= '0;
      phase       <= 1'b0;
      step        <= '0;
      done        <= 1'b0;
    end else if (running) begin
      if (two_ops && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        step  <= step + 8'd1;
      end
      if (element_end) begin
        element <= element + 3'd1;
        if (element == 3'd5) begin
          running     <= 1'b0;
          draining    <= 1'b1;
          drain_count <= '0;
        end
      end
    end else if (draining) begin
      drain_count <= drain_count + 4'd1;
      if (drain_count == 4'd15) begin
        draining    <= 1'b0;
        test_active <= 1'b0;
        done        <= 1'b1;
      end
    end
  end

  // ---- Operation registers -------------------------------------------------

  // Reads compare in the cycle they are issued; every macro wrapper delays
  // the expected value to its read data.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      test_ce     <= 1'b0;
      test_we     <= 1'b0;
      test_addr   <= '0;
      test_wdata  <= 1'b0;
      test_cmp    <= 1'b0;
      test_expect <= 1'b0;
      test_clear  <= 1'b0;
    end else begin
      test_ce     <= running;
      test_we     <= running & op_write;
      test_addr   <= descending ? ~step : step;
      test_wdata  <= (element == 3'd1) || (element == 3'd3);
      test_cmp    <= running & ~op_write;
      test_expect <= (element == 3'd2) || (element == 3'd4);
      test_clear  <= started;
    end
  end

  // Fail bits at the end of the test
  always_ff @(posedge gclk) begin
    if (!rst_n || started) begin
      fail_bits <= '0;
    end else if (draining && drain_count == 4'd15) begin
      fail_bits <= fail_in;
    end
  end

  assign gate_enable = ~rst_n | request | test_active | test_clear | test_ce;

endmodule
