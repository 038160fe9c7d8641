module bit_length #(
  parameter int Width = 32,
  parameter int LengthWidth = 6
) (
  input  logic [Width-1:0]       value,
  output logic [LengthWidth-1:0] length
);

  always_comb begin
    length = '0;
    for (int i = 0; i < Width; i++) begin
      if (value[i]) begin
        length = LengthWidth'(i + 1);
      end
    end
  end

endmodule
