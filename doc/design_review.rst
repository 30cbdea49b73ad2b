Design review
=============

The plan was reviewed before the RTL was written, by reading it against the requirements and working
concrete cases through it. A second reading of the plan added four cases (S1 to S4). Each finding below has the
case that fails, its severity, what was done, and the bench run or flow run that covers it. Bench runs are the
plusargs entries of design.json (``+test=NAME``).

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - C = 4, B = 2, every list of the last block n = 4. Channels 0 and 1 finish together, one wins the east
       slot, and the loser's next channel overwrites its accumulator, so a sum is lost. Back-pressure of a few
       cycles does the same.
     - serious
     - East slots are granted at the issue stage. A refused group drops the quad and reads it again at R+3,
       and a slot is granted only while the queue has room for every granted beat in flight.
     - backpressure (n = 4 last blocks in both groups, east_ready bursts), mixed
   * - R2
     - B = 1, two tiles back to back. Block 0 of the second tile maps to the bank that the first tile is still
       reading, so unread lists are overwritten or load and compute serialize.
     - serious
     - A bank pointer per group toggles at every block, carries across tiles and is cleared by reset, with a
       busy bit per bank.
     - limits (back-to-back B = 1 and B = 3 tiles), workload (B = 9)
   * - R3
     - C = 4, B = 1, lengths 12, 4 and 4, 4 leave as channels 1, 3, 0, 2, and swapping the first two lengths
       gives 0, 2, 1, 3. The beats look alike.
     - serious
     - Ascending channel order within a group, and a done marker with the group of every sum beat.
     - limits (the 12, 4 / 4, 4 case and its swap); every run assigns beats from the marker alone
   * - R4
     - C = 2, B = 2, a status request between block 0 and block 1. It waits for the tile, the tile waits for
       block 1, and block 1 waits behind the request, so west_ready stays low for ever.
     - serious
     - Status is answered at once through the lowest-priority east slot. Codebook and shape beats are taken
       only at a tile boundary, and dropped with a sticky error inside a tile.
     - errors, backpressure, mixed (status requests in mid-tile, configuration inside a tile)
   * - R5
     - rst_n falls before edge k. With only a registered reset, west_ready stays high through edges k and
       k+1 and two accepted beats are lost, although no port may accept a transfer in reset.
     - serious
     - west_ready, east_valid and the queue pop sample the raw rst_n. A beat at the first edge that sees
       reset is dropped, and the ports stay closed until two edges after release. The minimum reset is one
       cycle.
     - resets (rows R5a to R5e), errors, mixed
   * - R5a
     - rst_n falls in mid-traffic: while entries load, while a window loads, while a middle block computes,
       while sums leave, or while a codebook beat waits at a tile boundary. A beat that moves at the first
       reset edge, or a sum still in the pipeline, must not reach the next tile.
     - serious
     - The west buffer and the east output register sample the raw rst_n, and reset clears every valid bit,
       the east queue and the pending status packet.
     - resets: resets with work in flight, with a west beat moving at the first reset edge and with a sum
       beat leaving at it; mixed (resets at random points)
   * - R5b
     - A beat is offered in the first cycle after reset ends, with east_ready high. It must not move before
       edge m + 3, and the tile that it starts must come out right.
     - serious
     - west_ready rises at edge m + 2, as in R5.
     - resets and errors (after every reset the next beat is offered from the release edge), mixed
   * - R5c
     - A reset of the minimum length (one edge) from an arbitrary start state. A register that reset does not
       clear, or that the clock gates hold, would show in the outputs or in the sums.
     - serious
     - Reset is ORed into the clock-gate enables of the registers that it clears (m3). Data registers and
       memories are not reset, so no output may depend on their start values.
     - resets with ``+reset_cycles=1`` and random values in every register and memory at the start
       (``+verilator+rand+reset+2``, seeds 1001, 1002 and 1003); tests/fourstate/run.sh from an all-X start
       at 1 and 4 edges (control outputs known from the first reset edge, and one tile's sums on the RTL)
   * - R5d
     - Resets back to back: a second reset one, two or three edges after the first ends, while the reset
       pipeline is still releasing the block. With three edges it meets the first edge at which a beat can
       move.
     - serious
     - The port-open terms AND the raw rst_n with both reset pipeline stages, so each reset closes the ports
       again from its first edge.
     - resets (three one-edge resets one edge apart, and pairs two and three edges apart, with a beat offered
       from the first release on; a pair six edges apart with beats taken in between)
   * - R5e
     - The requirements ask for each reset alone and together, and in each cycle of a transfer between
       clocks.
     - minor
     - None needed: the block has one clock and one reset (rst_n), so there is no second reset and no
       crossing.
     - none
   * - R6
     - Fillers and the one-quad minimum cost issue cycles beyond the nonzero count, an n = 4 last block needs
       one east cycle a channel, and a block's first read must wait for its window. The throughput row did not
       match what the design can do.
     - serious
     - The ideal of a block is 16 plus the largest of the read cycles over coded entries, the next block's
       entry beats, and C + ceil(C/120) in a last block. The first read follows the 16th activation beat at
       A + 2.
     - workload: FIGURE ideal_cycles and cycles (0.973); the ratio against nonzero weights alone is printed
       for information
   * - R7
     - Two entry banks side by side, both with pins east, put the western bank's pins against the eastern
       bank, and the partial-sum macros in two columns do the same, with no room for hold buffers.
     - serious
     - Every macro keeps a 6 um channel on its pin side, and no pin side faces another macro.
     - scripts/check_floorplan.py in CI, and the placement picture in the run record
   * - R8
     - Sign-off adds the specified macro power to the macro's own Liberty power, which already counts about
       2.9 mW a clock pin, so the macros would count about 57 mW instead of 22 mW.
     - serious
     - A run-time copy of each macro view without power tables, so that IR analysis carries exactly 2.5 mW
       and 3 mW, with feed points on M9 at an assumed bump pitch.
     - run 10 counted 57.5 mW for the macros, this failing case. Since run 18 sign-off reads the copies
       (flow/macro_timing_view.py) and counts 22.1 mW; run 20 passes with VDD 1.17% and VSS 1.47%.

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - m1
     - A registered east_ready halves the east rate.
     - minor
     - east_ready drives the output register's enable and the queue pop directly.
     - workload (one beat a cycle, latency spread 0)
   * - m2
     - The logic budget of a stage was optimistic once scan flip-flops are counted.
     - minor
     - About 720 ps of logic a stage and 600 ps into a clock-gate enable.
     - run 10 missed setup at SS by 21.7 ps on the entry bank address; run 20 meets it with +5.7 ps
   * - m3
     - Load a codebook, pulse rst_n, run a tile without reloading: a codebook behind a closed clock gate is
       not cleared.
     - minor
     - The reset is ORed into the gate enables of registers that it clears.
     - resets (a tile after reset without a codebook gives zero sums)
   * - m4
     - With scan_en held in the flow's constraints, shift paths get no hold repair.
     - minor
     - The flow's constraints leave scan_en free, and only the sign-off modes hold it.
     - run 25, hold in shift mode: +14.3 ps at SS and +5.8 ps at FF (met)
   * - m5
     - The latency could not be measured at the ports.
     - minor
     - The first read of a block follows its 16th activation beat at A + 2, one read a cycle.
     - workload (FIGURE latency_cycles 9, spread 0; the run fails if it measures no channel)
   * - m6
     - east_type is unknown after reset.
     - minor
     - east_type is driven low whenever east_valid is low.
     - every bench run checks it; tests/fourstate/run.sh (Icarus, all-X start) on the RTL, and in runs 10 and 19 on
       the final netlist with the control outputs only
   * - m7
     - Coded entries whose runs pass position 63 wrap and add wrong products with no flag.
     - minor
     - Sticky error bit 5 for a nonzero code at position 64 or beyond.
     - errors
   * - m8
     - Channel A leaves the running index at 9. Channel B's first lanes must gather positions 0 and 3, not 9
       and 12.
     - minor
     - Lane index ((first ? 0 : base) + p_l - 1) mod 64.
     - limits (a list ending at position 63 followed by one starting at 0), random

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - C = 256 needs one source bit a sum beat, 256 bits, but an east packet has 128, so a single marker
       cannot assign the beats.
     - serious
     - The marker is ceil(C/120) packets, each with a 4-bit kind, a 4-bit part number and 120 source bits.
       The last-block term of the ideal is C + ceil(C/120).
     - limits (C = 256, three marker parts), backpressure (C = 130)
   * - S2
     - C = 2, B = 1, a length of 127 forced to 64 while the real list has four entries. A loader that waits
       for the full list never ends the tile, and one that goes on takes the next tile's words.
     - serious
     - The first activation beat of a block ends both groups' lists. Missing lists count as zero, surplus
       beats are dropped, and error bit 3 is set. The forced length is 4 x min(16, max(1, ceil(n/4))).
     - errors
   * - S3
     - Reset in mid-tile leaves the shape undefined, so a tile after reset, or a beat in the first cycle
       after release, has no defined outcome.
     - minor
     - Reset sets C = 1 and B = 1, and the reference model does the same.
     - resets (a C = 1, B = 1 tile after reset without a shape beat)
   * - S4
     - With LANES = 6 a quad-per-read fetch cannot feed six lanes, and LANES = 3 needs two issues a quad, so
       the parameter cannot be changed from 4 without a new fetch.
     - minor
     - LANES is fixed at 4, and the RTL rejects other values. The cell count is reported for LANES = 4 only.
     - synthesis (run records)

Release 1.2
-----------

Opcode 4 (clear) was worked through the RTL of release 1.1 before the change was written, case by case. Three
faults of release 1.1 came out of that reading (E1 to E3), and the cases of the change itself are C1 to C8. The
bench runs ``clear`` and ``boundary`` belong to release 1.2's bench (``tests/cases/eco1``). E1 and E3 were
also run on the RTL of release 1.1, where they fail as the failing case says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - C = 1, B = 1, a status request directly behind the tile's last activation beat. The packet reads the
       bits near A + 8, before the last block computes, so bit 5 of its last quad (set near A + 21) is missing,
       and a clear behind the request erases it unreported. On release 1.1 the bench reads 000010 where
       100000 is due.
     - serious
     - At a boundary a status request waits, like opcodes 1 and 2, until the previous tile's done marker has
       left.
     - clear (first stream, with east_ready high and in bursts)
   * - E2
     - Status then clear with no tile pending: the clear acts two or three edges after the request wins its
       slot and the packet, formed at t + 7, is empty. Clear then status then an entry beat with n = 3: the
       packet shows bit 2 of a beat sent after the request.
     - serious
     - At a boundary every beat behind a status request waits in the west port's buffer until the packet
       has left the east port's slot stages (a term of the slot stages, no new register).
     - boundary (last stream), clear (status, clear, status for each error class)
   * - E3
     - Entry beats of the next tile sent among the last block's activation beats belong to that tile, but
       the 16th activation beat still declares a boundary, so a clear behind it erases their errors and an
       opcode 2 changes the list counts of a partly loaded block. On release 1.1 the bench reads C - 1 = 5
       where 3 is due.
     - serious
     - At a tile end the block stays inside a tile while either entry loader holds words of the next block.
       A surplus beat of a group without lists holds no words, so the interface says that its outcome there
       depends on the cycle.
     - boundary (first stream, C = 4, B = 2, with opcodes 2 and 4 behind it)
   * - E4
     - Found by the bench of E3: C = 1, two group 0 entry beats directly ahead of the 16th activation beat.
       The second waits for its loader, the 16th beat moves into the west port's buffer, and the sum beat is
       loaded 10 cycles after its scheduled read. Release 1.1 behaves the same way.
     - minor
     - No change of the design. The interface states the shift to A + 3 under Read schedule.
     - boundary (C = 1 stream)
   * - C1
     - Status then clear at a boundary.
     - serious
     - The clear waits until the packet is formed, so the packet shows every error before the clear.
     - clear (status, clear, status after each error class)
   * - C2
     - Clear then status at a boundary.
     - serious
     - The request is taken after the clear, so the packet shows only later errors, none if no beat came
       between them.
     - clear
   * - C3
     - Status inside a tile, clear at the next boundary.
     - minor
     - The packet shows the bits of the cycle in which it is formed, and the interface tells the sender to
       put opcode 3 and opcode 4 after the tile.
     - clear (tile with all six bits and a status inside it)
   * - C4
     - Clear in the first beat after reset.
     - minor
     - It acts at once and sets no bit.
     - clear (mid-run reset)
   * - C5
     - Two and three clears behind each other.
     - minor
     - Each acts, and the later ones find the bits clear.
     - clear
   * - C6
     - Clear behind a codebook beat that waits at the boundary behind 40 sum beats.
     - minor
     - Both wait for the previous tile and act in stream order.
     - clear
   * - C7
     - Clear inside a tile, among entry beats, between blocks and among activation beats.
     - minor
     - Dropped, and error bit 0 is set.
     - clear
   * - C8
     - An error in the cycle of a clear.
     - minor
     - Cannot occur: the previous tile is idle, no packet is in flight and the clear is the only beat taken.
       The RTL keeps an error of that cycle set.
     - reasoning only; no bench case can make both happen

Not changed
-----------

The sign-off limit ``cells = 100000`` is twice the planned 50,000 cells. It stays, because it is a ceiling on
the synthesized netlist, and synthesis settings alone move the count by half. The README reports the count
beside the planned size.
