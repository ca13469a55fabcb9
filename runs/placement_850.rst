Placement at 850 MHz, three lanes
=================================

The first full-size placement at the specification's clock, with scan flops,
clock gates, 5% derates, 10% on the typical-only SRAM views and 35 ps of
setup uncertainty in, and clocks still ideal. ``make flow`` on 8 cores, RTL
and flow of commit 1dc2a02, 13 minutes from the RTL to ``3_place.odb``.

The design meets setup at the slow corner with margin. The bar at this stage was
a WNS no worse than -59 ps (5% of the period) in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Figure
     - Value
   * - Worst setup slack, SS (``flow.sdc``, scan controls free)
     - +127.7 ps
   * - Worst hold slack, FF, before the tree
     - -8.9 ps
   * - Worst setup slack, FF
     - +162.5 ps
   * - Core
     - 173.50 x 106.92 um
   * - Utilization with macros, at the floorplan / after placement
     - 53.98% / 53.9%
   * - Cells after placement (taps aside)
     - about 51,600
   * - Scan chains
     - 16, of 689 to 690 flops
   * - SLVT cells
     - 0

Worst paths at SS, from ``build/sta/paths.tcl`` on ``3_place.odb`` with
placement parasitics:

.. list-table::
   :header-rows: 1
   :widths: 45 30 15

   * - Path
     - Endpoint
     - Slack
   * - Decision loop, stage D to stage A of lane 1
     - ``u_coder/access_beat[65]``
     - +440.9 ps
   * - Bank read, 240 ps macro access then the bank multiplexer
     - ``u_coder/decide_nibble0[0]``
     - +640.6 ps
   * - Control reset input to the divider's sampling register
     - ``u_clock_divider/control_reset``
     - +127.7 ps
   * - Payload ready input to the packer's output registers
     - ``u_packer/m_pay_tdata[53]``
     - +161.3 ps
   * - Inside the wavelet
     - ``u_wavelet/gather_detail[0].detail_row[41]``
     - +347.4 ps

The decision loop, the path the plan feared most, is short because the lane
works out the next address, the step size and the end tests in the two
cycles when a context is not deciding. The decision itself only selects, so
its worst path is the beat insertion (decide_position to the 128-bit beat
register) at 663 ps of arrival, not the address.

The worst path overall is ``s_axil_aresetn`` into the divider's register on
``clk``. Its input budget of 940 ps is taken against ``ctl_clk``, whose
rising edge falls on every other ``clk`` edge, so the next ``clk`` edge
leaves about 200 ps. It meets with 128 ps to spare while the clocks are
ideal. The register sits by the south pins, and the tree must not clock it
late.

Lines from ``3_place_timing.rpt``::

    worst max slack at slow: 127.7 ps
    worst min slack at slow: 17.7 ps
    worst max slack at fast: 162.5 ps
    worst min slack at fast: -8.9 ps

Not checked at this stage: hold after the tree, routed parasitics, IR drop,
DRC. The clock tree is the next stage.
