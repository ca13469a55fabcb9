First full pass at the frozen RTL
=================================

``make grt`` and then ``make signoff`` on the RTL of commit ee29eb8 (the
freeze), with the flow scripts of that commit, 8 cores (``CPUS=0-7``). This
is the first run that went through every stage to GDS and the whole
sign-off run.

Placement and clock tree
------------------------

Synthesis gave 52,963 cells, and the floorplan a core of 173.718 x 106.920
um at 54.0% with the macros. The scan swap made 11,082 scan flops in 16
chains of 690 to 691. Detailed placement moved cells 0.2 um on average and
17.1 um at most. The tree script's own lines::

    clock tree: root buffer at (7.9, 108.1)
    clock tree with port registers balanced: clk at slow: 11003 sinks, insertion 307.9 ps (late 334.0), skew 68.3 ps, mean 274.8 ps, worst port register -14.5 ps
    clock tree with port registers balanced: ctl_clk at slow: 46 sinks, insertion 284.7 ps (late 307.4), skew 5.2 ps, mean 282.0 ps, worst port register +2.7 ps
    clock tree: double spacing on 105 trunk nets

Post-tree repair with both corners loaded inserted 4,944 hold buffers
(``RSZ-0032``), most of them on scan shift paths, which ``flow.sdc`` times
at the ``clk`` period with ``scan_en`` free.

Clock trunk rule
~~~~~~~~~~~~~~~~

The first detailed route of the trial netlist (detail_route_first.rst) left
4,486 rect-only markers on M5 and 1,695 on M4. The trunk nets carried a
non-default rule of double width, and M4 to M7 allow only the widths of
their ``LEF58_WIDTHTABLE`` (0.024, 0.12, ... um on M4 and M5; 0.032, 0.16,
... um on M6 and M7), so a 0.048 um or 0.064 um wire is illegal there. The
rule now doubles the spacing only. The first pass of this run left no
rect-only marker.

Global route
------------

No overflow, 453,929 um of wire over 57,908 nets::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              206407        122122           59.17%             0 /  0 /  0
    M3              468315        180158           38.47%             0 /  0 /  0
    M4              470367        194189           41.28%             0 /  0 /  0
    M5              527891         45640            8.65%             0 /  0 /  0
    M6              357911         68686           19.19%             0 /  0 /  0
    M7              417022            24            0.01%             0 /  0 /  0

M7 stays nearly empty because the vertical demand fits on M3 and M5 with
room to spare, and the router assigns layers from the bottom up. The
crowding that matters is local, on M2, where the cells' pins are.

Hold was repaired after global route with each corner in a session of its
own (``flow/hold_fix.tcl``): 97 endpoints below 10 ps at the fast corner,
112 buffers, none held back by setup, 3 endpoints left below 10 ps and
none below 0. With both corners loaded the report still shows -71.7 ps at
the fast corner, on ``ctl_clk`` registers whose latency up to the divider
then takes the slow corner's delays. The flow's report at this stage::

    global route: worst max slack at slow: 5.7 ps
    global route: worst min slack at slow: 10.0 ps
    global route: worst max slack at fast: 162.3 ps
    global route: worst min slack at fast: -71.7 ps

The worst setup path is ``m_pay_tready`` into the enables of the packer's
output registers. The clock report on the global-route estimate put eleven
packer output registers 25.1 to 26.2 ps after the mean arrival of ``clk``,
against the 25 ps window of DR-11, with a skew of 74.0 ps (cap 80).

Utilization at global route was 57.4% with the macros. Each lane's channel
between its banks (20.0 x 28.0 um) held 292.3, 235.9 and 301.7 um2 of
cells, 65.3%, 52.7% and 67.4% of its area outside the halos.

Detailed route
--------------

The first pass took 16 minutes and left 16,751 violations, against 28,467
in 43 minutes for the trial netlist with the double-width trunks::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    174      0     70      0     56      0     11      0
    EOL                  0      0    645      0     59      0     68      0      6      0     17      0      1
    Metal Spacing       42      0    338      0    635      0    150      0     98      0    139      0      5
    Recheck             17      0   3753      0   2429      0    617      0     55      0     14      0      1
    Short                0      2    966     35    203      9    132     10     51      2    100      3      0
    eolKeepOut           0      0   5115      0    281      0    382      0     24      0     33      0      3

The router then converged in eight passes, 63 minutes in all::

    [INFO DRT-0199]   Number of violations = 2130.     (pass 1)
    [INFO DRT-0199]   Number of violations = 1470.     (pass 2)
    [INFO DRT-0199]   Number of violations = 55.       (pass 3)
    [INFO DRT-0199]   Number of violations = 0.        (pass 7)
    [INFO DRT-0267] cpu time = 07:36:07, elapsed time = 01:02:40, memory = 17755.91 (MB), peak = 20397.56 (MB)
    detailed route: 0 violations left

Final report and own timing
---------------------------

The flow's final report, with the extracted SPEF read for each corner but
both corners in one session::

    final: worst max slack at slow: 22.4 ps
    final: worst min slack at slow: 2.7 ps
    final: worst max slack at fast: 175.0 ps
    final: worst min slack at fast: -63.9 ps

``make timing-report`` (one corner a session) gave setup +84.0 ps at SS and
hold -2.5 ps at FF in ``func``, on one endpoint (``scan_in[15]`` into a
lane queue flop's scan input). In ``shift`` it reported 42 hold misses of
up to -128.8 ps, all from ``ctl_clk`` registers, on which OpenSTA then puts
no clock latency: ``test_mode`` held at 1 on the divider's clock gate stops
OpenSTA from passing the clock's edges, so the generated clock starts at the
gate's output with zero source latency. Sign-off times those registers with
their latency and found no hold miss in ``shift``, so the own report of
``shift`` is not used to judge hold.

The project's clock check (``make clock-report``) failed on eleven of the
packer's output registers, 25.1 to 26.8 ps after the mean arrival of
``clk`` against the 25 ps window of DR-11 (insertion 285.1 ps, skew
70.6 ps). Sign-off's own clocks check passed.

Whole sign-off run
------------------

``make signoff`` ran ``signoff run signoff/paulownia_fbc.toml`` on this
layout in 10 minutes. 27 checks passed, four were not applicable (rebuilt,
frozen, antenna, levels), and three failed::

    FAIL  structure    5 of 6 items passed, 46 s
            fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output": m_hdr_tdata[63], s_axil_bresp[0], s_axil_rresp[0]
    FAIL  drc          3 of 5 items passed, 500 s
            fail rule/M6.W.2: 144 of 'Max. vertical width of M6 : 640nm' at (142.86, 15.07) in paulownia_fbc, (148.26, 15.07) in paulownia_fbc, (143.05, 17.66) in paulownia_fbc and 141 more; stock blocks have none
            fail rule/V7.M7.EN.1: 19 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (137.65, 27.69) in paulownia_fbc, (132.25, 27.69) in paulownia_fbc, (153.66, 37.45) in paulownia_fbc and 16 more; stock blocks have none
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for paulownia_fbc: run once with --record, and commit it

Its figures, among them: setup +84.0 ps and hold +1.0 ps (both worst over
modes and corners), clock skew 70.1 ps, port skew 28.1 ps, power 29.4 mW on
the workload run, static IR drop 7.65 mV (1.09%), 58,345 placed cells,
57.4% utilization, 349,430 um of signal wire, 163 DRC markers on the 44 of
216 windows that the deck ran on (21,522 more in rules that stock blocks
break too, which sign-off does not judge).

Causes and fixes:

- The three constant outputs are constant by design: a header is at most
  64, so bit 7 of each header byte is 0 and the queue keeps the frame end
  in bit 63 of its words; and OKAY and SLVERR both have bit 0 clear. They
  are listed under ``[[allow]]`` with these reasons.
- The M6 width and V7 enclosure markers sit on the via stacks that joined
  the M5 straps straight to the M8 mesh (every 5.4 um along x, on the M8
  straps' rows). Each stack left an M6 and an M7 pad as tall as an M8 strap
  (1.6 um), against a maximum M6 width of 0.64 um. The grid now has M7
  straps of 0.544 um every 10.8 um, and each layer joins only the next one
  up (M6 to M7, M7 to M8, M8 to M9).
- The record needs a first ``signoff run --record``, made on the layout
  that passes.

Both fixes change the floorplan stage, so the next run starts again from
the floorplan, with the synthesis kept. It also carries two changes to the
tree script and one new stage: the leaf buffers of port registers more than
half the window late are given the root's BUFx16f master (for DR-11), and
a timing ECO after detailed route (``make eco``, ``flow/eco.tcl``) adds
hold buffers where the extracted layout, measured one corner a session,
has less than 5 ps of hold, since sign-off's worst hold here was +1.0 ps.
