Dabih-SPE interface
===================

Dabih-SPE takes a stream of 128-bit beats on its west port (run-length coded weights, activations and
configuration) and returns 32-bit partial sums, done markers and status packets on its east port. This
document gives everything that can be seen at the ports, so that the block can be verified from it. The
internal structure is described in the plan. It describes release 1.2, which adds opcode 4 (clear); the last
section lists what differs from release 1.1.

Ports
-----

All outputs come straight from registers, and all west inputs go straight into registers. There is one
clock and one synchronous reset.

============  ====  =====  ==========================================================
Port          Dir   Width  Meaning
============  ====  =====  ==========================================================
clk           in    1      clock, 1.0625 GHz in functional mode, 250 MHz in scan shift
rst_n         in    1      synchronous reset, active low
west_valid    in    1      a west beat is offered
west_ready    out   1      the block takes a beat at this edge if west_valid is high
west_type     in    2      0 activations, 1 entries of group 0, 2 entries of group 1, 3 configuration
west_data     in    128    beat payload
east_valid    out   1      an east beat is offered
east_ready    in    1      the receiver takes the beat at this edge if east_valid is high
east_type     out   1      0 sums, 1 packet (status or done marker); low whenever east_valid is low
east_data     out   128    beat payload
scan_en       in    1      scan shift enable, held low in functional mode
scan_in       in    8      scan chain inputs
scan_out      out   8      scan chain outputs
============  ====  =====  ==========================================================

A beat moves at a rising edge of clk at which both valid and ready are high. The sender may raise
west_valid at any time and must hold the beat until it moves. The block may drop west_ready whenever it
cannot take a beat, and the sender must not read any meaning into that. On the east side the block holds
east_valid, east_type and east_data until the beat moves, and east_ready may change in any cycle.

Beats
-----

Entries and lists
~~~~~~~~~~~~~~~~~

A nonzero weight is coded as an 8-bit entry: the run of skipped zero positions in bits 7 to 4 and a codebook
code in bits 3 to 0. Each entry advances the position by run + 1, so the first entry of a list lies at
position run. Code 0 is the zero centroid. An entry with run 15 and code 0 is a filler that skips 16
positions, and an entry with run 0 and code 0 is padding.

Four entries form a quad (entry k in bits 8k+7 to 8k) and two quads form a 64-bit word (quad 0 in bits 31 to
0). Each output channel has one list per block of 64 activation positions:

- The list starts on a word boundary. Its first quad is the length quad, whose bits 6 to 0 hold the entry
  count n. The other bits of the length quad are ignored.
- The n entries follow, padded to a multiple of four.
- If the list would end in the middle of a word, one zero quad is added.

A list of n entries therefore takes 1 + ceil((n/4 - 1)/2) words. Legal lengths are 4, 8, ... 64. An all-zero
channel still sends one quad of padding (n = 4).

Example: a channel with nonzero weights at positions 3 and 40 and codes 5 and 9 is coded as the entries 0x35,
then a filler 0xF0 (positions 4 to 19), a filler (20 to 35), and 0x49 (position 40), so n = 4 and the list is
the single word 0x49F0F035_00000004.

An entry beat (west_type 1 for group 0, 2 for group 1) carries two words, word 0 in bits 63 to 0 and word 1
in bits 127 to 64. Group 0 owns the even output channels and group 1 the odd ones. For each block a group
sends the lists of its channels in ascending channel order, one after the other. If the group's lists take an
odd number of words, the last beat is completed with one word that is ignored. A group's lists for one block
must fit in 256 words.

Activations
~~~~~~~~~~~

A block holds 64 positions of four output pixels, with signed INT8 activations. Activation beat j of a block
(west_type 0, j from 0 to 15) carries positions 4j to 4j+3, with position 4j+i of pixel p in bits
32i+8p+7 to 32i+8p. A block always has exactly 16 activation beats.

Configuration
~~~~~~~~~~~~~

A configuration beat (west_type 3) carries an opcode in bits 7 to 0.

======  ===========  ==================================================================
Opcode  Name         Fields
======  ===========  ==================================================================
1       codebook     centroid of code k (signed INT8) in bits 8k+7 to 8k, k from 1 to 15
2       shape        C - 1 in bits 15 to 8, B - 1 in bits 23 to 16
3       status       none; the block answers with a status packet
4       clear        none; clears the six sticky error bits
other   unknown      0 and 5 to 255: the beat is dropped and error bit 1 is set
======  ===========  ==================================================================

C is the number of output channels per tile (1 to 256) and B the number of blocks per tile (1 to 256).
Group 0 takes channels 0, 2, 4, ... and group 1 channels 1, 3, 5, ..., so group 0 has ceil(C/2) lists per
block and group 1 has floor(C/2). Bits of a configuration beat outside the fields are ignored.

Stream order
------------

A tile is B blocks. For each block b of the tile the sender sends the entry beats of both groups for block b
and then the 16 activation beats of block b. The entry beats of the two groups may be interleaved in any
order. To reach the full rate the sender should alternate the groups, because each group writes one word per
cycle and so takes a beat every second cycle. The entry beats of block b+1 follow the 16th activation beat of
block b.

A tile starts with the first entry or activation beat after a tile boundary and ends with the 16th
activation beat of its block B-1. That beat is a tile boundary again, unless the next tile has already
started. Entry beats sent among the 16 activation beats of a block belong to the next block (see Stream
errors), so entry beats sent among those of block B-1 start the next tile, and the two tiles then have no
boundary between them. Reset leaves the block at a tile boundary.

The block tells the two cases apart by its entry loaders. After the 16th activation beat of block B-1 it is
at a boundary only if neither loader still holds a word of such a beat, written to its bank or still being
parsed. A group without lists (group 1 when C = 1) writes no words, so one of its surplus beats keeps the tile
open only during the two cycles in which it is parsed. Whether such a beat among the last activation beats
starts the next tile therefore depends on the cycle, and a sender must not rely on it.

Status requests (opcode 3) may come anywhere in the stream. Codebook, shape and clear beats (opcodes 1, 2 and
4) belong at a tile boundary. There they wait in the west port's buffer, which then fills and holds west_ready
low, until the previous tile's done marker has left on the east port and no earlier status packet is waiting
or in flight (see Status packets). Then a codebook or shape takes effect for the next tile, and a clear clears
the error bits at once. Inside a tile these beats are dropped and error bit 0 is set, because holding them
would block the rest of the tile behind them.

Computation
-----------

For each channel c, pixel p and block b, the block sum is the sum over the list's entries of
centroid(code) x activation(position, p), where the position of an entry is taken modulo 64 and centroid(0)
is 0. Products are signed 8 x 8 bits, and all additions are 32-bit two's complement, wrapping, with no
rounding or saturation. The partial sum of channel c and pixel p after block b is the block sum in block 0 of
the tile and the previous partial sum plus the block sum in every later block. After the last block, B-1,
the four partial sums of each channel leave on the east port as one sum beat.

The partial sums are kept between blocks in the partial-sum memory (the psum_ram wrapper, one word of four
sums per channel). In a tile's first block the memory is not read: the wrapper's read enable stays low and
the sum starts from zero. In every later block each channel's word is read once, after the previous block
of the same tile has written it. The memory cannot be seen at the ports, so this rule is checked by tests/psum_read,
which binds a checker into each partial-sum macro (its read and write enables and addresses) and runs every
bench case on the RTL. The sign-off bench may reach only the ports and does not hold the checker.

The codebook in effect is the one loaded by the last opcode 1 before the tile. After reset every centroid is 0.
The shape after reset is C = 1 and B = 1, so a tile of any other shape must be preceded by opcode 2.

East beats
----------

=========  =========  ===================================================================
east_type  Kind       east_data
=========  =========  ===================================================================
0          sums       sum of pixel p in bits 32p+31 to 32p, signed
1          status     bits 3 to 0 = 1, bits 15 to 8 error bits, bits 23 to 16 C - 1,
                      bits 31 to 24 B - 1, other bits 0
1          marker     bits 3 to 0 = 2, bits 7 to 4 part number q, bit 8+i the group of the
                      tile's sum beat 120q + i (0 or 1), bits past the tile's last beat 0
=========  =========  ===================================================================

Order of sum beats
~~~~~~~~~~~~~~~~~~

Each group sends its channels' sum beats in ascending channel order. The two groups' beats are interleaved
in the order in which they win the east slot, which depends on the list lengths, so the receiver does not know
it in advance. The done marker tells it: after a tile's last sum beat the block sends ceil(C/120) marker
packets, parts 0, 1, ... in order, whose bits give the group of every sum beat of the tile in the order in
which the beats left. The i-th beat of group 0 in a tile belongs to channel 2i and the i-th beat of group 1 to
channel 2i+1.

Example: C = 4, B = 1, lists of lengths 12 and 4 in group 0 and 4 and 4 in group 1. The beats may leave in
channel order 1, 3, 0, 2. The marker then has bits 8 to 11 equal to 1, 1, 0, 0 (east_data = 0x302, since bit
8 and bit 9 are set), and the receiver assigns the beats to channels 1, 3, 0 and 2.

Status packets
~~~~~~~~~~~~~~

A status request is answered through the lowest-priority east slot, so a status packet can appear between
any two other east beats, but it never changes the order of the others. One status packet can wait at a time.
The packet is formed seven cycles after its request wins the slot, and shows the sticky error bits and the
shape of that cycle. A packet is waiting until its request wins the slot, and in flight from then until it is
formed. Every error caused by a tile is recorded by the time that tile's done marker has left.

Inside a tile, a request is taken as soon as no earlier packet waits for its slot, and a second request waits
at the west port until the first has won its slot. The packet shows every error recorded before its request
was taken, and may show any error recorded up to the cycle in which it is formed. Those can be errors of a
later tile only if that tile started without a boundary.

At a tile boundary, a request waits in the west port's buffer, like a codebook beat, until the previous
tile's done marker has left and no earlier packet is waiting or in flight. Every beat behind it, an unknown
opcode too, then waits in the buffer until the packet has been formed. A status packet requested at a boundary therefore shows exactly the errors
of every earlier tile and of the configuration beats ahead of the request, and the shape in effect.

Status and clear
~~~~~~~~~~~~~~~~

A clear acts only at a tile boundary, once the previous tile's done marker has left and no status packet is
waiting or in flight. It removes the errors of every earlier tile and none of the next one. The outcomes where
a clear meets a status request or an error are fixed as follows.

==============================================  ===========================================================
Sequence                                        Outcome
==============================================  ===========================================================
status, then clear, at a boundary               the clear waits until the packet is formed, so the packet
                                                shows every error recorded before the clear
clear, then status, at a boundary               the packet shows only errors recorded after the clear, so
                                                none if no beat came between them
status inside a tile, clear at the next         the packet shows the bits of the cycle in which it is
boundary                                        formed, and errors that the tile records later are
                                                cleared without being reported
clear in the first beat after reset             acts at once and sets no error bit
two clears behind each other                    both act; the second finds the bits clear
clear behind a codebook or shape beat waiting   both wait for the previous tile and then act in stream
at the boundary                                 order
clear inside a tile                             dropped, and error bit 0 is set
error in the cycle of a clear                   cannot occur: at that cycle the previous tile is idle, no
                                                packet is in flight and the clear itself is the only beat
                                                taken, so no unit can record an error
==============================================  ===========================================================

To read every error of a tile and then clear, the sender puts opcode 3 and then opcode 4 after the tile's last
activation beat.

Error bits
~~~~~~~~~~

The error bits are sticky. They are read by opcode 3 and cleared by opcode 4 and by reset.

===  ===================  =====================================================================
Bit  Name                 Set when
===  ===================  =====================================================================
0    config_in_tile       an opcode 1, 2 or 4 arrives inside a tile (the beat is dropped)
1    unknown_opcode       a configuration beat has an opcode of 0 or 5 to 255
2    malformed_length     a length quad holds an n that is not a multiple of 4 in 4 to 64
3    list_count           a group's lists end early or have surplus words (see below)
4    bank_overflow        a group's lists for one block take more than 256 words
5    position_overflow    an entry with a nonzero code lies at position 64 or beyond
===  ===================  =====================================================================

Bits 0 and 1 are recorded when their beat leaves the west port's buffer, before the next beat is taken.

Stream errors
~~~~~~~~~~~~~

The block keeps parsing every stream, so that an error never hangs it, and the outcome of each error is
defined:

- A malformed length n is taken as 4 x min(16, max(1, ceil(n/4))). The list is parsed and computed with this
  length (for example n = 127 is taken as 64 and n = 0 as 4).
- The first activation beat of a block ends both groups' lists for that block. A list that is not complete
  by then, and every later list of the group, counts as missing. A missing list takes one issue cycle, adds
  zero to the partial sums and sets no bit 5. Error bit 3 is set.
- Entry beats of a group that arrive after the group's last list of the block is complete, and before the
  block's first activation beat, are dropped and error bit 3 is set.
- Words past the 256th of a group's block are dropped and error bit 4 is set. Every list that does not fit
  completely counts as missing, so an overflow also sets error bit 3. A surplus beat sets bit 3 only, also
  past the 256th word.
- Only an entry beat that starts after the group's last list is complete is surplus. If the last list ends in
  word 0 of a beat, word 1 of that beat is the ignored word. Every entry beat of a group that has no channels
  (group 1 when C = 1) is surplus.
- Entry beats that arrive between a block's first and 16th activation beats belong to the next block.
- An entry with a nonzero code at position 64 or beyond sets error bit 5. Its product still uses the position
  modulo 64.

Timing seen at the ports
------------------------

Read schedule
~~~~~~~~~~~~~

Let A be the edge at which the 16th activation beat of a block moves on the west port. Both groups read the
first quad of the block at edge A + 2. Each group then reads one quad per cycle, channel after channel:
a list of n entries (after forcing) takes n/4 reads and a missing list takes one read. A group with no
channels (group 1 when C = 1) reads nothing.

Entry beats sent among a block's activation beats can shift this schedule by one cycle. A group's loader
takes a beat only every second cycle, so an entry beat that follows one of its own group directly waits one
cycle in the west port's buffer, and west_ready drops behind it. If the 16th activation beat moves into the
buffer during that wait, it is taken one cycle after it moves, and the reads start at A + 3. Release 1.1
behaves the same way.

In the last block of a tile, the quad that holds a channel's last four entries needs an east slot. A group
asks for it two cycles after the read. If it does not get it, the group reads the same quad again three cycles
after the first read, and asks again, until it gets the slot. When both groups ask in the same cycle, the
group that did not receive the most recent sum-beat slot wins (status and marker slots do not count). Reset
counts group 1 as the group that received the most recent sum-beat slot, so group 0 wins a tie that comes
before any sum beat. A slot is also refused while the east queue has no room for the beat, which happens only
under east back-pressure.

Latency
~~~~~~~

A channel's sum beat is loaded into the east output register exactly 9 cycles after the edge at which its last
quad was read (the read that won the slot). With east_ready high and no earlier beat waiting, east_valid is high
with the beat from edge R + 9 and the beat moves at edge R + 10. The latency is the same for every channel.

A block's activation beats are taken only once the previous block's last quads have passed the gather, so
block b+1's first activation beat is taken a few cycles after the last read of block b. Up to two of its beats
can move earlier and wait in the west port's buffer.

Reset
-----

rst_n is sampled at every rising edge of clk. Let k be the first edge at which it is sampled low.

- A west beat that moves at edge k is dropped, together with all work in flight. An east beat that moves at
  edge k has left the block.
- west_ready and east_valid are low from edge k, for as long as rst_n is low, and until the reset pipeline
  has released the block. If m is the first edge at which rst_n is sampled high again, west_ready rises at
  edge m + 2, so a beat offered then moves at edge m + 3. east_valid stays low until new results are ready.
- While rst_n is low, and until west_ready rises, the sender may change or withdraw an offered beat.
- Reset clears every valid bit, counter, bank pointer and busy bit, the east queue, the pending status packet,
  the sticky error bits and the codebook, and sets the shape to C = 1 and B = 1. It leaves the activation
  window, the memories and other data registers as they are.

The minimum reset is rst_n low at one rising edge. A tile that was in progress is lost: some of its sum beats
may have left before edge k, and no marker follows them. After reset the sender starts again at a tile
boundary, with opcode 1 and opcode 2 if it needs a codebook and a shape other than the reset values.

Throughput
----------

The ideal time of a block is 16 cycles of window load plus the largest of

- each group's read cycles for the block (the sum of n/4 over its lists),
- the entry beats of the next block, both groups together, since the west port takes one beat per cycle,
- in the last block of a tile, C + ceil(C/120) east cycles.

The ideal time of a stream of tiles is the entry beats of its first block plus the sum of the ideal times of
its blocks. The block reaches at least 0.95 of that on a sustained workload of 3x3 convolution tiles (C = 64,
B = 9, about 75% zero weights) with the groups' entry beats alternating and east_ready high. The count of the
workload run starts at the edge at which its first west beat (the codebook beat) moves and ends at the edge at
which its last east beat moves.

Scan
----

In scan shift (scan_en high) every flip-flop is on one of eight chains from scan_in[i] to scan_out[i]. ASAP7's
scan flip-flop has an inverting output, so a chain may invert. In functional mode scan_en must be low, and
scan_out carries no meaning. The chains are inserted in the layout, so in the RTL scan_out is driven low.

Changes from release 1.1
------------------------

+----------------------------------------------------+------------------------------------------------------------+
| Release 1.1                                        | Release 1.2                                                |
+====================================================+============================================================+
| opcode 4 is unknown and sets error bit 1           | opcode 4 clears the error bits at a tile boundary and is   |
|                                                    | dropped with error bit 0 inside a tile                     |
+----------------------------------------------------+------------------------------------------------------------+
| a status request at a boundary is taken at once,   | it waits until the previous tile's done marker has left,   |
| so its packet shows the errors of every beat       | so the packet shows every error of that tile               |
| before the previous tile's last block and can miss |                                                            |
| those of that block                                |                                                            |
+----------------------------------------------------+------------------------------------------------------------+
| the beats behind a status request are taken at     | at a boundary they wait until the packet is formed, so the |
| once, so the packet can show their errors          | packet shows none of their errors                          |
+----------------------------------------------------+------------------------------------------------------------+
| the 16th activation beat of a tile's last block is | entry beats among those activation beats start the next    |
| always a boundary, so an opcode 1 or 2 behind      | tile, so an opcode 1, 2 or 4 behind them is dropped with   |
| entry beats sent among the activation beats takes  | error bit 0                                                |
| effect with the next block partly loaded           |                                                            |
+----------------------------------------------------+------------------------------------------------------------+

Ports, formats, the read schedule, the latency and the throughput are as in release 1.1.
