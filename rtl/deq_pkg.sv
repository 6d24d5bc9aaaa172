// Sizes, formats and configuration of the equalizer node.
package deq_pkg;

  // SIZING
  parameter int MAC_COLUMNS = 4;

  // SHAPES
  parameter int ANTENNAS = 4;
  parameter int LAYERS = 8;
  parameter int TONES_PER_GROUP = 48;
  parameter int MAX_GROUPS = 64;
  parameter int GRAM_ENTRIES = 36;
  parameter int GRAM_BANKS = 9;
  parameter int GRAM_BEATS = 18;
  parameter int INVERSE_BEATS = 9;

  // ROLES
  typedef enum logic [1:0] {
    ROLE_MIDDLE = 2'd0,
    ROLE_HEAD   = 2'd1,
    ROLE_TAIL   = 2'd2,
    ROLE_SINGLE = 2'd3
  } role_t;

  // CHAIN PACKET KINDS (tuser[1:0])
  typedef enum logic [1:0] {
    KIND_GRAM    = 2'd0,
    KIND_INVERSE = 2'd1,
    KIND_DATA    = 2'd2
  } kind_t;

  // PHASES
  typedef enum logic [1:0] {
    PHASE_IDLE   = 2'd0,
    PHASE_PILOT  = 2'd1,
    PHASE_FILTER = 2'd2,
    PHASE_DATA   = 2'd3
  } phase_t;

  // COMMITTED CONFIGURATION
  typedef struct packed {
    logic [1:0]  role;
    logic [6:0]  groups;
    logic [3:0]  symbols;
    logic [31:0] noise_var;
    logic [31:0] pivot_floor;
    logic [3:0]  filter_shift;
    logic [3:0]  data_shift;
  } cfg_t;

  parameter cfg_t CFG_RESET = '{
    role:         2'd0,
    groups:       7'd64,
    symbols:      4'd13,
    noise_var:    32'd0,
    pivot_floor:  32'd0,
    filter_shift: 4'd10,
    data_shift:   4'd10
  };

  function automatic logic is_tail(input logic [1:0] role);
    return role[1];
  endfunction

  function automatic logic is_head(input logic [1:0] role);
    return role[0];
  endfunction

endpackage
