// Size field decode

module atc_size_decode #(
  parameter int WIDTH = 45,
  parameter int LIMIT = 57
) (
  input  logic [WIDTH-1:0] field,
  input  logic             s,
  output logic [WIDTH-1:0] below,
  output logic [5:0]       size_log2
);

  logic [WIDTH-1:0] ones;
  logic [WIDTH:0]   ones_extended;
  logic [WIDTH:0]   exactly;
  logic [5:0]       count;

  // Find the run of ones from bit 0 with a log-depth prefix
  always_comb begin
    ones = field;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      ones = ones & ((ones << step) | ~({WIDTH{1'b1}} << step));
    end
  end

  // Bit i lies below the size when bits i-1 to 0 are all ones
  assign below = s ? {ones[WIDTH-2:0], 1'b1} : '0;

  // Encode the length of the run
  assign ones_extended = {1'b0, ones};

  always_comb begin
    exactly[0] = ~ones[0];
    for (int length = 1; length <= WIDTH; length++) begin
      exactly[length] = ones[length-1] & ~ones_extended[length];
    end
  end

  always_comb begin
    count = '0;
    for (int length = 0; length <= WIDTH; length++) begin
      count = count | ({6{exactly[length]}} & 6'(length));
    end
  end

  assign size_log2 = !s ? 6'd12 : (7'(count) + 7'd13 > 7'(LIMIT)) ? 6'(LIMIT) : 6'(count) + 6'd13;

endmodule
