Hold buffers of the release layout
==================================

The signed-off layout of release 1.0 (0309dfb), clean-checkout ``make
signoff``, holds 5,445 hold buffers, every one a ``BUFx2_ASAP7_75t_L``.
Together they take 396.9 um2, 4.7% of sign-off's 8,445.6 um2 of cells, and
0.353 mW, 1.2% of the 29.36 mW that sign-off measured on the workload at
TT. This record sorts them by the paths that they delay, before anything in
the flow is changed. Every figure below was made by ``flow/hold_breakdown.tcl``
on that run's own databases, parasitics, activity and sign-off folder
(commands at the end). Nothing was rebuilt.

Where the buffers come from
---------------------------

Each repair names its buffers in its own way: the resizer ``hold<N>``
(under a module prefix for some, such as ``u_header_buffer/hold9617``),
``flow/hold_fix.tcl`` ``hold_fix_<N>`` and ``flow/eco.tcl``
``eco_hold_<N>``. The stage databases were read for these names:

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 16 14

   * - Database
     - ``hold<N>``
     - ``hold_fix_<N>``
     - ``eco_hold_<N>``
     - Total
   * - ``4_cts.odb``
     - 4,914
     - 0
     - 0
     - 4,914
   * - ``5_1_grt.odb``
     - 5,330
     - 84
     - 0
     - 5,414
   * - ``5_3_fillcell.odb``
     - 5,330
     - 84
     - 0
     - 5,414
   * - ``5_4_eco.odb``
     - 5,330
     - 84
     - 31
     - 5,445
   * - ``6_final.odb``
     - 5,330
     - 84
     - 31
     - 5,445

Against the logs:

.. list-table::
   :header-rows: 1
   :widths: 34 40 13 13

   * - Repair
     - Log line
     - Logged
     - In ``6_final.odb``
   * - Post-tree repair (``4_1_cts.log``)
     - ``RSZ-0032 Inserted 4900 hold buffers``
     - 4,900
     - 4,914
   * - ``repair_timing`` after global route (``5_1_grt.log``)
     - ``RSZ-0032 Inserted 416 hold buffers``
     - 416
     - 416
   * - ``flow/hold_fix.tcl`` (``5_1_grt.log``)
     - ``hold repair: 66 endpoints ... 84 buffers``
     - 84
     - 84
   * - ``flow/eco.tcl`` (``5_4_eco.log``)
     - ``eco: 31 buffers``
     - 31
     - 31
   * - Total
     -
     - 5,431
     - 5,445

No hold buffer of an earlier stage is missing from ``6_final.odb``, and
none was renamed or resized. The 14 over the post-tree repair's own count
are named by that repair (``hold6481`` to ``hold11395``, one number
unused), and its table's last row also says 4,900. The cause of the
difference in the resizer's count was not traced. ``port_delay_1``, a
``BUFx2`` on a leaf clock net that delays an early port register, is a
clock-path delay and is not counted.

Classes
-------

For each buffer the script follows the chain of hold buffers up to its
driver and down to the pins that it feeds, and asks the timer (FF, one
corner in the session, extracted parasitics) for the worst hold path
through the buffer to each endpoint, with its startpoint and its launch
and capture clocks. An endpoint is classed by its pin first and by its
launch second, by the first of these rules that fits:

- scan shift: the scan input (``SI``) of an ``SDFH`` flop, launched by a
  flop; scan_in port: the same pin launched by a ``scan_in`` port;
- clock gate enable: ``ENA`` or ``SE`` of an ICG;
- scan enable: ``SE`` of a scan flop;
- input port: any other endpoint launched by an input port;
- clock crossing: launch and capture clocks differ (``clk`` and ``ctl_clk``);
- SRAM input: a pin of a ``fakeregfile_64x64`` or ``fakeram_256x64``;
- register: a ``D`` pin launched by a register of the same clock;
- output port: the only other kind found, an output port launched by a
  register.

A buffer takes the class of its worst endpoint in ``func``, and in
``shift`` only where no ``func`` path passes it (the two ``scan_en``
buffers). 505 buffers also delay endpoints of other classes. Most of them
sit on a net driven straight by a flop's ``QN`` that feeds the next scan
input, functional logic and SRAM inputs together, so that a buffer at the
driver delays them all. 135 buffers have a path between ``clk`` and
``ctl_clk`` among their endpoints, and 132 of them are scan shift buffers
where a chain passes between the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 18 9 9 10 11 11 10 11 11

   * - Class
     - Buffers
     - Of them ECO or ``hold_fix``
     - Area (um2)
     - Power (uW)
     - Share of hold buffer power
     - Share of total power
     - Leakage (nW)
     - Also other classes
   * - Scan shift
     - 4,111
     - 53
     - 299.7
     - 209.3
     - 59.3%
     - 0.71%
     - 3,543
     - 246
   * - SRAM input
     - 893
     - 0
     - 65.1
     - 119.1
     - 33.8%
     - 0.41%
     - 826
     - 231
   * - Input port
     - 263
     - 56
     - 19.2
     - 17.5
     - 4.9%
     - 0.06%
     - 195
     - 0
   * - Register
     - 133
     - 1
     - 9.7
     - 6.8
     - 1.9%
     - 0.02%
     - 141
     - 25
   * - Scan_in port
     - 38
     - 5
     - 2.8
     - 0.05
     - 0.01%
     - 0.000%
     - 50
     - 0
   * - Output port
     - 3
     - 0
     - 0.2
     - 0.01
     - 0.00%
     - 0.000%
     - 4
     - 0
   * - Clock crossing
     - 2
     - 0
     - 0.1
     - 0.00
     - 0.00%
     - 0.000%
     - 3
     - 2
   * - Scan enable
     - 2
     - 0
     - 0.1
     - 0.00
     - 0.00%
     - 0.000%
     - 3
     - 1
   * - Clock gate enable
     - 0
     -
     -
     -
     -
     -
     -
     -
   * - All
     - 5,445
     - 115
     - 396.9
     - 352.7
     - 100%
     - 1.20%
     - 4,764
     - 505

Four ICG ``ENA`` pins in ``func`` (19 ICG pins in ``shift``) lie behind
hold buffers, but none is the worst endpoint of its buffer, so the clock
gate class holds no buffer. The three output port buffers sit on
``s_axil_arready`` and ``s_axil_bvalid``, and the two clock crossing
buffers on ``u_control/budget[0]`` and ``budget[1]`` into the tile
assembler. Four of the five were inserted by the post-tree repair, whose
table starts at ``s_axil_bvalid`` at -66.6 ps with both corners in one
session, and one by the repair after global route. The two scan enable
buffers (``hold8247``, ``hold8248``) sit at the root of the ``scan_en``
tree, on both sides of its input buffer, ahead of all 11,042 scan flops
and the clock gates' test enables.

Power is OpenSTA's per-instance power at TT on ``6_final.spef``, with the
workload's activity (``activity.tcl``) and the ports' drivers and loads of
``constraints/ports.sdc``, and no clock defined, as sign-off takes it. The
cells came to 22.720 mW, and with the SRAMs' 6.6 mW of
``signoff/paulownia_fbc.limits.toml`` added to 29.320 mW, 0.13% under
sign-off's 29.357 mW. The 5,445 buffers came to 352.71 uW, and sign-off's
own instance table (``power/instances.tsv``, on its own extraction) gives
each of them the same figure. Every pin of the hold buffers has its
activity from the workload. The scan input, scan enable, clock crossing
and output port buffers barely toggle on the workload, so their share is
close to zero.

Hold slack without the buffers
------------------------------

Each class was timed at FF without its own buffers, one mode and one
corner in each session: the fast Liberty alone, ``6_final.odb``, the
class's buffers removed by instance (``rsz::remove_buffers_cmd`` with the
instance list, checked to be neither empty nor unmatched, since an empty
list removes every buffer of the design, the clock tree included), the
extracted SPEF on every net it holds, a placement estimate on each net that
the removal merged, and then the mode's constraints, so that the port
budgets see the layout's clock arrivals. ``shift`` leaves ``test_mode``
free as ``flow/timing_report.tcl`` does. With nothing removed this reads
exactly the extracted figure (worst hold +3.81 ps in both modes, sign-off's
own +3.806 ps).

The endpoints counted for a class are those of its buffers that are of
the class themselves. Buffers of other classes stay in place, so an
endpoint that is also delayed by another class's buffers keeps those. Bins
in ps:

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 8 8 8 8 8 8 8 10

   * - Class, ``func``
     - Buffers
     - Ends
     - < -40
     - -40 to -20
     - -20 to -10
     - -10 to 0
     - 0 to 5
     - 5 to 10
     - >= 10
     - Worst
   * - Scan shift
     - with
     - 2,771
     - 0
     - 0
     - 0
     - 0
     - 3
     - 214
     - 2,554
     - +4.7
   * -
     - without
     - 2,771
     - 0
     - 67
     - 270
     - 756
     - 542
     - 803
     - 333
     - -32.6
   * - SRAM input
     - with
     - 495
     - 0
     - 0
     - 0
     - 0
     - 0
     - 18
     - 477
     - +5.9
   * -
     - without
     - 495
     - 0
     - 77
     - 115
     - 152
     - 54
     - 59
     - 38
     - -33.8
   * - Input port
     - with
     - 329
     - 0
     - 0
     - 0
     - 0
     - 1
     - 44
     - 284
     - +4.9
   * -
     - without
     - 329
     - 0
     - 73
     - 48
     - 4
     - 25
     - 7
     - 172
     - -32.2
   * - Register
     - with
     - 1,034
     - 0
     - 0
     - 0
     - 0
     - 8
     - 66
     - 960
     - +3.8
   * -
     - without
     - 1,034
     - 0
     - 0
     - 0
     - 17
     - 31
     - 103
     - 883
     - -6.0
   * - Scan_in port
     - with
     - 14
     - 0
     - 0
     - 0
     - 0
     - 0
     - 3
     - 11
     - +7.4
   * -
     - without
     - 14
     - 1
     - 1
     - 6
     - 3
     - 0
     - 0
     - 3
     - -40.8
   * - Output port
     - with / without
     - 2
     -
     -
     -
     -
     -
     -
     - 2 / 2
     - +79.9 / +61.0
   * - Clock crossing
     - with / without
     - 4
     -
     -
     -
     -
     -
     -
     - 4 / 4
     - +34.4 / +26.1
   * - Scan enable, ``shift``
     - with / without
     - 11,042
     -
     -
     -
     - 0 / 2
     -
     -
     - 11,042 / 11,040
     - +21.0 / -3.4

``shift`` gives the same figures as ``func`` for every class but scan
enable, whose endpoints are constant in ``func``. Behind the same buffers
the endpoints of other classes end no lower than -3.9 ps (scan shift
buffers), -2.7 ps (SRAM) and -5.1 ps (register) without them.

The removal puts a placement estimate on the merged nets. To size its
error, both modes were also timed with every hold buffer in place and the
nets on both sides of each estimated on top of the extraction. Estimate
less extraction at the class's endpoints, in ps (``func``):

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 12 14 14

   * - Class
     - Ends
     - 5%
     - Median
     - 95%
     - Range
   * - Scan shift
     - 2,771
     - -0.99
     - +0.09
     - +0.69
     - -5.56 to +4.18
   * - SRAM input
     - 495
     - -6.52
     - -0.56
     - +2.76
     - -12.24 to +6.51
   * - Input port
     - 329
     - -0.79
     - 0.00
     - +1.43
     - -2.63 to +3.49
   * - Register
     - 1,034
     - -0.56
     - 0.00
     - +0.94
     - -3.14 to +3.49
   * - Scan enable (``shift``)
     - 11,042
     - -1.48
     - +2.17
     - +5.98
     - -1.50 to +5.99

The nets to the banks' write data inputs, which run from the lanes'
registers to both banks, carry the largest error, so the SRAM row above can
be some ps off either way. The SRAM figures also rest on the typical-only
abstract views of the macros, which give every input a flat 50 ps hold time,
and are estimates.

Without their buffers, 1,093 of the 2,771 scan shift endpoints, 344 of the
495 SRAM inputs and 125 of the 329 input port endpoints would miss hold, by
up to about 33 ps. On the other hand 883 of the 1,034 register endpoints
and 172 of the input port endpoints stay at 10 ps or more without them.
The repairs saw placement and global route estimates, and the post-tree
repair saw both corners in one session, so some of their buffers are not
needed for the repair margins on the extracted layout.

Scan shift pairs
----------------

Each scan input was traced back through buffers to the flop or port that
drives it. 11,026 pairs are flop to flop, and 2,831 of them have at least
one hold buffer between the flops:

.. list-table::
   :header-rows: 1
   :widths: 22 14 21 21 22

   * - Pairs
     - Count
     - On other leaf nets
     - Under other clock gates
     - In other blocks (lanes)
   * - Repaired
     - 2,831
     - 2,829
     - 2,099
     - 1,009
   * - All
     - 11,026
     - 6,087
     - 2,512
     - 1,322

Capture less launch clock arrival at FF, in ps. The nominal arrival is
midway between a pin's early and late rising arrival. The clock term is
what the hold check holds against the data, apart from the library hold
time: the capture's late arrival less the launch's early one, less the
reconvergence credit, plus the 8 ps uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 8 8 8 8 8 8 8 8

   * - Quantity
     - Pairs
     - < -20
     - -20 to -10
     - -10 to 0
     - 0 to 10
     - 10 to 20
     - 20 to 30
     - 30 to 40
     - >= 40
     - Median
   * - Nominal
     - repaired
     - 15
     - 159
     - 855
     - 1,348
     - 404
     - 50
     - 0
     - 0
     - +2.4
   * -
     - all
     - 46
     - 423
     - 5,186
     - 4,901
     - 419
     - 51
     - 0
     - 0
     - 0.0
   * - Late less early
     - repaired
     - 0
     - 0
     - 0
     - 46
     - 322
     - 1,022
     - 1,149
     - 292
     - +30.2
   * -
     - all
     - 0
     - 0
     - 1
     - 157
     - 659
     - 7,928
     - 1,984
     - 297
     - +27.5
   * - Clock term
     - repaired
     - 0
     - 0
     - 0
     - 21
     - 943
     - 994
     - 556
     - 317
     - +25.2
   * -
     - all
     - 0
     - 0
     - 3
     - 5,416
     - 3,555
     - 1,148
     - 585
     - 319
     - +10.3

The nominal skew of the repaired pairs is hardly larger than that of all
pairs. What sets them apart is where their clock paths part: all but two
of them are on different leaf nets, so the 5% derate acts on the clock path
below the point where the trees part, and the reconvergence credit gives
little back. A pair on one leaf net gets nearly all of it back, and its
clock term is the uncertainty. Against that term a bare ``QN`` to ``SI``
path has about 26 ps of clock-to-output delay at FF and nothing else.

The pair that sign-off's ``func`` hold report at SS shows,
``g_lane[0].u_lane/u_slots/hold_data[50]`` into
``g_lane[1].u_lane/u_slots/hold_data[51]`` through ``hold7413``, is one of
these. Its report launches at 228.4 ps (early) and captures at 274.9 ps
(late), 46.5 ps apart, and the reconvergence credit is 17.5 ps, since the
two clock paths share the tree only down to ``clkbuf_leaf_2_clk`` and then
pass through each lane's own clock gate. At FF the generator's report gives
for this pair a nominal difference of +0.27 ps, late less early +28.36 ps
and a clock term of +25.05 ps. The 46 ps is therefore the derate on two
separate branches, not skew.

The 16 chain heads are driven by ``scan_in`` ports, 14 of them through
hold buffers (38 buffers in all, up to five on one input).

Why the shift paths are timed in ``func``
-----------------------------------------

``func`` holds ``scan_en`` at 0 by case analysis, yet the hold checks on the
scan inputs stay in it. In ``asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib`` the
``SI`` pin of ``SDFHx1_ASAP7_75t_L`` has three ``hold_rising`` groups
against ``CLK``: one with ``when : "(D * SE)"`` and ``sdf_cond :
"adacond4"``, one with ``when : "(!D * SE)"`` and ``sdf_cond : "adacond5"``,
and a third with no ``when`` at all. OpenSTA disables a conditional arc
whose condition is false under the constants, which takes out the first two
with ``SE`` at 0. The third is the default arc of the set, which OpenSTA
keeps while ``sta_cond_default_arcs_enabled`` is 1, its default. The hold
check on ``SI`` is thus made in ``func`` by the unconditional arc, whose
values at this pin equal those of the ``!D * SE`` arc, at the same clock
edges as in ``shift``. Hold does not depend on the period, so the two modes
give the same figure for every scan input, as the tables above show.

The generator's ``report_edges`` at the example flop in ``func``
(``liberty_arcs.rpt`` in its work folder)::

    cell SDFHx1_ASAP7_75t_L, SE at 0 by case analysis
    CLK -> SI hold
      ^ -> ^ -2.56:-2.65
      ^ -> v 5.54:5.24
    CLK -> SI hold
      Disabled by constant
      Condition: !D*SE
      ^ -> ^ -2.56:-2.65
      ^ -> v 5.54:5.24
    CLK -> SI hold
      Disabled by constant
      Condition: D*SE
      ^ -> ^ -3.59:-3.70
      ^ -> v 3.02:2.79

and its hold check, with a falling ``SI``::

       5.54  185.14   library hold time
             185.14   data required time
    ...
               7.40   slack (MET)

With ``sta_cond_default_arcs_enabled`` set to 0 in the same session, the
check on that pin is gone (``No paths found``).

Commands
--------

On a build of this checkout, after ``make signoff``, ``make hold-breakdown``
runs the same script on ``build/`` and writes its report to
``build/hold_breakdown/hold_breakdown.txt``. Release 1.1's figures in
runs/release_1_1.rst were made so. For release 1.0's run the script was
given its folders directly:

From the project's root, with the release run's folders under
``/var/cache/paulownia/run2``, on three cores and with three sessions at a
time (about 25 minutes):

.. code-block:: sh

    RUN=/var/cache/paulownia/run2
    ORFS="make -s --no-print-directory -f /opt/orfs/flow/Makefile FLOW_HOME=/opt/orfs/flow \
      DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=/tmp/breakdown/orfs PLATFORM_DIR=$RUN/kit/asap7"
    value() { $ORFS print-$1 | sed 's/^[A-Z_]*: //'; }
    FBC_PROJECT=$PWD \
    FBC_RESULTS=$RUN/flow/results/asap7/paulownia_fbc/base \
    FBC_LOGS=$RUN/flow/logs/asap7/paulownia_fbc/base \
    FBC_KIT=$RUN/kit/asap7 \
    FBC_CLOCK_LAYER="$(value FBC_CLOCK_LAYER)" \
    FBC_FAST_LIBS="$(value FAST_LIB_FILES)" \
    FBC_TT_LIBS="$(value TC_NLDM_LIB_FILES) $(value ADDITIONAL_LIBS)" \
    FBC_ACTIVITY=$RUN/signoff/paulownia_fbc/activity/activity.tcl \
    FBC_SIGNOFF=$RUN/signoff/paulownia_fbc \
    FBC_WORK=/tmp/breakdown/run FBC_REPORT=/tmp/breakdown/run/hold_breakdown.txt FBC_JOBS=3 \
    taskset -c 8,9,10 openroad -no_splash -exit flow/hold_breakdown.tcl

The script stops with ``hold breakdown: FAIL`` and a nonzero exit on a
missing input, a failed session, a removal list that is empty or does not
match, an endpoint that is not found, or a power total more than 2% from
sign-off's. The work folder keeps each session's log and tables.

Not measured
------------

- The slow corner. Hold without the buffers was timed at FF only, and the
  setup slack that removing them would give back was not looked at.
- Routing. The merged nets carry a placement estimate, not a route, and the
  removed buffers' sites and wires were not given back.
- Removing several classes at once, or single buffers of a chain. Each
  session removes one class's buffers and leaves the others.
- Which buffers could go. The figures are per endpoint, and no buffer was
  judged on its own.
- The SRAM inputs on anything but the typical-only views of the macros.
- The cause of the 14 buffers over the post-tree repair's count.
- The nominal arrivals at SS of the example pair. Its SS figures above are
  the ones in sign-off's own report.
