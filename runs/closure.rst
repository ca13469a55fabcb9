Closure for hand-off
====================

These runs take the frozen RTL to the hand-off: the outline fixed in the
settings, ``scan_en`` timed in ``shift``, the ECO stage's hold target of
5 ps, and one ``make signoff`` from a fresh clone into an empty build
folder.

Fixed outline
-------------

``flow/config.mk`` now gives ``DIE_AREA = 0 0 178.038 111.240`` and
``CORE_AREA = 2.160 2.160 175.878 109.080``, and ``flow/floorplan.tcl``
only measures the netlist against them. The floorplan of the frozen netlist
reports::

    floorplan: cells 7923.0 um2, macros 2106.7 um2, core 173.718 x 106.920 um, utilization 54.00%

With a core 5.4 um narrower (``CORE_AREA=2.160 2.160 170.478 109.080`` on
the make command line, ``do-2_1_floorplan``) it stops::

    floorplan: cells 7923.0 um2, macros 2106.7 um2, core 168.318 x 106.920 um, utilization 55.73%
    [ERROR FLW-0980] starting utilization 55.73% is outside 53.5% to 54.5%: the netlist no longer fits the outline fixed at the RTL freeze

``flow/check_floorplan.tcl``, which CI runs after placement, compares the
die and core of ``2_1_floorplan.odb`` with the settings. Given a settings
file with a die 2.16 um wider, it failed::

    FAIL  die 0.000 0.000 178.038 111.240 um, fixed 0.000 0.000 180.198 111.240

Scan enable in ``shift``
------------------------

``constraints/shift.sdc`` holds only ``test_mode`` at 1. ``scan_en`` is an
input with the 530 ps budget against the 100 MHz ``clk``, so both of its
values are timed: shift, and capture through the functional paths. On the
layout of commit 5dcfa2b, before any other change, sign-off's timing groups
(``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``)
all passed. The timed endpoints rose from 45,870 to 56,927 and the
exceptions fell from 4 to 3, the case analysis on ``scan_en`` being gone.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``shift`` on the 5dcfa2b layout
     - SS
     - TT
     - FF
   * - Worst setup, ``scan_en`` to a flop's SE
     - +8219.6 ps
     - +8538.4 ps
     - +8700.1 ps
   * - Worst hold (a shift path)
     - +24.3 ps
     - +12.2 ps
     - +2.7 ps
   * - Worst slew (0.32 ns limit)
     - 0.3022 ns, a packer net
     - 0.2811 ns, a flop's SE
     - 0.2814 ns, a flop's SE

The own timing report (``make timing-report``) now measures the tree in
``shift``: 302 buffers reaching 11,042 scan flops and 15 clock gates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``scan_en`` tree, 5dcfa2b layout
     - SS
     - FF
   * - Setup slack at the scan flops
     - +8219.6 ps
     - +8700.1 ps
   * - Hold slack at the scan flops
     - +32.3 ps
     - +22.7 ps
   * - Setup and hold at the clock gates' test enables
     - +8402.7, +340.0 ps
     - +8776.5, +204.0 ps
   * - Worst slew in the tree
     - 300.7 ps
     - 281.4 ps

Nothing failed, so nothing in the tree was changed. Its slew, 94% of the
Liberty limit at SS, comes from the slew repair of ``repair_design``, which
builds the tree to the limit because ``flow.sdc`` gives the scan controls
eight ``clk`` cycles. That multicycle and the three others on the scan
controls keep their written reason in ``flow.sdc``. The shift mode now
times ``scan_en`` against its real clock with 0.6 ns less constraint.

Own timing report
-----------------

``flow/timing_report.tcl`` read the mode's SDC before the parasitics, so
``at_mean_arrival`` chose its reference register from clock arrivals
without wire delay. It now reads the SPEF first (or, before routing, the
clocks alone, then the estimate), and then the SDC. In ``shift`` it frees
``test_mode`` once the budgets are read, since with the divider's gate
enable held at 1 OpenSTA passes no edge through the gate and ``ctl_clk``
loses its source latency. On the 5dcfa2b layout:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Hold at FF
     - Before
     - After
   * - ``func``
     - 0.0 ps (input port paths)
     - +2.7 ps, as sign-off
   * - ``shift``
     - -110.2 ps, 43 endpoints on ``ctl_clk``
     - +2.7 ps, as sign-off

Setup agrees with sign-off too (``func`` SS +84.1 ps, ``shift`` SS
+7731.2 ps). The hold repair after global route and the ECO stage take
their endpoints from this report, so both now see the ports as sign-off
does.

Stage reuse by content
----------------------

Before each stage the Makefile runs ``flow/stage_inputs.py check``, which
hashes the inputs of every stage and removes the first stage whose hash
differs from its record, with every stage after it. A stage whose results
stand is then not handed to the flow's make at all, so file dates decide
nothing, and a stage is recorded only if its inputs hash after it as they
did before. ``gds`` is a stage of its own. In the first clean pass, the
checkout's ``flow/eco.tcl`` was replaced after detailed route, and the next
``make signoff`` printed::

    [stages] eco: no record of its inputs, so it and every later stage are redone
    [stages] kept: synth floorplan place cts grt route; 72 files touched in stage order
    synth: results stand, inputs unchanged

With a pending hash for ``synth`` that differs from the present inputs, the
record step refuses::

    [stages] error: the inputs of synth changed while it ran, so its results are not recorded and the next check redoes it

ECO stage
---------

The ECO's hold target is 5 ps at FF over ``func`` and ``shift``, each mode
and corner measured in a session of its own on the extracted routed
layout. New buffers are legalized two sites clear of other cells with
every other cell locked, and their supplies are connected before routing.

Repairing the route in place did not converge:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Database
     - Buffers
     - Incremental detailed route
   * - 5dcfa2b, ``5_3_fillcell.odb``
     - 9
     - Stopped in its first pass with ``DRT-1231`` on the SE pin of
       ``u_wavelet/gather_band[2].bottom_row[3]``, 20 um from the nearest
       new buffer, on a net that the ECO had not touched. Routing again
       the nets of every cell within 1 um of a new buffer (345 nets) and
       keeping new buffers two sites clear changed nothing.
   * - First clean pass (a9d07a9), ``5_3_fillcell.odb``
     - 31
     - 459 violations after the first pass and 426 after the second, M1
       and M2 spacing almost all, then a stop with ``DRT-1231`` on three
       pins. Keeping new buffers two sites clear gave 453 after the first
       pass. Connecting their supplies before routing gave the same 151
       violations at 30% of the first pass, where that run ended for want
       of memory.

With no change made at all, the router's check in a new session
(``drt::check_drc_cmd`` on a 20 x 20 um window of the 5dcfa2b database,
fillers removed) already finds M2 Metal Spacing and Lef58EolKeepOut
markers of 8 x 18 nm at (23.42, 39.87) um, on a database whose detailed
route ended with no violation and whose GDS passes the deck. So the
router, reading back a routed database, sees errors that were not there
when it wrote it, and repairing them in place goes slowly and ends on
pins without access. The stage therefore takes off every signal wire once
the buffers are placed and routes all nets again from the guides, as the
first detailed route did (58,348 nets on the first clean pass's database).
Should the router still stop with ``DRT-1231``, the nets of the pins that
it names are routed again, for up to three rounds.

The stage's earlier forms were run on copies of the routed databases, with
the measurement reused, and stopped by hand once their course was clear.
