// Kogge-Stone adder
module cbn_prefix_adder #(
  parameter int WIDTH = 96
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  // bit generate and propagate
  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  // prefix tree, span doubles on every level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_combine
        assign generate_bits[level+1][i] = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i-SPAN]);
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-SPAN];
      end else begin : g_pass
        assign generate_bits[level+1][i] = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  // sum bits, no carry in
  assign sum[0] = propagate_bits[0][0];
  for (genvar i = 1; i < WIDTH; i++) begin : g_sum
    assign sum[i] = propagate_bits[0][i] ^ generate_bits[LEVELS][i-1];
  end

endmodule
