// Reset distribution

module msc_reset_control (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic [1:0] half_rst_n,
  output logic       port_enable,
  output logic [7:0] slice_rst_n,
  output logic       apb_rst_n
);

  logic core_sync_n;
  logic core_stage_n;

  // synchronize both resets
  msc_reset_sync u_core_sync (
    .clk(clk),
    .rst_async_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_sync_n)
  );

  msc_reset_sync u_apb_sync (
    .clk(pclk),
    .rst_async_n(presetn),
    .test_mode(test_mode),
    .rst_sync_n(apb_rst_n)
  );

  // close the ports as soon as the reset is asserted
  assign port_enable = core_sync_n;

  // pipeline the core reset to the slices and to the top's own logic
  // Every branch has the same depth, so the top and the slices leave reset on the same edge. The
  // merge stages and relays of each half of the strip take a copy of their own.
  always_ff @(posedge clk) begin
    core_stage_n <= core_sync_n;
    core_rst_n <= core_stage_n;
    half_rst_n <= {2{core_stage_n}};
    slice_rst_n <= {8{core_stage_n}};
  end

endmodule
