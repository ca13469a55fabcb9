IR drop at macro_clock_6
========================

The worst VSS drop of the block rose from 5.67 mV in release 1.0 to
6.91 mV in release 1.1, both times at ``macro_clock_6``, the clock buffer
that the post-tree script places beside the clock pins of lane 2's second
bank (``g_lane[2].u_lane/u_bank1/u_macro``). The limit is 14 mV (2% of
0.7 V). The rise comes from the way the IR solver meshes the M1 and M2
rails, not from the grid or from more current, and no grid change was made.

The site
--------

``macro_clock_6`` is a ``BUFx12f_ASAP7_75t_SL`` at (87.318, 27.81), flipped
(MX), in both releases, with its VSS pin at (87.804, 28.08). The bank starts
at x 90.426 and carries a 2 um halo, so the rows and their rails end at
x 88.398. The nearest VSS strap on M5 is at x 83.46; the next one on the
5.4 um pitch would stand at 88.86, inside the halo, and is not built. The
rail at y 28.08 is therefore fed from its west end only, through the one
M2 to M5 stack at x 83.46, and the buffer sits 4.34 um out on its free end.
That stack carries 39.7 uA in both releases. The mirrored site of lane 0
(``macro_clock_2``, rail at y 83.70) is built the same way.

What changed
------------

The solver puts an M1 node every 0.216 um along a rail and restarts that
spacing at each cell's VSS pin, filler cells included. In release 1.0 the
M1 nodes of this rail sat 0.036 um off the M2 nodes, so each via link
joined an M1 node to M2 nodes 0.036 and 0.18 um away and added a sideways
path that the real via array does not have. In release 1.1 a filler pin at
x 82.674 moved the spacing so that the M1 and M2 nodes coincide east of it,
and the rail was modelled as M1 and M2 in parallel.

.. list-table:: VSS rail at y 28.08, sign-off's ir and power folders of each release run
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Drop at ``macro_clock_6``
     - 5.674 mV
     - 6.906 mV
   * - Drop at the feed (pin near x 83.1)
     - 1.970 mV
     - 1.936 mV
   * - Rail current on the free end
     - 37.0 uA
     - 37.2 uA
   * - Modelled rail resistance
     - 20.0 ohm/um
     - 30.2 ohm/um
   * - ``macro_clock_6`` power
     - 25.89 uW
     - 25.97 uW
   * - Cell power within 10 um
     - 644.1 uW
     - 635.2 uW
   * - Drop at ``macro_clock_2``
     - 4.832 mV
     - 4.847 mV

With the layer resistances of the extraction rules (M1 1.268 and M2
0.832 ohm a square, 18 nm rails), M1 and M2 in parallel give 27.9 ohm/um.
The 1.1 model is close to that, and the 1.0 model was about 28% low. A hand
estimate of the free end at 27.9 ohm/um, with the loads of the power run at
0.7 V, gives about 4.7 mV from the feed to the buffer's pin, against 4.97 mV
in the 1.1 solution and 3.70 mV in the 1.0 one. The 1.1 figure is the
realistic one.

Grid fault or local current
---------------------------

Neither. The supply wiring of the two databases is identical (25,446 VDD
and 25,617 VSS shapes with the same coordinates), ``check_power_grid``
passes and the solver finds every VSS shape connected (PSM-0040). The
buffer's cell, place, load (the bank's ``rclk`` and ``wclk``) and power are
unchanged, and the cells around it draw slightly less than in 1.0. The drop
is the buffer's own 37 uA at the end of a rail that the halo leaves fed from
one side, within the limit in both releases.

If more margin is wanted at the macro clock buffers, a VDD and VSS pair of
M5 straps in the halo strip would feed those rail ends from both sides.
That has not been built, and its spacing to the bank grid's straps at
x 90.866 has not been checked.

About 217,000 of the 242,000 via links between M1 and M2 are offset in both
releases, so drops that rest mostly on the rails are probably understated
by the same kind of error elsewhere too, and placing the filler cells alone
moved the worst figure by about 1.2 mV here.

What was read and what was not
------------------------------

Read: ``final.odb`` of each release run's sign-off layout folder (the
instance, the bank and its halo, the cells within 3 and 10 um, the VSS
wires within 8 um, and a hash of all supply wiring), and ``VSS.voltage.csv``,
``VSS.current.csv``, ``VDD.voltage.csv``, the solver's logs and
``power/instances.tsv`` of each run. The node spacing rule is inferred from
the node coordinates in the current file, since the solver's source is not
installed. The solve was not repeated with another mesh, and the VDD mesh
was not examined (VDD is 5.69 mV at ``macro_clock_2`` in both releases).
