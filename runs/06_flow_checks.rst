Run 06: checks in the flow, and the supply pins of repair buffers
================================================================

The flow now stops on three faults that the tools report only as warnings or not at all:

- a constraint that matches nothing: the stage runner in the Makefile fails any stage whose log has an
  OpenSTA warning of an object not found or of no valid objects,
- an unconstrained endpoint, missing clock or loop: global placement stops when ``check_setup`` returns 0,
- a supply pin on no net: placement repair lists every power and ground pin that is not connected and stops.

An illegal macro stops ``check_placement`` at the end of placement repair, and the macro script stops when it
finds other than four macros of a kind. The floorplan check (``scripts/check_floorplan.py``) holds orientations,
keep-outs and pin sides, and failed as intended on a copy of the database with one partial-sum macro mirrored.

Each check was seen to fail:

- A scratch copy with ``set_false_path -from [get_ports no_such_port]`` added to the flow constraints stopped
  in synthesis timing (265 s)::

      [WARNING STA-0366] port 'no_such_port' not found.
      [WARNING STA-0471] no valid objects specified for -from.
      synth: failed after 265 s, see build/dabih_spe/logs/synth.log

- The supply check failed on the real design at its first run::

      Error: repair_place.tcl, 133 1298 supply pins on no net, for example rebuffer559/VDD rebuffer559/VSS ...
      place: failed after 111 s

  repair_design and repair_timing add buffers after the stage's only global_connect, so the placed databases
  of runs 03 to 05 had 649 repair buffers without supply connections. Timing did not see it. A global_connect
  now runs before the check, and the same placement then passed with the same timing (WNS -6.6 ps, TNS
  -24.7 ps, 57,184 cells) in 152 s.

- A scratch copy whose flow constraints leave out west_ready's output delay stopped in global placement::

      Warning: There is 1 unconstrained endpoint.
        west_ready
      Error: global_place.tcl, 15 check_setup found endpoints or clocks that the flow constraints leave open
      gpl: failed after 71 s
