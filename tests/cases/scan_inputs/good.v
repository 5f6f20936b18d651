// Test input for tests/scan/check_scan_inputs.py: scan_in[0] reaches one SCD through a buffer and a delay cell
module tiny (clk, scan_en, d, scan_in, q);
  input clk;
  input scan_en;
  input d;
  input [0:0] scan_in;
  output q;
  wire n1;
  wire n2;
  sg13g2_buf_1 input1 (.A(scan_in[0]),
    .X(n1));
  sg13g2_dlygate4sd3_1 hold1 (.A(n1),
    .X(n2));
  sg13g2_antennanp diode1 (.A(n2));
  sg13g2_sdfrbpq_1 first (.CLK(clk),
    .D(d),
    .Q(q),
    .RESET_B(1'b1),
    .SCD(n2),
    .SCE(scan_en));
endmodule
