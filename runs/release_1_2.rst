Release 1.2: base layers for tape-out
=====================================

Release 1.1 (2d39996, record renewed in 1424e5f) left two targets open: setup
slack at SS was +47.1 ps against the +59 ps that hold repair must leave, and
four packer output registers were +25.1 to +25.3 ps from the clock's mean
at SS against the 25 ps of DR-11. Its base layers held no spare cells, so a
functional fix after tape-out would have needed new masks for every layer.
Release 1.2 changes the flow only. RTL, outline, pins, modes, targets and
testbench are those of release 1.0.

Changes
-------

- ``flow/spare_cells.tcl`` places 560 spare cells after global placement,
  before the tree, in 28 clusters on a 7 by 4 grid (doc/specification.rst,
  Spare cells). ``make spare-map`` writes doc/spare_map.rst and
  doc/spare_map.csv from the final layout, and fails if a spare is unplaced,
  untied, loaded or unprotected, or if a register is more than 30 um from a
  cluster's centre. The scan shift test keeps the spare flops apart from the
  chains and checks that none is on one.
- The post-tree hold repair keeps 76 ps of setup slack at SS in its own
  view, the 59 ps floor plus 17 ps that the estimate reads too well
  (below). The fix after global route and the ECO keep the floor of 59 ps.
- Port registers more than 15 ps late at SS in the post-tree estimate are
  moved, before the repair, to the nearest leaf net of the same clock source
  within 20 um whose registers are on average at least 5 ps inside that
  limit, at most five to a leaf. The leaf buffers of late port registers are
  no longer given the root's stronger master.
- The ECO's step of 92c5d1e stays as a backstop: it takes any hold cell off
  a setup path under the floor, and its next round repairs hold at the
  endpoints.
- ``make signoff`` runs ``signoff run --release`` when signoff/pending holds
  no item, and checks the spare cells as an own check.

Setup movement on release 1.1
-----------------------------

Setup slack at SS in ``func``, each endpoint under 200 ps, from the
post-tree database (``4_cts.odb``, placement estimate with the clocks
propagated), the global-route database (``5_1_grt.odb``, global-route
estimate) and the final layout with its extraction, all from release 1.1's
run, one corner a session with ``flow/timing_report.tcl``. The table is
printed by ``flow/hold_movement.py --side max``::

    Setup slack, final - cts (ps)
    Endpoints                 Count   0.1%     1%     5%   50%    95%    99%    Min    Max
    all                         242  -16.7  -16.4  -15.2  -0.4  +24.8  +28.5  -16.8  +29.2
    all, under 150 ps at cts    110  -16.7  -16.5  -15.5  -2.3   +5.5   +7.2  -16.8   +8.6

    Setup slack, final - grt (ps)
    Endpoints                 Count   0.1%    1%    5%    50%    95%    99%    Min    Max
    all                         284  -10.2  -3.2  +5.5  +16.1  +28.2  +30.6  -12.1  +32.6
    all, under 150 ps at grt    163   +6.6  +7.2  +8.9  +15.3  +29.1  +31.5   +6.5  +32.6

The post-tree estimate read setup up to 16.8 ps better than the extraction.
The worst endpoint of release 1.1 is an example: ``u_packer/m_pay_tuser[15]``
read +63.6 ps after the tree, +33.3 ps at global route and +47.1 ps
extracted. That gives the post-tree repair an allowance of 17 ps over the
floor. The global-route estimate read every endpoint under 150 ps at least
6.5 ps worse than the extraction, so the floor needs no allowance there.

The cell behind that endpoint was ``u_packer/hold7293``, an ``HB4xp67`` that
the post-tree repair put on the one input of an ``AO32x2`` whose output
feeds the 20 ``m_pay_tuser`` registers. It cost every one of the 20 paths
76 ps at SS for hold on one branch. With the allowance the post-tree repair
may not place such a cell, and the fix after global route and the ECO
delay each endpoint that still needs hold on its own pin
(``insert_buffer -load_pins``).

Port register movement on release 1.1
--------------------------------------

Each port register's clock arrival less its clock's mean, at each corner,
from the post-tree database with the placement estimate and from the final
layout with its extraction (``flow/clock_report.tcl`` with ``FBC_DETAIL``),
625 port registers, paired by name and summed up by a short script that was
not kept::

    slow: move final - cts: min -5.3  1% -3.4  50% +3.8  99% +8.0  max +9.8
    slow: port registers above +10 ps after the tree: 87, move +2.1 to +5.3
    fast: move final - cts: min -5.5  1% -2.9  50% +3.2  99% +7.4  max +8.8
    fast: port registers above +10 ps after the tree: 128, move +1.2 to +4.7

The four registers over the window were +20.0 to +20.3 ps after the tree
and +25.1 to +25.3 ps extracted, all on one leaf net,
``clknet_leaf_14_clk_regs``, whose 20 registers averaged +18.9 ps. That
leaf's buffer had been given ``BUFx16f`` because its port registers were
late, and the post-tree log shows what it did: the worst port register went
from +18.0 ps after the repair to +20.4 ps once the nine late leaves had the
stronger buffer, since the larger input loads the trunk above them. A
leaf net of the same source 4 to 8 um away (``clknet_leaf_15_clk_regs``)
averaged +5.9 ps. Late registers therefore now move to such a leaf. The
limit of 15 ps leaves room for the 5.3 ps that routing added and the up to
3 ps by which the repair moved arrivals in the post-tree log.

IR drop at macro_clock_6
------------------------

runs/ir_macro_clock.rst traces the rise of the VSS drop from 5.67 to
6.91 mV between release 1.0 and 1.1 to the IR solver's mesh of the M1 and
M2 rails. It is not a grid fault, and the grid is unchanged.

Trial
-----

A fresh clone of c50eb0d, beside the locked limits, with ``build/`` linked
to an empty folder, ran ``make signoff`` on 8 cores (``CPUS=0-7``) with its
last command given ``--record`` (an uncommitted change in that clone), in
7,658 s. It ended::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS paulownia_fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its runs/signoff.csv is the release's (859a491). All seven own checks
passed. The spare stage placed 560 cells, and detailed placement moved no
cell by more than 17 um. The tree came out with 11,059 sinks at SS, 56 more
than in 1.1, and no port register was more than 15 ps late after it, so no
register was moved. The worst one was early instead, at -24.3 ps, and the
existing step delayed 17 early port registers on 3 leaf nets. The post-tree
log::

    clock tree: 0 port registers more than 15 ps late moved to earlier leaf nets, 0 with none in reach
    repair_timing -setup_margin 76 -hold_margin 10 -repair_tns 100 -hold -verbose
    [INFO RSZ-0046] Found 946 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 717 hold buffers.
    clock tree: delayed 17 early port registers on 3 leaf nets
    clock tree with port registers balanced: clk at slow: 11059 sinks, insertion 299.3 ps (late 324.0), skew 51.8 ps, mean 274.4 ps, worst port register -20.7 ps
    clock tree: worst max slack at slow: 134.0 ps

The fix after global route then found 34 endpoints under 6 ps at FF and
inserted 35 cells, none held back by setup, and the global-route estimate
read +102.8 ps of setup. The router ended clean. The ECO took no cell off
a setup path, and one round of 8 cells left nothing under 5 ps::

    eco: round 1: 8 endpoints below 5 ps of hold at the fast corner, worst 1.9 ps
    eco: round 1: 0 hold cells on setup paths under 59 ps at the slow corner
    eco: round 2: 0 endpoints below 5 ps of hold at the fast corner, worst 5.0 ps
    eco: round 2: 0 hold cells on setup paths under 59 ps at the slow corner
    eco: 8 cells in 1 rounds of repair

The extracted port registers, from ``make clock-report``::

    clocks: clk at slow: 11059 sinks, insertion 271.2 ps (late 296.1), skew 48.1 ps, mean 250.5 ps, worst port register -18.4 ps
    clocks: clk at fast: 11059 sinks, insertion 190.2 ps (late 206.2), skew 40.1 ps, mean 169.5 ps, worst port register +16.3 ps

Spare cells
-----------

The spare map of the trial's layout (doc/spare_map.rst) gives the farthest
register of each unit from a cluster centre: 27.4 um in the lanes, 26.2 um
in the header buffer and at most 25.7 um elsewhere, against the stated
30 um. Sign-off's equivalence, rtl, structure, LVS, DRC, gate-level,
power and IR checks passed with the spares in, with no entry for them in
the sign-off configuration. In sign-off's power run the 560 spare cells
draw 0.060 mW, of which 0.0006 mW is leakage and nearly all the rest the
clock pins of the 56 flops.

``make spare-map`` was seen to fail on two bad inputs: the global-placement
database of release 1.1, which has no spares
(``spare map: FAIL: ... holds no spare cells``), and a copy of a spared
database in which one NAND2 had lost its do-not-touch mark, had its input
taken off the tie net and drove a new net::

    spare map: spare_05_nand2_4 is not kept from repair
    spare map: spare_05_nand2_4/A is not tied in its cluster
    spare map: spare_05_nand2_4/Y drives tamper_net
    spare map: FAIL: 3 problems

The floorplan check and the scan shift test count the spare flops apart
and check that none is on a chain. Before they did, CI's floorplan check
failed on the spared placement (``FAIL  11042 of 11098 scan flops on a
chain``).

Workload power
--------------

Sign-off's workload power rose from 29.10 to 29.44 mW, against a target of
1.1's figure plus the spares' leakage. Per instance, from sign-off's power
run of each release:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Instances
     - Release 1.1 (mW)
     - Trial (mW)
   * - Clock tree buffers (``clkbuf*``, ``clock_root``, ``macro_clock*``)
     - 7.669 (691 cells)
     - 7.924 (700 cells)
   * - Port delay buffers on leaf nets
     - 0
     - 0.008 (3 cells)
   * - Spare cells
     - 0
     - 0.060
   * - Hold cells
     - 0.366
     - 0.359

The spare flops are sinks of the tree, as a metal-only fix that uses one
needs, so they add 56 clock pins to the leaf nets. The tree has 9 buffers
more than in 1.1 and draws 0.26 mW more.

A second attempt tied the spare flops' clock pins to their cluster's tie
net instead, on a copy of the trial's build with the release's flow
(859a491, that change uncommitted). The flow's own ``check_setup`` after
global placement stopped on the 56 unclocked registers, and with that check
switched off the post-tree script's clock measurement stopped on them too
(``clocks: FAIL: spare_28_sdfh_18/CLK has no propagated clock arrival``).
The tree as built up to that point had 683 ``clkbuf`` cells against the
trial's 692, and at TT in the placement estimate (``report_power
-instances``, clocks propagated) they drew 8.67 mW against 8.92 mW. So the
spare flops' clock pins cost about 0.25 mW in the tree and 0.06 mW in the
flops, nearly all of the rise of 0.33 mW. Unclocked spare flops would also
be registers without a clock in sign-off's constraint checks, and a fix
that used one would add a sink to the clock tree. The release keeps them
clocked.

With the flops on the tree the target cannot be met: their own clock pins
draw 0.060 mW, a hundred times the 0.0006 mW of the spares' leakage that
the target allows. Taking their clock pins off before the tree is built and
hanging them on the nearest leaves afterwards, as the flow does with the
SRAMs' clock pins, would spare the tree's extra buffers but not the pins'
own power, and was not tried. The target stays open in signoff/pending with
the release run's 29.44 mW.

Release run
-----------

A fresh clone of 859a491, beside the locked limits, with ``build/`` linked
to an empty folder, ran one ``make signoff`` on 8 cores (``CPUS=0-7``) in
7,778 s (2 h 10 min). With ``workload_power`` in signoff/pending, its last
command was ``signoff run`` without ``--release``. It ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS paulownia_fbc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock passed, so the testbench equals the locked one. All eight own
checks passed, the spare cells among them. Every figure of sign-off's
report equals the trial's, the flow's logs give the same counts and slacks
through the ECO, and ``make spare-map`` on the release build wrote a map
identical to the committed one. CI (``make ci`` with ``CPUS=8-14`` and an
empty ``HOME``, in a fresh clone of 859a491) passed: 7 passed, 0 failed,
961 s.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (2d39996)
     - Release 1.2 (859a491)
     - Source
   * - Setup at SS (ps)
     - +47.1
     - +115.1
     - sign-off
   * - Hold at SS, ``func`` and ``shift`` (ps)
     - +4.2, +4.2
     - +6.1, +6.1
     - sign-off
   * - Hold at FF, ``func`` and ``shift`` (ps)
     - +5.0, +5.0
     - +5.1, +5.1
     - sign-off
   * - Worst port register from the mean, SS and FF (ps)
     - +25.3, +25.1
     - -18.4, +16.3
     - ``make clock-report``
   * - Skew at SS (ps)
     - 52.1
     - 48.1
     - ``make clock-report``
   * - Insertion at SS, ``clk`` and ``ctl_clk`` (ps)
     - 277.5, 259.7
     - 271.2, 258.8
     - ``make clock-report``
   * - Insertion at FF, ``clk`` and ``ctl_clk`` (ps)
     - 195.4, 177.6
     - 190.2, 176.3
     - ``make clock-report``
   * - Placed cells
     - 53,381
     - 53,852
     - sign-off
   * - Spare cells, their area (um2) and leakage (mW)
     - 0
     - 560, 69.8, 0.0006
     - ``make spare-map``, sign-off power
   * - Hold cells (after the tree, after global route, ECO)
     - 872 (829, 15, 28)
     - 760 (717, 35, 8)
     - flow logs
   * - Cell area (um2)
     - 8,138.2
     - 8,203.4
     - sign-off
   * - Workload power at TT (mW)
     - 29.10
     - 29.44
     - sign-off
   * - Leakage at TT (mW)
     - 0.101
     - 0.102
     - sign-off
   * - IR drop, VDD and VSS (mV)
     - 5.69, 6.91
     - 5.70, 6.40
     - sign-off
   * - ECO cells and rounds
     - 28 in 2
     - 8 in 1
     - ECO log
   * - Wall time of ``make signoff`` (s)
     - 8,438
     - 7,778
     - release runs

Hold cells by class, from ``make hold-breakdown`` on each release's build
(each cell counted once, by its worst endpoint in ``func``)::

    class              1.1 cells   1.2 cells   1.2 area (um2)   1.2 power (uW)
    scan shift               293         253             25.4              8.4
    SRAM input               380         310             31.6             18.5
    input port                86          81              7.6              5.6
    register                  98         101             10.0              3.5
    scan_in port              14          11              1.0              0.0
    other                      1           4              0.3              0.0
    all                      872         760             75.9             36.0

The post-tree repair placed 717 cells against 829 and reported that it
could not repair every endpoint within its margin (RSZ-0064), since the
76 ps of setup that it must leave held some back. The fix after global
route then took 35 cells (15 in 1.1) and the ECO 8 (28), each on the
endpoint's own pin.

Not done
--------

- The workload power target, above. Smaller leaf buffers for the leaves
  that hold spare flops, or fewer spare flops, were not tried.
- The port register move did not act in the release: no port register was
  more than 15 ps late after the tree. It was exercised once, on a copy of
  the trial's build with ``make cts FBC_PORT_LATE=8``. It moved one
  register, ``g_lane[0].u_lane/u_slots/ready_order[3][2]``, from
  ``clknet_leaf_62`` to ``clknet_leaf_59`` of the same lane clock gate,
  which made it 5.7 ps earlier (+8.4 to +2.7 ps from the mean at SS) and
  the registers of its new leaf about 0.7 ps later, and found no leaf in
  reach for two others. Whether it keeps a late packer register inside the
  window after routing rests on release 1.1's leaf data above, and no
  routed layout with such a move was made.
- The flow's list of port registers for these steps takes the ten worst
  paths to each output, so a register that drives an output through logic
  can be in it at one step and not at the next, as the register above was.
  Sign-off's clocks check counts its own port registers (579 on ``clk``).
- The early port registers, delayed from -20 ps, ended at -18.4 ps at SS,
  inside the window but with less room than the late side.
- The strap pair that would feed the one-ended rails at ``macro_clock_2``
  and ``macro_clock_6`` from both sides (runs/ir_macro_clock.rst).
