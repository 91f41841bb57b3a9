R05: IR drop and the power grid
===============================

At placement the grid analysis estimated 5.7% drop on VDD and 6.0% on VSS
against the limit of 3%. We reproduced it with the sign-off resistances, the
bump feed points of ``make bumps`` and vectorless power (input activity 0.1,
TT, 88 mW of logic and 61 mW of macros): VDD 48.1 mV (6.9%) at (114.9, 19.7)
and VSS 68.3 mV (9.8%) at (161.0, 168.5).

The segment currents showed the cause. One M2 to M8 stack carried 0.85 mA
against about 10 uA on average. A stack was two cuts wide (one on V5), about
43 ohm, and a rail met a stack of its own net only every 5.4 um, with none
inside the 2 um macro halos, so a rail in a 12 um bank channel had a single
stack. The M8/M9 mesh and the bump spreading added only a few mV each. The
vectorless activity also piles up in the MAC adder trees (20 cells of one
row drew 0.55 mA).

We ran three grids on the same placement to GDS, each judged by the sign-off
``power`` and ``ir`` checks on the ``workload`` run (129 mW at TT) and by the
vectorless estimate:

======= ============================= ================ =============== ================ ============
Variant Grid                          Vectorless VDD / Sign-off VDD /  Global-route     Final SS WNS
                                      VSS (mV)         VSS             resources        (ps)
======= ============================= ================ =============== ================ ============
C       1.6 / 5.4 um, 2-cut stacks    35.5 / 41.9      1.34% / 0.94%   5,998,732        +18.6
A       1.6 / 5.4 um, 4-cut stacks    33.7 / 37.6      1.03% / 0.94%   5,824,191        +25.9
B       0.8 / 2.7 um, 4-cut stacks    21.6 / 27.1      0.89% / 0.82%   5,287,846        +13.8
======= ============================= ================ =============== ================ ============

All three routed with no router violation. We kept B: twice the stacks at
the same M8 metal share (0.8 um straps with 0.55 um spacing), each four cuts
wide, halve the vectorless drop for 12% of the routing resources. The stack
cut pitch of 0.078 um keeps V6 cuts 46 nm apart, where the default left
34 nm against the rule's 45 nm.

The sign-off workload keeps the MAC lanes nearly idle (1.0 mW of
combinational power), so the vectorless figure is the margin for real
kernels. Its drop stays above 3% next to the keep-out, where no bump may
sit; that is listed as a weakness, not a sign-off miss.

Later, R23 ran a vectorless estimate on the routed layouts with a committed
script (``flow/ir_vectorless.tcl``): 1.62% and 2.00% for 1.0. The script of
the estimates above was not kept, so they cannot be rebuilt; R23's figures
replace them.
