// Crossbar with output guardians
module cbn_xbar (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  cbn_pkg::dst_cmd_t [5:0]              dst_cmd,
  input  cbn_pkg::bus_word_t [5:0]             src_bus,
  input  logic [5:0][31:0]                     time_branch,
  input  logic [5:0]                           clear_counters,
  output cbn_pkg::dst_word_t [5:0]             dst_word,
  output logic [5:0][15:0]                     violations,
  output logic [5:0][2:0]                      violation_src,
  output logic [5:0][31:0]                     violation_time
);

  import cbn_pkg::*;

  // outputs fed by the east half of the channel
  localparam logic [NODES-1:0] EAST = 6'b10_1100;

  bus_word_t [NODES-1:0] repeater_west;
  bus_word_t [NODES-1:0] repeater_east;

  // Both halves register the same source bus, so keep stops synthesis from merging them into one copy.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeater_west <= '0;
      repeater_east <= '0;
    end else begin
      repeater_west <= src_bus;
      repeater_east <= src_bus;
    end
  end

  for (genvar output_index = 0; output_index < NODES; output_index++) begin : g_slice
    logic                 owner_active;
    logic [NODE_BITS-1:0] owner;
    bus_word_t            selected;
    bus_word_t            slice_word;

    // select the owner of the slot, E0+2
    assign selected = EAST[output_index] ? repeater_east[owner] : repeater_west[owner];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slice_word <= '0;
      end else begin
        slice_word.valid <= owner_active && selected.valid;
        slice_word.data <= selected.data;
      end
    end

    cbn_guardian u_guardian (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .dst_cmd       (dst_cmd[output_index]),
      .owner_active  (owner_active),
      .owner         (owner),
      .slice_word    (slice_word),
      .time_branch   (time_branch[output_index]),
      .clear_counters(clear_counters[output_index]),
      .dst_word      (dst_word[output_index]),
      .violations    (violations[output_index]),
      .violation_src (violation_src[output_index]),
      .violation_time(violation_time[output_index])
    );
  end

endmodule
