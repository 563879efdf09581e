// Output buffer reader and AXI4-Stream source in clk_out. A read is issued in the cycle the
// synchronized write pointer differs from the read pointer, with no register on the way, and its word
// reaches the port register two edges later through a four-credit stage (port register plus three
// spare entries), so back-to-back reads keep going while axis_tready stays high. axis_tlast is placed
// by a word counter that only the power-on reset clears, and a packet cut by an output reset is
// closed by one 0x80008000 word with axis_tlast after the reset.
module axis_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_rst_n,
  output logic        ob_rd_men,
  output logic        ob_rd_en,
  output logic [8:0]  ob_rd_addr,
  input  logic [31:0] ob_rd_data,
  input  logic [9:0]  ob_wr_ptr_gray,
  output logic [9:0]  ob_rd_ptr_gray,
  input  logic        ob_clr_req,
  output logic        ob_clr_ack,
  output logic [31:0] axis_tdata,
  output logic        axis_tvalid,
  output logic        axis_tlast,
  input  logic        axis_tready,
  output logic        clk_toggle
);

  // Write pointer seen to word on the port, in clk_out cycles
  localparam int LATENCY = 3;

  localparam logic [31:0] PAD_WORD = 32'h8000_8000;

  // Clock monitor toggle and macro enable, power-on reset only
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      clk_toggle <= 1'b0;
      ob_rd_men <= 1'b0;
    end else begin
      clk_toggle <= ~clk_toggle;
      ob_rd_men <= rst_n;
    end
  end

  // Write pointer and clear request from clk_core
  logic [9:0] write_gray_sync;
  logic       clear_req_sync;

  sync2 #(
    .WIDTH(10)
  ) u_write_sync (
    .clk(clk),
    .rst_n(por_rst_n),
    .d(ob_wr_ptr_gray),
    .q(write_gray_sync)
  );

  sync2 #(
    .WIDTH(1)
  ) u_clear_sync (
    .clk(clk),
    .rst_n(por_rst_n),
    .d(ob_clr_req),
    .q(clear_req_sync)
  );

  // Stage state (domain reset)
  // armed rises on the first edge after the reset and started on the second, so the cycle between
  // them closes a cut packet without looking at the reset net itself.
  logic        armed;
  logic        started;
  logic        first_cycle;
  logic        closing;
  logic [1:0]  in_flight;
  logic [1:0]  spare_count;
  logic [31:0] spare [3];
  logic [2:0]  credits;

  assign first_cycle = armed && !started;
  assign credits = 3'(axis_tvalid) + 3'(spare_count) + 3'(in_flight[0]) + 3'(in_flight[1]);

  // Read issue
  logic [9:0] read_binary;
  logic [9:0] read_next;

  assign ob_rd_en = ob_rd_men && started && !closing && !clear_req_sync
                    && (write_gray_sync != ob_rd_ptr_gray) && (credits < 3'd4);
  assign ob_rd_addr = read_binary[8:0];
  assign read_next = read_binary + 10'd1;

  // Read pointer and clear acknowledge, power-on reset only
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      read_binary <= '0;
      ob_rd_ptr_gray <= '0;
      ob_clr_ack <= 1'b0;
    end else begin
      ob_clr_ack <= clear_req_sync;
      if (clear_req_sync) begin
        read_binary <= '0;
        ob_rd_ptr_gray <= '0;
      end else if (ob_rd_en) begin
        read_binary <= read_next;
        ob_rd_ptr_gray <= read_next ^ (read_next >> 1);
      end
    end
  end

  // Port register and spare entries
  logic       pop;
  logic       arrive;
  logic       load_port;
  logic [8:0] word_count;
  logic [8:0] load_index;

  assign pop = axis_tvalid && axis_tready;
  assign arrive = in_flight[1];
  assign load_port = !axis_tvalid || pop;
  assign load_index = axis_tvalid ? word_count + 9'd1 : word_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      started <= 1'b0;
      closing <= 1'b0;
      in_flight <= '0;
      spare_count <= '0;
      axis_tvalid <= 1'b0;
    end else begin
      armed <= 1'b1;
      started <= armed;
      in_flight <= {in_flight[0], ob_rd_en};

      if (first_cycle) begin
        // First cycle after reset: close a cut packet
        if (word_count != 9'd0) begin
          closing <= 1'b1;
          axis_tvalid <= 1'b1;
        end
      end else if (started && load_port) begin
        if (spare_count != 2'd0) begin
          axis_tvalid <= 1'b1;
          spare_count <= spare_count - 2'd1 + 2'(arrive);
        end else begin
          axis_tvalid <= arrive;
        end
        if (pop && closing) begin
          closing <= 1'b0;
        end
      end else if (arrive) begin
        spare_count <= spare_count + 2'd1;
      end
    end
  end

  // Data, last flag and word counter, power-on reset only, so they hold through a domain reset
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      axis_tdata <= '0;
      axis_tlast <= 1'b0;
      word_count <= '0;
      for (int k = 0; k < 3; k++) begin
        spare[k] <= '0;
      end
    end else begin
      if (pop) begin
        word_count <= closing ? 9'd0 : word_count + 9'd1;
      end

      if (first_cycle) begin
        if (word_count != 9'd0) begin
          axis_tdata <= PAD_WORD;
          axis_tlast <= 1'b1;
        end
      end else if (started && load_port) begin
        if (spare_count != 2'd0) begin
          axis_tdata <= spare[0];
          axis_tlast <= (load_index == 9'd511);
        end else if (arrive) begin
          axis_tdata <= ob_rd_data;
          axis_tlast <= (load_index == 9'd511);
        end
      end

      // Spare entries shift down when the port takes entry 0; an arriving word goes to the first free one
      if (started) begin
        if (load_port && spare_count != 2'd0) begin
          spare[0] <= spare[1];
          spare[1] <= spare[2];
          if (arrive) begin
            spare[spare_count - 2'd1] <= ob_rd_data;
          end
        end else if (!load_port && arrive) begin
          spare[spare_count] <= ob_rd_data;
        end
      end
    end
  end

  // The credit limit keeps every arriving word a place
  always_ff @(posedge clk) begin
    if (rst_n && started) begin
      assert (!(arrive && !load_port && spare_count == 2'd3));
      assert (credits <= 3'd4);
    end
  end

endmodule
