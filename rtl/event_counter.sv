// Wrapping 32-bit event counter.
module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_pulse,
  output logic [31:0] value
);

  // BYTE CARRIES
  // Each byte keeps a registered all-ones flag, so the carry into a byte is an AND of
  // flags and no increment ripples through more than eight bits.
  logic [3:0]  byte_full;
  logic [3:0]  byte_carry;
  logic [31:0] next_value;

  assign byte_carry[0] = 1'b1;
  assign byte_carry[1] = byte_full[0];
  assign byte_carry[2] = byte_full[0] & byte_full[1];
  assign byte_carry[3] = byte_full[0] & byte_full[1] & byte_full[2];

  for (genvar part = 0; part < 4; part++) begin : g_byte
    assign next_value[8*part +: 8] = value[8*part +: 8] + {7'd0, byte_carry[part]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= '0;
      byte_full <= '0;
    end else if (event_pulse) begin
      value <= next_value;
      for (int part = 0; part < 4; part++) begin
        byte_full[part] <= next_value[8*part +: 8] == 8'hff;
      end
    end
  end

endmodule
