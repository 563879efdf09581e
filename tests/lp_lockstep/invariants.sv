// Invariants that some 2.2 clock gates rest on, bound into the 2.2 copy beside the lockstep harness

package lp_invariant_counts;
  longint read_hold_checks = 0, read_hold_broken = 0;
  longint token_checks = 0, token_broken = 0;
  longint gray_checks = 0, gray_broken = 0;
endpackage

// SRAM wrappers: the macro's read data moves only after an edge with a read, so the register behind the
// gate, which loads only on the edge after a read, holds what 2.1's would take. Compared at each edge after
// the first one out of reset against the value at the edge before.
module lp_read_hold #(parameter int WIDTH = 32) (
  input logic             clk,
  input logic             rst_n,
  input logic             settled,
  input logic             read_taken,
  input logic [WIDTH-1:0] dout
);
  import lp_invariant_counts::*;

  logic [WIDTH-1:0] last;

  always @(posedge clk) begin
    if (rst_n && settled && !read_taken) begin
      read_hold_checks++;
      if (dout !== last) begin
        read_hold_broken++;
        if (read_hold_broken <= 10)
          $error("LOCKSTEP mismatch invariant read_hold %m: macro output %h after %h with no read", dout, last);
      end
    end
    last <= dout;
  end
endmodule

// Unwrapper: a channel stage whose token is low holds what the stage before it holds, so its closed gate
// keeps the value that 2.1's copy would load
module lp_token_hold (
  input logic                     clk,
  input logic                     rst_n,
  input logic [8:1]               moved,
  input logic [9:1][14:0]         stage,
  input logic [4:1][17:0]         phase_age
);
  import lp_invariant_counts::*;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 2; k <= 9; k++) begin
        if (!moved[k-1]) begin
          token_checks++;
          if (stage[k] !== stage[k-1] || (k <= 4 && phase_age[k] !== phase_age[k-1])) begin
            token_broken++;
            if (token_broken <= 10)
              $error("LOCKSTEP mismatch invariant token %m: stage %0d differs from stage %0d with its token low", k,
                     k - 1);
          end
        end
      end
    end
  end
endmodule

// Output writer: the Gray copy of the published pointer always equals the code of visible, so its gate may
// close whenever visible keeps its value
module lp_gray_copy (
  input logic       clk,
  input logic       rst_n,
  input logic [9:0] visible,
  input logic [9:0] gray
);
  import lp_invariant_counts::*;

  always @(posedge clk) begin
    if (rst_n) begin
      gray_checks++;
      if (gray !== (visible ^ (visible >> 1))) begin
        gray_broken++;
        if (gray_broken <= 10)
          $error("LOCKSTEP mismatch invariant gray %m: Gray copy %h for visible %h", gray, visible);
      end
    end
  end
endmodule

module lp_invariants;
  import lp_invariant_counts::*;

  function automatic void judge(string name, longint checks, longint broken);
    $display("LOCKSTEP invariant %s: %0d checks, %0d broken", name, checks, broken);
    if (broken != 0) $error("LOCKSTEP FAIL: invariant %s broken", name);
    else if (checks == 0) $error("LOCKSTEP FAIL: invariant %s never checked", name);
  endfunction

  final begin
    judge("read_hold", read_hold_checks, read_hold_broken);
    judge("token", token_checks, token_broken);
    judge("gray", gray_checks, gray_broken);
  end
endmodule

bind ram_1p_256x32 lp_read_hold #(.WIDTH(32)) u_lp_read_hold (
  .clk(clk), .rst_n(rst_n), .settled(settled), .read_taken(read_taken), .dout(macro_dout));
bind ram_1p_512x64 lp_read_hold #(.WIDTH(64)) u_lp_read_hold (
  .clk(clk), .rst_n(rst_n), .settled(settled), .read_taken(read_taken), .dout(macro_dout));
bind ram_2p_512x32 lp_read_hold #(.WIDTH(32)) u_lp_read_hold (
  .clk(rd_clk), .rst_n(rd_rst_n), .settled(settled), .read_taken(read_taken), .dout(macro_dout));

bind unwrapper lp_token_hold u_lp_token_hold (
  .clk(clk), .rst_n(rst_core_n), .moved(stage_moved),
  .stage({
    {pipe_valid[9], pipe_channel[9], pipe_start[9], pipe_primed[9], pipe_end[9], pipe_abort[9]},
    {pipe_valid[8], pipe_channel[8], pipe_start[8], pipe_primed[8], pipe_end[8], pipe_abort[8]},
    {pipe_valid[7], pipe_channel[7], pipe_start[7], pipe_primed[7], pipe_end[7], pipe_abort[7]},
    {pipe_valid[6], pipe_channel[6], pipe_start[6], pipe_primed[6], pipe_end[6], pipe_abort[6]},
    {pipe_valid[5], pipe_channel[5], pipe_start[5], pipe_primed[5], pipe_end[5], pipe_abort[5]},
    {pipe_valid[4], pipe_channel[4], pipe_start[4], pipe_primed[4], pipe_end[4], pipe_abort[4]},
    {pipe_valid[3], pipe_channel[3], pipe_start[3], pipe_primed[3], pipe_end[3], pipe_abort[3]},
    {pipe_valid[2], pipe_channel[2], pipe_start[2], pipe_primed[2], pipe_end[2], pipe_abort[2]},
    {pipe_valid[1], pipe_channel[1], pipe_start[1], pipe_primed[1], pipe_end[1], pipe_abort[1]}}),
  .phase_age({{pipe_phase[4], pipe_age[4]}, {pipe_phase[3], pipe_age[3]}, {pipe_phase[2], pipe_age[2]},
              {pipe_phase[1], pipe_age[1]}}));

bind out_writer lp_gray_copy u_lp_gray_copy (.clk(clk), .rst_n(por_n), .visible(visible), .gray(ob_wr_ptr_gray));

bind rivulet_das_tb lp_invariants u_lp_invariants();
