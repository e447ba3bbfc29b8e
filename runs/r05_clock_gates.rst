r05: inferred clock gates
=========================

Every flop with a load enable had been mapped to a plain flop with a
feedback mux, because ASAP7 has no enable flop. About 29,000 of the 34,700
flops have an enable, so the muxes alone were about a sixth of the cells.
Our own synthesis script (``flow/synth.tcl``) follows the stock steps and
runs Yosys ``clockgate`` ahead of flop mapping, so every group of at least
eight flops on one enable shares an ICG whose test pin is ``scan_en``.
The run was built on commit ``85261f6`` through detailed placement with
four threads.

.. code-block:: text

   Clock gates inferred: 402
      127741  2.3E+04 cells
       32496 9.48E+03   DFFHQNx1_ASAP7_75t_L
         414   108.65   ICGx1_ASAP7_75t_R
   synth 187 s; floorplan 100 s; global_place 514 s; place 284 s
   DIEAREA ( 0 0 ) ( 0 216000 ) ( 280800 216000 ) ( 280800 108000 ) ( 140400 108000 ) ( 140400 0 )

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Cells at synthesis
     - 183,915
     - 127,741
   * - Cells placed
     - not counted
     - 128,203
   * - Die (um)
     - 315.36 x 241.92
     - 280.80 x 216.00
   * - ``clk_lnk`` worst setup (ps)
     - -214.0
     - -177.4 (-20.0%)
   * - ``clk_fab`` worst setup (ps)
     - -107.5
     - -149.6 (-15.0%)
   * - total negative slack
     - -487 ns
     - -351 ns

The signoff size check now passes (127,741 against 1.5 times the limits
file's ceiling of 96,000). The block is still about 2.7 times the planned
48,000 cells.

The worst link path runs from a header FIFO's storage through its read
select into the packetizer's header beat
(``u_oq_hdr1.rbin[1]`` to ``next_beat[0][112]``), the family that run r03
had removed with registered head entries. The worst fabric path now ends at
the atomic unit's operand stage (``u_atomic.x1_operand``), behind a stall
signal with fanouts of 96 and 62. Both are taken up in the next runs.

Not checked: hold, the clock tree and the gated clocks' skew. The ICGs add
402 clock-tree branches, which the clock-tree scripts must balance.
