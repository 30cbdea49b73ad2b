Dabih-SPE integration notes
===========================

Dabih-SPE is a flat hard block on ASAP7, and the chip places four of them. Each one takes activations,
run-length coded weights and configuration beats on its west edge, from the activation buffer, and returns
32-bit partial sums, done markers and status packets on its east edge, to the requantization unit. It has one
clock (clk, 941 ps in functional mode), one synchronous reset (rst_n) and eight scan chains. What the ports
carry is specified in the interface specification. These notes give what the chip needs in order to place,
power, clock, time and test the block.

Layout figures below come from the final database of release 1.1 (commit 1c868e7), run 25, made by
``make signoff`` from a fresh clone, and from sign-off's ``--release`` run on it (SIGNOFF PASS, nothing pending).
Every table names the run that made its figures. Release 1.0 (run 23) differs only in the timing ECO, which
left it with +0.9 ps of hold at FF where release 1.1 has +5.8 ps.
Figures of the RTL bench (latency, throughput) do not depend on the layout.

Release 1.2
-----------

Release 1.2 is release 1.1 with one change of function, which the interface specification gives under
Configuration beats, Status packets and Changes from release 1.1: opcode 4 clears the sticky error bits at a
tile boundary, and at a boundary a status request and a codebook, shape or clear beat wait until the previous
tile's done marker has left and any earlier status packet has been formed, and every beat behind a status
request waits until its packet has been formed. Firmware that reads the error bits between layers sends opcode
3 and then opcode 4 after a tile's last activation beat; the packet then shows every error of the tiles before
it, and the clear removes exactly those.

The change is an engineering change order on the routed database of release 1.1. The pins, their order, the
outline, the power grid, the clock tree and the place of every cell of release 1.1 stay as they are, and the
patch adds no register; the start cells on paths that the patch lengthens were swapped in place to their SLVT
twins, which have the same footprint and pins (runs 28 and 29). So the floorplan, pins, power grid, clock, reset, scan order and packet sections below
hold for both releases. The views of release 1.2 have the same names as those of 1.1 and are written to
``build/eco1/views``; its layout is ``build/eco1/8_final.gds``, and its scan order,
``build/eco1/reports/scan_chains.tsv``, is release 1.1's. The tables below give release 1.1's figures; release
1.2's sign-off on the clean-checkout build of 5ed2995 (run 29) read setup +14.1 ps at SS, hold +5.6 ps at FF,
port register skew 46.0 ps, IR drop 1.17% (VDD) and 1.47% (VSS) and 47.5 mW on the workload. Release 1.2 is not
signed off: its goal of at most 60 cells added is open at 65 (README).

Release 1.1 and entry beats among the last activation beats. In release 1.1 the 16th activation beat of a
tile's last block is always a tile boundary, even when entry beats of the next tile were sent among that block's
activation beats. A codebook or shape beat sent behind it then takes effect at once, with the next tile's first
block partly loaded, and a shape beat changes the list counts of that block (design review E3). A sender that
drives release 1.1 must send the next tile's entry beats, and any codebook or shape beat, only after the last
activation beat of a tile. Release 1.2 keeps the tile open in that case and drops the configuration beat with
error bit 0.

Hand-off views
--------------

==========================  =================================================  ==============
View                        File                                               Made by
==========================  =================================================  ==============
Abstract                    ``build/dabih_spe/views/dabih_spe.lef``            run 25
Timing models               ``dabih_spe_SS.lib``, ``_TT.lib``, ``_FF.lib``     run 25
Netlist, parasitics         ``dabih_spe.v``, ``dabih_spe.spef``                run 25
Constraints by mode         ``dabih_spe.func.sdc``, ``dabih_spe.shift.sdc``    run 25
Layout                      ``build/dabih_spe/6_final.gds``                    run 25
Scan order                  ``build/dabih_spe/reports/scan_chains.tsv``        run 25 database
==========================  =================================================  ==============

The timing models are written from the functional constraints with the clock tree as built, each corner in
a session of its own. The constraint views are the mode files of constraints/ as OpenSTA writes them back
with the tree built, so that each port budget names the clock pin of a port register as its reference. The kit has no
layout of its entry RAM (fakeram_256x64) or of its register file (fakeregfile_128x64). The block's eight macro
instances are therefore empty cells in the GDS, and sign-off took them as their LEF pins for DRC and LVS. The
chip must supply the macro layouts when it streams out.

Outline and pins
----------------

The outline was fixed at RTL freeze. The block is placed in R0 with its long side from west to east, so that
the west pins face the activation buffer and the east pins the requantization unit.

=======  ===================  ==============  ================================
Box      Size (um)            Area (um2)      Lower left corner (um)
=======  ===================  ==============  ================================
Die      202.176 x 126.360    25,547.0        0, 0
Core     195.264 x 122.040    23,830.0        3.456, 2.160
=======  ===================  ==============  ================================

Every signal pin sits on the outline and reaches 0.24 um into the block. The pin shapes are 0.024 um wide on
M4 and M5 and 0.032 um on M6. Pins are listed from north to south on the side edges and from west to east on
the north edge. The south edge has no pins. The positions are those of the run 25 abstract, and they are
the same as in the earlier layouts, because flow/pins.tcl derives them from the outline alone.

=====  =====  ================================================  ===========================  =========
Edge   Layer  Pins, in order                                    Pin centres (um)             Pitch (um)
=====  =====  ================================================  ===========================  =========
West   M4     west_data[127] to west_data[64]                   y 88.332 to 64.140           0.384
West   M4     west_valid, west_type[1], west_type[0],           y 63.756 to 62.604           0.384
              west_ready
West   M4     west_data[63] to west_data[0]                     y 62.220 to 38.028           0.384
West   M6     scan_in[0] to scan_in[7]                          y 118.480 to 7.888           see Scan
East   M4     east_data[127] to east_data[64]                   y 88.140 to 63.948           0.384
East   M4     east_valid, east_type, east_ready                 y 63.564 to 62.796           0.384
East   M4     east_data[63] to east_data[0]                     y 62.412 to 38.220           0.384
East   M6     scan_out[0] to scan_out[7]                        y 118.480 to 7.888           see Scan
North  M5     rst_n, clk, scan_en                               x 99.180, 101.100, 103.020   1.920
Top    M9     VDD, VSS straps                                   see Power                    see Power
=====  =====  ================================================  ===========================  =========

Layers and blockages
~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry power only. The routed block of run 25 has 100.9 mm of signal
wire on M2, 143.8 on M3, 153.6 on M4, 85.4 on M5, 84.6 on M6, 22.6 on M7 and none on M1, M8 or M9
(590.9 mm in all).

The abstract obstructs every layer that the block occupies, M1 to M9 and the six threshold-voltage implant layers
(LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP), each with one rectangle over the full width from y = 1.453 um to the
north edge (run 25). The rectangle leaves a strip of 1.453 um along the south edge uncovered. We do not promise
that the strip stays empty, and the chip should treat the whole outline as blocked. Chip wiring therefore reaches
the block only at its edge pins and, from above, at the M9 supply straps. No chip signal can cross the block.

Power
-----

Supply pins
~~~~~~~~~~~

The block pins for VDD and VSS are its M9 straps, which run north to south over the core. The top grid is
laid out against the bump array below, so the straps of each net stand 5 um on either side of every bump
centre of that net.

==========  ======  ============  ===========  ===================  =====================  ======
Net         Straps  Width (um)    Pitch of     First strap x (um)   Strap y (um)           Run
                                  a net (um)
==========  ======  ============  ===========  ===================  =====================  ======
VSS         20      2.0           10.0         5.088 to 7.088       2.151 to 124.209       run 25
VDD         19      2.0           10.0         10.088 to 12.088     2.151 to 124.209       run 25
==========  ======  ============  ===========  ===================  =====================  ======

The strap centres are at x = 6.088 um plus a multiple of 10 um for VSS and at x = 11.088 um plus a multiple of
10 um for VDD. Below them, 2 um M8 straps run west to east at the same pitch, centred at y = 8.18 um plus a
multiple of 10 um for VSS and at y = 13.18 um plus a multiple of 10 um for VDD. The M8 straps are not block
pins. Inside the block, every macro stands one M4 track (48 nm) above the row grid, so that no M1 or M2 rail
runs along a macro edge.

Assumed bump array
~~~~~~~~~~~~~~~~~~

The block has no bumps of its own. Static IR analysis assumes that it sits under the chip's flip-chip array:
pads of 16 um at a 50 um pitch for each rail, VDD and VSS in a checkerboard, with a VSS bump over the die
centre (101.088, 63.180 um). Each pad lands on the two M9 straps of its own net 5 um either side of its centre
and feeds each of them at three points 6 um apart. The VSS bumps on the west and east edges land on one strap
each, the one inside the core. scripts/bump_sources.py writes these feed points from the power grid stage's
database, and the sign-off configuration lists them. In block coordinates the array is:

=====  ===============================================  ==========================  =====
Rail   Bump centres, x (um)                             Bump centres, y (um)        Bumps
=====  ===============================================  ==========================  =====
VSS    1.088, 51.088, 101.088, 151.088, 201.088         13.180, 63.180, 113.180     15
VDD    26.088, 76.088, 126.088, 176.088                 38.180, 88.180              8
=====  ===============================================  ==========================  =====

The IR result holds only for a block placed at this phase of the chip's array, with a VSS bump over its
centre. A block placed at another offset needs new feed points and a new IR run.

IR drop
~~~~~~~

The analysis is static, with ideal supplies at the feed points and the workload power at TT (0.70 V).
Sign-off reads copies of the macros' timing views without their power tables, so the entry banks and
partial-sum register files count the specification's 2.5 mW and 3 mW each. Both rails are estimates for that
reason. The drop in the bumps and the package is the chip's, and it adds to these figures.

======  ===============  ==================  ===================  ========================================  =====  ======
Rail    Bumps on straps  Strap crossings     Feed points          Worst drop                                Limit  Run
======  ===============  ==================  ===================  ========================================  =====  ======
VDD     8 of 8           16                  48                   1.17% (8.19 mV) at the clock buffer of    3%     run 25
                                                                  u_psum_g1_h1 (184.14, 55.89)
VSS     15 of 15         24                  72                   1.47% (10.3 mV) at cell _064175_          3%     run 25
                                                                  (36.05, 44.28)
======  ===============  ==================  ===================  ========================================  =====  ======

Every bump of the array now lands on straps of its own net, the three VSS bumps on the east edge included.
The worst VSS point lies west of the entry banks, so the east partial-sum macros no longer set the drop.

Clock
-----

clk enters on M5 at the middle of the north edge. The block's tree starts at that pin and was built and timed
with a BUFx4_ASAP7_75t_R driving it (the driving cell of the SDC). The figures below assume that drive.
Every register samples on the rising edge.

The port budgets count from the mean clock arrival at the block's registers. The chip tree must therefore take
the block's clk pin as a sink that is late by that mean insertion delay, and reach the pin earlier than the
neighbouring registers by that amount.

=====================  =============  ===================  =========  ==================  ====================  ======
Corner                 Mean arrival   Register clock pins  Skew       Macro clock pins    Liberty clock tree    Run
                       at registers   (late arrivals)                                     path, rise
=====================  =============  ===================  =========  ==================  ====================  ======
SS 0.63 V 100 C        320.4 ps       310.1 to 392.9 ps    82.8 ps    not measured        247.9 to 337.2 ps     run 25
TT 0.70 V 25 C         233.4 ps       223.4 to 297.2 ps    73.8 ps    not measured        184.7 to 261.5 ps     run 25
FF 0.77 V 0 C          185.0 ps       175.5 to 243.3 ps    67.8 ps    not measured        148.8 to 218.3 ps     run 25
=====================  =============  ===================  =========  ==================  ====================  ======

The mean arrival is sign-off's, midway between early and late arrivals at the 6,561 registers. The register
ranges come from scripts/check_layout.py on the SPEF of the views and carry the late derate. That script
reports no macro clock pins, and the macro column has not been measured on this layout. The Liberty column
gives the min_clock_tree_path and max_clock_tree_path arcs of clk in the timing models of run 25, which a chip
STA with those models uses. Other clock figures:

===================================================  ======================================  ======
Item                                                 Figure                                  Run
===================================================  ======================================  ======
clk pin capacitance, SS, TT, FF                      13.2, 13.4, 13.7 fF                     run 25
Clock slew at register clock pins, TT                22.4 ps (limit 60 ps)                   run 25
Port registers from the mean arrival, SS, TT, FF     45.9, 43.2, 41.1 ps (limit 47.05 ps)    run 25
===================================================  ======================================  ======

Port timing
-----------

Budgets
~~~~~~~

Every port is timed against clk, with its delay counted from the mean clock arrival at the block's registers.
The SDC drives every input with a BUFx4_ASAP7_75t_R and loads every output with 10 fF. The minimum delays are
0 on every port. An input must hold until the block's mean clock arrival, and no output changes before it.

=========================================  =========  ===========  =======================  ========================
Ports                                      Direction  Max delay    Share of 941 ps (func)   Shift, share of 4,000 ps
=========================================  =========  ===========  =======================  ========================
west_valid, west_type, west_data           in         380 ps       40.4%                    1,620 ps, 40.5%
east_ready                                 in         380 ps       40.4%                    1,620 ps, 40.5%
rst_n, scan_en, scan_in                    in         380 ps       40.4%                    1,620 ps, 40.5%
west_ready                                 out        420 ps       44.6%                    1,790 ps, 44.75%
east_valid, east_type, east_data           out        420 ps       44.6%                    1,790 ps, 44.75%
scan_out                                   out        420 ps       44.6%                    1,790 ps, 44.75%
=========================================  =========  ===========  =======================  ========================

With an input delay of 380 ps, the sender's clock-to-output and the chip wire may take up to 380 ps from the
clock edge. An output delay of 420 ps is what the chip wire and the receiving register's setup may take before
the next edge.

===============================================  ===================================  ======
Port slack in functional mode                    Worst                                Run
===============================================  ===================================  ======
Output setup at SS                               +170.9 ps (east_data[4])             run 25
Output hold at FF                                +36.8 ps (scan_out[4])               run 25
Input setup at SS                                not reported on its own              run 25
===============================================  ===================================  ======

Port registers
~~~~~~~~~~~~~~

Outputs come straight from registers, and the west inputs go straight into registers. east_ready and rst_n
pass through logic first, because east_ready must move the east queue in the cycle it is sampled and rst_n
closes the handshakes at the first edge that sees it. Sign-off wants a buffer between a port and any logic, so
each of the two enters through a port buffer (a BUFx4). The last flip-flop of every chain also drives
functional logic, so each scan_out leaves through a port buffer as well. In run 25 sign-off counts 418 port
registers and finds no port that meets logic without a buffer.

=================================  ==============================================================================
Port                               Port buffer and registers in the netlist
=================================  ==============================================================================
west_data, west_type               u_west_port.head_data, head_type (through a 2:1 select) and skid_data, skid_type
west_valid                         u_west_port.head_valid and skid_valid, through the handshake (west_valid and
                                   west_ready)
west_ready                         u_west_port.west_ready
east_valid, east_type, east_data   u_east_port.east_valid, east_type, east_data
east_ready                         port_buffer_east_ready (BUFx4_ASAP7_75t_R), then the load enable of the east
                                   output registers, and the east queue's read pointer, count and commit count
rst_n                              port_buffer_rst_n (BUFx4_ASAP7_75t_SL), then reset_stage_n (first of two reset
                                   stages), and without the stages west_ready, the west buffer's valid bits,
                                   east_valid, east_type and the east output load
scan_in[i]                         SI of the first flip-flop of chain i
scan_out[i]                        QN of the last flip-flop of chain i, through port_buffer_scan_out_i\_
                                   (BUFx4_ASAP7_75t_R)
scan_en                            SE of every flip-flop and the test enable of the 62 clock gates, through a
                                   buffer tree
=================================  ==============================================================================

Reset
-----

rst_n is synchronous to clk and timed like any other input, with the 380 ps budget. The block has no reset
synchronizer, and the chip must drive rst_n from a register on the block's clock. The block registers
rst_n twice before it fans out, while its port registers sample it straight from the port buffer.

Let k be the first edge at which rst_n is sampled low and m the first at which it is sampled high again. The
exact rules are in the interface specification, section Reset.

=================  ======================================================  ==========================================
Edges              West port                                               East port
=================  ======================================================  ==========================================
k                  a beat that moves here is dropped                       a beat that moves here has left the block
k+1 to m+2         no beat moves (west_ready low)                          no beat moves (east_valid low)
m+3                the first beat can move                                 east_valid low until new results are ready
=================  ======================================================  ==========================================

The minimum reset is rst_n low at one rising edge of clk, because every register that reset clears is cleared
at one edge of the second reset stage.

Reset loses the tile in progress with all work in flight, the east queue, a pending status request, the
sticky error bits, the codebook (every centroid becomes 0) and the shape (C = 1, B = 1). Some sum beats of the
lost tile may already have left, and no marker follows them. The block gives no other sign of the lost tile.
When one block is reset alone, the requantization unit must learn of it from the chip's reset control and
drop those beats. After reset the sender starts again at a tile boundary, with a codebook and a shape beat if
it needs other values. The activation window, the memories and other data registers keep their contents,
which no longer mean anything.

East packets
------------

The requantization unit tells the east beats apart by east_type and, for packets, by bits 3 to 0 of
east_data. The layouts below are specified in the interface specification, section East beats.

=========  ===========  ===================================================================================
east_type  Kind         east_data
=========  ===========  ===================================================================================
0          sums         sum of pixel p in bits 32p+31 to 32p, signed
1          status       bits 3 to 0 = 1, bits 15 to 8 the sticky error bits, bits 23 to 16 C - 1, bits 31 to
                        24 B - 1
1          done marker  bits 3 to 0 = 2, bits 7 to 4 part number q, bit 8+i the group of the tile's sum beat
                        120q + i
=========  ===========  ===================================================================================

A group sends its channels' sum beats in ascending channel order, and the two groups interleave in the order
in which they win the east slot, which depends on the list lengths. After a tile's last sum beat the block
sends ceil(C/120) marker parts in order. A tile of 64 channels, for example, has one part with its group bits
in bits 8 to 71. The i-th beat of group 0 belongs to channel 2i and the i-th beat of group 1 to channel 2i+1.
The next tile's sums wait until every marker part is queued, and markers and sums of two tiles never mix. A
status packet can appear between any two other beats without changing their order. Every error caused by a
tile is recorded by the time that tile's done marker has left, and a status request made after that shows it.

Let R be the edge at which a channel's last quad is read (the read that won the east slot). With east_ready
high and no earlier beat waiting, its sum beat is in the output register from edge R+9 and moves at R+10. The
bench measures 9 cycles of latency with a spread of 0 over all channels, against a limit of 12 (run 25, RTL
bench).

Scan
----

Every flip-flop is an ASAP7 scan flip-flop (SDFH) on one of eight chains, stitched by location from west to
east. Shift runs at 250 MHz (4.0 ns) with scan_en high, which also holds every clock gate open. In functional
mode scan_en must be low. SDFH has only an inverting output, and a chain with an odd number of flip-flops
inverts.

=====  ======================  =======================  ===========  =======
Chain  scan_in, scan_out y     Flip-flops               Inverts      Run
=====  ======================  =======================  ===========  =======
0      118.480 um              820                      no           run 25
1      102.672 um              820                      no           run 25
2      86.864 um               820                      no           run 25
3      71.056 um               820                      no           run 25
4      55.312 um               820                      no           run 25
5      39.504 um               820                      no           run 25
6      23.696 um               820                      no           run 25
7      7.888 um                821                      yes          run 25
=====  ======================  =======================  ===========  =======

scan_in[i] is on the west edge and scan_out[i] on the east edge, both on M6, and scan_en is on the north edge
on M5. The chains are stitched after global placement, so their order, in the scan order file, changes with
every layout. Their lengths follow from the 6,561 flip-flops and change only with that count.

=======================================================  ==================================  ======
Item                                                     Figure                              Run
=======================================================  ==================================  ======
Shift simulation through every chain, final netlist      8 of 8 chains pass                  run 25
Setup slack in shift at SS                               +1,836 ps                           run 25
Hold slack in shift at FF                                +5.8 ps                             run 25
=======================================================  ==================================  ======

The chain ends have no reset, so scan_out is unknown after reset in a four-state simulation. It carries no
meaning in functional mode.

Power on the workload
---------------------

Power is sign-off's, on the bench's sustained workload (3x3 convolution tiles, C = 64, B = 9, about 75% zero
weights, east_ready high) in functional mode at TT. The activity comes from a simulation without cell delays,
which leaves glitch power out. The macros have typical-only Liberty, and sign-off reads copies of their timing
views without the power tables, so each macro counts the specification's 2.5 mW (entry bank) or 3 mW
(partial-sum register file). Every figure that includes the macros is therefore an estimate.

==============================================  ============  ===========  ======
Group                                           Power (mW)    Estimate     Run
==============================================  ============  ===========  ======
Clock network                                   5.36          no           run 25
Registers                                       6.32          no           run 25
Combinational logic                             13.71         no           run 25
Macros (22.0 of it the fixed allowance)         22.09         yes          run 25
Total                                           47.47         yes          run 25
Leakage, included above                         0.19          yes          run 25
==============================================  ============  ===========  ======

The workload ran for 4,311 ns and took 204.7 nJ (run 25). Power at SS or FF and power in scan shift have not
been measured.

Timing paths that touch a macro are estimates too, since the macros' timing views are typical only. The worst
hold path at FF in run 25 (+5.8 ps) is a scan path between two registers, and the worst that ends at a macro
is +5.9 ps, at the write data of partial-sum macro g1_h1 (u_psum_ram.u_psum_g1_h1, OpenSTA on the views'
parasitics). The worst setup path at SS (+5.6 ps) runs between two registers of group 1's
accumulator and touches no macro.

Open items
----------

Sign-off on the layout of run 25 found no miss, and signoff/pending is empty. These checks passed only with
little margin, in part, or on estimates:

- Hold at FF has +5.8 ps of margin beyond the 8 ps of hold uncertainty, on a scan path, and +5.9 ps at the
  write data of partial-sum macro g1_h1, which rests on the macro's typical-only timing view (run 25). The
  block has been timed alone, with its own clock tree from the clk pin. A chip that times the block flat, with
  another slew at clk, should check hold inside the block. No such chip-level timing has been run.
- One mutant of sign-off's mutation run survives (number 14). It reads the partial-sum memory in a tile's first
  block, where the data is not used, and no port shows it. The rule is in the interface specification, and
  tests/psum_read checks it on the RTL with a checker bound into each partial-sum macro. Sign-off's design check
  rejects a bench that reaches inside the design (bench/inside), so the sign-off bench cannot hold that checker.
- The full four-state check fails on the netlists, because scan_out is unknown after reset and east_data shows
  unknown bits that are X pessimism of the synthesized accumulators. Only the control outputs (west_ready,
  east_valid, east_type) are required to be known after reset, and they are on the final netlist of run 25.
  The full check was run in run 14, and run 25 ran only the control-output check.
- DRC ran on 55 of the die's 273 windows, as sign-off chooses by default, and 42,324 markers in 15 rules that
  stock blocks also break were not judged (run 25).
- The macros have typical-only timing views, so every path that touches a macro, and the power and IR figures
  above, are estimates.

Not yet measured: the drop with the chip's own bumps and package, dynamic IR drop, power at SS and FF and in
scan shift, input setup slack at SS per port, and the clock arrival at the macro clock pins.
