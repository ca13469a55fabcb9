Release 1.3: both configurations laid out again
================================================

Release 1.2 answered OKAY to a ``BUDGET`` write whose strobes left byte 0
out, whatever the new value. ``rtl/fbc_control.v`` judged the range only
with byte 0 strobed, and took byte 0 from ``WDATA`` even with its strobe
clear. It now forms the new value from the strobed bytes and the register,
byte 0 included, and judges and loads every ``BUDGET`` write by that value.
The locked bench's ``budget_range`` run writes bytes 1 and 3 alone and zero
to bytes 1 and 2. On the old RTL it failed::

    fail run/test=budget_range: BENCH FAIL: 2 error(s) in test budget_range, first: BUDGET write of byte 1 alone (new value 0xff20): write of 0000ff00 to 08 gave resp 0, expected 2

and on the new RTL every run passes (``signoff run --only lock,bench``: 15
of 15). Design, coverage and mutants passed too (lines 100%, branches
99.6%, mutants 28 of 30 and 20 of 20 in control logic, the same two
survivors as in runs/function_checks.rst).

The change is in the base layers, so both configurations were laid out
again from synthesis, with three changes to the flow and its checks:

- ``make signoff`` fails when an own check fails. The count of own
  failures was kept but never read, so the run ended with the sign-off
  command's verdict alone. The timing report is now an own check too, and
  ``--release`` is chosen only with no own failure and an empty
  signoff/pending.
- The four-state simulation builds the configuration's own top. Its bench
  had set ``LANES`` = 4, so the three-lane top had never run in it. The
  bench now takes the lane count from the define ``FBC_LANES`` of the design
  description, and checks ``CAPABILITY`` against it. A copy of
  ``fbc_control.v`` that reported four lanes in the three-lane top failed
  it (``FAIL traffic: CAPABILITY read in the first cycle after reset: done
  1, data 00600834``). Both tops pass 29 of 29 checks.
- After the tree, no register stays more than 40 um (``FBC_CLOCK_LEAF_REACH``)
  from its leaf buffer. The four-lane first pass failed the clock slew
  limit at TT (80.1 ps against 60) on three wavelet registers 88 um from
  the leaf buffer of their gated tree (runs/four_lanes_first_pass.rst). Each
  such register now moves to the nearest leaf of the same clock source in
  reach, or else hangs on a chain of tree buffers from the net above its
  leaf buffer. The four-lane flow also makes one ECO round, since each
  round reroutes the whole layout.

Runs
----

All runs are in the checkout at ``67d21db`` (flow and RTL as at
``f47c35e``), with ``build/`` linked to an empty folder and the locked
limits beside it: ``make place``, ``make grt`` and ``make gds views`` for
each configuration side by side, the three-lane one on ``CPUS=8-14`` and the
four-lane one on ``CPUS=0-7``. Then ``signoff run --only
bench,goals,size,placement,routing,power,slack,constrained,exceptions
--record`` wrote each configuration's figures to runs/signoff.csv, and one
``make signoff`` for each, which rebuilt nothing, ran the own checks and
the whole sign-off:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Configuration
     - Commit
     - Result
   * - ``paulownia_fbc``
     - ``e2bcaec``
     - ``SIGNOFF PASS paulownia_fbc: 30 passed; not applicable: frozen,
       antenna, rebuilt, levels``, record 19 of 19, own checks 9 passed,
       about 25 minutes
   * - ``paulownia_fbc_l4``
     - ``f47c35e``
     - ``SIGNOFF PASS paulownia_fbc_l4: 30 passed; not applicable: frozen,
       antenna, rebuilt, levels``, record 20 of 20, own checks 9 passed,
       about 25 minutes

Both ran without ``--release``, because ``workload_power`` stays open in
signoff/pending (below).

Clock tree
----------

The new step found one register beyond reach at three lanes and nine at
four::

    three lanes: clock tree: farthest register 64.7 um from its leaf buffer, 1 beyond 40 um: 1 moved to a nearer leaf of the same source, 0 on 0 new tree buffers
    four lanes:  clock tree: farthest register 94.5 um from its leaf buffer, 9 beyond 40 um: 6 moved to a nearer leaf of the same source, 3 on 4 new tree buffers

The four-lane sign-off's worst clock slew at TT is now 38.2 ps, on
``u_wavelet/drain_desc[38]``, against 80.1 ps in the first pass, and
``clocks`` passed 16 of 16 items.

Route and ECO
-------------

Global route ended without overflow in both, with setup at +115.0 ps
(three lanes) and +115.5 ps (four lanes) on the estimate at SS. The
detailed routes converged to no violation in 1 h 03 min and 1 h 08 min,
side by side::

    three lanes: violations 16575, 1836, 1302, 44, 9, 5, 0; peak 19,641 MB
    four lanes:  violations 21642, 2591, 1644, 51, 4, 4, 0; peak 24,103 MB

The three-lane ECO took two rounds (16 cells, then 5) and the four-lane
one round of 4 cells, after which no endpoint was under the 5 ps margin at
FF. The four-lane ECO's first attempt ran beside the three-lane ECO and
was killed for memory (``Out of memory: Killed process 13345
(openroad.bin) ... anon-rss:23221984kB ... oom_score_adj:1000``); it was
started again alone and is the one recorded here. Two ECOs of this size
cannot run side by side on this machine's 47 GB.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - 1.2 (``859a491``)
     - 1.3, 3 lanes
     - 4 lanes, first pass
     - 1.3, 4 lanes
   * - Setup at SS, ``func`` (ps)
     - +115.1
     - +118.1
     - +156.8
     - +158.5
   * - Hold at FF, ``func`` and ``shift`` (ps)
     - +5.1
     - +5.0
     - +5.1
     - +5.1
   * - Hold at SS (ps)
     - +6.1
     - +9.1
     - +12.8, +2.3 in ``shift``
     - +23.2
   * - Hold cells (tree, global route, ECO)
     - 760 (717, 35, 8)
     - 919 (870, 28, 21)
     - 1,044 (899, 113, 32)
     - 1,013 (978, 31, 4)
   * - Synthesized, placed cells
     - 52,956, 53,852
     - 52,632, 53,643
     - 63,461, 64,391
     - 63,484, 64,415
   * - Cell area (um2)
     - 8,203.4
     - 8,184.8
     - 9,753.4
     - 9,758.8
   * - Insertion at SS, ``clk``, ``ctl_clk`` (ps)
     - 271.2, 258.8
     - 275.1, 257.0
     - 298.7, 271.5
     - 287.9, 278.8
   * - Skew of ``clk`` at SS, own script (ps)
     - 48.1
     - 49.7
     - 61.1
     - 53.2
   * - Worst port register from the mean, SS and FF (ps)
     - -18.4, +16.3
     - +21.0, -14.1
     - -16.2, -14.5
     - -17.3, +22.3
   * - Clock slew at TT (ps, limit 60)
     -
     - 39.5
     - 80.1, failed
     - 38.2
   * - IR drop, VDD and VSS
     - 0.82%, 0.91%
     - 1.11%, 0.95%
     - 0.90%, 0.86%
     - 0.81%, 0.77%
   * - Workload power at TT (mW)
     - 29.44
     - 29.29
     - 36.60
     - 36.59
   * - SLVT share
     - 1.5%
     - 1.5%
     - 1.4%
     - 1.4%
   * - Wire (um)
     - 340,353
     - 336,853
     - 404,032
     - 409,654

The three-lane VDD drop of 1.11% is at ``output689`` (175.581, 78.57) um,
an output buffer by the east edge, where release 1.2's worst was inside the
core. It is within the 2% limit.

Open
----

- ``workload_power``: 29.29 mW at TT against release 1.1's 29.10 mW plus
  the spares' leakage, 0.6% over (release 1.2: 29.44 mW, 1.2% over). The
  cause is as in runs/release_1_2.rst, the spare flops' clock pins, and
  the row stays in signoff/pending.
- Hold cells: 919 at three lanes, over the 872 of release 1.1 that release
  1.2 kept to (760). The tree's repair placed 870 against 717. By class,
  from ``make hold-breakdown`` on the release build (each cell counted
  once, by its worst endpoint in ``func``)::

      class              1.2 cells   1.3 cells   area (um2)   power (uW)
      scan shift               253         262         26.3          8.7
      SRAM input               310         309         31.0         16.3
      input port                81          76          7.1          4.0
      register                 101         258         26.1          4.6
      scan_in port              11          13          1.3          0.0
      other                      4           1          0.1          0.0
      all                      760         919         92.0         33.6

  The rise is in register-to-register hold alone, which the post-tree
  repair placed 253 cells for. Its cause was not found in this release,
  and no fix was tried. The hold cells draw 0.034 mW at TT on the
  workload.

Fresh clone
-----------

A fresh clone of ``f47c35e``, with ``build/`` linked to an empty folder and
the locked limits beside it, ran one ``make signoff`` on ``CPUS=8-14``
(2 h 23 min, partly beside the runs below). Its router passes, ECO rounds
(16 and 5 cells) and figures equal the release run's, and it ended::

    signoff: own checks: 9 passed, 0 failed (none)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS paulownia_fbc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The gate on own checks
----------------------

With the three-lane release build in place, ``make signoff CONFIG=base
CPUS=0-7 CLOCK_LIMITS="--insertion clk=350 --insertion ctl_clk=420 --skew
10 --port-window 25"`` held the clock report to a skew of 10 ps. The
sign-off command passed as before, and the run ended with status 2::

    clocks: clk: skew 49.7 ps is above 10 ps
    signoff: own checks: 8 passed, 1 failed (clocks)
    SIGNOFF PASS paulownia_fbc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL paulownia_fbc (not signed off): own checks failed: clocks

Before this change the script ended with the sign-off command's own
verdict and status; that form was not run here.

CI
--

``.ci/run`` in a fresh clone of ``f47c35e``, with ``env -i``, an empty
``HOME`` and ``CPUS=0-7``, passed: ``ci: 10 passed, 0 failed`` in 882 s,
beside a layout run on the other seven cores. The four-state steps take
1 s each.
