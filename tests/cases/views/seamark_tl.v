module seamark_tl (clk_fab,
    clk_lnk,
    clk_ring,
    clk_scan,
    lnk_rx_valid,
    lnk_tx_valid,
    ring_in_valid,
    ring_out_valid,
    rst_lnk_n,
    scan_en,
    test_mode,
    tgt_awready,
    tgt_awvalid,
    scan_in,
    scan_out,
    ini_arburst,
    ini_rid);
 input clk_fab;
 input clk_lnk;
 input clk_ring;
 input clk_scan;
 input lnk_rx_valid;
 output lnk_tx_valid;
 input ring_in_valid;
 output ring_out_valid;
 input rst_lnk_n;
 input scan_en;
 input test_mode;
 output tgt_awready;
 input tgt_awvalid;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output [1:0] ini_arburst;
 input [0:0] ini_rid;

 wire rx_valid;

 AND2x2_ASAP7_75t_R rx_gate (.A(lnk_rx_valid),
    .B(rst_lnk_n),
    .Y(rx_valid));
 DFFHQNx1_ASAP7_75t_R lnk_flop (.CLK(clk_lnk),
    .D(rx_valid),
    .QN(lnk_tx_valid));
 DFFHQNx1_ASAP7_75t_R fab_flop (.CLK(clk_fab),
    .D(tgt_awvalid),
    .QN(tgt_awready));
 DFFHQNx1_ASAP7_75t_R ring_flop (.CLK(clk_ring),
    .D(ring_in_valid),
    .QN(ring_out_valid));
 DFFHQNx1_ASAP7_75t_R scan_flop (.CLK(clk_lnk),
    .D(scan_in[0]),
    .QN(scan_out[0]));
 TIEHIx1_ASAP7_75t_R burst_high (.H(ini_arburst[0]));
 TIELOx1_ASAP7_75t_R burst_low (.L(ini_arburst[1]));
endmodule
