020: close cutoff by ECO on the routed top
==========================================

The close cutoff adds ``CONTROL`` bit 0 and reject code 10 for
market-on-close adds, as the interface specification states in its section
Close cutoff. It went in as a script on the base top's final database of
commit ``d932af6``, the one with the stronger scan enable tree, with the
eight banks on the views of the cancel wins revision (``make eco-layout``,
50 s at four threads). The RTL change is a patch on a copy, applied after the
cancel wins patch.

Change
------

The new ``CONTROL`` flop is an ``SDFHx1`` beside the register file's
registers. It decodes address ``0x0004`` in ``EXECUTE`` from the held
address, and bit 0 of the read data ORs in its value. The ingress gates
kind 2 with the opcode and the flop, and the reject code takes 10 when codes
1 to 3 do not apply.

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - cells added (15 gates, the far-branch buffer and the flop)
     - 17
   * - ingress spares put to use, of 8
     - 7
   * - cells removed (the OR of the two code bits, the tie cell of code bit 3)
     - 2
   * - cells resized
     - 0
   * - cells moved, against 1% of 49,674 cells besides fill (496)
     - 0
   * - nets routed again
     - 56

The flop hangs on the clock leaf ``clknet_leaf_143_clk`` and the scan enable
leaf ``scan_enable_0_522``. It is flop 320 of 1,728 on chain 27, between
``u_regfile.cancels[14]`` and ``u_regfile.rejects[9]``, so chain 27 has one
flop and one inversion more than in the base stitch record. Apart from that
sink, the 1,308 clock nets keep their drivers, places and sinks, and the 4
wheel RAMs and 8 banks keep their places.

First attempt
-------------

The cutoff first went into code bit 1 in front of the gate that ORs the two
code bits, which dispatch and the reject flag read. Code bit 0 then passed an
inverter and the spare AO21 on its way there, on the path from the request
register to the dispatch targets:

.. code-block:: text

   Startpoint: u_ingress.input_data[126]$_DFFE_PP_
   Endpoint: u_ingress.decode_target[4]$_SDFFE_PP0P_
    108.5 1050.2 ^ _34741_/Y (AO221x1_ASAP7_75t_R)
     35.8 1086.0 v spare_ingress_5/Y (INVx1_ASAP7_75t_R)
     45.0 1130.9 v spare_ingress_6/Y (AO21x1_ASAP7_75t_R)
     52.9 1183.8 v _34742_/Y (OR2x2_ASAP7_75t_R)
          -18.9   slack (VIOLATED)

That gave -18.9 ps and a TNS of -134.4 ps at the slow corner. The OR of the
two code bits was replaced by a three-input OR with the cutoff as its third
input, so code bit 0 keeps its single gate, and the new code bit 1 feeds only
its own register.

Timing
------

Before is the base layout and after the ECO layout, both extracted by the
flow and timed in the same session with the same views.

.. list-table::
   :header-rows: 1

   * - scene
     - setup before (ps)
     - setup after (ps)
     - hold before (ps)
     - hold after (ps)
   * - func, SS
     - 22.4
     - 22.4
     - 38.9
     - 38.9
   * - func, FF
     - 246.9
     - 246.9
     - 11.2
     - 11.2
   * - shift, SS
     - 5499.0
     - 5499.0
     - 38.9
     - 38.9
   * - shift, FF
     - 5689.1
     - 5689.1
     - 11.2
     - 11.2

Through the new cells the worst setup slack is 116.4 ps at SS (from the flop
to ``decode_target[4]``) and the worst hold slack 32.5 ps at FF (the scan
link from ``cancels[14]``). The router left 0 violations and 0 antenna
violations.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco-equivalence``, routed ECO netlist against the patched RTL,
       banks boxed, scan held off
     - equivalent
   * - ``make eco-synth-equivalence``, synthesized patched top against the
       patched RTL
     - equivalent
   * - ``make eco-check-scan``, every chain of the ECO layout with the ECO
       bank in each place
     - PASS, 29 chains and 49,763 flops shifted
   * - the same layout against the base stitch record
     - fails, as it must: chain 27 has 1,728 flops against the record's 1,727
   * - sign-off, ``--only frozen,equiv``
     - SIGNOFF PARTIAL, both passed
   * - sign-off, ``--only design,bench``, the patched RTL with the patched
       bench and model
     - SIGNOFF PARTIAL, both passed (16 of 16 bench items)

The sign-off lines:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 139 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  frozen       7 of 7 items passed, 269 s
           note: clock_tree: frozen.except allows 1 changes
           note: placement: frozen.except allows 2 changes
   SIGNOFF PARTIAL crs_eco (not signed off): 2 passed

Its frozen figures are 16 cells added, 2 removed, 0 resized, 0 moved and 82
nets routed again, where the flow destroyed the wires of 56. Its frozen start is the base top's
final DEF, because sign-off reads a DEF and not the router's own database.

The bench's latency run logged the cutoff around both writes:

.. code-block:: text

   close cutoff: CONTROL bit 0 written to 1, 8 of 33 market-on-close adds around the write taken
   close cutoff: CONTROL bit 0 written to 0, 26 of 34 market-on-close adds around the write taken

Slew on the flop's output
-------------------------

The first whole sign-off run of ``crs_eco`` (on the layout with 16 added
cells) failed on electrical alone among the checks that it had finished:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 822 s
           fail slew/func/SS: 5 pins over; worst spare_ingress_3/B 0.4562 ns (at most 0.32), eco_control_select/B2 0.4468 ns (at most 0.32)

All five pins are on ``close_cutoff_n``, the new flop's only output, which an
``SDFHx1`` drove from the register file to the ingress spare at the far end
of the band. The flow's ECO script times setup and hold but repairs no slew.
A ``BUFx4f`` placed on the flop now takes the branch to the ingress, so the
flop drives only its neighbours (commit ``bede492``). Setup and hold are
unchanged by it. That run was stopped, and the whole run was made again on
the new layout (record 022).
