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

Second full pass (commit 5dcfa2b)
---------------------------------

``make signoff`` again, from the floorplan with the synthesis kept, after
the grid change. The first attempt stopped in the tree stage with
``[ERROR EST-0104] inconsistent parasitics state``: ``insert_buffer`` for
the early port registers ran on parasitics that the leaf-buffer swap had
invalidated. The script now estimates them again after the swap.

The hold repair after global route had skipped every endpoint whose
instance name holds brackets: ``sta::find_pin`` does not find the printed
name of a flat instance whose database name keeps escaped brackets and
slashes (``g_lane\[1\].u_lane/u_queue\/entry_nibble\[1\]\[0\]...``). It
now looks instances up by their printed names, and reports any name it
cannot place::

    clock tree: 10 leaf buffers of 80 late port registers given BUFx16f_ASAP7_75t_SL
    clock tree with port registers balanced: clk at slow: 11003 sinks, insertion 307.3 ps (late 333.5), skew 57.3 ps, mean 275.6 ps, worst port register +20.4 ps
    hold repair: 119 endpoints below 10 ps at the fast corner alone, 137 buffers, 0 held back by setup, 0 ports or names not found
    hold repair: 1 endpoints left below 10 ps, worst 0.0 ps
    global route: no overflow
    global route: worst max slack at slow: 3.9 ps

Detailed route again converged to no violation, in 60 minutes. The ECO
stage found no negative hold at the fast corner (``eco: 0 endpoints below
0 ps of hold``) and passed the layout through.

The project's own checks all passed: router violations 0, scan shift
through all 16 chains of the final netlist (34 checks), the four-state
simulation, the withdrawn shape (the GDS of 82,872,142 bytes included),
SLVT 1.3% of 57,963 cells, utilization 57.3% with the channels at 64.5%,
52.3% and 67.7%, and the clocks::

    clocks: clk at slow: 11003 sinks, insertion 277.7 ps (late 302.2), skew 53.2 ps, mean 252.4 ps, worst port register +23.5 ps
    clocks: ctl_clk at slow: 46 sinks, insertion 258.8 ps (late 280.1), skew 5.3 ps, mean 255.8 ps, worst port register +2.9 ps
    clocks: clk at fast: 11003 sinks, insertion 193.6 ps (late 209.1), skew 43.0 ps, mean 170.4 ps, worst port register +23.2 ps

The whole sign-off run: 28 checks passed, drc among them (0 markers on
the judged rules), four not applicable, and two failed::

    FAIL  electrical   11 of 13 items passed, 146 s
            fail slew/func/SS: 4 pins over; worst u_packer/_2551_/B 0.3448 ns (at most 0.32), u_packer/place5172/A 0.3448 ns (at most 0.32)
            fail slew/shift/SS: 4 pins over; worst u_packer/_2551_/B 0.3448 ns (at most 0.32), u_packer/place5172/A 0.3448 ns (at most 0.32)
    ERROR record       0 of 1 items passed, 0 s

Figures: setup +84.1 ps, hold +2.7 ps, skew 51.5 ps, port skew 23.5 ps,
clock slew 28.4 ps, power 29.4 mW (clock 8.1 mW, macros 6.6 mW), IR drop
5.7 mV (0.81%), 343,581 um of signal wire with 136 um on M7.

The four pins are the loads of one packer net whose driver was sized at
placement. The ECO stage now reads the extracted slews and swaps the
driver of each net over its limit from LVT to SLVT, whose master has the
same footprint and pin shapes, so no cell moves and no wire changes.

ECO buffer path, tried on the first pass's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's hold-buffer path, which the second pass did not need, was tried
on a copy of the first pass's routed database in a variant of its own. Its
first form extracted the wires in the editing session, and its detailed
route stopped with a segmentation fault after the first pass, having
printed ``Error2: bp.y() >= ep.y()`` for degenerate wire segments.
Extraction now runs in a session of its own. The second try found the one
hold miss (-2.5 ps) by name and inserted one buffer, but the legalization
moved neighbouring cells under their wires, and the router left 453 and
then 452 spacing markers on M1 and M2 after two passes (36 minutes on 3
cores), so it was stopped. The stage now locks every placed cell around
the legalization, so that only the new buffers move. That form has not
been run yet, so the buffer path is unproven; the slew swap and the pass
through are the paths that the signed layout went through.

Slew ECO and the sign-off run on it
-----------------------------------

``make signoff`` once more: the stage check kept every stage through the
detailed route and redid the ECO and the final stage. The ECO read the
same four pins from the extracted slews as sign-off had, and swapped their
one driver::

    u_packer/_2551_/B                     320.0000  344.8483  -24.8483 (VIOLATED)
    eco: 0 endpoints below 0 ps of hold at the fast corner
    eco: 1 drivers of nets over their slew limit, 1 swapped to SLVT
    eco: no hold buffer needed, placement and wires unchanged

The project's seven own checks passed again, and the whole sign-off run
gave 29 passed, four not applicable (rebuilt, frozen, antenna, levels) and
one failed, ``record``, since ``runs/signoff.csv`` had no row yet. The
electrical check now passes, and the other figures are unchanged: setup
+84.1 ps, hold +2.7 ps, power 29.4 mW. ``signoff run --record`` then wrote
``runs/signoff.csv`` from this layout and ended::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS paulownia_fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

A plain ``signoff run signoff/paulownia_fbc.toml`` on the same layout, at
commit e583cbe, then compared its figures with the file::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS paulownia_fbc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The withdrawn-shape check's new GDS part was seen to fail once: on a
results folder whose ``6_final.gds`` held the name ``fakeregfile_128x64``
it printed ``FAIL  build output .../6_final.gds names fakeregfile_128x64``.

Not run on this layout: the own ``make timing-report`` (its ``shift`` hold
figures are wrong for ``ctl_clk`` registers, see above), and the ECO's
hold-buffer path.
