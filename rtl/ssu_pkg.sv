// Shared sizes of the scatter store unit
package ssu_pkg;

  // Micro-op
  localparam int SLOTS = 16;
  localparam int SLOT_BITS = 32;
  localparam int AGE_BITS = 8;

  // Addresses
  localparam int VA_BITS = 48;
  localparam int VPN_BITS = 36;
  localparam int PPN_BITS = 32;
  localparam int LINE_BITS = 38;
  localparam int LINE_BYTES = 64;

  // Write buffer
  localparam int CREDITS = 32;
  localparam int CREDIT_RESERVE = 8;

  // Slots compared per matrix pass (8 to 16)
  localparam int MATRIX_SLOTS = 16;

endpackage
