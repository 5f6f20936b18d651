// Interface TX engine
module cbn_if_tx
  import cbn_pkg::*;
#(
  parameter int PORTS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   host_seen,
  input  src_cmd_t               src_cmd,
  input  logic [PORTS-1:0]       port_on,
  input  logic [PORTS-1:0]       port_loaded,
  input  logic [PORTS-1:0][8:0]  port_length,
  input  logic [PORTS-1:0][8:0]  port_base,
  input  logic [PORTS-1:0]       port_event,
  input  logic [PORTS-1:0]       port_select,
  input  logic [PORTS-1:0][8:0]  ring_offset,
  output logic [PORTS-1:0]       port_busy,
  output logic                   length_error,
  output logic [PORT_BITS-1:0]   error_port,
  output logic                   slot_end,
  output logic [PORT_BITS-1:0]   slot_port,
  output logic [8:0]             next_offset,
  output logic                   b_men,
  output logic                   b_ren,
  output logic [8:0]             b_addr,
  input  logic [31:0]            b_dout,
  output bus_word_t              src_bus
);

  src_cmd_t               command;
  logic                   host_up;
  logic                   early_match;
  logic [8:0]             early_length;
  logic [8:0]             early_base;
  logic                   early_event;
  logic                   next_match;
  logic [8:0]             next_length;
  logic [8:0]             next_base;
  logic                   next_event;
  logic                   selected_on;
  logic                   selected_loaded;
  logic [8:0]             selected_length;
  logic [8:0]             selected_base;
  logic [8:0]             selected_start;
  logic [8:0]             selected_offset;
  logic                   selected_event;
  logic                   selected_select;
  logic [8:0]             selected_ring;
  logic                   length_match;
  logic                   send;
  logic                   issuing;
  logic [8:0]             remaining;
  logic [8:0]             slot_offset;
  logic [8:0]             slot_length;
  logic                   read_pending;
  logic                   read_valid;
  logic [31:0]            read_data;
  logic                   command_load;
  logic                   command_clock;

  // register the host-up flag locally
  // Each NoC unit keeps its own copy of the synchronized flag, so no single register drives every decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_up <= 1'b0;
    end else begin
      host_up <= host_seen;
    end
  end

  // look up the configuration of the commanded port
  // Look up the fields from the dispatcher's command and register them with it. The host fields of a port are
  // stable from well before it becomes active until after it is off, so they are used only while the port is
  // active. The active flag, buffer select and ring state are taken at E0-3.
  cbn_if_port_lookup #(
    .PORTS(PORTS)
  ) u_lookup (
    .port_length (port_length),
    .port_base   (port_base),
    .port_event  (port_event),
    .port        (src_cmd.port),
    .slot_length (src_cmd.length),
    .length      (next_length),
    .base        (next_base),
    .event_port  (next_event),
    .length_match(next_match)
  );

  // command register (E0-4)
  // The dispatcher changes a command's fields only together with its valid bit, so the register can
  // change only while it or its input holds a valid command.
  assign command_load = src_cmd.valid || command.valid;

  cbn_clock_gate u_command_gate (
    .clk    (clk),
    .enable (command_load),
    .scan_en(scan_en),
    .gclk   (command_clock)
  );

  always_ff @(posedge command_clock or negedge rst_n) begin
    if (!rst_n) begin
      command <= '0;
    end else begin
      command <= src_cmd;
    end
  end

  // looked-up fields (E0-4)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_match <= 1'b0;
      early_length <= '0;
      early_base <= '0;
      early_event <= 1'b0;
    end else begin
      early_match <= next_match;
      early_length <= next_length;
      early_base <= next_base;
      early_event <= next_event;
    end
  end

  // look up the commanded port
  // The fields of a port that is off are held at zero because they cross from the host domain.
  always_comb begin
    selected_on = 1'b0;
    selected_loaded = 1'b0;
    selected_length = '0;
    selected_base = '0;
    selected_event = 1'b0;
    selected_select = 1'b0;
    selected_ring = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (command.port == PORT_BITS'(p)) begin
        selected_on = port_on[p];
        selected_loaded = port_loaded[p];
        selected_length = early_length;
        selected_base = early_base;
        selected_event = early_event;
        selected_select = port_select[p];
        selected_ring = ring_offset[p];
      end
    end
    selected_on = selected_on && host_up;
    if (selected_event) begin
      selected_offset = selected_ring;
    end else if (selected_select) begin
      selected_offset = selected_length;
    end else begin
      selected_offset = '0;
    end
    if (!selected_on) begin
      selected_length = '0;
      selected_base = '0;
      selected_offset = '0;
    end
  end

  assign selected_start = selected_base + selected_offset;

  // decide at E0-3
  assign length_match = early_match;
  assign send = command.valid && selected_on && length_match && selected_loaded && !issuing;

  // address sequence at TX port B
  // These registers drive the SRAM pins, so they are reset synchronously. The address follows the
  // commanded port while no slot runs, which keeps the decision off its load path. A slot stops reading at
  // the first edge at which the host domain is seen down, because after its release the host may rewrite
  // the words that the slot has still to send.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      b_addr <= '0;
    end else if (issuing) begin
      issuing <= remaining != '0 && host_up;
      b_addr <= b_addr + 9'd1;
    end else begin
      issuing <= send;
      b_addr <= selected_start;
    end
  end

  assign b_men = issuing;
  assign b_ren = issuing;

  // count words and keep the slot's port
  // A slot is sent only when its length matches the 9-bit LENGTH, so 9 bits count its words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      slot_port <= '0;
      slot_offset <= '0;
      slot_length <= '0;
      length_error <= 1'b0;
      error_port <= '0;
    end else begin
      if (!issuing) begin
        remaining <= command.length[8:0] - 9'd1;
        slot_port <= command.port;
        slot_offset <= selected_offset;
        slot_length <= selected_length;
      end else begin
        remaining <= remaining - 9'd1;
      end
      length_error <= command.valid && selected_on && !length_match;
      error_port <= command.port;
    end
  end

  // advance the port while its last word is addressed
  // A slot cut off by a host reset leaves the ring where the reset put it.
  assign slot_end = issuing && (remaining == '0) && host_up;
  assign next_offset = slot_offset + slot_length;

  // mark ports in use from the decision to the last read
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_busy[p] = (command.valid && command.port == PORT_BITS'(p))
                   || (issuing && slot_port == PORT_BITS'(p));
    end
  end

  // read register at the SRAM pins (E0-1)
  // The macro output goes straight into this register because its clock to data leaves no room for logic.
  always_ff @(posedge clk) begin
    read_data <= b_dout;
  end

  // drop the word read at the edge that cuts a slot off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= issuing && host_up;
      read_valid <= read_pending;
    end
  end

  // source link register (E0)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_bus <= '0;
    end else begin
      src_bus.valid <= read_valid;
      src_bus.data <= read_valid ? read_data : '0;
    end
  end

endmodule
