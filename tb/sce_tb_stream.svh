// West, north and east streams: stimulus patterns, drivers and monitors

// Stimulus patterns, computed alike by tests/gen_cases.py. The first ten bins of bin row 0
// sum to the smallest s18 value and the next ten to the largest. West patterns from
// POSITIVE_PATTERNS on keep I and Q in 0..2047, so that their source grid has a large mean.
localparam int POSITIVE_PATTERNS = 100;

function automatic logic [23:0] west_pixel(int pattern, int x, int y);
  int i;
  int q;
  int span;
  int low;
  if (y < 8 && x < 80) return 24'h800800;
  if (y < 8 && x < 160) return 24'h7FF7FF;
  span = (pattern >= POSITIVE_PATTERNS) ? 2048 : 4096;
  low = (pattern >= POSITIVE_PATTERNS) ? 0 : -2048;
  i = (x * 5 + y * 9 + (x * y) % 61 + pattern * 37) % span + low;
  q = (x * 7 + y * 3 + (x * y) % 53 + pattern * 101) % span + low;
  return {q[11:0], i[11:0]};
endfunction

function automatic logic [23:0] north_pixel(int pattern, int x, int y);
  int i;
  int q;
  i = (x * 13 + y * 7 + (x * y) % 97 + pattern * 59) % 4096 - 2048;
  q = (x * 17 + y * 5 + (x * y) % 89 + pattern * 23) % 4096 - 2048;
  return {q[11:0], i[11:0]};
endfunction

function automatic logic [47:0] north_word(int pattern, int t);
  int first;
  first = 2 * t;
  return {north_pixel(pattern, (first + 1) % WIDTH, (first + 1) / WIDTH),
          north_pixel(pattern, first % WIDTH, first / WIDTH)};
endfunction

// West source state
localparam int DEFECT_NONE = 0;
localparam int DEFECT_MISSING_EOL = 1;
localparam int DEFECT_EXTRA_EOL = 2;
localparam int DEFECT_EARLY_SOF = 3;

bit     west_active = 1'b0;
int     west_pattern = 0;
int     west_index = 0;
int     west_end = 0;
int     west_defect = DEFECT_NONE;
int     west_defect_index = 0;
int     west_next_pattern = 0;
int     west_gap_percent = 0;
longint west_taken = 0;

// North source state; a frame is a descriptor in north_frames
localparam int CHECK_PASS = 0;
localparam int CHECK_TABLE_A = 1;
localparam int CHECK_TABLE_B = 2;
localparam int CHECK_NONE = 3;

typedef struct {
  int pattern;
  int check;
  int first;
  int last;
} north_frame_t;

north_frame_t north_frames[$];
bit     north_active = 1'b0;
int     north_t = 0;
int     north_pause_at = -1;
int     north_gap_percent = 0;
longint north_taken = 0;
int     north_frames_done = 0;

// East sink and its expected words
typedef struct {
  logic [47:0] data;
  bit          check;
  int          frame;
  int          index;
} east_expect_t;

east_expect_t east_expect[$];
int     east_ready_percent = 100;
longint east_taken = 0;
bit          east_capture = 1'b0;
logic [47:0] east_captured[$];

logic [47:0] east_table [0:2*TRANSFERS-1];

// Output checks start once the first reset has acted
bit judge_core = 1'b0;
int release_edges = 0;

always @(negedge rst_n) release_edges = 0;

always @(posedge clk) begin
  north_frame_t frame;
  east_expect_t expected;
  int x;
  int y;

  cycle = cycle + 1;
  if (rst_n) release_edges = release_edges + 1;

  // Reset gating and west_ready
  if (judge_core) begin
    if ($isunknown({west_ready, north_ready, east_valid}))
      fail("west_ready, north_ready or east_valid is unknown");
    if (!rst_n && (west_ready || north_ready || east_valid))
      fail($sformatf("ready or valid high while rst_n is asserted (west_ready %b north_ready %b east_valid %b)",
                     west_ready, north_ready, east_valid));
    if (rst_n && release_edges >= 3 && !west_ready)
      fail($sformatf("west_ready low at the clk edge %0d after rst_n was released", release_edges));
  end

  // West transfer
  if (west_valid && west_ready) begin
    west_taken = west_taken + 1;
    west_index = west_index + 1;
    if (west_index >= west_end) west_active = 1'b0;
  end

  // North transfer and the east word it must give
  if (north_valid && north_ready) begin
    if (north_frames.size() == 0) fail("north transfer taken with no north frame queued");
    frame = north_frames[0];
    expected.frame = north_frames_done;
    expected.index = north_t;
    expected.check = 1'b0;
    expected.data = north_data;
    if (frame.check == CHECK_PASS) begin
      expected.check = 1'b1;
    end else if (frame.check != CHECK_NONE && north_t >= frame.first && north_t <= frame.last) begin
      expected.check = 1'b1;
      expected.data = east_table[(frame.check == CHECK_TABLE_A ? 0 : TRANSFERS) + north_t];
    end
    east_expect.push_back(expected);
    north_taken = north_taken + 1;
    north_t = north_t + 1;
    if (north_t == TRANSFERS) begin
      void'(north_frames.pop_front());
      north_frames_done = north_frames_done + 1;
      north_t = 0;
    end
  end

  // East transfer
  if (east_valid && east_ready) begin
    if (east_expect.size() == 0) fail("east transfer with no north transfer outstanding");
    expected = east_expect.pop_front();
    if (east_capture) east_captured.push_back(east_data);
    if (expected.check && east_data !== expected.data)
      fail($sformatf("east word of north frame %0d transfer %0d (pixels %0d, %0d): expected %012h, got %012h",
                     expected.frame, expected.index, 2 * expected.index, 2 * expected.index + 1,
                     expected.data, east_data));
    east_taken = east_taken + 1;
  end

  // Next west pixel; a pixel not yet taken stays on the port
  if (west_valid && !west_ready && west_active) begin
    west_valid <= 1'b1;
  end else if (west_active && $urandom_range(99) >= west_gap_percent) begin
    if (west_defect == DEFECT_EARLY_SOF && west_index == west_defect_index) begin
      west_pattern = west_next_pattern;
      west_index = 0;
      west_end = PIXELS;
      west_defect = DEFECT_NONE;
    end
    x = west_index % WIDTH;
    y = west_index / WIDTH;
    west_valid <= 1'b1;
    west_data <= west_pixel(west_pattern, x, y);
    west_sof <= (west_index == 0);
    west_eol <= (x == WIDTH - 1);
    if (west_defect == DEFECT_MISSING_EOL && west_index == west_defect_index) west_eol <= 1'b0;
    if (west_defect == DEFECT_EXTRA_EOL && west_index == west_defect_index) west_eol <= 1'b1;
  end else begin
    west_valid <= 1'b0;
    west_sof <= 1'b0;
    west_eol <= 1'b0;
  end

  // Next north transfer
  if (north_valid && !north_ready && north_active) begin
    north_valid <= 1'b1;
  end else if (north_active && north_frames.size() != 0 && (north_pause_at < 0 || north_t < north_pause_at) &&
               $urandom_range(99) >= north_gap_percent) begin
    north_valid <= 1'b1;
    north_data <= north_word(north_frames[0].pattern, north_t);
  end else begin
    north_valid <= 1'b0;
  end

  east_ready <= ($urandom_range(99) < east_ready_percent);
end

// West frames; a defect changes one pixel, and an early west_sof starts a whole new frame
task automatic west_start(int pattern, int last = PIXELS, int defect = DEFECT_NONE,
                          int defect_index = 0, int next_pattern = 0);
  if (west_active) fail("west_start while a west frame is still being sent");
  west_pattern = pattern;
  west_index = 0;
  west_end = last;
  west_defect = defect;
  west_defect_index = defect_index;
  west_next_pattern = next_pattern;
  west_active = 1'b1;
endtask

// Waits poll on clock edges: a wait() on an expression costs the simulator a trigger at every call site
task automatic west_wait_done();
  while (west_active) @(posedge clk);
endtask

task automatic west_wait_pixels(longint count);
  longint start;
  start = west_taken;
  while (west_taken < start + count) @(posedge clk);
endtask

// North frames
task automatic north_queue(int pattern, int check = CHECK_PASS, int first = 0, int last = TRANSFERS - 1);
  north_frame_t frame;
  frame.pattern = pattern;
  frame.check = check;
  frame.first = first;
  frame.last = last;
  north_frames.push_back(frame);
  north_active = 1'b1;
endtask

task automatic north_wait_frames(int count);
  while (north_frames_done < count) @(posedge clk);
endtask

task automatic north_wait_transfers(longint count);
  longint start;
  start = north_taken;
  while (north_taken < start + count) @(posedge clk);
endtask

// No north transfer after the one on the port
task automatic north_pause();
  north_pause_at = north_t + 1;
endtask

// Every east word for the north transfers so far has arrived
task automatic east_wait_drained();
  int guard;
  guard = 0;
  while (east_expect.size() != 0) begin
    @(posedge clk);
    guard = guard + 1;
    if (guard > 100000) fail($sformatf("%0d east words missing", east_expect.size()));
  end
endtask

// North frame that must not start: north_ready stays low with valid pending
task automatic north_expect_stall(int cycles, string why);
  longint start;
  start = north_taken;
  wait_cycles(cycles);
  if (north_taken != start) fail($sformatf("north transfer taken although %s", why));
  if (!north_valid) fail("north stall check without a pending north transfer");
endtask

// Core reset drops every transfer in flight
task automatic streams_stop();
  west_active = 1'b0;
  north_active = 1'b0;
  north_frames.delete();
  north_t = 0;
  north_pause_at = -1;
  east_expect.delete();
endtask

// East tables: A at 0, B at TRANSFERS
task automatic load_east_table(string name, int count, int check);
  string path;
  int base;
  path = {CASES, name};
  base = (check == CHECK_TABLE_A) ? 0 : TRANSFERS;
  for (int i = 0; i < TRANSFERS; i++) east_table[base + i] = '1;
  $readmemh(path, east_table, base);
  if (east_table[base + count - 1] === '1 || east_table[base] === '1)
    fail($sformatf("case file %s is missing or short", path));
endtask
