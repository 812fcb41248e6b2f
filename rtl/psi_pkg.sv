// Block-wide constants

package psi_pkg;

  // Rule slices, set by trial synthesis
  localparam int RULES = 4;

  // Cycles from the sample-word edge to the rule_hit edge
  localparam int HIT_LATENCY = 10;

  // Host packet types
  localparam logic [3:0] PACKET_WRITE = 4'h1;
  localparam logic [3:0] PACKET_READ = 4'h2;
  localparam logic [3:0] PACKET_ARM = 4'h3;
  localparam logic [3:0] PACKET_QUERY = 4'h4;
  localparam logic [3:0] PACKET_SEGMENT = 4'h5;
  localparam logic [3:0] PACKET_TRAILER = 4'h8;
  localparam logic [3:0] PACKET_ACK = 4'h9;
  localparam logic [3:0] PACKET_DATA = 4'hA;
  localparam logic [3:0] PACKET_ARMED = 4'hB;
  localparam logic [3:0] PACKET_HEADER = 4'hC;
  localparam logic [3:0] PACKET_ERROR = 4'hF;

  // ERROR codes
  localparam logic [23:0] ERROR_RESET = 24'd1;
  localparam logic [23:0] ERROR_COMMAND = 24'd2;
  localparam logic [23:0] ERROR_ADDRESS = 24'd3;

  // ID register, plus RULES
  localparam logic [31:0] ID_BASE = 32'h5053_4900;

endpackage
