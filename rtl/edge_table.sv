// Edge table
module edge_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Bundles from edge setup
  input  logic         bundle_valid,
  input  logic [3:0]   bundle_mask,
  input  logic [23:0]  bundle_row,
  input  logic [255:0] bundle_entry,
  input  logic         bundle_job_end,
  input  logic         bundle_rule,
  input  logic [4:0]   bundle_init_winding,
  input  logic         job_started,
  output logic         conflict_next,
  output logic         slot_free,

  // Row sequencer
  input  logic [1:0]   bank_claim_next,
  input  logic [1:0]   bank_read,
  input  logic [6:0]   bank_read_slot,
  input  logic         heads_read,
  input  logic [5:0]   heads_read_row,
  input  logic         raster_done,
  output logic         raster_ready,
  output logic         raster_half,
  output logic         raster_rule,
  output logic [4:0]   raster_winding,

  // Edge table banks
  output logic         bank0_ce,
  output logic         bank0_we,
  output logic [7:0]   bank0_addr,
  output logic [63:0]  bank0_wdata,
  output logic         bank1_ce,
  output logic         bank1_we,
  output logic [7:0]   bank1_addr,
  output logic [63:0]  bank1_wdata,

  // Row heads memory
  output logic         heads_ce,
  output logic         heads_we,
  output logic [5:0]   heads_addr,
  output logic [27:0]  heads_wdata,

  // Events, one bit per bank
  output logic [1:0]   drop_half,
  output logic [1:0]   drop_row,
  output logic         conflict_cycle
);

  localparam int QUEUE_DEPTH = 3;
  localparam int ENTRY_BITS = 57;
  localparam int BUNDLE_BITS = 4 * ENTRY_BITS + 35;

  // Bundle queue
  logic [BUNDLE_BITS-1:0]  bundle_word;
  logic [BUNDLE_BITS-1:0]  queue_word [QUEUE_DEPTH];
  logic [1:0]              queue_head;
  logic [1:0]              queue_count;
  logic [2:0]              queue_tail_sum;
  logic [1:0]              queue_tail;
  logic                    queue_pop;

  // Head bundle
  logic [3:0]              head_mask;
  logic [3:0]              head_mask_stored;
  logic [23:0]             head_row;
  logic [4*ENTRY_BITS-1:0] head_entry;
  logic                    head_end;
  logic                    head_rule;
  logic [4:0]              head_winding;
  logic [3:0]              taken;
  logic [3:0]              taken_next;
  logic [3:0]              remaining;
  logic [3:0]              entry_parity;

  // Insert stage, one per bank
  logic [1:0]              bank_busy;
  logic [3:0]              candidates [2];
  logic [3:0]              select [2];
  logic [1:0]              take;
  logic [1:0]              stage_valid;
  logic [5:0]              stage_row [2];
  logic [ENTRY_BITS-1:0]   stage_entry [2];
  logic [5:0]              select_row [2];
  logic [ENTRY_BITS-1:0]   select_entry [2];
  logic [1:0]              insert_cycle;
  logic [1:0]              insert_write;
  logic [7:0]              allocated [2];
  logic [6:0]              lookup_head [2];
  logic [6:0]              lookup_count [2];
  logic                    insert_half;

  // Job slots and transfer
  logic                    inserting;
  logic [1:0]              jobs_open;
  logic                    seal_pending;
  logic                    transferring;
  logic [5:0]              transfer_row;
  logic                    transfer_write;
  logic                    transfer_last;
  logic [6:0]              rows_read;
  logic [1:0]              slot_ready;
  logic [1:0]              slot_rule;
  logic [4:0]              slot_winding [2];

  // Find the queue tail
  assign queue_tail_sum = {1'b0, queue_head} + {1'b0, queue_count};
  assign queue_tail = (queue_tail_sum >= 3'd3) ? 2'(queue_tail_sum - 3'd3) : queue_tail_sum[1:0];

  // Pack the bundle, dropping the link fields
  always_comb begin
    bundle_word[BUNDLE_BITS-1 -: 35] = {bundle_init_winding, bundle_rule, bundle_job_end, bundle_mask, bundle_row};
    for (int e = 0; e < 4; e++) begin
      bundle_word[ENTRY_BITS*e +: ENTRY_BITS] = bundle_entry[64*e +: ENTRY_BITS];
    end
  end

  // Store bundles
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic                   queue_clk;
    logic [BUNDLE_BITS-1:0] stored;

    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (bundle_valid && queue_tail == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      stored <= bundle_word;
    end

    assign queue_word[i] = stored;
  end

  // Read the head bundle
  assign {head_winding, head_rule, head_end, head_mask_stored, head_row, head_entry} = queue_word[queue_head];
  assign head_mask = (queue_count != 2'd0) ? head_mask_stored : 4'd0;
  assign remaining = head_mask & ~taken;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_parity[e] = head_row[6*e];
    end
  end

  // Pick the oldest waiting entry of each bank
  assign candidates[0] = remaining & ~entry_parity;
  assign candidates[1] = remaining & entry_parity;

  for (genvar b = 0; b < 2; b++) begin : g_select
    assign select[b] = candidates[b] & (~candidates[b] + 4'd1);
    assign take[b] = (candidates[b] != 4'd0) && (!stage_valid[b] || !bank_busy[b]);

    always_comb begin
      select_row[b] = '0;
      select_entry[b] = '0;
      for (int e = 0; e < 4; e++) begin
        if (select[b][e]) begin
          select_row[b] = head_row[6*e +: 6];
          select_entry[b] = head_entry[ENTRY_BITS*e +: ENTRY_BITS];
        end
      end
    end
  end

  // Pop a bundle once all its entries moved on
  assign taken_next = taken | (take[0] ? select[0] : 4'd0) | (take[1] ? select[1] : 4'd0);
  assign queue_pop = (queue_count != 2'd0) && ((head_mask & ~taken_next) == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 2'd0;
      queue_count <= 2'd0;
      taken <= 4'd0;
    end else begin
      queue_count <= queue_count + 2'(bundle_valid) - 2'(queue_pop);
      if (queue_pop) begin
        queue_head <= (queue_head == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_head + 2'd1;
        taken <= 4'd0;
      end else begin
        taken <= taken_next;
      end
    end
  end

  // Stall the front with one place left, since a bundle may arrive in this cycle and the
  // front sees the stall a cycle late
  assign conflict_next = (queue_count >= 2'(QUEUE_DEPTH - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      conflict_cycle <= 1'b0;
      bank_busy <= 2'b00;
    end else begin
      conflict_cycle <= conflict_next;
      bank_busy <= bank_claim_next;
    end
  end

  // Insert one entry per bank and cycle
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                        stage_clk;
    logic [5:0]                  held_row;
    logic [ENTRY_BITS-1:0]       held_entry;
    logic                        table_clk;
    logic                        table_clear;
    logic [4:0]                  lookup_index;
    logic [6:0]                  head_table [32];
    logic [6:0]                  count_table [32];
    logic                        half_full;
    logic                        row_full;

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (take[b]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      held_row <= select_row[b];
      held_entry <= select_entry[b];
    end

    assign stage_row[b] = held_row;
    assign stage_entry[b] = held_entry;

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid[b] <= 1'b0;
      end else begin
        stage_valid[b] <= take[b] || (stage_valid[b] && bank_busy[b]);
      end
    end

    // Look up the row, or the row being transferred
    assign lookup_index = transferring ? transfer_row[5:1] : stage_row[b][5:1];
    assign lookup_head[b] = head_table[lookup_index];
    assign lookup_count[b] = count_table[lookup_index];

    // Apply the half and row limits
    assign half_full = allocated[b][7];
    assign row_full = (lookup_count[b] == 7'd127);
    assign insert_cycle[b] = stage_valid[b] && !bank_busy[b];
    assign insert_write[b] = insert_cycle[b] && !half_full && !row_full;
    assign drop_half[b] = insert_cycle[b] && half_full;
    assign drop_row[b] = insert_cycle[b] && !half_full && row_full;

    // Link the entry at the head of its row
    assign table_clear = rst || job_started;

    clock_gate u_table_gate (
      .clk         (clk),
      .enable      (insert_write[b] || table_clear),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
      if (table_clear) begin
        for (int r = 0; r < 32; r++) begin
          count_table[r] <= 7'd0;
        end
      end else begin
        head_table[lookup_index] <= allocated[b][6:0];
        count_table[lookup_index] <= lookup_count[b] + 7'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (table_clear) begin
        allocated[b] <= 8'd0;
      end else if (insert_write[b]) begin
        allocated[b] <= allocated[b] + 8'd1;
      end
    end
  end

  // Share each bank between bucket reads and insertion
  assign bank0_ce = bank_read[0] || insert_write[0];
  assign bank0_we = !bank_read[0] && insert_write[0];
  assign bank0_addr = bank_read[0] ? {raster_half, bank_read_slot} : {insert_half, allocated[0][6:0]};
  assign bank0_wdata = {lookup_head[0], stage_entry[0]};
  assign bank1_ce = bank_read[1] || insert_write[1];
  assign bank1_we = !bank_read[1] && insert_write[1];
  assign bank1_addr = bank_read[1] ? {raster_half, bank_read_slot} : {insert_half, allocated[1][6:0]};
  assign bank1_wdata = {lookup_head[1], stage_entry[1]};

  // Seal the job when its last bundle is inserted
  always_ff @(posedge clk) begin
    if (rst) begin
      seal_pending <= 1'b0;
    end else if (queue_pop && head_end) begin
      seal_pending <= 1'b1;
    end else if (stage_valid == 2'b00) begin
      seal_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop && head_end) begin
      slot_rule[insert_half] <= head_rule;
      slot_winding[insert_half] <= head_winding;
    end
  end

  // Transfer a row once the rasterizing job has read it
  assign transfer_write = transferring && !heads_read && ({1'b0, transfer_row} < rows_read);
  assign transfer_last = transfer_write && (transfer_row == 6'd63);

  always_ff @(posedge clk) begin
    if (rst) begin
      transferring <= 1'b0;
      transfer_row <= 6'd0;
      rows_read <= 7'd64;
      inserting <= 1'b0;
      insert_half <= 1'b0;
      slot_ready <= 2'b00;
      raster_half <= 1'b0;
      jobs_open <= 2'd0;
    end else begin
      if (seal_pending && stage_valid == 2'b00) begin
        transferring <= 1'b1;
      end else if (transfer_last) begin
        transferring <= 1'b0;
      end

      if (transfer_write) begin
        transfer_row <= transfer_row + 6'd1;
      end

      if (transfer_last) begin
        rows_read <= 7'd0;
      end else if (heads_read) begin
        rows_read <= rows_read + 7'd1;
      end

      if (job_started) begin
        inserting <= 1'b1;
      end else if (transfer_last) begin
        inserting <= 1'b0;
      end

      if (transfer_last) begin
        insert_half <= !insert_half;
        slot_ready[insert_half] <= 1'b1;
      end

      if (raster_done) begin
        raster_half <= !raster_half;
        slot_ready[raster_half] <= 1'b0;
      end

      jobs_open <= jobs_open + 2'(job_started) - 2'(raster_done);
    end
  end

  assign heads_ce = heads_read || transfer_write;
  assign heads_we = transfer_write;
  assign heads_addr = heads_read ? heads_read_row : transfer_row;
  assign heads_wdata = {14'd0, lookup_count[transfer_row[0]], lookup_head[transfer_row[0]]};

  // Report job slots
  assign slot_free = !inserting && (jobs_open != 2'd2);
  assign raster_ready = slot_ready[raster_half];
  assign raster_rule = slot_rule[raster_half];
  assign raster_winding = slot_winding[raster_half];

endmodule
