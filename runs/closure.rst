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

After the release run, every RTL, SDC and flow script of its clone was
touched and ``make gds`` run again. It took 21 s and handed nothing to the
flow's make::

    synth: results stand, inputs unchanged
    ...
    gds: results stand, inputs unchanged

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

In the closing run the stage found 31 endpoints under 5 ps at FF (the
same 31 as in the first clean pass, whose layout up to detailed route was
identical), inserted 31 ``BUFx2`` buffers with none held back by setup,
and swapped one driver to SLVT for slew. It then routed all 58,348 signal
nets from the guides in 56 minutes and one round, with no ``DRT-1231``:

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - Violations after pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - First detailed route (66 min)
     - 16,641
     - 1,954
     - 1,409
     - 58
     - 5
     - 4
     - 4
     - 0
   * - ECO route (57 min)
     - 16,809
     - 2,013
     - 1,288
     - 33
     - 3
     - 3
     - 0
     -

Closing run
-----------

A fresh clone with ``build/`` linked to an empty folder under
``/var/cache``, one ``make signoff`` on 8 cores (``CPUS=0-7``), 10,842 s
of wall time, no stage adopted by hand. The clone was made at commit
71bb072 and moved to 0309dfb while detailed route ran; 0309dfb changes only
``flow/eco.tcl``, which no stage before the ECO reads, so every stage ran
from the content of 0309dfb. Up to detailed route the layout equals the
first clean pass's (the same 31 ECO endpoints and 58,348 nets). The last
line::

    SIGNOFF PASS paulownia_fbc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``lock`` is not applicable in a clone with no locked limits beside it. The
own checks all passed (router, scan 34 of 34, four-state, withdrawn shape,
clocks, SLVT share, utilization), and ``make views`` ended
``views: every view present, none names fakeregfile_128x64``. The record
check compared 19 figures with ``runs/signoff.csv`` and passed, so the file
was not recorded again.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release run, 0309dfb
   * - Setup, ``func`` SS (sign-off)
     - +84.1 ps
   * - Hold, ``func`` and ``shift`` FF (sign-off)
     - +3.8 ps, ``s_pix_tdata[26]`` to ``u_tile_assembler/spare_data[26]``
   * - Hold, ``func`` and ``shift`` SS (sign-off)
     - +22.8 ps
   * - Setup, ``shift`` SS (sign-off)
     - +7731.2 ps
   * - ``scan_en`` tree, SS
     - setup +8236.2 ps, hold +33.7 ps, clock gates +8408.5 and +341.1 ps, slew 293.2 ps
   * - ``scan_en`` tree, FF
     - setup +8721.2 ps, hold +21.0 ps, clock gates +8784.1 and +202.9 ps, slew 272.5 ps
   * - Skew
     - 52.5 ps SS (own), 50.2 ps (sign-off)
   * - Insertion, ``clk`` and ``ctl_clk`` at SS
     - 277.7 ps, 258.8 ps
   * - Insertion, ``clk`` and ``ctl_clk`` at FF
     - 192.9 ps, 176.2 ps
   * - Port registers from the mean arrival
     - 23.1 ps SS, 22.6 ps FF (own, window 25 ps)
   * - IR drop
     - 0.81% (5.69 mV) on VDD, 0.81% on VSS
   * - Power, workload at TT
     - 29.36 mW
   * - Router and deck
     - 0 and 0
   * - Die, core
     - 19,805 um2, 18,574 um2
   * - Utilization
     - 54.00% at the floorplan, 57.3% routed, channels 52.3% to 67.4%
   * - Cells
     - 57,941 placed, SLVT 1.3%

Hold at FF came out at 3.8 ps, under the ECO's 5 ps. The ECO measures
before it routes everything again, and the new wires moved hold at other
endpoints by a few ps. Reaching 5 ps after the reroute needs a second
measurement and repair on the rerouted layout, which was not run.
