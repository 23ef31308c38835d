// Back end unit testbench
`timescale 1ns / 1ps

module back_tb #(
  parameter int FILL_COLUMNS = 64
);

  localparam int W = FILL_COLUMNS;
  localparam int BEATS = W / 32;
  localparam int MAX_JOBS = 48;
  localparam int MAX_BUNDLES = 600;
  localparam int SUSTAINED_JOBS = 8;
  localparam logic [31:0] QUEENS = 32'h3162_5740;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = !clk;

  // Front side
  logic         bundle_valid;
  logic [3:0]   bundle_mask;
  logic [23:0]  bundle_row;
  logic [255:0] bundle_entry;
  logic         bundle_job_end;
  logic         bundle_rule;
  logic [4:0]   bundle_init_winding;
  logic         job_started;
  logic         conflict_next;
  logic         slot_free;
  logic         stall;

  // Between the units
  logic [1:0]   bank_claim_next;
  logic [1:0]   bank_read;
  logic [6:0]   bank_read_slot;
  logic         heads_read;
  logic [5:0]   heads_read_row;
  logic         raster_done;
  logic         raster_ready;
  logic         raster_half;
  logic         raster_rule;
  logic [4:0]   raster_winding;
  logic [6:0]   next_row_runs;
  logic         issue_carried;
  logic         issue_bucket;
  logic         issue_resolve;
  logic         issue_preset;
  logic         issue_bank;
  logic [5:0]   issue_row;
  logic         issue_rule;
  logic         issue_buffer;
  logic [4:0]   issue_winding;
  logic [1:0]   buffer_free;
  logic         fill_start;
  logic         fill_buffer;
  logic         step_broadcast;
  logic [55:0]  step_limit;
  logic [7:0]   step_valid;
  logic         step_dir;
  logic         step_preset;
  logic [4:0]   step_winding;
  logic         step_resolve;
  logic [5:0]   step_row;
  logic         step_rule;
  logic         step_buffer;
  logic [40*W-1:0] counts;
  logic         row_write;
  logic         row_write_buffer;
  logic [5:0]   row_write_row;
  logic [255:0] row_write_data;

  // Memory pins
  logic         bank0_ce, bank0_we, bank1_ce, bank1_we;
  logic [7:0]   bank0_addr, bank1_addr;
  logic [63:0]  bank0_wdata, bank1_wdata, bank0_rdata, bank1_rdata;
  logic         heads_ce, heads_we;
  logic [5:0]   heads_addr;
  logic [27:0]  heads_wdata, heads_rdata;
  logic         active_ren, active_wen;
  logic [5:0]   active_raddr, active_waddr;
  logic [63:0]  active_rdata, active_wdata;
  logic         buffer0_ce, buffer0_we, buffer1_ce, buffer1_we;
  logic [5:0]   buffer0_addr, buffer1_addr;
  logic [255:0] buffer0_wdata, buffer1_wdata, buffer0_rdata, buffer1_rdata;

  // Dose stream and events
  logic [127:0] dose_tdata;
  logic         dose_tvalid;
  logic         dose_tlast;
  logic         dose_tready;
  logic [1:0]   drop_half;
  logic [1:0]   drop_row;
  logic         drop_active;
  logic         buffer_wait;
  logic         conflict_cycle;
  logic         job_done;

  // Units under test
  edge_table u_edge_table (.*);

  row_sequencer u_sequencer (.*);

  stepper u_stepper (
    .issue_slot (active_raddr),
    .*
  );

  fill_array #(.FILL_COLUMNS (W)) u_fill_array (.*);

  resolve #(.FILL_COLUMNS (W)) u_resolve (.*);

  dose_out #(.FILL_COLUMNS (W)) u_dose_out (.*);

  // Memories
  sram_256x64 u_edge_bank0 (
    .clk (clk), .ce_in (bank0_ce), .we_in (bank0_we), .addr_in (bank0_addr),
    .wd_in (bank0_wdata), .rd_out (bank0_rdata)
  );

  sram_256x64 u_edge_bank1 (
    .clk (clk), .ce_in (bank1_ce), .we_in (bank1_we), .addr_in (bank1_addr),
    .wd_in (bank1_wdata), .rd_out (bank1_rdata)
  );

  sram_64x28 u_row_heads (
    .clk (clk), .ce_in (heads_ce), .we_in (heads_we), .addr_in (heads_addr),
    .wd_in (heads_wdata), .rd_out (heads_rdata)
  );

  regfile_64x64 u_active_list (
    .clk (clk), .ren_in (active_ren), .raddr_in (active_raddr), .rdata_out (active_rdata),
    .wen_in (active_wen), .waddr_in (active_waddr), .wdata_in (active_wdata),
    .wmask_in ({64{1'b1}})
  );

  sram_64x256 u_row_buffer0 (
    .clk (clk), .ce_in (buffer0_ce), .we_in (buffer0_we), .addr_in (buffer0_addr),
    .wd_in (buffer0_wdata), .rd_out (buffer0_rdata)
  );

  sram_64x256 u_row_buffer1 (
    .clk (clk), .ce_in (buffer1_ce), .we_in (buffer1_we), .addr_in (buffer1_addr),
    .wd_in (buffer1_wdata), .rd_out (buffer1_rdata)
  );

  // Job store
  int           job_count = 0;
  int           bundle_count [MAX_JOBS];
  logic [3:0]   job_mask [MAX_JOBS][MAX_BUNDLES];
  logic [23:0]  job_rows [MAX_JOBS][MAX_BUNDLES];
  logic [255:0] job_entries [MAX_JOBS][MAX_BUNDLES];
  logic         job_rule [MAX_JOBS];
  logic [4:0]   job_winding [MAX_JOBS];
  string        job_name [MAX_JOBS];
  logic [255:0] expect_row [MAX_JOBS][64];
  int           expect_cycles [MAX_JOBS][64];
  int           expect_drop_table = 0;
  int           expect_drop_active = 0;
  longint       expect_runs = 0;
  longint       expect_steps = 0;
  longint       expect_covered = 0;

  // Floor division
  function automatic longint floor_div(longint a, longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) begin
      q = q - 1;
    end
    return q;
  endfunction

  // Pack an entry word
  function automatic logic [63:0] entry_word(longint x, longint slope, int count, int first, int dir);
    logic [63:0] word;
    word = '0;
    word[21:0] = 22'(x);
    word[44:22] = 23'(slope);
    word[52:45] = 8'(count);
    word[55:53] = 3'(first);
    word[56] = (dir > 0);
    return word;
  endfunction

  // Open a job
  function automatic void begin_job(string name);
    job_name[job_count] = name;
    bundle_count[job_count] = 0;
    job_winding[job_count] = 5'd0;
  endfunction

  // Add one bundle to the open job
  function automatic void add_bundle(int count, int rows [4], logic [63:0] words [4]);
    int b;
    int position;
    b = bundle_count[job_count];
    job_mask[job_count][b] = 4'd0;
    job_rows[job_count][b] = '0;
    job_entries[job_count][b] = '0;
    position = 0;
    for (int i = 0; i < count; i++) begin
      // Leave a hole in the mask now and then
      if (count < 4 && position < 3 && $urandom_range(0, 7) == 0 && position - i < 4 - count) begin
        position++;
      end
      job_mask[job_count][b][position] = 1'b1;
      job_rows[job_count][b][6*position +: 6] = 6'(rows[i]);
      job_entries[job_count][b][64*position +: 64] = words[i];
      position++;
    end
    bundle_count[job_count] = b + 1;
  endfunction

  // Cut an edge into steps and runs, as the interface specification defines them
  function automatic void add_edge(longint x0, longint y0, longint x1, longint y1);
    longint xt, yt, xb, yb, dx, dy, ja, jb, t, xa, slope, crossing;
    int dir;
    int left_first, left_last, band_first, band_last;
    int count;
    int rows [4];
    logic [63:0] words [4];
    count = 0;
    if (y0 == y1) begin
      if ($urandom_range(0, 1) == 1) begin
        add_bundle(0, rows, words);
      end
      return;
    end
    dir = (y1 > y0) ? 1 : -1;
    if (y0 < y1) begin
      xt = x0;
      yt = y0;
      xb = x1;
      yb = y1;
    end else begin
      xt = x1;
      yt = y1;
      xb = x0;
      yb = y0;
    end
    dx = xb - xt;
    dy = yb - yt;
    ja = floor_div(yt, 2);
    ja = (ja < 0) ? 0 : ja;
    jb = floor_div(yb - 2, 2);
    jb = (jb > 511) ? 511 : jb;
    if (ja > jb) begin
      return;
    end
    t = 2 * ja + 1 - yt;
    xa = 4096 * xt + floor_div(4096 * dx * t, dy);
    slope = (8192 * dx) / dy;
    slope = (slope < -(1 << 22)) ? -(1 << 22) : slope;
    slope = (slope > (1 << 22) - 1) ? (1 << 22) - 1 : slope;
    left_first = -1;
    left_last = -1;
    band_first = -1;
    band_last = -1;
    for (int k = 0; k <= jb - ja; k++) begin
      crossing = xa + k * slope;
      if (crossing < 4096) begin
        left_first = (left_first < 0) ? k : left_first;
        left_last = k;
      end else if (crossing < 65536 * W) begin
        band_first = (band_first < 0) ? k : band_first;
        band_last = k;
      end
    end
    if (left_first >= 0) begin
      if (ja + left_first == 0) begin
        job_winding[job_count] = job_winding[job_count] + 5'(dir);
      end else begin
        rows[count] = int'((ja + left_first) / 8);
        words[count] = entry_word(0, 0, 0, int'((ja + left_first) % 8), dir);
        count++;
      end
      if (ja + left_last + 1 <= 511) begin
        rows[count] = int'((ja + left_last + 1) / 8);
        words[count] = entry_word(0, 0, 0, int'((ja + left_last + 1) % 8), -dir);
        count++;
      end
    end
    if (band_first >= 0) begin
      for (int k = band_first; k <= band_last; k += 256) begin
        int length;
        length = (band_last - k + 1 > 256) ? 256 : band_last - k + 1;
        rows[count] = int'((ja + k) / 8);
        words[count] = entry_word(xa + k * slope, slope, length - 1, int'((ja + k) % 8), dir);
        count++;
      end
    end
    add_bundle(count, rows, words);
  endfunction

  // Close a polygon given in pixels
  function automatic void add_polygon(real xs [], real ys []);
    int n;
    n = xs.size();
    for (int i = 0; i < n; i++) begin
      add_edge(longint'(xs[i] * 16.0), longint'(ys[i] * 16.0),
               longint'(xs[(i + 1) % n] * 16.0), longint'(ys[(i + 1) % n] * 16.0));
    end
  endfunction

  // Add a rectangle in 1/16 pixel
  function automatic void add_box(longint left, longint top, longint right, longint bottom, int dir);
    if (dir > 0) begin
      add_edge(left, top, left, bottom);
      add_edge(left, bottom, right, bottom);
      add_edge(right, bottom, right, top);
      add_edge(right, top, left, top);
    end else begin
      add_edge(left, top, right, top);
      add_edge(right, top, right, bottom);
      add_edge(right, bottom, left, bottom);
      add_edge(left, bottom, left, top);
    end
  endfunction

  // Insert, rasterize and resolve a job by direct per-sample counting
  function automatic void reference(int job);
    int allocated [2];
    int row_count [64];
    logic [63:0] bucket [64][$];
    logic [63:0] carried [$];
    logic [63:0] carried_next [$];
    logic [4:0] count [W][8];
    logic [4:0] carry_winding;
    int runs, steps;
    allocated[0] = 0;
    allocated[1] = 0;
    for (int r = 0; r < 64; r++) begin
      row_count[r] = 0;
      bucket[r].delete();
    end

    // Apply the table limits in insertion order
    for (int b = 0; b < bundle_count[job]; b++) begin
      for (int i = 0; i < 4; i++) begin
        if (job_mask[job][b][i]) begin
          int row;
          row = int'(job_rows[job][b][6*i +: 6]);
          if (allocated[row % 2] == 128) begin
            expect_drop_table++;
          end else if (row_count[row] == 127) begin
            expect_drop_table++;
          end else begin
            allocated[row % 2]++;
            row_count[row]++;
            bucket[row].push_back(job_entries[job][b][64*i +: 64]);
          end
        end
      end
    end

    // Walk the rows
    carry_winding = job_winding[job];
    carried.delete();
    for (int r = 0; r < 64; r++) begin
      logic [63:0] work [$];
      for (int c = 0; c < W; c++) begin
        for (int s = 0; s < 8; s++) begin
          count[c][s] = carry_winding;
        end
      end
      runs = 0;
      steps = 0;
      carried_next.delete();
      work = carried;
      for (int e = bucket[r].size() - 1; e >= 0; e--) begin
        work.push_back(bucket[r][e]);
      end
      foreach (work[e]) begin
        longint x, slope;
        int length_left, first, dir;
        x = longint'(work[e][21:0]);
        slope = longint'(signed'(work[e][44:22]));
        length_left = int'(work[e][52:45]);
        first = int'(work[e][55:53]);
        dir = work[e][56] ? 1 : -1;
        if (x == 0) begin
          steps++;
          for (int s = first; s < 8; s++) begin
            for (int c = 0; c < W; c++) begin
              count[c][s] = count[c][s] + 5'(dir);
            end
          end
          carry_winding = carry_winding + 5'(dir);
        end else begin
          runs++;
          for (int s = first; s < 8 && s - first <= length_left; s++) begin
            longint crossing;
            crossing = x + (s - first) * slope;
            for (int c = 0; c < W; c++) begin
              if (crossing < 4096 * (16 * c + 2 * int'(QUEENS[4*s +: 4]) + 1)) begin
                count[c][s] = count[c][s] + 5'(dir);
              end
            end
          end
          if (first + length_left >= 8) begin
            if (carried_next.size() < 64) begin
              carried_next.push_back(entry_word(x + (8 - first) * slope, slope, length_left - (8 - first), 0, dir));
            end else begin
              expect_drop_active++;
            end
          end
        end
      end
      carried = carried_next;
      expect_cycles[job][r] = runs + steps + 1;
      expect_runs += runs;
      expect_steps += steps;

      // Count covered samples
      expect_row[job][r] = '0;
      for (int c = 0; c < W; c++) begin
        int dose;
        dose = 0;
        for (int s = 0; s < 8; s++) begin
          if (job_rule[job] ? count[c][s][0] : (count[c][s] != 5'd0)) begin
            dose++;
          end
        end
        expect_row[job][r][4*c +: 4] = 4'(dose);
        expect_covered += dose;
      end
    end
  endfunction

  // Close the open job
  function automatic void end_job(logic rule);
    job_rule[job_count] = rule;
    if (bundle_count[job_count] == 0 || $urandom_range(0, 2) == 0) begin
      int rows [4];
      logic [63:0] words [4];
      add_bundle(0, rows, words);
    end
    reference(job_count);
    job_count++;
  endfunction

  // Random polygon around the band
  function automatic void add_random_polygon(int vertices, int spread);
    real xs [];
    real ys [];
    real center_x, center_y;
    xs = new[vertices];
    ys = new[vertices];
    center_x = real'($urandom_range(0, W * 16 + 2 * spread)) / 16.0 - real'(spread) / 16.0;
    center_y = real'($urandom_range(0, 1024 + 200)) / 16.0 - 6.0;
    for (int i = 0; i < vertices; i++) begin
      xs[i] = center_x + real'($urandom_range(0, 2 * spread)) / 16.0 - real'(spread) / 16.0;
      ys[i] = center_y + real'($urandom_range(0, 2 * spread)) / 16.0 - real'(spread) / 16.0;
    end
    add_polygon(xs, ys);
  endfunction

  // Build the jobs
  task automatic build_jobs();
    // Seven runs in every row, for the sustained rate
    for (int j = 0; j < SUSTAINED_JOBS; j++) begin
      begin_job($sformatf("sustained %0d", j));
      for (int i = 0; i < 7; i++) begin
        add_edge(16 * (3 + 4 * i) + j, -16, 16 * (4 + 4 * i) + 3 * j, 16 * 65 + 3);
      end
      end_job(1'(j % 2));
    end

    // Empty tile
    begin_job("empty");
    end_job(1'b0);

    // Overlapping boxes under both rules
    for (int rule = 0; rule < 2; rule++) begin
      begin_job(rule == 0 ? "boxes nonzero" : "boxes even-odd");
      add_box(16 * 3, 16 * 2, 16 * 20, 16 * 30, 1);
      add_box(16 * 10, 16 * 12, 16 * 28, 16 * 50, 1);
      add_box(16 * 12 + 3, 16 * 14 + 5, 16 * 14 + 9, 16 * 40 + 7, -1);
      add_box(-16 * 5, 16 * 40, 16 * 6, 16 * 70, 1);
      add_box(16 * (W - 4), -16 * 3, 16 * (W + 9), 16 * 9 + 3, 1);
      end_job(1'(rule));
    end

    // Runs starting at every sub-scanline, in and across the band
    begin_job("every first sub-scanline");
    for (int f = 0; f < 8; f++) begin
      add_edge(16 * 5 + 8 * f, 16 * 8 + 2 * f, 16 * 9 + 8 * f, 16 * 8 + 2 * f + 37);
      add_edge(16 * (W - 5), 16 * 20 + 2 * f, 16 * (W + 12), 16 * 20 + 2 * f + 34);
      add_edge(16 * 2, 16 * 30 + 2 * f, -16 * 7, 16 * 30 + 2 * f + 40);
    end
    add_edge(952, 14, 1224, 48);
    add_edge(1224, 48, 1120, 144);
    add_edge(1120, 144, 952, 14);
    end_job(1'b0);

    // Many left steps and a band at the right end of a wide shape
    begin_job("left steps");
    for (int i = 0; i < 40; i++) begin
      add_box(-16 * 400 - 16 * i, 16 * i + 3, 16 * 2 + i, 16 * (i + 3) + 11, (i % 2 == 0) ? 1 : -1);
    end
    end_job(1'b1);

    // A full row
    begin_job("row limit");
    for (int i = 0; i < 131; i++) begin
      add_edge(16 * 4 + 3 * i, 160, 16 * 4 + 3 * i + 5, 176);
    end
    add_box(16 * 2, 16 * 30, 16 * 10, 16 * 33, 1);
    end_job(1'b1);

    // A full half
    begin_job("half limit");
    for (int i = 0; i < 150; i++) begin
      add_edge(16 * 4 + 5 * i, 16 * 16 * (i % 16) + 2, 16 * 5 + 5 * i, 16 * 16 * (i % 16) + 14);
    end
    add_box(16 * 2, 16 * 35, 16 * 10, 16 * 37, 1);
    end_job(1'b0);

    // More than 64 carried runs
    begin_job("active limit");
    for (int i = 0; i < 72; i++) begin
      add_edge(16 * 2 + 6 * i, -16, 16 * 3 + 6 * i + (i % 7), 16 * 70);
    end
    end_job(1'b1);

    begin_job("active limit, late start");
    for (int i = 0; i < 70; i++) begin
      add_edge(16 * 3 + 7 * i, 16 * 20 + i % 11, 16 * 1 + 7 * i, 16 * 50 + 3);
    end
    add_box(16 * 2, 16 * 2, 16 * 6, 16 * 60, 1);
    end_job(1'b0);

    // Random polygons
    for (int j = 0; j < 24; j++) begin
      int polygons;
      begin_job($sformatf("random %0d", j));
      polygons = $urandom_range(1, 12);
      for (int p = 0; p < polygons; p++) begin
        add_random_polygon($urandom_range(3, 9), (j % 3 == 0) ? 80 : 16 * $urandom_range(4, 40));
      end
      end_job(1'($urandom_range(0, 1)));
    end
  endtask

  // Front model with its stall register
  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else begin
      stall <= conflict_next;
    end
  end

  int send_order [200];
  int send_count = 0;
  int send_job = 0;
  int started_jobs = 0;
  int send_bundle = 0;
  int send_delay = 0;
  logic front_busy = 1'b0;
  logic resumed = 1'b0;

  always @(negedge clk) begin
    bundle_valid <= 1'b0;
    job_started <= 1'b0;
    bundle_mask <= '0;
    bundle_job_end <= 1'b0;
    if (!rst) begin
      if (!front_busy) begin
        if (send_job < send_count && slot_free && (resumed || $urandom_range(0, 3) != 0)) begin
          job_started <= 1'b1;
          front_busy <= 1'b1;
          started_jobs = send_job + 1;
          send_bundle = 0;
          send_delay = $urandom_range(3, 12);
        end
      end else if (send_delay > 0) begin
        send_delay--;
      end else if (!stall && $urandom_range(0, 9) != 0) begin
        bundle_valid <= 1'b1;
        bundle_mask <= job_mask[send_order[send_job]][send_bundle];
        bundle_row <= job_rows[send_order[send_job]][send_bundle];
        bundle_entry <= job_entries[send_order[send_job]][send_bundle];
        bundle_rule <= job_rule[send_order[send_job]];
        bundle_init_winding <= job_winding[send_order[send_job]];
        bundle_job_end <= (send_bundle == bundle_count[send_order[send_job]] - 1);
        send_bundle++;
        if (send_bundle == bundle_count[send_order[send_job]]) begin
          front_busy <= 1'b0;
          send_job++;
        end
      end
    end
  end

  // Backpressure on the dose stream
  int ready_mode = 0;

  always @(negedge clk) begin
    case (ready_mode)
      0: dose_tready <= 1'b1;
      1: dose_tready <= ($urandom_range(0, 1) == 1);
      2: dose_tready <= ($urandom_range(0, 9) == 0);
      default: dose_tready <= ($urandom_range(0, 99) < 90);
    endcase
  end

  always @(negedge clk) begin
    if (beat_job >= SUSTAINED_JOBS && $urandom_range(0, 499) == 0) begin
      ready_mode = $urandom_range(0, 3);
    end
  end

  // Check every dose beat
  int errors = 0;
  int beat_job = 0;
  int beat_row = 0;
  int beat_index = 0;
  int beats_total = 0;
  logic [127:0] held_data;
  logic held_valid = 1'b0;

  always @(posedge clk) begin
    if (!rst && dose_tvalid) begin
      if (held_valid && (dose_tdata != held_data)) begin
        $display("ERROR dose_tdata changed while waiting for ready");
        errors++;
      end
      held_valid <= !dose_tready;
      held_data <= dose_tdata;
    end else begin
      held_valid <= 1'b0;
    end

    if (!rst && dose_tvalid && dose_tready) begin
      logic [127:0] expected;
      logic expected_last;
      expected = 128'(expect_row[send_order[beat_job]][beat_row] >> (128 * beat_index));
      expected_last = (beat_row == 63) && (beat_index == BEATS - 1);
      if (beat_job >= send_count) begin
        $display("ERROR beat after the last job");
        errors++;
      end else if (dose_tdata != expected || dose_tlast != expected_last) begin
        if (errors < 20) begin
          $display("ERROR job %0d (%s) row %0d beat %0d: got %032h last %0d, expected %032h last %0d",
                   beat_job, job_name[send_order[beat_job]], beat_row, beat_index, dose_tdata, dose_tlast,
                   expected, expected_last);
        end
        errors++;
      end
      beats_total++;
      beat_index++;
      if (beat_index == BEATS) begin
        beat_index = 0;
        beat_row++;
        if (beat_row == 64) begin
          beat_row = 0;
          $display("job %0d (%s) checked", beat_job, job_name[send_order[beat_job]]);
          beat_job++;
        end
      end
    end
  end

  // Check row times against E + S + 1
  int cycle = 0;
  int raster_job = 0;
  int raster_row = 0;
  int last_mark = 0;
  int last_preset = 0;
  int sustained_worst = 0;
  int row_time_errors = 0;
  longint raster_cycles = 0;
  longint ideal_cycles = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst && issue_preset) begin
      if (raster_job > 0 && raster_job < SUSTAINED_JOBS) begin
        if (cycle - last_preset > sustained_worst) begin
          sustained_worst = cycle - last_preset;
        end
      end
      last_preset = cycle;
      last_mark = cycle + 2;
      raster_row = 0;
    end
    if (!rst && issue_resolve) begin
      int expected;
      expected = expect_cycles[send_order[raster_job]][raster_row];
      ideal_cycles += expected;
      if (cycle - last_mark + 1 != expected) begin
        if (row_time_errors < 10) begin
          $display("ERROR job %0d row %0d took %0d cycles, expected %0d", raster_job, raster_row,
                   cycle - last_mark + 1, expected);
        end
        row_time_errors++;
      end
      last_mark = cycle + 1;
      raster_row++;
      if (raster_row == 64) begin
        raster_job++;
      end
    end
  end

  // Count events
  int drop_table_seen = 0;
  int drop_active_seen = 0;
  int conflict_seen = 0;
  int buffer_wait_seen = 0;
  int jobs_done_seen = 0;

  always @(posedge clk) begin
    if (!rst) begin
      drop_table_seen += $countones(drop_half) + $countones(drop_row);
      drop_active_seen += int'(drop_active);
      conflict_seen += int'(conflict_cycle);
      buffer_wait_seen += int'(buffer_wait);
      jobs_done_seen += int'(job_done);
    end
  end

  // Never let a bank read meet an insertion
  always @(posedge clk) begin
    if (!rst && ((bank_read[0] && !u_edge_table.bank_busy[0]) || (bank_read[1] && !u_edge_table.bank_busy[1]))) begin
      $display("ERROR bucket read without a claim");
      errors++;
    end
  end

  // Run
  initial begin
    int seed;
    int timeout;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("back_tb: FILL_COLUMNS %0d, seed %0d", W, seed);
    build_jobs();
    $display("back_tb: %0d jobs built, %0d runs and %0d steps in rows, %0d covered samples",
             job_count, expect_runs, expect_steps, expect_covered);
    $display("back_tb: %0d table drops and %0d active drops expected", expect_drop_table, expect_drop_active);
    for (int j = 0; j < job_count; j++) begin
      send_order[j] = j;
    end
    send_count = job_count;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    timeout = 0;
    while (beat_job < job_count && timeout < 400000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (20) @(posedge clk);
    if (beat_job < job_count) begin
      $display("ERROR timeout with %0d of %0d jobs received", beat_job, job_count);
      errors++;
    end
    if (drop_table_seen != expect_drop_table) begin
      $display("ERROR %0d table drops reported, %0d expected", drop_table_seen, expect_drop_table);
      errors++;
    end
    if (drop_active_seen != expect_drop_active) begin
      $display("ERROR %0d active drops reported, %0d expected", drop_active_seen, expect_drop_active);
      errors++;
    end
    if (jobs_done_seen != job_count) begin
      $display("ERROR %0d job_done pulses, %0d expected", jobs_done_seen, job_count);
      errors++;
    end

    // Resend some jobs and reset in the middle of the traffic
    for (int reset_round = 0; reset_round < 4; reset_round++) begin
      int reset_row;
      for (int j = 0; j < 5; j++) begin
        send_order[send_count] = $urandom_range(SUSTAINED_JOBS, job_count - 1);
        send_count++;
      end
      reset_row = $urandom_range(0, 63);
      $display("back_tb: reset during job %0d row %0d", beat_job + 1, reset_row);
      timeout = 0;
      while (!(beat_job == send_count - 4 && beat_row == reset_row) && timeout < 200000) begin
        @(posedge clk);
        timeout++;
      end
      @(negedge clk);
      rst <= 1'b1;
      repeat ($urandom_range(1, 4)) @(negedge clk);
      rst <= 1'b0;
      front_busy = 1'b0;
      resumed = 1'b1;
      send_job = started_jobs;
      beat_job = started_jobs;
      beat_row = 0;
      beat_index = 0;
      raster_job = started_jobs;
      raster_row = 0;
      for (int j = 0; j < 3; j++) begin
        send_order[send_count] = $urandom_range(SUSTAINED_JOBS, job_count - 1);
        send_count++;
      end
      @(negedge clk);
      resumed = 1'b0;
      timeout = 0;
      while (beat_job < send_count && timeout < 200000) begin
        @(posedge clk);
        timeout++;
      end
      if (beat_job < send_count) begin
        $display("ERROR timeout after the reset");
        errors++;
      end
    end
    repeat (20) @(posedge clk);
    $display("back_tb: %0d beats, %0d rasterizer cycles over %0d ideal row cycles, %0d conflict cycles, %0d buffer wait cycles",
             beats_total, cycle, ideal_cycles, conflict_seen, buffer_wait_seen);
    $display("back_tb: sustained jobs at E = 7 took at most %0d cycles each", sustained_worst);
    if (W == 64 && sustained_worst > 514) begin
      $display("ERROR sustained job time above 514 cycles");
      errors++;
    end
    if (errors == 0 && row_time_errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d dose errors, %0d row time errors", errors, row_time_errors);
    end
    $finish;
  end

endmodule
