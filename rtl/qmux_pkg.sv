// Quetzal-MUX constants

package qmux_pkg;

  // buffer geometry
  localparam int WORD_BYTES = 16;
  localparam int BANKS = 8;
  localparam int ROWS = 256;
  localparam int LIST_ENTRIES = 512;

  // lane flow control
  localparam int BUFFER_BEATS = 12;
  localparam int STEP_DEPTH = 8;
  localparam int CREDIT_STOP = 2;

  // descriptor fields
  localparam int DESC_USER_LSB = 0;
  localparam int DESC_HARQ_LSB = 16;
  localparam int DESC_TBS_LSB = 20;
  localparam int DESC_POINTER_LSB = 38;
  localparam int DESC_LENGTH_LSB = 47;
  localparam int DESC_PRIORITY_LSB = 56;

  // list entry fields
  localparam int ENTRY_ADDR_LSB = 0;
  localparam int ENTRY_LENGTH_LSB = 16;
  localparam int ENTRY_LCID_LSB = 32;
  localparam int ENTRY_CE_BIT = 40;

  localparam logic [5:0] PADDING_LCID = 6'd63;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_LANE_BUSY = 8'h0C;
  localparam logic [7:0] REG_GRANTS = 8'h10;
  localparam logic [7:0] REG_SCRATCH = 8'h14;
  localparam logic [7:0] REG_BLOCKS = 8'h20;
  localparam logic [7:0] REG_TRUNC = 8'h30;
  localparam logic [15:0] ID_CODE = 16'h514D;
  localparam logic [7:0] ID_REVISION = 8'h01;

endpackage
