// Spinebill-RAST second top-level testbench
`timescale 1ns/1ps

module spinebill_rast_second_tb;
  import rast_model_pkg::*;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_BAND_X = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_ERROR = 16'h000C;
  localparam logic [15:0] ADDR_DROP_TABLE = 16'h0010;
  localparam logic [15:0] ADDR_DROP_ACTIVE = 16'h0014;
  localparam logic [15:0] ADDR_DISCARD_BEATS = 16'h0018;
  localparam logic [15:0] ADDR_STALL_CONFLICT = 16'h001C;
  localparam logic [15:0] ADDR_STALL_SLOT = 16'h0020;
  localparam logic [15:0] ADDR_STALL_BUFFER = 16'h0024;
  localparam logic [15:0] ADDR_JOBS_DONE = 16'h0028;
  localparam logic [15:0] ADDR_DIE = 16'h1000;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Error bits
  localparam int ERROR_HALF = 0;
  localparam int ERROR_ROW = 1;
  localparam int ERROR_ACTIVE = 2;
  localparam int ERROR_DISCARD = 3;

  // Dose ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_STALLED = 3;

  // A job is ready to rasterize at most this many cycles after its last beat
  // or after its first beat stops waiting. A row time is checked only where
  // that bound leaves the job ready before the previous one ends.
  localparam int FRONT_LATENCY = 300;

  // Workload targets
  localparam real TARGET_RUNS_PER_ROW = 7.0;
  localparam real TARGET_GPIXEL_PER_S = 7.6;

  typedef struct {
    logic [127:0] data;
    bit           last;
    int           job;
  } beat_t;

  typedef struct {
    logic [127:0] bits;
    longint       lo;
    longint       hi;
  } die_version_t;

  typedef struct {
    longint value;
    longint lo;
    longint hi;
  } band_version_t;

  // Random source for the patterns, apart from the timing streams
  class pattern_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed;
    endfunction

    function longint pick(longint low, longint high);
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return low + longint'(state % longint'(high - low + 1));
    endfunction

    function real pick_real(real low, real high);
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return low + (high - low) * real'(state % 1000003) / 1000003.0;
    endfunction

    function bit chance(int percent);
      return pick(0, 99) < percent;
    endfunction
  endclass

  // One job as the bench sends and checks it
  class bench_job;
    int id;
    int die;
    int tile;
    longint band;
    edge_t edges[$];
    beat_t beats[$];
    rast_job planned;
    logic [127:0] planned_die;
    rast_job candidates[$];
    int candidate_version[$];
    bit alive[$];
    int chosen;
    bit started;
    bit finished;
    bit failed;
    int start_sequence;
    int beats_transferred;
    int dose_beats;
    int mismatch_lines;
    longint t_start;
    longint t_last_edge;
    longint t_first_dose;
    longint t_last_dose;
    realtime ns_last_dose;
    longint ready_low_at_first_dose;
    int columns;
    int model_failures;
    pattern_random rng;

    function new(int id, int die, int tile, longint band, logic [127:0] entry, int columns, pattern_random rng);
      this.id = id;
      this.planned_die = entry;
      this.columns = columns;
      this.rng = rng;
      this.die = die;
      this.tile = tile;
      this.band = band;
      this.chosen = -1;
      this.started = 0;
      this.finished = 0;
      this.failed = 0;
      this.start_sequence = -1;
      this.beats_transferred = 0;
      this.dose_beats = 0;
      this.mismatch_lines = 0;
      this.model_failures = 0;
    endfunction

    // Inverse of the die correction, near enough for placing shapes
    function edge_t local_edge(longint xr0, longint yr0, longint xr1, longint yr1);
      die_entry_t entry;
      real a;
      real b;
      real c;
      real d;
      real determinant;
      real px;
      real py;
      longint xs[2];
      longint ys[2];
      edge_t e;

      entry = die_from_bits(planned_die);
      a = real'(entry.a) / 1048576.0;
      b = real'(entry.b) / 1048576.0;
      c = real'(entry.c) / 1048576.0;
      d = real'(entry.d) / 1048576.0;
      determinant = (1.0 + a) * (1.0 + d) - b * c;
      for (int i = 0; i < 2; i++) begin
        px = real'((i == 0 ? xr0 : xr1) + 16 * band - entry.tx);
        py = real'((i == 0 ? yr0 : yr1) + 1024 * longint'(tile) - entry.ty);
        xs[i] = longint'(((1.0 + d) * px - b * py) / determinant);
        ys[i] = longint'(((1.0 + a) * py - c * px) / determinant);
        if (xs[i] > 8388607)
          xs[i] = 8388607;
        if (xs[i] < -8388608)
          xs[i] = -8388608;
        if (ys[i] > 8388607)
          ys[i] = 8388607;
        if (ys[i] < -8388608)
          ys[i] = -8388608;
      end
      e.x0 = xs[0];
      e.y0 = ys[0];
      e.x1 = xs[1];
      e.y1 = ys[1];
      return e;
    endfunction

    function void add_edge_sixteenths(longint xr0, longint yr0, longint xr1, longint yr1);
      edge_t e;
      e = local_edge(xr0, yr0, xr1, yr1);
      edges.push_back(e);
    endfunction

    function void add_edge_px(real x0, real y0, real x1, real y1);
      add_edge_sixteenths(longint'(16.0 * x0), longint'(16.0 * y0), longint'(16.0 * x1), longint'(16.0 * y1));
    endfunction

    function void add_edge_local(longint x0, longint y0, longint x1, longint y1);
      edge_t e;
      e.x0 = x0;
      e.y0 = y0;
      e.x1 = x1;
      e.y1 = y1;
      edges.push_back(e);
    endfunction

    // Closed polygon; shared vertices convert alike, so it stays closed
    function void add_polygon(real xs[$], real ys[$]);
      for (int i = 0; i < xs.size(); i++)
        add_edge_px(xs[i], ys[i], xs[(i + 1) % xs.size()], ys[(i + 1) % xs.size()]);
    endfunction

    function void add_quad(real x0, real y0, real x1, real y1, real x2, real y2, real x3, real y3);
      real xs[$];
      real ys[$];
      xs = '{x0, x1, x2, x3};
      ys = '{y0, y1, y2, y3};
      add_polygon(xs, ys);
    endfunction

    function void add_rect(real x0, real y0, real x1, real y1);
      real xs[$];
      real ys[$];
      xs = '{x0, x1, x1, x0};
      ys = '{y0, y0, y1, y1};
      add_polygon(xs, ys);
    endfunction

    function void add_rotated_rect(real cx, real cy, real width, real height, real degrees);
      real xs[$];
      real ys[$];
      real cosine;
      real sine;
      real u;
      real v;
      cosine = $cos(degrees * 3.14159265358979 / 180.0);
      sine = $sin(degrees * 3.14159265358979 / 180.0);
      for (int i = 0; i < 4; i++) begin
        u = (i == 1 || i == 2) ? width / 2.0 : -width / 2.0;
        v = (i >= 2) ? height / 2.0 : -height / 2.0;
        xs.push_back(cx + u * cosine - v * sine);
        ys.push_back(cy + u * sine + v * cosine);
      end
      add_polygon(xs, ys);
    endfunction

    // Trace through the whole tile. Its ends lie outside the tile and
    // change no sample, so only the two long sides are sent.
    function void add_trace(real x, real width, real slant);
      add_edge_px(x + width, -3.0, x + width + slant, 67.0);
      add_edge_px(x + slant, 67.0, x, -3.0);
    endfunction

    // Model of the job for the entry and band it is planned with. The entry
    // goes through a variable because Verilator 5.046 passes a struct that a
    // function returns as a constructor argument as all zeros.
    function void plan();
      die_entry_t entry;
      entry = die_from_bits(planned_die);
      planned = new(columns, band, tile, entry);
      foreach (edges[i])
        planned.add_edge(edges[i]);
      planned.compute();
      if (planned.model_errors != 0)
        model_failures++;
    endfunction

    // Shuffle the edges, which may come in any order
    function void shuffle_edges();
      edge_t swap;
      int other;
      for (int i = edges.size() - 1; i > 0; i--) begin
        other = int'(rng.pick(0, i));
        swap = edges[i];
        edges[i] = edges[other];
        edges[other] = swap;
      end
    endfunction

    // Turn the job into beats. With noise, the fields that only the first beat
    // carries, the reserved bits and inner start bits are random, and empty
    // beats carry random vertices.
    function void build_beats(int empty_beats, bit noise);
      int slots;
      int edge_index;
      bit empty_at[$];
      beat_t beat;
      edge_t e;
      bit empty;
      int place;

      slots = edges.size() + empty_beats;
      if (slots == 0) begin
        slots = 1;
        empty_beats = 1;
      end
      for (int i = 0; i < edges.size(); i++)
        empty_at.push_back(0);
      for (int i = 0; i < empty_beats; i++) begin
        place = int'(rng.pick(0, empty_at.size()));
        empty_at.insert(place, 1);
      end

      edge_index = 0;
      beats.delete();
      for (int i = 0; i < slots; i++) begin
        empty = empty_at[i];
        if (empty) begin
          e.x0 = rng.pick(-8388608, 8388607);
          e.y0 = rng.pick(-8388608, 8388607);
          e.x1 = rng.pick(-8388608, 8388607);
          e.y1 = rng.pick(-8388608, 8388607);
        end else begin
          e = edges[edge_index];
          edge_index++;
        end
        if (i == 0) begin
          beat.data = edge_beat(e, die, tile, empty, 1'b1);
        end else if (noise) begin
          beat.data = edge_beat(e, int'(rng.pick(0, 255)), int'(rng.pick(0, 65535)), empty, rng.chance(20));
        end else begin
          beat.data = edge_beat(e, die, tile, empty, 1'b0);
        end
        if (noise)
          beat.data[127:122] = 6'(rng.pick(0, 63));
        beat.last = i == slots - 1;
        beat.job = id;
        beats.push_back(beat);
      end
    endfunction

    // Random edges around the band and tile
    function void add_random_edges(int count);
      real x0;
      real y0;
      real x1;
      real y1;
      real xs[$];
      real ys[$];
      int kind;
      int i;
      i = 0;
      while (i < count) begin
        kind = int'(rng.pick(0, 9));
        x0 = rng.pick_real(-40.0, real'(columns) + 40.0);
        y0 = rng.pick_real(-8.0, 72.0);
        if (kind <= 3) begin
          x1 = rng.pick_real(-40.0, real'(columns) + 40.0);
          y1 = rng.pick_real(-8.0, 72.0);
          add_edge_px(x0, y0, x1, y1);
          i++;
        end else if (kind == 4) begin
          x1 = x0 + rng.pick_real(-2000.0, 2000.0);
          y1 = y0 + rng.pick_real(-20.0, 20.0);
          add_edge_px(x0, y0, x1, y1);
          i++;
        end else if (kind == 5) begin
          add_edge_px(x0, y0, x0 + rng.pick_real(-1.0, 1.0), y0 + rng.pick_real(-1.0, 1.0));
          i++;
        end else if (kind == 6) begin
          add_edge_px(x0, y0, x0, rng.pick_real(-8.0, 72.0));
          i++;
        end else begin
          xs = '{x0, x0 + rng.pick_real(-30.0, 30.0), x0 + rng.pick_real(-30.0, 30.0)};
          ys = '{y0, y0 + rng.pick_real(-30.0, 30.0), y0 + rng.pick_real(-30.0, 30.0)};
          add_polygon(xs, ys);
          i += 3;
        end
      end
    endfunction

    // Short edges, each a run or two, crowded into a few rows
    function void add_short_edges(int count, int first_row, int rows);
      real x;
      real y;
      for (int i = 0; i < count; i++) begin
        x = rng.pick_real(1.0, real'(columns) - 3.0);
        y = real'(first_row) + rng.pick_real(0.0, real'(rows) - 0.5);
        add_edge_px(x, y, x + rng.pick_real(-2.0, 2.0), y + rng.pick_real(0.2, 1.5));
      end
    endfunction

    // Realistic shapes: traces, pads and vias inside the band
    function void add_pad();
      real width;
      real height;
      width = rng.pick_real(4.0, 12.0);
      height = rng.pick_real(6.0, 24.0);
      add_rotated_rect(rng.pick_real(8.0 + width, real'(columns) - 2.0), rng.pick_real(-4.0, 68.0),
                       width, height, rng.pick_real(-35.0, 35.0));
    endfunction

    function void add_via();
      real x;
      real y;
      real size;
      x = rng.pick_real(8.0, real'(columns) - 4.0);
      y = rng.pick_real(-2.0, 64.0);
      size = rng.pick_real(2.0, 4.0);
      add_rect(x, y, x + size, y + size);
    endfunction

    // Shapes whose fill differs between the rules
    function void add_rule_shapes();
      real xs[$];
      real ys[$];
      real k;
      k = real'(columns) / 64.0;

      // Overlapping pads, same orientation
      add_rect(k * 4.0, 4.0, k * 24.0, 20.0);
      add_rect(k * 14.0, 10.0, k * 34.0, 28.0);

      // Square with a hole, and one with a same-way inner square
      add_rect(k * 38.0, 4.0, k * 60.0, 26.0);
      xs = '{k * 44.0, k * 44.0, k * 54.0, k * 54.0};
      ys = '{10.0, 20.0, 20.0, 10.0};
      add_polygon(xs, ys);
      add_rect(k * 4.0, 32.0, k * 26.0, 54.0);
      add_rect(k * 10.0, 38.0, k * 20.0, 48.0);

      // Pentagram
      xs = '{k * 45.0, k * 51.5, k * 34.5, k * 55.5, k * 38.5};
      ys = '{30.0, 50.0, 37.5, 37.5, 50.0};
      add_polygon(xs, ys);

      // Stacks of 32 and 33 squares inside one row each, so the 5-bit
      // counts wrap to 0 and 1
      for (int i = 0; i < 32; i++)
        add_rect(k * 30.0, 40.1, k * 36.0, 40.9);
      for (int i = 0; i < 33; i++)
        add_rect(k * 40.0, 43.1, k * 50.0, 43.9);

      // Trace across everything
      add_quad(k * 2.0, 60.0, k * 6.0, 62.0, k * 62.0, 2.0, k * 58.0, 0.0);
    endfunction
  endclass

  // Run settings
  real period_ns = 1.0;
  string test_name = "";
  int unsigned seed = 1;
  int columns = 64;
  int beats_per_row = 2;
  int errors = 0;
  longint watchdog_cycles = 150000;
  longint cycle = 0;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  wire cfg_clk_out;
  logic [127:0] edge_tdata = '0;
  logic edge_tvalid = 1'b0;
  logic edge_tlast = 1'b0;
  wire edge_tready;
  wire [127:0] dose_tdata;
  wire dose_tvalid;
  wire dose_tlast;
  logic dose_tready = 1'b0;
  logic [15:0] csr_awaddr = '0;
  logic csr_awvalid = 1'b0;
  wire csr_awready;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_wvalid = 1'b0;
  wire csr_wready;
  wire [1:0] csr_bresp;
  wire csr_bvalid;
  logic csr_bready = 1'b0;
  logic [15:0] csr_araddr = '0;
  logic csr_arvalid = 1'b0;
  wire csr_arready;
  wire [31:0] csr_rdata;
  wire [1:0] csr_rresp;
  wire csr_rvalid;
  logic csr_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  spinebill_rast dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_clk_out   (cfg_clk_out),
    .edge_tdata    (edge_tdata),
    .edge_tvalid   (edge_tvalid),
    .edge_tlast    (edge_tlast),
    .edge_tready   (edge_tready),
    .dose_tdata    (dose_tdata),
    .dose_tvalid   (dose_tvalid),
    .dose_tlast    (dose_tlast),
    .dose_tready   (dose_tready),
    .csr_awaddr    (csr_awaddr),
    .csr_awvalid   (csr_awvalid),
    .csr_awready   (csr_awready),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_wvalid    (csr_wvalid),
    .csr_wready    (csr_wready),
    .csr_bresp     (csr_bresp),
    .csr_bvalid    (csr_bvalid),
    .csr_bready    (csr_bready),
    .csr_araddr    (csr_araddr),
    .csr_arvalid   (csr_arvalid),
    .csr_arready   (csr_arready),
    .csr_rdata     (csr_rdata),
    .csr_rresp     (csr_rresp),
    .csr_rvalid    (csr_rvalid),
    .csr_rready    (csr_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("ERROR %s (cycle %0d)", message, cycle);
  endfunction

  task automatic finish_run();
    int checked;
    checked = 0;
    foreach (jobs[i])
      if (jobs[i].finished)
        checked++;
    $display("test %s: %0d jobs checked, %0d row intervals timed, %0d cycles", test_name, checked, row_time_checks, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Random numbers, one stream per use so that timing does not move the stimulus

  pattern_random patterns;
  longint unsigned ready_state = 64'hD1B5_4A32_D192_ED03;
  longint unsigned gap_state = 64'h8CB9_2BA7_2F3D_8DD7;

  function automatic longint unsigned step_random(longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic longint pick(longint low, longint high);
    return patterns.pick(low, high);
  endfunction

  function automatic real pick_real(real low, real high);
    return patterns.pick_real(low, high);
  endfunction

  function automatic bit chance(int percent);
    return patterns.chance(percent);
  endfunction

  // ---------------------------------------------------------------------------
  // Clock, cycle count and watchdog

  initial begin : clock_generator
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0)
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge core_clk) begin
    if (cycle >= watchdog_cycles) begin
      $display("ERROR watchdog: test %s still running after %0d cycles", test_name, cycle);
      $display("BENCH FAIL watchdog");
      $fatal(1, "watchdog");
    end
  end

  // ---------------------------------------------------------------------------
  // Reset mirrors: a domain is in reset from the second edge after its pin
  // falls to the second edge after it rises

  logic [1:0] core_sync = 2'b11;
  int core_reset_age = 0;
  longint core_reset_end_cycle = -100;
  logic [1:0] cfg_sync = 2'b11;
  int cfg_reset_age = 0;
  bit power_on_done = 0;

  always @(posedge core_clk) begin
    if (power_on_done && core_reset_age >= 2) begin
      assert (!edge_tready)
      else fail("edge_tready high while the core is in reset");
      assert (!dose_tvalid)
      else fail("dose_tvalid high while the core is in reset");
    end
    core_sync <= {core_sync[0], core_rst_n};
    core_reset_age <= core_sync[0] ? 0 : core_reset_age + 1;
    if (core_sync[0] && core_reset_age > 0)
      core_reset_end_cycle <= cycle;
  end

  always @(posedge cfg_clk_out) begin
    if (power_on_done && cfg_reset_age >= 2) begin
      assert (!csr_awready && !csr_wready && !csr_arready && !csr_bvalid && !csr_rvalid)
      else fail("AXI4-Lite ready or response valid high during a cfg reset");
    end
    cfg_sync <= {cfg_sync[0], cfg_rst_n};
    cfg_reset_age <= cfg_sync[0] ? 0 : cfg_reset_age + 1;
  end

  // cfg_clk_out is high for one core_clk period and low for one, or for two
  // right after a core reset
  int cfg_run_length = 0;
  logic cfg_previous = 1'b0;

  always @(negedge core_clk) begin
    if (cycle > 16) begin
      if (cfg_clk_out == cfg_previous) begin
        cfg_run_length++;
        if (cfg_clk_out && cfg_run_length > 1)
          fail("cfg_clk_out high for more than one core_clk period");
        if (!cfg_clk_out && cfg_run_length > 2)
          fail("cfg_clk_out low for more than two core_clk periods");
        if (!cfg_clk_out && cfg_run_length == 2 && cycle - core_reset_end_cycle > 4)
          fail("cfg_clk_out low for two core_clk periods away from a core reset");
      end else begin
        cfg_run_length = 1;
      end
    end
    cfg_previous = cfg_clk_out;
  end

  // ---------------------------------------------------------------------------
  // Configuration as written, with the window in which each value took effect

  logic [127:0] die_shadow[256];
  die_version_t die_versions[256][$];
  band_version_t band_versions[$];
  longint band_shadow = 0;

  function automatic void record_die(int die, logic [127:0] bits, longint lo, longint hi);
    die_version_t version;
    version.bits = bits;
    version.lo = lo;
    version.hi = hi;
    die_versions[die].push_back(version);
    die_shadow[die] = bits;
  endfunction

  function automatic void record_band(longint value, longint lo, longint hi);
    band_version_t version;
    version.value = value;
    version.lo = lo;
    version.hi = hi;
    band_versions.push_back(version);
    band_shadow = value;
  endfunction

  // ---------------------------------------------------------------------------
  // Expected core registers since the last clear

  logic [3:0] expect_error = '0;
  longint expect_drop_table = 0;
  longint expect_drop_active = 0;
  longint expect_discard = 0;
  longint expect_jobs_done = 0;

  function automatic void clear_expected_registers();
    expect_error = '0;
    expect_drop_table = 0;
    expect_drop_active = 0;
    expect_discard = 0;
    expect_jobs_done = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Edge stream master

  bench_job jobs[$];
  beat_t edge_queue[$];
  beat_t edge_current;
  bit edge_pending = 0;
  int edge_gap_percent = 0;
  bit edge_pause = 0;
  bit framing_in_job = 0;
  int framing_job = -1;
  int start_count = 0;
  realtime first_edge_ns = 0.0;
  bit first_edge_seen = 0;
  bench_job expect_queue[$];

  // Present the next beat once the last one transferred
  always @(negedge core_clk) begin
    if (!edge_pending && edge_queue.size() > 0 && !edge_pause) begin
      gap_state = step_random(gap_state);
      if (gap_state % 100 >= edge_gap_percent) begin
        edge_current = edge_queue.pop_front();
        edge_pending = 1;
      end
    end
    edge_tvalid = edge_pending;
    if (edge_pending) begin
      edge_tdata = edge_current.data;
      edge_tlast = edge_current.last;
    end
  end

  // Follow the job framing of the specification at every transfer
  task automatic edge_transfer(beat_t beat);
    bench_job job;
    if (!first_edge_seen) begin
      first_edge_seen = 1;
      first_edge_ns = $realtime;
    end
    if (beat.job >= 0)
      jobs[beat.job].beats_transferred++;
    if (!framing_in_job) begin
      if (beat.data[121]) begin
        job = jobs[beat.job];
        job.started = 1;
        job.t_start = cycle;
        job.start_sequence = start_count;
        start_count++;
        expect_queue.push_back(job);
        framing_job = job.id;
        if (beat.last)
          job.t_last_edge = cycle;
        else
          framing_in_job = 1;
      end else begin
        expect_discard++;
        expect_error[ERROR_DISCARD] = 1'b1;
      end
    end else if (beat.last) begin
      jobs[framing_job].t_last_edge = cycle;
      framing_in_job = 0;
    end
  endtask

  logic edge_held = 1'b0;
  logic [127:0] edge_held_data;
  logic edge_held_last;

  always @(posedge core_clk) begin
    if (power_on_done) begin
      if (edge_held) begin
        assert (edge_tvalid && edge_tdata == edge_held_data && edge_tlast == edge_held_last)
        else fail("edge stream beat changed or dropped before it transferred");
      end
      if (edge_tvalid && edge_tready) begin
        edge_transfer(edge_current);
        edge_pending = 0;
      end
    end
    edge_held <= edge_tvalid && !edge_tready;
    edge_held_data <= edge_tdata;
    edge_held_last <= edge_tlast;
  end

  // ---------------------------------------------------------------------------
  // Dose stream slave

  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int ready_burst_left = 0;
  bit ready_burst_high = 1;
  longint ready_low_cycles = 0;
  bench_job last_finished;
  int row_time_checks = 0;
  bit row_time_report = 0;
  int die_lowest_version[256];

  function automatic int next_ready_random(int high);
    ready_state = step_random(ready_state);
    return int'(ready_state % longint'(high));
  endfunction

  // Drive dose_tready by the selected pattern
  always @(negedge core_clk) begin
    case (ready_mode)
      READY_ALWAYS: dose_tready = 1'b1;
      READY_RANDOM: dose_tready = next_ready_random(100) < ready_percent;
      READY_BURSTS: begin
        if (ready_burst_left == 0) begin
          ready_burst_high = !ready_burst_high;
          ready_burst_left = ready_burst_high ? 1 + next_ready_random(60) : 1 + next_ready_random(400);
        end
        ready_burst_left--;
        dose_tready = ready_burst_high;
      end
      default: dose_tready = 1'b0;
    endcase
    if (!dose_tready)
      ready_low_cycles++;
  end

  // Find the versions that may have been current between two cycles
  function automatic void die_version_range(int die, longint from_cycle, longint to_cycle, output int first, output int last);
    first = -1;
    last = -1;
    for (int i = 0; i < die_versions[die].size(); i++) begin
      if (die_versions[die][i].lo <= to_cycle &&
          (i == die_versions[die].size() - 1 || die_versions[die][i + 1].hi >= from_cycle)) begin
        if (first < 0)
          first = i;
        last = i;
      end
    end
  endfunction

  function automatic void band_version_range(longint from_cycle, longint to_cycle, output int first, output int last);
    first = -1;
    last = -1;
    for (int i = 0; i < band_versions.size(); i++) begin
      if (band_versions[i].lo <= to_cycle &&
          (i == band_versions.size() - 1 || band_versions[i + 1].hi >= from_cycle)) begin
        if (first < 0)
          first = i;
        last = i;
      end
    end
  endfunction

  // Build the models for every entry and band the job may have latched
  function automatic void resolve_candidates(bench_job job);
    int die_first;
    int die_last;
    int band_first;
    int band_last;
    rast_job model;
    logic [127:0] bits;
    longint band;
    die_entry_t entry;

    die_version_range(job.die, job.t_start, cycle, die_first, die_last);
    band_version_range(job.t_start, cycle, band_first, band_last);
    if (die_first < 0 || band_first < 0) begin
      fail($sformatf("job %0d uses die %0d, which has no entry written", job.id, job.die));
      die_first = 0;
      die_last = -1;
    end
    for (int d = die_first; d <= die_last; d++) begin
      for (int b = band_first; b <= band_last; b++) begin
        bits = die_versions[job.die][d].bits;
        band = band_versions[b].value;
        if (bits == job.planned_die && band == job.band) begin
          model = job.planned;
        end else begin
          entry = die_from_bits(bits);
          model = new(columns, band, job.tile, entry);
          foreach (job.edges[i])
            model.add_edge(job.edges[i]);
          model.compute();
          if (model.model_errors != 0)
            fail($sformatf("model self-check failed for job %0d", job.id));
        end
        job.candidates.push_back(model);
        job.candidate_version.push_back(d);
        job.alive.push_back(1'b1);
      end
    end
    if (job.candidates.size() == 0) begin
      job.candidates.push_back(job.planned);
      job.candidate_version.push_back(0);
      job.alive.push_back(1'b1);
    end
  endfunction

  // Report the pixels of one beat that differ from a candidate
  function automatic void report_pixels(bench_job job, rast_job model, int row, int part, logic [127:0] seen);
    logic [127:0] expected;
    int column;
    expected = model.dose_beat(row, part);
    for (int i = 0; i < 32; i++) begin
      if (expected[4 * i +: 4] != seen[4 * i +: 4] && job.mismatch_lines < 12) begin
        column = 32 * part + i;
        $display("ERROR job %0d (die %0d tile %0d band %0d) row %0d column %0d: expected dose %0d, seen %0d",
                 job.id, job.die, job.tile, model.band, row, column, expected[4 * i +: 4], seen[4 * i +: 4]);
        job.mismatch_lines++;
      end
    end
  endfunction

  // Check row times when the rasterizer set the pace of two jobs in a row
  function automatic void check_row_time(bench_job previous, bench_job current);
    rast_job previous_model;
    rast_job current_model;
    longint interval;
    longint expected;

    if (previous == null || current.start_sequence != previous.start_sequence + 1)
      return;
    if (previous.failed || current.failed)
      return;
    previous_model = previous.candidates[previous.chosen];
    current_model = current.candidates[current.chosen];
    if (ready_low_cycles != previous.ready_low_at_first_dose)
      return;
    if (previous_model.min_row_cycles() < beats_per_row || current_model.min_row_cycles() < beats_per_row)
      return;
    if (previous_model.raster_cycles() < FRONT_LATENCY + 16)
      return;
    if (current.t_last_edge + FRONT_LATENCY + TILE_ROWS * beats_per_row + 20 > previous.t_last_dose)
      return;
    interval = current.t_last_dose - previous.t_last_dose;
    expected = current_model.raster_cycles();
    row_time_checks++;
    if (row_time_report)
      $display("job %0d: %0d cycles after job %0d, model rows give %0d (runs %0d, steps %0d)",
               current.id, interval, previous.id, expected, current_model.total_runs(), current_model.total_steps());
    if (interval > expected + 2 || interval < expected - 2) begin
      fail($sformatf("job %0d (die %0d, %0d entries, last edge beat %0d cycles before the previous job ended) took %0d cycles after job %0d, expected E + S + 1 per row = %0d, plus at most 2",
                     current.id, current.die, current_model.entry_count, previous.t_last_dose - current.t_last_edge,
                     interval, previous.id, expected));
    end
  endfunction

  // Close a job after its last dose beat
  function automatic void finish_job(bench_job job);
    rast_job model;
    int version;
    int lowest;

    job.finished = 1;
    job.t_last_dose = cycle;
    job.ns_last_dose = $realtime;
    job.chosen = 0;
    foreach (job.alive[i]) begin
      if (job.alive[i]) begin
        job.chosen = i;
        break;
      end
    end

    // Entries that took effect must follow the order of the job starts
    if (!job.failed) begin
      lowest = die_lowest_version[job.die];
      version = -1;
      foreach (job.alive[i]) begin
        if (job.alive[i] && job.candidate_version[i] >= lowest && version < 0) begin
          version = job.candidate_version[i];
          job.chosen = i;
        end
      end
      if (version < 0)
        fail($sformatf("job %0d used a die %0d entry older than an earlier job did", job.id, job.die));
      else
        die_lowest_version[job.die] = version;
    end

    model = job.candidates[job.chosen];
    expect_jobs_done++;
    expect_drop_table += model.drop_table;
    expect_drop_active += model.drop_active;
    if (model.half_overflow)
      expect_error[ERROR_HALF] = 1'b1;
    if (model.row_overflow)
      expect_error[ERROR_ROW] = 1'b1;
    if (model.active_overflow)
      expect_error[ERROR_ACTIVE] = 1'b1;

    check_row_time(last_finished, job);
    last_finished = job;
  endfunction

  // Compare one dose beat with every candidate still in the race
  function automatic void check_dose_beat(bench_job job, logic [127:0] data, logic last);
    int row;
    int part;
    int reference;
    bit matched;

    row = job.dose_beats / beats_per_row;
    part = job.dose_beats % beats_per_row;
    if (job.dose_beats == 0) begin
      job.t_first_dose = cycle;
      job.ready_low_at_first_dose = ready_low_cycles;
      resolve_candidates(job);
    end

    reference = -1;
    matched = 0;
    for (int i = 0; i < job.candidates.size(); i++) begin
      if (job.alive[i]) begin
        if (reference < 0)
          reference = i;
        if (job.candidates[i].dose_beat(row, part) == data)
          matched = 1;
        else
          job.alive[i] = 1'b0;
      end
    end
    if (!matched && job.candidates.size() > 0) begin
      if (!job.failed)
        fail($sformatf("job %0d (die %0d tile %0d, %0d edges, %0d candidate entries) dose differs from the model from row %0d",
                       job.id, job.die, job.tile, job.edges.size(), job.candidates.size(), row));
      job.failed = 1;
      report_pixels(job, job.candidates[reference < 0 ? 0 : reference], row, part, data);
    end

    if (last != (job.dose_beats == TILE_ROWS * beats_per_row - 1))
      fail($sformatf("job %0d row %0d beat %0d: dose_tlast %0d", job.id, row, part, last));

    job.dose_beats++;
    if (job.dose_beats == TILE_ROWS * beats_per_row) begin
      void'(expect_queue.pop_front());
      finish_job(job);
    end
  endfunction

  logic dose_held = 1'b0;
  logic [127:0] dose_held_data;
  logic dose_held_last;

  always @(posedge core_clk) begin
    if (power_on_done && core_rst_n && core_reset_age == 0) begin
      if (dose_held) begin
        assert (dose_tvalid && dose_tdata == dose_held_data && dose_tlast == dose_held_last)
        else fail("dose stream beat changed or dropped before it transferred");
      end
      if (dose_tvalid && dose_tready) begin
        if (expect_queue.size() == 0)
          fail("dose beat with no job expected");
        else
          check_dose_beat(expect_queue[0], dose_tdata, dose_tlast);
      end
    end
    dose_held <= dose_tvalid && !dose_tready && core_rst_n;
    dose_held_data <= dose_tdata;
    dose_held_last <= dose_tlast;
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite monitor

  int write_addresses = 0;
  int write_data = 0;
  int write_responses = 0;
  int read_addresses = 0;
  int read_responses = 0;
  logic b_held = 1'b0;
  logic [1:0] b_held_resp;
  logic r_held = 1'b0;
  logic [1:0] r_held_resp;
  logic [31:0] r_held_data;

  function automatic bit is_core_address(logic [15:0] address);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    if (word >= ADDR_STATUS && word <= ADDR_JOBS_DONE)
      return 1;
    return word >= ADDR_DIE && word < ADDR_DIE + 16'h1000;
  endfunction

  always @(posedge cfg_clk_out) begin
    if (!power_on_done || cfg_reset_age > 0 || !cfg_rst_n) begin
      write_addresses = 0;
      write_data = 0;
      write_responses = 0;
      read_addresses = 0;
      read_responses = 0;
      b_held <= 1'b0;
      r_held <= 1'b0;
    end else begin

      // Responses hold until taken
      if (b_held) begin
        assert (csr_bvalid && csr_bresp == b_held_resp)
        else fail("csr_bvalid or csr_bresp changed before csr_bready");
      end
      if (r_held) begin
        assert (csr_rvalid && csr_rresp == r_held_resp && csr_rdata == r_held_data)
        else fail("csr_rvalid, csr_rresp or csr_rdata changed before csr_rready");
      end

      // Responses are well formed and follow a request
      if (csr_bvalid) begin
        assert (csr_bresp == RESP_OKAY || csr_bresp == RESP_SLVERR)
        else fail($sformatf("csr_bresp %b is neither OKAY nor SLVERR", csr_bresp));
        assert ((write_addresses < write_data ? write_addresses : write_data) > write_responses)
        else fail("csr_bvalid with no write outstanding");
      end
      if (csr_rvalid) begin
        assert (csr_rresp == RESP_OKAY || csr_rresp == RESP_SLVERR)
        else fail($sformatf("csr_rresp %b is neither OKAY nor SLVERR", csr_rresp));
        assert (csr_rresp != RESP_SLVERR || csr_rdata == 32'd0)
        else fail("read data not 0 with SLVERR");
        assert (read_addresses > read_responses)
        else fail("csr_rvalid with no read outstanding");
      end

      // Core state is not reached while the core is in reset
      if (core_reset_age >= 4 && csr_arvalid && is_core_address(csr_araddr)) begin
        assert (!csr_arready)
        else fail("a core register read was accepted while the core was in reset");
      end

      if (csr_awvalid && csr_awready)
        write_addresses++;
      if (csr_wvalid && csr_wready)
        write_data++;
      if (csr_bvalid && csr_bready)
        write_responses++;
      if (csr_arvalid && csr_arready)
        read_addresses++;
      if (csr_rvalid && csr_rready)
        read_responses++;
      b_held <= csr_bvalid && !csr_bready;
      b_held_resp <= csr_bresp;
      r_held <= csr_rvalid && !csr_rready;
      r_held_resp <= csr_rresp;
      r_held_data <= csr_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master on cfg_clk_out. Signals change on falling core_clk edges,
  // which never meet a rising cfg_clk_out edge. An access that a cfg reset
  // cuts off returns lost.

  typedef struct {
    bit           write;
    logic [15:0]  address;
    logic [31:0]  data;
    logic [3:0]   strobe;
    int           order;
    int           delay;
  } axi_request_t;

  axi_request_t axi_requests[$];
  int axi_issued = 0;
  int axi_completed = 0;
  logic [31:0] axi_result_data[int];
  logic [1:0] axi_result_resp[int];
  bit axi_result_lost[int];
  bit axi_lost = 0;
  event axi_write_accepted;

  // Register accesses, in a class so that each is compiled once
  class register_master;

    // Queue one access and wait for its end
    task automatic access(input axi_request_t request, output logic [31:0] data, output logic [1:0] resp);
      int ticket;
      ticket = axi_issued;
      axi_issued++;
      axi_requests.push_back(request);
      wait (axi_completed > ticket);
      data = axi_result_data[ticket];
      resp = axi_result_resp[ticket];
      axi_lost = axi_result_lost[ticket];
      axi_result_data.delete(ticket);
      axi_result_resp.delete(ticket);
      axi_result_lost.delete(ticket);
    endtask

    // order 0 sends address and data together, 1 the address two cycles
    // ahead of the data, 2 the data ahead. Neither valid waits for a ready.
    task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] resp, input int order = 0, input int bready_delay = 0);
      axi_request_t request;
      logic [31:0] unused;
      request.write = 1;
      request.address = address;
      request.data = data;
      request.strobe = strobe;
      request.order = order;
      request.delay = bready_delay;
      access(request, unused, resp);
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp,
                            input int rready_delay = 0);
      axi_request_t request;
      request.write = 0;
      request.address = address;
      request.data = '0;
      request.strobe = '0;
      request.order = 0;
      request.delay = rready_delay;
      access(request, data, resp);
    endtask

    // Register access that must succeed
    task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
      logic [1:0] resp;
      axi_write(address, data, strobe, resp);
      if (axi_lost)
        fail($sformatf("write of 0x%04h was lost", address));
      else if (resp != RESP_OKAY)
        fail($sformatf("write of 0x%04h answered %b, expected OKAY", address, resp));
    endtask

    task automatic read(input logic [15:0] address, output logic [31:0] data);
      logic [1:0] resp;
      axi_read(address, data, resp);
      if (axi_lost)
        fail($sformatf("read of 0x%04h was lost", address));
      else if (resp != RESP_OKAY)
        fail($sformatf("read of 0x%04h answered %b, expected OKAY", address, resp));
    endtask

    task automatic check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                              input string name);
      logic [31:0] data;
      read(address, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, data, expected, mask));
    endtask

    // Write a whole die entry, word 3 last
    task automatic write_die(input int die, input logic [127:0] bits);
      longint lo;
      for (int w = 0; w < 3; w++)
        write(ADDR_DIE + 16'(16 * die + 4 * w), bits[32 * w +: 32]);
      lo = cycle;
      write(ADDR_DIE + 16'(16 * die + 12), bits[127:96]);
      record_die(die, bits, lo, cycle);
    endtask

    task automatic read_die(input int die, output logic [127:0] bits);
      logic [31:0] word;
      for (int w = 0; w < 4; w++) begin
        read(ADDR_DIE + 16'(16 * die + 4 * w), word);
        bits[32 * w +: 32] = word;
      end
    endtask

    task automatic write_band(input longint value);
      longint lo;
      lo = cycle;
      write(ADDR_BAND_X, 32'(value) & 32'h003F_FFFF);
      record_band(value, lo, cycle);
    endtask

    // Compare ERROR and the counters with the jobs seen, then clear them
    task automatic check_counters(input string where);
      logic [31:0] data;
      longint saturated;

      read(ADDR_STATUS, data);
      if (data[0])
        fail($sformatf("%s: STATUS.busy set while idle", where));
      read(ADDR_ERROR, data);
      if (data[3:0] != expect_error)
        fail($sformatf("%s: ERROR reads %04b, expected %04b", where, data[3:0], expect_error));
      saturated = expect_drop_table > 65535 ? 65535 : expect_drop_table;
      check(ADDR_DROP_TABLE, 32'(saturated), 32'h0000_FFFF, {where, ": DROP_TABLE"});
      saturated = expect_drop_active > 65535 ? 65535 : expect_drop_active;
      check(ADDR_DROP_ACTIVE, 32'(saturated), 32'h0000_FFFF, {where, ": DROP_ACTIVE"});
      saturated = expect_discard > 65535 ? 65535 : expect_discard;
      check(ADDR_DISCARD_BEATS, 32'(saturated), 32'h0000_FFFF, {where, ": DISCARD_BEATS"});
      check(ADDR_JOBS_DONE, 32'(expect_jobs_done), 32'hFFFF_FFFF, {where, ": JOBS_DONE"});

      // Clear by writing, with data that a clear ignores
      write(ADDR_ERROR, 32'h0000_000F);
      write(ADDR_DROP_TABLE, 32'h0);
      write(ADDR_DROP_ACTIVE, 32'hFFFF_FFFF);
      write(ADDR_DISCARD_BEATS, 32'h1234_5678);
      write(ADDR_JOBS_DONE, 32'h0);
      clear_expected_registers();
      check(ADDR_ERROR, 32'h0, 32'h0000_000F, {where, ": ERROR after clearing"});
      check(ADDR_DROP_TABLE, 32'h0, 32'h0000_FFFF, {where, ": DROP_TABLE after clearing"});
      check(ADDR_DROP_ACTIVE, 32'h0, 32'h0000_FFFF, {where, ": DROP_ACTIVE after clearing"});
      check(ADDR_DISCARD_BEATS, 32'h0, 32'h0000_FFFF, {where, ": DISCARD_BEATS after clearing"});
      check(ADDR_JOBS_DONE, 32'h0, 32'hFFFF_FFFF, {where, ": JOBS_DONE after clearing"});
    endtask

    // Read, print and clear the stall counters
    task automatic report_stalls(output longint total);
      logic [31:0] conflict;
      logic [31:0] slot;
      logic [31:0] buffer;
      read(ADDR_STALL_CONFLICT, conflict);
      read(ADDR_STALL_SLOT, slot);
      read(ADDR_STALL_BUFFER, buffer);
      $display("stall cycles: conflict %0d, slot %0d, buffer %0d", conflict, slot, buffer);
      total = longint'(conflict) + longint'(slot) + longint'(buffer);
      clear_stalls();
    endtask

    task automatic clear_stalls();
      write(ADDR_STALL_CONFLICT, 32'h0);
      write(ADDR_STALL_SLOT, 32'h0);
      write(ADDR_STALL_BUFFER, 32'h0);
    endtask
  endclass

  register_master regs;

  // The one process that drives the master side
  initial begin : axi_master
    axi_request_t request;
    bit address_done;
    bit data_done;
    bit lost;
    logic [31:0] data;
    logic [1:0] resp;
    int wait_count;

    forever begin
      @(negedge core_clk);
      if (axi_requests.size() > 0) begin
        request = axi_requests.pop_front();
        lost = 0;
        data = '0;
        resp = 2'b11;
        if (request.write) begin

          // Address and data in the requested order
          csr_awaddr = request.address;
          csr_wdata = request.data;
          csr_wstrb = request.strobe;
          csr_awvalid = request.order != 2;
          csr_wvalid = request.order != 1;
          csr_bready = request.delay == 0;
          address_done = 0;
          data_done = 0;
          wait_count = 0;
          while (!(address_done && data_done) && !lost) begin
            @(posedge cfg_clk_out);
            lost = !cfg_rst_n || cfg_reset_age > 0;
            if (csr_awvalid && csr_awready)
              address_done = 1;
            if (csr_wvalid && csr_wready)
              data_done = 1;
            wait_count++;
            @(negedge core_clk);
            csr_awvalid = !lost && !address_done && (request.order != 2 || wait_count >= 2);
            csr_wvalid = !lost && !data_done && (request.order != 1 || wait_count >= 2);
          end
          if (!lost)
            -> axi_write_accepted;

          // Response, taken at once or after a delay
          wait_count = 0;
          while (!lost) begin
            @(posedge cfg_clk_out);
            lost = !cfg_rst_n || cfg_reset_age > 0;
            if (!lost && csr_bvalid && csr_bready) begin
              resp = csr_bresp;
              break;
            end
            wait_count++;
            @(negedge core_clk);
            csr_bready = wait_count >= request.delay;
          end
        end else begin

          // Read address, then the data taken at once or after a delay
          csr_araddr = request.address;
          csr_arvalid = 1'b1;
          csr_rready = request.delay == 0;
          while (!lost) begin
            @(posedge cfg_clk_out);
            lost = !cfg_rst_n || cfg_reset_age > 0;
            if (csr_arready)
              break;
          end
          @(negedge core_clk);
          csr_arvalid = 1'b0;
          wait_count = 0;
          while (!lost) begin
            @(posedge cfg_clk_out);
            lost = !cfg_rst_n || cfg_reset_age > 0;
            if (!lost && csr_rvalid && csr_rready) begin
              data = csr_rdata;
              resp = csr_rresp;
              break;
            end
            wait_count++;
            @(negedge core_clk);
            csr_rready = wait_count >= request.delay;
          end
        end

        // Drop everything and hand back the result
        @(negedge core_clk);
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
        csr_bready = 1'b0;
        csr_arvalid = 1'b0;
        csr_rready = 1'b0;
        axi_result_data[axi_completed] = data;
        axi_result_resp[axi_completed] = resp;
        axi_result_lost[axi_completed] = lost;
        axi_completed++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Resets

  task automatic power_on();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk_out);
    @(negedge core_clk);
    power_on_done = 1;
    record_band(0, 0, cycle);
    clear_expected_registers();
  endtask

  // Drop the bench's view of every job that a core reset ends
  function automatic void flush_jobs();
    expect_queue.delete();
    framing_in_job = 0;
    framing_job = -1;
    last_finished = null;
    clear_expected_registers();
  endfunction

  // Core reset pulse; the pin rises on a falling core_clk edge
  task automatic core_reset_pulse(input int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
    flush_jobs();
  endtask

  // Wait for the core reset to end, at the second rising edge after the pin
  task automatic wait_core_reset_end();
    wait (core_rst_n);
    repeat (2) @(posedge core_clk);
  endtask

  task automatic wait_cfg_reset_end();
    wait (cfg_rst_n);
    repeat (2) @(posedge cfg_clk_out);
  endtask

  // ---------------------------------------------------------------------------
  // Job building. Shapes are given band-relative in pixels, or in 1/16 pixel

  function automatic bench_job new_job_band(int die, int tile, longint band);
    bench_job job;
    job = new(jobs.size(), die, tile, band, die_shadow[die], columns, patterns);
    jobs.push_back(job);
    return job;
  endfunction

  function automatic bench_job new_job(int die, int tile);
    return new_job_band(die, tile, band_shadow);
  endfunction

  // Plan and queue a job on the edge stream
  function automatic void send_job(bench_job job, int empty_beats = 0, bit noise = 0, bit shuffle = 1);
    if (shuffle)
      job.shuffle_edges();
    job.plan();
    if (job.model_failures != 0)
      fail($sformatf("model self-check failed for job %0d", job.id));
    job.build_beats(empty_beats, noise);
    foreach (job.beats[i])
      edge_queue.push_back(job.beats[i]);
  endfunction

  // A beat outside any job, which the block discards
  function automatic void send_stray_beat(bit last);
    beat_t beat;
    edge_t e;
    e.x0 = pick(-1000, 1000);
    e.y0 = pick(-1000, 1000);
    e.x1 = pick(-1000, 1000);
    e.y1 = pick(-1000, 1000);
    beat.data = edge_beat(e, 0, 0, 1'b0, 1'b0);
    beat.last = last;
    beat.job = -1;
    edge_queue.push_back(beat);
  endfunction

  // ---------------------------------------------------------------------------
  // Waiting and register checks

  task automatic wait_idle(input int limit = 60000);
    longint deadline;
    deadline = cycle + limit;
    while ((edge_queue.size() > 0 || edge_pending || expect_queue.size() > 0) && cycle < deadline)
      @(posedge core_clk);
    if (cycle >= deadline) begin
      if (expect_queue.size() > 0)
        fail($sformatf("timeout: job %0d has %0d of %0d dose beats, %0d beats still to send",
                       expect_queue[0].id, expect_queue[0].dose_beats, TILE_ROWS * beats_per_row, edge_queue.size()));
      else
        fail($sformatf("timeout: %0d edge beats not taken", edge_queue.size() + edge_pending));
    end
    repeat (24) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Die entries used by the tests

  function automatic logic [127:0] die_bits(longint a, longint b, longint c, longint d, longint tx, longint ty,
                                            bit even_odd, logic [14:0] spare = '0);
    return {spare, even_odd, ty[23:0], tx[23:0], d[15:0], c[15:0], b[15:0], a[15:0]};
  endfunction

  function automatic logic [127:0] random_die_bits(bit wide_range);
    longint limit;
    limit = wide_range ? 32767 : 400;
    return die_bits(pick(-limit, limit), pick(-limit, limit), pick(-limit, limit), pick(-limit, limit),
                    pick(-3000, 3000), pick(-3000, 3000), chance(50), 15'(pick(0, 32767)));
  endfunction

  // ---------------------------------------------------------------------------
  // Tests

  // Sustained workload at about seven in-band runs per row
  task automatic test_workload();
    bench_job job;
    int job_count;
    longint runs;
    longint rows;
    int traces;
    real mean_runs;
    real gpixel;
    real scaled;
    realtime last_dose_ns;
    longint stalls;

    note("four dies with their own corrections and both rules");
    regs.write_die(0, die_bits(120, -300, 300, 120, 37, -21, 0));
    regs.write_die(1, die_bits(-250, 180, -180, -250, -45, 60, 1));
    regs.write_die(2, die_bits(60, 420, -420, 60, 12, 33, 0));
    regs.write_die(3, die_bits(-90, -140, 140, -90, -70, -8, 1));
    regs.write_band(640);
    regs.check_counters("before the workload");
    regs.clear_stalls();

    note("build jobs until the running mean reaches the target");
    job_count = 24;
    runs = 0;
    rows = 0;
    for (int n = 0; n < job_count; n++) begin
      job = new_job(n % 4, 200 + n);
      traces = 3;
      for (int t = 0; t < traces; t++)
        job.add_trace(3.0 + (real'(columns) - 12.0) * t / 3.0 + pick_real(0.0, 4.0), pick_real(2.0, 4.0), pick_real(-2.0, 2.0));
      job.plan();
      while (real'(runs + job.planned.total_runs()) / real'(rows + TILE_ROWS) < TARGET_RUNS_PER_ROW + 0.04) begin
        if (chance(60))
          job.add_pad();
        else
          job.add_via();
        job.plan();
      end
      runs += job.planned.total_runs();
      rows += TILE_ROWS;
      send_job(job);
    end
    mean_runs = real'(runs) / real'(rows);

    note("stream them back to back and time the whole");
    row_time_report = 1;
    wait_idle(job_count * 1200);
    last_dose_ns = 0.0;
    foreach (jobs[i])
      if (jobs[i].finished && jobs[i].ns_last_dose > last_dose_ns)
        last_dose_ns = jobs[i].ns_last_dose;
    gpixel = real'(job_count * TILE_ROWS * columns) / (last_dose_ns - first_edge_ns);
    scaled = gpixel * 64.0 / real'(columns);
    regs.report_stalls(stalls);
    $display("workload: %0d jobs, %0d pixels in %0.1f ns, %0d row intervals checked",
             job_count, job_count * TILE_ROWS * columns, last_dose_ns - first_edge_ns, row_time_checks);
    $display("FIGURE gpixel_per_s %0.3f", gpixel);
    $display("FIGURE fill_columns %0d", columns);
    $display("FIGURE active_edges_per_row %0.3f", mean_runs);
    $display("FIGURE stall_cycles %0d", stalls);
    if (mean_runs < TARGET_RUNS_PER_ROW)
      fail($sformatf("workload has %0.3f in-band runs per row, below %0.1f", mean_runs, TARGET_RUNS_PER_ROW));
    if (scaled < TARGET_GPIXEL_PER_S)
      fail($sformatf("workload gives %0.3f Gpixel/s scaled to 64 columns, expected at least %0.1f",
                     scaled, TARGET_GPIXEL_PER_S));
    if (row_time_checks < job_count / 2)
      fail($sformatf("only %0d of %0d row intervals could be measured", row_time_checks, job_count - 1));
    regs.check_counters("after the workload");
  endtask

  // Fill rules on overlapping shapes, rules alternating between jobs
  task automatic test_fill_rules();
    bench_job job;
    int dies[$];
    int nonzero_total;
    int even_odd_total;

    regs.write_die(1, die_bits(200, -350, 350, 200, 20, -12, 0));
    regs.write_die(2, die_bits(200, -350, 350, 200, 20, -12, 1));
    regs.write_die(3, die_bits(-500, 90, -90, -500, -33, 47, 1));
    regs.write_die(4, die_bits(0, 0, 0, 0, 0, 0, 0));
    regs.write_band(300);
    regs.check_counters("before the fill rule jobs");

    dies = '{1, 2, 1, 2, 3, 4, 3, 2, 4, 1};
    foreach (dies[i]) begin
      job = new_job(dies[i], 40 + i % 3);
      job.add_rule_shapes();
      send_job(job, i % 3, i % 2);
      if (dies[i] == 1)
        nonzero_total = job.planned.total_dose();
      if (dies[i] == 2)
        even_odd_total = job.planned.total_dose();
    end
    wait_idle();
    if (nonzero_total == even_odd_total)
      fail("the fill rule shapes give the same dose under both rules");
    regs.check_counters("after the fill rule jobs");
  endtask

  // Clipping cases, one group of jobs per band
  task automatic test_clipping();
    bench_job job;
    real x;
    int die;

    regs.write_die(5, die_bits(0, 0, 0, 0, 0, 0, 0));
    regs.write_die(6, die_bits(0, 0, 0, 0, 0, 0, 1));
    regs.write_band(100);
    regs.check_counters("before clipping");

    note("left of the band, across its left edge, right of it, across its right edge");
    job = new_job(5, 3);
    job.add_edge_px(-10.0, 10.0, -10.0, 20.0);
    job.add_rect(-30.0, 30.0, -12.0, 40.0);
    send_job(job);
    job = new_job(5, 3);
    job.add_rect(-10.0, 5.0, 20.0, 30.0);
    job.add_edge_px(-20.0, 2.0, 30.0, 40.0);
    job.add_edge_px(40.0, -5.0, -600.0, 70.0);
    send_job(job);
    job = new_job(5, 3);
    job.add_rect(70.0, 5.0, 90.0, 50.0);
    job.add_edge_px(real'(columns) + 6.0, 0.0, real'(columns) + 1.0, 64.0);
    send_job(job);
    job = new_job(6, 3);
    job.add_rect(real'(columns) - 14.0, 8.0, real'(columns) + 16.0, 50.0);
    job.add_edge_px(real'(columns) - 3.0, 20.0, real'(columns) + 40.0, 22.0);
    send_job(job);

    note("shallow edges, with the slope clamped and not, and steep ones");
    job = new_job(5, 3);
    job.add_edge_px(-500.0, 10.0, 600.0, 11.0);
    job.add_edge_px(0.5, 20.0, 60.5, 21.0);
    job.add_edge_px(60.0, 30.0, -40.0, 31.5);
    job.add_edge_px(600.0, 40.0, -700.0, 40.5);
    send_job(job);
    job = new_job(5, 3);
    job.add_edge_sixteenths(320, -16, 321, 1100);
    job.add_edge_sixteenths(500, 1000, 499, 40);
    job.add_edge_sixteenths(700, 30, 700, 900);
    send_job(job);

    note("horizontal edges and edges of one sub-scanline");
    job = new_job(5, 3);
    job.add_edge_px(0.0, 33.0, 64.0, 33.0);
    job.add_edge_sixteenths(160, 41, 192, 42);
    job.add_edge_sixteenths(320, 40, 300, 42);
    job.add_edge_sixteenths(480, 42, 500, 43);
    job.add_edge_sixteenths(640, 101, 660, 102);
    job.add_edge_sixteenths(800, 1022, 800, 1023);
    job.add_edge_sixteenths(900, -1, 900, 1);
    send_job(job);

    note("vertical edges on the band's edges");
    job = new_job(5, 3);
    job.add_edge_sixteenths(0, 80, 0, 960);
    send_job(job);
    job = new_job(5, 3);
    job.add_edge_sixteenths(1, 960, 1, 80);
    send_job(job);
    job = new_job(5, 3);
    job.add_edge_sixteenths(16 * columns - 1, 80, 16 * columns - 1, 960);
    job.add_edge_sixteenths(16 * columns, 100, 16 * columns, 900);
    job.add_edge_sixteenths(-1, 200, -1, 700);
    send_job(job);

    note("runs starting at every sub-scanline of a row, in the band and entering it");
    job = new_job(5, 3);
    for (int f = 0; f < 8; f++)
      job.add_edge_sixteenths(32 + 2 * (columns - 4) * f, 2 * (8 * (4 + f) + f), 35 + 2 * (columns - 4) * f, 800);
    send_job(job);
    job = new_job(6, 3);
    for (int f = 0; f < 8; f++)
      job.add_edge_sixteenths(-32, 2 * (8 * (10 + 2 * f) + f - 4), 8 * columns - 32, 2 * (8 * (10 + 2 * f) + f - 4) + 128);
    send_job(job);
    wait_idle();
    regs.check_counters("after the band 100 cases");

    note("the edge from (59.5, 0.875) to (76.5, 3.0) starts at f = 7 with x = 60");
    regs.write_band(0);
    job = new_job(5, 0);
    job.add_edge_local(952, 14, 1224, 48);
    send_job(job);
    wait_idle();

    note("exact rounding ties of both signs, seen as a 1/16 pixel move of a vertical edge across a sample");
    regs.write_die(10, die_bits(-1, 0, 0, 0, 0, 0, 0));
    regs.write_die(11, die_bits(1, 0, 0, 0, 0, 0, 0));
    regs.write_die(12, die_bits(1, 0, 0, 0, 1, 0, 0));
    regs.write_die(13, die_bits(-1, 0, 0, 0, 1, 0, 0));
    regs.write_die(14, die_bits(0, 1, 0, 0, 0, 0, 0));
    regs.write_die(15, die_bits(0, 0, 0, 1, 0, 1, 0));
    regs.write_die(16, die_bits(0, 0, 0, -1, 0, 1, 0));
    regs.write_band(32768 - 32);
    for (int d = 10; d <= 11; d++) begin
      job = new_job(d, 5);
      job.add_edge_local(524288, 5120 + 40, 524288, 5120 + 900);
      send_job(job);
    end
    job = new_job(14, 512);
    job.add_edge_local(524288, 524288, 524288, 524288 + 700);
    send_job(job);
    wait_idle();
    regs.write_band(-32768 - 32);
    for (int d = 12; d <= 13; d++) begin
      job = new_job(d, 5);
      job.add_edge_local(-524288, 5120 + 40, -524288, 5120 + 900);
      send_job(job);
    end
    wait_idle();
    regs.write_band(100);
    for (int d = 15; d <= 16; d++) begin
      job = new_job(d, 512);
      job.add_edge_local(1600 + 320, 524288, 1600 + 330, 524288 + 600);
      job.add_edge_local(1600 + 640, 524288 + 700, 1600 + 620, 524288);
      send_job(job);
    end
    wait_idle();
    regs.check_counters("after the rounding ties");

    note("band at the right end of the stripe, with a hatched plane and bars left of it, three jobs in a row so that row times show");
    regs.write_band(2048 - columns);
    for (int n = 0; n < 3; n++) begin
      job = new_job(n == 1 ? 6 : 5, 7 + n);
      job.add_rect(-1600.0, -5.0, -8.0 + 0.25 * n, 70.0);
      for (int h = 0; h < 15; h++) begin
        x = -1500.0 + 90.0 * h;
        job.add_quad(x, 4.0 + h, x, 30.0 + h, x + 40.0, 30.0 + h, x + 40.0, 4.0 + h);
      end
      for (int b = 0; b < 35; b++) begin
        x = -1950.0 + 50.0 * b;
        if (b % 3 == 0)
          job.add_rect(x, -10.0, x + 20.0, 80.0);
        else
          job.add_rect(x, -10.0 + b, x + 20.0, 40.0 + b);
      end
      for (int t = 0; t < 5; t++)
        job.add_edge_px(-90.0 + 10.0 * t, -2.0, 20.0 + 6.0 * t, 66.0);
      job.add_trace(30.0, 4.0, 1.0);
      send_job(job);
    end
    row_time_report = 1;
    wait_idle();
    regs.check_counters("after the stripe end band");
  endtask

  // Random jobs on random dies and bands
  task automatic test_random();
    bench_job job;
    for (int d = 0; d < 8; d++)
      regs.write_die(d, random_die_bits(d >= 6));
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    edge_gap_percent = 20;
    for (int batch = 0; batch < 4; batch++) begin
      regs.write_band(pick(-200, 2100));
      for (int n = 0; n < 9; n++) begin
        job = new_job(int'(pick(0, 7)), int'(pick(0, 40)));
        job.add_random_edges(int'(pick(0, 36)));
        if (chance(10))
          send_stray_beat(chance(50));
        send_job(job, int'(pick(0, 3)), 1);
      end
      wait_idle();
      regs.check_counters($sformatf("after random batch %0d", batch));
    end
  endtask

  // Long and random dose backpressure with many insertions
  task automatic test_backpressure();
    bench_job job;
    longint stalls;
    regs.write_die(7, die_bits(30, -60, 60, 30, 5, -5, 0));
    regs.write_die(8, die_bits(-30, 60, -60, -30, -5, 5, 1));
    regs.write_band(500);
    regs.clear_stalls();
    edge_gap_percent = 0;

    note("everything held for a long time, then released in patterns");
    ready_mode = READY_STALLED;
    for (int n = 0; n < 14; n++) begin
      job = new_job(7 + n % 2, 60 + n);
      if (n % 2 == 0)
        job.add_short_edges(100, int'(pick(0, 50)), 10);
      else
        job.add_random_edges(30);
      send_job(job);
    end
    repeat (3000) @(posedge core_clk);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    repeat (2500) @(posedge core_clk);
    ready_mode = READY_BURSTS;
    repeat (5000) @(posedge core_clk);
    ready_mode = READY_RANDOM;
    ready_percent = 25;
    repeat (2000) @(posedge core_clk);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    wait_idle(40000);
    regs.report_stalls(stalls);
    regs.check_counters("after backpressure");
  endtask

  // Many short edges, many insertions per row
  task automatic test_short_edges();
    bench_job job;
    longint stalls;
    regs.write_die(9, die_bits(15, -15, 15, 15, 3, 3, 0));
    regs.write_band(800);
    regs.clear_stalls();
    for (int n = 0; n < 8; n++) begin
      job = new_job(9, 80 + n);
      case (n % 4)
        0: job.add_short_edges(120, 20, 2);
        1: job.add_short_edges(124, 0, 64);
        2: begin
          job.add_short_edges(60, 10, 1);
          job.add_short_edges(60, 11, 1);
        end
        default: begin
          for (int i = 0; i < 40; i++)
            job.add_edge_px(-3.0, 2.0 + 1.5 * i, 5.0 + 0.1 * i, 3.0 + 1.5 * i);
        end
      endcase
      send_job(job);
    end
    wait_idle();
    regs.report_stalls(stalls);
    regs.check_counters("after short edges");
  endtask

  // Row times against E + S + 1 when the rasterizer sets the pace
  task automatic test_row_time();
    bench_job job;
    regs.write_die(17, die_bits(0, 0, 0, 0, 0, 0, 0));
    regs.write_die(18, die_bits(40, 0, 0, 40, -8, 8, 1));
    regs.write_band(900);
    row_time_report = 1;
    for (int n = 0; n < 10; n++) begin
      job = new_job(17 + n % 2, 30 + n);
      job.add_trace(2.0, 2.0, 0.5);
      job.add_trace(real'(columns) / 2.0, 2.0, -0.5);
      job.add_trace(real'(columns) - 5.0, 2.0, 0.0);
      case (n % 5)
        0: begin
          // Rectangles that start in row 10 while five runs are active in row 9
          job.add_rect(8.0, 5.5, 12.0, 9.9);
          job.add_rect(14.0, 6.2, 18.0, 9.8);
          for (int i = 0; i < 8; i++)
            job.add_rect(5.0 + 0.04 * real'(columns) * i, 10.1 + 0.1 * i, 5.6 + 0.04 * real'(columns) * i, 30.0);
        end
        1: begin
          // Steps in many rows
          for (int i = 0; i < 20; i++)
            job.add_edge_px(-5.0 - i, 1.0 + 3.0 * i, -6.0 - i, 2.5 + 3.0 * i);
        end
        2: begin
          // A long run split at 256 sub-scanlines in mid-row
          job.add_edge_px(20.0, 1.3, 25.0, 63.9);
          job.add_edge_px(40.0, 0.7, 41.0, 64.5);
        end
        3: begin
          // Forty runs in every row
          for (int i = 0; i < 34; i++)
            job.add_edge_px(3.0 + 0.027 * real'(columns) * i, -2.0, 3.3 + 0.027 * real'(columns) * i, 66.0);
        end
        default: begin
          // Runs that begin and end mid-row
          for (int i = 0; i < 24; i++)
            job.add_edge_px(3.0 + 0.036 * real'(columns) * i, 0.3 + 2.1 * i, 4.0 + 0.036 * real'(columns) * i, 4.6 + 2.1 * i);
        end
      endcase
      send_job(job);
    end
    wait_idle();
    if (row_time_checks < 6)
      fail($sformatf("only %0d row intervals could be measured", row_time_checks));
    regs.check_counters("after the row time jobs");
  endtask

  // Overflow of the edge table and the active list
  task automatic test_overflow();
    bench_job job;
    regs.write_die(19, die_bits(0, 0, 0, 0, 0, 0, 0));
    regs.write_band(1000);

    note("130 runs in row 10: the last three are dropped");
    job = new_job(19, 11);
    for (int i = 0; i < 130; i++)
      job.add_edge_px(1.0 + 0.007 * real'(columns) * i, 10.1, 1.5 + 0.007 * real'(columns) * i, 10.9);
    send_job(job, 0, 0, 0);
    wait_idle();
    if (job.planned.drop_table != 3 || !job.planned.row_overflow || job.planned.half_overflow)
      fail($sformatf("row overflow case: model drops %0d", job.planned.drop_table));
    regs.check_counters("after the row overflow");

    note("140 entries over even rows: the last twelve are dropped");
    job = new_job(19, 12);
    for (int i = 0; i < 140; i++)
      job.add_edge_px(1.0 + 0.0065 * real'(columns) * i, 2.0 * (i % 30) + 0.1, 1.2 + 0.0065 * real'(columns) * i, 2.0 * (i % 30) + 0.8);
    for (int i = 0; i < 20; i++)
      job.add_edge_px(3.0 + 0.04 * real'(columns) * i, 2.0 * i + 1.1, 3.2 + 0.04 * real'(columns) * i, 2.0 * i + 1.8);
    send_job(job, 0, 0, 0);
    wait_idle();
    if (job.planned.drop_table != 12 || !job.planned.half_overflow || job.planned.row_overflow)
      fail($sformatf("half overflow case: model drops %0d", job.planned.drop_table));
    regs.check_counters("after the half overflow");

    note("70 runs from row 3: the six read last are not carried");
    job = new_job(19, 13);
    for (int i = 0; i < 70; i++)
      job.add_edge_px(1.0 + 0.0135 * real'(columns) * i, 3.2, 1.0 + 0.0135 * real'(columns) * i, 30.0);
    send_job(job, 0, 0, 0);
    wait_idle();
    if (job.planned.drop_active != 6)
      fail($sformatf("active list case: model drops %0d", job.planned.drop_active));
    regs.check_counters("after the active list overflow");

    note("60 carried runs, then ten new ones in row 5: six are not carried");
    job = new_job(19, 14);
    for (int i = 0; i < 60; i++)
      job.add_edge_px(1.0 + 0.014 * real'(columns) * i, 0.3, 1.2 + 0.014 * real'(columns) * i, 50.0);
    for (int i = 0; i < 10; i++)
      job.add_edge_px(2.0 + 0.085 * real'(columns) * i, 5.4, 2.0 + 0.085 * real'(columns) * i, 30.0);
    send_job(job, 0, 0, 0);
    if (job.planned.drop_active != 6)
      fail($sformatf("mixed active list case: model drops %0d", job.planned.drop_active));

    note("A normal job after them must be whole");
    job = new_job(19, 15);
    job.add_rule_shapes();
    send_job(job);
    wait_idle();
    regs.check_counters("after mixed carried and new runs");
  endtask

  // A die entry rewritten while jobs of that die stream
  task automatic test_die_rewrite();
    bench_job job;
    logic [127:0] entries[3];
    logic [127:0] bits;
    int used[3];

    entries[0] = die_bits(100, -100, 100, 100, 0, 0, 0);
    entries[1] = die_bits(-300, 250, -250, -300, 80, -40, 1);
    entries[2] = die_bits(50, 500, -500, 50, -60, 16, 0);
    regs.write_die(40, entries[0]);
    regs.write_die(41, die_bits(0, 0, 0, 0, 0, 0, 1));
    regs.write_band(1200);
    for (int n = 0; n < 14; n++) begin
      job = new_job(n % 5 == 4 ? 41 : 40, 90 + n);
      job.add_rule_shapes();
      job.add_rotated_rect(0.6 * real'(columns), 30.0, 0.2 * real'(columns), 40.0, 20.0 + n);
      send_job(job);
    end

    note("rewrite the entry twice while those jobs stream, reading it between");
    while (jobs[jobs.size() - 12].dose_beats == 0)
      @(posedge core_clk);
    regs.write_die(40, entries[1]);
    regs.read_die(40, bits);
    if (bits != entries[1])
      fail($sformatf("die 40 reads %032h after the rewrite", bits));
    while (jobs[jobs.size() - 6].dose_beats <= 10)
      @(posedge core_clk);
    regs.write_die(40, entries[2]);
    wait_idle();
    used = '{0, 0, 0};
    for (int n = jobs.size() - 14; n < jobs.size(); n++)
      if (jobs[n].die == 40)
        used[jobs[n].candidate_version[jobs[n].chosen]]++;
    note($sformatf("die 40 jobs used the entries %0d, %0d and %0d times", used[0], used[1], used[2]));
    if (used[1] == 0 || used[2] == 0 || used[0] == 0)
      fail("the rewrites did not land between jobs of die 40");
    regs.read_die(40, bits);
    if (bits != entries[2])
      fail($sformatf("die 40 reads %032h after the second rewrite", bits));
    regs.check_counters("after the die rewrite");
  endtask

  // Register map
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] resp;
    logic [127:0] bits;
    logic [127:0] expected;
    bench_job job;
    logic [15:0] unmapped[$];

    note("staging words are cleared by the power-on cfg reset");
    regs.write(ADDR_DIE + 16'(16 * 20 + 12), 32'hA5A5_0001);
    regs.read_die(20, bits);
    if (bits != {32'hA5A5_0001, 96'd0})
      fail($sformatf("die 20 reads %032h after a lone word 3 write", bits));
    record_die(20, bits, cycle, cycle);

    note("ID, with the low address bits ignored, and writes that change nothing");
    regs.check(ADDR_ID, {16'h5342, 8'h01, 8'(columns)}, 32'hFFFF_FFFF, "ID");
    regs.check(16'h0003, {16'h5342, 8'h01, 8'(columns)}, 32'hFFFF_FFFF, "ID at 0x0003");
    regs.write(ADDR_ID, 32'h0);
    regs.check(ADDR_ID, {16'h5342, 8'h01, 8'(columns)}, 32'hFFFF_FFFF, "ID after a write");
    regs.write(ADDR_STATUS, 32'hFFFF_FFFF);
    regs.check(ADDR_STATUS, 32'h0, 32'h0000_0001, "STATUS after a write");

    note("BAND_X with byte strobes, bits 31:22 read as zero");
    regs.check(ADDR_BAND_X, 32'h0, 32'hFFFF_FFFF, "BAND_X after reset");
    regs.write(ADDR_BAND_X, 32'hFFFF_FFFF, 4'b0001);
    regs.check(ADDR_BAND_X, 32'h0000_00FF, 32'hFFFF_FFFF, "BAND_X after a byte 0 write");
    regs.write(ADDR_BAND_X, 32'h1234_5678, 4'b0110);
    regs.check(ADDR_BAND_X, 32'h0034_56FF, 32'hFFFF_FFFF, "BAND_X after a byte 1 and 2 write");
    regs.write(ADDR_BAND_X, 32'hFFFF_FFFF, 4'b1000);
    regs.check(ADDR_BAND_X, 32'h0034_56FF, 32'hFFFF_FFFF, "BAND_X after a byte 3 write");
    regs.write(ADDR_BAND_X, 32'hFFFF_FFFF, 4'b1111);
    regs.check(16'h0007, 32'h003F_FFFF, 32'hFFFF_FFFF, "BAND_X at 0x0007");
    record_band(-1, cycle, cycle);

    note("write channel orders and held responses");
    regs.axi_write(ADDR_BAND_X, 32'h0000_0123, 4'hF, resp, 1, 0);
    if (resp != RESP_OKAY)
      fail("BAND_X write with the address first not OKAY");
    regs.check(ADDR_BAND_X, 32'h123, 32'hFFFF_FFFF, "BAND_X after an address-first write");
    regs.axi_write(ADDR_BAND_X, 32'h0000_0456, 4'hF, resp, 2, 3);
    if (resp != RESP_OKAY)
      fail("BAND_X write with the data first not OKAY");
    regs.axi_read(ADDR_BAND_X, data, resp, 4);
    if (resp != RESP_OKAY || data != 32'h456)
      fail($sformatf("BAND_X reads %h with a late rready", data));
    record_band(32'h456, cycle, cycle);

    note("unmapped addresses");
    unmapped = '{16'h002C, 16'h0030, 16'h0100, 16'h0FFC, 16'h2000, 16'h3000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      regs.axi_read(unmapped[i], data, resp);
      if (resp != RESP_SLVERR || data != 32'h0)
        fail($sformatf("read of unmapped 0x%04h answered %b with 0x%08h", unmapped[i], resp, data));
      regs.axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, resp, i % 3);
      if (resp != RESP_SLVERR)
        fail($sformatf("write of unmapped 0x%04h answered %b", unmapped[i], resp));
    end

    note("staging words are shared by all dice, masked by strobes, and committed whole by word 3");
    regs.write_die(21, {32'h1111_1111, 32'h2222_2222, 32'h3333_3333, 32'h4444_4444});
    regs.write(ADDR_DIE + 16'(16 * 30 + 0), 32'hA0A0_A0A0);
    regs.write(ADDR_DIE + 16'(16 * 31 + 4), 32'hB1B1_B1B1);
    regs.write(ADDR_DIE + 16'(16 * 32 + 8), 32'hC2C2_C2C2);
    regs.write(ADDR_DIE + 16'(16 * 32 + 8), 32'hFFFF_FFFF, 4'b0100);
    regs.read_die(21, bits);
    if (bits != {32'h1111_1111, 32'h2222_2222, 32'h3333_3333, 32'h4444_4444})
      fail($sformatf("die 21 changed to %032h before word 3", bits));
    regs.write(ADDR_DIE + 16'(16 * 21 + 12), 32'hFFFF_D3D3, 4'b0011);
    expected = {32'h1111_D3D3, 32'hC2FF_C2C2, 32'hB1B1_B1B1, 32'hA0A0_A0A0};
    regs.read_die(21, bits);
    if (bits != expected)
      fail($sformatf("die 21 reads %032h, expected %032h", bits, expected));
    record_die(21, expected, cycle, cycle);
    regs.check(ADDR_DIE + 16'(16 * 21 + 13), expected[127:96], 32'hFFFF_FFFF, "die 21 word 3 at an odd address");

    note("every die address and word");
    for (int d = 0; d < 256; d += 51) begin
      bits = {32'(d * 7 + 3), 32'(~d), 32'(d << 12), 32'(d ^ 32'h5A5A_5A5A)};
      regs.write_die(d, bits);
    end
    for (int d = 0; d < 256; d += 51) begin
      regs.read_die(d, bits);
      if (bits != {32'(d * 7 + 3), 32'(~d), 32'(d << 12), 32'(d ^ 32'h5A5A_5A5A)})
        fail($sformatf("die %0d reads %032h", d, bits));
    end

    note("STATUS.busy while a job waits for dose_tready");
    regs.write_die(22, die_bits(0, 0, 0, 0, 0, 0, 0));
    regs.write_band(10);
    ready_mode = READY_STALLED;
    job = new_job(22, 2);
    job.add_rect(5.0, 5.0, 40.0, 40.0);
    send_job(job);
    while (!job.started)
      @(posedge core_clk);
    repeat (40) @(posedge core_clk);
    regs.check(ADDR_STATUS, 32'h1, 32'h0000_0001, "STATUS while a job is held");
    ready_mode = READY_ALWAYS;
    wait_idle();
    regs.check(ADDR_STATUS, 32'h0, 32'h0000_0001, "STATUS after the job");

    note("write-one-to-clear flags bit by bit, and counter clears by any write");
    send_stray_beat(0);
    send_stray_beat(1);
    job = new_job(22, 3);
    job.add_rect(1.0, 1.0, 3.0, 3.0);
    send_job(job);
    wait_idle();
    regs.check(ADDR_ERROR, 32'h8, 32'h0000_000F, "ERROR after stray beats");
    regs.check(ADDR_DISCARD_BEATS, 32'h2, 32'h0000_FFFF, "DISCARD_BEATS after stray beats");
    regs.write(ADDR_ERROR, 32'h7);
    regs.check(ADDR_ERROR, 32'h8, 32'h0000_000F, "ERROR after writing ones to other bits");
    regs.write(ADDR_ERROR, 32'h8);
    regs.check(ADDR_ERROR, 32'h0, 32'h0000_000F, "ERROR after clearing the discard bit");
    expect_error = '0;
    regs.check(ADDR_JOBS_DONE, 32'(expect_jobs_done), 32'hFFFF_FFFF, "JOBS_DONE");
    regs.read(ADDR_STALL_CONFLICT, data);
    regs.check_counters("after the register map");
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    bench_job job;
    bench_job interrupted;
    logic [127:0] old_entry;
    logic [127:0] new_entry;
    logic [127:0] bits;
    logic [31:0] data;
    logic [1:0] resp;
    longint lo;

    regs.write_die(23, die_bits(80, -20, 20, 80, 11, -7, 0));
    regs.write_die(24, die_bits(0, 0, 0, 0, 0, 0, 1));
    old_entry = die_bits(-60, 30, -30, -60, 4, 4, 1);
    new_entry = die_bits(60, -30, 30, 60, -4, -4, 0);
    regs.write_die(25, old_entry);
    regs.write_die(26, old_entry);
    regs.write_band(1400);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    edge_gap_percent = 10;

    note("jobs in flight, the third long");
    for (int n = 0; n < 5; n++) begin
      job = new_job(23 + n % 2, 10 + n);
      job.add_random_edges(n == 2 ? 60 : 20);
      send_job(job);
      if (n == 2)
        interrupted = job;
    end

    note("stage words 0 to 2 of die 25, then reset in the middle of the long job");
    for (int w = 0; w < 3; w++)
      regs.write(ADDR_DIE + 16'(16 * 25 + 4 * w), new_entry[32 * w +: 32]);
    while (interrupted.beats_transferred < 20)
      @(posedge core_clk);
    if (interrupted.beats_transferred >= interrupted.beats.size())
      fail("the long job ended before the core reset");
    core_reset_pulse(6);
    wait_core_reset_end();

    note("commit die 25 in the first cfg_clk_out cycle after the reset");
    lo = cycle;
    regs.axi_write(ADDR_DIE + 16'(16 * 25 + 12), new_entry[127:96], 4'hF, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("die write in the first cycle after a core reset answered %b", resp));
    record_die(25, new_entry, lo, cycle);
    regs.read_die(25, bits);
    if (bits != new_entry)
      fail($sformatf("die 25 reads %032h after the core reset", bits));

    note("the rest of the long job is discarded, the next jobs are whole");
    for (int n = 0; n < 3; n++) begin
      job = new_job(25 - n % 2, 20 + n);
      job.add_rule_shapes();
      send_job(job);
    end
    wait_idle();
    if (expect_discard == 0)
      fail("no beat of the interrupted job was discarded");
    regs.check_counters("after the first core reset");

    note("second reset while a die write is taken, with accesses during the reset");
    for (int n = 0; n < 4; n++) begin
      job = new_job(23 + n % 2, 30 + n);
      job.add_random_edges(25);
      send_job(job);
    end
    for (int w = 0; w < 3; w++)
      regs.write(ADDR_DIE + 16'(16 * 26 + 4 * w), new_entry[32 * w +: 32]);
    while (jobs[jobs.size() - 3].dose_beats <= 20)
      @(posedge core_clk);
    lo = cycle;
    fork
      regs.axi_write(ADDR_DIE + 16'(16 * 26 + 12), new_entry[127:96], 4'hF, resp);
      begin
        @(axi_write_accepted);
        @(negedge core_clk);
        core_rst_n = 1'b0;
      end
    join
    if (resp != RESP_OKAY && resp != RESP_SLVERR)
      fail($sformatf("die write cut by a core reset answered %b", resp));

    note("ID during the reset, then a core register presented during the reset");
    fork
      begin
        repeat (40) @(negedge core_clk);
        core_rst_n = 1'b1;
        flush_jobs();
      end
      begin
        regs.check(ADDR_ID, {16'h5342, 8'h01, 8'(columns)}, 32'hFFFF_FFFF, "ID during a core reset");
        if (core_rst_n)
          fail("an ID read took the whole core reset");
        regs.check(ADDR_JOBS_DONE, 32'h0, 32'hFFFF_FFFF, "JOBS_DONE presented during a core reset");
        if (!core_rst_n)
          fail("a core register read completed during the core reset");
      end
    join
    regs.read_die(26, bits);
    if (bits != old_entry && bits != new_entry)
      fail($sformatf("die 26 reads %032h, neither the old nor the new entry", bits));
    if (resp == RESP_OKAY && bits != new_entry)
      fail("die write answered OKAY but did not take effect");
    if (bits == new_entry)
      record_die(26, new_entry, lo, cycle);

    note("jobs after the reset, one on the rewritten die");
    for (int n = 0; n < 3; n++) begin
      job = new_job(26 - n % 3, 40 + n);
      job.add_rule_shapes();
      send_job(job);
    end
    wait_idle();
    regs.check_counters("after the second core reset");
  endtask

  // cfg reset alone in mid-traffic
  task automatic test_cfg_reset();
    bench_job job;
    logic [127:0] bits;
    logic [31:0] data;
    logic [1:0] resp;
    longint fall;
    longint done_before;

    regs.write_die(27, die_bits(10, 10, -10, 10, 0, 0, 0));
    regs.write_die(28, die_bits(0, 0, 0, 0, 0, 0, 1));
    regs.write_band(24);
    ready_mode = READY_RANDOM;
    ready_percent = 80;

    note("a stray beat sets the discard flag, which the cfg reset must leave");
    send_stray_beat(1);
    for (int n = 0; n < 8; n++) begin
      job = new_job(27 + n % 2, 50 + n);
      job.add_trace(20.0, 50.0, 3.0);
      job.add_rule_shapes();
      send_job(job);
    end

    note("stage die words, then reset during a BAND_X write");
    regs.write(ADDR_DIE + 16'(16 * 29 + 0), 32'hDEAD_BEEF);
    regs.write(ADDR_DIE + 16'(16 * 29 + 4), 32'hCAFE_F00D);
    while (jobs[jobs.size() - 6].dose_beats <= 30)
      @(posedge core_clk);
    done_before = expect_jobs_done;
    fork
      regs.axi_write(ADDR_BAND_X, 32'd99, 4'hF, resp, 1, 6);
      begin
        @(axi_write_accepted);
        @(negedge core_clk);
        fall = cycle;
        cfg_rst_n = 1'b0;
        record_band(99, fall - 4, fall + 4);
        repeat (12) @(negedge core_clk);
        cfg_rst_n = 1'b1;
      end
    join
    if (!axi_lost)
      fail("the BAND_X write survived the cfg reset");
    record_band(0, fall, cycle + 8);

    note("an access in the first cfg_clk_out cycle after the reset");
    wait_cfg_reset_end();
    regs.check(ADDR_BAND_X, 32'h0, 32'hFFFF_FFFF, "BAND_X in the first cycle after a cfg reset");
    regs.check(ADDR_ID, {16'h5342, 8'h01, 8'(columns)}, 32'hFFFF_FFFF, "ID after a cfg reset");

    note("the staging words were cleared");
    regs.write(ADDR_DIE + 16'(16 * 29 + 12), 32'h0000_0001);
    regs.read_die(29, bits);
    if (bits != {32'h0000_0001, 96'd0})
      fail($sformatf("die 29 reads %032h, the staging words were not cleared", bits));
    record_die(29, bits, cycle, cycle);

    note("jobs after the reset take band 0");
    for (int n = 0; n < 3; n++) begin
      job = new_job_band(27 + n % 2, 70 + n, 0);
      job.add_trace(20.0, 50.0, 3.0);
      job.add_rule_shapes();
      send_job(job);
    end
    wait_idle();
    foreach (jobs[i]) begin
      if (jobs[i].finished && jobs[i].t_first_dose < fall && jobs[i].candidates[jobs[i].chosen].band != 24)
        fail($sformatf("job %0d changed band in a cfg reset", jobs[i].id));
    end
    if (expect_jobs_done <= done_before)
      fail("no job finished across the cfg reset");
    regs.check_counters("after the cfg reset");
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

  initial begin : main
    logic [31:0] id;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    patterns = new(64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D));
    regs = new();
    for (int i = 0; i < 256; i++)
      die_lowest_version[i] = 0;
    $display("test %s, seed %0d", test_name, seed);

    power_on();
    regs.read(ADDR_ID, id);
    if (id[31:8] != {16'h5342, 8'h01} || (id[7:0] != 8'd32 && id[7:0] != 8'd64)) begin
      fail($sformatf("ID reads 0x%08h", id));
      finish_run();
    end
    columns = id[7:0];
    beats_per_row = columns / 32;
    $display("FILL_COLUMNS %0d, core_clk period %0.3f ns", columns, period_ns);

    case (test_name)
      "workload": begin
        watchdog_cycles = 60000;
        test_workload();
      end
      "fill_rules": test_fill_rules();
      "clipping": test_clipping();
      "random": test_random();
      "backpressure": test_backpressure();
      "short_edges": test_short_edges();
      "row_time": test_row_time();
      "overflow": test_overflow();
      "die_rewrite": test_die_rewrite();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
