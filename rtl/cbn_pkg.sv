// Cloudbank-NOC shared types
package cbn_pkg;

  // node numbering on the crossbar
  localparam int NODES = 6;
  localparam int NODE_GW = 4;
  localparam int NODE_BR = 5;

  // register stages from the time register to every reader
  localparam int TIME_STAGES = 5;

  // schedule entry fields
  localparam int INSTANT_BITS = 20;
  localparam int LENGTH_BITS = 12;
  localparam int NODE_BITS = 3;
  localparam int PORT_BITS = 5;

  // slot command to a source, registered by the dispatcher at E0-5
  typedef struct packed {
    logic                   valid;
    logic [PORT_BITS-1:0]   port;
    logic [LENGTH_BITS-1:0] length;
  } src_cmd_t;

  // slot command to a destination's crossbar slice and guardian, registered at E0-5
  typedef struct packed {
    logic                   valid;
    logic [NODE_BITS-1:0]   src;
    logic [PORT_BITS-1:0]   port;
    logic [LENGTH_BITS-1:0] length;
  } dst_cmd_t;

  // source bus word, driven by the source link register from E0 on
  typedef struct packed {
    logic        valid;
    logic [31:0] data;
  } bus_word_t;

  // guardian output to a destination, registered at E0+3
  // first and last mark the window's first and last cycle whether or not a word passed;
  // port and length hold for the whole window
  typedef struct packed {
    logic                   valid;
    logic [31:0]            data;
    logic                   first;
    logic                   last;
    logic [PORT_BITS-1:0]   port;
    logic [LENGTH_BITS-1:0] length;
  } dst_word_t;

endpackage
