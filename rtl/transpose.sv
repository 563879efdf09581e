// Transpose between the 16-point and the 8-point pass.
// A slot's 128 words are written into one single-port bank at address {k1, n2} and read back
// during the next slot period, group by group, while the following slot fills the other bank.
// The segment tag that the reader publishes while a slot is being written is paired with that
// slot and leaves with its words, and its carrier bin sets the first group of the read order.
module transpose
  import rivulet_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             por_n,
  input  logic             test_mode,
  input  logic             in_start,
  input  logic             in_valid,
  input  logic [31:0]      in_data,
  input  logic [TAG_W-1:0] seg_tag,
  input  logic             seg_tag_strobe,
  output logic             out_start,
  output logic             out_valid,
  output logic [31:0]      out_data,
  output logic [TAG_W-1:0] out_tag
);

  // Read by the testbench
  // verilator lint_off UNUSEDPARAM
  localparam int LATENCY = 132;
  // verilator lint_on UNUSEDPARAM

  function automatic logic [3:0] bitrev4(input logic [3:0] value);
    bitrev4 = {value[0], value[1], value[2], value[3]};
  endfunction

  // verilator lint_off SYNCASYNCNET
  logic rst_core_n;
  // verilator lint_on SYNCASYNCNET

  reset_retime u_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(por_n),
    .rst_n(rst_core_n)
  );

  // Macro enable, low while the core is in reset or in test mode
  // The retimed reset is sampled here on purpose, so the enable falls one cycle into a core reset.
  logic macro_enable;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      macro_enable <= 1'b0;
    end else begin
      macro_enable <= rst_core_n & ~test_mode;
    end
  end

  // Write side
  logic [7:0] write_count;
  logic       write_bank;
  logic       write_all_valid;
  logic       write_last;
  logic [6:0] beat;
  logic       beat_active;
  logic       beat_bank;
  logic       write_hit;
  logic [7:0] write_addr;

  assign beat = in_start ? 7'd0 : write_count[6:0];
  assign beat_active = in_start | ~write_count[7];
  assign beat_bank = in_start ? ~write_bank : write_bank;
  assign write_hit = beat_active & in_valid;
  assign write_addr = {1'b0, bitrev4(beat[3:0]), beat[6:4]};

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_count <= 8'd128;
      write_bank <= 1'b1;
      write_all_valid <= 1'b0;
      write_last <= 1'b0;
    end else begin
      if (beat_active) begin
        write_count <= {1'b0, beat} + 8'd1;
      end
      write_bank <= beat_bank;
      if (in_start) begin
        write_all_valid <= in_valid;
      end else if (beat_active) begin
        write_all_valid <= write_all_valid & in_valid;
      end
      write_last <= beat_active & (beat == 7'd127);
    end
  end

  // Tag pairing
  // The strobe of a slot must fall between its first and last written beat. That holds when the
  // reader's first read enable leads in_start by 8 to 127 cycles, as the 16-point pass and the
  // twiddle unit make it.
  logic [TAG_W-1:0] pending_tag;
  logic             tag_seen;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pending_tag <= '0;
      tag_seen <= 1'b0;
    end else begin
      if (seg_tag_strobe) begin
        pending_tag <= seg_tag;
      end else if (write_last) begin
        pending_tag <= '0;
      end
      if (seg_tag_strobe) begin
        tag_seen <= 1'b1;
      end else if (in_start) begin
        tag_seen <= 1'b0;
      end
    end
  end

  // Read side
  logic [6:0]       read_count;
  logic             read_active;
  logic             read_bank;
  logic             read_valid;
  logic [TAG_W-1:0] read_tag;
  logic             read_go;
  logic [6:0]       read_index;
  logic             read_now;
  logic             read_now_bank;
  logic             read_now_valid;
  logic [3:0]       read_base;
  logic [3:0]       read_k1;
  logic [7:0]       read_addr;

  assign read_go = write_last;
  assign read_index = read_go ? 7'd0 : read_count;
  assign read_now = read_go | read_active;
  assign read_now_bank = read_go ? write_bank : read_bank;
  assign read_now_valid = read_go ? (write_all_valid & pending_tag[TAG_SEG_VALID]) : read_valid;
  assign read_base = read_go ? pending_tag[TAG_KC_LSB +: 4] : read_tag[TAG_KC_LSB +: 4];
  assign read_k1 = bitrev4(read_index[6:3]) + read_base;
  assign read_addr = {1'b0, read_k1, read_index[2:0]};

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_count <= '0;
      read_active <= 1'b0;
      read_bank <= 1'b0;
      read_valid <= 1'b0;
      read_tag <= '0;
    end else begin
      if (read_now) begin
        read_count <= read_index + 7'd1;
        read_active <= (read_index != 7'd127);
      end
      if (read_go) begin
        read_bank <= write_bank;
        read_valid <= write_all_valid & pending_tag[TAG_SEG_VALID];
        read_tag <= pending_tag;
      end
    end
  end

  // Bank ports
  logic [1:0]  bank_write;
  logic [1:0]  bank_read;
  logic [1:0]  bank_en;
  logic [1:0]  bank_we;
  logic [7:0]  bank_addr [2];
  logic [31:0] bank_wdata;
  logic [31:0] bank_rdata [2];

  assign bank_write[0] = write_hit & ~beat_bank;
  assign bank_write[1] = write_hit & beat_bank;
  assign bank_read[0] = read_now & ~read_now_bank;
  assign bank_read[1] = read_now & read_now_bank;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bank_en <= '0;
      bank_we <= '0;
      bank_addr[0] <= '0;
      bank_addr[1] <= '0;
      bank_wdata <= '0;
    end else begin
      bank_en <= bank_write | bank_read;
      bank_we <= bank_write;
      bank_addr[0] <= bank_write[0] ? write_addr : read_addr;
      bank_addr[1] <= bank_write[1] ? write_addr : read_addr;
      bank_wdata <= in_data;
    end
  end

  ram_1p_256x32 u_bank0 (
    .test_mode(test_mode),
    .clk(clk),
    .rst_n(rst_core_n),
    .men(macro_enable),
    .en(bank_en[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[0])
  );

  ram_1p_256x32 u_bank1 (
    .test_mode(test_mode),
    .clk(clk),
    .rst_n(rst_core_n),
    .men(macro_enable),
    .en(bank_en[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[1])
  );

  // Read pipeline: macro access, macro output, wrapper register
  logic [2:0] pipe_start;
  logic [2:0] pipe_valid;
  logic [2:0] pipe_bank;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pipe_start <= '0;
      pipe_valid <= '0;
      pipe_bank <= '0;
    end else begin
      pipe_start <= {pipe_start[1:0], read_go};
      pipe_valid <= {pipe_valid[1:0], read_now & read_now_valid};
      pipe_bank <= {pipe_bank[1:0], read_now_bank};
    end
  end

  // Output register, words of an empty slot read as zero
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_start <= 1'b0;
      out_valid <= 1'b0;
      out_data <= '0;
      out_tag <= '0;
    end else begin
      out_start <= pipe_start[2];
      out_valid <= pipe_valid[2];
      if (pipe_valid[2]) begin
        out_data <= pipe_bank[2] ? bank_rdata[1] : bank_rdata[0];
      end else begin
        out_data <= '0;
      end
      if (pipe_start[2]) begin
        out_tag <= read_tag;
      end
    end
  end

  // Checks
  no_bank_conflict: assert property (@(posedge clk) disable iff (!rst_core_n)
    !(bank_write[0] && bank_read[0]) && !(bank_write[1] && bank_read[1]));

  tag_inside_slot: assert property (@(posedge clk) disable iff (!rst_core_n)
    seg_tag_strobe |-> beat_active && !(tag_seen && !in_start));

  tag_before_read: assert property (@(posedge clk) disable iff (!rst_core_n)
    read_go |-> tag_seen);

endmodule
