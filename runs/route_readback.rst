Router errors on a routed layout read back
==========================================

A detailed route that ends with no violation is read back in a new
OpenROAD session (26Q2) and routed again with nothing changed. The router
then reports spacing errors that it did not see when it wrote the layout,
and the ECO stage could not repair the layout in place because of them.

Small case
----------

ORFS's own ``asap7/gcd`` design was taken through ``make route`` on 2
threads. Its detailed route ended with no violation (63, 9, 8 and 0 after
the four passes), and its clock tree has two nets with the ORFS rule
``CTS_NDR_0``, which doubles the spacing as the project's ``clock_trunk``
rule does. ``detailed_route -droute_end_iter 0`` in a new session on
``5_2_route.odb`` reports::

    [INFO DRT-0199]   Number of violations = 4.
    Viol/Layer          M1
    Metal Spacing        4

All four markers lie on ``clknet_0_clk``, beside two ``VIA12`` that the
router wrote with the ``TAPER`` flag on clock buffer pins.

Bisection
---------

Each case but the second is a new session on the gcd databases. The count
is the router's first pass.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Case
     - First pass
   * - ``5_1_grt.odb``, route from the guides (as ``5_2_route``)
     - 63
   * - Second ``detailed_route`` in the session that routed
     - 0
   * - ``5_2_route.odb`` read back
     - 4
   * - ``5_3_fillcell.odb`` read back
     - 4
   * - ``5_3_fillcell.odb``, ``remove_fillers``
     - 4
   * - As above, with ``global_route -start_incremental``, ``global_connect``,
       ``global_route -end_incremental`` and the arguments of ``flow/eco.tcl``
     - 4
   * - ``5_2_route.odb``, ``set_routing_layers`` given again in the session
     - 4
   * - DEF round trip (``write_def``, ``read_def``, ``read_guides``)
     - 4, the same markers
   * - DEF round trip with every ``TAPER`` keyword deleted
     - 4, the same markers
   * - ``5_2_route.odb``, non-default rule taken off both clock nets
     - 0

Fillers, ``remove_fillers``, the incremental global route, the supply
connection, the routing layers and the router's arguments change nothing.
The markers come with the read, and they go with the rule. Deleting
``TAPER`` from the DEF leaves exactly the same markers, so the reader
ignores the flag.

The router's DRC-only command, ``drt::check_drc``, is no guide here. On the
same gcd database it reports 5 different markers (M2 corner spacing, M3
spacing and end of line, each 8 nm long between two via enclosures of one
net), also in the session that routed, and none of them when the box is
shrunk to 0.2 um around the marker. On the block's ``5_2_route.odb`` a
20 x 20 um box from (13, 30) um gives 43 markers, among them the M2 marker
of 8 x 18 nm at (23.42, 39.87) um, and a 3 x 4 um box around that point
gives none. These markers depend on the checked region, and the router
does not see them.

Cause
-----

The router writes the vias and patches at the pins of a net with a
non-default rule as ``TAPER`` wires, checked at default width and spacing.
A new session reads them with the net's rule, so a via or patch that stands
18 to 36 nm from a supply rail or a cell's own M1 becomes a spacing error.
The router clears them only by routing the trunk again at the pin, which
took three passes on the gcd case and did not converge on the block
(closure.rst). The fault is in the router's reader, and the flow can avoid
it.

Block window
------------

``5_3_fillcell.odb`` of the release run, fillers removed, with only the
nets that have a pin in the window from (10, 30) to (50, 70) um kept
(6,486 nets, 33 of them with ``clock_trunk``). The first pass of the
router::

    [INFO DRT-0199]   Number of violations = 136.
    Viol/Layer          M1     M2
    Metal Spacing       41     95

All 136 markers lie on ``clock_trunk`` nets. A typical one::

    violation type: Metal Spacing
        srcs: net:u_wavelet/gather_band\[3\].band_clk net:VSS
        bbox = (18.3910, 33.4890) - (18.4280, 33.5160) on Layer M2

and the wire under it, from ``write_def``::

    NEW M1 TAPER ( 18405 33525 ) VIA12
    NEW M2 TAPER ( 18405 33525 ) VIA23
    NEW M2 TAPER ( 18405 33525 ) RECT ( 0 -9 23 9 )

The patch ends 27 nm above the VSS rail, enough for the default 18 nm and
short of the rule's 36 nm on M2. In a second cut of the same window, with
the cells outside removed, 96 markers inside the window were on
``clock_trunk`` nets before the rule was lifted and none after.

Fix
---

The ECO should lift the non-default rule from every net that keeps its
wires while ``detailed_route`` runs, and put it back before the layout is
written. Only the touched nets then lose their wires. They are data nets
without a rule, so they are routed as before.

ECO on the gcd case: two ``BUFx2`` before the D pins of
``dpath.a_reg.out[3]`` and ``dpath.b_reg.out[9]``, placed with every other
cell locked, four nets touched. Time is the wall time of
``detailed_route`` on 2 threads, 7 to 11 s of it pin access.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - ECO route
     - Violations after each pass
     - Time
   * - Every signal wire taken off, rule kept
     - 64, 15, 13, 0
     - 46.9 s
   * - Touched nets only, rule kept
     - 4, 4, 4, 0
     - 30.1 s
   * - Touched nets only, rule lifted
     - 0
     - 17.5 s
   * - Touched and trunk nets routed again, rule kept
     - 0
     - 20.8 s

The result of the lifted route, read back with the rule restored, shows the
same 4 markers at the same ``TAPER`` vias as the unchanged layout and no
other, so on this case no new wire breaks the trunk's spacing. With the
rule lifted it shows none. A layout routed again in full reads back with
its own 4 such markers, so a full route does not spare a later ECO from
them.

Routing the trunks again with their rule also ends clean, but it moves the
clock wires and the timing that the ECO measured, so lifting the rule is
preferred.

On the block
------------

``flow/eco.tcl`` lifts the rule in this way from release 1.1 on. In the
first trial of release 1.1 (runs/release_1_1.rst) the ECO routed only the
touched nets, in two rounds of 2 cells each. Each route ended with 0
violations after two passes of the router, 5 and 23 violations after the
first, and took about 16 minutes of router passes and 4.5 of pin access,
against 57 minutes for routing all 58,348 signal nets again in release 1.0.

Not run
-------

The stop with ``DRT-1231`` on
pins that no buffer touched was not reproduced in either case, so its link
to these markers is not shown. The window cuts run the router over the
whole die area with parts of nets missing. The second cut left about
4,000 markers outside the window, nearly all of them min area at cut
wires, and they were left out of the counts above.
