// ------------------------------------------------------------------
// rqp_gate_quiet_checker.sv  Partition clock gates off while idle
// ------------------------------------------------------------------
`timescale 1ns/1ps

module rqp_gate_quiet_checker (
  input  logic clk,
  input  logic enable,
  input  logic block_idle
);

  localparam int REPORT_LIMIT = 4;

  string path;
  bit    in_partition;
  int    faults;

  // Only the partitions' gates are judged, found by the instance names
  // u_part0 to u_part3 in the gate's path, because that is the same in
  // the RTL and in a flattened netlist.
  initial begin
    path         = $sformatf("%m");
    in_partition = 1'b0;
    faults       = 0;
    for (int index = 0; index + 6 <= path.len(); index++) begin
      if (path.substr(index, index + 5) == "u_part") begin
        in_partition = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (in_partition && block_idle === 1'b1 && enable !== 1'b0) begin
      faults++;
      if (faults <= REPORT_LIMIT) begin
        $error("clock gate enabled at %.3f ns while the block is idle", $realtime);
      end
    end
  end

endmodule
