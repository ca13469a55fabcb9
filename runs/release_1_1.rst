Release 1.1: hold repair at its causes
======================================

Release 1.0 (0309dfb) signed off with 5,445 hold buffers, 9% of its placed
cells. runs/hold_buffers.rst sorts them: three quarters delay scan shift
paths, a sixth the SRAM inputs. Two causes stand out there. The scan
chains were stitched by location before the clock tree existed, so 2,829
of the 2,831 repaired shift pairs launch and capture on different leaf
nets, where the 5% on-chip variation of two clock branches takes about
25 ps against a flop's 26 ps of clock-to-output delay at FF. And every
repair used ``BUFx2``, 12 ps at FF a cell. runs/hold_margin.rst measures
how far hold moves from each stage's estimate to the extracted layout, and
runs/route_readback.rst finds why the ECO had to route every net again.
Release 1.1 changes the flow only: RTL, outline, pins, modes and targets
are those of 1.0.

Changes
-------

- ``flow/scan_order.tcl`` stitches each chain again once the tree is
  built, with the same flops and ports. It walks the chain's leaf nets
  from the latest clock arrival, each time to the nearest leaf within 5 ps
  of the latest left, and each leaf from flop to nearest flop. The first
  and last flops, which time against ``scan_in`` and ``scan_out``, are
  picked near the clock's mean. The script stops if any pin but a scan
  input or scan output changed its source.
- The post-tree repair may use ``HB1xp67`` and ``HB4xp67``, which the
  platform bars with every other ``*xp*`` cell. Per ps of hold at FF,
  ``HB4xp67`` takes 0.0034 um2 against ``BUFx2``'s 0.0060. The post-route
  fix and the ECO build their chains from the same two cells.
- Margins come from runs/hold_margin.rst: 10 ps after the tree and 6 ps
  after global route, the falls to extraction that 99% of the endpoints
  stay within, and 5 ps in the ECO on the extracted layout.
- No hold repair takes a path's setup slack at SS below 59 ps, 5% of the
  period (``FBC_SETUP_FLOOR``).
- The post-tree script estimates parasitics before it reads the SDC again,
  as sign-off does, because each port budget takes its reference register
  when it is read. The global-route stage skips the flow's own repair,
  which timed from the SDC read before parasitics, and reads the SDC again
  on the global-route parasitics before its slew, setup and hold repairs.
  Slews are repaired there to 10% under the limit.
- ``flow/timing_report.tcl`` propagates the clocks before a placement
  estimate, which left the tree without wire.
- The ECO measures ``func`` and ``shift`` at SS and FF in four sessions side
  by side, swaps slew drivers to SLVT, repairs hold to 5 ps at FF, and
  routes only the nets that it touched, in up to three rounds until a
  measurement of the new route finds nothing under 5 ps. The router runs
  with the clock trunks' non-default rule lifted from every routed net and
  put back afterwards, because a new session reads the trunks' own
  ``TAPER`` vias under the rule as spacing errors
  (runs/route_readback.rst).

Trials
------

The first trial ran on the working tree in ``build/`` from the release 1.0
placement, with the chains stitched strictly latest leaf first, margins of
10 ps after the tree and after global route, and no setup floor.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - After the tree
     - Release 1.0
     - Latest leaf first
     - Nearest leaf within 5 ps
   * - Hold endpoints under 10 ps (both corners)
     - 3,328
     - 793
     - 1,009
   * - Cells from the post-tree repair
     - 4,900 ``BUFx2``
     - 628
     - 830
   * - Stitch length (um)
     - 35,900
     - 46,072
     - 27,023
   * - Slew repairs after global route
     - 0
     - 29 nets, 65 ``BUFx6f``
     - 4 nets, 8 buffers

Taken strictly latest first, the stitches grew by a quarter and 29 scan
flop outputs needed slew buffers. With the tolerance they are a quarter
shorter than in 1.0, for 200 more cells after the tree. The post-route fix
took 81 cells at 10 ps and 18 at 6 ps.

The first trial routed clean in 72 minutes. Its ECO, routing only the
touched nets, found 2 endpoints under 5 ps, inserted 2 cells and routed
clean in two passes of the router. The next round found a new endpoint at
1.1 ps: the first round had swapped 8 slew drivers to SLVT after measuring
hold, and one of them drove a scan input. The second round's 2 cells
routed clean, and the third measurement found nothing under 5 ps. Each
round took about 25 minutes: 5 for the extraction and the four timing
sessions, 4.5 for pin access and 16 for the router's two passes over the
die.

Sign-off failed the first trial::

    fail registers: 3 of 11045 registers' next states differ from the synthesised netlist: g_lane[1].u_lane.u_queue.entry_data[1][114], u_packer.m_pay_tdata[114], u_packer.skid_data[114]
    fail final/test=workload: ... payload byte 46 is 50, expected 54
    fail slew/func/SS: 2 pins over; worst u_packer/_2551_/B 0.3207 ns (at most 0.32)
    fail setup_slack_ns: 0.043898, recorded as 0.084099 (within 0.0235)

The chain's tail had moved the first load on the old last flop's output
that led to ``scan_out``. On chain 6 that load was a buffer that also fed
logic, so the logic took the new last flop's value, bit 114 of a queue
entry. The script now moves only the port or a buffer chain that drives the
port alone. Its new check compares each pin's first driver that is not a
buffer. With the faulty tail put back it stopped::

    [ERROR FLW-0967] scan order: 1 functional inputs changed driver, first: g_lane\[1\].u_lane/_10719_/A from g_lane\[1\].u_lane/u_queue\/entry_data\[1\]\[114\]$_DFFE_PP_/QN to g_lane\[0\].u_lane/u_coder\/read_plane_select\[3\]$_SDFF_PP0_/QN

Its first form, which compared direct drivers, did not stop on the same
fault.

Setup was +43.9 ps, against +84.1 ps in 1.0, on the same path from
``m_pay_tready``. The post-tree repair had put an ``HB4xp67`` (75.8 ps at
SS) on the port's net ahead of its fanout, for a hold path on another
branch. That led to the setup floor. The slew miss was a net 0.7 ps over,
whose driver the ECO had already swapped to SLVT; slews are now repaired
with a margin after global route.

Release run
-----------

A fresh clone of 2d39996 into ``/work/rel11``, beside the locked limits,
with ``build/`` linked to an empty folder under ``/var/cache``, ran one
``make signoff`` on 8 cores (``CPUS=0-7``) in 8,438 s (2 h 21 min). It
ended::

    FAIL  record       17 of 19 items passed, 0 s
            fail cell_area_um2: 8138.2, recorded as 8447.2 (within 169)
            fail setup_slack_ns: 0.047145, recorded as 0.084099 (within 0.0235)
    SIGNOFF FAIL paulownia_fbc (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Every other check passed, the lock among them, and equivalence and the
gate-level benches on the final netlist. Of the own checks, ``clocks``
failed::

    clocks: clk at slow: 11003 sinks, insertion 277.5 ps (late 301.2), skew 52.1 ps, mean 252.1 ps, worst port register +25.3 ps
    clocks: clk: port register u_packer/m_pay_tdata[10]$_DFFE_PP_ is +25.3 ps from the mean

The post-tree repair found 1,009 endpoints under 10 ps and inserted 828
cells (its table's buffer column restarts at iteration 1,000, so the
closing ``RSZ-0032`` line reads 19). After global route, 8 nets were
repaired for slew and 14 endpoints were under 6 ps at FF alone, for 15
cells. The router ended clean after 7 passes (16,581, 2,156, 1,390, 41, 5,
5, 0). The ECO found 21 endpoints under 5 ps (worst -1.1 ps), routed 21
cells clean, found 7 more (worst 4.2 ps), routed 7 cells clean, and then
nothing under 5 ps: 28 cells in two rounds, in about 37 minutes between
the end of detailed route and the fill stage.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0 (0309dfb)
     - Release 1.1 (2d39996)
     - Source
   * - Hold cells
     - 5,445 ``BUFx2``
     - 872
     - ``flow/hold_breakdown.tcl``
   * - Their area (um2) and workload power (mW)
     - 396.9, 0.353
     - 87.2, 0.043
     - ``flow/hold_breakdown.tcl``
   * - Placed cells
     - 57,941
     - 53,381
     - sign-off
   * - Cell area (um2)
     - 8,445.6
     - 8,138.2
     - sign-off
   * - Workload power at TT (mW)
     - 29.36
     - 29.10
     - sign-off
   * - Leakage at TT (mW)
     - 0.106
     - 0.101
     - sign-off
   * - Setup at SS (ps)
     - +84.1
     - +47.1
     - sign-off
   * - Hold at FF, ``func`` and ``shift`` (ps)
     - +3.8
     - +5.0
     - sign-off
   * - Hold at SS (ps)
     - +22.8
     - +4.2
     - sign-off
   * - Skew at SS (ps)
     - 50.2
     - 52.1
     - sign-off
   * - Worst port register at SS (ps)
     - 23.1
     - 25.3
     - ``make clock-report``
   * - IR drop (mV)
     - 5.69
     - 6.91 (``VSS`` at ``macro_clock_6``)
     - sign-off
   * - Wire length (um)
     - 343,581
     - 339,967
     - sign-off
   * - Wall time of ``make signoff``
     - 10,842 s
     - 8,438 s
     - release runs

By class, from ``make hold-breakdown`` on each release's build (each cell
counted once, by its worst endpoint in ``func``; release 1.0's figures are
those of runs/hold_buffers.rst):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - 1.0 cells
     - 1.1 cells
     - 1.1 area (um2)
     - 1.1 power (uW)
   * - Scan shift
     - 4,111
     - 293
     - 29.4
     - 10.8
   * - SRAM input
     - 893
     - 380
     - 38.5
     - 23.8
   * - Input port
     - 263
     - 86
     - 8.0
     - 5.9
   * - Register
     - 133
     - 98
     - 9.8
     - 2.8
   * - ``scan_in`` port
     - 38
     - 14
     - 1.3
     - 0.0
   * - Output port, ``clk`` to ``ctl_clk``, scan enable
     - 7
     - 1
     - 0.1
     - 0.0
   * - All
     - 5,445
     - 872
     - 87.2
     - 43.3

In 1.1, 829 of the cells come from the post-tree repair, 15 from the fix
after global route and 28 from the ECO, 830 of them ``HB4xp67`` and 42
``HB1xp67``. Without its cells, the worst shift endpoint would be at
-23.1 ps at FF (-32.6 ps in 1.0), and 166 of the 293 repaired shift
endpoints would be at 5 ps or more: those the post-tree repair's 10 ps
margin in its own view took in. The SRAM inputs keep the most cells,
because the macros' Liberty gives every input 50 ps of hold.

Setup
-----

All 19 setup paths under 59 ps at SS run from ``m_pay_tready`` through
``u_packer/hold7293``, an ``HB4xp67`` that the post-tree repair put on the
inverted port signal ahead of an ``AO32x2`` with a fanout of 20, for hold
on a short branch. It takes 76.3 ps at SS. The setup floor held in the
post-tree estimate, where the worst setup after the repair was +64.4 ps,
but the extraction reads this path about 20 ps worse. Release 1.0 had no
hold cell on this path and +84.1 ps.

After the release, the ECO takes the hold cells off every setup path under
the floor and lets its next round repair hold at the endpoints that need
it (92c5d1e). It was run on the release run's routed database
(``5_3_fillcell.odb`` of 2d39996), in a build of its own, and then
``make gds`` and ``signoff run`` on that build::

    eco: round 1: 1 hold cells on setup paths under 59 ps at the slow corner
    eco: round 1: 1 hold cells taken off setup paths
    eco: round 2: 7 endpoints below 5 ps of hold at the fast corner, worst 4.2 ps
    eco: round 3: 0 endpoints below 5 ps of hold at the fast corner, worst 5.0 ps
    fail setup_slack_ns: 0.12343, recorded as 0.084099 (within 0.0235)
    SIGNOFF FAIL paulownia_fbc (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels

Setup at SS rose from +47.1 to +123.4 ps, hold at FF stayed at +5.0 ps
and the cell area at 8,138.1 um2. That build held 1.0's signoff.csv, hence
``record``, and it lies outside the checkout, hence ``lock``. The four
packer output registers stayed at +25.3 ps from the mean. No clean-checkout
run of 92c5d1e was made, so release 1.1 keeps +47.1 ps.

Not done
--------

- A clean-checkout ``make signoff`` of the commit that renewed
  runs/signoff.csv (1424e5f), or of 92c5d1e.
- The port registers of the packer's east edge: the post-tree script gives
  a late port register's leaf the root buffer only above 10 ps in its
  estimate, and these four end 0.1 to 0.3 ps over the window after
  routing.
- The post-tree repair's cells that the routed layout does not need: 166
  of the 293 shift cells and most register cells guard endpoints that
  would be at 5 ps or more without them.

