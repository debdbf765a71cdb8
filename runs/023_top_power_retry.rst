023: the top's power and drop with signoff 1.6d
===============================================

The top's power and ir checks stop on the locked ``[power] macro_mw``,
which names the bank's RAMs, and stand in ``signoff/pending`` as the
command's limit. They were run again alone with the command's version of
this machine, on the routed top of run 021 (build of ``25f1774``)::

    signoff run signoff/crs.toml --only power,ir -j 4 --out build/signoff/crs-power3

::

    signoff 1.6d: crs (block, asap7)
    OPEN  power        0 of 1 items passed, 673 s
            error run: power.macro_mw: fakeram7_64x256 must be a macro of the layout, with a power above zero
    OPEN  ir           0 of 1 items passed, 673 s
            error run: power.macro_mw: fakeram7_64x256 must be a macro of the layout, with a power above zero

It took 678 s. The outcome is that of run 018: the command reads the
bank's three RAMs only inside the hardened bank, where their power comes
from the bank's own run, and stops on the lock's entry for them at the
top. The rows stay open, and ``make check-top-ir`` stands in for the
drop.
