// ADC capture and ring write. Samples are registered at the pins, and a marker opens a record whose 4,096
// samples are written to the ring one per cycle; an early marker closes the record and opens the next one
// at that sample. A record sample that finds the ring full sets the sticky overrun, which stops all writes
// until the core's clear handshake resets the write pointer.
module adc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_rst_n,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        adc_marker,
  output logic        fb_wr_men,
  output logic        fb_wr_en,
  output logic [9:0]  fb_wr_addr,
  output logic [24:0] fb_wr_data,
  output logic [10:0] adc_wr_ptr_gray,
  input  logic [10:0] core_rd_ptr_gray,
  input  logic        ring_clr_req,
  output logic        ring_clr_ack,
  output logic        adc_overrun,
  output logic        clk_toggle
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 2;
  /* verilator lint_on UNUSEDPARAM */

  function automatic logic [10:0] gray_to_binary(input logic [10:0] gray);
    logic [10:0] binary;
    binary[10] = gray[10];
    for (int i = 9; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Clock monitor toggle
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      clk_toggle <= 1'b0;
    end else begin
      clk_toggle <= ~clk_toggle;
    end
  end

  // Pin registers
  logic [11:0] pin_i;
  logic [11:0] pin_q;
  logic        pin_marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_i <= '0;
      pin_q <= '0;
      pin_marker <= 1'b0;
    end else begin
      pin_i <= adc_i;
      pin_q <= adc_q;
      pin_marker <= adc_marker;
    end
  end

  // Crossings from clk_core
  logic [10:0] rd_ptr_gray_sync;
  logic        clr_req_sync;

  sync2 #(.WIDTH(11)) u_rd_ptr_sync (
    .clk(clk),
    .rst_n(por_rst_n),
    .d(core_rd_ptr_gray),
    .q(rd_ptr_gray_sync)
  );

  sync2 u_clr_req_sync (
    .clk(clk),
    .rst_n(por_rst_n),
    .d(ring_clr_req),
    .q(clr_req_sync)
  );

  logic [10:0] rd_ptr;

  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      rd_ptr <= '0;
    end else begin
      rd_ptr <= gray_to_binary(rd_ptr_gray_sync);
    end
  end

  // Clear responder
  // The pointer and overrun are cleared on the edge that raises the acknowledge, while the core is
  // stopped and waiting for it.
  logic clear_now;
  logic clear_pending;

  assign clear_now = clr_req_sync & ~ring_clr_ack;
  assign clear_pending = clr_req_sync | ring_clr_ack;

  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      ring_clr_ack <= 1'b0;
    end else begin
      ring_clr_ack <= clr_req_sync;
    end
  end

  // Record state
  logic        running;
  logic        in_record;
  logic [11:0] record_count;
  logic [10:0] wr_ptr;
  logic        record_sample;
  logic        ring_full;
  logic        write_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign record_sample = running & ~clear_pending & ~adc_overrun & (pin_marker | in_record);
  assign ring_full = (wr_ptr - rd_ptr) == 11'd1024;
  assign write_sample = record_sample & ~ring_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_record <= 1'b0;
      record_count <= '0;
    end else if (clear_pending || adc_overrun) begin
      in_record <= 1'b0;
      record_count <= '0;
    end else if (record_sample) begin
      if (ring_full) begin
        in_record <= 1'b0;
        record_count <= '0;
      end else begin
        if (pin_marker) begin
          record_count <= 12'd1;
          in_record <= 1'b1;
        end else begin
          record_count <= record_count + 12'd1;
          in_record <= (record_count != 12'd4095);
        end
      end
    end
  end

  // Write pointer and overrun, reset only at power-on
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      wr_ptr <= '0;
      adc_overrun <= 1'b0;
    end else if (clear_now) begin
      wr_ptr <= '0;
      adc_overrun <= 1'b0;
    end else begin
      if (write_sample) begin
        wr_ptr <= wr_ptr + 11'd1;
      end
      if (record_sample && ring_full) begin
        adc_overrun <= 1'b1;
      end
    end
  end

  // Ring write port
  // These registers sit on the power-on reset so that no macro input moves at an asynchronous edge of
  // the domain reset; they fall on the first clock edge of the reset instead.
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      fb_wr_men <= 1'b0;
      fb_wr_en <= 1'b0;
      fb_wr_addr <= '0;
      fb_wr_data <= '0;
    end else begin
      fb_wr_men <= running;
      fb_wr_en <= write_sample;
      if (write_sample) begin
        fb_wr_addr <= wr_ptr[9:0];
        fb_wr_data <= {pin_marker, pin_q, pin_i};
      end
    end
  end

  // Published write pointer, one cycle behind the write command so it moves with the macro write
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      adc_wr_ptr_gray <= '0;
    end else begin
      adc_wr_ptr_gray <= wr_ptr ^ (wr_ptr >> 1);
    end
  end

endmodule
