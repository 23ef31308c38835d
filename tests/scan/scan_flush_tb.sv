// Scan shift testbench
`timescale 1ns/1ps
module scan_flush_tb;

  localparam int MAX_CYCLES = 20000;

  logic core_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  wire cfg_clk_out;
  wire edge_tready;
  wire [127:0] dose_tdata;
  wire dose_tvalid;
  wire dose_tlast;
  wire csr_awready;
  wire csr_wready;
  wire [1:0] csr_bresp;
  wire csr_bvalid;
  wire csr_arready;
  wire [31:0] csr_rdata;
  wire [1:0] csr_rresp;
  wire csr_rvalid;

  logic [7:0] stimulus [MAX_CYCLES];
  string stimulus_file;
  string trace_file;
  int cycles;
  int trace;

  spinebill_rast dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_clk_out (cfg_clk_out),
    .edge_tdata  (128'b0),
    .edge_tvalid (1'b0),
    .edge_tlast  (1'b0),
    .edge_tready (edge_tready),
    .dose_tdata  (dose_tdata),
    .dose_tvalid (dose_tvalid),
    .dose_tlast  (dose_tlast),
    .dose_tready (1'b0),
    .csr_awaddr  (16'b0),
    .csr_awvalid (1'b0),
    .csr_awready (csr_awready),
    .csr_wdata   (32'b0),
    .csr_wstrb   (4'b0),
    .csr_wvalid  (1'b0),
    .csr_wready  (csr_wready),
    .csr_bresp   (csr_bresp),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (1'b0),
    .csr_araddr  (16'b0),
    .csr_arvalid (1'b0),
    .csr_arready (csr_arready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (1'b0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run core_clk at the shift rate, 100 MHz
  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = ~core_clk;
  end

  initial begin
    // Read the arguments
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN_FLUSH error: +stimulus, +trace and +cycles are required");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN_FLUSH error: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("SCAN_FLUSH error: cannot write %s", trace_file);
      $finish;
    end

    // Enter shift mode in reset
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 8'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    $display("SCAN_FLUSH test_mode and scan_en high, both resets low");

    // Release the core reset, then the cfg reset four cycles later
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    cfg_rst_n = 1'b1;
    $display("SCAN_FLUSH resets released at %0d ns", $time);

    // Drive each bit after a falling edge and sample before the next rising edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      scan_in = stimulus[t];
      #4;
      $fdisplay(trace, "%b", scan_out);
      if (t % 500 == 499) begin
        $display("SCAN_FLUSH shifted %0d of %0d cycles", t + 1, cycles);
      end
    end

    $fclose(trace);
    $display("SCAN_FLUSH done, %0d cycles", cycles);
    $finish;
  end

endmodule
