Runs
====

One row for each run that decided something. Setup figures are at SS
(0.63 V, 100 C) with 5% OCV and 26 ps of uncertainty, hold at FF with 8 ps.
Before the clock tree, clocks are ideal. Figures that rest on the macros'
typical-only timing views are estimates.

===== ==================== ============== ========== ========== ========= ======== ===== ============ =========================
Run   Stage reached        Cells          WNS (ps)   TNS (ps)   Hold (ps) Overflow DRC   Area (um2)   Record
===== ==================== ============== ========== ========== ========= ======== ===== ============ =========================
R01   synthesis            32,772 (L=8)   +1 (est.)  n/a        n/a       n/a      n/a   29,944       r01_lane_count.rst
                           25,284 (L=4)   +5 (est.)                                      28,858
R02   placement            n/a            -333       n/a        n/a       0        n/a   n/a          r02_port_paths.rst
R03   placement            35,991         +15.6      0          -8.1      0        n/a   31,387       r03_first_placement.rst
===== ==================== ============== ========== ========== ========= ======== ===== ============ =========================

Cells count every instance but the macros, and area counts the cells and
the 25,434 um2 of macros. Overflow is the global router's, DRC the
router's own markers.
