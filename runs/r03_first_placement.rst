R03: first placement on the designed floorplan
==============================================

The floorplan places the source macros west, the estimate macros east, the
eight kernel banks in two columns around the lanes above the TSV keep-out,
and the row-sum macro in the south-west corner. Scan flops were swapped in
after the floorplan and stitched by place into eight chains after global
placement (chains 0 to 6 of 1,039 to 1,042 flops, chain 7 of 113 ring-clock
flops).

=================================== ============== =============
Figure                              Before repair  After repair
=================================== ============== =============
Setup WNS at SS (ps)                -29.5          +15.6
Setup TNS at SS (ps)                -45.9          0
Hold WNS at FF, ideal clocks (ps)   -8.1           -8.1
Cells                                              35,991
Utilization                                        53.8%
SLVT share                                         7.8%
Global-route overflow                              0
=================================== ============== =============

Before repair the worst path was the lane 4 accumulator (``acc_q[21]`` to
``acc_q[43]``, 20 cells, -42 ps). After repair the worst paths are the lane
multipliers (``sample_q`` to ``product_q``, 27 to 30 cells) and the blend's
weight step, at about +16 ps. That meets the bound of -43 ps set for this
stage, but leaves little margin for the clock tree.

The most crowded spot of the global route is 115% at (81, 125) um, between
the source macros' pins and the outer-left bank column; 1.1% of the die is
above 100%. Hold is left to the clock-tree stage. The power grid's IR drop,
estimated on this database with bumps as sources, was 5.7% on VDD and 6.0%
on VSS, against a limit of 3%; the hot spot is the lane area between the
bank columns.
