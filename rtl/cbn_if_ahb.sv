// Interface AHB-Lite slave
module cbn_if_ahb
  import cbn_pkg::*;
#(
  parameter int PORTS = 16,
  parameter int INDEX = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      noc_up,
  input  logic                      hsel,
  input  logic [12:2]               haddr,
  input  logic [1:0]                htrans,
  input  logic                      hwrite,
  input  logic [2:0]                hsize,
  input  logic [31:0]               hwdata,
  input  logic                      hready,
  output logic                      hreadyout,
  output logic                      hresp,
  output logic [31:0]               hrdata,
  output logic                      irq,
  output logic [PORT_BITS-1:0]      port_index,
  output logic [PORT_BITS-1:0]      nbw_port,
  output logic [PORT_BITS-1:0]      apply_port,
  output logic                      apply_cfg,
  output logic                      apply_cfg_full,
  output logic                      apply_ring,
  output logic                      apply_flip,
  output logic [31:0]               apply_data,
  output logic [8:0]                buffer_word,
  input  logic                      buffer_blocked,
  input  logic [31:0]               cfg_word,
  input  logic [31:0]               state_word,
  input  logic [15:0]               ring_word,
  input  logic [15:0]               nbw_value,
  input  logic                      port_enable,
  input  logic                      port_active,
  input  logic                      port_send,
  input  logic                      port_event,
  input  logic                      flip_pending,
  input  logic                      ring_empty,
  input  logic                      ring_full,
  input  logic [PORTS-1:0]          rx_event,
  input  logic                      flip_done,
  input  logic [2:0]                length_events,
  input  logic [2:0]                short_events,
  input  logic [2:0]                overflow_events,
  output logic                      hs_request,
  output logic                      hs_time,
  output logic [PORT_BITS-1:0]      hs_port,
  output logic                      hs_clear,
  input  logic                      hs_acknowledge,
  input  logic [63:0]               hs_data,
  output logic                      tx_men,
  output logic                      tx_wen,
  output logic                      tx_ren,
  output logic [8:0]                tx_addr,
  output logic [31:0]               tx_din,
  input  logic [31:0]               tx_dout,
  output logic                      rx_men,
  output logic                      rx_ren,
  output logic [8:0]                rx_addr,
  input  logic [31:0]               rx_dout
);

  typedef enum logic [2:0] {
    IDLE,
    LAST,
    WAIT1,
    WAIT2,
    WAIT3,
    HANDSHAKE,
    COMMAND,
    ERROR1
  } phase_t;

  typedef enum logic [1:0] {
    READ_TX,
    READ_RX,
    READ_NBW
  } wait_t;

  typedef enum logic [1:0] {
    WRITE_CFG,
    WRITE_RING,
    WRITE_FLIP
  } command_t;

  phase_t               phase;
  wait_t                wait_kind;
  command_t             command_kind;
  logic                 select_q;
  logic                 ready_q;
  logic [1:0]           trans_q;
  logic                 write_q;
  logic [2:0]           size_q;
  logic [12:2]          address_q;
  logic [31:0]          wdata_q;
  logic [PORT_BITS-1:0] held_port;
  logic                 held_count;

  logic                 decode;
  logic                 transfer;
  logic                 register_read;
  logic                 is_buffer;
  logic                 is_rx;
  logic                 is_global;
  logic                 is_port;
  logic [6:0]           port_number;
  logic                 port_valid;
  logic [2:0]           port_register;
  logic [5:0]           global_register;
  logic                 refuse;
  logic                 buffer_write;
  logic                 buffer_read;
  logic                 nbw_read;
  logic                 handshake;
  logic                 command;
  logic                 global_write;
  logic                 apply_global;
  logic [2:0]           apply_register;
  logic                 cfg_write;
  logic                 cfg_full;
  logic                 ring_command;
  logic                 flip_command;
  logic                 command_refuse;
  logic [31:0]          read_value;
  logic [31:0]          tx_read;
  logic [31:0]          rx_read;

  logic                 irq_enable;
  logic [28:0]          irq_status;
  logic [28:0]          irq_mask;
  logic [28:0]          irq_set;
  logic [63:0]          time_snapshot;
  logic [15:0]          error_count;
  logic                 error_counted;
  logic                 acknowledge_sync;
  logic [8:0]           events_sync;
  logic [8:0]           events_view;
  logic [8:0]           events_last;
  logic                 noc_up_last;
  logic                 noc_down_seen;
  logic [3:0]           noc_resets;
  logic [3:0]           noc_resets_next;

  // clock gates
  logic                 wdata_clock;
  logic                 tx_read_load;
  logic                 tx_read_clock;
  logic                 rx_read_load;
  logic                 rx_read_clock;
  logic                 address_load;
  logic                 address_clock;
  logic                 mask_load;
  logic                 mask_clock;
  logic                 status_load;
  logic                 status_clock;
  logic                 count_load;
  logic                 count_clock;

  // register the address phase inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= 1'b0;
      ready_q <= 1'b0;
      trans_q <= '0;
      write_q <= 1'b0;
      size_q <= '0;
      address_q <= '0;
    end else begin
      select_q <= hsel;
      ready_q <= hready;
      trans_q <= htrans;
      write_q <= hwrite;
      size_q <= hsize;
      address_q <= haddr;
    end
  end

  // sample the write data at the end of the decode cycle
  // The copy is held through the wait states, because commands and configuration are applied two edges later.
  cbn_clock_gate u_wdata_gate (
    .clk    (clk),
    .enable (decode),
    .scan_en(scan_en),
    .gclk   (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    wdata_q <= hwdata;
  end

  // decode the registered address phase
  assign decode = (phase == IDLE) && select_q && ready_q;
  assign transfer = decode && trans_q[1];
  assign register_read = transfer && !write_q && size_q == 3'b010;
  assign is_buffer = address_q[12];
  assign is_rx = address_q[11];
  assign buffer_word = address_q[10:2];
  assign is_global = !address_q[12] && address_q[11:8] == 4'd0;
  assign is_port = !address_q[12] && address_q[11:8] != 4'd0;
  assign port_number = address_q[11:5] - 7'd8;
  assign port_valid = is_port && port_number < 7'(PORTS);
  assign port_register = address_q[4:2];
  assign global_register = address_q[7:2];
  assign port_index = decode ? port_number[PORT_BITS-1:0] : held_port;
  assign nbw_port = port_number[PORT_BITS-1:0];
  assign apply_port = held_port;
  assign apply_data = wdata_q;
  assign global_write = transfer && write_q && size_q == 3'b010 && is_global;

  // classify the access
  always_comb begin
    refuse = 1'b0;
    buffer_write = 1'b0;
    buffer_read = 1'b0;
    nbw_read = 1'b0;
    handshake = 1'b0;
    command = 1'b0;
    if (transfer) begin
      if (size_q != 3'b010) begin
        refuse = 1'b1;
      end else if (is_buffer) begin
        if (!write_q) begin
          buffer_read = 1'b1;
        end else if (is_rx || buffer_blocked) begin
          refuse = 1'b1;
        end else begin
          buffer_write = 1'b1;
        end
      end else if (is_global) begin
        if (global_register == 6'h04 && write_q) begin
          refuse = !noc_up;
          handshake = noc_up;
        end
      end else if (port_valid) begin
        case (port_register)
          3'd0, 3'd4, 3'd5: begin
            command = write_q;
          end
          3'd2: begin
            nbw_read = !write_q;
          end
          3'd6: begin
            refuse = !noc_up;
            handshake = noc_up;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // judge a held command write on its sampled data
  always_comb begin
    cfg_write = 1'b0;
    cfg_full = 1'b0;
    ring_command = 1'b0;
    flip_command = 1'b0;
    command_refuse = 1'b0;
    if (phase == COMMAND) begin
      case (command_kind)
        WRITE_CFG: begin
          if (!port_enable && !port_active) begin
            cfg_write = 1'b1;
            cfg_full = 1'b1;
          end else if (port_enable && !wdata_q[0]) begin
            cfg_write = 1'b1;
          end else begin
            command_refuse = 1'b1;
          end
        end
        WRITE_RING: begin
          if (wdata_q[0]) begin
            // noc_down_seen with NOC_UP at 1 marks the cycle in which NOC_UP first reads 1 after a NoC reset: a
            // release judged there is refused whatever count it carries, since no host can have read the new one
            if (!port_event || (port_send ? ring_full : ring_empty) || !noc_up || noc_down_seen ||
                wdata_q[19:16] != noc_resets) begin
              command_refuse = 1'b1;
            end else begin
              ring_command = 1'b1;
            end
          end
        end
        default: begin
          if (wdata_q[0]) begin
            if (!port_send || port_event || flip_pending || !noc_up) begin
              command_refuse = 1'b1;
            end else begin
              flip_command = 1'b1;
            end
          end
        end
      endcase
    end
  end

  // select register read data
  always_comb begin
    read_value = '0;
    if (is_global) begin
      case (global_register)
        6'h00: read_value = {22'd0, 2'(INDEX), 8'(PORTS)};
        6'h01: read_value = {23'd0, noc_up, 7'd0, irq_enable};
        6'h02: read_value = {3'd0, irq_status};
        6'h03: read_value = {3'd0, irq_mask};
        6'h05: read_value = time_snapshot[31:0];
        6'h06: read_value = time_snapshot[63:32];
        6'h07: read_value = {16'd0, error_count};
        default: read_value = '0;
      endcase
    end else if (port_valid) begin
      case (port_register)
        3'd0: read_value = cfg_word;
        3'd1: read_value = state_word;
        3'd3: read_value = {12'd0, noc_resets_next, ring_word};
        default: read_value = '0;
      endcase
    end
  end

  // capture buffer read data
  // The macro's clock to output leaves no time for the wire to the AHB data register, so each
  // buffer has its own read register beside it and hrdata is loaded a cycle later.
  assign tx_read_load = phase == WAIT2 && wait_kind == READ_TX;
  assign rx_read_load = phase == WAIT2 && wait_kind == READ_RX;

  cbn_clock_gate u_tx_read_gate (
    .clk    (clk),
    .enable (tx_read_load),
    .scan_en(scan_en),
    .gclk   (tx_read_clock)
  );

  always_ff @(posedge tx_read_clock) begin
    tx_read <= tx_dout;
  end

  cbn_clock_gate u_rx_read_gate (
    .clk    (clk),
    .enable (rx_read_load),
    .scan_en(scan_en),
    .gclk   (rx_read_clock)
  );

  always_ff @(posedge rx_read_clock) begin
    rx_read <= rx_dout;
  end

  // sequence the data phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      wait_kind <= READ_TX;
      command_kind <= WRITE_CFG;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      held_port <= '0;
      held_count <= 1'b0;
      time_snapshot <= '0;
      error_counted <= 1'b0;
    end else begin
      error_counted <= 1'b0;
      case (phase)
        IDLE: begin
          // load register read data on the access alone
          // Every other access in this phase leaves read_value at zero, so the data register is loaded without
          // waiting for the refusal checks.
          if (register_read) begin
            hrdata <= read_value;
          end
          if (decode) begin
            held_port <= port_number[PORT_BITS-1:0];
            held_count <= !is_global;
            if (refuse) begin
              phase <= ERROR1;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
              error_counted <= 1'b1;
            end else if (buffer_read || nbw_read) begin
              phase <= WAIT1;
              if (nbw_read) begin
                wait_kind <= READ_NBW;
              end else if (is_rx) begin
                wait_kind <= READ_RX;
              end else begin
                wait_kind <= READ_TX;
              end
              hreadyout <= 1'b0;
            end else if (handshake) begin
              phase <= HANDSHAKE;
              hreadyout <= 1'b0;
            end else if (command) begin
              phase <= COMMAND;
              hreadyout <= 1'b0;
              if (port_register == 3'd0) begin
                command_kind <= WRITE_CFG;
              end else if (port_register == 3'd4) begin
                command_kind <= WRITE_RING;
              end else begin
                command_kind <= WRITE_FLIP;
              end
            end else begin
              phase <= LAST;
              hreadyout <= 1'b1;
            end
          end else begin
            hreadyout <= !hsel;
          end
        end
        WAIT1: begin
          phase <= WAIT2;
        end
        WAIT2: begin
          if (wait_kind == READ_NBW) begin
            phase <= LAST;
            hreadyout <= 1'b1;
            hrdata <= {12'd0, noc_resets_next, nbw_value};
          end else begin
            phase <= WAIT3;
          end
        end
        WAIT3: begin
          phase <= LAST;
          hreadyout <= 1'b1;
          if (wait_kind == READ_RX) begin
            hrdata <= rx_read;
          end else begin
            hrdata <= tx_read;
          end
        end
        HANDSHAKE: begin
          if (!noc_up) begin
            phase <= ERROR1;
            hresp <= 1'b1;
            error_counted <= 1'b1;
          end else if (acknowledge_sync == hs_request) begin
            phase <= LAST;
            hreadyout <= 1'b1;
            if (!held_count) begin
              time_snapshot <= hs_data;
            end else if (!hs_clear) begin
              hrdata <= {8'd0, hs_data[23:0]};
            end
          end
        end
        COMMAND: begin
          if (command_refuse) begin
            phase <= ERROR1;
            hresp <= 1'b1;
            error_counted <= 1'b1;
          end else begin
            phase <= LAST;
            hreadyout <= 1'b1;
          end
        end
        ERROR1: begin
          phase <= LAST;
          hreadyout <= 1'b1;
        end
        default: begin
          phase <= IDLE;
          hreadyout <= !hsel;
          hresp <= 1'b0;
          hrdata <= '0;
        end
      endcase
    end
  end

  // apply accepted register writes in the next cycle
  // Port commands are judged in the wait cycle and written at the edge that ends the OKAY cycle, still before
  // the next transfer is decoded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_cfg <= 1'b0;
      apply_cfg_full <= 1'b0;
      apply_ring <= 1'b0;
      apply_flip <= 1'b0;
      apply_global <= 1'b0;
      apply_register <= '0;
    end else begin
      apply_global <= global_write && global_register[5:3] == 3'd0;
      apply_register <= global_register[2:0];
      apply_cfg <= cfg_write;
      apply_cfg_full <= cfg_full;
      apply_ring <= ring_command;
      apply_flip <= flip_command;
    end
  end

  // buffer access registers at port A
  // These registers drive the SRAM pins, so they are reset synchronously.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_men <= 1'b0;
      tx_wen <= 1'b0;
      tx_ren <= 1'b0;
      rx_men <= 1'b0;
      rx_ren <= 1'b0;
    end else begin
      tx_men <= (buffer_read && !is_rx) || buffer_write;
      tx_wen <= buffer_write;
      tx_ren <= buffer_read && !is_rx;
      rx_men <= buffer_read && is_rx;
      rx_ren <= buffer_read && is_rx;
    end
  end

  // The synchronous reset is part of the address load.
  assign address_load = !rst_n || buffer_read || buffer_write;

  cbn_clock_gate u_address_gate (
    .clk    (clk),
    .enable (address_load),
    .scan_en(scan_en),
    .gclk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (!rst_n) begin
      tx_addr <= '0;
      rx_addr <= '0;
    end else begin
      tx_addr <= buffer_word;
      rx_addr <= buffer_word;
    end
  end

  assign tx_din = wdata_q;

  // handshake request to the NoC side
  // The request fields stay stable until the acknowledge has returned. The toggle is crossing state and is
  // held at reset while the NoC domain is down.
  cbn_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (hs_acknowledge),
    .q    (acknowledge_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_request <= 1'b0;
      hs_time <= 1'b0;
      hs_port <= '0;
      hs_clear <= 1'b0;
    end else if (!noc_up) begin
      hs_request <= 1'b0;
    end else if (handshake) begin
      hs_request <= !hs_request;
      hs_time <= is_global;
      hs_port <= port_number[PORT_BITS-1:0];
      hs_clear <= write_q;
    end
  end

  // error events from the NoC side
  cbn_sync #(
    .WIDTH(9)
  ) u_events_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({overflow_events, short_events, length_events}),
    .q    (events_sync)
  );

  assign events_view = noc_up ? events_sync : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_last <= '0;
      noc_up_last <= 1'b0;
    end else begin
      events_last <= events_view;
      noc_up_last <= noc_up;
    end
  end

  // count NoC reset releases seen here
  // A rise is counted only after a fall was seen, because the first rise after a host reset is no release.
  // The count still holds its old value during a NoC reset, where ring commands are refused on NOC_UP.
  // Reads return the register's next-state value, so that the new count shows in the cycle in which NOC_UP
  // first reads 1, together with NOC_UP (interface specification, "The rise of NOC_UP").
  assign noc_resets_next = (!noc_up_last && noc_up && noc_down_seen) ? noc_resets + 4'd1 : noc_resets;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noc_down_seen <= 1'b0;
      noc_resets <= '0;
    end else if (noc_up_last && !noc_up) begin
      noc_down_seen <= 1'b1;
    end else if (!noc_up_last && noc_up && noc_down_seen) begin
      noc_down_seen <= 1'b0;
      noc_resets <= noc_resets + 4'd1;
    end
  end

  // interrupt status, mask and output
  always_comb begin
    irq_set = '0;
    irq_set[PORTS-1:0] = rx_event;
    irq_set[24] = noc_up && events_view[2:0] != events_last[2:0];
    irq_set[25] = noc_up && events_view[5:3] != events_last[5:3];
    irq_set[26] = noc_up && events_view[8:6] != events_last[8:6];
    irq_set[27] = flip_done;
    irq_set[28] = noc_up_last && !noc_up;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
      irq <= 1'b0;
    end else begin
      if (apply_global && apply_register == 3'h1) begin
        irq_enable <= wdata_q[0];
      end
      irq <= irq_enable && |(irq_status & irq_mask);
    end
  end

  // interrupt mask
  assign mask_load = apply_global && apply_register == 3'h3;

  cbn_clock_gate u_mask_gate (
    .clk    (clk),
    .enable (mask_load),
    .scan_en(scan_en),
    .gclk   (mask_clock)
  );

  always_ff @(posedge mask_clock or negedge rst_n) begin
    if (!rst_n) begin
      irq_mask <= '0;
    end else begin
      irq_mask <= wdata_q[28:0];
    end
  end

  // The status changes only on a new event or a write of STATUS.
  assign status_load = |irq_set || (apply_global && apply_register == 3'h2);

  cbn_clock_gate u_status_gate (
    .clk    (clk),
    .enable (status_load),
    .scan_en(scan_en),
    .gclk   (status_clock)
  );

  always_ff @(posedge status_clock or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      logic [28:0] clear;
      clear = '0;
      if (apply_global && apply_register == 3'h2) begin
        clear = wdata_q[28:0];
      end
      irq_status <= (irq_status & ~clear) | irq_set;
    end
  end

  // count refused accesses
  assign count_load = error_counted || (apply_global && apply_register == 3'h7);

  cbn_clock_gate u_count_gate (
    .clk    (clk),
    .enable (count_load),
    .scan_en(scan_en),
    .gclk   (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
    end else begin
      logic [15:0] base;
      base = error_count;
      if (apply_global && apply_register == 3'h7) begin
        base = '0;
      end
      if (error_counted && base != 16'hFFFF) begin
        base = base + 16'd1;
      end
      error_count <= base;
    end
  end

endmodule
