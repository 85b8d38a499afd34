// Sizes and field positions shared by the ring stops and the egress.
package rri_pkg;

  // RING SIZE
  parameter int LANES = 4;              // lanes per direction, accepted 2 to 4
  parameter int DIRECTIONS = 2;
  parameter int STOPS = 4;

  // REPLY AND SLOT
  parameter int REPLY_BITS = 320;
  parameter int DIRECTION_BIT = 288;    // header bit 0 picks the D2D port
  parameter int OWNER_BITS = 2;

  // MEMORIES
  parameter int BANK_DEPTH = 128;
  parameter int ADDRESS_BITS = 7;
  parameter int MACRO_BITS = 64;
  parameter int MACROS_PER_BANK = 5;

  // D2D PORT
  parameter int D2D_CREDITS = 16;       // receiver credits a lane at reset
  parameter int LOOP_CYCLES = 12;       // registers in one lane's loop

  // REGISTER RING
  parameter int RR_BITS = 16;

endpackage
