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

endmodule
