// Core-domain registers: handover target, events, swap control and table access.
module chn_core_regs
  import chn_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  axi_rst_n,        // synchronised AXI reset, read as a level
  input  logic                  joint_rst_n,      // low only while both domains are in reset
  input  logic                  scan_en,

  // handover from the AXI domain
  input  logic                  req,
  input  logic                  req_write,
  input  logic [9:0]            req_addr,
  input  logic [31:0]           req_wdata,
  output logic                  ack,
  output logic [31:0]           ack_rdata,

  // coefficient sets
  input  logic                  set_sel,
  output logic                  set_in_use,
  input  logic                  coef_wrap,
  output logic                  shadow_en,
  output logic                  shadow_write,
  output logic [7:0]            shadow_addr,
  output logic [31:0]           shadow_wdata,
  input  logic [31:0]           shadow_rdata,

  // gain table
  output logic                  gain_request,
  output logic                  gain_write,
  output logic [7:0]            gain_addr,
  output logic [15:0]           gain_wdata,
  input  logic                  gain_grant,
  input  logic [15:0]           gain_rdata,
  output logic                  gain_inject_once,
  output logic                  gain_inject_twice,
  input  logic                  gain_error,

  // slices
  output logic                  cfg_hold,
  output logic [BEAMS-1:0][2:0] cfg_inject,
  input  logic [BEAMS-1:0]      sts_idle,
  input  logic [BEAMS-1:0]      sts_drained,
  input  logic [BEAMS-1:0]      sts_recompute,
  input  logic [BEAMS-1:0]      sts_flagged,
  input  logic [BEAMS-1:0]      sts_overrun,
  input  logic [BEAMS-1:0]      sts_saturate,

  output logic [4:0]            irq_status
);

  // REGISTER MAP
  localparam logic [9:0] IRQ_STATUS = 10'h003;
  localparam logic [9:0] INJECT = 10'h005;
  localparam logic [9:0] STATUS = 10'h006;
  localparam logic [9:0] GAIN_ERR_COUNT = 10'h008;

  typedef enum logic [1:0] {
    IDLE,
    SHADOW,
    GAIN,
    READ
  } access_t;

  access_t access;
  logic    read_late;                     // second cycle of a table read
  logic    req_seen;

  // HANDOVER RECEIVE
  // Loaded from the AXI toggle while either domain is in reset, so a reset
  // of one side neither replays nor invents a request.
  always_ff @(posedge clk or negedge joint_rst_n) begin
    if (!joint_rst_n) begin
      req_seen <= 1'b0;
    end else if (access == IDLE || !axi_rst_n) begin
      req_seen <= req;
    end
  end

  logic start;
  logic start_register;
  logic register_write;

  assign start = (access == IDLE) & (req != req_seen) & axi_rst_n;
  assign start_register = start & (req_addr[9:8] == 2'b00);
  assign register_write = start_register & req_write;

  // SLICE STATUS
  logic [BEAMS-1:0] idle_seen;
  logic [BEAMS-1:0] drained_seen;
  logic [BEAMS-1:0] recompute_seen;
  logic [BEAMS-1:0] flagged_seen;
  logic [BEAMS-1:0] overrun_seen;
  logic [BEAMS-1:0] saturate_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_seen <= '0;
      drained_seen <= '0;
      recompute_seen <= '0;
      flagged_seen <= '0;
      overrun_seen <= '0;
      saturate_seen <= '0;
    end else begin
      idle_seen <= sts_idle;
      drained_seen <= sts_drained;
      recompute_seen <= sts_recompute;
      flagged_seen <= sts_flagged;
      overrun_seen <= sts_overrun;
      saturate_seen <= sts_saturate;
    end
  end

  // EVENT COUNTERS
  // Counters and sticky bits are clocked only when an event or a clear is due.
  logic                        status_update;
  logic                        status_clk;
  logic [4:0]                  clear_mask;
  logic [4:0]                  event_any;
  logic [BEAMS-1:0][3:0][15:0] beam_count;
  logic [15:0]                 gain_error_count;

  assign clear_mask = {5{register_write & (req_addr == IRQ_STATUS)}} & req_wdata[4:0];
  assign event_any = {gain_error, |saturate_seen, |overrun_seen, |flagged_seen, |recompute_seen};
  assign status_update = (|event_any) | (|clear_mask);

  chn_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_update),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~clear_mask) | event_any;
    end
  end

  for (genvar beam = 0; beam < BEAMS; beam++) begin : g_beam_count
    logic [3:0] beam_event;

    assign beam_event = {saturate_seen[beam], overrun_seen[beam], flagged_seen[beam], recompute_seen[beam]};

    for (genvar kind = 0; kind < 4; kind++) begin : g_kind
      always_ff @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
          beam_count[beam][kind] <= '0;
        end else if (beam_event[kind] && beam_count[beam][kind] != 16'hFFFF) begin
          beam_count[beam][kind] <= beam_count[beam][kind] + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_error_count <= '0;
    end else if (gain_error && gain_error_count != 16'hFFFF) begin
      gain_error_count <= gain_error_count + 16'd1;
    end
  end

  // INJECTION
  logic inject_write;

  assign inject_write = register_write & (req_addr == INJECT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_inject <= '0;
      gain_inject_once <= 1'b0;
      gain_inject_twice <= 1'b0;
    end else begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        cfg_inject[beam] <= {3{inject_write}} & {req_wdata[8+beam], req_wdata[4+beam], req_wdata[beam]};
      end
      gain_inject_once <= inject_write & req_wdata[12];
      gain_inject_twice <= inject_write & req_wdata[13];
    end
  end

  // REGISTER READ
  logic [31:0] register_rdata;
  logic        read_counter;

  assign read_counter = req_addr[9:4] == 6'h04;

  assign register_rdata = ({32{req_addr == IRQ_STATUS}} & {27'd0, irq_status})
                        | ({32{req_addr == STATUS}} & {23'd0, set_in_use, drained_seen, idle_seen})
                        | ({32{req_addr == GAIN_ERR_COUNT}} & {16'd0, gain_error_count})
                        | ({32{read_counter}} & {16'd0, beam_count[req_addr[3:2]][req_addr[1:0]]});

  // ACCESS SEQUENCE
  // Register accesses finish in the cycle that sees the request. Table
  // reads take the word from the read register at the SRAM pins two cycles
  // after the SRAM was enabled.
  assign shadow_en = access == SHADOW;
  assign shadow_write = req_write;
  assign shadow_addr = req_addr[7:0];
  assign shadow_wdata = req_wdata;

  assign gain_request = access == GAIN;
  assign gain_write = req_write;
  assign gain_addr = req_addr[7:0];
  assign gain_wdata = req_wdata[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= IDLE;
      read_late <= 1'b0;
      ack <= 1'b0;
      ack_rdata <= '0;
    end else if (!axi_rst_n) begin
      access <= IDLE;
      read_late <= 1'b0;
    end else begin
      case (access)
        IDLE: begin
          if (start_register) begin
            ack <= ~ack;
            ack_rdata <= register_rdata;
          end else if (start) begin
            access <= req_addr[9] ? GAIN : SHADOW;
          end
        end

        SHADOW: begin
          if (req_write) begin
            access <= IDLE;
            ack <= ~ack;
          end else begin
            access <= READ;
          end
        end

        GAIN: begin
          if (gain_grant) begin
            if (req_write) begin
              access <= IDLE;
              ack <= ~ack;
            end else begin
              access <= READ;
            end
          end
        end

        READ: begin
          read_late <= ~read_late;
          if (read_late) begin
            access <= IDLE;
            ack <= ~ack;
            ack_rdata <= req_addr[9] ? {16'd0, gain_rdata} : shadow_rdata;
          end
        end
      endcase
    end
  end

  // SET SWAP
  // Word 0 reaches the slices five edges after the wrap, so a slice that
  // reports drained at a wrap has no old-set word 0 left to start on.
  logic swap_pending;
  logic switch_set;

  assign swap_pending = set_sel ^ set_in_use;
  assign switch_set = cfg_hold & swap_pending & coef_wrap & (&drained_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_hold <= 1'b0;
    end else if (!cfg_hold) begin
      cfg_hold <= swap_pending;
    end else if (!swap_pending || switch_set) begin
      cfg_hold <= 1'b0;
    end
  end

  // The core reset takes the selected set, so it never leaves a swap half done.
  always_ff @(posedge clk or negedge joint_rst_n) begin
    if (!joint_rst_n) begin
      set_in_use <= 1'b0;
    end else if (!rst_n || switch_set) begin
      set_in_use <= set_sel;
    end
  end

endmodule
