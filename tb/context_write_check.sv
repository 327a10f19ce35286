// ============================================================================
// context_write_check.sv : context writes only as write-back of a read
// ============================================================================

`timescale 1ns / 1ps

// A lane reads one context word in every cycle outside reset and writes it
// back within the frame, so the macro's pins show both the rule and the reset.
module context_write_check (
  input logic       rclk,
  input logic       ren_in,
  input logic [4:0] raddr_in,
  input logic       wen_in,
  input logic [4:0] waddr_in
);

  localparam int FRAME_CYCLES = 32;

  // An idle read port after the first edge means that a reset has cleared
  // the lane pipeline. Before that the pipeline holds its start state, so
  // writes are not judged.
  logic        started = 1'b0;
  logic [31:0] pending = '0;
  int unsigned read_cycle [32];
  int unsigned cycle = 0;

  always @(posedge rclk) begin

    // write-back of an own read in the same frame
    if (started && wen_in === 1'b1) begin
      write_after_read : assert (pending[waddr_in] === 1'b1
                                 && cycle - read_cycle[waddr_in] < FRAME_CYCLES)
        else $error("context word %0d written in cycle %0d with no read of it since the last reset or write-back (%m)",
                    waddr_in, cycle);
      pending[waddr_in] = 1'b0;
    end

    // reads, and reads lost to a reset
    if (ren_in === 1'b1) begin
      pending[raddr_in]    = 1'b1;
      read_cycle[raddr_in] = cycle;
    end else begin
      pending = '0;
      if (cycle != 0) begin
        started = 1'b1;
      end
    end

    cycle = cycle + 1;
  end

endmodule

bind fakeregfile_32x46 context_write_check u_context_write_check (
  .rclk     (rclk),
  .ren_in   (ren_in),
  .raddr_in (raddr_in),
  .wen_in   (wen_in),
  .waddr_in (waddr_in)
);
