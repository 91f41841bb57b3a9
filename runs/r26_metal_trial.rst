R26: a change in metal only on release 1.3, trial
=================================================

The metal-only stage (``flow/metal_eco.tcl``) was tried on the routed
database of release 1.3 with an edit list that changes no function
(``tests/metal_eco_rewire.tcl``): input A of ``spare_frame0_nand2_0`` moves
from the island's first tie net to its second. The start was layout G of
R24 (DEF ``1ed67320dcc5``, the layout that R27 rebuilt), in the build folder
``build/spare``::

  make metal-gds METAL_EDITS=tests/metal_eco_rewire.tcl THREADS=4
  signoff run signoff/sce_metal_trial.toml --only frozen,placement,routing -j 3 --out build/signoff/metal_trial

.. code-block:: text

   Metal ECO: 2 nets touched
   Route: 0 violations left by the router
   GDS: build/metal/6_final.gds, ...

Sign-off, with only those three checks:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  frozen       11 of 11 items passed
   ERROR routing      4 of 5 items passed
           error rules: openroad exited with -9

``frozen`` gave 0 changes on every kept item and layer, with 0 cells added,
removed, resized or moved and 2 nets rerouted. The routing check's rule
deck was killed for memory (the kernel's out-of-memory killer, at 7.9 GB),
because the four sign-off runs of R27 ran beside it; its other items passed
(no opens, no shorts, nothing above M7). The router itself left no violation
(``Route: 0 violations``), and the same trial on layout E had passed the
routing check whole (5 of 5).

The stage took the spare by name and cleared its dont_touch mark, rewired the
pin, kept the marks of the two tie nets, and routed the two nets again on the
signal layers. Sign-off's frozen check compared the result with the 1.3
database and found the base layers, placement, ports, pins, pin order,
outline and clock tree unchanged, and nothing changed on V7, M8, V8 or M9.

The same trial had been run first on layout E with an equivalent scratch
configuration: frozen 11 of 11 and routing 5 of 5 passed, 2 nets rerouted.
The one recorded here is from the committed files, and its routing rules
were not judged again. Not tried: a change of function, its mapping onto
spares, timing repair with spares, and the other sign-off checks on the
result (only frozen, placement and routing were run).
