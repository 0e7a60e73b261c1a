Both levels, second whole sign-off
==================================

Both levels were signed off whole on the final layouts, the partition of run
``emt_way-route-1d`` (rebuilt unchanged) and the top of run
``emt_slice-route-5``, with the bench that drives the DUT's inputs from its
own process (run ``emt_slice-gatesim-1``). The commands were
``signoff run signoff/emt_way.toml --record --out build/signoff-way`` and
``signoff run signoff/emt_slice.toml --record --out build/signoff-slice``,
on 8 threads, one after the other. The partition's run took 12 minutes and
the top's 33, of which DRC and the mutants took most.

The partition::

    PASS  ir           2 of 2 items passed, 344 s
    PASS  gatesim      24 of 24 items passed, 394 s
    PASS  mutants      2 of 2 items passed, 698 s
    SIGNOFF PASS emt_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top::

    PASS  clocks       16 of 16 items passed, 683 s
    PASS  ir           2 of 2 items passed, 834 s
    PASS  gatesim      24 of 24 items passed, 940 s
    PASS  drc          3 of 3 items passed, 1835 s
    PASS  mutants      2 of 2 items passed, 1948 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS emt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The list of open items is empty. The top's run on route 3b
(``emt_slice-signoff-1b``) had failed port skew and the drop, and the run on
route 4 the drop; their causes and fixes are in ``emt_slice-route-4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``emt_way``
     - ``emt_slice``
   * - Setup slack, SS, functional mode
     - +55.1 ps
     - +67.3 ps
   * - Hold slack, FF
     - +12.0 ps
     - +8.6 ps
   * - Setup slack, SS, shift mode
     - +3,764.5 ps
     - +641.9 ps
   * - Power on the workload, typical corner
     - 31.3 mW (memories 25.5 mW)
     - 156.7 mW (macros 150.3 mW)
   * - Static IR drop (limit)
     - 0.49%, 3.4 mV (1%)
     - 1.51%, 10.6 mV (2%)
   * - Lines and branches covered
     - 99.4% and 97.8%
     - 99.3% and 97.2%
   * - Mutants caught, all and control
     - 96.7% and 75.0%
     - 93.3% and 85.0%
   * - Die area against the RTL freeze goal
     - 11,088 um2 (11,090)
     - 81,629 um2 (81,630)

The partition's drop is judged with ideal supplies on its M6 pins, and the
top's from its bumps with each partition at its own run's power, so the two
add up to 2.00% at worst against the 3% limit. The top's power counts each
register file at the kit model's clock pin energy with the specification's 1
mW added (7.59 mW for the park queue's files), where the specification
assumes 1 mW in all, so the power and the drop near the register files are
pessimistic estimates.

What was not checked
--------------------

The DRC deck ran on 168 of the top's 840 windows, as the command samples
them; another seed draws others. The command counts 231,337 markers of 17
rules that stock blocks break as well and does not judge them. The memories
have typical-only views and no real power, so every figure that rests on
them is an estimate. Three mutants survive at each level; they are listed in
the review table, section Weaknesses found by mutation.
