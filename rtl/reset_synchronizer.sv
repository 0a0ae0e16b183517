// Reset synchronizer with a retimed internal reset for one clock domain.
module reset_synchronizer #(
  parameter int COPIES = 1
) (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_async_n,       // closes the ports at once
  output logic [COPIES-1:0] rst_n  // synchronous reset, one copy for each group of loads
);

  logic stage_1_qn;
  logic stage_2_qn;
  logic stage_2_d;
  logic synchronized_n;

  // ASYNCHRONOUS CLEAR STAGES
  // These two flops keep the kit's asynchronous clear, which no scan flop has, so they
  // stay off the scan chains and scan_mode bypasses them with the reset pin.
  DFFASRHQNx1_ASAP7_75t_L u_stage_1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_pin_n),
    .SETN   (1'b1),
    .QN     (stage_1_qn)
  );

  assign stage_2_d = ~stage_1_qn;

  DFFASRHQNx1_ASAP7_75t_L u_stage_2 (
    .CLK    (clk),
    .D      (stage_2_d),
    .RESETN (rst_pin_n),
    .SETN   (1'b1),
    .QN     (stage_2_qn)
  );

  assign synchronized_n = ~stage_2_qn;

  assign rst_async_n = scan_mode ? rst_pin_n : synchronized_n;

  // RETIMED INTERNAL RESET
  // The asynchronous assertion is retimed by two more flops, so every synchronous reset
  // and clock-gate override of the domain changes at one timed edge. The second stage has
  // one flop for each group of loads, so that each copy is placed beside its own unit.
  // The copies are kept because synthesis merges flops with equal inputs.
  logic retime_1;

  always_ff @(posedge clk) begin
    retime_1 <= rst_async_n;
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic retime_2;

    (* keep *)
    always_ff @(posedge clk) begin
      retime_2 <= retime_1;
    end

    assign rst_n[copy] = retime_2;
  end

endmodule
