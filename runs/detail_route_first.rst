First detailed route
====================

``make route`` from the global route of commit 3338519 (runs/clock_tree.rst),
8 cores. The run did not finish in the session: its first pass took 43
minutes and left 28,467 violations, and the session ended during the first
optimization pass. No routed database, GDS or sign-off run came of it.

The router's own lines after the first pass::

    [INFO DRT-0199]   Number of violations = 28467.
    [INFO DRT-0267] cpu time = 05:21:41, elapsed time = 00:43:17, memory = 17245.32 (MB), peak = 18980.18 (MB)
    Total wire length on LAYER M2 = 96706 um.
    Total wire length on LAYER M3 = 121524 um.
    Total wire length on LAYER M4 = 92693 um.
    Total wire length on LAYER M5 = 10745 um.
    Total wire length on LAYER M6 = 22080 um.
    Total wire length on LAYER M7 = 41 um.

Violations by kind and layer after the first pass:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13

   * - Kind
     - M2
     - M3
     - M4
     - M5
     - M6
   * - eolKeepOut
     - 6,759
     - 548
     - 323
     - 8
     - 18
   * - Recheck
     - 4,241
     - 2,634
     - 468
     - 42
     - 11
   * - Short
     - 2,142
     - 380
     - 90
     - 65
     - 62
   * - EOL
     - 1,136
     - 148
     - 71
     - 2
     - 9
   * - Metal spacing
     - 473
     - 852
     - 224
     - 271
     - 123
   * - Rect only
     - 183
     - 346
     - 1,695
     - 4,486
     - 250

Diagnosis, from the numbers only (the congestion map was not read yet).
Nearly all of the wire is on M2 to M4 and almost none on M7, so the global
route's uniform layer adjustment of 0.25 (``FBC_LAYER_ADJUSTMENTS``) let it
fill the lower layers, where the detailed router then meets the cells' pins
and the M2 rails. The M5 "rect only" markers sit where signal wires meet the
M5 straps of the core grid (5.4 um pitch) and of the macro grids over the
banks (2.16 um), and where the clock trunks run on M5 at double width and
spacing.

What the next run should change, all before detailed routing: a higher
adjustment on M2 and M3 than on M4 to M7, so that global route moves wire
up, then a look at the congestion map; the M5 macro-grid pitch over the
banks against the bank pin channel; and the clock trunks' layer range. The
run is judged at global route before detailed routing starts again.

A second global route, with adjustments of 0.6 on M2, 0.4 on M3, 0.25 on
M4 and 0.15 on M5 to M7 (``flow/config.mk`` of commit ddd6ace), again ended
without overflow, with 444,094 um of wire. Its usage by layer::

    M2    120624 of 204963    58.85%
    M3    182636 of 467048    39.10%
    M4    181533 of 467400    38.84%
    M5     43309 of 526443     8.23%
    M6     67239 of 356563    18.86%
    M7       142 of 416440     0.03%

M7 stays empty whatever its adjustment, so the adjustments alone do not
explain the crowding of the lower layers. Why global route leaves M7 unused
(its pitch and via cost, or a layer range on signal nets) is the next thing
to read, before another detailed route.

Not run: detailed route of the second global route, antenna repair, fill,
GDS, and the whole sign-off run.
