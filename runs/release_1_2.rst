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
625 port registers::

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
