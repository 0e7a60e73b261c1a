Way partition at 1.3 GHz, seventh route: the tree's root behind a pin buffer
============================================================================

Release 1.7's 1.3 GHz partition (run ``emt_way-1300-route-6``) spread its
flops over 36.7 ps at SS, against the plan's 35 ps budget among a
partition's flops (specification, section Clock), so ``make targets-way``
failed. This run builds the tree again on the same placement with its root
left where the tree builder put it, driven from a buffer beside the clock
pin. The release build (run ``release-1.8``) gave the routed DEF
``af71d0d8`` in place of ``6778da8f``.

.. image:: emt_way-1300-route-7.png
   :width: 420
   :alt: Routed 1.3 GHz partition of run emt_way-1300-route-7

Cause
-----

The latest flops were the hit map's banks behind their clock gates (up to
290.5 ps at SS) and the earliest the ungated flops and the key registers of
E2 to E4 (248.6 to 259.5 ps). The tree builder balanced the tree at 6.6 ps
by its own estimate, with the root where the branches balance. The flow then
moved the root beside the clock pin, at the south-west corner, so that the
pin's load stays small, and from there the root drove its eight branches
over wires of 40 to 140 um, with 37.4 fF and a 64.5 ps edge at SS. The
routed clock paths read::

    clkbuf_0_core_clk/Y        (BUFx12)  33.9 ps   root beside the pin
    clkbuf_leaf_3_core_clk/Y   (BUFx12) 101.1 ps   at (50.8, 41.3) um, to the hit map's bank 4
    clkbuf_leaf_2_core_clk/Y   (BUFx12)  71.9 ps   at (32.6, 8.6) um, to the key registers

so the far branch arrived 29 ps after the near one at its first buffer.

The grade now leaves the root where its branches balance and drives it from
a BUFx12 placed beside the pin (``WAY_CLOCK_PIN_BUFFER``). The pin's load is
that buffer, as it was the root before, and the tree is one buffer deeper.

.. list-table:: Trials on release 1.7's placement (``make targets-way``, and sign-off's power and slack checks for 7e)
   :header-rows: 1

   * - Trial
     - Tree and root
     - Insertion
     - Flop skew at SS and FF
     - Other targets
     - Power, setup and hold
   * - Release 1.7
     - BUFx12, root beside the pin
     - 290.5 ps
     - 36.7 and 28.9 ps
     - 396 hold buffers
     - 32.941 mW, +21.6, +14.5 ps
   * - 7c
     - sized by load, as at 1.2 GHz, root beside the pin
     - 355.2 ps, over 350
     - 54.9 and 26.4 ps
     - scan enable net with 94 loads, over 64
     -
   * - 7e
     - BUFx12, root behind a pin buffer
     - 309.8 ps
     - 20.0 and 14.6 ps
     - 146 hold buffers
     - 33.056 mW, +22.0, +14.1 ps
   * - 7h
     - BUFx12, root beside the pin, gates and ungated flops balanced to the mean of all flops
     - 291.6 ps
     - 40.1 and 26.9 ps
     - slot 0's memory clock 6.4 ps after its flops
     -

In 7c the grade's higher effort built the sized tree with 338 to 349 ps of
latency by its own estimate, 55 ps more than with BUFx12 alone, so the
grade keeps BUFx12. 7h tried the other cause that the paths allow, the
balancing of the gated groups against the ungated flops, with an aim at the
mean of all flops and buffers in front of early ungated flops too: it
delayed seven gates and six groups of ungated flops by 21 to 26 ps and
overshot, and it was not kept. 7e repeated exactly with three threads and
with four.

The release takes 7e, with one change of the power recovery found at the
1.2 GHz top: a buffer that took the loads of an earlier removal is no longer
removed itself (specification, section Power recovery). On this partition
it gives the DEF ``af71d0d8`` in place of 7e's ``2969ad91``, with the same
targets, power and slack to the tenth of a picosecond. Its power is 0.115 mW above release 1.7's, 0.08 mW of
it in the logic other than buffers and 0.035 mW in buffers and inverters,
while the tree's buffers use the same 1.245 mW; where the logic's share
comes from was not traced. The grade has no power goal.

Result
------

Figures are the release build's sign-off and ``make targets-way``.

.. list-table:: The grade's partition, release 1.7 against release 1.8
   :header-rows: 1

   * - Figure
     - ``emt_way-1300-route-6``
     - ``emt_way-1300-route-7``
   * - Setup at SS, hold at FF (sign-off)
     - +21.6 ps, +14.5 ps
     - +22.0 ps, +14.1 ps
   * - Power on the workload
     - 32.94 mW
     - 33.06 mW
   * - Cell area, routed wire
     - 2,645.5 um2, 142.4k um
     - 2,661.6 um2, 145.4k um
   * - Insertion, skew at SS and FF
     - 290.5, 46.9 and 29.0 ps
     - 309.8, 34.8 and 19.5 ps
   * - Flop skew at SS and FF
     - 36.7 and 28.9 ps
     - 20.0 and 14.6 ps
   * - Memory clock lead at SS, at FF
     - 0.3 to 26.9 ps, 1.2 to 14.5 ps
     - 10.4 to 21.9 ps, 6.3 to 10.1 ps
   * - Hold cells, SLVT share
     - 1.1%, 16.4%
     - 0.4%, 16.8%
   * - Static drop (sign-off)
     - 0.47%
     - 0.80%

The partition gives SIGNOFF PASS in the release build, and every target of
``make GRADE=1300 targets-way`` is met, the flop skew among them.

Not checked
-----------

- The trials were judged by the partition's targets, and 7e by sign-off's
  power and slack checks too; only the release build was signed off whole.
- Whether the pin buffer alone, with the sized tree of the 1.2 GHz grade,
  would serve this grade was not tried.
