Partition latency table against the clock pin transition, release 1.1
=====================================================================

``make latency-sensitivity`` was run again on the partition of
``emt_way-route-2``, whose root buffer stands beside its clock pin, and
whose table assumes the 14 ps (SS) and 7 ps (FF) that the top's arms now
deliver there (13.3 to 13.7 ps and 7.1 to 7.4 ps in flat timing of
``emt_slice-route-6``). The sweep runs from 5 ps below to 20 ps above the
assumption, since 10 ps below would be a negative transition at FF.

::

    corner  sinks              count  side  fit ps/ps  per-sink spread
    slow    port registers       186  min       0.359  0.358 to 0.359
    slow    port registers       186  max       0.396  0.396 to 0.397
    slow    memory clock pins      4  min       0.359  0.358 to 0.359
    slow    memory clock pins      4  max       0.397  0.395 to 0.397
    fast    port registers       186  min       0.282  0.282 to 0.283
    fast    port registers       186  max       0.312  0.312 to 0.313
    fast    memory clock pins      4  min       0.282  0.281 to 0.283
    fast    memory clock pins      4  max       0.312  0.311 to 0.313

Every sink moves together to within 0.002 ps per ps. The slopes are a
little steeper than in ``handoff-latency-1`` (0.36 to 0.39 and 0.27 to
0.30), because the edge now reaches the root buffer over 1.2 fF in place of
7.7 fF of wire in release 1.0. The integration notes give the rounded figures in section
Clocks and the clock latency table.

Not measured: transitions outside the range swept.
