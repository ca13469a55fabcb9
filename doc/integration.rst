Paulownia-FBC integration
=========================

Paulownia-FBC is one flat ASAP7 block, ``paulownia_fbc``, of 178.038 x
111.240 um, that you place in an encoder pipe between the reconstruction
stage on its west side and the write DMA on its east side. It takes one
clock, ``clk``, and makes its control clock inside. The port list and the
register map are in the interface document (doc/interface.rst).

Figures from the layout come from the runs below, and each table names its
run in a Source column:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Source
     - Run
   * - release e2bcaec
     - The three-lane release run of release 1.3: ``make signoff`` at
       commit e2bcaec, whose flow and RTL are those of the release commit
       f47c35e. Its layout
       (``build/flow/results/asap7/paulownia_fbc/base/6_final.odb``) was
       read by ``flow/clock_report.tcl``, ``flow/pin_table.tcl``, ``make
       scan-shift`` and ``make spare-map``, and its sign-off run ended in
       ``SIGNOFF PASS`` (runs/release_1_3.rst).

Clocks
------

The block has one clock input. The control clock is made inside it.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 10 8 34

   * - Port
     - Direction
     - Bits
     - Side
     - Layer
     - Position (um)
   * - ``s_pix_tdata``
     - input
     - 80
     - west
     - M4
     - y = 2.316 to 19.692
   * - ``s_pix_tuser``
     - input
     - 24
     - west
     - M4
     - y = 19.788 to 27.468
   * - ``s_pix_tlast``
     - input
     - 1
     - west
     - M4
     - y = 20.844
   * - ``s_pix_tvalid``
     - input
     - 1
     - west
     - M4
     - y = 24.204
   * - ``s_pix_tready``
     - output
     - 1
     - west
     - M4
     - y = 24.396
   * - ``clk``
     - input
     - 1
     - north
     - M5
     - x = 7.884
   * - ``rst_n``
     - input
     - 1
     - north
     - M5
     - x = 7.980
   * - ``m_hdr_tdata``
     - output
     - 64
     - east
     - M4
     - y = 9.420 to 32.556
   * - ``m_hdr_tready``
     - input
     - 1
     - east
     - M4
     - y = 26.412
   * - ``m_hdr_tlast``
     - output
     - 1
     - east
     - M4
     - y = 26.508
   * - ``m_hdr_tvalid``
     - output
     - 1
     - east
     - M4
     - y = 31.692
   * - ``m_pay_tuser``
     - output
     - 56
     - east
     - M4
     - y = 78.636 to 96.876
   * - ``m_pay_tdata``
     - output
     - 128
     - east
     - M4
     - y = 78.732 to 96.588
   * - ``m_pay_tid``
     - output
     - 4
     - east
     - M4
     - y = 79.884 to 92.268
   * - ``m_pay_tlast``
     - output
     - 1
     - east
     - M4
     - y = 85.548
   * - ``m_pay_tready``
     - input
     - 1
     - east
     - M4
     - y = 92.844
   * - ``m_pay_tvalid``
     - output
     - 1
     - east
     - M4
     - y = 96.780
   * - ``scan_en``
     - input
     - 1
     - south
     - M5
     - x = 2.892
   * - ``scan_in``
     - input
     - 16
     - south
     - M5
     - x = 4.140 to 50.028
   * - ``s_axil_bresp``
     - output
     - 2
     - south
     - M5
     - x = 4.524 to 57.228
   * - ``s_axil_rresp``
     - output
     - 2
     - south
     - M5
     - x = 13.644 to 53.868
   * - ``scan_out``
     - output
     - 16
     - south
     - M5
     - x = 19.980 to 49.164
   * - ``s_axil_arvalid``
     - input
     - 1
     - south
     - M5
     - x = 47.916
   * - ``test_mode``
     - input
     - 1
     - south
     - M5
     - x = 48.012
   * - ``s_axil_wvalid``
     - input
     - 1
     - south
     - M5
     - x = 50.124
   * - ``s_axil_wstrb``
     - input
     - 4
     - south
     - M5
     - x = 50.220 to 50.508
   * - ``s_axil_wready``
     - output
     - 1
     - south
     - M5
     - x = 50.604
   * - ``s_axil_wdata``
     - input
     - 32
     - south
     - M5
     - x = 50.700 to 53.676
   * - ``s_axil_rvalid``
     - output
     - 1
     - south
     - M5
     - x = 53.772
   * - ``s_axil_rready``
     - input
     - 1
     - south
     - M5
     - x = 53.964
   * - ``s_axil_rdata``
     - output
     - 32
     - south
     - M5
     - x = 54.060 to 57.036
   * - ``s_axil_bvalid``
     - output
     - 1
     - south
     - M5
     - x = 57.132
   * - ``s_axil_bready``
     - input
     - 1
     - south
     - M5
     - x = 57.324
   * - ``s_axil_awvalid``
     - input
     - 1
     - south
     - M5
     - x = 57.420
   * - ``s_axil_awready``
     - output
     - 1
     - south
     - M5
     - x = 57.516
   * - ``s_axil_awaddr``
     - input
     - 8
     - south
     - M5
     - x = 57.612 to 58.284
   * - ``s_axil_araddr``
     - input
     - 8
     - south
     - M5
     - x = 58.380 to 59.340
   * - ``ctl_phase``
     - output
     - 1
     - south
     - M5
     - x = 58.572
   * - ``s_axil_aresetn``
     - input
     - 1
     - south
     - M5
     - x = 58.764
   * - ``s_axil_arready``
     - output
     - 1
     - south
     - M5
     - x = 59.148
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
The Liberty models carry neither the driver nor the load, so your own apply
there.

Pins
----

Signal pins are on M4 on the west and east edges (0.084 um deep, 0.024 um
wide) and on M5 on the north and south edges (0.024 um wide, 0.084 um deep).
Pins stay clear of the stretches of edge where a macro stands flush: the
header words leave below the header SRAM and the payload above it. The table
is generated by ``flow/pin_table.tcl`` from the layout of release e2bcaec, and
positions are pin centres in um from the southwest corner of the die, along
the edge that the pin is on::

    FBC_DATABASE=build/flow/results/asap7/paulownia_fbc/base/6_final.odb \
    FBC_PIN_TABLE=pins.rst openroad -no_splash -exit flow/pin_table.tcl

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 10 8 34

   * - Port
     - Direction
     - Bits
     - Side
     - Layer
     - Position (um)
   * - ``s_pix_tdata``
     - input
     - 80
     - west
     - M4
     - y = 2.412 to 21.036
   * - ``s_pix_tuser``
     - input
     - 24
     - west
     - M4
     - y = 19.980 to 27.372
   * - ``s_pix_tlast``
     - input
     - 1
     - west
     - M4
     - y = 20.364
   * - ``s_pix_tvalid``
     - input
     - 1
     - west
     - M4
     - y = 21.612
   * - ``s_pix_tready``
     - output
     - 1
     - west
     - M4
     - y = 21.708
   * - ``clk``
     - input
     - 1
     - north
     - M5
     - x = 7.884
   * - ``rst_n``
     - input
     - 1
     - north
     - M5
     - x = 7.980
   * - ``m_hdr_tdata``
     - output
     - 64
     - east
     - M4
     - y = 4.812 to 32.556
   * - ``m_hdr_tvalid``
     - output
     - 1
     - east
     - M4
     - y = 26.412
   * - ``m_hdr_tready``
     - input
     - 1
     - east
     - M4
     - y = 26.508
   * - ``m_hdr_tlast``
     - output
     - 1
     - east
     - M4
     - y = 26.604
   * - ``m_pay_tuser``
     - output
     - 56
     - east
     - M4
     - y = 78.636 to 96.876
   * - ``m_pay_tdata``
     - output
     - 128
     - east
     - M4
     - y = 78.828 to 96.684
   * - ``m_pay_tid``
     - output
     - 4
     - east
     - M4
     - y = 79.308 to 91.404
   * - ``m_pay_tready``
     - input
     - 1
     - east
     - M4
     - y = 90.828
   * - ``m_pay_tlast``
     - output
     - 1
     - east
     - M4
     - y = 93.804
   * - ``m_pay_tvalid``
     - output
     - 1
     - east
     - M4
     - y = 96.780
   * - ``scan_en``
     - input
     - 1
     - south
     - M5
     - x = 2.892
   * - ``scan_in``
     - input
     - 16
     - south
     - M5
     - x = 8.748 to 50.028
   * - ``s_axil_rresp``
     - output
     - 2
     - south
     - M5
     - x = 9.420 to 53.868
   * - ``s_axil_bresp``
     - output
     - 2
     - south
     - M5
     - x = 12.684 to 57.228
   * - ``scan_out``
     - output
     - 16
     - south
     - M5
     - x = 25.068 to 49.260
   * - ``s_axil_arvalid``
     - input
     - 1
     - south
     - M5
     - x = 48.012
   * - ``test_mode``
     - input
     - 1
     - south
     - M5
     - x = 48.108
   * - ``s_axil_wvalid``
     - input
     - 1
     - south
     - M5
     - x = 50.124
   * - ``s_axil_wstrb``
     - input
     - 4
     - south
     - M5
     - x = 50.220 to 50.508
   * - ``s_axil_wready``
     - output
     - 1
     - south
     - M5
     - x = 50.604
   * - ``s_axil_wdata``
     - input
     - 32
     - south
     - M5
     - x = 50.700 to 53.676
   * - ``s_axil_rvalid``
     - output
     - 1
     - south
     - M5
     - x = 53.772
   * - ``s_axil_rready``
     - input
     - 1
     - south
     - M5
     - x = 53.964
   * - ``s_axil_rdata``
     - output
     - 32
     - south
     - M5
     - x = 54.060 to 57.036
   * - ``s_axil_bvalid``
     - output
     - 1
     - south
     - M5
     - x = 57.132
   * - ``s_axil_bready``
     - input
     - 1
     - south
     - M5
     - x = 57.324
   * - ``s_axil_awvalid``
     - input
     - 1
     - south
     - M5
     - x = 57.420
   * - ``s_axil_awready``
     - output
     - 1
     - south
     - M5
     - x = 57.516
   * - ``s_axil_awaddr``
     - input
     - 8
     - south
     - M5
     - x = 57.612 to 58.284
   * - ``s_axil_araddr``
     - input
     - 8
     - south
     - M5
     - x = 58.380 to 59.340
   * - ``ctl_phase``
     - output
     - 1
     - south
     - M5
     - x = 58.572
   * - ``s_axil_arready``
     - output
     - 1
     - south
     - M5
     - x = 58.860
   * - ``s_axil_aresetn``
     - input
     - 1
     - south
     - M5
     - x = 59.052

``clk`` and ``rst_n`` enter within 8 um of the northwest corner, and the
AXI4-Lite and scan pins lie in the west third of the south edge.

Scan
----

Every functional flop is a scan flop (``SDFHx1``, 11,042 of them) on one of 16 chains.
In scan test, hold ``test_mode`` at 1 and run ``clk`` at up to 100 MHz,
with ``scan_en`` at 1 to shift and at 0 for a capture cycle. ``scan_en`` is
timed in both values against that clock, with the same 530 ps budget as
the other inputs. ``scan_in[i]`` feeds the first flop of chain i and the last flop
drives ``scan_out[i]``. ``SDFH`` has only an inverted output, so the data
inverts at every flop along a chain, and a chain of odd length returns its
input inverted at ``scan_out``. ``scan_en`` also drives the test enable of
every lane and wavelet clock gate, and ``test_mode`` holds the divider's
gate open, so every flop shifts on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 62

   * - Port
     - Bits
     - Direction
     - Function
   * - ``scan_in``
     - 16
     - in
     - Chain inputs, one per chain
   * - ``scan_out``
     - 16
     - out
     - Chain outputs, tied low in the RTL and connected by the flow
   * - ``scan_en``
     - 1
     - in
     - Shift enable, 0 in ``func``
   * - ``test_mode``
     - 1
     - in
     - Static test mode, 0 in ``func``

.. list-table::
   :header-rows: 1
   :widths: 30 16 24 30

   * - Chains
     - Flops
     - At ``scan_out``
     - Source
   * - 0 to 6, 8 to 14
     - 690
     - as shifted in
     - release e2bcaec, ``make scan-shift``
   * - 7, 15
     - 691
     - inverted
     - release e2bcaec, ``make scan-shift``

``flow/scan_chains.tcl`` reports the same lengths when it stitches the
chains at placement (``scan_chains.txt`` in the flow's reports). The flops
are split by location into four columns and each column into four rows,
one chain to a region. Once the clock tree is built, ``flow/scan_order.tcl``
stitches each chain again with the same flops and ports
(``scan_order.txt``). It walks the chain's leaf clock nets from the latest
clock arrival at the slow corner, each time to the nearest leaf within
5 ps of the latest left, and through each leaf from flop to nearest flop,
so that a capturing flop is rarely clocked later than the flop that shifts
into it. The first and last flops, which time against ``scan_in`` and
``scan_out``, are picked near their clock's mean arrival. No chain ends on
a flop that samples an input port, as a synchroniser's first stage would.
The order is therefore not a function of location alone, and a test
program must take it from the netlist. The 56 spare flops are on no chain
(see Spare cells).

Spare cells
-----------

The base layers hold 560 spare cells in 28 clusters on a 7 by 4 grid, so
that a functional fix can be made in the metal layers alone. Each cluster
has two ``INVx1``, one ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, one
each of ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``,
``XNOR2x1``, ``AO22x1`` (a 2:1 multiplexer with an inverter), ``BUFx2``
and ``BUFx4``, two ``SDFHx1`` scan flops and two ``TIELOx1``. Every input
is tied low, outputs are open, and the spare flops' clock pins are on
leaves of the ``clk`` tree. The specification gives the reasons for the mix
and the count.

The spare map (doc/spare_map.rst) gives each cluster's centre and extent,
the cells under their name suffixes, and the farthest register of each
unit from a cluster. doc/spare_map.csv lists every spare cell with its place,
for ECO scripts. Both are written by ``make spare-map`` from the final
layout of the release run, which also fails if a spare is unplaced,
untied, loaded or left unprotected, or if a register is more than 30 um
from a cluster's centre.

To use a spare, disconnect its input from the cluster's tie net
(``spare_NN_tie_logic_net`` or ``spare_NN_tie_flop_net``) and connect it
and the output to the fix's nets; the gates and tie nets are marked
do-not-touch, so lift that mark first. A fix made this way leaves every
base-layer cell in place, which is what sign-off's ``[frozen]`` check with
``base_layers`` compares against the release's final database.

Power
-----

Supply pins
~~~~~~~~~~~

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, which run
north-south. Connect your grid to them on M9. The abstract keeps M9 free of
obstructions so that your own M9 straps can land on the pins.

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 12 40 20

   * - Pin
     - Layer
     - Straps
     - Width
     - Left edges (um)
     - Extent in y (um)
   * - ``VDD``
     - M9
     - 16
     - 1.6 um
     - 5.96, then every 10.8 up to 167.96
     - 2.151 to 109.089
   * - ``VSS``
     - M9
     - 16
     - 1.6 um
     - 3.36, then every 10.8 up to 165.36
     - 2.151 to 109.089

Under them the block has M8 straps of 1.6 um at a 10.8 um pitch for each
net, M7 straps of 0.544 um at 10.8 um, M5 and M6 straps at a 5.4 um pitch,
and rails on M1 and M2. The M2 rails join the M5 straps through stacked
vias, and from M5 up each layer joins only the next one. The banks and the
header SRAM have their own M5 straps at 2.16 um, which pick up their M4
supply bars. Signal wires lie on M1 to M7, so M8 and M9 above the block
carry only its supply straps.

Power and IR drop
~~~~~~~~~~~~~~~~~

Power was taken on the workload test of the testbench (``test=workload``,
9,869.6 ns, the sustained run at the worst-case content), at TT and 0.7 V
in ``func``, with the activity of that run annotated on 100% of the
200,282 pins of the final layout. Static IR drop was then solved on each
rail with every M9 strap held at the supply, so it is the block's own drop.

.. list-table::
   :header-rows: 1
   :widths: 46 20 34

   * - Figure
     - Value
     - Source
   * - Total power on the workload run
     - 29.29 mW
     - release e2bcaec
   * - Internal, switching, leakage, the specified macro power aside
     - 16.21, 6.38, 0.10 mW
     - release e2bcaec
   * - Clock, sequential, combinational, the macros aside
     - 8.23, 11.20, 3.23 mW
     - release e2bcaec
   * - Macros (the specified figures plus their outputs' switching)
     - 6.62 mW
     - release e2bcaec
   * - Energy of the workload run
     - 289.0 nJ
     - release e2bcaec
   * - IR drop on ``VDD``
     - 7.76 mV, 1.11%
     - release e2bcaec, worst at (175.581, 78.57) um
   * - IR drop on ``VSS``
     - 6.62 mV, 0.95%
     - release e2bcaec, worst at (87.804, 97.2) um

The specification allows 2% on each rail. Drops in a hierarchy add, so the
drop of your grid from the bumps to the block's M9 pins must fit in what
your chip's limit leaves after the block's share. With a limit of 2% at
the block's cells, that leaves your grid 0.89% (6.2 mV at 0.7 V) at this
power. Note that the block's figure assumes every M9 strap at the supply,
so a chip grid that feeds only some of them raises the block's own drop
too.

Macro power
~~~~~~~~~~~

The SRAM macros have no power model of their own. The kit's Liberty views
carry a placeholder internal power, which the kit setup removes (see Kit
setup), and power and IR analysis apply the specified figures of 1.0 mW
for each 64x64 bank and 0.6 mW for the header SRAM, both estimates. These
figures are set in ``signoff/paulownia_fbc.limits.toml`` (``[power]``,
``macro_mw``). The power run on the workload then adds only the switching
of each macro's output nets, since the kit's views give no internal or
leakage power.

.. list-table::
   :header-rows: 1
   :widths: 34 18 14 16 18

   * - Instance
     - Macro
     - Specified (mW, estimate)
     - Power run, output switching (uW)
     - Used for IR (mW)
   * - ``g_lane[0].u_lane/u_bank0/u_macro``
     - ``fakeregfile_64x64``
     - 1.0
     - 3.32
     - 1.0033
   * - ``g_lane[0].u_lane/u_bank1/u_macro``
     - ``fakeregfile_64x64``
     - 1.0
     - 3.35
     - 1.0034
   * - ``g_lane[1].u_lane/u_bank0/u_macro``
     - ``fakeregfile_64x64``
     - 1.0
     - 2.52
     - 1.0025
   * - ``g_lane[1].u_lane/u_bank1/u_macro``
     - ``fakeregfile_64x64``
     - 1.0
     - 3.69
     - 1.0037
   * - ``g_lane[2].u_lane/u_bank0/u_macro``
     - ``fakeregfile_64x64``
     - 1.0
     - 3.40
     - 1.0034
   * - ``g_lane[2].u_lane/u_bank1/u_macro``
     - ``fakeregfile_64x64``
     - 1.0
     - 3.50
     - 1.0035
   * - ``u_header_buffer/u_ram/u_macro``
     - ``fakeram_256x64``
     - 0.6
     - 0.22
     - 0.6002
   * - All seven
     -
     - 6.6
     - 20.0
     - 6.6200

The per-instance figures are the release run's (``power/instances.tsv``,
and the powers given to the IR solver in ``ir/VDD.tcl``). If your power
analysis reads the kit's SRAM views as they ship, it counts the
placeholder instead of these figures. Use the views of the run-time kit.

Kit setup
---------

The block is built and signed off against a run-time copy of the ASAP7
platform, made by ``flow/setup_kit.py``. It copies every file of the
platform unchanged except in two ways. It leaves out every view of the
withdrawn 1R1W 128x64 (``fakeregfile_128x64``: its LEF, Liberty and Verilog
model), because the memory release withdraws that shape and nothing may
reference it, and it stops if any other file names it. It also removes
every ``internal_power`` group from the Liberty views of the two macros in
use (``fakeregfile_64x64``, ``fakeram_256x64``) and sets their
``cell_leakage_power`` to 0, because that power is a placeholder, so that
power and IR use exactly the specified macro figures.

Run it from your checkout on your own copy of the platform, and point your
flow's platform folder at the target::

    python3 flow/setup_kit.py --source /path/to/platforms/asap7 --target /path/to/kit/asap7

Without ``--source`` it reads ``$FLOW_HOME/platforms/asap7``
(``/opt/orfs/flow/platforms/asap7`` when ``FLOW_HOME`` is not set).
``python3 flow/setup_kit.py --help`` lists the options. The script writes
``TARGET.json`` beside the copy, with the list of files and a fingerprint
of the platform and the script, and skips the copy while both match, so it
can run before every build. ``make kit`` runs it for this repository into
``build/kit/asap7``. Your own flow must not reference the withdrawn shape
either, and ``make check-withdrawn`` shows how this repository searches for
it.

Hand-off views
--------------

The views are not kept in the repository. ``make views`` builds them from
the final layout into ``build/views/``, after the GDS. Each corner's
parasitics and timing model are written in an OpenROAD session of their own,
because with several corners loaded a view can take the slow corner's
figures at the fast one, and each mode's constraints in another. The target
removes the old views first, and then ``flow/check_views.py`` fails the
target if any view is missing or empty, if any file in the folder names the
withdrawn shape, or if a Liberty view is not marked as an estimate.

.. list-table::
   :header-rows: 1
   :widths: 26 44 16 14

   * - File
     - What it is and how it is made
     - Corner or mode
     - Estimate
   * - ``paulownia_fbc.gds``
     - The layout, a copy of the flow's ``6_final.gds``. The two SRAM
       macros are empty cells (``fakeregfile_64x64``, ``fakeram_256x64``),
       which your merge must fill.
     -
     - no
   * - ``paulownia_fbc.v``
     - Netlist of the final layout (``write_verilog``) without the
       physical-only cells, which are the masters with no signal pin (taps,
       fillers and decaps). Tie cells stay. It has no supply pins.
     -
     - no
   * - ``paulownia_fbc.lef``
     - Abstract (``write_abstract_lef -bloat_occupied_layers``): the signal
       pins, the ``VDD`` and ``VSS`` pins on M9, and an obstruction over
       the whole block on M1 to M8 and on the threshold-voltage implant
       layers. M9 carries only the supply pins, so its obstruction is
       taken out.
     -
     - no
   * - ``paulownia_fbc_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model (``write_timing_model``) on that corner's parasitics,
       from ``clk`` alone with ``scan_en`` and ``test_mode`` at 0 and the
       block's derates, and without driving cells, loads or port budgets.
       ``ctl_clk`` is left out so that the AXI4-Lite ports get arcs against
       ``clk`` (see Control port). The clock tree arcs of ``clk`` give the
       insertion delay.
     - SS, TT, FF
     - yes, marked in the ``comment`` attribute
   * - ``paulownia_fbc_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics of the final layout (``extract_parasitics``). ASAP7 has
       one set of extraction rules, so the three files hold the same
       values.
     - SS, TT, FF
     - no
   * - ``paulownia_fbc_func.sdc``, ``paulownia_fbc_shift.sdc``
     - The mode's constraints as OpenSTA reads them (``write_sdc``), with
       the mean-arrival registers written out, chosen on the SS
       parasitics. They keep the driving cell and load.
     - ``func``, ``shift``
     - no

The Liberty models carry the block's derates (5%, 10% on the SRAMs), so do
not derate them again. They are estimates because the SRAM macros have
typical Liberty views only, which stand in at SS and FF too. Every timing
figure in this guide rests on the same views.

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
     - Builds the run-time kit in ``build/kit/asap7`` (see Kit setup). The
       copy is rebuilt when the platform or the script changes.
   * - ``make synth``
     - Yosys maps the RTL to LVT cells only, with no full-adder cells, at the
       slow corner and with the module hierarchy kept for the main units.
       OpenROAD then loads the netlist with LVT and SLVT at the slow and fast
       corners, reads the constraints a second time to catch any name that
       matches nothing, and runs ``check_setup``. Either failing stops the
       build.
   * - ``make floorplan``
     - Swaps every flop for its scan twin (``SDFH``), takes the die and core
       fixed at the RTL freeze (``DIE_AREA``, ``CORE_AREA``) and stops when
       the netlist fills the core outside 53.5% to 54.5% with the SRAMs
       counted, places the banks and the header SRAM by master and instance
       path, inserts taps, builds the power grid and checks that both
       supplies reach every pin.
   * - ``make global-place``
     - The flow up to the timing-driven global placement and its checks,
       which is the part that CI runs.
   * - ``make place``
     - Global placement, stitching of 16 scan chains by location, pin
       placement by side, timing-driven global placement with the ports
       buffered, a second ``check_setup``, the spare cells, repair of slew
       and capacitance, and detailed placement, followed by legality, power
       grid and constraint checks and a timing report.
   * - ``make check-floorplan``
     - Holds the placed design and the flow's settings to the floorplan and
       scan targets.
   * - ``make check-withdrawn``
     - Searches the kit copy, the flow's LEF and Liberty lists, every build
       output and the latest database for the withdrawn shape.
   * - ``make flow``
     - Placement and both checks.
   * - ``make gds``
     - Every stage to the GDS: clock tree, global and detailed route, the
       timing ECO, fill and the final report.
   * - ``make views``
     - The hand-off views in ``build/views/`` and their check.
   * - ``make spare-map``
     - The spare map of the final layout and the check of the spare cells.
   * - ``make signoff-early``
     - Runs the sign-off tool's early checks (constraints, exceptions, taps)
       on the globally placed database.

Each stage writes its database to ``build/flow/results``. Before each stage
the build hashes the inputs of every stage (RTL, constraints, hook scripts,
settings and the kit copy), and the first stage whose inputs differ from
those it last ran with is run again with all the stages after it. File
dates play no part. ``make times`` lists the time of every step.

Floorplan
~~~~~~~~~

Lanes 0 and 1 stand along the north edge and lane 2 along the south
edge. Each lane's bank 0 is on the west with its pins facing east, and bank 1
on the east with its pins facing west, 20 um apart, so that the bank
multiplexer, the read-data register and the decision sit between them. The
north banks are flipped top to bottom, which keeps their pins on the M4
tracks while they stand flush with the edge. The lane rows start at the end
of the west third of the core, or further west when the header SRAM's strip
would otherwise not fit. The header SRAM stands flush with the east edge,
centred, with its pins facing west. Every macro has a 2 um keep-out.

The outline is fixed: a die of 178.038 x 111.240 um and a core of
173.718 x 106.920 um inside a 2.16 um margin, which the first synthesis of
the frozen RTL filled to 54.0% with the SRAMs counted. The banks' pins land
on the M4 tracks because the core starts on a multiple of 2.16 um and its
height is an odd multiple of 1.08 um.

What was not checked
--------------------

- The SRAM macros have typical Liberty views only. Timing at SS and FF rests
  on them with a 10% derate, so every timing figure here and the three
  Liberty models are estimates.
- The macro power figures (1.0 and 0.6 mW) are the specified estimates. No
  macro power model was used, and no figure here includes a measured SRAM
  power.
- Power and IR drop were taken at TT on one run, the workload test. IR drop
  is static, with ideal sources on every M9 strap. Your grid was not
  modelled, and ASAP7 gives no current density limits, so no EM check
  applies.
- The kit has no antenna rules, and the abstract carries no antenna data,
  so nets that cross the block's edge were not checked for antennas.
- The Liberty models were not compared with flat timing of the block at a
  top level, and the two-cycle constraints for the AXI4-Lite master above
  were not run in any top.
- The abstract was not used by a router or DRC at a top level, and the
  GDS was not merged with SRAM layouts, which ASAP7 does not have.
- Scan was checked by shifting through all 16 chains of the final netlist
  in simulation. No ATPG or fault coverage was run.
