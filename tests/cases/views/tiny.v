// Test input for tests/views/check_views.py: a two-bit block with a clock
module tiny (clk_noc, data_in, data_out);
  input clk_noc;
  input [1:0] data_in;
  output data_out;
endmodule
