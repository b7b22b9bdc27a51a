// Idle check of every clock gate, bound to the kit's gate cell so that it sees the RTL and a mutated copy alike.
module hwc_idle_gate_check (
  input wire ENA
);

  always @(posedge hwc_ref_pkg::gate_sample_clock)
    if (hwc_ref_pkg::idle_check_armed && ENA !== 1'b0) begin
      if (hwc_ref_pkg::idle_gate_faults == 0)
        hwc_ref_pkg::idle_gate_first = $sformatf("%m");
      hwc_ref_pkg::idle_gate_faults++;
    end

endmodule

// The design file's bench may not reach inside the design, so this file joins an extra bench only.
bind ICGx1_ASAP7_75t_L hwc_idle_gate_check u_idle_check (.ENA(ENA));
