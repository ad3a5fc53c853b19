// Sample capture, residues, frame counting and branch-store writes.
module chn_input_stage
  import chn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        cfg_enable,
  input  logic        idle,
  input  logic [4:0]  oldest_open,
  input  logic        window_advance,   // oldest_open steps by one
  output logic        restart,
  output logic [4:0]  input_frame,
  output logic        partial_frame,
  output logic [15:0] slot_valid,
  output logic        overrun,
  output logic [1:0]  write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data
);

  // PIN REGISTERS
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
      enable <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      sample_i <= smp_i;
      sample_q <= smp_q;
      enable <= cfg_enable;
    end
  end

  // RUN CONTROL
  // A new enable waits for an idle slice, so a restart never meets frames in flight.
  logic running;

  assign restart = enable & ~running & idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= enable & (running | idle);
    end
  end

  // FRAME COUNT AND ADMISSION
  logic       accept;
  logic [5:0] position;
  logic       frame_start;
  logic       frame_admitted;
  logic [4:0] lag;
  logic       admit;
  logic       write_now;

  assign accept = running & sample_valid;
  assign frame_start = (position == 6'd0);
  assign lag = input_frame - oldest_open;
  assign admit = (lag <= 5'd8);
  assign write_now = accept & (frame_start ? admit : frame_admitted);
  assign partial_frame = running & frame_admitted & ~frame_start;

  // The frame number stops 16 ahead of the oldest open frame. Every frame
  // beyond that is dropped anyway, and the 5-bit differences stay exact.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      input_frame <= '0;
      frame_admitted <= 1'b0;
    end else if (restart) begin
      position <= '0;
      input_frame <= '0;
      frame_admitted <= 1'b0;
    end else if (accept) begin
      position <= position + 6'd1;
      if (frame_start) begin
        frame_admitted <= admit;
      end
      if (position == 6'd63 && lag != 5'd16) begin
        input_frame <= input_frame + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= accept & frame_start & ~admit;
    end
  end

  // SLOT VALID BITS
  // A bit stands for the one frame of its slot inside the window from
  // oldest_open - 7 to oldest_open + 8. It is cleared as that frame enters
  // the window and set when the frame is admitted, so a dropped frame never
  // touches the bit of the older frame that still shares its slot.
  logic [15:0] admitted_mask;
  logic [15:0] entering_mask;
  logic [3:0]  entering_slot;

  assign entering_slot = oldest_open[3:0] + 4'd9;
  assign admitted_mask = (accept & frame_start & admit) ? (16'd1 << input_frame[3:0]) : 16'd0;
  assign entering_mask = window_advance ? (16'd1 << entering_slot) : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (restart) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid | admitted_mask) & ~entering_mask;
    end
  end

  // BRANCH-STORE WRITE
  logic [1:0] residue_i;
  logic [1:0] residue_q;

  assign residue_i = mod3({{20{sample_i[11]}}, sample_i});
  assign residue_q = mod3({{20{sample_q[11]}}, sample_q});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_enable <= {write_now & input_frame[0], write_now & ~input_frame[0]};
      write_address <= {input_frame[3:1], position};
      write_data <= {4'd0, residue_q, residue_i, sample_q, sample_i};
    end
  end

endmodule
