// Four-state run of chn_top from power-up: no control output may be unknown once reset has acted.
`timescale 1ns/1ps
module x_after_reset_tb;

  localparam real PERIOD_NS = 8.695;
  localparam int FRAMES = 10;
  localparam int FRAME_CYCLES = 384;
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] COEF = 12'h004;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] COEF_SHADOW = 12'h400;
  localparam logic [11:0] GAIN = 12'h800;

  // CLOCKS
  // axi_clk is clk divided by two, with rising edges aligned.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  always begin
    #(PERIOD_NS / 2) clk = 1'b1;
    axi_clk = ~axi_clk;
    #(PERIOD_NS / 2) clk = 1'b0;
  end

  // DESIGN
  logic        rst_n;
  logic        axi_rst_n;
  logic [3:0]  smp_valid;
  logic [11:0] smp_i [4];
  logic [11:0] smp_q [4];
  logic [31:0] out_data;
  logic [7:0]  out_tag;
  logic        out_valid;
  logic        out_ready;
  logic [11:0] awaddr;
  logic        awvalid;
  logic        awready;
  logic [31:0] wdata;
  logic        wvalid;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [11:0] araddr;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;
  logic        irq;
  logic [4:0]  scan_out;

  chn_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .smp0_valid    (smp_valid[0]),
    .smp0_i        (smp_i[0]),
    .smp0_q        (smp_q[0]),
    .smp1_valid    (smp_valid[1]),
    .smp1_i        (smp_i[1]),
    .smp1_q        (smp_q[1]),
    .smp2_valid    (smp_valid[2]),
    .smp2_i        (smp_i[2]),
    .smp2_q        (smp_q[2]),
    .smp3_valid    (smp_valid[3]),
    .smp3_i        (smp_i[3]),
    .smp3_q        (smp_q[3]),
    .out_data      (out_data),
    .out_tag       (out_tag),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (5'd0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  // Checked at every rising edge of clk, which includes every edge of axi_clk,
  // from the third edge of axi_clk inside the reset.
  logic checking = 1'b0;
  int edges = 0;
  int unknown = 0;
  int words = 0;
  int responses = 0;

  always @(posedge clk) begin
    if (checking) begin
      edges++;
      check_known("out_valid", out_valid);
      check_known("irq", irq);
      check_known("s_axi_awready", awready);
      check_known("s_axi_wready", wready);
      check_known("s_axi_arready", arready);
      check_known("s_axi_bvalid", bvalid);
      check_known("s_axi_rvalid", rvalid);
      if (out_valid === 1'b1 && out_ready === 1'b1) words++;
      if ((bvalid === 1'b1 && bready === 1'b1) || (rvalid === 1'b1 && rready === 1'b1)) responses++;
    end
  end

  function automatic void check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) $display("XCHECK %s is %b at %0t", name, value, $time);
    end
  endfunction

  // AXI MASTER
  // Inputs change one time step after the rising edge of axi_clk.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge axi_clk) #1;
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wvalid = 1'b1;
    do @(posedge axi_clk); while (!(awready === 1'b1 && wready === 1'b1));
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    while (bvalid !== 1'b1) @(posedge axi_clk);
    @(posedge axi_clk) #1;
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge axi_clk) #1;
    araddr = address;
    arvalid = 1'b1;
    do @(posedge axi_clk); while (arready !== 1'b1);
    #1;
    arvalid = 1'b0;
    rready = 1'b1;
    while (rvalid !== 1'b1) @(posedge axi_clk);
    data = rdata;
    @(posedge axi_clk) #1;
    rready = 1'b0;
  endtask

  // SAMPLES
  // Every beam delivers one sample in six cycles once it is enabled.
  logic streaming = 1'b0;
  int phase = 0;

  always @(posedge clk) begin
    #1;
    phase = (phase + 1) % 6;
    for (int beam = 0; beam < 4; beam++) begin
      smp_valid[beam] = streaming && phase == beam;
      smp_i[beam] = 12'($urandom);
      smp_q[beam] = 12'($urandom);
    end
    out_ready = ($urandom % 16) != 0;
  end

  // RUN
  // The SRAMs power up unknown, so software loads a coefficient set, swaps
  // to it and writes every gain before it enables any beam.
  initial begin
    logic [31:0] data;
    void'($urandom(7));
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    smp_valid = '0;
    out_ready = 1'b1;
    repeat (3) @(posedge axi_clk);
    checking = 1'b1;
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(posedge axi_clk);

    for (int word = 0; word < 256; word++)
      axi_write(COEF_SHADOW + 12'(4 * word), {16'($urandom % 4096), 16'($urandom % 4096)});
    axi_write(COEF, 32'h100);
    do axi_read(COEF, data); while (data[1] !== 1'b0);
    for (int index = 0; index < 256; index++)
      axi_write(GAIN + 12'(4 * index), 32'd16384);
    axi_write(IRQ_ENABLE, 32'h1F);
    axi_write(CTRL, 32'hF);
    streaming = 1'b1;

    repeat (FRAMES * FRAME_CYCLES) @(posedge clk);
    axi_read(COEF, data);

    $display("XCHECK edges %0d unknown %0d words %0d responses %0d", edges, unknown, words, responses);
    if (unknown != 0) $error("control outputs were unknown at %0d checks", unknown);
    if (words == 0) $error("no output word was transferred, so the run proves little");
    if (unknown == 0 && words != 0) $display("XCHECK PASS");
    $finish;
  end

endmodule
