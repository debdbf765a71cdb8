015: RTL freeze
===============

The RTL is frozen at the tree of ``rtl/`` that commit ``06ed21b`` last
changed (git tree ``b04d6c2a``). From here on an RTL change needs a reason
from a report, a review or a failing test, and is recorded here with it.

Outline
-------

The outline is fixed from the scan-inserted cell area at 58% of the area
that the macros and their halos leave free, as the floorplan stage derives
it from the netlist of the frozen RTL (run 016):

.. code-block:: text

   scan-inserted cell area: 18079.8 um2
   macros: 16, area 14651.3 um2; 4 um halos, each edge once: 6291.0 um2
   core target: 18079.8 / 0.58 + 14651.3 + 6291.0 = 52114.4 um2
   die 291.546 x 182.250 um (1.600:1), core 289.386 x 180.090 um = 52115.5 um2
   placed macros' halos 6289.6 um2, free area 31174.7 um2, utilization 58.00%

Run 011 derived 290.088 x 181.170 um from the netlist of that time
(17,767.2 um2 of scan-inserted cells); the RTL changes up to ``06ed21b``
added the difference. The floorplan stage computes the outline from the
netlist each time; with the RTL frozen the netlist, and so the outline,
stays as above. A later change to the outline needs the same kind of
reason as an RTL change.

Why no further RTL change was made
----------------------------------

The last RTL changes were those of runs 011 (trigger table registered before
the subtraction) and of commit ``06ed21b`` (head row written by a constant
select per level, for the synthesis netlist writer). The reports read
before the freeze call for none:

- routed timing (run 013 and the whole sign-off run 014): setup and hold met
  at every corner in both modes; the worst setup path at sign-off, +22.7 ps,
  is the wheel dispatch compare, which timing repair closes;
- the whole sign-off run 014: its failures lie in the power grid, the
  electrical repair margin, the sign-off configuration and the bench, none in
  the RTL (gate simulation, equivalence and structure pass);
- coverage: 99.4% of lines and 99.1% of branches (at least 90% each);
- failing tests: none; all 11 bench runs pass.

Open at the freeze: ``requests_per_cycle`` (0.564 against 1.0), which needs
more banks than the outline holds (run 003), and the mutant score, which
needs sharper bench tests, not RTL changes.
