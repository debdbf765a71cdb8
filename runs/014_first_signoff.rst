014: first whole sign-off run
=============================

The whole sign-off run, ``signoff run signoff/crs.toml --record``, on the
routed layout that ``make gds`` built from commit ``06ed21b`` (the layout of
run 013's flow with the netlist of that commit). It ran in a separate
checkout, so the lock comparison did not run there (``n/a``); every other
check ran, in both modes (func and shift) at the SS, TT and FF corners. It
took 70 minutes at the command's default core count. Verdict: FAIL.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - note
   * - design, bench, coverage, gatesim, size, equiv, rtl, structure
     - pass
     - gate simulation of the synthesized and the routed netlist, from three
       random starts and from all ones, for all 11 runs
   * - placement, macros, grid, routing, lvs, corners, parasitics
     - pass
     - 0 of 128,292 signal nets open, 0 router violations, no net above M7
   * - slack
     - pass, 36 of 36
     - worst setup +22.7 ps (SS, ``u_xbar.u_wheel.u_dispatch.position[1]`` to
       ``second_due``); worst hold +4.7 ps (FF, ``req_data[91]`` to
       ``u_ingress.skid_data[91]``)
   * - clocks
     - pass, 16 of 16
     - port skew of ``clk`` 10.0 ps at SS (at most 47.6); clock pin slew
       26.5 ps at TT (at most 60)
   * - power, ir
     - pass
     - 115.6 mW at TT on ``+test=workload``; drop 0.99% on VDD and VSS
   * - crossings
     - fail
     - 88 crossings without an entry (both resets into their synchronizers,
       the register handshake and the words that it qualifies)
   * - sdc
     - fail
     - the scan ports had no functional-mode budget
   * - electrical
     - fail
     - 9 pins over the slow corner's 0.32 ns slew limit, all on one net of
       rebuffers from timing repair (worst ``rebuffer15498/A``, 0.353 ns)
   * - drc
     - fail
     - 2,379 markers of four rules, all on the power grid's stacked vias
       (below)
   * - mutants
     - fail
     - 23 of 30 caught (26 needed); control draw 18 of 20
   * - goals
     - open
     - ``requests_per_cycle`` 0.564 against 1.0, listed in ``signoff/pending``

DRC
---

.. list-table::
   :header-rows: 1

   * - rule
     - markers
   * - V6.S.1-2-3, V6 spacing 45 nm
     - 2,068
   * - M7.W.2, M7 at most 640 nm across
     - 152
   * - M6.W.2, M6 at most 640 nm across
     - 124
   * - V7.M7.EN.1, V7 enclosure by M7
     - 35

The grid joined the M5 straps to the M8 straps, and the M6 straps to the M9
straps, by via stacks. A stack leaves a landing pad on each layer between,
as wide as the 1.6 um top strap, which breaks the width limit of M6 and M7,
and the generator placed the stack's V6 cuts 34 nm apart whatever cut pitch
the connection gave. No marker lay on signal wiring.

What changed
------------

- ``flow/pdn.tcl``: M7 gets straps of its own (0.544 um, the widest that
  its width table allows, on a 10 um pitch), and each layer from M5 up joins
  only the next one: V6 and V7 arrays on a 78 nm pitch, V8 on 114 nm. No
  stack crosses a layer any more.
- ``flow/repair.tcl`` and ``flow/global_route.tcl``: the electrical repair
  keeps 15% below the slew limit and 10% below the capacitance limit, and
  runs again behind the setup repair, which strung the rebuffers. The
  flow's extraction had read those pins under the limit.
- ``signoff/crs.toml``: the crossings get entries (two synchronizer
  entries, the resets, the register data qualified by the handshake), and
  the scan ports a functional budget. A ``--only crossings`` run on the same
  layout then passed, 8 of 8 items.

The figures of this run stand in ``runs/signoff.csv`` until a later whole
run replaces them.
