// Reset synchronizer
module cbn_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic meta;
  logic sync;

  // Assert and release after two edges. The stages have no reset of their own, so the domain's registers,
  // the SRAM pin registers among them, only ever see the reset change at a clock edge.
  always_ff @(posedge clk) begin
    meta <= rst_n;
    sync <= meta;
  end

  // the tester drives the reset directly in scan mode
  assign rst_sync_n = scan_mode ? rst_n : sync;

endmodule
