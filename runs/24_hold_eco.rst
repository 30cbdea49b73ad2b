Run 24: hold on the extracted wires in the timing ECO
====================================================

Date 2026-12-23, on the routed database of run 23 (``5_route.odb`` and its extraction ``eco_before.spef``),
with flow/eco.tcl as committed in 1c868e7. Only the ECO stage was run, into a scratch folder.

Release 1.0 signed off with +0.9 ps of hold at FF, on the write data of partial-sum macro g0_h1. The ECO repairs
hold with a 5 ps margin, so this endpoint should not have been left under it. Its log shows that the repair did
see it, and then reported it as repaired::

    [INFO RSZ-0046] Found 9 endpoints with hold violations.
    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |   0.999 |   0.000 | u_psum_ram.u_psum_g0_h1/wdata_in[0]
        final |       0 |       4 |            0 |    +0.0% |   5.515 |   0.000 | u_west_port.skid_data[124]_reg/D

A comparison of the databases before and after the ECO showed the path unchanged: the flip-flop
``gen_group[0].u_group_accumulator.gen_pixel[2].update_q[0]_reg`` drives the inverter ``_060902_``, which
drives the macro pin, with no cell added or resized. We repeated the hold repair on run 23's final database
and extraction. It found the endpoint at +0.9 ps, inserted nothing, and then timed the same path at +13.1 ps,
because the delays of the flip-flop and the inverter had risen from 51.1 and 29.2 ps to 58.9 and 37.7 ps. The
repair tries a net, gives up, and leaves that net with estimated parasitics, which read slower than the
extracted ones here. The repair's own figures are then too good for such nets.

The fix reads the extraction again after the hold repair, and puts a delay cell (HB1xp67, placed at the pin and
then legalized) in front of each endpoint that is still under 5 ps at SS or FF. The extraction is out of date
for the 102 nets that the slew repair split, which OpenSTA reports as pins not connected to their nets
(STA-1651), so the list can hold an endpoint that is not really under the margin. A spare delay cell on a
hold path costs little, and the extraction after the ECO route, like sign-off, judges the result.

::

    hold below 5 ps after the repair: u_psum_ram.u_psum_g0_h1/wdata_in[0] 1.0 ps
    hold below 5 ps after the repair: u_west_port.skid_data[6]_reg/D 3.5 ps
    delay cells on extracted hold: 2
    routing markers after the ECO: 0
    SS setup worst 5.6 ps, total 0.0 ps; hold worst 14.3 ps
    FF setup worst 197.5 ps, total 0.0 ps; hold worst 5.3 ps

=============================  ==================  ==================
ECO summary (extracted)        Run 23              Run 24
=============================  ==================  ==================
Setup, SS                      +5.7 ps             +5.6 ps
Hold, SS                       +14.2 ps            +14.3 ps
Hold, FF                       +0.9 ps             +5.3 ps
ECO cells                      208                 210
Router markers after the ECO   0                   0
Stage time (8 threads)         662 s               808 s
=============================  ==================  ==================

Sign-off was not run on this scratch database. The release run that follows (run 25) rebuilds the block with
this ECO from a fresh clone and signs it off.
