CI placement checks on the real netlist
=======================================

``make ci-place`` runs the flow through global placement (scan insertion, placement without its
timing and routability passes, chain stitching) and then judges the placed scan netlist. It fails on
an unconstrained endpoint in the functional mode, on any other ``check_setup`` finding in either
mode, on a constraint that matches nothing in either SDC, on a macro that is not FIRM, lies off the
manufacturing grid or outside the core or overlaps another, and on an unconnected supply pin. It
writes ``build/flow/ci_place.odb`` for the checks that follow it in CI.

In the shift mode unconstrained endpoints are not judged. OpenSTA passes no clock edge through a
clock gate whose SE is held at 1, so every gated register is unclocked there (7,041 endpoints,
``scan_out`` included). Sign-off times that mode itself.

Good run
--------

On the RTL with ``ENGINES`` = 1 the target passed in 12.4 minutes from a clean build folder, with
synthesis taking most of it::

    CI PASS func unconstrained_endpoints
    CI PASS func check_setup
    CI PASS macros
    CI PASS supply_pins
    CI PASS shift check_setup
    CI PASS constraints all match

The floorplan and scan check of the project passed all ten items on the same database, among them
``utilization 47.4% (cells 9524 um2, macros 3745 um2, core 27982 um2)``.

Each check on a bad input
-------------------------

Each input below was damaged by hand in a copy of the build folder, and the target was run on it
with ``-o`` on the power-grid database so that make kept the damaged copy.

- Constraints that match nothing: ``set_false_path -to [get_ports xbar_confg*]`` was added to the
  functional SDC. The log shows ``[WARNING STA-0366] port 'xbar_confg*' not found.`` and the target
  ends with ``CI FAIL constraints that match nothing``.
- Unconstrained endpoints: both output delays of ``xbar_outputs`` were removed from the functional
  SDC. Result: ``CI FAIL func unconstrained_endpoints: 193 endpoints``.
- Macros: bank 1's macro was moved to 4 um right of bank 0's origin. Result:
  ``CI FAIL macros: 1 macro faults`` with ``g_bank\[0\].u_bank.u_ram.u_macro overlaps
  g_bank\[1\].u_bank.u_ram.u_macro``.
- Supply pins: the global connection rules were deleted and one flop's VDD pin disconnected.
  Result: ``CI FAIL supply_pins: 13142 unconnected supply pins``.

Every damaged run exited with status 2, and each failed only on its own check. The supply case
counts 13,142 pins because the scan flops that replace the plain ones get no supply without the
rules.

Unchecked
---------

- Shift-mode unconstrained endpoints, as above.
- A macro off the manufacturing grid or outside the core was not tried separately; the same loop
  finds the overlap.
