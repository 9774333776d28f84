.. ===========================================================================
.. tamarin_frd_handoff.rst : read-back of the hand-off views of run s23
.. ===========================================================================

==========================================
tamarin_frd hand-off: read-back of run s23
==========================================

``make handoff`` and ``make handoff-check`` ran at 1461693 on the databases
of run s23 (``make signoff`` from an empty build folder at 1461693, both
levels SIGNOFF PASS), after the top's sign-off had ended. The views were
written into build/handoff/ and are not committed. The check's summary file
(build/handoff/READBACK.txt, 184 lines) gave 37 verdicts, all PASS. Its
file lines and one line of each kind of session are quoted below.

::

    Tolerances: netlist 0.005 ns, lane view 0.2 ns, chip view 0.05 ns
    files  PASS manifest lists 38 files, 38 expected
    files  PASS 15 of 15 copies equal their sources
    files  PASS 41 of 41 sources equal the files that sign-off read
    files  PASS verilog/frd_lane.v equals sign-off's layout/final.v
    files  PASS verilog/frd_lane.pg.v equals sign-off's layout/final.pg.v
    files  PASS verilog/tamarin_frd.v equals sign-off's layout/final.v
    files  PASS verilog/tamarin_frd.pg.v equals sign-off's layout/final.pg.v
    files  PASS gds/frd_lane.gds top cells ['frd_lane']
    files  PASS gds/frd_lane.gds outline (0.0, 0.0, 953.28, 956.34), die area (0.0, 0.0, 953.28, 956.34)
    files  PASS gds/frd_lane.gds: 214 pin names, 214 ports in the netlist
    files  PASS lef/frd_lane.lef macros ['frd_lane']
    files  PASS lef/frd_lane.lef outline (0.0, 0.0, 953.28, 956.34), die area (0.0, 0.0, 953.28, 956.34)
    files  PASS lef/frd_lane.lef: 214 pin names, 214 ports in the netlist
    files  PASS gds/tamarin_frd.gds top cells ['tamarin_frd']
    files  PASS gds/tamarin_frd.gds outline (0.0, 0.0, 2737.0, 2931.0), die area (0.0, 0.0, 2737.0, 2931.0)
    files  PASS gds/tamarin_frd.gds: 68 pin names, 68 ports in the netlist
    files  PASS lef/tamarin_frd.lef macros ['tamarin_frd']
    files  PASS lef/tamarin_frd.lef outline (0.0, 0.0, 2737.0, 2931.0), die area (0.0, 0.0, 2737.0, 2931.0)
    files  PASS lef/tamarin_frd.lef: 68 pin names, 68 ports in the netlist
    files  verdict PASS
    ...
    frd_lane      func_a slow parasitics: 0 loaded drivers without annotation, 64 listed
    frd_lane      func_a slow 5974 paths, largest difference +0.0000 ns (limit 0.005)
    frd_lane      func_a slow 0 worst paths here have an endpoint and startpoint that sign-off did not list
    frd_lane      func_a slow verdict PASS
    frd_lane.lib  func_a slow parasitics: 0 loaded drivers without annotation, 141 listed
    frd_lane.lib  func_a slow 7153 paths off the lane pins, largest difference -0.0991 ns (limit 0.200)
    frd_lane.lib  func_a slow 965 paths through lane pins, largest difference -0.1732 ns (limit 0.200)
    frd_lane.lib  func_a slow 7 worst paths here have an endpoint and startpoint that sign-off did not list
    frd_lane.lib  func_a slow verdict PASS
    tamarin_frd   func_a slow parasitics: 0 loaded drivers without annotation, 141 listed
    tamarin_frd   func_a slow 7153 paths off the lane pins, largest difference +0.0000 ns (limit 0.005)
    tamarin_frd   func_a slow 965 paths through lane pins, largest difference +0.0000 ns (limit 0.005)
    tamarin_frd   func_a slow 0 worst paths here have an endpoint and startpoint that sign-off did not list
    tamarin_frd   func_a slow verdict PASS
    tamarin_frd.lib func_a slow 112 port slacks, view +0.035 ns from the netlist at most (limit 0.050)
    tamarin_frd.lib func_a slow view with derates -0.384 to +0.820 ns from sign-off, not judged
    tamarin_frd.lib func_a slow sign-off ports without a clocked path in the netlist, not compared: rst_n
    tamarin_frd.lib func_a slow verdict PASS
    tamarin_frd.lib shift  slow 112 port slacks, view +0.035 ns from the netlist at most (limit 0.050)
    tamarin_frd.lib shift  slow view with derates -0.047 to +0.597 ns from sign-off, not judged
    tamarin_frd.lib shift  slow sign-off ports without a clocked path in the netlist, not compared: rst_n
    tamarin_frd.lib shift  slow verdict PASS

The largest differences over all sessions: the netlists with sign-off's
parasitics gave sign-off's slack on every path (+0.0000 ns, limit 0.005);
the lane's Liberty against the chip's paths through the lane pins differed
by at most 0.173 ns (limit 0.2, func_a and func_b slow); the chip's Liberty
against its netlist's port slacks by at most 0.035 ns (limit 0.05). rst_n
has no clocked path in the chip's netlist in any mode (its budget is a
set_max_delay) and is not compared. The lines "view with derates ... not
judged" compare the chip's view under the sign-off derates with sign-off's
own slack; they are printed for information and do not count.
