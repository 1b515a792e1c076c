// Sizes shared by the iprx units.
package iprx_pkg;

  // STORE GEOMETRY
  localparam int MEDIA_SLOTS      = 68;
  localparam int FEC_SLOTS        = 32;
  localparam int MEDIA_SLOT_WORDS = 180;
  localparam int FEC_SLOT_WORDS   = 192;
  localparam int MEDIA_WORDS      = 175;   // words a media copy fills, from the UDP length on
  localparam int FEC_WORDS        = 177;
  localparam int MEDIA_BANKS      = 6;
  localparam int FEC_BANKS        = 3;
  localparam int MEDIA_ROWS_SLOT  = 30;    // rows of one media slot in each bank
  localparam int FEC_ROWS_SLOT    = 64;

  // SLOT LAYOUT
  localparam int PAYLOAD_FIRST    = 3;     // first payload word of a media slot
  localparam int PAYLOAD_WORDS    = 172;
  localparam int FEC_OFFSET       = 2;     // FEC word w + 2 protects media word w, for w >= 2

  // WINDOW
  localparam int WINDOW           = 128;

endpackage
