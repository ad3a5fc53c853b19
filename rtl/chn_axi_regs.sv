// AXI4-Lite slave and the registers that live on axi_clk.
module chn_axi_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,
  input  logic        joint_rst_n,       // low only while both domains are in reset

  // AXI4-Lite
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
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

  // handover to the core domain
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,          // word address
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,

  // AXI-domain state seen by the core
  output logic        set_sel,
  input  logic        set_in_use,
  input  logic [4:0]  irq_status,
  output logic [3:0]  beam_enable,
  output logic        irq
);

  // REGISTER MAP
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] COEF = 10'h001;
  localparam logic [9:0] IRQ_STATUS = 10'h003;
  localparam logic [9:0] IRQ_ENABLE = 10'h004;
  localparam logic [9:0] INJECT = 10'h005;
  localparam logic [9:0] STATUS = 10'h006;
  localparam logic [9:0] GAIN_ERR_COUNT = 10'h008;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    WAIT_CORE,
    RESPOND
  } state_t;

  state_t     state;
  logic       core_live;
  logic       ack_seen;
  logic       target_core;
  logic [4:0] irq_enable;
  logic [1:0] resp;

  // REQUEST DECODE
  // A write needs both AWVALID and WVALID and then goes ahead of any read.
  logic       write_present;
  logic [9:0] pick_addr;
  logic       pick_coef;
  logic       pick_shadow;
  logic       pick_core;
  logic       swap_pending;
  logic       blocked;
  logic       start;
  logic       unused_byte;

  assign unused_byte = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  assign write_present = s_axi_awvalid & s_axi_wvalid;
  assign pick_addr = write_present ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
  assign pick_coef = pick_addr == COEF;
  assign pick_shadow = pick_addr[9:8] == 2'b01;
  assign pick_core = (pick_addr == IRQ_STATUS)
                   | (pick_addr == INJECT)
                   | (pick_addr == STATUS)
                   | (pick_addr == GAIN_ERR_COUNT)
                   | (pick_addr[9:4] == 6'h04)
                   | (pick_addr[9:8] == 2'b01)
                   | (pick_addr[9:8] == 2'b10);

  assign swap_pending = set_sel ^ set_in_use;

  // Hold-offs keep READY low; a held write also holds any read behind it.
  assign blocked = (pick_core & ~core_live)
                 | (pick_shadow & swap_pending)
                 | (write_present & pick_coef & swap_pending);

  assign start = (state == IDLE) & (write_present | s_axi_arvalid) & ~blocked;

  // LOCAL REGISTERS
  logic        local_ctrl;
  logic        local_coef;
  logic        local_enable;
  logic        local_hit;
  logic [31:0] local_rdata;
  logic        swap_write;

  assign local_ctrl = req_addr == CTRL;
  assign local_coef = req_addr == COEF;
  assign local_enable = req_addr == IRQ_ENABLE;
  assign local_hit = local_ctrl | local_coef | local_enable;

  assign local_rdata = ({32{local_ctrl}} & {28'd0, beam_enable})
                     | ({32{local_coef}} & {30'd0, swap_pending, set_sel})
                     | ({32{local_enable}} & {27'd0, irq_enable});

  assign swap_write = (state == ACCEPT) & ~target_core & req_write & local_coef & req_wdata[8];

  // TRANSACTION
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
      target_core <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      resp <= OKAY;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ACCEPT;
            req_write <= write_present;
            req_addr <= pick_addr;
            req_wdata <= s_axi_wdata;
            target_core <= pick_core;
            s_axi_awready <= write_present;
            s_axi_wready <= write_present;
            s_axi_arready <= ~write_present;
            if (pick_core) begin
              req <= ~req;
            end
          end
        end

        ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          s_axi_arready <= 1'b0;
          if (target_core) begin
            state <= WAIT_CORE;
          end else begin
            state <= RESPOND;
            s_axi_bvalid <= req_write;
            s_axi_rvalid <= ~req_write;
            s_axi_rdata <= local_rdata;
            resp <= local_hit ? OKAY : SLVERR;
          end
        end

        // A core reset since acceptance ends the access with SLVERR, even if
        // its acknowledge has arrived, because the core's read data is lost.
        WAIT_CORE: begin
          if (!core_live) begin
            state <= RESPOND;
            s_axi_bvalid <= req_write;
            s_axi_rvalid <= ~req_write;
            s_axi_rdata <= '0;
            resp <= SLVERR;
          end else if (ack != ack_seen) begin
            state <= RESPOND;
            s_axi_bvalid <= req_write;
            s_axi_rvalid <= ~req_write;
            s_axi_rdata <= ack_rdata;
            resp <= OKAY;
          end
        end

        RESPOND: begin
          if ((s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready)) begin
            state <= IDLE;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  assign s_axi_bresp = resp;
  assign s_axi_rresp = resp;

  // CORE RESET RECORD
  // Cleared at once by the core reset and set again only between
  // transactions, so even the shortest core reset ends an open access.
  always_ff @(posedge axi_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_live <= 1'b0;
    end else if (state == IDLE) begin
      core_live <= 1'b1;
    end
  end

  // HANDOVER RECEIVE
  // Loaded from the core's toggle while either domain is in reset, so that
  // no stale acknowledge is taken afterwards.
  always_ff @(posedge axi_clk or negedge joint_rst_n) begin
    if (!joint_rst_n) begin
      ack_seen <= 1'b0;
    end else if (!axi_rst_n || !core_live || state == WAIT_CORE) begin
      ack_seen <= ack;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      beam_enable <= '0;
      irq_enable <= '0;
    end else if (state == ACCEPT && !target_core && req_write) begin
      if (local_ctrl) begin
        beam_enable <= req_wdata[3:0];
      end
      if (local_enable) begin
        irq_enable <= req_wdata[4:0];
      end
    end
  end

  // SET SELECT
  // An AXI reset alone takes the set in use, so it never starts a swap.
  always_ff @(posedge axi_clk or negedge joint_rst_n) begin
    if (!joint_rst_n) begin
      set_sel <= 1'b0;
    end else if (!axi_rst_n) begin
      set_sel <= set_in_use;
    end else if (swap_write) begin
      set_sel <= ~set_sel;
    end
  end

  // INTERRUPT
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
