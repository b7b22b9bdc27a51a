// Checks bound to kit cells and macros, which keep their names in the synthesized and final netlists.
// The design file's bench may not reach inside the design, so this file joins an extra bench only.

// IDLE CLOCK GATES
module hwc_idle_gate_check (
  input wire ENA
);

  initial hwc_ref_pkg::idle_gate_checks++;

  always @(posedge hwc_ref_pkg::gate_sample_clock)
    if (hwc_ref_pkg::idle_check_armed && ENA !== 1'b0) begin
      if (hwc_ref_pkg::idle_gate_faults == 0)
        hwc_ref_pkg::idle_gate_first = $sformatf("%m");
      hwc_ref_pkg::idle_gate_faults++;
    end

endmodule

// DIRECTORY SRAM WRITES
// Writes are counted on the macro's own clock and enable, as its model takes them.
module hwc_sram_write_count (
  input wire wclk,
  input wire wen_in
);

  initial hwc_ref_pkg::sram_counters++;

  always @(posedge wclk)
    if (hwc_ref_pkg::sram_count_armed && wen_in !== 1'b0) begin
      hwc_ref_pkg::sram_writes++;
      hwc_ref_pkg::sram_write_last = $sformatf("%m");
    end

endmodule

bind ICGx1_ASAP7_75t_L hwc_idle_gate_check u_idle_check (.ENA(ENA));
bind fakeregfile_128x64 hwc_sram_write_count u_write_count (.wclk(wclk), .wen_in(wen_in));
