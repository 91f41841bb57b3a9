R11: the same layout from two empty build folders
=================================================

FF hold closed at +5.8 ps in R09, and R06 had seen an earlier version of the
flow end at -2.3 ps. To show that the closed figures belong to the committed
inputs and not to one lucky build, we built the layout twice more from empty
folders at the pinned thread count, from commit ``042226f`` (whose RTL,
constraints and flow are those of R09)::

  make gds BUILD=build/repeat_a THREADS=8
  make gds BUILD=build/repeat_b THREADS=8
  make reports BUILD=build/repeat_a THREADS=4    # and repeat_b

Each build took under three minutes from synthesis to the merged GDS. Both
gave exactly the layout of R09 (``build/sce``, from ``make signoff`` in
R08):

==================================== ============== ============== ==============
Figure                               R09 build      repeat_a       repeat_b
==================================== ============== ============== ==============
SHA-256 of the synthesized netlist   bfbe32cffbde   bfbe32cffbde   bfbe32cffbde
SHA-256 of ``6_final.def``           edac417ef523   edac417ef523   edac417ef523
SHA-256 of ``6_final.v``             269d5ffcf852   269d5ffcf852   269d5ffcf852
Cells (no fill, taps or macros)      44,497         44,497         44,497
Router violations                    0              0              0
Flow's setup WNS, SS (ps)            +23.7          +23.7          +23.7
Flow's hold WNS, SS / FF (ps)        +31.9 / +13.3  +31.9 / +13.3  +31.9 / +13.3
Flow's shift setup WNS, SS (ps)      +621.9         +621.9         +621.9
==================================== ============== ============== ==============

The flow's timing figures come from its own final report
(``6_final.func.txt``, ``6_final.shift.txt``). Sign-off reads +30.7 ps of
setup and +5.8 ps of FF hold on the same DEF (R09), so every sign-off figure
repeats as well. The merged GDS files have the same size and differ only in
the date fields of 299 library and cell header records; every other record
is equal.

The -2.3 ps of R06 came from a flow that repaired hold only before detailed
placement and fill. Since R06 the flow repairs it again on the routes of the
new cells, and no build of the present flow has missed hold. Repeatability
was checked at 8 threads only; another thread count may place and route
differently, so ``THREADS`` is pinned in ``tools/tools.mk``.
