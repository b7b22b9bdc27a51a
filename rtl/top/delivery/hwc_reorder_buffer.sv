// Reorder buffer: four banks of 256-bit beats with a two-entry write buffer each, and the bank mux stage.
module hwc_reorder_buffer
  import hwc_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          ready,

  // READ DATA PORT
  input  logic                          axi_rvalid,
  output logic                          axi_rready,
  input  logic [BEAT_BITS-1:0]          axi_rdata,

  // BEAT WRITE, FOR THE BEAT IN THE PORT REGISTER
  input  logic                          port_valid,
  input  logic                          write_valid,
  input  logic [1:0]                    write_bank,
  input  logic [7:0]                    write_row,
  output logic [3:0][1:0]               buffer_valid,
  output logic [3:0][1:0][7:0]          buffer_row,

  // BEAT READ
  input  logic                          beat_valid,
  input  logic                          beat_read,
  input  logic [1:0]                    beat_bank,
  input  logic [7:0]                    beat_row,
  input  logic [TUSER_BITS-1:0]         beat_user,
  input  logic                          beat_last,

  // BANK MUX STAGE
  output logic                          out_valid,
  output logic [BEAT_BITS-1:0]          out_data,
  output logic [TUSER_BITS-1:0]         out_user,
  output logic                          out_last
);

  logic clk_gated;
  logic gate_enable;
  logic clk_port;
  logic clk_out;

  // READ DATA PORT REGISTER
  logic [BEAT_BITS-1:0]                 port_data;

  // BANKS
  logic [3:0]                           bank_read;
  logic [3:0]                           bank_new;
  logic [3:0]                           bank_drain;
  logic [3:0]                           bank_direct;
  logic [3:0]                           bank_enqueue;
  logic [3:0]                           bank_entry;       // entry that takes an enqueued beat
  logic [3:0]                           entry_load;       // a beat may enter the bank's buffer
  logic [3:0]                           buffer_head;
  logic [3:0][1:0]                      buffer_used;
  logic [3:0][1:0]                      buffer_used_next;
  logic [3:0][BEAT_BITS-1:0]            ram_read_data;
  logic                                 rready_next;

  // RAM OUTPUT STAGE
  logic                                 ram_valid;
  logic                                 ram_read;
  logic [1:0]                           ram_bank;
  logic [TUSER_BITS-1:0]                ram_user;
  logic                                 ram_last;
  logic [BEAT_BITS-1:0]                 bank_mux;

  // CLOCK GATES
  assign gate_enable = !rst_n || port_valid || (|buffer_valid) || beat_valid || ram_valid || out_valid
                       || ready != axi_rready;

  hwc_clock_gate u_gate (
    .clk       (clk_core),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (clk_gated)
  );

  hwc_clock_gate u_port_gate (
    .clk       (clk_core),
    .enable    (axi_rvalid && axi_rready),
    .test_mode (test_mode),
    .gated_clk (clk_port)
  );

  hwc_clock_gate u_out_gate (
    .clk       (clk_core),
    .enable    (ram_valid),
    .test_mode (test_mode),
    .gated_clk (clk_out)
  );

  // READ DATA PORT REGISTER
  always_ff @(posedge clk_port) begin
    port_data <= axi_rdata;
  end

  // BANKS
  // The stream's read takes the bank. A beat that meets it, or that finds
  // earlier beats waiting, goes into the bank's write buffer, and the buffer
  // drains in any cycle in which the stream does not read that bank.
  for (genvar x = 0; x < 4; x++) begin : g_bank
    logic                 entry_clk_0;
    logic                 entry_clk_1;
    logic                 ram_enable;
    logic [7:0]           ram_address;
    logic [BEAT_BITS-1:0] ram_write_data;
    logic [BEAT_BITS-1:0] entry_data_0;
    logic [BEAT_BITS-1:0] entry_data_1;

    assign bank_read[x] = beat_read && beat_bank == 2'(x);
    assign bank_new[x] = write_valid && write_bank == 2'(x);
    assign buffer_used[x] = 2'(buffer_valid[x][0]) + 2'(buffer_valid[x][1]);
    assign bank_drain[x] = !bank_read[x] && buffer_used[x] != 2'd0;
    assign bank_direct[x] = !bank_read[x] && buffer_used[x] == 2'd0 && bank_new[x];
    assign bank_enqueue[x] = bank_new[x] && !bank_direct[x];
    assign bank_entry[x] = (buffer_used[x] == 2'd1) ? !buffer_head[x] : buffer_head[x];
    assign buffer_used_next[x] = buffer_used[x] + 2'(bank_enqueue[x]) - 2'(bank_drain[x]);

    // The entry clocks open for any beat in the port register that would be
    // buffered if it were for this bank, which keeps the tag lookup off the
    // gate enables. A free entry that loads another bank's beat stays invalid.
    assign entry_load[x] = port_valid && (bank_read[x] || buffer_used[x] != 2'd0)
                           && !(bank_read[x] && buffer_used[x] == 2'd2);

    always_ff @(posedge clk_gated) begin
      if (!rst_n) begin
        buffer_valid[x] <= '0;
        buffer_head[x] <= 1'b0;
      end else begin
        if (bank_drain[x]) begin
          buffer_valid[x][buffer_head[x]] <= 1'b0;
          buffer_head[x] <= !buffer_head[x];
        end
        if (bank_enqueue[x]) begin
          buffer_valid[x][bank_entry[x]] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk_gated) begin
      if (bank_enqueue[x]) begin
        buffer_row[x][bank_entry[x]] <= write_row;
      end
    end

    hwc_clock_gate u_entry_gate_0 (
      .clk       (clk_core),
      .enable    (entry_load[x] && !bank_entry[x]),
      .test_mode (test_mode),
      .gated_clk (entry_clk_0)
    );

    hwc_clock_gate u_entry_gate_1 (
      .clk       (clk_core),
      .enable    (entry_load[x] && bank_entry[x]),
      .test_mode (test_mode),
      .gated_clk (entry_clk_1)
    );

    always_ff @(posedge entry_clk_0) begin
      entry_data_0 <= port_data;
    end

    always_ff @(posedge entry_clk_1) begin
      entry_data_1 <= port_data;
    end

    // RAM PORT
    assign ram_enable = bank_read[x] || bank_drain[x] || bank_direct[x];
    assign ram_address = bank_read[x] ? beat_row : (bank_drain[x] ? buffer_row[x][buffer_head[x]] : write_row);
    assign ram_write_data = !bank_drain[x] ? port_data : (buffer_head[x] ? entry_data_1 : entry_data_0);

    hwc_rob_ram u_ram_low (
      .clk        (clk_gated),
      .enable     (ram_enable),
      .write      (!bank_read[x]),
      .address    (ram_address),
      .write_data (ram_write_data[127:0]),
      .read_data  (ram_read_data[x][127:0])
    );

    hwc_rob_ram u_ram_high (
      .clk        (clk_gated),
      .enable     (ram_enable),
      .write      (!bank_read[x]),
      .address    (ram_address),
      .write_data (ram_write_data[255:128]),
      .read_data  (ram_read_data[x][255:128])
    );
  end

  // RREADY
  // Only a beat that meets the stream's read of its bank adds to that bank's
  // buffer, and the stream reads the banks in rotation, so a buffer grows by
  // at most one beat in any three consecutive cycles. Ready is registered and
  // a beat taken at the pins is written in the next cycle, so a decision from
  // the buffers' next state covers three cycles of arrivals. Admitting beats
  // only while every buffer will hold one entry or none keeps each within two.
  always_comb begin
    rready_next = ready;
    for (int x = 0; x < 4; x++) begin
      if (buffer_used_next[x] > 2'd1) begin
        rready_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= rready_next;
    end
  end

  // RAM OUTPUT STAGE
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      ram_valid <= 1'b0;
      ram_read <= 1'b0;
    end else begin
      ram_valid <= beat_valid;
      ram_read <= beat_read;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (beat_valid) begin
      ram_bank <= beat_bank;
      ram_user <= beat_user;
      ram_last <= beat_last;
    end
  end

  // BANK MUX STAGE
  // A void beat reads no bank, so its data is zero.
  always_comb begin
    bank_mux = '0;
    for (int x = 0; x < 4; x++) begin
      bank_mux = bank_mux | (ram_read_data[x] & {BEAT_BITS{ram_read && ram_bank == 2'(x)}});
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= ram_valid;
    end
  end

  always_ff @(posedge clk_out) begin
    out_data <= bank_mux;
    out_user <= ram_user;
    out_last <= ram_last;
  end

endmodule
