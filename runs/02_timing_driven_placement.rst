Run 02: placement with timing-driven global placement
=====================================================

No commit: the floorplan, power grid, scan swap, slice and placement scripts were still being written and
were run as they stood at the time. This record keeps what the run decided.

Global placement ran with ``-timing_driven -routability_driven``. It took 1,345 s, most of it in the placer's
virtual timing repairs, and left a worst slack of -267 ps. The worst path came from a register in the
accumulator's update stage through a chain of 13 BUFx2 cells that synthesis had built for a fan-out of 128.
Placement repair (repair_design, repair_timing, detailed placement) then brought it to::

    worst slack -8.3 ps, total negative slack -16.5 ps
    cells 57404, SLVT 12699 (22.1%)
    utilization 50.1%

What it decided: the global placement stage alone would take most of CI's 20 minutes, and repair recovers the
buffer chains anyway. A scratch comparison made while the flow was written (routability-driven only against
both modes, same netlist) ended at -7.1 ps against -29.1 ps after repair; that comparison was not kept as a
run. The committed flow places without the timing-driven mode (run 03).
