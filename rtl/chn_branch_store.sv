// Branch-state memory of 16 frames in two 512x32 SRAMs, with their read registers.
module chn_branch_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       write_enable,
  input  logic [8:0]       write_address,
  input  logic [31:0]      write_data,
  input  logic [1:0]       read_enable,
  input  logic [1:0][8:0]  read_address,
  output logic [1:0][27:0] read_data
);

  // Even frames in bank 0, odd frames in bank 1
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [31:0] sram_data;
    logic [27:0] captured;   // row along the SRAM pins, no logic in front
    logic [3:0]  unused_spare;

    chn_sram_2p_512x32 u_sram (
      .clk     (clk),
      .rd_en   (read_enable[bank]),
      .rd_addr (read_address[bank]),
      .rd_data (sram_data),
      .wr_en   (write_enable[bank]),
      .wr_addr (write_address),
      .wr_data (write_data)
    );

    assign unused_spare = sram_data[31:28];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        captured <= '0;
      end else begin
        captured <= sram_data[27:0];
      end
    end

    assign read_data[bank] = captured;
  end

endmodule
