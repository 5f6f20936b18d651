// Cloudbank-NOC register map for the testbench
package cbn_tb_map_pkg;

  // host global registers, word addresses
  localparam int unsigned HOST_INFO = 'h000 >> 2;
  localparam int unsigned HOST_CTRL = 'h004 >> 2;
  localparam int unsigned HOST_IRQ_STATUS = 'h008 >> 2;
  localparam int unsigned HOST_IRQ_MASK = 'h00C >> 2;
  localparam int unsigned HOST_TIME_SNAP = 'h010 >> 2;
  localparam int unsigned HOST_TIME_LO = 'h014 >> 2;
  localparam int unsigned HOST_TIME_HI = 'h018 >> 2;
  localparam int unsigned HOST_ERR_COUNT = 'h01C >> 2;

  // host per-port registers
  localparam int unsigned PORT_CFG = 0;
  localparam int unsigned PORT_STATE = 1;
  localparam int unsigned PORT_NBW = 2;
  localparam int unsigned PORT_RING = 3;
  localparam int unsigned PORT_RING_CMD = 4;
  localparam int unsigned PORT_FLIP = 5;
  localparam int unsigned PORT_COUNT = 6;

  function automatic int unsigned host_port(int p, int unsigned register);
    return (('h100 + 'h20 * p) >> 2) + register;
  endfunction

  function automatic int unsigned host_tx(int word);
    return ('h1000 >> 2) + (word % 512);
  endfunction

  function automatic int unsigned host_rx(int word);
    return ('h1800 >> 2) + (word % 512);
  endfunction

  function automatic int unsigned cfg_word(bit enable, bit dir, bit kind, int depth_log2, int base, int length);
    int unsigned w;
    w = 0;
    w[0] = enable;
    w[1] = dir;
    w[2] = kind;
    w[6:4] = 3'(depth_log2);
    w[16:8] = 9'(base);
    w[28:20] = 9'(length);
    return w;
  endfunction

  // APB registers, word addresses
  localparam int unsigned APB_CTRL = 'h000 >> 2;
  localparam int unsigned APB_STATUS = 'h004 >> 2;
  localparam int unsigned APB_CMD = 'h008 >> 2;
  localparam int unsigned APB_SHADOW_K = 'h00C >> 2;
  localparam int unsigned APB_CHECK_RESULT = 'h010 >> 2;
  localparam int unsigned APB_TIME_SNAP = 'h014 >> 2;
  localparam int unsigned APB_TIME_LO = 'h018 >> 2;
  localparam int unsigned APB_TIME_HI = 'h01C >> 2;
  localparam int unsigned APB_TREF_REFUSED = 'h020 >> 2;
  localparam int unsigned APB_TREF_RATE = 'h024 >> 2;
  localparam int unsigned APB_TREF_STATUS = 'h028 >> 2;
  localparam int unsigned APB_GW_COUNT = 'h080 >> 2;
  localparam int unsigned APB_GW_DROP_TIME = 'h084 >> 2;
  localparam int unsigned APB_BR_COUNT = 'h088 >> 2;
  localparam int unsigned APB_BR_DROP_TIME = 'h08C >> 2;

  function automatic int unsigned apb_guard_count(int output_node);
    return ('h040 + 8 * output_node) >> 2;
  endfunction

  function automatic int unsigned apb_guard_time(int output_node);
    return ('h044 + 8 * output_node) >> 2;
  endfunction

  function automatic int unsigned apb_link_count(int link);
    return link == 0 ? APB_GW_COUNT : APB_BR_COUNT;
  endfunction

  function automatic int unsigned apb_link_time(int link);
    return link == 0 ? APB_GW_DROP_TIME : APB_BR_DROP_TIME;
  endfunction

  function automatic int unsigned apb_shadow_lo(int entry);
    return ('h800 + 8 * entry) >> 2;
  endfunction

  function automatic int unsigned apb_shadow_hi(int entry);
    return ('h804 + 8 * entry) >> 2;
  endfunction

  // STATUS fields
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_ACTIVE_BANK = 1;
  localparam int STATUS_SWAP_PENDING = 2;
  localparam int STATUS_CHECK_BUSY = 3;
  localparam int STATUS_CHECK_DONE = 4;
  localparam int STATUS_CHECK_PASS = 5;

  // TREF_STATUS fields
  localparam int TREF_STATUS_OFFSET_BUSY = 0;

  // port STATE fields
  localparam int STATE_ACTIVE = 0;
  localparam int STATE_IN_USE = 1;
  localparam int STATE_FLIP_PENDING = 2;

  // CMD bits
  localparam int unsigned CMD_CHECK_START = 1;
  localparam int unsigned CMD_SWAP_REQUEST = 2;

  // time reference operations
  localparam int TREF_RATE = 0;
  localparam int TREF_OFFSET = 1;
  localparam int TREF_SET = 2;

endpackage
