// ---------------------------------------------------------------------------
// rqp_scale.sv
// Four-way maximum, scale, reciprocal and scale FIFO
// ---------------------------------------------------------------------------

module rqp_scale (
  input  logic            clk,
  input  logic            gclk,
  input  logic            rst_n,

  input  logic [3:0][15:0] max_data,
  input  logic [3:0]      max_special,
  input  logic [3:0]      max_valid,

  output logic [15:0]     recip_scale,
  output logic [15:0]     recip_sig,
  output logic            recip_valid,

  output logic [15:0]     scale_data,
  output logic            scale_valid,
  input  logic            scale_ready,

  output logic            special_event,
  output logic            zero_event,
  output logic            gate_enable,
  output logic            branch_enable
);

  // ---- Tables --------------------------------------------------------------

  // Entry {exponent step, fraction of s} by the absmax fraction. absmax/7 is
  // never a tie, so adding one half before truncation rounds to nearest even.
  function automatic logic [1023:0] scale_table();
    logic [1023:0] entries;
    int            numerator;
    logic [6:0]    fraction;
    entries = '0;
    for (int index = 0; index < 128; index++) begin
      numerator = 128 + index;
      if (numerator >= 224) begin
        fraction = 7'((numerator * 8 + 7) / 14 - 128);
      end else begin
        fraction = 7'((numerator * 16 + 7) / 14 - 128);
      end
      entries[index*8 +: 8] = {numerator >= 224, fraction};
    end
    return entries;
  endfunction

  // R for fs = 0 is 2^15, and the partition adjusts the exponent by one.
  function automatic logic [2047:0] recip_table();
    logic [2047:0] entries;
    int            divisor;
    entries = '0;
    entries[15:0] = 16'd32768;
    for (int index = 1; index < 128; index++) begin
      divisor = 128 + index;
      entries[index*16 +: 16] = 16'((33554432 / divisor + 2) / 4);
    end
    return entries;
  endfunction

  localparam logic [1023:0] SCALE_TABLE = scale_table();
  localparam logic [2047:0] RECIP_TABLE = recip_table();

  // ---- Capture at the spine centre -----------------------------------------

  logic [3:0][14:0] capture_value;
  logic [3:0]       capture_special;
  logic [3:0]       capture_valid;
  logic             capture_fire;

  assign capture_fire = &capture_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= max_valid | (capture_valid & ~{4{capture_fire}});
    end
  end

  always_ff @(posedge gclk) begin
    for (int part = 0; part < 4; part++) begin
      if (max_valid[part]) begin
        capture_value[part]   <= max_data[part][14:0];
        capture_special[part] <= max_special[part];
      end
    end
  end

  // ---- Four-way maximum ----------------------------------------------------

  logic [1:0][14:0] pair_max;
  logic             pair_valid;
  logic [14:0]      absmax;
  logic             absmax_valid;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pair_valid    <= 1'b0;
      absmax_valid  <= 1'b0;
      special_event <= 1'b0;
    end else begin
      pair_valid    <= capture_fire;
      absmax_valid  <= pair_valid;
      special_event <= capture_fire & (|capture_special);
    end
  end

  always_ff @(posedge gclk) begin
    if (capture_fire) begin
      pair_max[0] <= (capture_value[0] > capture_value[1]) ? capture_value[0] : capture_value[1];
      pair_max[1] <= (capture_value[2] > capture_value[3]) ? capture_value[2] : capture_value[3];
    end
    if (pair_valid) begin
      absmax <= (pair_max[0] > pair_max[1]) ? pair_max[0] : pair_max[1];
    end
  end

  // ---- Scale and reciprocal ------------------------------------------------

  logic [7:0]  scale_entry;
  logic [9:0]  scale_exponent;
  logic [15:0] scale_value;
  logic [15:0] scale_q;
  logic        scale_q_valid;
  logic [15:0] result_scale;
  logic [15:0] result_sig;
  logic        result_valid;

  assign scale_entry    = SCALE_TABLE[absmax[6:0]*8 +: 8];
  assign scale_exponent = {2'b00, absmax[14:7]} + {9'd0, scale_entry[7]} - 10'd3;

  // A zero absmax or a quotient below the smallest normal gives s = 0.
  always_comb begin
    if (absmax[14:7] == 8'd0 || scale_exponent[9] || scale_exponent == 10'd0) begin
      scale_value = 16'h0000;
    end else begin
      scale_value = {1'b0, scale_exponent[7:0], scale_entry[6:0]};
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      scale_q_valid <= 1'b0;
      result_valid  <= 1'b0;
      recip_valid   <= 1'b0;
    end else begin
      scale_q_valid <= absmax_valid;
      result_valid  <= scale_q_valid;
      recip_valid   <= result_valid;
    end
  end

  // Scale, reciprocal and broadcast registers
  // A scale of 0 (all-zero token or flushed scale) is reported in the cycle
  // after it is formed, once, from the scale register and its valid.
  assign zero_event = scale_q_valid & (scale_q == 16'h0000);

  always_ff @(posedge gclk) begin
    if (absmax_valid) begin
      scale_q <= scale_value;
    end
    if (scale_q_valid) begin
      result_scale <= scale_q;
      result_sig   <= (scale_q == 16'h0000) ? 16'h0000 : RECIP_TABLE[scale_q[6:0]*16 +: 16];
    end
    if (result_valid) begin
      recip_scale <= result_scale;
      recip_sig   <= result_sig;
    end
  end

  // ---- Scale FIFO ----------------------------------------------------------

  // Output register and three entries
  logic [2:0][15:0] store;
  logic [1:0]       store_count;
  logic             scale_pop;
  logic             load_out;
  logic             take_store;
  logic             push_direct;
  logic             append;
  logic [1:0]       append_slot;

  assign scale_pop   = scale_valid & scale_ready;
  assign load_out    = ~scale_valid | scale_pop;
  assign take_store  = load_out & (store_count != 2'd0);
  assign push_direct = load_out & (store_count == 2'd0) & result_valid;
  assign append      = result_valid & ~push_direct;
  assign append_slot = store_count - {1'b0, take_store};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      store_count <= '0;
    end else begin
      if (load_out) begin
        scale_valid <= take_store | push_direct;
      end
      store_count <= store_count - {1'b0, take_store} + {1'b0, append};
    end
  end

  always_ff @(posedge gclk) begin
    if (take_store) begin
      scale_data <= store[0];
    end else if (push_direct) begin
      scale_data <= result_scale;
    end
    for (int slot = 0; slot < 3; slot++) begin
      if (append && append_slot == 2'(slot)) begin
        store[slot] <= result_scale;
      end else if (take_store && slot < 2) begin
        store[slot] <= store[slot+1];
      end
    end
  end

  // ---- Clock gate enables --------------------------------------------------

  // The FIFO holds entries only behind a full output register, so
  // scale_valid covers store_count. The registered valid stands in for
  // scale_pop in the root's enable, which is written without scale_pop so
  // that the late scale_ready does not reach the root gate even as logic
  // that cancels.
  logic loop_busy;

  assign loop_busy     = ~rst_n | (|max_valid) | capture_fire | pair_valid | absmax_valid
                       | scale_q_valid | result_valid | recip_valid;
  assign gate_enable   = loop_busy | scale_pop;
  assign branch_enable = loop_busy | scale_valid;

  // ---- Assertions ----------------------------------------------------------

  // Loop length counts from the last max_valid to recip_valid registered in
  // the partitions, one cycle after the broadcast register.
  logic       set_complete;
  logic       loop_running;
  logic [3:0] loop_cycles;

  assign set_complete = (|max_valid) & (&(max_valid | (capture_valid & ~{4{capture_fire}})));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_running <= 1'b0;
      loop_cycles  <= '0;
    end else if (set_complete) begin
      loop_running <= 1'b1;
      loop_cycles  <= 4'd1;
    end else if (recip_valid) begin
      loop_running <= 1'b0;
    end else if (loop_running) begin
      loop_cycles <= loop_cycles + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && recip_valid) begin
      assert (loop_running && (loop_cycles + 4'd1 <= 4'd9))
        else $error("scale loop longer than 9 cycles");
    end
    if (rst_n) begin
      assert (!(append && store_count == 2'd3 && !take_store))
        else $error("scale FIFO overflow");
      assert (!(|(max_valid & capture_valid & ~{4{capture_fire}})))
        else $error("second max_valid before the four-way maximum took the first");
    end
  end

endmodule
