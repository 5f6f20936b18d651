// Port configuration lookup
module cbn_if_port_lookup
  import cbn_pkg::*;
#(
  parameter int PORTS = 16
) (
  input  logic [PORTS-1:0][8:0]  port_length,
  input  logic [PORTS-1:0][8:0]  port_base,
  input  logic [PORTS-1:0]       port_event,
  input  logic [PORT_BITS-1:0]   port,
  input  logic [LENGTH_BITS-1:0] slot_length,
  output logic [8:0]             length,
  output logic [8:0]             base,
  output logic                   event_port,
  output logic                   length_match
);

  // select the fields of one port
  always_comb begin
    length = '0;
    base = '0;
    event_port = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (port == PORT_BITS'(p)) begin
        length = port_length[p];
        base = port_base[p];
        event_port = port_event[p];
      end
    end
  end

  assign length_match = {3'b000, length} == slot_length;

endmodule
