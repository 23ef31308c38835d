// Spinebill-RAST reference model

package rast_model_pkg;

  // Tile and limits
  localparam int TILE_ROWS = 64;
  localparam int SUBSCANLINES = 512;
  localparam int MAX_COLUMNS = 64;
  localparam int HALF_LIMIT = 128;
  localparam int ROW_LIMIT = 127;
  localparam int ACTIVE_LIMIT = 64;
  localparam int RUN_LIMIT = 256;
  localparam longint SLOPE_MAX = 64'sd4194303;
  localparam longint SLOPE_MIN = -64'sd4194304;

  typedef logic signed [127:0] wide_t;

  typedef struct {
    longint a;
    longint b;
    longint c;
    longint d;
    longint tx;
    longint ty;
    bit     even_odd;
  } die_entry_t;

  typedef struct {
    longint x0;
    longint y0;
    longint x1;
    longint y1;
  } edge_t;

  typedef struct {
    bit     valid;
    int     dir;
    int     ja;
    int     jb;
    longint xa;
    longint slope;
  } crossing_t;

  typedef struct {
    bit     is_step;
    int     j;
    int     length;
    longint x;
    longint slope;
    int     dir;
  } entry_t;

  // Eight-queens offset of sub-scanline s
  function automatic int queen_offset(int s);
    case (s & 7)
      0: return 0;
      1: return 4;
      2: return 7;
      3: return 5;
      4: return 2;
      5: return 6;
      6: return 1;
      default: return 3;
    endcase
  endfunction

  // Extract a signed field
  function automatic longint signed_field(logic [127:0] bits, int lsb, int width);
    logic [127:0] shifted;
    longint value;
    shifted = bits >> lsb;
    value = longint'(shifted[63:0] & ((64'd1 << width) - 1));
    if (value[width - 1])
      value = value - (64'sd1 <<< width);
    return value;
  endfunction

  // Decode a die entry
  function automatic die_entry_t die_from_bits(logic [127:0] bits);
    die_entry_t die;
    die.a = signed_field(bits, 0, 16);
    die.b = signed_field(bits, 16, 16);
    die.c = signed_field(bits, 32, 16);
    die.d = signed_field(bits, 48, 16);
    die.tx = signed_field(bits, 64, 24);
    die.ty = signed_field(bits, 88, 24);
    die.even_odd = bits[112];
    return die;
  endfunction

  // Encode a die entry
  function automatic logic [127:0] die_to_bits(die_entry_t die, logic [14:0] spare = '0);
    logic [127:0] bits;
    bits = '0;
    bits[15:0] = die.a[15:0];
    bits[31:16] = die.b[15:0];
    bits[47:32] = die.c[15:0];
    bits[63:48] = die.d[15:0];
    bits[87:64] = die.tx[23:0];
    bits[111:88] = die.ty[23:0];
    bits[112] = die.even_odd;
    bits[127:113] = spare;
    return bits;
  endfunction

  // Pack an edge beat
  function automatic logic [127:0] edge_beat(edge_t e, int die, int tile, bit empty, bit start);
    logic [127:0] bits;
    bits = '0;
    bits[23:0] = e.x0[23:0];
    bits[47:24] = e.y0[23:0];
    bits[71:48] = e.x1[23:0];
    bits[95:72] = e.y1[23:0];
    bits[103:96] = die[7:0];
    bits[119:104] = tile[15:0];
    bits[120] = empty;
    bits[121] = start;
    return bits;
  endfunction

  // Unpack the vertices of an edge beat
  function automatic edge_t edge_from_beat(logic [127:0] bits);
    edge_t e;
    e.x0 = signed_field(bits, 0, 24);
    e.y0 = signed_field(bits, 24, 24);
    e.x1 = signed_field(bits, 48, 24);
    e.y1 = signed_field(bits, 72, 24);
    return e;
  endfunction

  // Round value / 2^20 to nearest, ties away from zero
  function automatic longint round_scaled(longint value);
    longint half;
    half = 64'sd1 <<< 19;
    if (value >= 0)
      return (value + half) >>> 20;
    return -((half - value) >>> 20);
  endfunction

  // Move a vertex to panel coordinates
  function automatic longint panel_x(die_entry_t die, longint x, longint y);
    return round_scaled(((x + die.tx) <<< 20) + die.a * x + die.b * y);
  endfunction

  function automatic longint panel_y(die_entry_t die, longint x, longint y);
    return round_scaled(((y + die.ty) <<< 20) + die.c * x + die.d * y);
  endfunction

  // Floor division by a positive denominator
  function automatic wide_t floor_divide(wide_t numerator, wide_t denominator);
    wide_t quotient;
    quotient = numerator / denominator;
    if (numerator < 0 && quotient * denominator != numerator)
      quotient = quotient - 1;
    return quotient;
  endfunction

  // Crossings of one band-relative edge within the tile
  function automatic crossing_t edge_crossings(longint xr0, longint yr0, longint xr1, longint yr1);
    crossing_t cr;
    longint xt;
    longint yt;
    longint xb;
    longint yb;
    longint dx;
    longint dy;
    longint ja;
    longint jb;
    longint t;
    wide_t offset;
    longint slope;

    cr.valid = 0;
    cr.dir = 0;
    cr.ja = 0;
    cr.jb = -1;
    cr.xa = 0;
    cr.slope = 0;
    if (yr0 == yr1)
      return cr;

    // Order the vertices top to bottom
    if (yr1 > yr0) begin
      cr.dir = 1;
      xt = xr0;
      yt = yr0;
      xb = xr1;
      yb = yr1;
    end else begin
      cr.dir = -1;
      xt = xr1;
      yt = yr1;
      xb = xr0;
      yb = yr0;
    end
    dx = xb - xt;
    dy = yb - yt;

    // Clip to the tile's sub-scanlines
    ja = yt >>> 1;
    if (ja < 0)
      ja = 0;
    jb = (yb - 2) >>> 1;
    if (jb > SUBSCANLINES - 1)
      jb = SUBSCANLINES - 1;
    if (ja > jb)
      return cr;

    // First crossing from the exact line, then the truncated slope
    t = 2 * ja + 1 - yt;
    offset = floor_divide(wide_t'(dx) * wide_t'(t) * 4096, wide_t'(dy));
    slope = (8192 * dx) / dy;
    if (slope > SLOPE_MAX)
      slope = SLOPE_MAX;
    if (slope < SLOPE_MIN)
      slope = SLOPE_MIN;

    cr.valid = 1;
    cr.ja = int'(ja);
    cr.jb = int'(jb);
    cr.xa = 4096 * xt + longint'(offset);
    cr.slope = slope;
    return cr;
  endfunction

  // First column whose sample lies right of crossing x on sub-scanline s
  function automatic int first_column(longint x, int s, int columns);
    longint column;
    column = ((x - 4096 * (2 * queen_offset(s) + 1)) >>> 16) + 1;
    if (column < 0)
      column = 0;
    if (column > columns)
      column = columns;
    return int'(column);
  endfunction

  // Cut one edge into steps and runs, return the contiguity errors
  function automatic int split_edge(crossing_t cr, int columns, output entry_t parts[$], output int winding_above);
    int first[3];
    int last[3];
    int kind;
    int previous_kind;
    int errors;
    longint x;
    entry_t e;

    parts.delete();
    errors = 0;
    winding_above = 0;
    for (int i = 0; i < 3; i++) begin
      first[i] = -1;
      last[i] = -1;
    end

    // Classify every crossing as left, in-band or right
    previous_kind = -1;
    for (int k = 0; k <= cr.jb - cr.ja; k++) begin
      x = cr.xa + k * cr.slope;
      if (x < 4096)
        kind = 0;
      else if (x < (longint'(columns) <<< 16))
        kind = 1;
      else
        kind = 2;
      if (first[kind] < 0) begin
        first[kind] = k;
      end else if (kind != previous_kind) begin
        $display("MODEL ERROR part %0d of an edge is not contiguous at k = %0d", kind, k);
        errors++;
      end
      last[kind] = k;
      previous_kind = kind;
    end

    // Left part as two steps
    if (first[0] >= 0) begin
      e.is_step = 1;
      e.length = 1;
      e.x = 0;
      e.slope = 0;
      e.j = cr.ja + first[0];
      e.dir = cr.dir;
      if (e.j == 0)
        winding_above = cr.dir;
      else
        parts.push_back(e);
      e.j = cr.ja + last[0] + 1;
      e.dir = -cr.dir;
      if (e.j <= SUBSCANLINES - 1)
        parts.push_back(e);
    end

    // In-band part as runs of at most 256 sub-scanlines
    if (first[1] >= 0) begin
      for (int k = first[1]; k <= last[1]; k += RUN_LIMIT) begin
        e.is_step = 0;
        e.j = cr.ja + k;
        e.x = cr.xa + k * cr.slope;
        e.slope = cr.slope;
        e.length = (last[1] - k + 1 > RUN_LIMIT) ? RUN_LIMIT : last[1] - k + 1;
        e.dir = cr.dir;
        parts.push_back(e);
      end
    end
    return errors;
  endfunction

  // Count samples straight from every crossing, return the mismatches with the entry counts
  function automatic int check_direct(crossing_t crossings[$], int winding[], int columns);
    int direct[];
    int mismatches;
    int sum;
    longint x;
    longint position;
    int column;
    int j;

    // Mark the first sample right of each crossing, scanning the row
    direct = new[SUBSCANLINES * (MAX_COLUMNS + 1)];
    foreach (direct[i])
      direct[i] = 0;
    foreach (crossings[i]) begin
      for (int k = 0; k <= crossings[i].jb - crossings[i].ja; k++) begin
        j = crossings[i].ja + k;
        x = crossings[i].xa + k * crossings[i].slope;
        position = 4096 * (2 * queen_offset(j & 7) + 1);
        column = 0;
        if (x >= (longint'(columns) <<< 16))
          column = columns;
        while (column < columns && !(x < position)) begin
          column++;
          position += 65536;
        end
        direct[j * (MAX_COLUMNS + 1) + column] += crossings[i].dir;
      end
    end

    // Sum along each sub-scanline and compare
    mismatches = 0;
    for (int jj = 0; jj < SUBSCANLINES; jj++) begin
      sum = 0;
      for (int c = 0; c < columns; c++) begin
        sum += direct[jj * (MAX_COLUMNS + 1) + c];
        if (sum != winding[jj * MAX_COLUMNS + c]) begin
          if (mismatches < 5)
            $display("MODEL ERROR sub-scanline %0d column %0d: entries give %0d, crossings give %0d",
                     jj, c, winding[jj * MAX_COLUMNS + c], sum);
          mismatches++;
        end
      end
    end
    return mismatches;
  endfunction

  // One job of one die in one tile
  class rast_job;
    int columns;
    longint band;
    int tile;
    die_entry_t die;
    edge_t edges[$];

    // Results
    byte unsigned dose[TILE_ROWS][MAX_COLUMNS];
    int row_runs[TILE_ROWS];
    int row_steps[TILE_ROWS];
    int init_winding;
    int entry_count;
    bit half_overflow;
    bit row_overflow;
    bit active_overflow;
    int drop_table;
    int drop_active;
    int model_errors;
    bit computed;
    int tile_rows;
    int max_columns;

    function new(int columns, longint band, int tile, die_entry_t die);
      this.tile_rows = TILE_ROWS;
      this.max_columns = MAX_COLUMNS;
      this.columns = columns;
      this.band = band;
      this.tile = tile;
      this.die = die;
      this.computed = 0;
    endfunction

    function void add_edge(edge_t e);
      edges.push_back(e);
    endfunction

    function bit overflow();
      return half_overflow || row_overflow || active_overflow;
    endfunction

    // Rasterize the job
    function void compute();
      entry_t buckets[TILE_ROWS][$];
      entry_t active[$];
      entry_t processed[$];
      entry_t carried[$];
      int half_count[2];
      int row_count[TILE_ROWS];
      int row;
      int left;
      int count;
      int covered;
      entry_t entries[$];
      entry_t parts[$];
      crossing_t crossings[$];
      int winding[];
      int step_delta[];
      crossing_t cr;
      entry_t e;
      int winding_above;
      int j_first;
      int j_last;
      longint x;
      int column;

      init_winding = 0;
      entry_count = 0;
      half_overflow = 0;
      row_overflow = 0;
      active_overflow = 0;
      drop_table = 0;
      drop_active = 0;
      model_errors = 0;

      // Edge setup in beat order
      foreach (edges[i]) begin
        cr = edge_crossings(panel_x(die, edges[i].x0, edges[i].y0) - 16 * band,
                            panel_y(die, edges[i].x0, edges[i].y0) - 1024 * longint'(tile),
                            panel_x(die, edges[i].x1, edges[i].y1) - 16 * band,
                            panel_y(die, edges[i].x1, edges[i].y1) - 1024 * longint'(tile));
        if (!cr.valid)
          continue;
        crossings.push_back(cr);
        model_errors += split_edge(cr, columns, parts, winding_above);
        init_winding += winding_above;
        foreach (parts[k])
          entries.push_back(parts[k]);
      end

      // Edge table insertion with its limits
      half_count[0] = 0;
      half_count[1] = 0;
      for (int r = 0; r < tile_rows; r++)
        row_count[r] = 0;
      foreach (entries[i]) begin
        row = entries[i].j >> 3;
        if (half_count[row & 1] >= HALF_LIMIT || row_count[row] >= ROW_LIMIT) begin
          if (half_count[row & 1] >= HALF_LIMIT)
            half_overflow = 1;
          if (row_count[row] >= ROW_LIMIT)
            row_overflow = 1;
          drop_table++;
          continue;
        end
        half_count[row & 1]++;
        row_count[row]++;
        entry_count++;
        buckets[row].push_back(entries[i]);
      end

      // Row processing: carried runs, then the bucket newest first
      winding = new[SUBSCANLINES * MAX_COLUMNS];
      foreach (winding[i])
        winding[i] = 0;
      step_delta = new[SUBSCANLINES];
      foreach (step_delta[i])
        step_delta[i] = 0;
      active.delete();
      for (int r = 0; r < tile_rows; r++) begin
        processed = active;
        row_steps[r] = 0;
        for (int i = buckets[r].size() - 1; i >= 0; i--) begin
          e = buckets[r][i];
          if (e.is_step) begin
            step_delta[e.j] += e.dir;
            row_steps[r]++;
          end else begin
            processed.push_back(e);
          end
        end
        row_runs[r] = processed.size();
        carried.delete();
        foreach (processed[i]) begin

          // Add the run's crossings in this row
          j_first = processed[i].j > 8 * r ? processed[i].j : 8 * r;
          j_last = processed[i].j + processed[i].length - 1;
          if (j_last > 8 * r + 7)
            j_last = 8 * r + 7;
          for (int j = j_first; j <= j_last; j++) begin
            x = processed[i].x + (j - processed[i].j) * processed[i].slope;
            column = first_column(x, j & 7, columns);
            for (int c = column; c < columns; c++)
              winding[j * MAX_COLUMNS + c] += processed[i].dir;
          end

          // Carry it while the active list has room
          if (processed[i].j + processed[i].length - 1 > 8 * r + 7) begin
            if (carried.size() < ACTIVE_LIMIT) begin
              carried.push_back(processed[i]);
            end else begin
              active_overflow = 1;
              drop_active++;
            end
          end
        end
        active = carried;
      end

      // Left winding from the initial value and the steps
      left = init_winding;
      for (int j = 0; j < SUBSCANLINES; j++) begin
        left += step_delta[j];
        for (int c = 0; c < columns; c++)
          winding[j * MAX_COLUMNS + c] += left;
      end

      // Compare with the direct count while nothing was dropped
      if (!overflow())
        model_errors += check_direct(crossings, winding, columns);

      // Dose under the fill rule with 5-bit counts
      // The bounds are members, not constants, so that Verilator does not
      // unroll the nest into hundreds of thousands of lines.
      for (int r = 0; r < tile_rows; r++) begin
        for (int c = 0; c < max_columns; c++) begin
          covered = 0;
          if (c < columns) begin
            for (int s = 0; s < 8; s++) begin
              count = winding[(8 * r + s) * MAX_COLUMNS + c] & 31;
              if (die.even_odd ? (count & 1) != 0 : count != 0)
                covered++;
            end
          end
          dose[r][c] = byte'(covered);
        end
      end

      computed = 1;
    endfunction

    // Beat b of row r on the dose stream
    function logic [127:0] dose_beat(int r, int b);
      logic [127:0] bits;
      bits = '0;
      for (int i = 0; i < 32; i++)
        bits[4 * i +: 4] = dose[r][32 * b + i][3:0];
      return bits;
    endfunction

    // Rasterizer cycles of one row and of the job
    function int row_cycles(int r);
      int cycles;
      cycles = row_runs[r] + row_steps[r] + 1;
      return (cycles < 2) ? 2 : cycles;
    endfunction

    function int raster_cycles();
      int total;
      total = 0;
      for (int r = 0; r < tile_rows; r++)
        total += row_cycles(r);
      return total;
    endfunction

    function int min_row_cycles();
      int lowest;
      lowest = row_cycles(0);
      for (int r = 1; r < tile_rows; r++)
        if (row_cycles(r) < lowest)
          lowest = row_cycles(r);
      return lowest;
    endfunction

    function int total_runs();
      int total;
      total = 0;
      for (int r = 0; r < tile_rows; r++)
        total += row_runs[r];
      return total;
    endfunction

    function int total_steps();
      int total;
      total = 0;
      for (int r = 0; r < tile_rows; r++)
        total += row_steps[r];
      return total;
    endfunction

    function int total_dose();
      int total;
      total = 0;
      for (int r = 0; r < tile_rows; r++)
        for (int c = 0; c < columns; c++)
          total += dose[r][c];
      return total;
    endfunction
  endclass

endpackage
