// ------------------------------------------------------------------
// rqp_scale_loop_monitor.sv  Scale loop length per token
// ------------------------------------------------------------------
`timescale 1ns/1ps

module rqp_scale_loop_monitor #(
  parameter int LIMIT = 9
) (
  input  logic       clk,
  input  logic [3:0] rst_n,
  input  logic [3:0] max_valid,
  input  logic [3:0] recip_valid
);

  longint cycle;
  longint max_cycle [4][$];
  longint last_max [$];
  int     recip_count [4];
  int     loop_length [$];
  int     recips_seen [$];
  int     tokens;
  int     finished;
  int     longest;
  int     shortest;

  // The loop ends when recip_valid is registered inside the partition,
  // one cycle after it is seen at the partition's port.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n !== 4'hf) begin
      for (int part = 0; part < 4; part++) begin
        max_cycle[part].delete();
        recip_count[part] = 0;
      end
      finished = 0;
      last_max.delete();
      loop_length.delete();
      recips_seen.delete();
    end else begin

      // ---- Last maximum of each token
      for (int part = 0; part < 4; part++) begin
        if (max_valid[part] === 1'b1) begin
          max_cycle[part].push_back(cycle);
        end
      end
      if (max_cycle[0].size() > 0 && max_cycle[1].size() > 0 && max_cycle[2].size() > 0 &&
          max_cycle[3].size() > 0) begin
        longint last;
        last = 0;
        for (int part = 0; part < 4; part++) begin
          if (max_cycle[part][0] > last) begin
            last = max_cycle[part][0];
          end
          void'(max_cycle[part].pop_front());
        end
        last_max.push_back(last);
        loop_length.push_back(0);
        recips_seen.push_back(0);
      end

      // ---- Reciprocal in every partition
      for (int part = 0; part < 4; part++) begin
        if (recip_valid[part] === 1'b1) begin
          int token;
          token = recip_count[part] - finished;
          recip_count[part]++;
          if (token >= last_max.size()) begin
            $error("%m: reciprocal in partition %0d at %0t ns before the token's last maximum", part, $realtime);
          end else begin
            if (cycle + 1 - last_max[token] > loop_length[token]) begin
              loop_length[token] = int'(cycle + 1 - last_max[token]);
            end
            recips_seen[token]++;
          end
        end
      end
      while (recips_seen.size() > 0 && recips_seen[0] == 4) begin
        if (tokens == 0 || loop_length[0] > longest) begin
          longest = loop_length[0];
        end
        if (tokens == 0 || loop_length[0] < shortest) begin
          shortest = loop_length[0];
        end
        if (loop_length[0] > LIMIT) begin
          $error("%m: scale loop of token %0d took %0d cycles", tokens, loop_length[0]);
        end
        tokens++;
        finished++;
        void'(last_max.pop_front());
        void'(loop_length.pop_front());
        void'(recips_seen.pop_front());
      end
    end
  end

  final begin
    $display("SCALE_LOOP %m tokens %0d longest %0d shortest %0d", tokens, longest, shortest);
  end

endmodule
