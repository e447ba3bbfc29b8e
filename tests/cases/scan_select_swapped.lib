/* A scan flop whose mux legs are swapped: with SE = 1 it takes D. For the
   self-test of scripts/scan_select, which must fail on it. */
library (scan_select_swapped) {
  cell (SWAPPEDSCAN) {
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    pin (CLK) { direction : input; clock : true; }
    pin (QN) { direction : output; function : "IQN"; }
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * SE) + (!SI * !SE)";
    }
  }
}
