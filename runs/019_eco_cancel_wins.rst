019: cancel wins, ECO on the bank's routed database
===================================================

The bank ECO revision ``crs_bank_eco`` is the base bank with cancel wins
(interface specification, section Cancel wins). The RTL change is
``eco/cancel_wins/rtl.patch``. A cancel at the head of the bank's request
queue holds off the walker's record read of its handle, and the engine's
completion of its handle, until the engine has taken it. It adds two
compares of eight bits and no flop. ``make bank-eco bank-eco-views`` applies
the patch to a copy, synthesizes it as the base is synthesized, and runs
``flow/bank/eco_cancel_wins.tcl`` on ``build/crs_bank/final/crs_bank.odb``.

Edges at the block's pins
-------------------------

Measured in simulation with one order in the block and every ready high.
``C`` is the cancel's transfer edge, ``M`` the trade's, ``T`` the first edge
in the release tick and ``R`` the release's transfer edge.

.. list-table::
   :header-rows: 1

   * - release
     - cancel accepted, base
     - cancel accepted, cancel wins
     - release at
   * - price (banks 0 and 7, buy and sell, levels 0, 5, 26 and 31)
     - ``C <= M + 1``
     - ``C <= M + 2``
     - ``M + 9``
   * - time (bank 0, six starting phases of the tick)
     - ``C <= R - 10``
     - ``C <= R - 9``
     - ``T + 20`` or ``T + 21``

The first form of the patch took the cancel ahead of the walker's read in
the engine. The second form, which holds the walker and the completion
instead, gave the same edges and is the one delivered, because each of its
two changes is one gate on one existing signal of the netlist. The base
bench passed all twelve runs of ``design.json`` on both forms, and the
patched bench (``make bank-eco-bench``, with ``eco/cancel_wins/bench.patch``)
passed all twelve on the second form, in 35 s. On the base RTL the patched
bench's latency run fails with 9 errors: 8 cancels at the same-cycle edge
(``M + 2`` or ``R - 9``, banks 0 and 7) that the base releases, and the count
of outcomes that follows from them. The bench tells the two revisions apart.

The netlist change
------------------

The routed netlist keeps only the registers' names. The script
``scripts/eco_anchors.py`` finds the nets that the change reads and rewires
by their function: it simulates every candidate net on 16,384 random register
states against the signal's definition, and writes the nets for the ECO
script. Two signals are read from such nets (the queue's valid and the
completion's handle), two are rewired (the walker's wish to read and the
engine's view that no completion waits), and the rest are read from the
registers' own outputs.

The first round gated the walker's wish to read, the net that computes it
whole. The layout met timing, but the equivalence check of the ECO netlist
with the patched RTL failed::

    NOT-EQUIVALENT: the designs differ at u_record_ram.u_macro.ce_in in frame 842

The engine reads one term of the wish on its own, where its other terms are
implied by its context, so its request gate never saw the hold, and the
walker waited for a cancel that the engine would not take. The search now
compares the wish only in states where its other terms hold, and finds
that term (``_07740_``), whose consumers all follow the change. The first
match had also come from 256 random states, in which a net missing the
wheel-room term matched by chance, so the states went to 16,384.

Timing pushed the compare off the selection: the first layout compared the
cancel's handle with the walker's selected handle, and missed setup by
412 ps at SS with RVT cells and the spares. The compare now runs from the
registers, against the current handle and each group's head, and a one-hot
choice from the registers picks one. The queue head's handle is selected
afresh from the queue's registers beside the queue's own, loaded select.

The spares (``flow/bank/spares.tcl``) stand at the centre of the head RAM's
readers. In the first layout the two on the head's opcode path took 85 and
101 ps, so the delivered edit uses none, and all 132 cells are new, in SLVT.

Results
-------

``make bank-eco`` (the ECO script took 185 s at four threads), with the
flow's extraction for the ECO and the sign-off command's for record 018 and
this run:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup WNS, func, SS
     - +47.6 ps
     - +42.7 ps
   * - setup WNS, func, SS, sign-off
     - +63.8 ps (record 018)
     - +55.6 ps
   * - setup WNS, func, FF
     - +67.3 ps
     - +67.3 ps
   * - hold WNS, func, SS and FF
     - +27.5 ps, +15.3 ps
     - +27.5 ps, +15.3 ps
   * - hold WNS, shift, SS and FF
     - +27.5 ps, +15.3 ps
     - +27.5 ps, +15.3 ps
   * - cells added, removed, resized, moved
     -
     - 132, 0, 0, 0 (1% of 30,012 is 300)
   * - clock nets changed, RAMs moved, new flops
     -
     - 0 of 650, 0 of 3, 0
   * - router and antenna violations
     - 0, 0
     - 0, 0

The worst setup path after the ECO runs from a queue entry through the new
compare to the head RAM's address (+42.7 ps). The cells add 16.9 um2 to the
bank.

The incremental global route had 128 gcell edges over the adjusted
capacity, all with free tracks, and the detailed route ended with no
violation. The router rewired 1,755 nets in all, the neighbours of the new
cells among them.

Equivalence
-----------

``make bank-eco-equivalence`` compares the ECO's netlist, with scan held off
as for the base, with the patched RTL, guided by the patched synthesis
(23,219 cells, 5,345 registers). It compared 258 outputs and 447 RAM pins
in 26 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

Sign-off
--------

``signoff run signoff/crs_bank_eco.toml --only frozen,equiv,slack,routing
--out build/signoff/crs_bank_eco-partial -j 4`` (about 8 minutes)::

    PASS  frozen       6 of 6 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 282 s
    PASS  routing      5 of 5 items passed, 360 s
    PASS  slack        36 of 36 items passed, 467 s
    figures: wire_length_um=2.348e+05 period_ns=0.952 setup_slack_ns=0.055568 hold_slack_ns=0.015026
    SIGNOFF PARTIAL crs_bank_eco (not signed off): 4 passed; not run: lock, design, bench, ...

frozen found 0 changes in ports, clock tree, placement, pins, pin order and
outline, with 132 cells added and none removed, resized or moved. equiv
proved 258 outputs, 5,346 registers and 447 RAM inputs equal to the patched
synthesis. The worst setup path at SS runs from
``u_completions.read_pointer[2]`` to the head RAM's ``addr_in[3]``
(+55.6 ps), and the worst hold is +15.0 ps at FF, as in the base. The first
try of frozen failed to run, because the sign-off tools cannot read the
router's database format (schema 0.139 against 0.129); the table now starts
from the base's DEF.

Not run or open
---------------

- The other sign-off checks of the bank ECO revision (bench, gatesim,
  coverage, mutants, structure, electrical, clocks, antenna, ir, power,
  drc, lvs and the rest) were not run.
- The top ECO revision's build was not run against these views.
