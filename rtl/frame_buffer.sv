// Sample ring of two dual-clock banks, written in clk_adc and read in clk_core.
module frame_buffer (
  input  logic        test_mode,
  input  logic        wr_clk,
  input  logic        wr_men,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [24:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_men,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [24:0] rd_data
);

  // Bank is ring address bit 3, so the stride-ordered reads alternate banks
  logic        wr_bank;
  logic [8:0]  wr_word;
  logic        rd_bank;
  logic [8:0]  rd_word;

  assign wr_bank = wr_addr[3];
  assign wr_word = {wr_addr[9:4], wr_addr[2:0]};
  assign rd_bank = rd_addr[3];
  assign rd_word = {rd_addr[9:4], rd_addr[2:0]};

  logic [31:0] bank_rd_data [2];
  logic [1:0]  unused_upper;

  ram_2p_512x32 u_bank0 (
    .test_mode(test_mode),
    .wr_clk(wr_clk),
    .wr_men(wr_men),
    .wr_en(wr_en & ~wr_bank),
    .wr_addr(wr_word),
    .wr_data({7'd0, wr_data}),
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .rd_men(rd_men),
    .rd_en(rd_en & ~rd_bank),
    .rd_addr(rd_word),
    .rd_data(bank_rd_data[0])
  );

  ram_2p_512x32 u_bank1 (
    .test_mode(test_mode),
    .wr_clk(wr_clk),
    .wr_men(wr_men),
    .wr_en(wr_en & wr_bank),
    .wr_addr(wr_word),
    .wr_data({7'd0, wr_data}),
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .rd_men(rd_men),
    .rd_en(rd_en & rd_bank),
    .rd_addr(rd_word),
    .rd_data(bank_rd_data[1])
  );

  // Read bank select, aligned with the wrapper's data register
  logic [1:0] rd_bank_pipe;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bank_pipe <= '0;
    end else begin
      rd_bank_pipe <= {rd_bank_pipe[0], rd_bank};
    end
  end

  assign rd_data = rd_bank_pipe[1] ? bank_rd_data[1][24:0] : bank_rd_data[0][24:0];
  assign unused_upper = {^bank_rd_data[0][31:25], ^bank_rd_data[1][31:25]};

endmodule
