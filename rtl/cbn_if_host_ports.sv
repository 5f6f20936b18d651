// Interface port registers, host side
module cbn_if_host_ports
  import cbn_pkg::*;
#(
  parameter int PORTS = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      noc_up,
  input  logic [PORT_BITS-1:0]      port_index,
  input  logic [PORT_BITS-1:0]      apply_port,
  input  logic                      apply_cfg,
  input  logic                      apply_cfg_full,
  input  logic                      apply_ring,
  input  logic                      apply_flip,
  input  logic [31:0]               apply_data,
  input  logic [8:0]                buffer_word,
  output logic                      buffer_blocked,
  output logic [31:0]               cfg_word,
  output logic [31:0]               state_word,
  output logic [15:0]               ring_word,
  output logic [15:0]               nbw_value,
  output logic                      port_enable,
  output logic                      port_active,
  output logic                      port_send,
  output logic                      port_event,
  output logic                      flip_pending,
  output logic                      ring_empty,
  output logic                      ring_full,
  output logic [PORTS-1:0]          rx_event,
  output logic                      flip_done,
  output logic [PORTS-1:0]          host_enable,
  output logic [PORTS-1:0]          host_send,
  output logic [PORTS-1:0]          host_event,
  output logic [PORTS-1:0][2:0]     host_depth,
  output logic [PORTS-1:0][8:0]     host_base,
  output logic [PORTS-1:0][8:0]     host_length,
  output logic [PORTS-1:0][7:0]     host_pointer,
  output logic [PORTS-1:0]          host_flip,
  input  logic [PORTS-1:0]          noc_active,
  input  logic [PORTS-1:0]          noc_select,
  input  logic [PORTS-1:0][7:0]     noc_pointer,
  input  logic [PORTS-1:0]          noc_received,
  input  logic [15:0]               noc_nbw
);

  function automatic logic [7:0] gray_to_binary8(input logic [7:0] gray);
    logic [7:0] binary;
    binary = gray;
    binary = binary ^ (binary >> 1);
    binary = binary ^ (binary >> 2);
    binary = binary ^ (binary >> 4);
    return binary;
  endfunction

  function automatic logic [15:0] gray_to_binary16(input logic [15:0] gray);
    logic [15:0] binary;
    binary = gray;
    binary = binary ^ (binary >> 1);
    binary = binary ^ (binary >> 2);
    binary = binary ^ (binary >> 4);
    binary = binary ^ (binary >> 8);
    return binary;
  endfunction

  logic [PORTS-1:0]         active_sync;
  logic [PORTS-1:0]         select_sync;
  logic [PORTS-1:0][7:0]    pointer_sync;
  logic [15:0]              nbw_sync;
  logic [PORTS-1:0]         received_sync;
  logic [PORTS-1:0]         received_last;
  logic [PORTS-1:0]         active_view;
  logic [PORTS-1:0]         in_use;
  logic [PORTS-1:0][7:0]    pointer_view;
  logic [PORTS-1:0]         in_use_last;
  logic [PORTS-1:0]         config_load;
  logic [PORTS-1:0]         config_clock;
  logic                     pointer_load;
  logic                     pointer_clock;
  logic [PORTS-1:0]         blocked;
  logic [7:0]               own_binary;
  logic [7:0]               peer_binary;
  logic [7:0]               own_gray;
  logic [7:0]               own_step;
  logic [7:0]               own_next;
  logic [7:0]               peer_gray;
  logic [2:0]               depth;

  // synchronize NoC values
  cbn_sync #(
    .WIDTH(PORTS)
  ) u_active_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (noc_active),
    .q    (active_sync)
  );

  cbn_sync #(
    .WIDTH(PORTS)
  ) u_select_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (noc_select),
    .q    (select_sync)
  );

  cbn_sync #(
    .WIDTH(PORTS * 8)
  ) u_pointer_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (noc_pointer),
    .q    (pointer_sync)
  );

  cbn_sync #(
    .WIDTH(PORTS)
  ) u_received_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (noc_received),
    .q    (received_sync)
  );

  // The NoC side multiplexes the addressed counter onto this synchronizer. Its select is the registered
  // address, stable through the cycle after the address phase, which is when the first stage samples the value
  // returned at the edge ending A+3.
  cbn_sync #(
    .WIDTH(16),
    .RESET_VALUE(16'd1)
  ) u_nbw_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (noc_nbw),
    .q    (nbw_sync)
  );

  // show reset values while the NoC domain is down
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      active_view[p] = noc_up && active_sync[p];
      in_use[p] = noc_up && select_sync[p];
      pointer_view[p] = noc_up ? pointer_sync[p] : 8'd0;
    end
  end

  // configuration registers
  // The enable bit stays outside the gated bank because a port that is on may only clear it.
  for (genvar p = 0; p < PORTS; p++) begin : g_config
    assign config_load[p] = apply_cfg && apply_cfg_full && apply_port == PORT_BITS'(p);

    cbn_clock_gate u_gate (
      .clk    (clk),
      .enable (config_load[p]),
      .scan_en(scan_en),
      .gclk   (config_clock[p])
    );

    logic [22:0] fields;

    always_ff @(posedge config_clock[p] or negedge rst_n) begin
      if (!rst_n) begin
        fields <= '0;
      end else begin
        fields <= {apply_data[28:20], apply_data[16:8], apply_data[6:4], apply_data[2:1]};
      end
    end

    assign host_send[p] = fields[0];
    assign host_event[p] = fields[1];
    assign host_depth[p] = fields[4:2];
    assign host_base[p] = fields[13:5];
    assign host_length[p] = fields[22:14];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_enable <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (apply_cfg && apply_port == PORT_BITS'(p)) begin
          host_enable[p] <= apply_data[0];
        end
      end
    end
  end

  // host ring pointers and flip requests
  // Both are crossing state, held at reset while the NoC domain is down.
  assign pointer_load = !noc_up || apply_ring;

  cbn_clock_gate u_pointer_gate (
    .clk    (clk),
    .enable (pointer_load),
    .scan_en(scan_en),
    .gclk   (pointer_clock)
  );

  always_ff @(posedge pointer_clock or negedge rst_n) begin
    if (!rst_n) begin
      host_pointer <= '0;
    end else if (!noc_up) begin
      host_pointer <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (apply_port == PORT_BITS'(p)) begin
          host_pointer[p] <= own_next;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_flip <= '0;
    end else if (!noc_up) begin
      host_flip <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (apply_flip && apply_port == PORT_BITS'(p)) begin
          host_flip[p] <= !host_flip[p];
        end
      end
    end
  end

  // detect commits and flip acknowledges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received_last <= '0;
      in_use_last <= '0;
      rx_event <= '0;
      flip_done <= 1'b0;
    end else begin
      received_last <= received_sync;
      in_use_last <= in_use;
      flip_done <= noc_up && (in_use != in_use_last);
      rx_event <= noc_up ? (received_sync ^ received_last) & ~host_send : '0;
    end
  end

  // refuse TX buffer writes that the NoC side may read
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [8:0] offset;
      logic in_first;
      logic in_either;
      logic in_second;
      offset = buffer_word - host_base[p];
      in_first = offset < host_length[p];
      in_either = {1'b0, offset} < {host_length[p], 1'b0};
      in_second = in_either && !in_first;
      blocked[p] = (host_enable[p] || active_view[p]) && host_send[p] && !host_event[p]
                 && (host_flip[p] != in_use[p] ? in_either : in_use[p] ? in_second : in_first);
    end
  end

  assign buffer_blocked = |blocked;

  // select the addressed port
  always_comb begin
    port_enable = 1'b0;
    port_active = 1'b0;
    port_send = 1'b0;
    port_event = 1'b0;
    flip_pending = 1'b0;
    depth = '0;
    own_gray = '0;
    peer_gray = '0;
    cfg_word = '0;
    state_word = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (port_index == PORT_BITS'(p)) begin
        port_enable = host_enable[p];
        port_active = active_view[p];
        port_send = host_send[p];
        port_event = host_event[p];
        flip_pending = host_flip[p] != in_use[p];
        depth = host_depth[p];
        own_gray = host_pointer[p];
        peer_gray = pointer_view[p];
        cfg_word = {3'b000, host_length[p], 3'b000, host_base[p], 1'b0, host_depth[p], 1'b0,
                    host_event[p], host_send[p], host_enable[p]};
        state_word = {29'd0, host_flip[p] != in_use[p], in_use[p], active_view[p]};
      end
    end
  end

  // judge the addressed ring
  assign own_binary = gray_to_binary8(own_gray);
  assign peer_binary = gray_to_binary8(peer_gray);
  assign ring_empty = own_gray == peer_gray;
  assign own_step = own_binary + 8'd1;
  assign own_next = own_step ^ (own_step >> 1);
  assign ring_full = (own_binary - peer_binary) == (8'd1 << depth);
  assign nbw_value = noc_up ? gray_to_binary16(nbw_sync) : 16'd1;
  assign ring_word = port_send ? {own_binary, peer_binary} : {peer_binary, own_binary};

endmodule
