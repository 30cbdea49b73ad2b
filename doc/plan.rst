Dabih-SPE plan
==============

Dabih-SPE is the sparse-weight decoder and INT8 multiply-accumulate engine of an edge vision NPU. It reads
run-length coded weights and INT8 activations from its west port and returns 32-bit partial sums on its east
port, four output pixels per beat. Two groups of four lanes each work through one output channel at a time,
so the peak is 32 multiply-accumulates a cycle. The block is closed flat on ASAP7 at 941 ps (1.0625 GHz), with
the activation window and the lane registers placed by script in 32 bit slices.

What the ports show (formats, stream order, errors, reset and timing) is specified in the interface document.
This document explains how the block does it, and derives the main sizes and margins.

Data flow
---------

Each nonzero weight is an 8-bit entry: a 4-bit run of skipped zeros and a 4-bit code into the layer's
16-entry INT8 codebook. This is the run/size split that baseline JPEG uses for its AC coefficients, where a
run of 16 zeros is sent as a separate symbol (ZRL), as in "A Study of Hardware/Software Partitioning with a
Soft-Macro CPU on an FPGA", section 4.1.6, Huffman coding. We use code 0 with run 15 in the same way.

The west port registers every beat and dispatches it:

- entry beats go to their group's entry loader, which writes the words into the loading bank of two
  single-port 256 x 64 macros (one word a cycle) and parses the list lengths,
- activation beats go to the window, 64 positions by 32 bits (four pixels of eight bits), four positions a beat,
- configuration beats set the codebook and the tile shape, or ask for a status packet.

Once the 16th activation beat of a block has moved, both groups start to read their compute bank. Each cycle
a group reads one quad (four entries), turns the runs into four window positions, gathers the four
activations of each position for all four pixels, multiplies them by the four centroids, and adds the sixteen
products into four per-pixel channel sums. At the end of a channel's list, the channel sums are added to the
partial sums read from the group's two 128 x 64 register files. In the last block of a tile the new sums go
east instead of back into the register files.

Units
-----

======================  ===========================================================================
Unit                    Function
======================  ===========================================================================
west_port               input registers and skid buffer, dispatch, configuration registers, tile
                        boundary, sticky errors, status requests
entry_loader            one per group: writes entry words, parses and forces lengths, counts complete lists
entry_ram               four fakeram_256x64, two banks per group, with the loader and fetch multiplexed
                        onto each single port
entry_fetch             one per group: one read a cycle, word register, first, last and block-end marks,
                        missing lists, replay after an east-slot refusal
run_length_expander     one per group: prefix sums of run + 1, running index, lane indices, centroids
window_regfile          the 64 x 32-bit window in 16 clock-gated row groups, with eight gathers
gather                  one per lane: 64-to-1 select of 32 bits and the lane's activation register
mac_lane                one per lane: four signed 8 x 8 multipliers
group_accumulator       one per group: lane sums, channel accumulator, partial-sum read, update and write
psum_ram                four fakeregfile_128x64, two per group (pixels 0 and 1, pixels 2 and 3)
tile_sequencer          block and tile counts, bank pointers and busy bits, window hand-over, block start
east_port               east slot arbiter, eight-beat output queue, output register, done marker, status
clock_gate              wrapper of ICGx1_ASAP7_75t_R
======================  ===========================================================================

The sizing parameter LANES is fixed at 4. A quad carries exactly four entries and each issue is served by one
read of one word, so another lane count would need a fetch that realigns entries across words, with its own
replay and latency rule. The RTL rejects other values at elaboration.

Pipeline
--------

Cycles count from the edge R at which an entry bank samples the address of the word that holds a quad.

=====  ===========  =====================================================================
Edge   Stage        Registers
=====  ===========  =====================================================================
R      read         bank address
R+1    word         fetched word, list marks
R+2    issue        four codes, prefix offsets, first and last marks (east slot asked here)
R+3    index        lane indices (four copies a lane, one per pixel band), centroids
R+4    gather       lane activations, 32 bits a lane (slice registers)
R+5    multiply     products, 16 bits each
R+6    lane sum     four 18-bit pixel sums per group
R+7    accumulate   channel accumulators, 32 bits; partial-sum read sampled by the macro
R+8    update       new partial sum, written back or offered east
R+9    east         east output register
=====  ===========  =====================================================================

The running index is the timing loop that sets the issue rate. The prefix offsets
p_l = sum over i <= l of (run_i + 1) are formed before the issue register, so the loop holds only the channel
start select and a 6-bit add: base' = (first ? 0 : base) + p_3. Lane l gathers position
((first ? 0 : base) + p_l - 1) mod 64. Padding can run past position 63 and wrap, which is harmless because its
centroid is zero. A flag per channel remembers whether the position has passed 63, so that a coded entry
there raises the position error.

The latency from the read of a channel's last quad to its east beat is nine cycles against a limit of twelve.
The three spare cycles are kept for splitting the gather or the multiplier if placement asks for it.

East slots
~~~~~~~~~~

A last block's channel needs an east slot. The slot is granted at the issue stage, where the last quad of a
channel is first known, at most one grant a cycle over both groups, and only while the output queue has room
for every granted beat in flight. A group that is refused drops the quad and the one behind it and reads the
quad again at R+3, so a beat never waits inside the pipeline and the latency stays at nine cycles from the read
that won the slot. The groups alternate on a tie. Within a group the beats leave in ascending channel order,
and the done marker records the group of every beat, so the receiver can assign each beat to its channel.

The marker needs one bit a sum beat, so a tile of C channels has ceil(C/120) marker packets, with eight bits
of kind and part number in each. A tile's first grant waits until the previous tile's marker parts are
queued, so that markers and sums never mix.

Memories
--------

=====================  ======================  ==========================================================
Instances              Macro                   Contents
=====================  ======================  ==========================================================
u_bank_g{g}_b{k}       fakeram_256x64          entry words of group g for blocks that use bank k
u_psum_g{g}_h{h}       fakeregfile_128x64      partial sums of pixels 2h and 2h+1, channel address 0 to 127
=====================  ======================  ==========================================================

Each group has a bank pointer that toggles at every block, carries across tiles and is cleared by reset, so
consecutive blocks always use opposite banks, also across a tile boundary with an odd B. While a block computes
from one bank, the next block's entries are loaded into the other.

A channel's partial sum is written in block b (at R+9 of its last quad) and read again in block b+1 (at R+7),
and the two are always at least the 16 cycles of a window load apart, so the read and write ports of a
register file never meet on one address.

The kit ships no simulation model with the register file's pins, so the project has its own
(macros/fakeregfile_128x64.v). The kit's model of the single-port RAM ORs a write into the old word, so the
project has its own model of that macro too.

Clocks, reset and test
----------------------

There is one clock, clk, at 941 ps in functional mode and 4.0 ns in scan shift. Clock gates (ICGx1_ASAP7_75t_R)
sit on the window's 16 row groups, on each group's pipeline stages, on the lane registers, on the east queue and
on the configuration registers. Their test enable is scan_en, so every register is clocked in shift.

rst_n is synchronous. It is registered twice before it fans out, and the port registers (west_ready,
east_valid, the queue pop) also sample it raw, so that no handshake completes after the first edge that sees
it. The reset is ORed into the enable of every clock gate in front of a register that it clears, because a
synchronous reset does not reach a register whose clock is stopped. The interface document gives the exact
cycles. The minimum reset is one cycle, because every register that reset clears is cleared at one edge of the
second reset stage.

Every flip-flop becomes an ASAP7 scan flip-flop (SDFH, whose output inverts) in the layout, and eight chains
are stitched by location from west to east. The flow's own constraints leave scan_en free so that shift paths
get hold repair, and only the sign-off modes hold it by case analysis.

Floorplan
---------

The outline is a 1.6:1 rectangle with its long side from west to east, sized for 47% starting utilization
(standard cells and macros over the core). Data flows from west to east:

=============================  ================================================================
Zone, west to east             Contents
=============================  ================================================================
west edge, centre              west pins, input registers, dispatch, configuration
north-west and south-west      entry banks of group 0 (north) and group 1 (south)
east of the banks              each group's fetch and run-length expander
centre                         the 32 slices as horizontal strips, pixel 0 band at the north
east of the slices             multiplier columns, one per lane, across the four pixel bands
further east                   lane sums and accumulators per group and pixel band
east edge                      partial-sum macros, east queue, output registers, east pins
=============================  ================================================================

Synthesis gives 7,266 um2 of standard cells (run 05 in runs/), and the eight macros take 3,932 um2, so 47%
utilization needs a core of 23,830 um2: 195.3 x 122.0 um inside a die of 202.2 x 126.4 um. The plan's first
estimate of 5,500 um2 of cells was low, mostly because of the 2,048-flip-flop window and its eight gathers.

Every macro keeps a channel of at least 6 um on its pin side for pin access and hold buffers, and no pin side
faces another macro. Both macro kinds have all their pins on one long edge, so each pair stands back to back:
the western entry bank of a group faces west (R0) and the eastern one faces east (MY), and the two partial-sum
columns do the same. The keep-outs are 6.48 um, a whole number of placement sites. Signals route on M1 to M7. Power uses M1 rails, M5 and M6 straps (M5 also crosses the
macros' M4 supply stripes) and M8 and M9 as the top grid.

Each slice holds the 64 window flip-flops of one bit of one pixel and the eight lane activation registers of
that bit, at the slice's east end next to the multipliers that read them. The slice script places these 2,304
registers after the scan swap, and the rest of the logic is placed around them.

Slice map
~~~~~~~~~

The slice map (flow/slice_map.tsv) has one line a slice with its number, pixel and bit and its strip's corners
in um from the core centre. Slice 8p + b holds bit b of pixel p. The map depends on the outline only through
that centre, which the floorplan keeps on the row and site grid by giving the core an even number of rows and
sites. Every strip edge lies a whole number of rows and sites from the centre, and lands on the grid too. The
sizes are fixed and do not depend on the outline:

- Each strip is ten rows (2.70 um) high. The slice script puts the eight window rows and the eight lane
  registers in rows 1 to 8, and rows 0 and 9 hold no slice register.
- The 32 strips stack from north to south in slice order, centred on the core, 320 rows (86.40 um) in all.
  Slice s spans y from 40.50 - 2.70 s to 43.20 - 2.70 s.
- Every strip spans x from -30.24 to +30.24 um (1,120 sites). The slice script keeps the east 6 um for the lane
  registers and splits the rest into eight window columns of 6.81 um.

The partial-sum macros are centred on their pixel bands from the same map, so they move with it. With another
outline the map stays the same as long as the array fits inside the core rows and clear of the macros' pin
channels. In our outline that leaves 17.82 um of core north and south of the array, 12.33 um between the
eastern entry banks' keep-out and the array, and 29.05 um between the array and the western partial-sum
keep-out. A derivative rebuilds the file from the three rules above. The slice script stops if a register finds
no free site in its strip.

Power grid
----------

VDD and VSS run as rails on M1 and M2 along every row and as straps on M5 (5.4 um pitch) and M6. The top grid
has 2 um straps on M8 (east-west) and M9 (north-south), 10 um apart for each net and 5 um from the other
net's, with narrow M7 straps under the M9 straps to carry the via stacks from M6 to M8. The block pins are the
M9 straps. No signal runs above M7, so the top straps take the widest width that the layers allow.

The block has no bumps of its own, so static IR analysis assumes that it sits under the chip's flip-chip
array: bumps of 16 um at a 50 um pitch for each rail, VDD and VSS in a checkerboard, with a VSS bump over
the die centre. The top grid is laid out from that array. Its straps stand at 5 um on either side of every
bump centre, so each bump lands on two straps of its own net, or on one where the other would fall outside
the core (the VSS bumps on the west and east edges). On the 202.2 x 126.4 um die that gives 8 VDD bumps and
15 VSS bumps. Each bump feeds its straps at three points 6 um apart, which scripts/bump_sources.py derives
from the power grid stage's database for the sign-off configuration.

The macros bring VDD and VSS as M4 stripes about 0.77 um apart for each net. A partial-sum macro draws about
4 mA at the specification's 3 mW, plus its share of the cells around it, so each macro gets M5 straps of its
own at 1.08 um, tied to its M4 stripes and to the core's M6 straps. Every macro stands one M4 track (48 nm)
above the row grid, so that no M1 or M2 rail runs along its edge.

Power and IR count the specification's 2.5 mW for each entry bank and 3 mW for each partial-sum macro, and
nothing else for the macros: sign-off reads a copy of each macro's timing view without its power tables
(flow/macro_timing_view.py), since the kit's views would add about 2.9 mW a clock pin at our clock.

Before placement and routing were run on this grid, it was judged with OpenROAD's own static analysis
(scripts/ir_estimate.tcl) on the placed database, with the cell power of an earlier sign-off run and the
macro estimates above. That model reads higher than sign-off's own analysis: on the earlier grid it read
6.75% on VSS where sign-off read 4.83%. Run record 12 gives the figures.

Budgets
-------

=============================================================  ==============================
Item                                                           Figure
=============================================================  ==============================
Period, SS 0.63 V 100 C                                        941 ps
Setup and hold uncertainty                                     28 ps, 8 ps
OCV                                                            5% early and late, 10% on the
                                                               typical-only macros
Logic a stage (scan flip-flop clock-to-output and setup,       about 720 ps, 600 ps into a
uncertainty, OCV)                                              clock-gate enable
Entry bank clock-to-output with derate                         240 ps
SLVT share                                                     at most 32% of cells
Static IR drop                                                 at most 3% on each rail
Latency, read of last quad to east beat                        9 cycles, 12 at most
Throughput on the workload                                     at least 0.95 of the ideal
=============================================================  ==============================

The ideal time of a block is 16 cycles of window load plus the largest of the two groups' read cycles, the
next block's entry beats and, in a last block, C + ceil(C/120) east cycles. On the workload (C = 64, 32 lists a
group, about 16 nonzero weights a list, coded in about 20 entries) a group reads about 160 quads a block, the
next block's entries take about 96 west beats, and the block's ideal is about 176 cycles. The window hand-over
(the last gather of a block, then 16 beats, then the first read at A + 2) adds a few cycles a block on top of the
ideal, which leaves the 0.95 goal with a margin of a few percent. The workload run of the testbench measures
4,512 cycles against an ideal of 4,390, a ratio of 0.973.

Repair margins
--------------

Before routing, the flow estimates wires from the global-route guides with a capacitance for each layer that
was fitted against the extracted wires of a routed run (run record 13). The fit reads the worst setup slack
3 ps worse than extraction on the whole block, but the entry bank address path still reads about 13 ps better,
and the dense gather nets read up to 12% less slew than extracted. The stages therefore repair with these
margins:

==========================  =================  ================  ================================================
Stage                       Slew               Setup             Hold
==========================  =================  ================  ================================================
Clock tree                  12% (282 ps)       0                 10 ps at SS and FF
Global route                12% (282 ps)       10 ps             10 ps at SS and FF
Timing ECO, extracted       10%                5 ps              5 ps
==========================  =================  ================  ================================================

The ECO extracts with the kit's rules, which agreed with sign-off's figures to 0.05 ps in run 11, so its margins
only cover the few nets that the ECO reroutes. The hold margin covers the step from estimated to extracted wire,
which left +2.7 ps at FF in run 10. The hold repair leaves each net that it tries and gives up on estimated
wire, which can read its hold several picoseconds better than extracted (run 24). So the ECO reads the
extraction again after the repair and puts a delay cell in front of each endpoint still under 5 ps.

RTL freeze
----------

The RTL is frozen at commit f74c763, the last change to rtl/ (the entry bank enable, runs 04 and 05). The
runs since then (clock tree, routing and the first whole sign-off run, runs 07 to 10) called for no RTL
change. The logic checks of sign-off pass on the final netlist, and the one setup miss (21.7 ps on the entry
bank address in run 10) is left to the timing ECO on the routed database. From here on an RTL change needs a reason from a report, a review or a failing test, and is made as an
ECO on the frozen database where the layout allows.

The outline is fixed with the freeze. It is what the 47% starting utilization gave at run 05:

==========  ===========  ============  ============
Outline     Width (um)   Height (um)   Area (um2)
==========  ===========  ============  ============
Die         202.176      126.360       25,547.0
Core        195.264      122.040       23,830.0
==========  ===========  ============  ============

The die is 1.600:1, with 3.456 um of margin west and east and 2.160 um north and south. Core and die edges
lie on the placement grid (0.054 um sites, 0.270 um rows).

Release 1.2
-----------

Release 1.2 adds opcode 4, which clears the sticky error bits at a tile boundary, and the three boundary fixes
of the design review (E1 to E3). The interface specification gives the outcomes. The change is made as an ECO
on the routed database of release 1.1, so the RTL, bench and model of release 1.1 stay as they are, and
``eco/release_1_2.patch`` holds the changes that make applies to a copy in ``build/eco1/source``.

The RTL change needs no new register. Three terms carry it:

====================  ===========  ====================================================================
Signal                Unit         Function
====================  ===========  ====================================================================
status_in_flight      east port    a status packet is in one of the six slot stages
holding               entry loader the loader holds a word of the next block, written or being parsed
boundary_hold         west port    outside a tile while a status packet is waiting or in flight
====================  ===========  ====================================================================

At a boundary, boundary_hold keeps every beat at the head of the west port, and a status request or a
configuration beat needs the previous tile idle and no status packet waiting or in flight. Opcode 4 decodes as
a setting beat like opcodes 1 and 2, and its write clears the error bits, with an error of the same cycle kept.
At a tile end the tile stays open while either loader holds words.

The ECO synthesises the patched RTL with the release's script. Both netlists are then simulated on the same
random register states, and each net of the routed database whose function differs from every net of the new
netlist is a candidate for a change. A greedy search picks, one at a time, the net of the start database
whose new function fixes the most failing registers and ports, less twice those that it breaks; a later
choice must mend what an earlier one broke, since the patch is accepted only when no register or port
differs. Each such net then either keeps its old gates
and gets one gate behind the late select (the hold of a boundary beat, whose slot stages lie across the die in
the east port), or takes a copy of the new netlist's gates down to nets that the database already has. Random
states rarely reach wide decodes, so each round checks the patch on fresh states and adds those on which it
fails, until it holds. Random states also miss decodes that need many registers at once, such as a codebook
beat at the head of an idle block: the first routed ECO passed four fresh random sets and still lost every
codebook and shape write, which sign-off's equivalence check and its gate-level bench found. Each round
therefore ends with a proof on every register, clock-gate enable, macro pin and port of the design: yosys
writes the miter of the patched and the new netlist, cut at the registers and macros, as an AIG, and ABC's
``iprove`` decides it. A counterexample joins the next round with 255 neighbours that have one in 64 of the
free variables flipped, so that the search sees the rare decode on more than one state; a state that fails
a fresh random set joins likewise with 63 neighbours. The second routed ECO was proved only on the points that
the patch reaches, and it lost the clear of four error bits whose old gates the patch did not touch (run 27).
The same check proves release 1.1's final database equal to its synthesised netlist on all 7,634 points in
about two minutes. The patch is kept small in several ways: a net of the database is reused wherever its
simulated function equals a net that the copy needs, a buffer of the new netlist is not copied, and a copied
gate whose only load is an inverter of the patch takes its complement master (OR4 and its inverter become
NOR4). Each changed net takes the cheapest of: the inverse of a net that the patch already drives; its old
gates and one correcting cell, G(old, z) or a cell of two levels such as old & (a | b) (OA21) or old | a & b
(AO21), whose inputs are nets of the new cone or any net of the database; its old gates behind a register
output that passes one gate (the error bits' clear); the late select with the old function where the select is
low; or a copy of the new cone. The old gates of a changed net are judged with the new values of the changed
nets ahead of them, as they compute in the patched database: until run 28 they were judged with the old values,
so error bit 3's old gates behind the block close looked wrong and the search copied its list count compare
(28 cells). A correction that rests on fewer than 16 states where it changes the value reads only nets of the
new cone, as the database's tens of thousands of nets can match a few states by chance. The late select is
always copied beside its registers (run 29's first patch reused database nets across the die for it and read
-346 ps at placement). The new cells are placed beside the pins that they drive with every other cell locked,
sized and buffered with every cell and net of the start database untouchable, and routed incrementally. The
repair then works on the extraction: a start net that loads the patch and is near the slew limit gets a buffer
in front of the patch's loads, and start cells on paths that still miss take their SLVT twins (same footprint
and pins, so nothing moves and no wire changes). After the repair's own reroute, a last stage swaps cells on
paths under 10 ps on the new extraction the same way (run 28), and the final stage places fill again.
