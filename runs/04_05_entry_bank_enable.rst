Runs 04 and 05: the entry bank enable path
==========================================

Run 03 ended at -7.1 ps on the path from the shape register into an entry bank's ce_in. Two RTL changes followed,
each rebuilt from synthesis with ``make place``.

Run 04 (commit 81c6815) registered the two groups' list counts with the shape, which removed the add from the
path. Synthesis counted 56,436 cells. Placed timing got worse, not better::

    worst slack -38.5 ps, total negative slack -106.1 ps
    u_entry_ram.u_bank_g0_b1/ce_in (fakeram_256x64)   863.00  901.50  -38.50

The path now started at the fetch's word_missing_q and ran through the resolution of the read stage (skip,
list end, next channel against the list count) into the read enable, about 25 cells. That logic is the fetch's
own and cannot lose more stages, but the chip enable does not need it: a read that is not valid is never taken
by the word register. Run 05 (commit f74c763) enables the bank in every cycle in which the fetch may read
(a block start, an issue hold, or a valid read in the read stage), all of them registers or short paths.

.. image:: images/place_05.png
   :width: 640

Run 05, 9 minutes from synthesis::

    cells 56397 (synthesis), 57184 (placed), SLVT 20.9%
    worst slack -6.6 ps, total negative slack -24.7 ps
    gen_group[1].u_group_accumulator.gen_pixel[2].update_q[7]_reg/D        878.30  883.77   -5.47
    gen_group[1].gen_lane[2].u_mac_lane.gen_pixel[3].product_q[14]_reg/D   890.34  893.72   -3.38

=====  ============================  =========  ==========  ================================
Run    RTL                           WNS (ps)   TNS (ps)    Worst endpoint
=====  ============================  =========  ==========  ================================
03     list counts from an add       -7.1       -25.6       entry bank ce_in
04     list counts registered        -38.5      -106.1      entry bank ce_in
05     bank enabled on every read    -6.6       -24.7       accumulator update, multipliers
=====  ============================  =========  ==========  ================================

The bank control paths no longer appear among the worst. What is left are the multipliers (centroid to
product) and the partial-sum update after the macro's 240 ps read, each a few picoseconds short, which is
within the 47 ps target and is left to repair after the clock tree. The bench, the four-state reset
simulation, coverage and mutants were run again on the changed RTL.

Not run: clock tree, routing, hold.
