Runs
====

Every run that decided something, newest last. Timing is setup at the SS corner (0.63 V, 100 C) with the flow
constraints, 5% derates, 28 ps uncertainty and placement parasitics. Hold is judged from the clock tree on, as
the worst of SS and FF. Cell counts include buffers, and taps and end caps are left out. Runs up to 11
were made with THREADS=4 (their detailed routes with 8), and from run 12 with THREADS=8 (the detailed route
with 12).

===  ==========  =======  ===================  =========  ========  =====  ========  ===  ============================
Run  Date        Commit   Stage reached        WNS (ps)   TNS (ps)  Hold   Overflow  DRC  Cells, cell area
===  ==========  =======  ===================  =========  ========  =====  ========  ===  ============================
01   2026-12-22  6779146  synthesis            +51.7      0         n/a    n/a       n/a  56,691, 7,294 um2
02   2026-12-22  none     placement repair     -8.3       -16.5     n/a    n/a       n/a  57,404
03   2026-12-22  6e32b6f  placement repair     -7.1       -25.6     n/a    n/a       n/a  57,548
04   2026-12-22  81c6815  placement repair     -38.5      -106.1    n/a    n/a       n/a  57,443
05   2026-12-22  f74c763  placement repair     -6.6       -24.7     n/a    n/a       n/a  57,184, 7,266 um2
06   2026-12-22  1dc2cef  placement repair     -6.6       -24.7     n/a    n/a       n/a  57,184, 7,266 um2
07   2026-12-23  bc8cb5a  clock tree           -0.9       -0.9      +10.0  n/a       n/a  2,603 hold buffers
08   2026-12-23  992a01c  global route         +0.2       0         +10.0  0         n/a  +374 buffers
09   2026-12-23  e1eb0b6  detailed route, GDS  n/a        n/a       n/a    0         0    61,836, 8,506 um2
10   2026-12-23  18d79f6  whole sign-off       -21.7      -223      +2.7   0         6    61,836, 8,506 um2
11   2026-12-23  433c96a  timing ECO repair    +10.3 est  0 est     +6.6   n/a       n/a  +1,078 ECO cells
12   2026-12-23  4b914bd  power grid estimate  n/a        n/a       n/a    n/a       n/a  IR est. VDD 3.98%, VSS 2.63%
13   2026-12-23  4b914bd  RC correlation       -25.1 est  -337 est  n/a    n/a       n/a  run 09 databases
14   2026-12-23  none     four-state netlist   n/a        n/a       n/a    n/a       n/a  X pessimism, no RTL fault
15   2026-12-23  4b914bd  global route         -1.4       -1.4      +10.0  0         n/a  57,223 placed, +637 buffers
16   2026-12-23  4edc842  detailed route       n/a        n/a       n/a    0         0    33 min, 590.9 mm of wire
17   2026-12-23  0736363  timing ECO           +5.9       0         +1.0   n/a       0    +35 ECO cells
18   2026-12-23  ab872cf  whole sign-off       +5.9       0         +1.0   0         0    19 slew pins open
19   2026-12-23  6cac99f  ECO and sign-off     +5.7       0         +0.9   0         0    +208 ECO cells, 63,089
20   2026-12-23  record   whole sign-off       +5.7       0         +0.9   0         0    verdict on run 19's layout
21   2026-12-23  f195cf1  clean make signoff   +5.7       0         +0.9   0         0    SIGNOFF PASS in 2 h 8 min
22   2026-12-23  1557630  bench and mutants    n/a        n/a       n/a    n/a       n/a  read check outside the bench
23   2026-12-23  40db60f  release 1.0          +5.7       0         +0.9   0         0    SIGNOFF PASS, --release
24   2026-12-23  1c868e7  timing ECO           +5.6       0         +5.3   n/a       0    +210 ECO cells, run 23 route
25   2026-12-24  1c868e7  release 1.1          +5.6       0         +5.8   0         0    SIGNOFF PASS, --release
26   2026-12-24  fb590e0  ECO of release 1.2   -2.7       -3.8      n/a    0         0    +60 cells, function lost
27   2026-12-24  c56551a  ECO, full proof      +13.1      0         +5.9   0         0    +93 cells, 4 slew pins over
28   2026-12-24  bec79cb  clean build, 1.2     +15.1      0         +5.9   0         0    +94 cells; SIGNOFF OPEN
29   2026-12-25  5ed2995  patch search, 1.2    +14.1      0         +5.6   0         0    +65 cells; SIGNOFF OPEN
30   2026-12-25  b83912c  rebuild, both        +14.1      0         +5.6   0         0    new machine; same results
===  ==========  =======  ===================  =========  ========  =====  ========  ===  ============================

Runs 08 to 10, 15 to 21 and 23 to 29 time with extracted or global-route parasitics as named in their records. Runs 10,
17 to 21 and 23 to 28 use extracted parasitics, and runs 10, 18 to 21, 23 and 25 to 28 are sign-off's own timing. Runs 26
to 28 are the ECO of release 1.2 on release 1.1's routed database; their cells column counts the patch. Run 10's DRC column
counts the six rail shorts that sign-off's routing check found, as the router itself left no marker.
Run 02 used flow scripts that were never committed.

Records: ``01_synthesis.rst``, ``02_timing_driven_placement.rst``, ``03_first_placement.rst``,
``04_05_entry_bank_enable.rst``, ``06_flow_checks.rst``, ``07_clock_tree.rst``, ``08_global_route.rst``,
``09_detailed_route.rst``, ``10_first_signoff.rst``, ``11_timing_eco.rst`` (not completed), ``12_power_grid.rst``,
``13_rc_correlation.rst``, ``14_fourstate_netlist.rst``, ``15_global_route.rst``, ``16_detailed_route.rst``,
``17_timing_eco.rst``, ``18_signoff.rst``, ``19_eco_signoff.rst``, ``20_signoff.rst``, ``21_clean_signoff.rst``,
``22_psum_read_check.rst``, ``23_release.rst``, ``24_hold_eco.rst``,
``25_release_1_1.rst``, ``26_eco_first_signoff.rst``, ``27_eco_full_proof.rst``,
``28_release_1_2.rst``, ``29_eco_patch_search.rst``, ``30_rebuild.rst``.
