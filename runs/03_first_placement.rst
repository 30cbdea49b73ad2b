Run 03: first placement of the committed flow
=============================================

Commit 6e32b6f, ``make place`` from the synthesized netlist of run 01. Stage times: floorplan 18 s, power grid
95 s, scan swap 15 s, slices 2 s, global placement 74 s, scan stitch 15 s, repair and detailed placement 111 s.

.. image:: images/place_03.png
   :width: 640

The floorplan is 202.2 x 126.4 um (die) and 195.3 x 122.0 um (core, 23,830 um2), 1.6:1, at 47.1% utilization
(7,294 um2 of cells and 3,932 um2 of macros). The plan expected about 179 x 112 um, because it estimated 5,500
um2 of cells. Each pair of macros stands back to back: the western entry bank of a group has its pins to the
west in R0 and the eastern one is mirrored with its pins to the east, and likewise for the partial-sum columns,
so no pin side faces another macro and each keeps a 6.48 um keep-out. The 32 slices are horizontal strips of
60.5 x 2.7 um in the centre, pixel 0 at the north, each with 64 window and 8 lane registers placed FIRM
(2,304 in all). All 6,545 flip-flops became SDFH, and eight chains of 818 or 819 flip-flops were stitched by
location from scan_in on the west edge to scan_out on the east edge.

From ``build/dabih_spe/reports``::

    worst slack -7.1 ps, total negative slack -25.6 ps
    cells 57548, SLVT 12783 (22.2%)
    utilization 50.1%

    u_entry_ram.u_bank_g0_b1/ce_in (fakeram_256x64)                       863.00  870.05   -7.05
    gen_group[0].gen_lane[2].u_mac_lane.gen_pixel[2].product_q[15]_reg/D  875.57  881.03   -5.45
    gen_group[1].u_group_accumulator.gen_pixel[3].accumulator_q[8]_reg/D  889.77  892.77   -3.00

The worst path starts at the shape register (channels_minus_one), forms ceil(C/2) with an add, compares it with
the fetch's channel count and ends at the entry bank's chip enable, about 17 cells. The target (WNS no worse
than -47 ps) is met, but this path has no margin for the clock tree, so it was moved out of the RTL's critical
cycle (runs 04 and 05).

``scripts/check_floorplan.py`` passed on this database (pin sides, keep-outs, orientations, scan flip-flops,
eight chains, 2,304 slice registers, routing layers). ``signoff run --early`` on it passed lock, placement (taps),
sdc, constrained and exceptions in both modes and all corners.

Not run: clock tree, routing, hold.
