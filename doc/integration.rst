Paulownia-FBC integration
=========================

Paulownia-FBC is one flat ASAP7 block, ``paulownia_fbc``, that you place in
an encoder pipe between the reconstruction stage on its west side and the
write DMA on its east side. This guide gives what you need to connect it:
its clocks, the timing that each port assumes of its neighbours, where the
pins are, and how the block is built. The port list and the register map are
in the interface document.

Clocks
------

The block has one clock input. The control clock is made inside it.

.. list-table::
   :header-rows: 1
   :widths: 14 36 16 16 18

   * - Clock
     - Source
     - Period
     - Insertion cap
     - Mode
   * - ``clk``
     - port ``clk``
     - 1176.47 ps
     - 350 ps
     - ``func``
   * - ``ctl_clk``
     - generated on ``u_clock_divider/u_gate/u_icg/GCLK``, edges 1, 2 and 5
       of ``clk``
     - 2352.94 ps, high for the first quarter
     - 420 ps
     - ``func``
   * - ``clk``
     - port ``clk``
     - 10000 ps
     -
     - ``shift``

In ``shift`` the divider's gate is held open by ``test_mode``, so ``ctl_clk``
is defined there as ``clk`` divided by one. Both clocks carry 35 ps of setup
and 8 ps of hold uncertainty. Cells and nets are derated by 5% early and late,
and the two SRAM types by 10%, because their Liberty views are typical only.
Timing that rests on the SRAM views is therefore an estimate.

Since ``ctl_clk`` is derived from ``clk``, every path between the two clocks
is timed as an ordinary single-cycle path. There is no clock-domain crossing
and no false path in the block.

Resets
------

Both resets are synchronous and active low. ``rst_n`` must stay low for at
least 4 ``clk`` cycles, and ``s_axil_aresetn`` asserted alone for at least 2
``ctl_clk`` cycles. The divider runs through every reset, and its phase
restarts in the cycle after ``rst_n`` ends, so it is known only from then
on. Whenever you assert both resets together, as at power-on, keep
``s_axil_aresetn`` low for at least 8 ``clk`` cycles (4 ``ctl_clk``
periods) after you release ``rst_n``, so that the control registers take
their reset from a ``ctl_clk`` of known phase. The AXI4-Lite ready and
response valid outputs follow ``s_axil_aresetn`` low at once, so your
interconnect sees no handshake from the block while its control reset is
asserted.

Constraints
-----------

The constraints are written in ps and fF, the units of the ASAP7 libraries.
Sign-off reads one file for each mode, and the flow reads its own.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``constraints/func.sdc``
     - Functional mode: the functional clocks, ``scan_en`` and
       ``test_mode`` held at 0, then the port and variation files.
   * - ``constraints/shift.sdc``
     - Scan shift: the shift clocks, ``scan_en`` and ``test_mode`` held at 1,
       then the port and variation files.
   * - ``constraints/flow.sdc``
     - Implementation: the functional clocks with ``scan_en`` and
       ``test_mode`` left free, so that placement and repair see the shift
       paths and their hold checks as well.
   * - ``constraints/clocks_func.sdc``, ``constraints/clocks_shift.sdc``
     - Clocks and uncertainty of each mode.
   * - ``constraints/ports.sdc``
     - Driving cell, load and port budgets, by interface.
   * - ``constraints/variation.sdc``
     - Derates.

Read them from the root of the repository, because they source each other by
relative path.

Port budgets
------------

Each budget is the time that the outside world takes, counted from the mean
clock arrival at the block's registers. The constraints take that reference
from ``at_mean_arrival`` in the sign-off tool's ``sdc.tcl``: before the clock
tree it is the ideal clock, and after it a register that sits at the mean
arrival. Minimum delays are 0 ps throughout, so every port keeps a hold check.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - Ports
     - Clock
     - Input
     - Output
     - Left inside the block
   * - ``s_pix_*``, ``m_pay_*``, ``m_hdr_*``
     - ``clk``
     - 530 ps
     - 590 ps
     - 611 ps in, 551 ps out
   * - ``rst_n``, ``scan_in``, ``scan_en``, ``test_mode``
     - ``clk``
     - 530 ps
     -
     - 611 ps
   * - ``scan_out``, ``ctl_phase``
     - ``clk``
     -
     - 590 ps
     - 551 ps
   * - ``s_axil_*`` with ``s_axil_aresetn``
     - ``ctl_clk``
     - 940 ps
     - 940 ps
     - 1378 ps each way

The AXI4-Lite master runs on ``clk`` and uses ``ctl_phase`` to place its
transfers, so its budget is taken against ``ctl_clk``, which is the clock
that the block samples and launches with. The five AXI4-Lite ready and
response valid outputs are ANDed with ``s_axil_aresetn`` inside the block.
That input-to-output path gets both 940 ps budgets and leaves
2353 - 940 - 940 - 35 = 438 ps inside the block.

Driving cell and load
---------------------

Every input, ``clk`` included, is driven by ``BUFx2_ASAP7_75t_L``, and every
output drives 5 fF. The neighbouring blocks of the pipe are built with the
same flow, which puts a ``BUFx2_ASAP7_75t_L`` on each port, so that buffer is
what drives this block's inputs, and it is also the first cell that each
output sees. The load is that buffer's input pin (0.52 fF at the slow corner)
plus 25 um of wire between the two blocks' pins at the platform's 0.173 fF/um,
4.8 fF in all, rounded up to 5 fF. Sign-off's port entries name the same
driver and load. If your top level puts the blocks further apart, or drives
``clk`` from a weaker cell, rerun the port timing with your own figures.

Pins
----

Signal pins are on M4 (west and east edges) and M5 (north and south edges).
Pins stay clear of the stretches of edge where a macro stands flush.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Side
   * - ``s_pix_*``
     - west
   * - ``m_pay_*``, ``m_hdr_*``
     - east, above and below the header SRAM
   * - ``s_axil_*``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``,
       ``ctl_phase``
     - south, in the west third
   * - ``clk``, ``rst_n``
     - north edge, within 8 um of the northwest corner

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide at
a 10.8 um pitch for each net. Connect your grid to them on M9. Under them the
block has M8 straps at the same pitch, M7 straps of 0.544 um at 10.8 um, M5
and M6 straps at a 5.4 um pitch, and rails on M1 and M2. Each layer joins
only the next one up. The banks and the header SRAM
have their own M5 straps at 2.16 um, which pick up their M4 supply bars.

Static IR drop within the block must stay within 2% of the supply on each
rail, with 1.0 mW for each 64x64 bank and 0.6 mW for the header SRAM. Those
figures hold only with the SRAM Liberty views of the run-time kit
(``build/kit/asap7/lib/NLDM``), whose placeholder power has been taken out,
so point power analysis at them. Your own drop down to the M9 pins adds to
the block's.

Signals are routed on M2 to M7, so M8 and M9 above the block carry only its
supply straps.

How the block is built
----------------------

The flow is OpenROAD-flow-scripts, driven from the top-level ``Makefile`` with
the settings in ``flow/config.mk`` and the block's own scripts as hooks. It
runs on eight cores and writes everything under ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it does
   * - ``make kit``
     - Copies the ASAP7 platform to ``build/kit/asap7`` without any view of
       the withdrawn 1R1W 128x64, and with the placeholder internal power and
       leakage taken out of the two SRAM Liberty views, so that power uses
       exactly the specified SRAM figures. The copy is rebuilt when the
       platform or the script changes.
   * - ``make synth``
     - Yosys maps the RTL to LVT cells only, with no full-adder cells, at the
       slow corner and with the module hierarchy kept for the main units.
       OpenROAD then loads the netlist with LVT and SLVT at the slow and fast
       corners, reads the constraints a second time to catch any name that
       matches nothing, and runs ``check_setup``. Either failing stops the
       build.
   * - ``make floorplan``
     - Swaps every flop for its scan twin (``SDFH``), sizes the core for 54%
       utilization with the SRAMs counted and a 1.6:1 aspect, places the
       banks and the header SRAM by master and instance path, inserts taps,
       builds the power grid and checks that both supplies reach every pin.
   * - ``make global-place``
     - The flow up to the timing-driven global placement and its checks,
       which is the part that CI runs.
   * - ``make place``
     - Global placement, stitching of 16 scan chains by location, pin
       placement by side, timing-driven global placement with the ports
       buffered, a second ``check_setup``, repair of slew and capacitance,
       and detailed placement, followed by legality, power grid and
       constraint checks and a timing report.
   * - ``make check-floorplan``
     - Holds the placed design and the flow's settings to the floorplan and
       scan targets.
   * - ``make check-withdrawn``
     - Searches the kit copy, the flow's LEF and Liberty lists, every build
       output and the latest database for the withdrawn shape.
   * - ``make flow``
     - Placement and both checks.
   * - ``make signoff-early``
     - Runs the sign-off tool's early checks (constraints, exceptions, taps)
       on the globally placed database.

Each stage writes its database to ``build/flow/results``, and a stage whose
scripts have changed since its database was written is run again with all
the stages after it. ``make times`` lists the time of every step.

Floorplan
~~~~~~~~~

Lanes 0 and 1 stand along the north edge and lanes 2 and 3 along the south
edge. Each lane's bank 0 is on the west with its pins facing east, and bank 1
on the east with its pins facing west, 20 um apart, so that the bank
multiplexer, the read-data register and the decision sit between them. The
north banks are flipped top to bottom, which keeps their pins on the M4
tracks while they stand flush with the edge. The lane rows start at the end
of the west third of the core, or further west when the header SRAM's strip
would otherwise not fit. The header SRAM stands flush with the east edge,
centred, with its pins facing west. Every macro has a 2 um keep-out.

The core is sized from the netlist after the scan swap. The banks' pins land
on the M4 tracks only if the core starts on a multiple of 2.16 um and its
height is an odd multiple of 1.08 um. Of the two nearest such heights, the
flow takes the one whose width for 54% utilization comes closest to 1.6:1.

Scan
~~~~

Every flop is a scan flop on one of 16 chains, which differ in length by one
flop at most. The flops are split by location into four columns and each
column into four rows, and each chain runs north up the west half of its
region and back south down the east half, so that it starts and ends near the
south edge. ``scan_in[i]`` feeds the first flop of chain i and the last flop
drives ``scan_out[i]``. ``SDFH`` has only an inverted output, so the data
inverts at every flop along a chain. No chain ends on a flop that samples an
input port, as a synchroniser's first stage would. ``scan_en`` drives every
scan enable and the test enable of every lane and wavelet clock gate.
