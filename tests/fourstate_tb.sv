// Four-state power-on check
`timescale 1ns/1ps
module fourstate_tb;

  logic core_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic cfg_clk_out;
  logic [127:0] edge_tdata;
  logic edge_tvalid;
  logic edge_tlast;
  logic edge_tready;
  logic [127:0] dose_tdata;
  logic dose_tvalid;
  logic dose_tlast;
  logic [15:0] csr_awaddr;
  logic csr_awvalid;
  logic csr_awready;
  logic [31:0] csr_wdata;
  logic csr_wvalid;
  logic csr_wready;
  logic [1:0] csr_bresp;
  logic csr_bvalid;
  logic [15:0] csr_araddr;
  logic csr_arvalid;
  logic csr_arready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_rvalid;
  logic [7:0] scan_out;
  logic checking;
  int unknown_count;
  int checked_cycles;

  spinebill_rast dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_clk_out (cfg_clk_out),
    .edge_tdata  (edge_tdata),
    .edge_tvalid (edge_tvalid),
    .edge_tlast  (edge_tlast),
    .edge_tready (edge_tready),
    .dose_tdata  (dose_tdata),
    .dose_tvalid (dose_tvalid),
    .dose_tlast  (dose_tlast),
    .dose_tready (1'b1),
    .csr_awaddr  (csr_awaddr),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (4'hf),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_bresp   (csr_bresp),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (1'b1),
    .csr_araddr  (csr_araddr),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (1'b1),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'b0),
    .scan_out    (scan_out)
  );

  // Run core_clk at 1 GHz
  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  // Check control outputs on every edge after reset
  always @(posedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if ((^{edge_tready, dose_tvalid, cfg_clk_out, csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, scan_out}) === 1'bx) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $display("FOURSTATE unknown control output at %0t: edge_tready=%b dose_tvalid=%b cfg_clk_out=%b awready=%b wready=%b bvalid=%b arready=%b rvalid=%b scan_out=%b",
                   $time, edge_tready, dose_tvalid, cfg_clk_out, csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, scan_out);
        end
      end
      if (dose_tvalid === 1'b1 && (dose_tlast === 1'bx || dose_tlast === 1'bz)) begin
        unknown_count++;
        $display("FOURSTATE unknown dose_tlast at %0t", $time);
      end
      if (csr_bvalid === 1'b1 && (^csr_bresp) === 1'bx) begin
        unknown_count++;
        $display("FOURSTATE unknown csr_bresp at %0t", $time);
      end
      if (csr_rvalid === 1'b1 && (^{csr_rresp, csr_rdata}) === 1'bx) begin
        unknown_count++;
        $display("FOURSTATE unknown read response at %0t", $time);
      end
    end
  end

  // Send one beat on the edge stream
  task automatic send_beat(input logic [127:0] data, input logic last);
    @(negedge core_clk);
    edge_tdata = data;
    edge_tlast = last;
    edge_tvalid = 1'b1;
    do @(posedge core_clk); while (edge_tready !== 1'b1);
    @(negedge core_clk);
    edge_tvalid = 1'b0;
  endtask

  // Write one register
  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    @(negedge cfg_clk_out);
    csr_awaddr = address;
    csr_wdata = data;
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    do @(posedge cfg_clk_out); while (!(csr_awready === 1'b1 && csr_wready === 1'b1));
    @(negedge cfg_clk_out);
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    do @(posedge cfg_clk_out); while (csr_bvalid !== 1'b1);
  endtask

  // Power on, then run one job
  initial begin
    checking = 1'b0;
    unknown_count = 0;
    checked_cycles = 0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    edge_tvalid = 1'b0;
    edge_tlast = 1'b0;
    edge_tdata = '0;
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_arvalid = 1'b0;
    csr_awaddr = '0;
    csr_araddr = '0;
    csr_wdata = '0;
    $display("FOURSTATE power-on, both resets low");
    repeat (8) @(posedge core_clk);
    core_rst_n = 1'b1;
    $display("FOURSTATE core reset released at %0t", $time);
    repeat (6) @(posedge core_clk);
    cfg_rst_n = 1'b1;
    $display("FOURSTATE cfg reset released at %0t", $time);
    repeat (8) @(posedge core_clk);
    checking = 1'b1;
    $display("FOURSTATE checking control outputs from %0t", $time);
    write_register(16'h1000, 32'h0);
    write_register(16'h1004, 32'h0);
    write_register(16'h1008, 32'h0);
    write_register(16'h100c, 32'h0);
    write_register(16'h0004, 32'h0);
    send_beat({6'b0, 1'b1, 1'b0, 16'd0, 8'd0, 24'd144, 24'd32, 24'd16, 24'd32}, 1'b0);
    send_beat({6'b0, 1'b0, 1'b0, 16'd0, 8'd0, 24'd16, 24'd160, 24'd144, 24'd160}, 1'b1);
    wait (dose_tvalid === 1'b1 && dose_tlast === 1'b1);
    repeat (20) @(posedge core_clk);
    $display("FOURSTATE %0d cycles checked, %0d unknown", checked_cycles, unknown_count);
    if (unknown_count == 0 && checked_cycles > 100) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000;
    $display("FOURSTATE FAIL: timeout");
    $finish;
  end

endmodule
