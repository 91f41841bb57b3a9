R33: releases 1.7 and 1.8, resets that registers take at a clock edge
=====================================================================

The link's registers took the output of its reset synchronizer, which
asserts at any moment, each as its own synchronous reset. We mended that,
and the same pattern in the core and the ring side, in ``rtl/``
(``0e9faac``; RF-8 to RF-10 in the design review) and laid both grades out
anew: release 1.7 at 1.152 GHz from the 1.1 copy, release 1.8 at 1.25 GHz
from the 1.4 copy with the spare stage. The release commit is ``500abbf``.

Cause and fix
-------------

``link_state``, ``u_request_sync`` and ``core_in_reset`` decide
``acc_valid``, and the register file behind it is not reset by the ring
reset. When an assertion reached the three on different sides of a ``clk``
edge, ``acc_valid`` rose for one cycle from a state that no single value of
the reset allows, and a finished access ran again. The core's registers and
the ring side's took their synchronizers' outputs in the same way, into the
macros and the request fields.

A first try sampled the core's and the link's synchronizer outputs in one
more flop each. The core's registers then left reset one edge late, with
the ports gated to match, and every run of the locked 1.0 bench failed at
its first reset, which wants ``west_ready`` high at the third edge after
``rst_n`` rises (``west_ready low at the clk edge 3 after rst_n was
released``). A second try took the sample from the first
stage instead, which keeps the release edge, but sign-off's ``crossings``
refused it (``stage 1 of 2 (u_core_reset.meta) must feed one flip-flop of
its own clock and nothing else``). Each synchronizer now has a second
chain: a first stage cleared at once, like the first chain's, and a last
flop without an asynchronous clear. It releases at the same edge as the
first chain and asserts at the next clock edge, and every register of the
domain takes it. The first chain closes the ports at once, feeds the link's
synchronizer and the link's sample of the core reset; the ports open once
both chains have released. The link's first chain has no load and is
removed by synthesis.

Tests
-----

``tests/ring_reset_split.sh`` builds the new case ``ring_reset_split`` on a
split model of each copy (``tests/split_model.py``: the link's reset reaches
``u_request_sync`` and ``core_in_reset`` 40 ps late), with and without
``tests/split_faults.patch``, which gives back the resets of 1.5 and 1.6
(4 minutes):

.. code-block:: text

   eco    split                    pass  rules: ring resets before edges C-8 to C+66 of a SKIP: left out 5 times, done once 70 times
   eco    faulty_split             FAIL  %Error: sce_regs.sv:292: Assertion failed in sce_tb.dut.u_regs.one_access_at_a_time: 'assert' failed.
   eco    faulty_split_unasserted  FAIL  BENCH FAIL rules at 4868.2 ns: SKIP with ring_rst_n falling 20 ps before edge C: SEQUENCE 00020002, expected 00000002 or
   eco    faulty                   pass  rules: ring resets before edges C-8 to C+66 of a SKIP: left out 6 times, done once 69 times
   metal  split                    pass  rules: ring resets before edges C-8 to C+71 of a SKIP: left out 5 times, done once 75 times
   metal  faulty_split             FAIL  %Error: sce_regs.sv:294: Assertion failed in sce_tb.dut.u_regs.one_access_at_a_time: 'assert' failed.
   metal  faulty_split_unasserted  FAIL  BENCH FAIL rules at 4868.2 ns: SKIP with ring_rst_n falling 20 ps before edge C: SEQUENCE 00020002, expected 00000002 or
   metal  faulty                   pass  rules: ring resets before edges C-8 to C+71 of a SKIP: left out 6 times, done once 74 times

In a scratch build without assertions the second author of the case saw
``SEQUENCE`` 0x0002_0002 at every edge from C to C+31 on the faulty model,
and the access once from C+32 on. The model of the mended copies passes
because the link's reset now changes only just after a ``clk`` edge. The
other four cases of ``rules`` still fail on ``tests/rules_faults.patch``
(regenerated against the new RTL) and the run passes on both mended copies
(``tests/rules_before_after.sh``).

``check-link-reset`` now finds every register with an asynchronous reset and
traces each one's output through the logic:

.. code-block:: text

   FAIL link reset: the core reset reaches 645 register pins beyond u_ring.core_in_reset: u_bin.bx[0]$_DFFE_PP_/D, ... (build/r15/synth/sce.v)
   FAIL link reset: the ring reset reaches 22 register pins beyond u_link_reset.(meta|rst_n_out|sampled_meta): u_ring.byte_count[0]$_DFFE_PP_/D, ...
   FAIL link reset: the link reset reaches 6 register pins where none may be: u_ring.core_in_reset$_DFF_P_/D, u_ring.link_state[0]$_DFFE_PP_/D, ...
   PASS link reset: each reset reaches only the registers that its rule allows (build/r17/6_final.def)

It fails the same way on the final netlist of 1.6, passes on the
synthesized and final netlists of 1.7 and 1.8, and fails on its bad input
(the new structure with the link's state flop taking the link's
asynchronous reset). The nine 1.0 runs, the eleven 1.1 runs and the twelve
1.4 runs passed on the new RTL in Verilator, unchanged.

Layouts
-------

Both releases were built from an empty build folder at the pinned thread
count (8) in about 2.5 minutes each. Nothing in the stage scripts changed.

================================ ================== ==================
Flow figure                      1.7                1.8
================================ ================== ==================
Setup at SS, global route        +30.7 ps           n/a
Setup at SS, final (flow)        +35.7 ps           +16.3 ps
Hold at FF, final (flow)         +16.1 ps           +15.9 ps
Placed cells                     44,681             47,053
================================ ================== ==================

Sign-off
--------

Two runs side by side with five jobs each::

  signoff run signoff/sce_r17.toml -j 5 --record --out build/signoff/sce_r17
  signoff run signoff/sce_r18.toml -j 5 --record --out build/signoff/sce_r18

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1360 s
   PASS  drc          3 of 3 items passed, 1688 s
   SIGNOFF PASS sce_r17: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   SIGNOFF PASS sce_r18: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

They took 30 (1.7) and 31 (1.8) minutes. ``runs/signoff.csv`` gains the rows of
``sce_r17`` and ``sce_r18``. Sign-off's mutants left no survivor on either
level (28 of 30 and 19 of 20 caught, the others proved equivalent), and
``rtl`` rests 583 of 25,060 compare points on random cycles on each.
``gatesim`` ran ``rules``, the new case among its five, with every other run
on both netlists of each level. The crossings of the reset synchronizers
name the new first stages (``u_core_reset.sampled_meta`` and the like).

================================ ================ ================
Figure (sign-off)                1.7              1.8
================================ ================ ================
Setup slack at SS / TT / FF      +42.1 / +155.9 / +21.7 / +146.4 /
                                 +203.3 ps        +196.9 ps
Hold slack at SS / FF            +40.2 / +14.1 ps +29.6 / +12.0 ps
Least FF hold end                ``scan_in[6]``   ``scan_in[4]``
Recovery at SS (``rst_n``)       +62.7 ps         +65.9 ps
Shift setup at SS                +575.4 ps        +573.5 ps
Port skew                        15.8 ps          12.7 ps
``clk`` insertion, SS / FF       287 / 170 ps     275 / 165 ps
Power on the busy workload       139.1 mW         151.4 mW
Static IR drop, VDD / VSS        0.88% / 0.84%    0.80% / 0.92%
Synthesized / placed cells       33,671 / 44,681  33,239 / 47,053
Spare cells                      none             1,531
================================ ================ ================

The release bars followed, side by side::

  signoff run signoff/sce_r18.toml --release -j 5 --out build/signoff/release_r18
  signoff run signoff/sce_r17.toml --release -j 5 --out build/signoff/release_r17

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sce_r17: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sce_r18: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each took 27 minutes; every recorded figure was measured again and equals
the record.

Views and own checks
--------------------

``make views`` wrote the views of both releases, each corner's timing model
in a session of its own; each pin map equals ``doc/pin_map.csv`` (169
lines), and the fast models passed the corner check (largest FF/SS ratio
0.588 for 1.7 and 0.578 for 1.8). The own checks passed on both:

.. code-block:: text

   PASS scan shift: 8 of 8 chains, 7451 flops (build/r17/6_final.def)
   PASS reset X: west_ready, north_ready, east_valid and ring_out_valid known and as specified (rtl 0 of 621, netlist 0 of 621 checks failed)
   PASS link reset: each reset reaches only the registers that its rule allows (build/r17/6_final.def)
   PASS frame cycles: 11,521,002 cycles a frame, limit 11,525,000, run took 142 s
   PASS frame cycles: 11,520,950 cycles a frame, limit 11,525,000, run took 122 s
   PASS spares: 88 islands (39 grid, 39 unit, 7 cover, 3 ring cover), 1531 cells, every clk register within 30 um of an island (worst 25.36 um), within 30 um of a spare of every kind (worst 26.95 um), every ring_clk register within 30 um of ring flops (worst 25.04 um), spares with inputs tied and outputs open; 125 of 135 register buses of 16 bits and more find a complex spare for each bit (build/r18/6_final.def)

The chains grew by three flops, the last flops of the second chains. ``make
r18-spare-clocks``: 84 spare flops on leaves within 1.5 ps of their leaf's
registers, and 78 behind island buffers 32.2 to 58.5 ps later at SS.

make signoff and CI
-------------------

From a fresh clone of ``191502c`` (the release commit plus the record and
documents), with ``build/`` linked to an empty folder::

  make signoff

It took 33 minutes and ended with exit 0: both layouts bit for bit those
above, the own checks passed on both, and both sign-off runs, which compare
the record, passed:

.. code-block:: text

   SIGNOFF PASS sce_r17: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_r18: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   peak_used_gb 33.7
   peak_sce_r17_gb 16.9
   peak_sce_r18_gb 15.6
   DEF build/r17/6_final.def sha256 e7b05d2f658a
   DEF build/r18/6_final.def sha256 ecc87651a232

The peak memory includes CI, which ran beside it for ten minutes. From
another fresh clone of ``191502c`` with an empty ``HOME``, ``.ci/run``
passed (exit 0) in 9 minutes 56 seconds: the model's 55 unit tests,
sign-off ``lock,design,bench`` on the 1.0 RTL (its locked bench on the new
RTL) and on 1.8, ``lock,design,bench,coverage,mutants`` on 1.7, both flows
through placement with their checks, the link reset check passing on both
placed layouts and failing on its bad input, the equivalence of 1.7's placed
netlist with its RTL (EQUIVALENT), and the sixteen hand-made mutants of the
clear command, all caught.

Not done
--------

* The split model covers the link's reset alone. For the core's and the
  ring side's registers (RF-9) no run shows a split; ``check-link-reset``
  stands in, and the harm there was reasoned, not simulated.
* The bound of eight ``clk`` edges for an access cut by a ring reset is read
  from the RTL (an access takes effect by the fifth edge); no run measures
  the edge at which it takes effect.
* ``ring_reset_split`` drops the bytes of a response that the reset cuts
  after it has started, without a check, and it ran with eight lanes only.
* The vectorless IR estimate was not rerun.
* 10 of 135 register buses of 1.8 lack a complex spare per bit within
  30 um, three more than in 1.6.
