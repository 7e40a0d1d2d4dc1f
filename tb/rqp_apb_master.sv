// ------------------------------------------------------------------
// rqp_apb_master.sv  APB4 requester for register accesses
// ------------------------------------------------------------------
`timescale 1ns/1ps

module rqp_apb_master (
  input  logic        pclk,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int WAIT_LIMIT = 64;

  initial begin
    paddr   = 12'd0;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    pwdata  = 32'd0;
    pstrb   = 4'd0;
    pprot   = 3'd0;
  end

  // ----------------------------------------------------------------
  // One transfer
  // ----------------------------------------------------------------
  // The setup phase is driven on the next pclk edge, so a call made just
  // after a reset ends puts the access in the first cycle out of reset.
  task automatic access(input  logic        write,
                        input  logic [11:0] addr,
                        input  logic [31:0] wdata,
                        input  logic [3:0]  strb,
                        output logic [31:0] rdata,
                        output logic        error,
                        output logic        completed);
    int waited;

    @(posedge pclk);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= addr;
    pwdata  <= write ? wdata : 32'd0;
    pstrb   <= write ? strb : 4'd0;
    pprot   <= 3'b010;

    @(posedge pclk);
    penable <= 1'b1;

    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (!pready && waited < WAIT_LIMIT);

    completed = pready;
    rdata     = prdata;
    error     = pslverr;
    psel     <= 1'b0;
    penable  <= 1'b0;
    pwrite   <= 1'b0;
    pstrb    <= 4'd0;
  endtask

endmodule
