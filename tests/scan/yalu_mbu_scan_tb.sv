// Shift test of every scan chain of a stitched gate-level netlist.
module yalu_mbu_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int PATTERN = 256;         // stream bits that every chain must return

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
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
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  yalu_mbu dut (.*);

  logic [31:0] length [CHAINS];
  logic        stream [CHAINS][MAX_CYCLES];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];

  // STIMULUS
  // Each chain gets its own stream: alternating bits, pairs, a walking one and a walking
  // zero at the chain's own offset, then a pseudo-random tail from a per-chain seed. A
  // chain that is one flop short or long, or joined to another, then returns another stream.
  function automatic void build_streams(int cycles);
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ (16'(chain) * 16'h1f3d);
      for (int index = 0; index < cycles; index++) begin
        if (index < 16) begin
          stream[chain][index] = index[0];
        end else if (index < 48) begin
          stream[chain][index] = index[1];
        end else if (index < 112) begin
          stream[chain][index] = ((index - 48) % 16) == chain;
        end else if (index < 176) begin
          stream[chain][index] = ((index - 112) % 16) != chain;
        end else begin
          stream[chain][index] = lfsr[0];
          lfsr = lfsr[0] ? (lfsr >> 1) ^ 16'hb400 : lfsr >> 1;
        end
      end
    end
  endfunction

  // SHIFT
  // scan_in changes while the clocks are low. After n rising edges a chain of length L
  // returns the bit that entered n - L edges earlier, inverted when L is odd, because
  // every SDFH flop keeps the complement of its SI.
  initial begin
    string lengths_file;
    int longest;
    int cycles;
    logic expected;
    bit failed;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN FAIL no +lengths=FILE given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = '0;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    $readmemh(lengths_file, length);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("SCAN FAIL chain %0d has no length in %s", chain, lengths_file);
        $finish;
      end
      longest = length[chain] > longest ? int'(length[chain]) : longest;
    end
    cycles = longest + PATTERN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL %0d shift cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
      $finish;
    end
    build_streams(cycles);
    #5;

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = stream[chain][cycle - length[chain]] ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
      if (cycle == cycles) begin
        break;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #5;
      core_clk = 1'b1;
      reg_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      reg_clk = 1'b0;
    end

    // REPORT
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] >= PATTERN) begin
        $display("SCAN chain %2d: %5d flops, %4d bits out as expected", chain, length[chain], compared[chain]);
      end else begin
        failed = 1'b1;
        $display("SCAN FAIL chain %2d: %5d flops, %4d of %4d bits wrong at scan_out[%0d], first after %0d shifts",
          chain, length[chain], mismatches[chain], compared[chain], chain, first_mismatch[chain]);
      end
    end
    $display("SCAN %0d shift cycles on core_clk and reg_clk, scan_en = 1, scan_mode = 1", cycles);
    if (failed) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
