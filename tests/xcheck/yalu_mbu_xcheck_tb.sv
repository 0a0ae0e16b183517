// Four-state power-up run: no control output may be unknown once reset has acted.
`timescale 1ns/1ps
module yalu_mbu_xcheck_tb;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_ready;
  logic         out_valid;
  logic [255:0] out_data;
  logic [7:0]   out_endpoint;
  logic [3:0]   out_keep;
  logic         out_last;
  logic         out_aged;
  logic         out_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  integer       errors = 0;

  yalu_mbu dut (.*);

  always #0.4715 core_clk = ~core_clk;
  always #2.0 reg_clk = ~reg_clk;

  // CONTROL OUTPUTS
  task automatic check_controls(input string phase);
    if ($isunknown({in_ready, out_valid, reg_ack, scan_out})) begin
      $display("XCHECK FAIL %s: in_ready=%b out_valid=%b reg_ack=%b scan_out=%h", phase, in_ready, out_valid, reg_ack, scan_out);
      errors = errors + 1;
    end
    if (out_valid === 1'b1 && $isunknown({out_endpoint, out_keep, out_last, out_aged})) begin
      $display("XCHECK FAIL %s: beat side band unknown while out_valid", phase);
      errors = errors + 1;
    end
  endtask

  initial begin
    // Reset held for the minimum length of both domains
    repeat (8) @(posedge reg_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // Sample every core cycle after the reset has acted, first with egress held off
    repeat (6) @(posedge core_clk);
    repeat (200) begin
      @(negedge core_clk);
      check_controls("after reset, egress held off");
    end
    out_ready = 1'b1;
    repeat (200) begin
      @(negedge core_clk);
      check_controls("after reset");
    end

    // A register read of CONTROL must complete with a known acknowledge
    @(posedge reg_clk);
    reg_addr = 16'h0000;
    reg_req = 1'b1;
    repeat (64) begin
      @(negedge reg_clk);
      check_controls("register read");
    end
    reg_req = 1'b0;
    repeat (32) begin
      @(negedge reg_clk);
      check_controls("register idle");
    end

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d samples with unknown control outputs", errors);
    end
    $finish;
  end

endmodule
