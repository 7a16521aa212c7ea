First placements of the full RTL
================================

P1 and P2 are the first runs of the full RTL through detailed placement, on
the outline of 272.16 x 170.10 um (see the physical design document). P1 used
the first complete RTL, P2 the RTL after the fetch and filter parts had their
adder paths shortened. Both ran with 8 threads and without ``repair_timing``.

What the tools said
-------------------

P2, ``3_2_detail_place.log``::

    Startpoint: u_mv_derive.cmd_q[75]_reg
    Endpoint: u_mv_derive.r_dist_q[2]_reg
      77.4   77.4 v u_mv_derive.cmd_q[75]_reg/QN (SDFHx1_ASAP7_75t_L)
      75.3  232.2 v _109490_/Y (XNOR2x2_ASAP7_75t_R)
      34.5  364.0 v wire58770/Y (BUFx2_ASAP7_75t_L)
      47.1  496.9 v place46837/Y (BUFx10_ASAP7_75t_L)
      52.0  548.9 v fanout58764/Y (BUFx4_ASAP7_75t_R)
      91.2  902.0 v _109695_/Y (OA33x2_ASAP7_75t_R)
      72.9 1073.9 v _115458_/Y (AND2x2_ASAP7_75t_R)
           1200.6   data arrival time
           1112.4   data required time
            -88.2   slack (VIOLATED)
    worst slack max -88.2
    tns max -10986.9
    worst slack min -18.9
    usage: core 45344 um2, cells 14830 um2, macros 9169 um2, utilization 52.9%

Diagnosis
---------

The worst path is inside the vector derivation. A compare on the PU command
register drives a select with a fanout of several hundred flops, so placement
strings five buffers on it (about 230 ps) before the logic that picks the
reference distance. Hold at FF (-18.9 ps) is before any hold repair and before
the clock tree. Global placement also left slew of up to 137 ps (limit 80 ps)
on the above-row SRAM write-data registers in the channel between the two
above-row macros.

P1 and P2 differ by 10 ps of WNS in opposite directions to their TNS, which
is within the spread of two identical placement runs (-78.6 and -88.2 ps
were both seen on one RTL).

What followed
-------------

The flow gained a setup repair on the placed netlist ahead of the final
legalization (P3), and the select was taken apart in the RTL (P4).
