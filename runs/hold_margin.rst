Hold margin of the post-tree repair
===================================

The post-tree script (``flow/post_cts.tcl``) repairs hold at the fast
corner to ``FBC_HOLD_MARGIN``, set at 10 ps in ``flow/config.mk`` as 6 ps
for a flat top and 4 ps for the leaf arrivals moving once the tree is
routed. Global route repairs to the same margin, first with both corners
loaded and then at FF alone (``flow/hold_fix.tcl``), and the ECO to 5 ps on
the extracted layout. This record measures how far the hold slack of every
endpoint at FF moves from the post-tree estimate to the routed, extracted
layout of release 1.0 (0309dfb), clean-checkout ``make signoff``, and
derives the margin from it. Nothing in the flow was changed.

Sessions
--------

Every list holds the hold slack at FF of every endpoint (``FBC_DETAIL_BELOW``
1000 ps), 22,935 endpoints in ``func`` and 33,993 in ``shift`` and with
``flow.sdc``. The databases are the release run's results.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Stage
     - Parasitics
     - Session
   * - ``4_cts.odb``
     - placement estimate
     - ``flow/timing_report.tcl`` as it stands, and a measuring session with
       the clocks propagated before the estimate (see below)
   * - ``5_1_grt.odb``
     - global route estimate (``grt::have_routes`` is 1 after ``read_db``)
     - ``flow/timing_report.tcl``
   * - ``6_final.odb``
     - ``6_final.spef``
     - ``flow/timing_report.tcl``

The final lists give the release's own figures, hold +3.8 ps in both modes
and setup +249.1 ps at FF in ``func``, so they are the sign-off view.

After the tree, 531 ``BUFx2`` hold buffers were added and nothing else but
fill: 416 named ``hold*`` by the repair after global route, 84
``hold_fix_*`` and 31 ``eco_hold_*``. One NAND2 was swapped to SLVT by the
ECO. The 674 endpoints in the fanout of these buffers (648 outside the
``ctl_clk`` registers) move up by design and are kept apart. The 138
endpoints of the 46 ``ctl_clk`` registers are left
out of the tables, because the post-tree repair leaves them out
(``flow/hold_exclusion.tcl``).

Clock nets in the placement estimate
------------------------------------

``estimate_parasitics -placement`` gives an ideal clock's nets no wire at
all. ``timing_report.tcl`` reads the clocks, estimates, and only then
propagates them, so on ``4_cts.odb`` the tree has no wire load.
``report_net clock_root_net`` shows 0.000 fF of wire that way and 20.407 fF
with the clocks propagated before the estimate. The global route estimate
and the SPEF are not affected (20.895 fF from the global route with ideal
clocks). ``clock_report.tcl`` and the post-tree script propagate the clocks
before they estimate.

.. list-table:: ``4_cts.odb``, ``flow.sdc``, FF
   :header-rows: 1
   :widths: 52 16 16 16

   * - Session
     - Worst hold (ps)
     - Worst without ``ctl_clk`` captures (ps)
     - Under 10 ps without ``ctl_clk``
   * - One corner: clocks, estimate, constraints (``timing_report.tcl``)
     - -13.5
     - -13.5
     - 542
   * - One corner: clocks propagated, estimate, constraints
     - -21.7
     - +5.7
     - 134
   * - One corner: constraints, estimate
     - -21.7
     - +4.2
     - 155
   * - Both corners: clocks, estimate, constraints
     - -62.4
     - -13.5
     - 549
   * - Both corners: clocks propagated, estimate, constraints
     - -104.2
     - +6.3
     - 128
   * - Both corners: constraints, estimate (as the post-tree script)
     - -104.2
     - +6.4
     - 95

With the tree unloaded, the movement to the routed layout looks larger than
it is: a fall of 13.9 ps covers 99% of the endpoints under 30 ps (worst of
``func`` and ``shift``, without later buffers and ``ctl_clk`` registers),
and 17.6 ps covers 99.9%. The tables below take the post-tree
slack with the clock nets estimated.

Movement to the routed layout
-----------------------------

At FF alone, post-tree slack with the clocks propagated before the
estimate, worst of ``func`` and ``shift`` at each stage. The generator is
``flow/hold_movement.py``:

::

    Hold slack, final - cts (ps)
    Endpoints                                  Count   0.1%     1%     5%   50%    95%    99%    Min    Max
    without later buffers                      33207  -24.4  -15.4   -7.8  +0.0  +17.9  +30.9  -29.8  +46.1
    without later buffers, under 30 ps at cts  13730  -14.4   -7.8   -4.0  -0.2   +4.9  +10.2  -19.2  +20.7
    behind later buffers                         648   -9.6   -6.2   -3.7  +5.6  +12.0  +14.8  -10.9  +20.3
    behind later buffers, under 30 ps at cts     540   -8.9   -5.7   -1.6  +6.3  +12.3  +15.6   -9.0  +20.3
    from input ports, under 30 ps at cts         219  -19.1  -18.5  -14.8  -2.9   +4.9   +6.8  -19.2   +7.0
    from registers, under 30 ps at cts         13511  -10.9   -6.8   -3.8  -0.2   +4.9  +10.3  -12.8  +20.7
    scan SI, without later buffers             10608  -11.8   -7.4   -3.7  -0.2   +4.9   +9.8  -18.8  +16.8
    register D, without later buffers          10763  -19.0   -9.7   -5.1  -0.2   +2.8   +7.6  -29.8  +19.2
    scan SE, without later buffers             10996  -26.4  -21.3  -12.8  +5.0  +26.9  +36.7  -29.7  +46.1
    SRAM input, without later buffers            496  -16.7   -8.0   -3.1  +1.6  +11.0  +15.1  -16.9  +20.7
    output port, without later buffers           312  -13.4   -2.4   +0.5  +4.2  +10.9  +12.3  -16.8  +16.7
    clock gate, without later buffers             32   -6.6   -6.5   -6.0  -0.6  +13.5  +22.8   -6.6  +26.7

    Hold slack, final - grt (ps)
    Endpoints                                  Count   0.1%     1%     5%    50%   95%    99%    Min    Max
    without later buffers                      33207  -35.3  -30.3  -24.0   -1.9  +1.3   +4.4  -42.4  +13.6
    without later buffers, under 30 ps at grt  13546   -8.7   -6.0   -3.5   -0.7  +2.2   +4.8  -12.9   +9.8
    behind later buffers                         648   -8.5   -7.9   -6.3   -1.3  +2.7   +4.8   -9.0  +11.5
    behind later buffers, under 30 ps at grt     534   -8.6   -7.9   -6.5   -1.0  +2.8   +4.6   -9.0  +11.5
    from input ports, under 30 ps at grt         215  -12.8   -9.5   -8.5   -5.1  +0.9   +4.0  -12.9   +4.6
    from registers, under 30 ps at grt         13331   -7.4   -5.2   -3.2   -0.6  +2.2   +4.8   -9.8   +9.8
    scan SI, without later buffers             10608   -8.1   -5.4   -3.2   -0.6  +2.2   +4.9  -14.9  +10.1
    register D, without later buffers          10763   -9.7   -7.1   -4.8   -1.6  +0.9   +3.5  -21.9   +9.1
    scan SE, without later buffers             10996  -36.7  -32.8  -28.9  -14.9  -6.5   -0.9  -42.4   +8.4
    SRAM input, without later buffers            496  -10.5   -7.6   -4.9   -0.8  +3.6   +5.5  -11.5   +6.4
    output port, without later buffers           312   -7.4   -3.9   -2.4   +1.5  +8.4  +10.0   -7.9  +13.6
    clock gate, without later buffers             32  -28.0  -26.7  -23.4   -9.0  -0.4   +3.0  -28.1   +4.4

The ``func`` and ``shift`` lists agree on every class but the scan enable
pins and the clock gates, which ``func`` holds constant. The ``scan_en``
tree moves most, down by 14.9 ps at the median from global route to the
end, but its slack stays above 20 ps, so it does not reach the margin. The
endpoints that matter are those under 30 ps. Among them the paths from
registers fall by 6.8 ps at 1%, and the paths from the pixel and stream
inputs by 18.5 ps. Their input delays count from a budget reference
register in a lane, whose arrival falls more than that of the tile
assembler's registers once the tree is extracted. On the release's worst
hold path (``s_pix_tdata[26]`` to ``u_tile_assembler/spare_data[26]``, FF
alone, ``func``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - After the tree (ps)
     - Final (ps)
     - Change (ps)
   * - Reference register's clock arrival (launch)
     - 172.0
     - 156.1
     - -15.9
   * - Input wire and logic to the D pin
     - 56.5
     - 46.6
     - -9.9
   * - Capture clock arrival
     - 194.9
     - 185.5
     - -9.4
   * - Hold slack
     - +20.4
     - +3.8
     - -16.6

The estimated trunk is slower than the extracted one (38.6 ps against
27.9 ps into ``clkbuf_0_clk``), and the reference register also changed,
from ``g_lane[0].u_lane/u_slots/hold_data[41]`` to
``g_lane[1].u_lane/u_slots/hold_data[9]``. Behind the 31 ECO buffers alone,
the slack rose by 0.6 to 11.5 ps from global route to the end.

Both corners against one
------------------------

The post-tree repair sees FF in a session with both corners loaded, and
reads ``flow.sdc`` before the clock nets are estimated. On ``4_cts.odb``,
read in that order, the two sessions differ as follows (both corners less
FF alone, in ps):

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Launch and capture
     - Endpoints
     - Both corners less one corner
   * - ``clk`` register to ``clk`` register, behind a clock gate or not
     - 21,671
     - 0.0 (one endpoint +8.6)
   * - ``clk`` register to SRAM input or clock gate
     - 551
     - 0.0
   * - ``clk`` register to ``ctl_clk`` register
     - 61
     - -73.5 to -90.4
   * - ``ctl_clk`` register to ``clk`` register
     - 31
     - -1.3 to -10.7
   * - ``ctl_clk`` register to ``ctl_clk`` register
     - 18
     - 0.0
   * - Input port to ``clk`` register or clock gate (``scan_en`` 11,011)
     - 11,290
     - +8.8
   * - Input port to ``ctl_clk`` register
     - 59
     - -70.9 (``scan_en``), -4.4 (AXI4-Lite)
   * - Register to output port
     - 307
     - -8.8 (``clk``), +4.4 (``ctl_clk``)
   * - ``s_axil_aresetn`` to AXI4-Lite ready and valid outputs
     - 5
     - -49.1 to -67.5

The worst hold at FF is 82.5 ps apart (-104.2 ps with both corners, -21.7
ps alone), on ``u_control/s_axil_rdata[0]``, a ``ctl_clk`` register. Only
the ``ctl_clk`` registers, which the repair leaves out, and the port paths
differ. Registers behind the ``clk`` clock gates time exactly as alone. The
port paths move by the arrival of a different budget reference register:
with both corners ``at_mean_arrival`` takes
``g_lane[2].u_lane/u_queue/entry_data[0][103]`` for ``clk``, alone
``u_wavelet/low_update_line[48]``. The repair therefore sees the input
paths 8.8 ps better than sign-off will.

The order of reading matters twice. Read before the estimate (as in the
post-tree script) or after it with the clocks propagated first, the
budgets take different reference registers, and 11,702 endpoints, all on
port paths, differ by -1.5 to +19.6 ps at FF alone (-6.1 to +11.5 ps with
both corners). Read after an estimate with ideal clocks (as in
``timing_report.tcl``), 32,167 endpoints differ by up to 34.0 ps, because
the tree then has no wire load.

Movement from the repair's own view, the post-tree slack with both corners
and ``flow.sdc`` read before the estimate, to the final slack at FF alone
(worst of ``func`` and ``shift``):

::

    Hold slack, final - cts (ps)
    Endpoints                                  Count   0.1%     1%     5%    50%    95%    99%    Min    Max
    without later buffers                      33207  -31.7  -22.6  -14.2   -0.2  +11.3  +23.6  -37.1  +70.3
    without later buffers, under 30 ps at cts  13678  -16.5   -9.4   -4.2   -0.2   +4.9  +10.3  -23.9  +70.3
    behind later buffers                         648  -16.2  -11.7   -5.7   +5.2  +11.9  +14.8  -16.3  +20.3
    behind later buffers, under 30 ps at cts     540  -16.2  -12.7   -6.1   +6.2  +12.3  +15.6  -16.3  +20.3
    from input ports, under 30 ps at cts         143  -23.8  -22.9  -19.3  -10.5   -1.4  +64.8  -23.9  +70.3
    from registers, under 30 ps at cts         13535  -11.0   -6.8   -3.8   -0.2   +4.9  +10.2  -15.9  +20.7
    scan SI, without later buffers             10608  -11.8   -7.3   -3.7   -0.2   +4.9   +9.9  -26.1  +16.8
    register D, without later buffers          10763  -25.7  -11.4   -5.7   -0.2   +2.7   +7.6  -33.8  +18.8
    scan SE, without later buffers             10996  -33.8  -28.7  -20.1   -2.4  +19.6  +29.4  -37.1  +38.7
    SRAM input, without later buffers            496  -16.7   -8.0   -3.1   +1.6  +11.0  +15.1  -16.9  +20.7
    output port, without later buffers           312  -17.5  -10.2   -3.2   +8.7  +12.8  +51.1  -18.6  +70.3
    clock gate, without later buffers             32  -13.4  -12.1   -8.9   -2.7  +13.5  +17.7  -13.6  +19.3

The 15 largest falls under 30 ps are all ``u_tile_assembler`` data
registers behind the pixel inputs (``spare_data[26]``: +27.7 ps in the
repair's view, +20.4 ps at FF alone, +3.8 ps at the end, the release's
worst hold).

Margin
------

The margin is the fall that covers the endpoints without later buffers,
taken among those under 30 ps after the tree, plus the 5 ps that the block
keeps at FF after route for a flat top to read hold worse. It is taken in
the repair's own view, since that is the slack the margin is applied to.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - Endpoints under 30 ps, without later buffers
     - Fall at 99% (ps)
     - Fall at 99.9% (ps)
     - Margin for 99% (ps)
     - Margin for 99.9% (ps)
   * - Repair's view, every startpoint (13,678)
     - 9.4
     - 16.5
     - 14.4, so 15
     - 21.5, so 22
   * - Repair's view, paths from registers (13,535)
     - 6.8
     - 11.0
     - 11.8, so 12
     - 16.0, so 16
   * - FF alone with the tree loaded, every startpoint (13,730)
     - 7.8
     - 14.4
     - 12.8, so 13
     - 19.4, so 20

A margin of 15 ps covers 99% of the endpoints in the view that the repair
uses. The present 10 ps leaves 452 of the 13,678 endpoints (3.3%) short,
those that fall by more than 5 ps, and 4 ps of movement covers only 94.6%.
The 99.9% figure is set by the 143 paths from input ports, whose fall
comes mostly from the budget reference register and from the 8.8 ps by
which the repair's view reads them better than one corner does. Without
them, 12 ps covers 99% and 16 ps 99.9%. The tail is left to the repair
after global route, whose own fall to the end is 6.0 ps at 99% and 8.7 ps
at 99.9%, and to the ECO.

The margin costs buffers. On ``4_cts.odb`` in the repair's view, outside
the ``ctl_clk`` registers, 95 endpoints are under 10 ps, 1,032 under
12 ps, 2,892 under 15 ps, 9,285 under 20 ps and 11,263 under 22 ps. Each
of them is a candidate for a further buffer, against the 4,900 that the
repair inserted at 10 ps.

Margins of release 1.1
----------------------

Release 1.1 does not add the 5 ps at each stage. It takes each stage's
margin as the fall that 99% of the endpoints stay within, so that they end
at 0 ps or more on the extracted layout, and leaves the 5 ps to the ECO,
which measures the routed layout as sign-off does and repairs in rounds
until every endpoint in ``func`` and ``shift`` has 5 ps at FF. Adding the
5 ps before routing would buffer every endpoint within 5 ps of the margin,
most of which end above 5 ps anyway, where the ECO buffers only those that
end below it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Repair
     - View
     - Fall at 99% (ps)
     - Margin (ps)
   * - After the tree (``FBC_HOLD_MARGIN``)
     - both corners, the repair's own
     - 9.4
     - 10
   * - After global route (``FBC_GRT_HOLD_MARGIN``)
     - FF alone, global-route estimate
     - 6.0
     - 6
   * - ECO (``FBC_ECO_HOLD_MARGIN``)
     - FF alone, extracted, ``func`` and ``shift``
     - 0
     - 5

In the release 1.1 run, with the chains stitched by clock arrival, the
post-tree repair found 1,009 endpoints under 10 ps and inserted 829 cells.
After global route 14 endpoints were under 6 ps at FF alone (15 cells),
and the ECO found 21 under 5 ps on the extracted layout (worst -1.1 ps)
and 7 more after rerouting (28 cells in all). That is 35 endpoints of
about 23,000 timed at FF that fell further than their margin allowed,
fewer than the 1% that the margins leave to the ECO.

Commands
--------

The Liberty lists come from the flow's makefile:

::

    make -s --no-print-directory -f /opt/orfs/flow/Makefile FLOW_HOME=/opt/orfs/flow \
      DESIGN_CONFIG=flow/config.mk WORK_HOME=WORK PLATFORM_DIR=KIT \
      print-FAST_LIB_FILES print-SLOW_LIB_FILES

Each stage and mode was timed by the project's report with the environment
of ``make timing-report`` at FF, ``FBC_SPEF`` only for ``6_final``:

::

    FBC_PROJECT=. FBC_DATABASE=RESULTS/5_1_grt.odb FBC_KIT=KIT FBC_CORNER=fast \
      FBC_MODE=func FBC_LIBS="FAST_LIB_FILES" FBC_CLOCK_LAYER=M5 \
      FBC_REPORT=5_1_grt_func_fast.rpt FBC_DETAIL=5_1_grt_func_fast.txt FBC_DETAIL_BELOW=1000 \
      openroad -no_splash -threads 2 -exit flow/timing_report.tcl

The other ``4_cts.odb`` lists come from a measuring session that loads FF
alone, or both corners as ``CORNERS = slow fast`` does (``define_corners
slow fast`` and ``read_liberty -corner`` for each), reads the database and
``setRC.tcl``, sets ``set_wire_rc -clock -layer M5``, and then reads in one
of three orders before ``set_propagated_clock [all_clocks]`` (and, in
``shift``, ``unset_case_analysis`` on ``test_mode``). The mode lists take
the mode's clocks file and SDC in place of ``clocks_func.sdc`` and
``flow.sdc``:

::

    read_sdc constraints/clocks_func.sdc; estimate_parasitics -placement; read_sdc constraints/flow.sdc
    read_sdc constraints/clocks_func.sdc; set_propagated_clock [all_clocks]; estimate_parasitics -placement; read_sdc constraints/flow.sdc
    read_sdc constraints/flow.sdc; estimate_parasitics -placement

It writes the endpoints with ``find_timing_paths -path_delay min -corner
fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 1000`` in
the format of ``FBC_DETAIL``, and each endpoint's startpoint (the last
input port or register clock pin on its path). The endpoints behind later
buffers are those that ``get_fanout -from BUFFER/Y -endpoints_only -flat
-trace_arcs all`` gives on ``6_final.odb`` for the hold buffers that
``4_cts.odb`` does not contain. The ``ctl_clk`` registers are those of
``all_registers -clock ctl_clk``. The tables above were then printed by:

::

    python3 flow/hold_movement.py 4_cts_func.txt,4_cts_shift.txt \
      5_1_grt_func_fast.txt,5_1_grt_shift_fast.txt 6_final_func_fast.txt,6_final_shift_fast.txt \
      --labels cts,grt,final --buffered buffered.txt --exclude ctl_clk.txt --starts starts_shift.txt
    python3 flow/hold_movement.py 4_cts_both_flow_sdc_first.txt 6_final_func_fast.txt,6_final_shift_fast.txt \
      --labels cts,final --buffered buffered.txt --exclude ctl_clk.txt --starts starts_both.txt

Not measured
------------

``5_3_fillcell.odb`` was not timed, since no extraction of it was kept and
none was run, so the movement that the ECO's own reroute added is inside
the final - grt figures and not split out. The slow corner was not
measured. The figures come from one layout, so the quantiles carry the
sampling of one run. The post-tree repair ran on a database that then
still lacked the port delay buffers and the last detailed placement, so
its view is taken from ``4_cts.odb``, after those steps, and not from the
moment of the repair. No flow run was made with 15 ps, so its buffer
count, setup slack and congestion are not known.
