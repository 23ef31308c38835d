// Front pipeline unit testbench
`timescale 1ns / 1ps

module front_tb #(
  parameter int FILL_COLUMNS = 64
);

  localparam int TRAFFIC_DIES = 192;

  typedef logic signed [127:0] wide_t;

  typedef struct packed {
    logic [3:0]   mask;
    logic [23:0]  row;
    logic [255:0] entry;
    logic         job_end;
    logic         rule;
    logic [4:0]   winding;
  } bundle_t;

  // Clocks and reset
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cfg_clk <= !cfg_clk;
  end

  // Unit ports
  logic         stall = 1'b0;
  logic [127:0] edge_tdata = '0;
  logic         edge_tvalid = 1'b0;
  logic         edge_tlast = 1'b0;
  logic         edge_tready;
  logic [21:0]  band_x = '0;
  logic         slot_free = 1'b0;
  logic         job_started;
  logic         discard_beat;
  logic         slot_wait;

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;
  logic         die_req = 1'b0;
  logic         die_write = 1'b0;
  logic [7:0]   die_index = '0;
  logic [127:0] die_wdata = '0;
  logic         die_ack;
  logic [127:0] die_rdata;

  logic         bundle_valid;
  logic [3:0]   bundle_mask;
  logic [23:0]  bundle_row;
  logic [255:0] bundle_entry;
  logic         bundle_job_end;
  logic         bundle_rule;
  logic [4:0]   bundle_init_winding;

  logic         record_valid;
  logic         record_start;
  logic         record_last;
  logic         record_empty;
  logic [95:0]  record_vertices;
  logic [7:0]   record_die;
  logic [15:0]  record_tile;
  logic [21:0]  record_band;

  logic         read_valid;
  logic         read_start;
  logic         read_last;
  logic         read_empty;
  logic [95:0]  read_vertices;
  logic [15:0]  read_tile;
  logic [21:0]  read_band;
  logic [127:0] read_entry;

  logic               panel_valid;
  logic               panel_start;
  logic               panel_last;
  logic               panel_empty;
  logic               panel_rule;
  logic signed [27:0] panel_x0;
  logic signed [27:0] panel_y0;
  logic signed [27:0] panel_x1;
  logic signed [27:0] panel_y1;

  // Units under test
  edge_in u_edge_in (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .stall        (stall),
    .edge_tdata   (edge_tdata),
    .edge_tvalid  (edge_tvalid),
    .edge_tlast   (edge_tlast),
    .edge_tready  (edge_tready),
    .band_x       (band_x),
    .slot_free    (slot_free),
    .job_started  (job_started),
    .discard_beat (discard_beat),
    .slot_wait    (slot_wait),
    .out_valid    (record_valid),
    .out_start    (record_start),
    .out_last     (record_last),
    .out_empty    (record_empty),
    .out_vertices (record_vertices),
    .out_die      (record_die),
    .out_tile     (record_tile),
    .out_band     (record_band)
  );

  die_table u_die_table (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .stall        (stall),
    .in_valid     (record_valid),
    .in_start     (record_start),
    .in_last      (record_last),
    .in_empty     (record_empty),
    .in_vertices  (record_vertices),
    .in_die       (record_die),
    .in_tile      (record_tile),
    .in_band      (record_band),
    .ram_ce       (ram_ce),
    .ram_we       (ram_we),
    .ram_addr     (ram_addr),
    .ram_wdata    (ram_wdata),
    .ram_rdata    (ram_rdata),
    .die_req      (die_req),
    .die_write    (die_write),
    .die_index    (die_index),
    .die_wdata    (die_wdata),
    .die_ack      (die_ack),
    .die_rdata    (die_rdata),
    .out_valid    (read_valid),
    .out_start    (read_start),
    .out_last     (read_last),
    .out_empty    (read_empty),
    .out_vertices (read_vertices),
    .out_tile     (read_tile),
    .out_band     (read_band),
    .out_entry    (read_entry)
  );

  sram_256x128 u_die_memory (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  transform u_transform (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .stall       (stall),
    .in_valid    (read_valid),
    .in_start    (read_start),
    .in_last     (read_last),
    .in_empty    (read_empty),
    .in_vertices (read_vertices),
    .in_tile     (read_tile),
    .in_band     (read_band),
    .in_entry    (read_entry),
    .out_valid   (panel_valid),
    .out_start   (panel_start),
    .out_last    (panel_last),
    .out_empty   (panel_empty),
    .out_rule    (panel_rule),
    .out_x0      (panel_x0),
    .out_y0      (panel_y0),
    .out_x1      (panel_x1),
    .out_y1      (panel_y1)
  );

  edge_setup #(
    .FILL_COLUMNS (FILL_COLUMNS)
  ) u_edge_setup (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .stall               (stall),
    .in_valid            (panel_valid),
    .in_start            (panel_start),
    .in_last             (panel_last),
    .in_empty            (panel_empty),
    .in_rule             (panel_rule),
    .in_x0               (panel_x0),
    .in_y0               (panel_y0),
    .in_x1               (panel_x1),
    .in_y1               (panel_y1),
    .bundle_valid        (bundle_valid),
    .bundle_mask         (bundle_mask),
    .bundle_row          (bundle_row),
    .bundle_entry        (bundle_entry),
    .bundle_job_end      (bundle_job_end),
    .bundle_rule         (bundle_rule),
    .bundle_init_winding (bundle_init_winding)
  );

  // Test state
  logic [127:0] die_shadow [256];
  logic [128:0] beats [$];
  logic [$bits(bundle_t)-1:0] expected [$];
  logic [21:0]  job_band [$];
  int           errors = 0;
  int           bundles_checked = 0;
  int           entries_checked = 0;
  int           jobs_generated = 0;
  int           discards_generated = 0;
  int           writes_requested = 0;
  int           jobs_seen = 0;
  int           discards_seen = 0;
  int           slot_waits_seen = 0;
  int           ram_writes_seen = 0;
  int           jobs_open = 0;
  int           finish_delay [$];
  int           stall_percent = 0;
  int           stall_burst = 1;
  int           stall_left = 0;
  int           free_cycles = 4;
  int           cadence_errors = 0;
  int           valid_percent = 90;
  int           finish_max = 30;
  bit           traffic_done = 1'b0;
  int           class_count [14];
  logic [63:0]  words [$];
  int           rows [$];

  // Draw random numbers
  function automatic int range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic signed [23:0] pick24(input int mode);
    case (mode)
      0: return 24'sh800000;
      1: return 24'sh7fffff;
      2: return 24'sd0;
      3: return 24'sd1;
      default: return -24'sd1;
    endcase
  endfunction

  // Reference arithmetic from the interface specification
  function automatic wide_t floor_div(input wide_t numerator, input wide_t denominator);
    wide_t quotient;

    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0))) begin
      quotient = quotient - 1;
    end
    return quotient;
  endfunction

  function automatic wide_t round_coordinate(input wide_t value);
    if (value >= 0) begin
      return (value + (wide_t'(1) <<< 19)) / (wide_t'(1) <<< 20);
    end
    return -((-value + (wide_t'(1) <<< 19)) / (wide_t'(1) <<< 20));
  endfunction

  function automatic logic [63:0] entry_word(input wide_t x, input wide_t slope, input int count,
                                             input int line, input int direction);
    logic [63:0] word;

    word        = '0;
    word[21:0]  = x[21:0];
    word[44:22] = slope[22:0];
    word[52:45] = count[7:0];
    word[55:53] = line[2:0];
    word[56]    = (direction > 0);
    return word;
  endfunction

  // Compute the entries of one edge and its initial winding
  task automatic model_edge(input logic [127:0] entry, input logic signed [21:0] band,
                            input logic [15:0] tile, input logic [95:0] vertices,
                            inout int winding);
    wide_t a;
    wide_t b;
    wide_t c;
    wide_t d;
    wide_t tx;
    wide_t ty;
    wide_t x [2];
    wide_t y [2];
    wide_t xr [2];
    wide_t yr [2];
    wide_t xt;
    wide_t yt;
    wide_t xb;
    wide_t yb;
    wide_t dx;
    wide_t dy;
    wide_t ja;
    wide_t jb;
    wide_t t;
    wide_t xa;
    wide_t slope;
    wide_t crossing;
    wide_t limit;
    wide_t sum;
    int    direction;
    int    count;
    int    left_first;
    int    left_last;
    int    band_first;
    int    band_last;
    int    line;
    int    length;
    int    kind;
    int    previous_kind;

    a  = wide_t'($signed(entry[15:0]));
    b  = wide_t'($signed(entry[31:16]));
    c  = wide_t'($signed(entry[47:32]));
    d  = wide_t'($signed(entry[63:48]));
    tx = wide_t'($signed(entry[87:64]));
    ty = wide_t'($signed(entry[111:88]));
    x[0] = wide_t'($signed(vertices[23:0]));
    y[0] = wide_t'($signed(vertices[47:24]));
    x[1] = wide_t'($signed(vertices[71:48]));
    y[1] = wide_t'($signed(vertices[95:72]));

    // Transform and move to band and tile
    for (int v = 0; v < 2; v++) begin
      sum = (x[v] + tx) * (wide_t'(1) <<< 20) + a * x[v] + b * y[v];
      if ((sum & ((wide_t'(1) <<< 20) - 1)) == (wide_t'(1) <<< 19)) begin
        class_count[(sum < 0) ? 9 : 8]++;
      end
      xr[v] = round_coordinate((x[v] + tx) * (wide_t'(1) <<< 20) + a * x[v] + b * y[v])
            - 16 * wide_t'(band);
      yr[v] = round_coordinate((y[v] + ty) * (wide_t'(1) <<< 20) + c * x[v] + d * y[v])
            - 1024 * wide_t'({1'b0, tile});
    end

    // Drop horizontal edges
    if (yr[0] == yr[1]) begin
      class_count[0]++;
      return;
    end
    direction = (yr[1] > yr[0]) ? 1 : -1;
    if (yr[0] < yr[1]) begin
      xt = xr[0];
      yt = yr[0];
      xb = xr[1];
      yb = yr[1];
    end else begin
      xt = xr[1];
      yt = yr[1];
      xb = xr[0];
      yb = yr[0];
    end
    dx = xb - xt;
    dy = yb - yt;

    // Clip to the tile
    ja = floor_div(yt, 2);
    if (ja < 0) begin
      ja = 0;
    end
    jb = floor_div(yb - 2, 2);
    if (jb > 511) begin
      jb = 511;
    end
    if (ja > jb) begin
      class_count[1]++;
      return;
    end

    // First crossing and slope
    t  = 2 * ja + 1 - yt;
    xa = 4096 * xt + floor_div(4096 * dx * t, dy);
    slope = (8192 * dx) / dy;
    if (slope < -(wide_t'(1) <<< 22)) begin
      slope = -(wide_t'(1) <<< 22);
      class_count[2]++;
    end
    if (slope > (wide_t'(1) <<< 22) - 1) begin
      slope = (wide_t'(1) <<< 22) - 1;
      class_count[2]++;
    end
    if (t > (wide_t'(1) <<< 20)) begin
      class_count[3]++;
    end

    // Scan the crossings and classify them
    count         = int'(jb - ja + 1);
    left_first    = -1;
    left_last     = -1;
    band_first    = -1;
    band_last     = -1;
    previous_kind = -1;
    limit         = wide_t'(FILL_COLUMNS) <<< 16;
    for (int k = 0; k < count; k++) begin
      crossing = xa + k * slope;
      if (crossing < 4096) begin
        kind = 0;
      end else if (crossing < limit) begin
        kind = 1;
      end else begin
        kind = 2;
      end
      if (kind == 0) begin
        if (left_first >= 0 && previous_kind != 0) begin
          $display("ERROR model: left part not contiguous");
          errors++;
        end
        if (left_first < 0) begin
          left_first = k;
        end
        left_last = k;
      end
      if (kind == 1) begin
        if (band_first >= 0 && previous_kind != 1) begin
          $display("ERROR model: band part not contiguous");
          errors++;
        end
        if (band_first < 0) begin
          band_first = k;
        end
        band_last = k;
      end
      previous_kind = kind;
    end

    // Emit steps and runs in order
    if (left_first >= 0) begin
      class_count[4]++;
      line = int'(ja) + left_first;
      if (line == 0) begin
        class_count[10]++;
        winding = winding + direction;
      end else begin
        words.push_back(entry_word(0, 0, 0, line, direction));
        rows.push_back(line / 8);
      end
      line = int'(ja) + left_last + 1;
      if (line <= 511) begin
        words.push_back(entry_word(0, 0, 0, line, -direction));
        rows.push_back(line / 8);
      end else begin
        class_count[11]++;
      end
      if (dx == 0 && xt == 0) begin
        class_count[12]++;
      end
    end
    if (band_first >= 0) begin
      class_count[5]++;
      for (int k = band_first; k <= band_last; k += 256) begin
        length = (band_last - k + 1 > 256) ? 256 : band_last - k + 1;
        line   = int'(ja) + k;
        words.push_back(entry_word(xa + k * slope, slope, length - 1, line, direction));
        rows.push_back(line / 8);
        if (length == 256 && band_last > k + 255) begin
          class_count[6]++;
        end
      end
    end
    if (band_first < 0 && left_first < 0) begin
      class_count[7]++;
    end
    if (band_first >= 0 && band_last == band_first) begin
      class_count[13]++;
    end
  endtask

  // Choose a vertex for one edge end
  function automatic logic [47:0] make_vertex(input int mode, input logic [127:0] entry,
                                              input logic signed [21:0] band,
                                              input logic [15:0] tile);
    wide_t target_x;
    wide_t target_y;
    wide_t vx;
    wide_t vy;

    case (mode)
      0: begin
        target_x = 16 * wide_t'(band) + range(-400, FILL_COLUMNS * 16 + 400);
        target_y = 1024 * wide_t'({1'b0, tile}) + range(-300, 1330);
      end
      1: begin
        target_x = 16 * wide_t'(band) + range(-40000, 40000);
        target_y = 1024 * wide_t'({1'b0, tile}) + range(-100000, 100000);
      end
      2: begin
        target_x = 16 * wide_t'(band) + range(-16, FILL_COLUMNS * 16 + 16);
        target_y = 1024 * wide_t'({1'b0, tile}) + range(-4, 1028);
      end
      default: begin
        target_x = 16 * wide_t'(band) + range(-2000000, 2000000);
        target_y = 1024 * wide_t'({1'b0, tile}) + range(-4000000, 4000000);
      end
    endcase

    // Undo the translation only, the small terms stay as an error
    vx = target_x - wide_t'($signed(entry[87:64]));
    vy = target_y - wide_t'($signed(entry[111:88]));
    if (vx > 8388607) begin
      vx = 8388607;
    end
    if (vx < -8388608) begin
      vx = -8388608;
    end
    if (vy > 8388607) begin
      vy = 8388607;
    end
    if (vy < -8388608) begin
      vy = -8388608;
    end
    return {vy[23:0], vx[23:0]};
  endfunction

  // Build one edge beat's vertices
  function automatic logic [95:0] make_edge(input logic [127:0] entry,
                                            input logic signed [21:0] band,
                                            input logic [15:0] tile);
    logic [47:0] first;
    logic [47:0] second;
    int          shape;

    shape  = range(0, 19);
    first  = make_vertex(range(0, 3) == 0 ? range(1, 3) : 0, entry, band, tile);
    second = make_vertex(range(0, 3) == 0 ? range(1, 3) : 0, entry, band, tile);
    case (shape)
      0, 1: begin
        // Vertical
        second[23:0] = first[23:0];
      end
      2: begin
        // Nearly horizontal
        second[47:24] = first[47:24] + 24'(range(-3, 3));
      end
      3: begin
        // Horizontal in die coordinates
        second[47:24] = first[47:24];
      end
      4: begin
        // Full range
        first  = {$urandom, $urandom};
        second = {$urandom, $urandom};
      end
      5: begin
        // Coordinate limits
        first  = {pick24(range(0, 4)), pick24(range(0, 4))};
        second = {pick24(range(0, 4)), pick24(range(0, 4))};
      end
      6: begin
        // Rounding ties for the tie dies
        first[23:0]  = 24'(range(-8, 7) * 2 + 1) <<< 19;
        second[23:0] = 24'(range(-8, 7) * 2 + 1) <<< 19;
        first[47:24] = 24'(range(-8, 7) * 2 + 1) <<< 19;
      end
      7: begin
        // Short, within a few sub-scanlines
        second[47:24] = first[47:24] + 24'(range(-6, 6));
        second[23:0]  = first[23:0] + 24'(range(-64, 64));
      end
      8: begin
        // From far above the tile
        first[47:24] = 24'sh800000;
      end
      9: begin
        // Vertical on the band's left edge
        first[23:0]  = 24'(16 * wide_t'(band) - wide_t'($signed(entry[87:64])));
        second[23:0] = first[23:0];
      end
      default: begin
      end
    endcase
    return {second, first};
  endfunction

  // Make a die entry
  function automatic logic [127:0] make_entry(input int index);
    logic [127:0] entry;
    int           kind;

    entry = {$urandom, $urandom, $urandom, $urandom};
    kind  = range(0, 9);
    if (index == 5) begin
      entry[111:0] = {24'd0, 24'd0, 16'sd1, 16'sd0, 16'sd0, -16'sd1};
    end else if (index == 6) begin
      entry[111:0] = {24'd0, 24'd0, -16'sd1, 16'sd0, 16'sd0, 16'sd1};
    end else if (kind < 4) begin
      entry[15:0]   = 16'(range(-64, 64));
      entry[31:16]  = 16'(range(-64, 64));
      entry[47:32]  = 16'(range(-64, 64));
      entry[63:48]  = 16'(range(-64, 64));
      entry[87:64]  = 24'(range(-65536, 65536));
      entry[111:88] = 24'(range(-65536, 65536));
    end else if (kind < 6) begin
      entry[63:0]   = '0;
      entry[87:64]  = 24'(range(-1000, 1000));
      entry[111:88] = 24'(range(-1000, 1000));
    end else if (kind < 8) begin
      for (int i = 0; i < 4; i++) begin
        case (range(0, 4))
          0: entry[16*i +: 16] = 16'h8000;
          1: entry[16*i +: 16] = 16'h7fff;
          2: entry[16*i +: 16] = 16'hffff;
          3: entry[16*i +: 16] = 16'h0001;
          default: entry[16*i +: 16] = 16'h0000;
        endcase
      end
      entry[87:64]  = pick24(range(0, 4));
      entry[111:88] = pick24(range(0, 4));
    end
    return entry;
  endfunction

  // Generate one job with its expected bundles
  task automatic make_job();
    logic [127:0]       entry;
    logic [7:0]         die;
    logic signed [21:0] band;
    logic [15:0]        tile;
    int                 edge_count;
    int                 winding;
    logic [127:0]       beat;
    logic               last;
    bundle_t            bundle;
    logic [3:0]         mask;
    logic [23:0]        row;
    logic [255:0]       entry_words;

    // Discard beats before the start beat
    if (range(0, 9) == 0) begin
      for (int i = range(1, 3); i > 0; i--) begin
        beat = {$urandom, $urandom, $urandom, $urandom};
        beat[121] = 1'b0;
        beats.push_back({1'(range(0, 1)), beat});
        discards_generated++;
      end
    end

    die = 8'(range(0, TRAFFIC_DIES - 1));
    if (range(0, 7) == 0) begin
      die = 8'(range(5, 6));
    end
    entry = die_shadow[die];
    case (range(0, 9))
      0: begin
        band = (range(0, 1) == 1) ? 22'sh200000 : 22'sh1fffff;
        tile = (range(0, 1) == 1) ? 16'hffff : 16'(range(0, 65535));
      end
      1: begin
        band = 22'($urandom);
        tile = 16'($urandom);
      end
      2: begin
        band = 22'(range(-8, 8));
        tile = 16'(range(16380, 16390));
      end
      default: begin
        band = 22'(range(-20000, 20000));
        tile = 16'(range(0, 2000));
      end
    endcase
    job_band.push_back(band);

    // Edge beats, the first one carries start
    edge_count = (range(0, 9) == 0) ? 0 : range(1, 40);
    winding    = 0;
    for (int i = 0; i < ((edge_count > 0) ? edge_count : 1); i++) begin
      beat          = {$urandom, $urandom, $urandom, $urandom};
      beat[95:0]    = make_edge(entry, band, tile);
      beat[103:96]  = die;
      beat[119:104] = tile;
      beat[120]     = (edge_count == 0) || (range(0, 15) == 0);
      beat[121]     = (i == 0) || (range(0, 7) == 0);
      last          = (i == ((edge_count > 0) ? edge_count - 1 : 0));
      words.delete();
      rows.delete();
      if (!beat[120]) begin
        model_edge(entry, band, tile, beat[95:0], winding);
      end
      if (words.size() > 0 || last) begin
        mask         = '0;
        row          = '0;
        entry_words  = '0;
        for (int e = 0; e < words.size(); e++) begin
          mask[e]                 = 1'b1;
          entry_words[64*e +: 64] = words[e];
          row[6*e +: 6]           = 6'(rows[e]);
        end
        bundle         = '0;
        bundle.mask    = mask;
        bundle.row     = row;
        bundle.entry   = entry_words;
        bundle.job_end = last;
        if (last) begin
          bundle.rule    = entry[112];
          bundle.winding = 5'(winding);
        end
        expected.push_back(bundle);
      end
      beats.push_back({last, beat});
    end
    jobs_generated++;
  endtask

  // Drive the edge stream
  int           beat_index = 0;
  logic [128:0] next_beat;

  always @(posedge clk) begin
    if (rst) begin
      edge_tvalid <= 1'b0;
    end else begin
      if (edge_tvalid && edge_tready) begin
        beat_index = beat_index + 1;
      end
      if (!edge_tvalid || edge_tready) begin
        if (beat_index < beats.size() && range(0, 99) < valid_percent) begin
          next_beat    = beats[beat_index];
          edge_tvalid <= 1'b1;
          edge_tdata  <= next_beat[127:0];
          edge_tlast  <= next_beat[128];
        end else begin
          edge_tvalid <= 1'b0;
          edge_tdata  <= {$urandom, $urandom, $urandom, $urandom};
        end
      end
    end
  end

  // Drive the registered stall, in runs of up to stall_burst cycles
  always @(posedge clk) begin
    if (rst) begin
      stall      <= 1'b0;
      stall_left <= 0;
    end else if (stall_left > 0) begin
      stall_left <= stall_left - 1;
    end else begin
      stall      <= (range(0, 99) < stall_percent);
      stall_left <= range(0, stall_burst - 1);
    end
  end

  // Model the job slots, with slot_free one cycle behind the slot count
  always @(posedge clk) begin
    slot_free <= !rst && (jobs_open < 2);
  end

  always @(posedge clk) begin
    int open_count;

    if (rst) begin
      jobs_open <= 0;
    end else begin
      open_count = jobs_open;
      for (int i = 0; i < finish_delay.size(); i++) begin
        finish_delay[i] = finish_delay[i] - 1;
      end
      while (finish_delay.size() > 0 && finish_delay[0] <= 0) begin
        void'(finish_delay.pop_front());
        open_count = open_count - 1;
      end
      if (job_started) begin
        open_count = open_count + 1;
        jobs_seen  = jobs_seen + 1;
        if (open_count > 2) begin
          $display("ERROR: job started without a free slot");
          errors++;
        end
      end
      if (bundle_valid && bundle_job_end) begin
        finish_delay.push_back(range(1, finish_max));
      end
      jobs_open <= open_count;
    end
  end

  // Present each job's band until its start beat is taken
  int band_index = 0;

  always @(posedge clk) begin
    if (!rst && job_started) begin
      band_index = band_index + 1;
    end
    if (band_index < job_band.size()) begin
      band_x <= job_band[band_index];
    end else begin
      band_x <= 22'($urandom);
    end
  end

  // Count events
  always @(posedge clk) begin
    if (!rst) begin
      discards_seen   += discard_beat ? 1 : 0;
      slot_waits_seen += slot_wait ? 1 : 0;
      ram_writes_seen += (ram_ce && ram_we) ? 1 : 0;
    end
  end

  // Check that bundles leave at most once every four unstalled cycles
  always @(posedge clk) begin
    if (rst) begin
      free_cycles = 4;
    end else begin
      if (bundle_valid && free_cycles < 4) begin
        cadence_errors++;
        errors++;
        $display("ERROR: bundle %0d unstalled cycles after the previous one", free_cycles);
      end
      if (bundle_valid) begin
        free_cycles = 0;
      end
      if (!stall) begin
        free_cycles = free_cycles + 1;
      end
    end
  end

  // Check every bundle
  always @(posedge clk) begin
    bundle_t      want;
    logic [3:0]   want_mask;
    logic [23:0]  want_row;
    logic [255:0] want_entry;
    bit           bad;

    if (!rst && stall && bundle_valid) begin
      $display("ERROR: bundle_valid while stalled");
      errors++;
    end
    if (!rst && bundle_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR: unexpected bundle mask %b", bundle_mask);
        errors++;
      end else begin
        want       = bundle_t'(expected.pop_front());
        want_mask  = want.mask;
        want_row   = want.row;
        want_entry = want.entry;
        bad  = (bundle_mask != want.mask) || (bundle_job_end != want.job_end);
        for (int e = 0; e < 4; e++) begin
          if (want_mask[e]) begin
            bad = bad || (bundle_entry[64*e +: 64] != want_entry[64*e +: 64]);
            bad = bad || (bundle_row[6*e +: 6] != want_row[6*e +: 6]);
            entries_checked++;
          end
        end
        if (want.job_end) begin
          bad = bad || (bundle_rule != want.rule) || (bundle_init_winding != want.winding);
        end
        if (bad) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR: bundle %0d differs", bundles_checked);
            $display("  got  mask %b end %b rule %b winding %0d", bundle_mask, bundle_job_end,
                     bundle_rule, bundle_init_winding);
            $display("  want mask %b end %b rule %b winding %0d", want.mask, want.job_end,
                     want.rule, want.winding);
            for (int e = 0; e < 4; e++) begin
              $display("  entry %0d got %h row %0d want %h row %0d", e,
                       bundle_entry[64*e +: 64], bundle_row[6*e +: 6],
                       want_entry[64*e +: 64], want_row[6*e +: 6]);
            end
          end
        end
        bundles_checked++;
      end
    end
  end

  // Access the die table as the register block does
  task automatic register_access(input bit write, input logic [7:0] index,
                                 input logic [127:0] data, output logic [127:0] result);
    @(posedge cfg_clk);
    die_req   <= 1'b1;
    die_write <= write;
    die_index <= index;
    die_wdata <= data;
    do begin
      @(posedge cfg_clk);
    end while (!die_ack);
    result  = die_rdata;
    die_req <= 1'b0;
    do begin
      @(posedge cfg_clk);
    end while (die_ack);
    if (write) begin
      writes_requested++;
    end
  endtask

  // Read back and rewrite entries while jobs run
  task automatic register_traffic();
    logic [127:0] result;
    logic [127:0] entry;
    logic [7:0]   index;

    while (!traffic_done) begin
      index = 8'($urandom);
      if (range(0, 2) == 0 && index >= TRAFFIC_DIES) begin
        entry = make_entry(index);
        register_access(1'b1, index, entry, result);
        die_shadow[index] = entry;
      end else begin
        register_access(1'b0, index, '0, result);
        if (result !== die_shadow[index]) begin
          $display("ERROR: die %0d read %h, expected %h", index, result, die_shadow[index]);
          errors++;
        end
      end
      repeat (range(0, 20)) @(posedge cfg_clk);
    end
  endtask

  // Run one phase of traffic
  task automatic run_phase(input string name, input int jobs, input int stall_level,
                           input int burst_level, input int valid_level, input int finish_level);
    int start_cycle;

    stall_percent = stall_level;
    stall_burst   = burst_level;
    valid_percent = valid_level;
    finish_max    = finish_level;
    for (int j = 0; j < jobs; j++) begin
      make_job();
    end
    start_cycle = 0;
    while (expected.size() > 0 || beat_index < beats.size()) begin
      @(posedge clk);
      start_cycle++;
      if (start_cycle > 20000000) begin
        $display("ERROR: phase %s timed out with %0d bundles left", name, expected.size());
        errors++;
        break;
      end
    end
    repeat (100) @(posedge clk);
    $display("phase %-10s jobs %5d bundles %6d entries %7d cycles %8d errors %0d", name,
             jobs_generated, bundles_checked, entries_checked, start_cycle, errors);
  endtask

  // Main sequence
  initial begin
    logic [127:0] result;
    int           jobs;

    jobs = 400;
    if ($value$plusargs("jobs=%d", jobs)) begin
      $display("running %0d jobs per phase", jobs);
    end

    repeat (6) @(posedge clk);
    rst <= 1'b0;

    // Load every die entry, then read a few back
    for (int i = 0; i < 256; i++) begin
      die_shadow[i] = make_entry(i);
      register_access(1'b1, 8'(i), die_shadow[i], result);
    end
    for (int i = 0; i < 16; i++) begin
      register_access(1'b0, 8'(i * 17), '0, result);
      if (result !== die_shadow[i * 17]) begin
        $display("ERROR: die %0d read %h, expected %h", i * 17, result, die_shadow[i * 17]);
        errors++;
      end
    end
    $display("die table loaded, %0d writes seen", ram_writes_seen);

    fork
      register_traffic();
    join_none

    run_phase("smooth", jobs, 0, 1, 100, 3);
    run_phase("stalls", jobs, 30, 1, 80, 40);
    run_phase("bursty", jobs, 70, 1, 50, 200);
    run_phase("slots", jobs, 10, 1, 100, 400);
    run_phase("runs", jobs, 20, 9, 90, 20);
    traffic_done = 1'b1;
    repeat (200) @(posedge clk);

    // Check the event outputs
    if (jobs_seen != jobs_generated) begin
      $display("ERROR: %0d job_started pulses for %0d jobs", jobs_seen, jobs_generated);
      errors++;
    end
    if (discards_seen != discards_generated) begin
      $display("ERROR: %0d discard pulses for %0d discarded beats", discards_seen,
               discards_generated);
      errors++;
    end
    if (ram_writes_seen != writes_requested) begin
      $display("ERROR: %0d table writes for %0d register writes", ram_writes_seen,
               writes_requested);
      errors++;
    end
    $display("cases: horizontal %0d outside %0d saturated %0d far-above %0d left %0d band %0d split %0d right %0d",
             class_count[0], class_count[1], class_count[2], class_count[3], class_count[4],
             class_count[5], class_count[6], class_count[7]);
    $display("cases: ties +%0d -%0d, initial winding %0d, remove past end %0d, vertical at band edge %0d, single crossing runs %0d",
             class_count[8], class_count[9], class_count[10], class_count[11], class_count[12],
             class_count[13]);
    $display("slot wait cycles %0d, discards %0d, register writes %0d", slot_waits_seen,
             discards_seen, writes_requested);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", bundles_checked);
    end else begin
      $display("%0d passed, %0d failed", bundles_checked - errors, errors);
    end
    $finish;
  end

endmodule
