Run 04: placed setup within 5% of the period
============================================

Run 03 left 151 failing endpoints, led by top-k's joint-score products and the lambda weights that reached them
straight from the sequencer. The RTL was changed where the paths showed it: top-k now registers the lambda weights
beside its products, forms the W_ATT and W_CTC products in stages with one adder each and registers the subtract of
the attention log-probability (merge latency 8 cycles, bound 9). The sequencer registers its phase decode one cycle
ahead of the generator, the lanes decode the chunk offset into one-hot selects before its register, and requantize
registers the rsqrt table index. The bench passed bit exact.

::

    func WNS -22.4 ps, TNS -94.5 ps
    shift WNS 215.1 ps, TNS 0.0 ps
    94369 3.18E+04 cells
    Cells by threshold: LVT 91972 (13129.6 um2), SLVT 250 (56.9 um2), other 0, total 92222
    SLVT share 0.3% of cells (limit 32%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - WNS func, SS (ps)
     - -99.5
     - -22.4
   * - TNS func (ns)
     - -8.06
     - -0.094
   * - Failing endpoints
     - 151
     - 10
   * - WNS shift (ps)
     - +191.3
     - +215.1
   * - Synthesized cells
     - 97,139
     - 94,369
   * - Core (um), utilization
     - 232.686 x 261.360, 53.17%
     - 232.416 x 261.360, 53.11%

The ten endpoints left are ``u_topk.insert_beats[0]`` (-22.4 ps, the score lane select across the die into the
arrival compare), five ``u_topk.m3_att_pair`` bits (-19.4 to -1.3 ps, a fan-out of 29 on an x1 flop), three lane
products (-12.4 ps at worst, an 8 x 8 multiply in one stage) and ``u_softmax.p2_distance[14]`` (-12.0 ps). The
figures are at SS with estimated wires and ideal clocks, so they carry no clock skew yet.

``placed.png`` is drawn from this run's placed database.
