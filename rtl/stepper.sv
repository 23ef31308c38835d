// Run stepper
module stepper (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Issue from the row sequencer
  input  logic         issue_carried,
  input  logic         issue_bucket,
  input  logic         issue_resolve,
  input  logic         issue_preset,
  input  logic [5:0]   issue_slot,
  input  logic         issue_bank,
  input  logic [5:0]   issue_row,
  input  logic         issue_rule,
  input  logic         issue_buffer,
  input  logic [4:0]   issue_winding,

  // Read data
  input  logic [63:0]  bank0_rdata,
  input  logic [63:0]  bank1_rdata,
  input  logic [63:0]  active_rdata,

  // Carried run write-back
  output logic         active_wen,
  output logic [5:0]   active_waddr,
  output logic [63:0]  active_wdata,
  output logic [6:0]   next_row_runs,

  // Stepper register
  output logic         step_broadcast,
  output logic [55:0]  step_limit,
  output logic [7:0]   step_valid,
  output logic         step_dir,
  output logic         step_preset,
  output logic [4:0]   step_winding,
  output logic         step_resolve,
  output logic [5:0]   step_row,
  output logic         step_rule,
  output logic         step_buffer,

  // Events
  output logic         drop_active
);

  localparam int ENTRY_BITS = 57;

  // Sample offsets as 65536 - 4096 * (2q + 1), q = (0, 4, 7, 5, 2, 6, 1, 3), sub-scanline 0 lowest
  localparam logic [8*17-1:0] SAMPLE_OFFSET = {
    17'd36864, 17'd53248, 17'd12288, 17'd45056,
    17'd20480, 17'd4096, 17'd28672, 17'd61440
  };

  // Issue tag
  logic                  tag_carried;
  logic                  tag_bucket;
  logic                  tag_resolve;
  logic                  tag_preset;
  logic [5:0]            tag_slot;
  logic                  tag_bank;
  logic [5:0]            tag_row;
  logic                  tag_rule;
  logic                  tag_buffer;
  logic [4:0]            tag_winding;
  logic                  tag_clk;

  // Read stage
  logic [63:0]           raw;
  logic [21:0]           raw_x;
  logic [7:0]            raw_count;
  logic [2:0]            raw_first;
  logic                  raw_dir;
  logic                  raw_run;
  logic                  raw_step;
  logic                  raw_continues;
  logic                  forward_new;
  logic                  forward_old;
  logic                  continues;
  logic                  keep;
  logic [6:0]            carry_count;
  logic [6:0]            carried_runs;
  logic [4:0]            winding;
  logic [4:0]            token_winding;

  // Operand register
  logic                  operand_run;
  logic                  operand_step;
  logic                  operand_resolve;
  logic                  operand_preset;
  logic [ENTRY_BITS-1:0] operand_data;
  logic                  operand_forward_new;
  logic                  operand_forward_old;
  logic                  operand_keep;
  logic [5:0]            operand_slot;
  logic [5:0]            operand_row;
  logic                  operand_rule;
  logic                  operand_buffer;
  logic [4:0]            operand_winding;
  logic                  operand_clk;

  // Multiple stage
  logic [ENTRY_BITS-1:0] source;
  logic signed [25:0]    source_slope;
  logic [7:0]            source_count;
  logic [2:0]            source_first;
  logic [7:0]            lane_valid;
  logic                  multiple_run;
  logic                  multiple_step;
  logic                  multiple_resolve;
  logic                  multiple_preset;
  logic [21:0]           multiple_x;
  logic signed [25:0]    multiple_slope;
  logic signed [25:0]    multiple_slope3;
  logic signed [25:0]    multiple_slope5;
  logic signed [25:0]    multiple_slope7;
  logic [7:0]            multiple_count;
  logic [2:0]            multiple_first;
  logic                  multiple_dir;
  logic [7:0]            multiple_valid;
  logic                  multiple_keep;
  logic [5:0]            multiple_slot;
  logic [5:0]            multiple_row;
  logic                  multiple_rule;
  logic                  multiple_buffer;
  logic [4:0]            multiple_winding;
  logic                  multiple_clk;

  // Crossing stage
  logic signed [26:0]    product [8];
  logic signed [26:0]    crossing [8];
  logic [55:0]           limit;
  logic signed [26:0]    advance;
  logic signed [26:0]    next_x;
  logic [7:0]            next_count;
  logic                  crossing_write;
  logic                  crossing_continues;
  logic [ENTRY_BITS-1:0] crossing_data;
  logic                  step_clk;

  // Write history for forwarding
  logic                  history1_write;
  logic [5:0]            history1_slot;
  logic [ENTRY_BITS-1:0] history1_data;
  logic                  history1_continues;
  logic                  history2_write;
  logic [ENTRY_BITS-1:0] history2_data;
  logic                  history1_clk;
  logic                  history2_clk;

  // Register the issue tag
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_carried <= 1'b0;
      tag_bucket <= 1'b0;
      tag_resolve <= 1'b0;
      tag_preset <= 1'b0;
    end else begin
      tag_carried <= issue_carried;
      tag_bucket <= issue_bucket;
      tag_resolve <= issue_resolve;
      tag_preset <= issue_preset;
    end
  end

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (issue_carried || issue_bucket || issue_resolve || issue_preset),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_slot <= issue_slot;
    tag_bank <= issue_bank;
    tag_row <= issue_row;
    tag_rule <= issue_rule;
    tag_buffer <= issue_buffer;
    tag_winding <= issue_winding;
  end

  // Select the read data
  assign raw = tag_carried ? active_rdata : (tag_bank ? bank1_rdata : bank0_rdata);
  assign raw_x = raw[21:0];
  assign raw_count = raw[52:45];
  assign raw_first = raw[55:53];
  assign raw_dir = raw[56];
  assign raw_run = tag_carried || (tag_bucket && raw_x != 22'd0);
  assign raw_step = tag_bucket && raw_x == 22'd0;
  assign raw_continues = ({1'b0, raw_count} + {6'd0, raw_first}) >= 9'd8;

  // The carried runs of a new row may read a slot that the previous row is still writing
  assign forward_new = tag_carried && crossing_write && (active_waddr == tag_slot);
  assign forward_old = tag_carried && history1_write && (history1_slot == tag_slot);

  always_comb begin
    if (forward_new) begin
      continues = crossing_continues;
    end else if (forward_old) begin
      continues = history1_continues;
    end else begin
      continues = raw_run && raw_continues;
    end
  end

  // Count carried runs, at most 64
  assign keep = continues && (carry_count != 7'd64);
  assign next_row_runs = tag_resolve ? carry_count : carried_runs;
  assign token_winding = tag_preset ? tag_winding : winding;

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_count <= 7'd0;
      carried_runs <= 7'd0;
      winding <= 5'd0;
      drop_active <= 1'b0;
    end else begin
      drop_active <= continues && (carry_count == 7'd64);

      if (tag_resolve) begin
        carry_count <= 7'd0;
        carried_runs <= carry_count;
      end else if (keep) begin
        carry_count <= carry_count + 7'd1;
      end

      if (tag_preset) begin
        winding <= tag_winding;
      end else if (raw_step) begin
        winding <= raw_dir ? winding + 5'd1 : winding - 5'd1;
      end
    end
  end

  // Register the operand
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_run <= 1'b0;
      operand_step <= 1'b0;
      operand_resolve <= 1'b0;
      operand_preset <= 1'b0;
    end else begin
      operand_run <= raw_run;
      operand_step <= raw_step;
      operand_resolve <= tag_resolve;
      operand_preset <= tag_preset;
    end
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (tag_carried || tag_bucket || tag_resolve || tag_preset),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_data <= raw[ENTRY_BITS-1:0];
    operand_forward_new <= forward_new;
    operand_forward_old <= forward_old;
    operand_keep <= keep;
    operand_slot <= carry_count[5:0];
    operand_row <= tag_row;
    operand_rule <= tag_rule;
    operand_buffer <= tag_buffer;
    operand_winding <= token_winding;
  end

  // Take forwarded data where the read was stale
  always_comb begin
    if (operand_forward_new) begin
      source = history1_data;
    end else if (operand_forward_old) begin
      source = history2_data;
    end else begin
      source = operand_data;
    end
  end

  assign source_slope = 26'(signed'(source[44:22]));
  assign source_count = source[52:45];
  assign source_first = source[55:53];

  // Mark the sub-scanlines that the run or step reaches
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (operand_step) begin
        lane_valid[s] = (3'(s) >= source_first);
      end else begin
        lane_valid[s] = operand_run && (3'(s) >= source_first) && ({5'd0, 3'(s) - source_first} <= source_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      multiple_run <= 1'b0;
      multiple_step <= 1'b0;
      multiple_resolve <= 1'b0;
      multiple_preset <= 1'b0;
    end else begin
      multiple_run <= operand_run;
      multiple_step <= operand_step;
      multiple_resolve <= operand_resolve;
      multiple_preset <= operand_preset;
    end
  end

  clock_gate u_multiple_gate (
    .clk         (clk),
    .enable      (operand_run || operand_step || operand_resolve || operand_preset),
    .test_enable (scan_en),
    .gated_clk   (multiple_clk)
  );

  // Form the odd multiples of the slope
  always_ff @(posedge multiple_clk) begin
    multiple_x <= source[21:0];
    multiple_slope <= source_slope;
    multiple_slope3 <= source_slope + (source_slope <<< 1);
    multiple_slope5 <= source_slope + (source_slope <<< 2);
    multiple_slope7 <= (source_slope <<< 3) - source_slope;
    multiple_count <= source_count;
    multiple_first <= source_first;
    multiple_dir <= source[56];
    multiple_valid <= lane_valid;
    multiple_keep <= operand_keep;
    multiple_slot <= operand_slot;
    multiple_row <= operand_row;
    multiple_rule <= operand_rule;
    multiple_buffer <= operand_buffer;
    multiple_winding <= operand_winding;
  end

  // Step each sub-scanline from the run's first one
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      case (3'(3'(s) - multiple_first))
        3'd0: product[s] = 27'sd0;
        3'd1: product[s] = 27'(multiple_slope);
        3'd2: product[s] = 27'(multiple_slope) <<< 1;
        3'd3: product[s] = 27'(multiple_slope3);
        3'd4: product[s] = 27'(multiple_slope) <<< 2;
        3'd5: product[s] = 27'(multiple_slope5);
        3'd6: product[s] = 27'(multiple_slope3) <<< 1;
        default: product[s] = 27'(multiple_slope7);
      endcase
    end
  end

  // Find the first covered column of each sub-scanline
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      crossing[s] = signed'({5'd0, multiple_x}) + product[s] + signed'({10'd0, SAMPLE_OFFSET[17*s +: 17]});
      limit[7*s +: 7] = crossing[s][22:16];
    end
  end

  // Step a continuing run to the next row's first sub-scanline
  always_comb begin
    case (multiple_first)
      3'd0: advance = 27'(multiple_slope) <<< 3;
      3'd1: advance = 27'(multiple_slope7);
      3'd2: advance = 27'(multiple_slope3) <<< 1;
      3'd3: advance = 27'(multiple_slope5);
      3'd4: advance = 27'(multiple_slope) <<< 2;
      3'd5: advance = 27'(multiple_slope3);
      3'd6: advance = 27'(multiple_slope) <<< 1;
      default: advance = 27'(multiple_slope);
    endcase
  end

  assign next_x = signed'({5'd0, multiple_x}) + advance;
  assign next_count = multiple_count + {5'd0, multiple_first} - 8'd8;
  assign crossing_write = multiple_run && multiple_keep;
  assign crossing_continues = ({1'b0, multiple_count} + {6'd0, multiple_first}) >= 9'd16;
  assign crossing_data = {multiple_dir, 3'd0, next_count, multiple_slope[22:0], next_x[21:0]};

  assign active_wen = crossing_write;
  assign active_waddr = multiple_slot;
  assign active_wdata = {7'd0, crossing_data};

  // Keep the last two writes
  always_ff @(posedge clk) begin
    if (rst) begin
      history1_write <= 1'b0;
      history2_write <= 1'b0;
    end else begin
      history1_write <= crossing_write;
      history2_write <= history1_write;
    end
  end

  clock_gate u_history1_gate (
    .clk         (clk),
    .enable      (crossing_write),
    .test_enable (scan_en),
    .gated_clk   (history1_clk)
  );

  always_ff @(posedge history1_clk) begin
    history1_slot <= multiple_slot;
    history1_data <= crossing_data;
    history1_continues <= crossing_continues;
  end

  clock_gate u_history2_gate (
    .clk         (clk),
    .enable      (history1_write),
    .test_enable (scan_en),
    .gated_clk   (history2_clk)
  );

  always_ff @(posedge history2_clk) begin
    history2_data <= history1_data;
  end

  // Load the stepper register
  always_ff @(posedge clk) begin
    if (rst) begin
      step_broadcast <= 1'b0;
      step_preset <= 1'b0;
      step_resolve <= 1'b0;
    end else begin
      step_broadcast <= multiple_run || multiple_step;
      step_preset <= multiple_preset || multiple_resolve;
      step_resolve <= multiple_resolve;
    end
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (multiple_run || multiple_step || multiple_resolve || multiple_preset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_limit <= limit;
    step_valid <= multiple_valid;
    step_dir <= multiple_dir;
    step_winding <= multiple_winding;
    step_row <= multiple_row;
    step_rule <= multiple_rule;
    step_buffer <= multiple_buffer;
  end

endmodule
