// Matcher package

package stm_pkg;

  // Size the left-pixel group searched per lane pass
  localparam int GROUP_SIZE = 8;

  // Row and line geometry
  localparam int ROW_PIXELS = 1024;
  localparam int LINE_CYCLES = 1152;
  localparam int LANES = 4;
  localparam int WINDOW = 128;
  localparam int MAX_OFFSET = ROW_PIXELS - WINDOW;

  // Derive group counts
  localparam int GROUP_BEATS = (GROUP_SIZE + 1) / 2;
  localparam int LINE_GROUPS = (ROW_PIXELS + GROUP_SIZE - 1) / GROUP_SIZE;

  // Pixel word fields
  localparam int TIME_BITS = 20;
  localparam int AMPLITUDE_LSB = 20;
  localparam int AMPLITUDE_BITS = 8;
  localparam int FLAGS_LSB = 28;
  localparam int VALID_FLAG = 28;

  // Result word fields
  localparam int RESULT_FRACTION_LSB = 10;
  localparam int RESULT_AMPLITUDE_LSB = 16;
  localparam int RESULT_GRADE_LSB = 24;
  localparam int RESULT_FLAGS_LSB = 26;
  localparam int RESULT_MATCH = 31;
  localparam logic [31:0] OVERRUN_RESULT = 32'h4000_0000;

endpackage
