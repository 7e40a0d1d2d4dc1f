// ---------------------------------------------------------------------------
// rqp_apb_regs.sv
// APB register file and core handshakes
// ---------------------------------------------------------------------------

module rqp_apb_regs (
  input  logic        pclk,
  input  logic        gpclk,
  input  logic        prst_sync_n,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        enable,
  output logic [13:0] hidden,
  output logic        config_seen,
  output logic        config_pending,
  input  logic        token_boundary,
  input  logic        drained,

  output logic        bist_request,
  input  logic        bist_answer,
  input  logic        bist_refused,

  input  logic        special_event,
  input  logic        zero_event,
  input  logic        status_idle,
  input  logic        status_set_active,
  input  logic        status_bist_busy,
  input  logic        status_bist_done,
  input  logic [17:0] bist_fail,
  output logic        gate_enable
);

  // Bits 7:0 count the metal revision: 0x01 for the base layers, 0x02 from
  // the metal-only change that added ERROR.zero, 0x03 from the one that
  // masks ERROR.special during the handshake reset.
  localparam logic [31:0] ID_VALUE     = 32'h5251_5003;
  localparam logic [13:0] HIDDEN_RESET = 14'd4096;

  // The registers reset one flop after the synchronizer, and pready also
  // takes the synchronizer output, so no transfer completes in a reset cycle.
  logic prst_n;

  always_ff @(posedge pclk) begin
    prst_n <= prst_sync_n;
  end

  // ---- Reset crossings -----------------------------------------------------

  // Each side's handshake logic is also reset by the other domain's reset.
  logic core_alive_p;
  logic apb_alive_c;
  logic handshake_rst_p_n;
  logic handshake_rst_c_n;

  rqp_sync u_core_reset_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (rst_n),
    .q     (core_alive_p)
  );

  rqp_sync u_apb_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (prst_n),
    .q     (apb_alive_c)
  );

  assign handshake_rst_p_n = prst_n & core_alive_p;
  assign handshake_rst_c_n = rst_n & apb_alive_c;

  // ---- Core-side handshake clock -------------------------------------------

  // The configuration copies and the core's side of the handshakes change
  // only in a reset, while a request is up or its acknowledge is held, or
  // on a special-input event, so their clock runs only then.
  logic gclk_handshake;
  logic handshake_enable;

  rqp_clock_gate u_gate_handshake (
    .clk     (clk),
    .enable  (handshake_enable),
    .scan_en (scan_en),
    .gclk    (gclk_handshake)
  );

  // ---- Register map --------------------------------------------------------

  localparam logic [9:0] ADDR_ID        = 10'h000;
  localparam logic [9:0] ADDR_CAPS      = 10'h001;
  localparam logic [9:0] ADDR_CTRL      = 10'h002;
  localparam logic [9:0] ADDR_HIDDEN    = 10'h003;
  localparam logic [9:0] ADDR_STATUS    = 10'h004;
  localparam logic [9:0] ADDR_ERROR     = 10'h005;
  localparam logic [9:0] ADDR_BIST_CTRL = 10'h006;
  localparam logic [9:0] ADDR_BIST_FAIL = 10'h007;

  logic        ctrl_enable;
  logic [13:0] hidden_value;
  logic        error_special;
  logic        error_refused;
  logic        error_zero;
  logic [17:0] bist_fail_p;
  logic [3:0]  status_p;
  logic        config_applied;
  logic        bist_done_p;

  logic        access;
  logic [9:0]  word;
  logic        write;
  logic [13:0] hidden_write;
  logic        hidden_legal;
  logic        mapped;
  logic        read_only;
  logic        refuse_hidden;
  logic        access_error;
  logic [31:0] read_value;

  // Decode and checks
  assign access       = psel & penable & ~pready;
  assign word         = paddr[11:2];
  assign write        = access & pwrite & ~access_error;
  assign hidden_write = {pstrb[1] ? pwdata[13:8] : hidden_value[13:8],
                         pstrb[0] ? pwdata[7:0]  : hidden_value[7:0]};
  assign hidden_legal = (hidden_write[6:0] == 7'd0) && (hidden_write >= 14'd1024)
                     && (hidden_write <= 14'd8192);
  assign mapped       = word <= ADDR_BIST_FAIL;
  assign read_only    = (word == ADDR_ID) || (word == ADDR_CAPS) || (word == ADDR_STATUS)
                     || (word == ADDR_BIST_FAIL);
  assign refuse_hidden = (word == ADDR_HIDDEN) && (ctrl_enable || !hidden_legal);
  assign access_error = (paddr[1:0] != 2'b00) || !mapped || (pwrite && (read_only || refuse_hidden));

  // Read data
  always_comb begin
    read_value = 32'd0;
    case (word)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_CAPS:      read_value = {16'd0, 4'd4, 4'd4, 8'(rqp_pkg::LANES)};
      ADDR_CTRL:      read_value = {31'd0, ctrl_enable};
      ADDR_HIDDEN:    read_value = {18'd0, hidden_value};
      ADDR_STATUS:    read_value = {26'd0, bist_done_p && (bist_fail_p == '0), bist_done_p,
                                    status_p[2], status_p[1], status_p[0], config_applied};
      ADDR_ERROR:     read_value = {29'd0, error_zero, error_refused, error_special};
      ADDR_BIST_FAIL: read_value = {14'd0, bist_fail_p};
      default:        read_value = 32'd0;
    endcase
  end

  // Completion
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      pready <= 1'b0;
    end else begin
      pready <= access & prst_sync_n;
    end
  end

  always_ff @(posedge gpclk) begin
    if (!prst_n) begin
      pslverr <= 1'b0;
      prdata  <= '0;
    end else if (access) begin
      pslverr <= access_error;
      prdata  <= (pwrite || access_error) ? 32'd0 : read_value;
    end
  end

  // ---- Control registers ---------------------------------------------------

  logic ctrl_change;
  logic hidden_change;
  logic bist_start_write;
  logic special_seen;
  logic refused_seen;
  logic zero_seen;

  assign ctrl_change      = write && (word == ADDR_CTRL) && pstrb[0] && (pwdata[0] != ctrl_enable);
  assign hidden_change    = write && (word == ADDR_HIDDEN) && (hidden_write != hidden_value);
  assign bist_start_write = write && (word == ADDR_BIST_CTRL) && pstrb[0] && pwdata[0];

  always_ff @(posedge gpclk) begin
    if (!prst_n) begin
      ctrl_enable  <= 1'b0;
      hidden_value <= HIDDEN_RESET;
    end else begin
      if (ctrl_change) begin
        ctrl_enable <= pwdata[0];
      end
      if (hidden_change) begin
        hidden_value <= hidden_write;
      end
    end
  end

  // Sticky events win over a clear in the same cycle.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      error_special <= 1'b0;
      error_refused <= 1'b0;
      error_zero    <= 1'b0;
    end else begin
      if (special_seen) begin
        error_special <= 1'b1;
      end else if (write && word == ADDR_ERROR && pstrb[0] && pwdata[0]) begin
        error_special <= 1'b0;
      end
      if (refused_seen) begin
        error_refused <= 1'b1;
      end else if (write && word == ADDR_ERROR && pstrb[0] && pwdata[1]) begin
        error_refused <= 1'b0;
      end
      if (zero_seen) begin
        error_zero <= 1'b1;
      end else if (write && word == ADDR_ERROR && pstrb[0] && pwdata[2]) begin
        error_zero <= 1'b0;
      end
    end
  end

  // ---- Configuration transfer ----------------------------------------------

  // The dirty flag resets to 1, so the whole set is sent again after either
  // reset ends.
  logic        config_dirty;
  logic        config_req;
  logic [14:0] config_data;
  logic        config_ack_p;
  logic        config_req_c;
  logic        config_ack;
  logic        config_launch;
  logic        config_take;
  logic        config_hold;

  assign config_launch  = config_dirty & ~config_req & ~config_ack_p;
  assign config_applied = ~config_dirty & ~config_req & ~config_ack_p;

  always_ff @(posedge pclk) begin
    if (!handshake_rst_p_n) begin
      config_dirty <= 1'b1;
      config_req   <= 1'b0;
    end else begin
      config_dirty <= ctrl_change | hidden_change | (config_dirty & ~config_launch);
      if (config_launch) begin
        config_req <= 1'b1;
      end else if (config_ack_p) begin
        config_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge gpclk) begin
    if (config_launch) begin
      config_data <= {ctrl_enable, hidden_value};
    end
  end

  rqp_sync u_config_req_sync (
    .clk   (clk),
    .rst_n (handshake_rst_c_n),
    .d     (config_req),
    .q     (config_req_c)
  );

  rqp_sync u_config_ack_sync (
    .clk   (pclk),
    .rst_n (handshake_rst_p_n),
    .d     (config_ack),
    .q     (config_ack_p)
  );

  // config_data is held while the request is up, so the core reads it directly.
  assign config_pending = config_req_c & ~config_ack;
  assign config_take    = config_pending & token_boundary & ((config_data[13:0] == hidden) | drained);

  // A new d waits for the block to drain. Admission stops meanwhile, so the
  // drain cannot be held off by a stream that keeps coming.
  assign config_hold    = config_pending & token_boundary & (config_data[13:0] != hidden) & ~drained;

  always_ff @(posedge gclk_handshake) begin
    if (!handshake_rst_c_n) begin
      config_ack <= 1'b0;
    end else if (config_take) begin
      config_ack <= 1'b1;
    end else if (!config_req_c) begin
      config_ack <= 1'b0;
    end
  end

  always_ff @(posedge gclk_handshake) begin
    if (!rst_n) begin
      enable      <= 1'b0;
      hidden      <= HIDDEN_RESET;
      config_seen <= 1'b0;
    end else if (config_take) begin
      enable      <= config_data[14];
      hidden      <= config_data[13:0];
      config_seen <= 1'b1;
    end else if (config_hold) begin
      enable      <= 1'b0;
    end
  end

  // ---- Memory test start ---------------------------------------------------

  logic bist_req;
  logic bist_ack_p;
  logic bist_ack_p_last;
  logic bist_req_c;
  logic bist_ack;
  logic bist_result;
  logic bist_start_held;

  // The register file takes a start while the handshake reset still holds
  // the request: in the first cycles after presetn ends, during a core
  // reset and in the first cycles after it. Such a start is kept here,
  // under presetn alone, and launched once the handshake reset ends, so
  // that it runs or is refused like any other.
  always_ff @(posedge gpclk) begin
    if (!prst_n) begin
      bist_start_held <= 1'b0;
    end else if (!handshake_rst_p_n) begin
      bist_start_held <= bist_start_held | bist_start_write;
    end else begin
      bist_start_held <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!handshake_rst_p_n) begin
      bist_req        <= 1'b0;
      bist_ack_p_last <= 1'b0;
    end else begin
      bist_ack_p_last <= bist_ack_p;
      if ((bist_start_write || bist_start_held) && !bist_req && !bist_ack_p) begin
        bist_req <= 1'b1;
      end else if (bist_ack_p) begin
        bist_req <= 1'b0;
      end
    end
  end

  // bist_result is held with the acknowledge, so it is read at the ack edge.
  assign refused_seen = bist_ack_p & ~bist_ack_p_last & bist_result;

  rqp_sync u_bist_req_sync (
    .clk   (clk),
    .rst_n (handshake_rst_c_n),
    .d     (bist_req),
    .q     (bist_req_c)
  );

  rqp_sync u_bist_ack_sync (
    .clk   (pclk),
    .rst_n (handshake_rst_p_n),
    .d     (bist_ack),
    .q     (bist_ack_p)
  );

  assign bist_request = bist_req_c & ~bist_ack;

  always_ff @(posedge gclk_handshake) begin
    if (!handshake_rst_c_n) begin
      bist_ack    <= 1'b0;
      bist_result <= 1'b0;
    end else if (bist_answer) begin
      bist_ack    <= 1'b1;
      bist_result <= bist_refused;
    end else if (!bist_req_c) begin
      bist_ack <= 1'b0;
    end
  end

  // ---- Status and events ---------------------------------------------------

  logic special_toggle;
  logic special_toggle_p;
  logic special_toggle_last;

  always_ff @(posedge gclk_handshake) begin
    if (!handshake_rst_c_n) begin
      special_toggle <= 1'b0;
    end else if (special_event) begin
      special_toggle <= ~special_toggle;
    end
  end

  rqp_sync u_special_sync (
    .clk   (pclk),
    .rst_n (handshake_rst_p_n),
    .d     (special_toggle),
    .q     (special_toggle_p)
  );

  always_ff @(posedge pclk) begin
    if (!handshake_rst_p_n) begin
      special_toggle_last <= 1'b0;
    end else begin
      special_toggle_last <= special_toggle_p;
    end
  end

  // A core reset alone clears the toggle about when the pclk side sees that
  // reset, so a change is taken only while the handshake reset is released.
  assign special_seen = handshake_rst_p_n & (special_toggle_p ^ special_toggle_last);

  // A scale of 0 crosses as a toggle too. The toggle runs on the free core
  // clock, as the status flops do, so the handshake gate keeps its enable.
  // A core reset alone clears the toggle about when the pclk side sees that
  // reset, so a change is taken only while the handshake reset is released.
  logic zero_toggle;
  logic zero_toggle_p;
  logic zero_toggle_last;

  always_ff @(posedge clk) begin
    if (!handshake_rst_c_n) begin
      zero_toggle <= 1'b0;
    end else if (zero_event) begin
      zero_toggle <= ~zero_toggle;
    end
  end

  rqp_sync u_zero_sync (
    .clk   (pclk),
    .rst_n (handshake_rst_p_n),
    .d     (zero_toggle),
    .q     (zero_toggle_p)
  );

  always_ff @(posedge pclk) begin
    if (!handshake_rst_p_n) begin
      zero_toggle_last <= 1'b0;
    end else begin
      zero_toggle_last <= zero_toggle_p;
    end
  end

  assign zero_seen = handshake_rst_p_n & (zero_toggle_p ^ zero_toggle_last);

  // Status leaves the core from flops, so no logic glitch reaches the
  // synchronizer.
  logic [3:0] status_c;

  always_ff @(posedge clk) begin
    if (!handshake_rst_c_n) begin
      status_c <= '0;
    end else begin
      status_c <= {status_bist_done, status_bist_busy, status_set_active, status_idle};
    end
  end

  rqp_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk   (pclk),
    .rst_n (handshake_rst_p_n),
    .d     (status_c),
    .q     (status_p)
  );

  // Fail bits are static while bist_done is up, so they are sampled once
  // the synchronized done rises, and STATUS shows done one cycle later.
  always_ff @(posedge pclk) begin
    if (!handshake_rst_p_n) begin
      bist_done_p <= 1'b0;
    end else begin
      bist_done_p <= status_p[3];
    end
  end

  always_ff @(posedge gpclk) begin
    if (!handshake_rst_p_n) begin
      bist_fail_p <= '0;
    end else if (status_p[3] != bist_done_p) begin
      bist_fail_p <= status_p[3] ? bist_fail : 18'd0;
    end
  end

  // A take or a hold needs config_req_c and a memory-test answer needs
  // bist_req_c, so the requests, the held acknowledges and the event cover
  // every load.
  assign handshake_enable = ~handshake_rst_c_n | config_req_c | config_ack | bist_req_c | bist_ack
                          | special_event;

  // The register branch runs only for an access, a launch, a held start or
  // a done edge.
  assign gate_enable = ~handshake_rst_p_n | psel | config_launch | bist_start_held
                     | (status_p[3] != bist_done_p);

endmodule
