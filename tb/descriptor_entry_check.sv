// ============================================================================
// descriptor_entry_check.sv : one store and one arming read per entry
// ============================================================================

`timescale 1ns / 1ps

// Sits on the pins of the second-half descriptor macro, the only
// fakeram_256x64 of a partition. An entry holds its second half from the
// store until the arming read frees it, so stores and reads of one address
// alternate. A core reset frees every entry without a read, so the record is
// cleared while the bench holds rst_n low, which covers the three cycles in
// which the reset travels to the partitions.
module descriptor_entry_check (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  logic [255:0] stored = '0;

  always @(posedge clk) begin
    if (downlink_synth_tb.rst_n !== 1'b1) begin
      stored = '0;
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      store_on_free : assert (stored[addr_in] === 1'b0)
        else $error("descriptor entry %0d written again before its arming read (%m)", addr_in);
      stored[addr_in] = 1'b1;
    end else if (ce_in === 1'b1) begin
      read_on_stored : assert (stored[addr_in] === 1'b1)
        else $error("descriptor entry %0d read for arming with no second half stored (%m)", addr_in);
      stored[addr_in] = 1'b0;
    end
  end

endmodule

bind fakeram_256x64 descriptor_entry_check u_descriptor_entry_check (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);
