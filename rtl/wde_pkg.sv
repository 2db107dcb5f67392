package wde_pkg;

  // sizing
  localparam int SLOTS = 16;
  localparam int SLOT_W = $clog2(SLOTS);

  // data buffer, 2,048 lines of 32 bytes in eight banks
  localparam int LINES = 2048;
  localparam int LINE_W = $clog2(LINES);
  localparam int BANKS = 8;
  localparam int REGION_LINES = ((LINES / SLOTS) / 16) * 16;
  localparam int FRAME_LINES = 64;
  localparam int FRAME_BYTES = 2048;

  // host reads wait in a paced queue where a region holds one frame
  localparam bit READ_PACE = REGION_LINES == FRAME_LINES;
  localparam int READ_QUEUE = 4;

  // per-slot frame byte counters, enough for every frame that the region window can hold
  localparam int FRAME_COUNTERS = (REGION_LINES + 126) / 64 <= 2 ? 2 : 4;
  localparam int FRAME_COUNTER_W = $clog2(FRAME_COUNTERS);

  // exchanges, tags, descriptors
  localparam int XIDS = 1024;
  localparam int XID_W = 10;
  localparam int TAGS = 256;
  localparam int TAG_W = 8;
  localparam int DESCS_PER_SLOT = 32;

  // clk cycles of the init sweep and of the drain after rst_n
  localparam int SWEEP_CYCLES = 256;
  localparam int DRAIN_CYCLES = 8192;

  // frame read, from buffer_read_valid to buffer_read_data
  localparam int BUFFER_READ_LATENCY = 6;

endpackage
