// Coefficient sets and their equal-latency broadcast to the slices.
module chn_coef_store
  import chn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // set control
  input  logic                   set_in_use,
  output logic                   wrap,          // the address returns to word 0 at this edge

  // shadow set access
  input  logic                   shadow_en,
  input  logic                   shadow_write,
  input  logic [7:0]             shadow_addr,
  input  logic [31:0]            shadow_wdata,
  output logic [31:0]            shadow_rdata,

  // broadcast
  output logic [BEAMS-1:0][31:0] coef_data,
  output logic [BEAMS-1:0][3:0]  coef_res,
  output logic [BEAMS-1:0]       coef_first
);

  // ADDRESS
  // With one MAC lane each word is held for two cycles.
  logic [7:0] word;
  logic       step;

  if (LANES == 1) begin : g_half_rate
    logic phase;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= 1'b0;
      end else begin
        phase <= ~phase;
      end
    end

    assign step = phase;
  end else begin : g_full_rate
    assign step = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (step) begin
      word <= word + 8'd1;
    end
  end

  assign wrap = step & (word == 8'hFF);

  // SETS
  // The set in use is read every cycle, the other one serves AXI.
  logic [31:0] dout_set0;
  logic [31:0] dout_set1;

  chn_sram_1p_256x32 u_sram_set0 (
    .clk     (clk),
    .en      (~set_in_use | shadow_en),
    .wr      (set_in_use & shadow_write),
    .addr    (set_in_use ? shadow_addr : word),
    .wr_data (shadow_wdata),
    .rd_data (dout_set0)
  );

  chn_sram_1p_256x32 u_sram_set1 (
    .clk     (clk),
    .en      (set_in_use | shadow_en),
    .wr      (~set_in_use & shadow_write),
    .addr    (set_in_use ? word : shadow_addr),
    .wr_data (shadow_wdata),
    .rd_data (dout_set1)
  );

  // READ REGISTERS
  // Edge 1 is the SRAM capture, edge 2 these registers at the SRAM pins.
  logic [31:0] read_set0;
  logic [31:0] read_set1;
  logic        select_sram;
  logic        select_pins;
  logic        first_sram;
  logic        first_pins;
  logic        live_sram;
  logic        live_pins;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_set0 <= '0;
      read_set1 <= '0;
      select_sram <= 1'b0;
      select_pins <= 1'b0;
      first_sram <= 1'b0;
      first_pins <= 1'b0;
      live_sram <= 1'b0;
      live_pins <= 1'b0;
    end else begin
      read_set0 <= dout_set0;
      read_set1 <= dout_set1;
      select_sram <= set_in_use;
      select_pins <= select_sram;
      first_sram <= word == 8'd0;
      first_pins <= first_sram;
      live_sram <= 1'b1;
      live_pins <= live_sram;
    end
  end

  assign shadow_rdata = set_in_use ? read_set0 : read_set1;

  // LAUNCH
  // Edge 3 picks the set in use and adds the residues and coef_first. The
  // read registers hold reads made during the reset, so zeros are sent
  // until the first word addressed after the reset arrives.
  logic [31:0] picked;
  logic [31:0] launch_data;
  logic [3:0]  launch_res;
  logic        launch_first;

  assign picked = {32{live_pins}} & (select_pins ? read_set1 : read_set0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_data <= '0;
      launch_res <= '0;
      launch_first <= 1'b0;
    end else begin
      launch_data <= picked;
      launch_res <= {mod3(32'($signed(picked[31:16]))), mod3(32'($signed(picked[15:0])))};
      launch_first <= first_pins;
    end
  end

  // FLIGHT
  // Edge 4 is one register per slice, placed half way to it; edge 5 is the
  // slice's own coefficient register. The four copies are equal by design
  // and must stay separate through synthesis.
  for (genvar beam = 0; beam < BEAMS; beam++) begin : g_flight
    logic [31:0] flight_data;
    logic [3:0]  flight_res;
    logic        flight_first;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flight_data <= '0;
        flight_res <= '0;
        flight_first <= 1'b0;
      end else begin
        flight_data <= launch_data;
        flight_res <= launch_res;
        flight_first <= launch_first;
      end
    end

    assign coef_data[beam] = flight_data;
    assign coef_res[beam] = flight_res;
    assign coef_first[beam] = flight_first;
  end

endmodule
