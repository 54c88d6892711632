// Probes at the partition ports and the accumulator bank pins

// ph_apply where each partition takes it, and whether the partition was stopped a cycle
// before, when the top chose to send it
module xeng_tb_apply_probe (
    input logic       clk,
    input logic [1:0] part_id,
    input logic       ph_apply,
    input logic       cfg_enable
);
  logic enable_before = 1'b1;

  always @(posedge clk) begin
    if (xeng_tb_pkg::design_up) begin
      xeng_tb_pkg::apply_probe_seen[part_id] = 1'b1;
      if ($isunknown(ph_apply) || (ph_apply && $isunknown(enable_before))) begin
        xeng_tb_pkg::probe_errors.push_back($sformatf("ph_apply or cfg_enable unknown at partition %0d", part_id));
      end else if (ph_apply) begin
        xeng_tb_pkg::apply_times[part_id].push_back($realtime);
        xeng_tb_pkg::apply_stopped[part_id].push_back(!enable_before);
      end
    end
    enable_before = cfg_enable;
  end
endmodule

// Accesses at the pins of an accumulator bank
module xeng_tb_bank_probe (
    input logic       clk,
    input logic       enable,
    input logic       write,
    input logic [8:0] addr
);
  localparam int WriteBackCycles = 16;
  localparam int BankWords = 480;

  string name;
  bit accumulator;
  longint cycle;
  int dump_next;
  int read_addr [$];
  longint read_cycle [$];

  // Judge the accumulator banks only, found by instance name
  initial begin
    name = $sformatf("%m");
    accumulator = 0;
    for (int k = 0; k + 8 <= name.len(); k++) begin
      if (name.substr(k, k + 7) == "acc_bank") accumulator = 1;
    end
    if (accumulator) xeng_tb_pkg::bank_probes++;
  end

  always @(posedge clk) begin
    if (!accumulator) begin
    end else if (!xeng_tb_pkg::design_up) begin
      cycle = 0;
      dump_next = 0;
      read_addr.delete();
      read_cycle.delete();
    end else begin
      cycle++;
      if ($isunknown(enable) || (enable && ($isunknown(write) || $isunknown(addr)))) begin
        xeng_tb_pkg::probe_errors.push_back($sformatf("%s: enable, write or address unknown", name));
      end else if (enable && write) begin
        xeng_tb_pkg::bank_writes++;

        // Take back the oldest read of the same word
        for (int k = 0; k < read_addr.size(); k++) begin
          if (read_addr[k] == int'(addr)) begin
            read_addr.delete(k);
            read_cycle.delete(k);
            break;
          end
        end
      end else if (enable) begin
        xeng_tb_pkg::bank_reads++;
        read_addr.push_back(int'(addr));
        read_cycle.push_back(cycle);
      end

      // A read not written back in time is a dump read, and must be the next word
      while (read_cycle.size() > 0 && cycle - read_cycle[0] >= WriteBackCycles) begin
        int word;
        word = read_addr.pop_front();
        void'(read_cycle.pop_front());
        xeng_tb_pkg::drain_reads++;
        if (word != dump_next)
          xeng_tb_pkg::probe_errors.push_back($sformatf(
              "%s: read of word %0d is neither written back within %0d cycles nor word %0d of a dump",
              name, word, WriteBackCycles, dump_next));
        dump_next = (word + 1) % BankWords;
      end
    end
  end
endmodule

// Report the probes to the bench
module xeng_tb_probe_mark;
  initial xeng_tb_pkg::probes_bound = 1'b1;
endmodule

bind xeng_tb xeng_tb_probe_mark u_probe_mark ();
bind xpart xeng_tb_apply_probe u_apply_probe (.clk(clk), .part_id(part_id), .ph_apply(ph_apply),
    .cfg_enable(cfg_enable));
bind RM_IHPSG13_1P_512x64_c2_bm_bist xeng_tb_bank_probe u_bank_probe (
    .clk(A_CLK), .enable(A_MEN), .write(A_WEN), .addr(A_ADDR));
