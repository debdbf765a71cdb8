003: synthesis of one bank and of the block
===========================================

One bank alone and then the block were synthesized, at the slow corner (SS) with
RVT, LVT and SLVT cells, registers kept by name and clock gates on enabled
registers of 16 bits or more (``make synth-bank``, ``make synth``). The bank
alone is built at one period of 952 ps, the block against the functional
SDC. All figures below come from one copy of the RTL, taken at 07:55, so
that the bank and both block sizes compare.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - design
     - cells
     - logic cells
     - flops
     - clock gates
     - area (um2)
     - SLVT
     - setup by the synthesis estimate
   * - one bank
     - 23,495
     - 23,490
     - 5,128
     - 193
     - 6,518
     - 9.0%
     - met, 0 ps to spare
   * - block, four banks
     - 109,330
     - 108,899
     - 25,753
     - 993
     - 30,259
     - 10.6%
     - met, 0 ps to spare
   * - block, eight banks
     - 210,385
     - 209,548
     - 48,097
     - 1,842
     - 57,604
     - 11.8%
     - missed by 9 ps

Logic cells leave out buffers, tie cells and macros. The areas hold the SRAMs:
3,237 um2 in a bank, 14,325 in four banks and 27,275 in eight. Every flop is a
``DFFHQNx1`` to ``DFFHQNx3`` in RVT or LVT, so that the scan step can swap it
for its ``SDFH`` twin. The clock gates are ``ICGx1_ASAP7_75t_R``, one from the
RTL in each bank and the rest inferred.

Each bank adds about 25,300 cells to the block, against the plan's 10,000,
and the rest of the block is about 8,300. The block of eight banks is more
than twice the plan's 97,000 and far over the 110,000 cells that sign-off
takes in one level. On these figures ``NUM_BANKS`` was set to 4,
the smallest size allowed. At four banks the placed design of run 005 already
held 117,186 cells before the clock tree and its hold buffers, so the placed
count will still lie well above 85,000 until the bank shrinks. The bank's
flops sit mostly in its band table (1,442), handle state (1,130) and trigger
state (829), by the register record of an earlier run.

An earlier build with clock gates from 8 bits gave 435 gates per bank for
nearly the same cell count and 1% more area, so the limit went up to 16 bits.

Timing at synthesis
-------------------

OpenSTA on the four-bank netlist (``make synth-timing``), with ideal clocks
and no wires, at the slow corner:

.. code-block:: text

   func   check_setup: clean
   clk    setup -16.9 ps  g_bank[1].u_bank.u_engine.state[2] -> g_bank[1].u_bank.u_handles.skip_bits[16]
   reg_clk setup +1808.6 ps  u_reg_front.reg_ack -> reg_ack
   bounds (resets, clock crossing) +500.8 ps  rst_n -> req_ready
   hold   -2.2 ps  ingress and register front flops behind clock gates (ideal clocks)
   shift  check_setup: 4,029 unconstrained ends, all behind clock gates whose
          test enable is held at 1, which the timer passes no clock through

The estimate of synthesis, with wires, clock tree and port buffers, put the
worst path at the output ``rel1_data`` (met with 0 ps to spare). The netlist
of run 005, from earlier RTL, lost 145 ps after placement on the trigger and
pre-check subtractions, so this estimate is no promise for the layout.

The sign-off early check on the netlist (``signoff run signoff/crs.toml
--early build/crs/synth/crs.v``) first failed on exceptions: the reset bounds
had no comment of their own, and the functional-mode false paths on the scan
ports matched no path before the chains are stitched. The scan ports now keep
the request budget in functional use instead, and each reset bound has its
reason. The check then passed (lock, exceptions, constrained and sdc).

Equivalence
-----------

The equivalence checker proved the four-bank netlist of 07:45 equal to the
RTL in about a minute (``make equivalence``: exit 0, the 16 SRAMs
compared at their pins, an x of the RTL taken as any value). The RTL reads
past the end of a FIFO store and, since 08:00, of six words in the wheel's
dispatch, which is why x counts as any value. The job lists both clocks, so
glitches on clocks and resets and the crossings are left to other checks.

The netlist of 08:00 then ended without an answer when the search had used
its share of the hour's budget, at 2,385 s (exit 2, which fails). The checker
found no relation between the registers and asked for the reset to be named
(its lines stand in the tools folder, ``logs/equivalence_no_reset.txt``).
Without a reset, the netlist may start in states that the RTL never reaches.
The job now holds ``rst_n`` and ``reg_rst_n`` low for 8 ticks, which sets all
1,955 registers that have a reset (4 ticks set 1,251, 16 no more than 8). The
netlist of 09:12 (109,613 cells, 25,753 flops, 993 clock gates) was then
proved in 84 s including synthesis, from a reset. Its timing check was clean
in func, with the worst setup at +2.2 ps on ``clk`` and hold at -2.2 ps, both
with ideal clocks, and the sign-off early check passed again.

The eight-bank netlist was not proved: its only job, which neither named the
reset nor let an x of the RTL take any value, had run 20 minutes without an
answer when it was stopped.

Not done here: the clock tree, hold repair and layout timing of this netlist,
and a count of placed cells with hold buffers.
