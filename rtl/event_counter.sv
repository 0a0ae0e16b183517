// Wrapping 32-bit event counter.
module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_pulse,
  output logic [31:0] value
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= '0;
    end else if (event_pulse) begin
      value <= value + 32'd1;
    end
  end

endmodule
