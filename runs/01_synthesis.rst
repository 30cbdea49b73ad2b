Run 01: first synthesis at full size
====================================

Commit 6779146, ``make synth``. Yosys read the whole RTL with read_slang and mapped it flat to ASAP7 LVT, RVT and
SLVT cells at the SS corner, with DFFHQx4 kept out so that every flip-flop can later be swapped for a scan
flip-flop. The run took 204 s.

From ``build/dabih_spe/reports/synth_stat.txt``::

    cells                     56691
    logic cells               51310
    buffers                    5379
    flip-flops                 6545
    clock gates                  62
    macros                        8
    standard cell area um2     7294.4
    SLVT cells                12573  22.2%

The plan expected about 48,000 cells and 5,500 um2 of cells. We have 51,310 logic cells without buffers, which
is the nearest of the lane counts that the design can build: LANES is fixed at 4, because a quad carries four
entries and each issue is served by one read of one word, so the counts for 3 and 6 lanes were not measured
(design review row S4). The 33% higher cell area comes mostly from the window gathers (about 14,000 cells) and
the eight-beat east queue with its read multiplexer. The sign-off limit of 100,000 cells is met with room.

OpenSTA on the synthesized netlist (ideal clock, no wires) gave +51.7 ps of setup slack at SS, on the path from
a partial-sum macro's read data through the 32-bit update add. The index copies had 490 ps to spare, the
running-index loop 343 ps and the gather 480 ps.

An earlier synthesis of an older RTL snapshot counted 69,984 cells. The datapath's gather was then rewritten
from a mux tree into a decoded AND-OR select, which the rough mapping put at about half the cells.

Not run here: equivalence and the size check of sign-off, which need the final netlist.
