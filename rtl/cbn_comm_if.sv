// Communication interface
module cbn_comm_if
  import cbn_pkg::*;
#(
  parameter int PORTS = 16,
  parameter int INDEX = 0
) (
  input  logic         clk_host,
  input  logic         host_rst_n,
  input  logic         clk_noc,
  input  logic         noc_rst_n,
  input  logic         scan_en,
  input  logic         hsel,
  input  logic [12:2]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,
  input  src_cmd_t     src_cmd,
  output bus_word_t    src_bus,
  input  dst_word_t    dst_word,
  input  logic [63:0]  time_branch
);

  logic                      both_rst_n;
  logic                      host_seen;
  logic                      noc_seen;
  logic                      noc_up;
  logic [63:0]               time_now;

  logic [PORT_BITS-1:0]      port_index;
  logic [PORT_BITS-1:0]      nbw_port;
  logic [PORT_BITS-1:0]      apply_port;
  logic                      apply_cfg;
  logic                      apply_cfg_full;
  logic                      apply_ring;
  logic                      apply_flip;
  logic [31:0]               apply_data;
  logic [8:0]                buffer_word;
  logic                      buffer_blocked;
  logic [31:0]               cfg_word;
  logic [31:0]               state_word;
  logic [15:0]               ring_word;
  logic [15:0]               nbw_value;
  logic                      port_enable;
  logic                      port_active;
  logic                      port_send;
  logic                      port_event;
  logic                      flip_pending;
  logic                      ring_empty;
  logic                      ring_full;
  logic [PORTS-1:0]          rx_event;
  logic                      flip_done;

  logic [PORTS-1:0]          host_enable;
  logic [PORTS-1:0]          host_send;
  logic [PORTS-1:0]          host_event;
  logic [PORTS-1:0][2:0]     host_depth;
  logic [PORTS-1:0][8:0]     host_base;
  logic [PORTS-1:0][8:0]     host_length;
  logic [PORTS-1:0][7:0]     host_pointer;
  logic [PORTS-1:0]          host_flip;
  logic [PORTS-1:0]          noc_active;
  logic [PORTS-1:0]          noc_select;
  logic [PORTS-1:0][7:0]     noc_pointer;
  logic [PORTS-1:0]          noc_received;
  logic [15:0]               noc_nbw;

  logic [2:0]                length_events;
  logic [2:0]                short_events;
  logic [2:0]                overflow_events;
  logic                      hs_request;
  logic                      hs_time;
  logic [PORT_BITS-1:0]      hs_port;
  logic                      hs_clear;
  logic                      hs_acknowledge;
  logic [63:0]               hs_data;

  logic [PORTS-1:0]          tx_on;
  logic [PORTS-1:0]          tx_loaded;
  logic [PORTS-1:0]          rx_on;
  logic                      rx_full;
  logic                      rx_almost_full;
  logic [PORTS-1:0]          last_entry;
  logic [PORTS-1:0][8:0]     port_length;
  logic [PORTS-1:0][8:0]     port_base;
  logic [PORTS-1:0][8:0]     ring_offset;
  logic [PORTS-1:0]          tx_busy;
  logic [PORTS-1:0]          rx_busy;
  logic                      tx_length_error;
  logic [PORT_BITS-1:0]      tx_error_port;
  logic                      tx_advance;
  logic [PORT_BITS-1:0]      tx_port;
  logic [8:0]                tx_next_offset;
  logic                      rx_start;
  logic [PORT_BITS-1:0]      rx_start_port;
  logic                      rx_receiving;
  logic [PORT_BITS-1:0]      rx_receive_port;
  logic [8:0]                rx_next_offset;
  logic                      rx_publish;
  logic [PORT_BITS-1:0]      rx_publish_port;
  logic                      rx_length_error;
  logic                      rx_overflow;
  logic                      rx_short;
  logic [PORT_BITS-1:0]      rx_error_port;

  logic                      tx_a_men;
  logic                      tx_a_wen;
  logic                      tx_a_ren;
  logic [8:0]                tx_a_addr;
  logic [31:0]               tx_a_din;
  logic [31:0]               tx_a_dout;
  logic                      tx_b_men;
  logic                      tx_b_ren;
  logic [8:0]                tx_b_addr;
  logic [31:0]               tx_b_dout;
  logic                      rx_a_men;
  logic                      rx_a_ren;
  logic [8:0]                rx_a_addr;
  logic [31:0]               rx_a_dout;
  logic                      rx_b_men;
  logic                      rx_b_wen;
  logic [8:0]                rx_b_addr;
  logic [31:0]               rx_b_din;

  // time stage 5
  always_ff @(posedge clk_noc or negedge noc_rst_n) begin
    if (!noc_rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_branch;
    end
  end

  // learn the reset of the other domain
  // The flag synchronizer is cleared by either reset, so the flag falls at the first local edge after the peer
  // enters reset, one edge before a peer register reset can show through a data synchronizer. After a release
  // the extra register keeps the flag low for one edge beyond the settling of the data synchronizers. That
  // register can catch the clear close to its edge, and it then reads low by the next edge at the latest.
  assign both_rst_n = host_rst_n && noc_rst_n;

  cbn_sync #(
    .WIDTH(1)
  ) u_noc_up_sync (
    .clk  (clk_host),
    .rst_n(both_rst_n),
    .d    (1'b1),
    .q    (noc_seen)
  );

  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n) begin
      noc_up <= 1'b0;
    end else begin
      noc_up <= noc_seen;
    end
  end

  cbn_sync #(
    .WIDTH(1)
  ) u_host_up_sync (
    .clk  (clk_noc),
    .rst_n(both_rst_n),
    .d    (1'b1),
    .q    (host_seen)
  );

  // host side
  cbn_if_ahb #(
    .PORTS(PORTS),
    .INDEX(INDEX)
  ) u_ahb (
    .clk            (clk_host),
    .rst_n          (host_rst_n),
    .scan_en        (scan_en),
    .noc_up         (noc_up),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .irq            (irq),
    .port_index     (port_index),
    .nbw_port       (nbw_port),
    .apply_port     (apply_port),
    .apply_cfg      (apply_cfg),
    .apply_cfg_full (apply_cfg_full),
    .apply_ring     (apply_ring),
    .apply_flip     (apply_flip),
    .apply_data     (apply_data),
    .buffer_word    (buffer_word),
    .buffer_blocked (buffer_blocked),
    .cfg_word       (cfg_word),
    .state_word     (state_word),
    .ring_word      (ring_word),
    .nbw_value      (nbw_value),
    .port_enable    (port_enable),
    .port_active    (port_active),
    .port_send      (port_send),
    .port_event     (port_event),
    .flip_pending   (flip_pending),
    .ring_empty     (ring_empty),
    .ring_full      (ring_full),
    .rx_event       (rx_event),
    .flip_done      (flip_done),
    .length_events  (length_events),
    .short_events   (short_events),
    .overflow_events(overflow_events),
    .hs_request     (hs_request),
    .hs_time        (hs_time),
    .hs_port        (hs_port),
    .hs_clear       (hs_clear),
    .hs_acknowledge (hs_acknowledge),
    .hs_data        (hs_data),
    .tx_men         (tx_a_men),
    .tx_wen         (tx_a_wen),
    .tx_ren         (tx_a_ren),
    .tx_addr        (tx_a_addr),
    .tx_din         (tx_a_din),
    .tx_dout        (tx_a_dout),
    .rx_men         (rx_a_men),
    .rx_ren         (rx_a_ren),
    .rx_addr        (rx_a_addr),
    .rx_dout        (rx_a_dout)
  );

  cbn_if_host_ports #(
    .PORTS(PORTS)
  ) u_host_ports (
    .clk           (clk_host),
    .rst_n         (host_rst_n),
    .scan_en       (scan_en),
    .noc_up        (noc_up),
    .port_index    (port_index),
    .apply_port    (apply_port),
    .apply_cfg     (apply_cfg),
    .apply_cfg_full(apply_cfg_full),
    .apply_ring    (apply_ring),
    .apply_flip    (apply_flip),
    .apply_data    (apply_data),
    .buffer_word   (buffer_word),
    .buffer_blocked(buffer_blocked),
    .cfg_word      (cfg_word),
    .state_word    (state_word),
    .ring_word     (ring_word),
    .nbw_value     (nbw_value),
    .port_enable   (port_enable),
    .port_active   (port_active),
    .port_send     (port_send),
    .port_event    (port_event),
    .flip_pending  (flip_pending),
    .ring_empty    (ring_empty),
    .ring_full     (ring_full),
    .rx_event      (rx_event),
    .flip_done     (flip_done),
    .host_enable   (host_enable),
    .host_send     (host_send),
    .host_event    (host_event),
    .host_depth    (host_depth),
    .host_base     (host_base),
    .host_length   (host_length),
    .host_pointer  (host_pointer),
    .host_flip     (host_flip),
    .noc_active    (noc_active),
    .noc_select    (noc_select),
    .noc_pointer   (noc_pointer),
    .noc_received  (noc_received),
    .noc_nbw       (noc_nbw)
  );

  // NoC side
  cbn_if_noc_ports #(
    .PORTS(PORTS)
  ) u_noc_ports (
    .clk            (clk_noc),
    .rst_n          (noc_rst_n),
    .scan_en        (scan_en),
    .host_seen      (host_seen),
    .host_enable    (host_enable),
    .host_send      (host_send),
    .host_event     (host_event),
    .host_depth     (host_depth),
    .host_base      (host_base),
    .host_length    (host_length),
    .host_pointer   (host_pointer),
    .host_flip      (host_flip),
    .nbw_port       (nbw_port),
    .active         (noc_active),
    .select         (noc_select),
    .pointer        (noc_pointer),
    .received       (noc_received),
    .nbw_selected   (noc_nbw),
    .tx_on          (tx_on),
    .tx_loaded      (tx_loaded),
    .rx_on          (rx_on),
    .flag_port      (dst_word.port),
    .rx_full        (rx_full),
    .rx_almost_full (rx_almost_full),
    .last_entry     (last_entry),
    .port_length    (port_length),
    .port_base      (port_base),
    .ring_offset    (ring_offset),
    .tx_busy        (tx_busy),
    .rx_busy        (rx_busy),
    .tx_advance     (tx_advance),
    .tx_port        (tx_port),
    .tx_next_offset (tx_next_offset),
    .tx_length_error(tx_length_error),
    .tx_error_port  (tx_error_port),
    .rx_start       (rx_start),
    .rx_start_port  (rx_start_port),
    .rx_receiving   (rx_receiving),
    .rx_receive_port(rx_receive_port),
    .rx_publish     (rx_publish),
    .rx_publish_port(rx_publish_port),
    .rx_next_offset (rx_next_offset),
    .rx_length_error(rx_length_error),
    .rx_overflow    (rx_overflow),
    .rx_short       (rx_short),
    .rx_error_port  (rx_error_port),
    .length_events  (length_events),
    .short_events   (short_events),
    .overflow_events(overflow_events),
    .hs_request     (hs_request),
    .hs_time        (hs_time),
    .hs_port        (hs_port),
    .hs_clear       (hs_clear),
    .hs_acknowledge (hs_acknowledge),
    .hs_data        (hs_data),
    .time_now       (time_now)
  );

  cbn_if_tx #(
    .PORTS(PORTS)
  ) u_tx (
    .clk         (clk_noc),
    .rst_n       (noc_rst_n),
    .scan_en     (scan_en),
    .host_seen   (host_seen),
    .src_cmd     (src_cmd),
    .port_on     (tx_on),
    .port_loaded (tx_loaded),
    .port_length (port_length),
    .port_base   (port_base),
    .port_event  (host_event),
    .port_select (noc_select),
    .ring_offset (ring_offset),
    .port_busy   (tx_busy),
    .length_error(tx_length_error),
    .error_port  (tx_error_port),
    .slot_end    (tx_advance),
    .slot_port   (tx_port),
    .next_offset (tx_next_offset),
    .b_men       (tx_b_men),
    .b_ren       (tx_b_ren),
    .b_addr      (tx_b_addr),
    .b_dout      (tx_b_dout),
    .src_bus     (src_bus)
  );

  cbn_if_rx #(
    .PORTS(PORTS)
  ) u_rx (
    .clk            (clk_noc),
    .rst_n          (noc_rst_n),
    .scan_en        (scan_en),
    .dst_word       (dst_word),
    .time_low       (time_now[31:0]),
    .host_seen      (host_seen),
    .port_on        (rx_on),
    .port_full      (rx_full),
    .port_almost_full(rx_almost_full),
    .port_last      (last_entry),
    .port_length    (port_length),
    .port_base      (port_base),
    .port_event     (host_event),
    .ring_offset    (ring_offset),
    .port_busy      (rx_busy),
    .message_start  (rx_start),
    .start_port     (rx_start_port),
    .receiving      (rx_receiving),
    .receive_port   (rx_receive_port),
    .message_publish(rx_publish),
    .publish_port   (rx_publish_port),
    .publish_offset (rx_next_offset),
    .length_error   (rx_length_error),
    .overflow       (rx_overflow),
    .short_message  (rx_short),
    .error_port     (rx_error_port),
    .b_men          (rx_b_men),
    .b_wen          (rx_b_wen),
    .b_addr         (rx_b_addr),
    .b_din          (rx_b_din)
  );

  // message buffers
  cbn_sram_2p u_tx_buffer (
    .a_clk (clk_host),
    .a_men (tx_a_men),
    .a_wen (tx_a_wen),
    .a_ren (tx_a_ren),
    .a_addr(tx_a_addr),
    .a_din (tx_a_din),
    .a_bm  ('1),
    .a_dout(tx_a_dout),
    .b_clk (clk_noc),
    .b_men (tx_b_men),
    .b_wen (1'b0),
    .b_ren (tx_b_ren),
    .b_addr(tx_b_addr),
    .b_din ('0),
    .b_bm  ('0),
    .b_dout(tx_b_dout)
  );

  cbn_sram_2p u_rx_buffer (
    .a_clk (clk_host),
    .a_men (rx_a_men),
    .a_wen (1'b0),
    .a_ren (rx_a_ren),
    .a_addr(rx_a_addr),
    .a_din ('0),
    .a_bm  ('0),
    .a_dout(rx_a_dout),
    .b_clk (clk_noc),
    .b_men (rx_b_men),
    .b_wen (rx_b_wen),
    .b_ren (1'b0),
    .b_addr(rx_b_addr),
    .b_din (rx_b_din),
    .b_bm  ('1),
    .b_dout()
  );

endmodule
