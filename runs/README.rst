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
R04   route, GDS           n/a            +20.6      0          +4.1      0        0     31,865       r04_first_route.rst
R05   route, GDS (3 grids) n/a            +13.8      0          n/a       0        0     n/a          r05_ir_drop.rst
R06   route, GDS           n/a            +13.8      0          +18.5     0        0     n/a          r06_grid_and_buffers.rst
R07   sign-off             44,709         +28.5      0          +1.7      0        2195  31,797       r07_first_signoff.rst
R08   sign-off             44,497         +30.7      0          +5.8      0        0     31,792       r08_signoff.rst
R09   sign-off (PASS)      44,497         +30.7      0          +5.8      0        0     31,792       r09_signoff_pass.rst
R10   power, IR (busy)     44,497         n/a        n/a        n/a       n/a      n/a   n/a          r10_busy_workload.rst
R11   two builds, GDS      44,497         +23.7 (f)  0          +13.3 (f) 0        0     n/a          r11_repeatability.rst
R12   DRC, 5 draws         44,497         n/a        n/a        n/a       n/a      0     n/a          r12_drc_draws.rst
R13   RTL bench, L=4       n/a            n/a        n/a        n/a       n/a      n/a   n/a          r13_four_lanes.rst
R14   sign-off (PASS)      44,497         +30.7      0          +5.8      0        0     31,792       r14_make_signoff.rst
R15   release (PASS)       44,497         +30.7      0          +5.8      0        0     31,792       r15_release.rst
R16   ECO on 1.0, 5 runs   45,057         +24.0 (f)  0          +13.9 (f) n/a      0     n/a          r16_eco.rst
R17   1.0 and ECO sign-off 44,497; 45,057 +30.7;     0          +5.8;     0        0; 0  31,792;      r17_make_signoff_1_1.rst
      (PASS, both)                        +31.5                 +6.0                     31,854
R18   release 1.1 (PASS)   45,057         +31.5      0          +6.0      0        0     31,854       r18_release_1_1.rst
R19   1.1 layout at 800 ps 45,057         -44.0 (f)  -3,627     +13.9 (f) n/a      n/a   n/a          r19_gap_800.rst
R20   grade A and C        47,130 (C)     +8.8;      0          +10.9;    0        0     n/a          r20_grade_layouts.rst
                                          +20.8                 +15.2
R21   1.0, 1.1, 1.2        44,497;        +30.7;     0          +5.8;     0        0;    31,792;      r21_make_signoff_1_2.rst
      sign-off (PASS, all) 45,057;        +31.5;                +6.0;              0;    31,854;
                           47,130         +20.8                 +15.2              0     32,019
R22   1.0, 1.1, 1.2        44,497;        +30.7;     0          +5.8;     0        0;    31,792;      r22_release_1_2.rst
      sign-off, release    45,057;        +31.5;                +6.0;              0;    31,854;
      1.2 (PASS), views    47,130         +20.8                 +15.2              0     32,019
R23   IR, vectorless       n/a            n/a        n/a        n/a       n/a      n/a   n/a          r23_ir_vectorless.rst
R24   1.3 layouts A to G   49,043 (G)     +10.2      0          +14.3     0        0     n/a          r24_spare_layouts.rst
R25   make signoff,        44,497;        +30.7;     0          +5.8;     0        0;    31,792;      r25_make_signoff_stopped.rst
      stopped (1.0, 1.1    45,057         +31.5                 +6.0               0     31,854
      PASS)
R26   metal-only trial     49,043         n/a        n/a        n/a       n/a      n/a   n/a          r26_metal_trial.rst
R27   1.0, 1.1, 1.2, 1.3   44,497;        +30.7;     0          +5.8;     0        0;    31,792;      r27_make_signoff_1_3.rst
      sign-off (PASS,      45,057;        +31.5;                +6.0;              0;    31,854;
      all), release 1.3,   47,130;        +20.8;                +15.2;             0;    32,019;
      views                49,043         +10.2                 +14.3              0     32,232
R28   1.4 mappings A to E, 49,043         +9.9       0          +14.2     n/a      0     32,232       r28_metal_change.rst
      sign-off of E
      (record missing)
R29   make signoff: 1.1,   44,497;        +30.7;     0          +5.8;     0        0;    31,792;      r29_make_signoff_1_4.rst
      1.3, 1.4 PASS; 1.0,  45,057;        +31.5;                +6.0;              0;    31,854;
      1.2 not finished;    47,130;        +20.8;                +15.2;             0;    32,019;
      1.4 views            49,043;        +10.2;                +14.3;             0;    32,232;
                           49,043         +9.9                  +14.2              0     32,232
R30   1.4 release bars     49,043         +9.9       0          +14.2     0        0     32,232       r30_release_1_4.rst
      (PASS); make         44,497;        +30.7;     0          +5.8;     0        0;    31,792;
      signoff: 1.0 to 1.4  45,057;        +31.5;                +6.0;              0;    31,854;
      all PASS             47,130;        +20.8;                +15.2;             0;    32,019;
                           49,043;        +10.2;                +14.3;             0;    32,232;
                           49,043         +9.9                  +14.2              0     32,232
R31   views of 1.0 to 1.4, 49,043 (1.4)   n/a        n/a        n/a       n/a      n/a   n/a          r31_views_corners.rst
      fast-model check
R32   1.5 and 1.6 sign-off 44,956;        +30.5;     0          +10.4;    0        0;    31,847;      r32_mends.rst
      (PASS, both),        46,827         +19.6                 +5.1               0     32,042
      release bars
R33   1.7 and 1.8 sign-off 44,681;        +42.1;     0          +14.1;    0        0;    31,839;      r33_reset_chains.rst
      (PASS, both),        47,053         +21.7                 +12.0              0     32,071
      release bars
===== ==================== ============== ========== ========== ========= ======== ===== ============ =========================

R33 is releases 1.7 and 1.8, both grades laid out anew from the RTL whose
registers take each reset at a clock edge. R32 is releases 1.5 and 1.6, both
grades laid out anew from the mended RTL.
R28 to R30 are release 1.4, the change in metal on release 1.3; R29's
figures for 1.0 and 1.2 are their layouts' figures from R27, since the
DEFs are the same, and R30 signed those layouts off again. R16 to R18 are release 1.1, the saturation count made as an ECO on the routed
database of R14; R17 signed off both releases in one ``make signoff``. From
R19 on, runs are of the 1.25 GHz grade (release 1.2, and from R24 release 1.3
with spare cells) at an 800 ps period;
R20's setup and hold are sign-off's timing alone, for layouts A and C.
Cells count every instance but the macros, fill, taps and decaps, and area
counts the cells and the 25,434 um2 of macros. Overflow is the global
router's. DRC is the router's own markers for flow runs, and the markers
that the sign-off deck judges for sign-off runs. Sign-off runs are named by
their output folder under ``build/signoff``. Figures marked (f) come from
the flow's own final report, not from sign-off.
