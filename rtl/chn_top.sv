// Channelizer top: four slices, coefficient broadcast, output merger and AXI4-Lite registers.
module chn_top
  import chn_pkg::*;
(
  // clocks and resets
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  // samples
  input  logic        smp0_valid,
  input  logic [11:0] smp0_i,
  input  logic [11:0] smp0_q,
  input  logic        smp1_valid,
  input  logic [11:0] smp1_i,
  input  logic [11:0] smp1_q,
  input  logic        smp2_valid,
  input  logic [11:0] smp2_i,
  input  logic [11:0] smp2_q,
  input  logic        smp3_valid,
  input  logic [11:0] smp3_i,
  input  logic [11:0] smp3_q,

  // merged stream
  output logic [31:0] out_data,
  output logic [7:0]  out_tag,
  output logic        out_valid,
  input  logic        out_ready,

  // AXI4-Lite
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,      // every write is a whole word
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic axi_side_rst_n;
  logic joint_rst_n;

  chn_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  chn_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_side_rst_n)
  );

  // The handover copies and the set select are reset only when both
  // domains are, and reload from the other side when one domain is.
  assign joint_rst_n = core_rst_n | axi_side_rst_n;

  // AXI REGISTERS
  logic        req;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        set_sel;
  logic        set_in_use;
  logic [4:0]  irq_status;
  logic [3:0]  beam_enable;
  logic        unused_strobe;

  assign unused_strobe = ^s_axi_wstrb;

  chn_axi_regs u_axi_regs (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_side_rst_n),
    .core_rst_n    (core_rst_n),
    .joint_rst_n   (joint_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .set_sel       (set_sel),
    .set_in_use    (set_in_use),
    .irq_status    (irq_status),
    .beam_enable   (beam_enable),
    .irq           (irq)
  );

  // CORE REGISTERS
  logic                   coef_wrap;
  logic                   shadow_en;
  logic                   shadow_write;
  logic [7:0]             shadow_addr;
  logic [31:0]            shadow_wdata;
  logic [31:0]            shadow_rdata;
  logic                   gain_request;
  logic                   gain_write;
  logic [7:0]             gain_addr;
  logic [15:0]            gain_wdata;
  logic                   gain_grant;
  logic [15:0]            gain_rdata;
  logic                   gain_inject_once;
  logic                   gain_inject_twice;
  logic                   gain_error;
  logic                   cfg_hold;
  logic [BEAMS-1:0][2:0]  cfg_inject;
  logic [BEAMS-1:0]       sts_idle;
  logic [BEAMS-1:0]       sts_drained;
  logic [BEAMS-1:0]       sts_recompute;
  logic [BEAMS-1:0]       sts_flagged;
  logic [BEAMS-1:0]       sts_overrun;
  logic [BEAMS-1:0]       sts_saturate;

  chn_core_regs u_core_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .axi_rst_n         (axi_side_rst_n),
    .joint_rst_n       (joint_rst_n),
    .scan_en           (scan_en),
    .req               (req),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .ack               (ack),
    .ack_rdata         (ack_rdata),
    .set_sel           (set_sel),
    .set_in_use        (set_in_use),
    .coef_wrap         (coef_wrap),
    .shadow_en         (shadow_en),
    .shadow_write      (shadow_write),
    .shadow_addr       (shadow_addr),
    .shadow_wdata      (shadow_wdata),
    .shadow_rdata      (shadow_rdata),
    .gain_request      (gain_request),
    .gain_write        (gain_write),
    .gain_addr         (gain_addr),
    .gain_wdata        (gain_wdata),
    .gain_grant        (gain_grant),
    .gain_rdata        (gain_rdata),
    .gain_inject_once  (gain_inject_once),
    .gain_inject_twice (gain_inject_twice),
    .gain_error        (gain_error),
    .cfg_hold          (cfg_hold),
    .cfg_inject        (cfg_inject),
    .sts_idle          (sts_idle),
    .sts_drained       (sts_drained),
    .sts_recompute     (sts_recompute),
    .sts_flagged       (sts_flagged),
    .sts_overrun       (sts_overrun),
    .sts_saturate      (sts_saturate),
    .irq_status        (irq_status)
  );

  // COEFFICIENT BROADCAST
  logic [BEAMS-1:0][31:0] coef_data;
  logic [BEAMS-1:0][3:0]  coef_res;
  logic [BEAMS-1:0]       coef_first;

  chn_coef_store u_coef_store (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .set_in_use   (set_in_use),
    .wrap         (coef_wrap),
    .shadow_en    (shadow_en),
    .shadow_write (shadow_write),
    .shadow_addr  (shadow_addr),
    .shadow_wdata (shadow_wdata),
    .shadow_rdata (shadow_rdata),
    .coef_data    (coef_data),
    .coef_res     (coef_res),
    .coef_first   (coef_first)
  );

  // OUTPUT MERGER
  logic [BEAMS-1:0][31:0] chan_data;
  logic [BEAMS-1:0][5:0]  chan_index;
  logic [BEAMS-1:0]       chan_valid;
  logic [BEAMS-1:0]       chan_ready;

  chn_merger u_merger (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .chan_data    (chan_data),
    .chan_index   (chan_index),
    .chan_valid   (chan_valid),
    .chan_ready   (chan_ready),
    .out_data     (out_data),
    .out_tag      (out_tag),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .gain_request (gain_request),
    .gain_write   (gain_write),
    .gain_addr    (gain_addr),
    .gain_wdata   (gain_wdata),
    .gain_grant   (gain_grant),
    .gain_rdata   (gain_rdata),
    .inject_once  (gain_inject_once),
    .inject_twice (gain_inject_twice),
    .gain_error   (gain_error)
  );

  // SLICES
  // Scan chain k runs through slices 0 to 3 in turn. The top's own registers
  // join the chains in the layout, so chain 4 is only tied off here.
  logic [BEAMS-1:0][3:0] scan_link;
  logic [BEAMS-1:0]      chan_flag;
  logic                  unused_flag;
  logic                  unused_scan;

  assign unused_flag = ^chan_flag;
  assign unused_scan = scan_in[4];

  chn_slice u_slice0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .smp_valid     (smp0_valid),
    .smp_i         (smp0_i),
    .smp_q         (smp0_q),
    .coef_data     (coef_data[0]),
    .coef_res      (coef_res[0]),
    .coef_first    (coef_first[0]),
    .chan_data     (chan_data[0]),
    .chan_index    (chan_index[0]),
    .chan_flag     (chan_flag[0]),
    .chan_valid    (chan_valid[0]),
    .chan_ready    (chan_ready[0]),
    .cfg_enable    (beam_enable[0]),
    .cfg_hold      (cfg_hold),
    .cfg_inject    (cfg_inject[0]),
    .sts_idle      (sts_idle[0]),
    .sts_drained   (sts_drained[0]),
    .sts_recompute (sts_recompute[0]),
    .sts_flagged   (sts_flagged[0]),
    .sts_overrun   (sts_overrun[0]),
    .sts_saturate  (sts_saturate[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_link[0])
  );

  chn_slice u_slice1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .smp_valid     (smp1_valid),
    .smp_i         (smp1_i),
    .smp_q         (smp1_q),
    .coef_data     (coef_data[1]),
    .coef_res      (coef_res[1]),
    .coef_first    (coef_first[1]),
    .chan_data     (chan_data[1]),
    .chan_index    (chan_index[1]),
    .chan_flag     (chan_flag[1]),
    .chan_valid    (chan_valid[1]),
    .chan_ready    (chan_ready[1]),
    .cfg_enable    (beam_enable[1]),
    .cfg_hold      (cfg_hold),
    .cfg_inject    (cfg_inject[1]),
    .sts_idle      (sts_idle[1]),
    .sts_drained   (sts_drained[1]),
    .sts_recompute (sts_recompute[1]),
    .sts_flagged   (sts_flagged[1]),
    .sts_overrun   (sts_overrun[1]),
    .sts_saturate  (sts_saturate[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[0]),
    .scan_out      (scan_link[1])
  );

  chn_slice u_slice2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .smp_valid     (smp2_valid),
    .smp_i         (smp2_i),
    .smp_q         (smp2_q),
    .coef_data     (coef_data[2]),
    .coef_res      (coef_res[2]),
    .coef_first    (coef_first[2]),
    .chan_data     (chan_data[2]),
    .chan_index    (chan_index[2]),
    .chan_flag     (chan_flag[2]),
    .chan_valid    (chan_valid[2]),
    .chan_ready    (chan_ready[2]),
    .cfg_enable    (beam_enable[2]),
    .cfg_hold      (cfg_hold),
    .cfg_inject    (cfg_inject[2]),
    .sts_idle      (sts_idle[2]),
    .sts_drained   (sts_drained[2]),
    .sts_recompute (sts_recompute[2]),
    .sts_flagged   (sts_flagged[2]),
    .sts_overrun   (sts_overrun[2]),
    .sts_saturate  (sts_saturate[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[1]),
    .scan_out      (scan_link[2])
  );

  chn_slice u_slice3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .smp_valid     (smp3_valid),
    .smp_i         (smp3_i),
    .smp_q         (smp3_q),
    .coef_data     (coef_data[3]),
    .coef_res      (coef_res[3]),
    .coef_first    (coef_first[3]),
    .chan_data     (chan_data[3]),
    .chan_index    (chan_index[3]),
    .chan_flag     (chan_flag[3]),
    .chan_valid    (chan_valid[3]),
    .chan_ready    (chan_ready[3]),
    .cfg_enable    (beam_enable[3]),
    .cfg_hold      (cfg_hold),
    .cfg_inject    (cfg_inject[3]),
    .sts_idle      (sts_idle[3]),
    .sts_drained   (sts_drained[3]),
    .sts_recompute (sts_recompute[3]),
    .sts_flagged   (sts_flagged[3]),
    .sts_overrun   (sts_overrun[3]),
    .sts_saturate  (sts_saturate[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[2]),
    .scan_out      (scan_link[3])
  );

  assign scan_out = {1'b0, scan_link[3]};

endmodule
