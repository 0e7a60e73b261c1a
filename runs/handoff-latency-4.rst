Partition latency table against the clock pin transition, release 1.8
=====================================================================

``make latency-sensitivity`` and ``make GRADE=1300 latency-sensitivity``
were run on release 1.8's partitions, ``emt_way-route-7`` (DEF
``1b01bff0``) and ``emt_way-1300-route-7`` (DEF ``af71d0d8``), in the copy
of the release build that ``cross-boundary-6`` describes, with the
partition's latency table held by ``-o``. At 1.2 GHz the pin drives the
tree's root, as in release 1.4; at 1.3 GHz it drives a BUFx12 in front of
the root. The tables assume 14 ps (SS) and 7 ps (FF), and the sweep runs from
5 ps below to 20 ps above.

1.2 GHz grade::

    corner  sinks              count  side  fit ps/ps  per-sink spread
    slow    port registers       186  min       0.358  0.358 to 0.359
    slow    port registers       186  max       0.396  0.395 to 0.396
    slow    memory clock pins      4  min       0.358  0.357 to 0.359
    slow    memory clock pins      4  max       0.395  0.395 to 0.395
    fast    port registers       186  min       0.282  0.282 to 0.282
    fast    port registers       186  max       0.312  0.311 to 0.312
    fast    memory clock pins      4  min       0.282  0.281 to 0.282
    fast    memory clock pins      4  max       0.311  0.311 to 0.311

1.3 GHz grade::

    corner  sinks              count  side  fit ps/ps  per-sink spread
    slow    port registers       186  min       0.361  0.361 to 0.361
    slow    port registers       186  max       0.400  0.399 to 0.400
    slow    memory clock pins      4  min       0.361  0.361 to 0.361
    slow    memory clock pins      4  max       0.400  0.399 to 0.400
    fast    port registers       186  min       0.283  0.283 to 0.283
    fast    port registers       186  max       0.313  0.312 to 0.313
    fast    memory clock pins      4  min       0.283  0.283 to 0.283
    fast    memory clock pins      4  max       0.312  0.312 to 0.313

Every sink moves together to within 0.001 ps per ps at both grades, and the
fits lie within 0.003 ps per ps of release 1.4's (``handoff-latency-3``), so
the integration notes' table stands as it was.

Not checked
-----------

- The sweep's failing case was not run again; ``make latency-check-bad``
  ran in ``cross-boundary-6`` and ``cross-boundary-1300-3``.
