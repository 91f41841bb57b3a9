Release 1.0
===========

Release 1.0 hands the scatter-correction engine ``sce`` to chip integration
as one flat ASAP7 block of 272.70 x 218.16 um at 1.152 GHz, with
``LANES`` = 8, 17 SRAM macros and 44,497 placed cells. The tag ``v1.0``
marks it.

Sign-off
--------

The design was signed off at commit ``43ecd45``. The commits after it up to
the tag add only run records, documents and the recorded figures
(``runs/signoff.csv``); the RTL, testbench, constraints, flow and sign-off
configuration at the tag are those of ``43ecd45``.

================ ================================================================
Run              Result
================ ================================================================
R14              ``make signoff`` from a fresh clone and an empty build folder:
                 SIGNOFF PASS with 28 checks passed and an empty pending list,
                 every own check passed, figures recorded with ``--record``
R15              ``signoff run signoff/sce.toml --release`` on the R14 build:
                 the release bars passed with nothing open
R11, R12         the layout repeats bit for bit from an empty build folder at
                 8 threads; five more DRC draws with no judged marker
R13              the RTL at ``LANES`` = 4 passes its two simulation runs
================ ================================================================

The figures against the specification's targets are in the README, and each
run's record is in ``runs/``.

Hand-off views
--------------

``make signoff`` (or ``make gds``) builds the layout from the committed
files in about three minutes at the pinned thread count, and ``make views``
then writes the views from the routed database into ``build/sce/views/``:
the merged GDS, the abstract LEF with the M8/M9 supply straps, Liberty
timing models at SS and FF written one corner a session, the final netlist
with its scan chains, SPEF at both corners, the constraints of both modes as
read, and the pin map. *Scatter-correction engine: integration notes* says
how to place, power, clock and bring up the block, and ``doc/pin_map.csv``
lists every pin.

Known limits
------------

* The macros are the kit's fake SRAMs, with typical-only timing, estimated
  power and no layout, so timing, power and IR figures that involve them are
  estimates, and DRC and LVS stop at their boundary.
* The DRC deck judged six samples of 124 of the 616 windows, whose overlap
  was not measured, so part of the die may never have been judged.
* Power leaves out glitches. The busy workload drops 0.85%; a vectorless
  estimate with about four times its logic power reached 3.9% beside the
  keep-out.
* FF hold closes with +5.8 ps on a scan input port and +16.8 ps inside the
  block, so the top must time hold across the boundary flat.
* ``LANES`` = 4 is simulated in two short runs only.
* The north order must not fall 65,536 frames behind the west order.
* Three mutants survive; the test plan argues each is equivalent under legal
  use.
