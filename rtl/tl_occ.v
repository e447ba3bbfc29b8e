// On-chip clock controller for one fast domain.
module tl_occ (
  input  wire clk_func,                    // raw functional clock
  input  wire clk_scan,
  input  wire rst_n,                       // asynchronous, active low, for the controller's own flops
  input  wire test_mode,
  input  wire scan_en,
  input  wire occ_go,                      // asynchronous request for one capture window
  input  wire occ_sel,                     // this controller is selected
  output wire clk_out
);

  // CAPTURE WINDOW CONTROL
  // These flops run on the raw clock with an asynchronous reset. They must
  // stay off the scan chains, because the window must not depend on shifted state.
  reg  go_meta;
  reg  go_sync;
  reg  go_last;
  reg  open_first;                         // gate enable for the launch pulse
  reg  open_second;                        // gate enable for the capture pulse
  wire go_rise;
  wire start;

  assign go_rise = go_sync & ~go_last;
  assign start = go_rise & test_mode & ~scan_en & occ_sel & ~open_first & ~open_second;

  always @(posedge clk_func or negedge rst_n) begin
    if (!rst_n) begin
      go_meta <= 1'b0;
      go_sync <= 1'b0;
      go_last <= 1'b0;
      open_first <= 1'b0;
      open_second <= 1'b0;
    end else begin
      go_meta <= occ_go;
      go_sync <= go_meta;
      go_last <= go_sync;
      open_first <= start;
      open_second <= open_first;
    end
  end

  // PULSE GATE
  // The ICG samples its enable in the low phase. An enable raised at edge N
  // therefore passes edges N+1 and N+2.
  wire clk_pulse;

  ICGx1_ASAP7_75t_R u_pulse_gate (
    .CLK  (clk_func),
    .ENA  (open_first | open_second),
    .SE   (1'b0),
    .GCLK (clk_pulse)
  );

  // CLOCK MUXES
  // Each mux is an AO22 with an inverter on the select. It passes no runt
  // pulse because both data inputs are low whenever a select changes.
  wire scan_en_n;
  wire test_mode_n;
  wire clk_test;

  INVx1_ASAP7_75t_R u_scan_en_inv (
    .A (scan_en),
    .Y (scan_en_n)
  );

  AO22x2_ASAP7_75t_R u_scan_mux (
    .A1 (scan_en),
    .A2 (clk_scan),
    .B1 (scan_en_n),
    .B2 (clk_pulse),
    .Y  (clk_test)
  );

  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_test_mux (
    .A1 (test_mode),
    .A2 (clk_test),
    .B1 (test_mode_n),
    .B2 (clk_func),
    .Y  (clk_out)
  );

endmodule
