026: the top's power and drop with the corrected RAM powers
==========================================================

The locked limits of the top now name only the wheel level RAMs
(``fakeram7_256x32``, 2.5 mW each) under ``[power] macro_mw``; each bank
counts with the power of its own whole run, the command's default for a
hardened block. The entry that named the bank's RAMs at the top, on which
the power and ir checks stopped in runs 018, 021 to 023 and 025, is gone.
Those stops were the entry's fault, not the command's, and the four
``tool:`` rows go from ``signoff/pending``.

The two checks were run alone on the release 1.0 layouts of the clean
checkout of record 025 (commit ``01d9433``, whose layouts and whole bank
runs that record made), with the new limits file in place, each with its
own output folder::

    signoff run signoff/crs.toml --only power,ir -j 4 --out build/signoff/crs-power14
    signoff run signoff/crs_eco.toml --only power,ir -j 4 --out build/signoff/crs_eco-power14

.. list-table::
   :header-rows: 1

   * - figure
     - ``crs``
     - ``crs_eco``
   * - power check
     - PASS, 4 of 4 items, 554 s
     - PASS, 4 of 4 items, 564 s
   * - power at the workload (``power_mw``)
     - 187.82 mW
     - 187.94 mW
   * - each bank counts with its own run
     - 19.32 mW (``crs_bank``)
     - 19.34 mW (``crs_bank_eco``)
   * - ir check
     - PASS, 2 of 2 items, 960 s
     - PASS, 2 of 2 items, 976 s
   * - static drop, VDD and VSS (limit 1.0% each)
     - 0.81%, 0.74%
     - 0.81%, 0.74%

The drop is static, with ideal supplies on the 22 M9 pin shapes of each
net. The command notes that the RAMs' power is what Liberty and the limits
state, so power and drop are estimates there, and that the activity comes
from a run without cell delays (no glitch power). Its drop is above the
project's own analysis of run 021 (0.671% VDD, 0.620% VSS), which took the
plan's 25 mW a bank.

A first attempt in the working build counted the banks at nothing
(33.26 mW for ``crs``): the bank's whole run in that build folder had been
stopped partway, and the command counts a bank only with a run of its own
that says PASS on the same GDS and RTL. ``crs_eco`` there gave 187.94 mW,
as above.

With these checks passing, the top's one miss left in the limits is the
outline: ``goals`` fails on ``die_area_um2``, 115,129 um2 against at most
98,900, in both revisions. It stands in ``signoff/pending`` as
``crs:goals:die_area_um2`` and ``crs_eco:goals:die_area_um2`` until a
layout in the locked die lands. ``die_aspect_ratio`` passes (1.598).
