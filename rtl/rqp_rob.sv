// ---------------------------------------------------------------------------
// rqp_rob.sv
// Output reorder buffer in two token SRAMs
// ---------------------------------------------------------------------------

module rqp_rob (
  input  logic             clk,
  input  logic             gclk_write,
  input  logic             gclk_read,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [13:5]      hidden,

  input  logic [3:0][31:0] quant_data,
  input  logic [3:0]       quant_valid,
  output logic [3:0]       quant_ready,

  output logic [127:0]     out_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic             out_last,

  input  logic             test_active,
  input  logic             test_ce,
  input  logic             test_we,
  input  logic [7:0]       test_addr,
  input  logic             test_wdata,
  input  logic             test_cmp,
  input  logic             test_expect,
  input  logic             test_clear,
  output logic [1:0]       test_fail,

  output logic             empty,
  output logic             write_enable,
  output logic             read_enable,
  output logic             branch_enable
);

  logic [6:0] blocks;
  logic [8:0] beats;

  assign blocks = hidden[13:7];
  assign beats  = hidden[13:5];

  // ---- Gather registers ----------------------------------------------------

  logic [3:0][127:0] gather;
  logic [3:0][1:0]   word_index;
  logic [3:0]        gather_full;
  logic [3:0][5:0]   block_index;
  logic [3:0]        target;
  logic [3:0]        quant_accept;
  logic [3:0]        grant_any;
  logic [3:0]        block_last;
  logic [3:0]        gather_full_next;

  // Written flags per partition and buffer: a partition writes a buffer once
  // per fill and waits for the read side to empty it.
  logic [1:0][3:0]   written;

  assign quant_accept = quant_valid & quant_ready;

  // One 32-bit lane per quant word
  always_ff @(posedge gclk_write) begin
    for (int part = 0; part < 4; part++) begin
      for (int word = 0; word < 4; word++) begin
        if (quant_accept[part] && word_index[part] == 2'(word)) begin
          gather[part][word*32 +: 32] <= quant_data[part];
        end
      end
    end
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      gather_full_next[part] = (gather_full[part] & ~grant_any[part])
                             | (quant_accept[part] & (word_index[part] == 2'd3));
    end
  end

  always_ff @(posedge gclk_write) begin
    if (!rst_n) begin
      word_index  <= '0;
      gather_full <= '0;
      block_index <= '0;
      target      <= '0;
    end else begin
      gather_full <= gather_full_next;
      for (int part = 0; part < 4; part++) begin
        if (quant_accept[part]) begin
          word_index[part] <= word_index[part] + 2'd1;
        end
        if (grant_any[part]) begin
          if (block_last[part]) begin
            block_index[part] <= '0;
            target[part]      <= ~target[part];
          end else begin
            block_index[part] <= block_index[part] + 6'd1;
          end
        end
      end
    end
  end

  // Ready from the next gather state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quant_ready <= '0;
    end else begin
      quant_ready <= ~gather_full_next;
    end
  end

  // ---- Write arbiter -------------------------------------------------------

  logic [1:0][3:0] request;
  logic [1:0][3:0] grant;
  logic [1:0][1:0] priority_next;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int part = 0; part < 4; part++) begin
        request[buffer][part] = gather_full[part] & (target[part] == buffer[0])
                              & ~written[buffer][part];
      end
    end
  end

  // Round robin from the partition after the last one granted
  always_comb begin
    grant = '0;
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int offset = 3; offset >= 0; offset--) begin
        if (request[buffer][2'(priority_next[buffer] + 2'(offset))]) begin
          grant[buffer]      = '0;
          grant[buffer][2'(priority_next[buffer] + 2'(offset))] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      block_last[part] = block_index[part] == 6'(blocks - 7'd1);
    end
  end

  assign grant_any = grant[0] | grant[1];

  always_ff @(posedge gclk_write) begin
    if (!rst_n) begin
      priority_next <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int part = 0; part < 4; part++) begin
          if (grant[buffer][part]) begin
            priority_next[buffer] <= 2'(part + 1);
          end
        end
      end
    end
  end

  // ---- Write stage ---------------------------------------------------------

  // The write happens one cycle after the grant, straight from the gather
  // register. A new word reaches that register only at the end of the write
  // cycle, so the SRAM still takes the granted data.
  logic [1:0]        write_valid;
  logic [1:0]        write_last;
  logic [1:0][1:0]   write_part;
  logic [1:0][7:0]   write_addr;
  logic [1:0][127:0] write_data;

  always_ff @(posedge gclk_write) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        write_valid[buffer] <= |grant[buffer];
      end
    end
  end

  always_ff @(posedge gclk_write) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int part = 0; part < 4; part++) begin
        if (grant[buffer][part]) begin
          write_part[buffer] <= 2'(part);
          write_addr[buffer] <= {block_index[part], 2'(part)};
          write_last[buffer] <= block_last[part];
        end
      end
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      write_data[buffer] = gather[write_part[buffer]];
    end
  end

  // ---- Read side -----------------------------------------------------------

  logic       read_buffer;
  logic [7:0] read_addr;
  logic       read_ready_buffer;
  logic       read_last;
  logic       read_issue;
  logic [1:0] credits;
  logic       out_pop;
  logic       data_valid;
  logic       data_last;
  logic       data_buffer;
  logic [1:0] read_done;

  assign read_ready_buffer = &written[read_buffer];
  assign read_last         = read_addr == 8'(beats - 9'd1);
  assign out_pop           = out_valid & out_ready;
  assign read_issue        = read_ready_buffer & ((credits != 2'd2) | out_pop);
  assign read_done         = {read_issue & read_last & read_buffer,
                              read_issue & read_last & ~read_buffer};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (read_done[buffer]) begin
          written[buffer] <= '0;
        end else begin
          if (write_valid[buffer] && write_last[buffer]) begin
            written[buffer][write_part[buffer]] <= 1'b1;
          end
        end
      end
    end
  end

  // Credits count the output buffer entries plus the read in flight, so a
  // read is issued only when its data has a place to land.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits    <= '0;
      data_valid <= 1'b0;
    end else begin
      credits    <= credits + {1'b0, read_issue} - {1'b0, out_pop};
      data_valid <= read_issue;
    end
  end

  always_ff @(posedge gclk_read) begin
    if (!rst_n) begin
      read_buffer <= 1'b0;
      read_addr   <= '0;
    end else if (read_issue) begin
      read_addr <= read_last ? 8'd0 : read_addr + 8'd1;
      if (read_last) begin
        read_buffer <= ~read_buffer;
      end
    end
  end

  always_ff @(posedge gclk_read) begin
    if (read_issue) begin
      data_last   <= read_last;
      data_buffer <= read_buffer;
    end
  end

  // ---- Token SRAMs ---------------------------------------------------------

  logic [1:0][127:0] read_data;
  logic [1:0]        ram_ce;
  logic [1:0][7:0]   ram_addr;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      ram_ce[buffer]   = write_valid[buffer] | (read_issue & (read_buffer == buffer[0]));
      ram_addr[buffer] = write_valid[buffer] ? write_addr[buffer] : read_addr;
    end
  end

  rqp_sram_256x128 u_rob0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (ram_ce[0]),
    .we          (write_valid[0]),
    .addr        (ram_addr[0]),
    .wdata       (write_data[0]),
    .rdata       (read_data[0]),
    .scan_en     (scan_en),
    .test_active (test_active),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .test_cmp    (test_cmp),
    .test_expect (test_expect),
    .test_clear  (test_clear),
    .test_fail   (test_fail[0])
  );

  rqp_sram_256x128 u_rob1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (ram_ce[1]),
    .we          (write_valid[1]),
    .addr        (ram_addr[1]),
    .wdata       (write_data[1]),
    .rdata       (read_data[1]),
    .scan_en     (scan_en),
    .test_active (test_active),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .test_cmp    (test_cmp),
    .test_expect (test_expect),
    .test_clear  (test_clear),
    .test_fail   (test_fail[1])
  );

  // ---- Output buffer -------------------------------------------------------

  logic out_in_ready;

  rqp_skid #(
    .WIDTH         (129),
    .RESET_OUT     (1'b1)
  ) u_out (
    .clk           (clk),
    .gclk          (gclk_read),
    .rst_n         (rst_n),
    .accept_enable (1'b1),
    .in_data       ({data_last, data_buffer ? read_data[1] : read_data[0]}),
    .in_valid      (data_valid),
    .in_ready      (out_in_ready),
    .out_data      ({out_last, out_data}),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .busy          ()
  );

  assign empty        = (written == '0) & ~(|gather_full) & ~(|write_valid) & (word_index == '0)
                      & (credits == 2'd0);
  // ---- Clock gate enables --------------------------------------------------

  // A read can issue only from a buffer that all four partitions have
  // written, and the root takes out_valid instead of out_pop to keep the
  // late out_ready off its enable. The memory test needs the SRAM clock.
  assign write_enable  = ~rst_n | (|quant_accept) | (|gather_full) | (|write_valid);
  assign read_enable   = ~rst_n | read_issue | data_valid | out_pop;
  assign branch_enable = write_enable | read_ready_buffer | data_valid | out_valid
                       | test_active | test_clear;

  always_ff @(posedge clk) begin
    if (rst_n && data_valid) begin
      assert (out_in_ready) else $error("reorder buffer output overrun");
    end
  end

endmodule
