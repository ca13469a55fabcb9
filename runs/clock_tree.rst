Clock tree, post-tree repair and global route
=============================================

``make grt`` from the placement of commit 1dc2a02, flow scripts of commit
3338519, 8 cores. The tree is built by the project's script
(``flow/clock_tree.tcl`` and ``flow/post_cts.tcl``) from a root buffer at
the northwest corner, with the SRAMs' clock pins taken off the tree builder's
macro tree and hung on leaves of the register tree beside their pins. The
constraints are read again after the tree, so the port budgets count from
the measured mean arrival.

Clock figures at the slow corner, from ``4_cts_clocks_slow.rpt`` (placement
parasitics, written by ``make clock-report``):

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 16 12 12 20

   * - Clock
     - Sinks
     - Insertion (ps)
     - Late, derated (ps)
     - Skew (ps)
     - Mean (ps)
     - Worst port register (ps)
   * - ``clk``
     - 11,000
     - 283.6 (cap 350)
     - 305.1
     - 41.4 (cap 80)
     - 257.8
     - +21.4 (window 25)
   * - ``ctl_clk``
     - 46
     - 258.5 (cap 420)
     - 279.0
     - 7.6
     - 255.9
     - -5.0

Slack after each stage, in ps, with ``flow.sdc`` (scan controls free):

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 17

   * - Stage
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Detailed placement, ideal clocks
     - +127.7
     - +17.7
     - +162.5
     - -8.9
   * - Clock tree and repair
     - +100.2
     - -89.2
     - +70.4
     - -78.4
   * - Global route and repair
     - +51.9
     - -45.4
     - +44.5
     - -69.7

Global route ended without overflow (``global route: no overflow``) in 20
minutes including hold repair, over 57,533 nets and 441,177 um of wire.

Cause of the remaining hold misses. The worst setup and hold paths are the
same one: ``s_axil_aresetn`` into ``u_clock_divider/control_reset``, a
``clk`` register that samples the control reset so that the divider can see
both resets together. The input's budget is 940 ps against ``ctl_clk``,
whose rising edge falls on every other ``clk`` edge, so the setup check has
only about 200 ps and the hold check sees the next ``ctl_clk`` edge of the
outside block arrive with no minimum delay. Hold buffers on it eat the
setup margin, and repair stopped with one endpoint held back by setup. The
fast corner's misses are mostly on scan paths between gated and ungated
flops and on the 46 ``ctl_clk`` registers, which the flow's repair leaves
out because with both corners loaded a generated clock takes the slow
corner's latency up to its gate. Sign-off times one corner at a time, and
its whole run has not been made on this layout yet.

A fix of the reset path in the RTL is still to be chosen. Taking the reset from ``fbc_control``'s own ``ctl_clk`` register
would give the path a whole ``clk`` period, but the four-state simulation
could then not leave reset, because ``ctl_clk`` is unknown until the phase
is loaded, and the phase waits for that register.
