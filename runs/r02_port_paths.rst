R02: north-port paths at the first placement
============================================

The first placement on the full RTL showed the north-port paths at -271 to
-333 ps at SS, far worse than the synthesis estimate. The paths started at
``north_data`` and ended in the correction pass's input registers, with
little logic between them.

The placer had been run with an option that estimates the clock tree still
to come and moves the register clock arrival accordingly. The constraints
count port delays from the mean clock arrival at the registers
(``at_mean_arrival``), which is ``-clock clk`` before the tree, so the
estimate was charged against the port budget twice. We removed the option,
and the same paths then had positive slack (R03). No RTL change followed.
