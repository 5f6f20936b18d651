// Schedule slot queue
module cbn_sched_queue #(
  parameter int WIDTH = 46,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] write_slot;
  logic [WIDTH-1:0] data [DEPTH];

  // compute occupancy after the pop
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == DEPTH - 1) begin
        shifted_valid[i] = pop ? 1'b0 : valid[i];
      end else begin
        shifted_valid[i] = pop ? valid[i + 1] : valid[i];
      end
    end
  end

  // write the push into the first free slot
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        write_slot[i] = push && !shifted_valid[i];
      end else begin
        write_slot[i] = push && !shifted_valid[i] && shifted_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (flush) begin
      valid <= '0;
    end else begin
      valid <= shifted_valid | write_slot;
    end
  end

  // shift towards the head on a pop, one clock gate per slot
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             slot_load;
    logic             slot_clock;
    logic [WIDTH-1:0] slot_data;

    assign slot_load = write_slot[i] || (pop && (i < DEPTH - 1));

    cbn_clock_gate u_slot_gate (
      .clk    (clk),
      .enable (slot_load),
      .scan_en(scan_en),
      .gclk   (slot_clock)
    );

    // the last slot loads only on a push
    always_ff @(posedge slot_clock) begin
      if (write_slot[i] || (i == DEPTH - 1)) begin
        slot_data <= push_data;
      end else begin
        slot_data <= data[(i + 1) % DEPTH];
      end
    end

    assign data[i] = slot_data;
  end

  assign head_valid = valid[0];
  assign head_data = data[0];
  assign full = valid[DEPTH-1];

endmodule
