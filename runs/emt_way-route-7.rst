Way partition, seventh route: clock buffers sized by load
=========================================================

Release 1.7's partition (run ``emt_way-route-6``) used 30.506 mW on the
workload against its 30.5 mW goal. This run builds its clock tree again
from buffers sized by load, on the same placement, and brings it to
30.215 mW. The release build (run ``release-1.8``) gave the routed DEF
``1b01bff0`` in place of ``f9e960c3``. The 1.3 GHz grade is in run
``emt_way-1300-route-7``.

.. image:: emt_way-route-7.png
   :width: 420
   :alt: Routed partition of run emt_way-route-7

The picture shows the routed partition from the release build's DEF: the
table memories in green in two columns, the logic between and around them,
and the pin column along the west edge.

Cause
-----

The power step of release 1.7's sign-off, summed by cell kind, gives the
tree's buffers 1.27 mW of the 18.51 mW that the cells and the memories'
Liberty add to the memories' fixed 12 mW. The memories take 13.47 mW and the
flops 2.10 mW, and neither moves with the layout. The tree was 238 BUFx12,
the only size that the tree builder was given, and most leaves drove 12 to
24 flops (78 of them 12 or 13). A BUFx12 takes about 2.7 fJ a cycle inside
the cell against 1.45 fJ for a BUFx6f (typical Liberty), so the leaves were
twice the size that their loads need.

The tree builder now takes BUFx4f, BUFx6f, BUFx8 and BUFx12 and sizes each
buffer by its load, with BUFx12 at the root. The placement does not change:
``3_place.def`` is the same file as release 1.7's (``5eb82df4``), at four
threads as at eight.

.. list-table:: Trials on release 1.7's placement (sign-off's power and slack checks, ``make targets-way``)
   :header-rows: 1

   * - Trial
     - Tree
     - Clock buffers, their power
     - Insertion, flop skew at SS and FF
     - Setup and hold at sign-off
     - Power
   * - Release 1.7
     - BUFx12
     - 252, 1.269 mW
     - 320.0, 27.5 and 17.4 ps
     - +26.9, +13.1 ps
     - 30.506 mW
   * - 7a
     - sized by load
     - 249, 1.005 mW
     - 278.3, 29.3 and 23.1 ps
     - +35.0, +13.6 ps
     - 30.215 mW
   * - 7b
     - BUFx12, BUFx6f at the leaves
     - 246, 1.063 mW
     - 330.2, 23.7 and 12.4 ps
     - +35.2, +10.8 ps
     - 30.280 mW
   * - 7d
     - sized by load, root behind a pin buffer
     -
     - 318.7, 38.8 and 39.5 ps
     -
     -

Clock buffers count the gate and memory clock buffers that the flow adds
after the tree. In 7a the tree has 41 BUFx12, 74 BUFx8, 67 BUFx6f and 67
BUFx4f. 7b's leaves were all BUFx6f, which put 52 ps more on the insertion.
7d left the root where its branches balance and drove it from a BUFx12 at
the clock pin, as the 1.3 GHz grade now does (run ``emt_way-1300-route-7``).
Its ungated flops arrived at 256 to 259 ps at SS and the map banks behind
their gates at up to 295 ps, so the flops spread over more than the 35 ps
budget, and the 1.2 GHz grade keeps the root beside the pin. Why the pin
buffer spreads this tree and not the 1.3 GHz grade's was not traced beyond
the root's load (nine branches, 37.7 fF, 62 ps edge at SS).

The release takes 7a. The buffers and inverters of the logic moved by
-0.02 mW, the other logic by -0.01 mW, and the tree by -0.26 mW.

Result
------

Figures are the release build's sign-off and ``make targets-way``.

.. list-table:: The 1.2 GHz partition, release 1.7 against release 1.8
   :header-rows: 1

   * - Figure
     - ``emt_way-route-6``
     - ``emt_way-route-7``
   * - Setup at SS, hold at FF (sign-off)
     - +26.9 ps, +13.1 ps
     - +35.0 ps, +13.6 ps
   * - Power on the workload, goal 30.5 mW
     - 30.506 mW, over the goal
     - 30.215 mW
   * - Cell area, routed wire
     - 2,578.4 um2, 139.3k um
     - 2,555.6 um2, 138.5k um
   * - Insertion, skew at SS and FF
     - 320.0, 70.2 and 43.6 ps
     - 278.3, 59.6 and 32.6 ps
   * - Flop skew at SS and FF
     - 27.5 and 17.4 ps
     - 29.3 and 23.1 ps
   * - Memory clock lead at SS, at FF
     - 38.7 to 52.2 ps, 24.9 to 32.5 ps
     - 26.5 to 42.8 ps, 8.2 to 20.5 ps
   * - Hold cells, SLVT share
     - 1.4%, 12.6%
     - 1.5%, 12.4%
   * - Static drop (sign-off)
     - 0.83%
     - 0.49%

The partition gives SIGNOFF PASS in the release build, with every check
passed, and every target of ``make targets-way`` is met.

Not checked
-----------

- The trials were judged by sign-off's power and slack checks and the
  partition's targets alone; only the release build was signed off whole.
- Trial 7d's spread was read at its latest and earliest groups and at the
  root, and not traced further.
