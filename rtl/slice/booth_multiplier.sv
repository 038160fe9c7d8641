module booth_multiplier #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 16
) (
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  // each row r is stored as r + 2^A_WIDTH with its sign bit inverted, and the sum of those offsets is taken back
  function automatic logic [WIDTH-1:0] offset_sum();
    logic [WIDTH-1:0] sum;
    sum = '0;
    for (int k = 0; k < DIGITS; k++) begin
      sum = sum - (WIDTH'(1) << (A_WIDTH + 2 * k));
    end
    return sum;
  endfunction

  localparam logic [WIDTH-1:0] OFFSET = offset_sum();

  logic [2*DIGITS:0]  b_extended;
  logic [WIDTH-1:0]   rows [DIGITS];
  logic [WIDTH-1:0]   negations;

  assign b_extended = (2 * DIGITS + 1)'($signed({b, 1'b0}));

  // radix-4 recoding of b
  always_comb begin
    negations = '0;
    for (int k = 0; k < DIGITS; k++) begin
      logic [2:0]       digit;
      logic             negative;
      logic [A_WIDTH:0] multiple;
      logic [A_WIDTH:0] row;
      digit = b_extended[2 * k +: 3];
      negative = digit[2] & ~(digit[1] & digit[0]);
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = {a[A_WIDTH-1], a};
        3'b011, 3'b100:                 multiple = {a, 1'b0};
        default:                        multiple = '0;
      endcase
      row = multiple ^ {(A_WIDTH + 1){negative}};
      rows[k] = WIDTH'({~row[A_WIDTH], row[A_WIDTH-1:0]}) << (2 * k);
      negations[2 * k] = negative;
    end
  end

  always_comb begin
    product = OFFSET + negations;
    for (int k = 0; k < DIGITS; k++) begin
      product = product + rows[k];
    end
  end

endmodule
