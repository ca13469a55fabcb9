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

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay is the latest clock arrival at a register, counted from
the ``clk`` pin and taken midway between the early and the late arrival.
The port budgets count from the mean arrival, so balance your clock tree to
deliver your interface registers' clock at the block's mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 14 12 34

   * - Clock
     - Corner
     - Insertion (ps)
     - Skew (ps)
     - Cap (ps)
     - Source
   * - ``clk``
     - SS
     - 275.1
     - 49.7
     - 350
     - release e2bcaec, ``6_final_clocks_slow.rpt``
   * - ``ctl_clk``
     - SS
     - 257.0
     -
     - 420
     - release e2bcaec, ``6_final_clocks_slow.rpt``

In release e2bcaec's clock reports, every port register is within the 25 ps
of the mean that DR-11 allows: the farthest is 21.0 ps after the mean at SS
and 14.1 ps before it at FF. This guide does not give the late and mean
arrivals, the skew of ``ctl_clk`` or the FF insertion. ``make clock-report``
writes them for the layout, at SS into ``6_final_clocks_slow.rpt`` and at FF
into ``6_final_clocks_fast.rpt``, under
``build/flow/reports/asap7/paulownia_fbc/base/``.

Resets
------

Both resets are synchronous and active low, and each is sampled by a
register before it resets any state.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Low for at least
     - While it is low
   * - ``rst_n``
     - 4 ``clk`` cycles
     - The streams complete no transfer from the edge after the one that
       first samples it low. Tiles in flight are lost. AXI4-Lite goes on
       and reads the core counters as 0. The clock gates of the lanes and
       the wavelet are open, which is why the reset needs 4 cycles.
   * - ``s_axil_aresetn``
     - 2 ``ctl_clk`` cycles when asserted alone
     - The AXI4-Lite ready and response valid outputs are low, so your
       interconnect sees no handshake from the block. ``BUDGET`` returns
       to 64. Coding goes on.

``ctl_clk`` keeps running at half the ``clk`` rate through every reset. In
the cycle after ``rst_n`` is sampled high, the divider's phase restarts,
which can lengthen one ``ctl_clk`` period to three ``clk`` periods, and
before the first core reset ends the phase is unknown. At power-on, and
whenever you assert both resets together, use this sequence:

1. Run ``clk`` and pull both ``rst_n`` and ``s_axil_aresetn`` low.
2. Release ``rst_n`` after at least 4 ``clk`` cycles.
3. Keep ``s_axil_aresetn`` low for at least 8 more ``clk`` cycles (4
   ``ctl_clk`` periods) after you release ``rst_n``, then release it. The
   control registers then take their reset from a ``ctl_clk`` of known
   phase, in four-state simulation too.

The interface document gives the outcome of each reset alone and of both
together, and of an access in the first cycle after a reset ends, in its
table of requests that meet.

Control port and ``ctl_phase``
------------------------------

The AXI4-Lite port samples and drives on ``ctl_clk``, which is ``clk`` with
every other pulse removed. Your master runs on ``clk`` and follows
``ctl_phase``, an output of the block on ``clk`` that is high in the ``clk``
cycle that ends with a rising edge of ``ctl_clk``. Enable every register of
your master that drives an ``s_axil_*`` input, and every register that
samples an ``s_axil_*`` output, with ``ctl_phase``. Those registers then
load only at the ``clk`` edges that end a cycle in which ``ctl_phase`` is
high, which are the ``ctl_clk`` edges at which the block's control registers
load, and each path between your master and the block spans one ``ctl_clk``
period, two ``clk`` periods, of which your side may take 940 ps (see Port
budgets). ``ctl_phase`` keeps marking the edges through both resets, and
after ``rst_n`` ends it stays low for two cycles in a row once, across the
lengthened period, so a master that follows it needs no phase logic of its
own.

A timing tool cannot see these enables. Declare the paths between your
master's registers (``master_registers`` below) and the block's
instance (``u_fbc``) two-cycle, launch side for inputs and capture side for
outputs. These lines hold both with the Liberty model, whose AXI4-Lite arcs
are against ``clk``, and with the netlist and the hand-off SDC, where
``ctl_clk`` is a generated clock::

    set control_inputs [get_pins -filter "direction == input" u_fbc/s_axil_*]
    set control_outputs [get_pins -filter "direction == output" u_fbc/s_axil_*]
    set_multicycle_path -setup -start 2 -from $master_registers -through $control_inputs
    set_multicycle_path -hold -start 1 -from $master_registers -through $control_inputs
    set_multicycle_path -setup -end 2 -through $control_outputs -to $master_registers
    set_multicycle_path -hold -end 1 -through $control_outputs -to $master_registers

Keep them to your master's registers. Paths inside the block between
``clk`` and ``ctl_clk`` are single-cycle and must stay so.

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
     - Scan shift: the shift clocks and ``test_mode`` held at 1, then the
       port and variation files. ``scan_en`` is left free and timed as an
       input with its 530 ps budget against the 100 MHz shift clock, so
       that both of its values are timed, shift and capture.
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
relative path. ``ports.sdc`` also sources the sign-off tool's ``sdc.tcl``
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``. If you do not have that
tool, use the hand-off SDC of each mode instead, in which the reference
registers are written out (see Hand-off views).

Port budgets
------------

Each budget is the time that the outside world takes, counted from the mean
clock arrival at the block's registers. The constraints take that reference
from ``at_mean_arrival``: before the clock tree it is the ideal clock, and
after it a register whose clock arrives at the mean, given to each
``set_input_delay`` and ``set_output_delay`` as ``-reference_pin``. The
hand-off SDC of each mode names these registers, one for ``clk`` and one for
``ctl_clk``, chosen at SS on the layout that the views are built from.
Minimum delays are 0 ps throughout, so every port keeps a hold check.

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
