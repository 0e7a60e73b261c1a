Partition latency table against the clock pin transition, release 1.4
=====================================================================

``make latency-sensitivity`` was run on the partition of
``emt_way-route-4`` (commit ``7e23053``), the first partition built with
power recovery on its global route. The recovery leaves the clock tree as
the tree step built it, so the table should move with the transition as
before. The pin's load is still 1.2 fF in the slow Liberty view, and the
table assumes 14 ps (SS) and 7 ps (FF), against 13.5 to 14.2 ps and 7.2 to
7.6 ps in flat timing of ``emt_slice-route-10``. The sweep runs from 5 ps
below to 20 ps above the assumption and took 10 s on four threads. The table
at 14 and 7 ps is byte-identical to the hand-off table.

::

    corner  sinks              count  side  fit ps/ps  per-sink spread
    slow    port registers       186  min       0.361  0.361 to 0.361
    slow    port registers       186  max       0.399  0.399 to 0.399
    slow    memory clock pins      4  min       0.361  0.361 to 0.361
    slow    memory clock pins      4  max       0.399  0.399 to 0.399
    fast    port registers       186  min       0.282  0.282 to 0.282
    fast    port registers       186  max       0.312  0.311 to 0.312
    fast    memory clock pins      4  min       0.282  0.282 to 0.282
    fast    memory clock pins      4  max       0.311  0.311 to 0.312

Every sink moves together to within 0.001 ps per ps. The slope between
neighbouring steps lies within 0.03 ps per ps of the fit.

For comparison the same four tables were built on release 1.3's partition
(``emt_way-route-3``), from a scratch copy of its build folder, with
``make latency-sweep-table``, which is the step that
``make latency-sensitivity`` repeats, and fitted by
``scripts/latency_sensitivity.py``. The sensitivity target itself would have
rebuilt that layout from the newer sources. Its table at 14 and 7 ps is
byte-identical to its own hand-off table.

.. list-table:: Fitted slope of the mean arrival (ps/ps)
   :header-rows: 1

   * - Corner, sinks, side
     - Release 1.3 (``emt_way-route-3``)
     - Release 1.4 (``emt_way-route-4``)
   * - SS, port registers, min
     - 0.360
     - 0.361
   * - SS, port registers, max
     - 0.397
     - 0.399
   * - SS, memory clock pins, min
     - 0.359
     - 0.361
   * - SS, memory clock pins, max
     - 0.397
     - 0.399
   * - FF, port registers, min
     - 0.284
     - 0.282
   * - FF, port registers, max
     - 0.313
     - 0.312
   * - FF, memory clock pins, min
     - 0.283
     - 0.282
   * - FF, memory clock pins, max
     - 0.313
     - 0.311

The two releases agree within 0.002 ps per ps, and the rounded figures in
the integration notes, section Clocks and the clock latency table, stay as
they were (0.36 and 0.40 at SS, 0.28 and 0.31 at FF). About 5 ps of
transition at SS, or 6 ps at FF, still moves the table by the 2 ps that it
is held to against flat timing. ``make latency-check`` on the same build
found the table within 0.9 ps of flat timing at every copy (``u_way0`` at FF
the farthest), against that bound.

Not measured: transitions outside the range swept.
