Long paths fixed in the RTL
===========================

P4 runs P3's flow on RTL whose placed long paths were taken apart. All 349
violating endpoints of the first placements were in ``u_mv_derive`` and had
two causes.

* The neighbor store's read port took a 6-bit index from an adder and a
  priority mux, and the index drove a 40 x 140-bit mux through about 600 ps
  of placement buffers. The index is now a 40-bit one-hot select, set one
  cycle early from each user's next state, and the entries are combined by
  AND-OR. The read stage keeps the reciprocal (``r_recip_q``) in place of the
  distance, so the factor stage starts from a register.
* A mux on ``d3_q`` in front of scaling lanes 0 and 1 was fused into the
  multipliers. It is now an OR of operands that are zero when unused: the
  spatial operands are cleared one stage earlier, and the collocated
  wrapper's read data are zero outside the read cycle (``inter_sram``
  parameter ``HOLD`` = 0 on ``u_col_ram`` alone). The direct-PU latency is
  unchanged (lookup at C6).

Selects with a fanout of several hundred in the scheduler and the filter lanes
were also duplicated by hand, with ``keep`` on each copy so that synthesis
does not merge them back.

``3_2_detail_place.log`` of P4, run in a clean clone through ``.ci/run``::

    worst slack max 73.1
    tns max 0.0
    worst slack min -18.6
    usage: core 45344 um2, cells 14832 um2, macros 9169 um2, utilization 52.9%

The worst setup path is now the reset AND on the ``axi_rready`` port
(``u_core_reset_sync.rst_n_sync_reg`` to ``axi_rready``, +73.1 ps), which the
plan requires after the port register.

.. list-table::
   :header-rows: 1

   * - 
     - P3
     - P4
   * - Synthesized cells
     - 89,742
     - 88,165
   * - WNS at SS (ps)
     - -7.3
     - +73.1
   * - TNS at SS (ps)
     - -8.3
     - 0
   * - Hold WNS at FF (ps)
     - -18.9
     - -18.6
   * - Utilization
     - 52.9%
     - 52.9%
   * - SLVT share
     - 4.8%
     - 6.6%
   * - Scan flops
     - 17,864
     - 17,981

The bench passes all twelve runs on this RTL, ``bi_block_cycles`` stays 185,
and the mutant check passes (29 of 30, 20 of 20). Still open after P4: hold
is not repaired before the clock tree, and slew of up to 148 ps (limit 80 ps)
remains on the read-data registers of the above-row SRAMs, in the 9 um
channel between the two macros.
