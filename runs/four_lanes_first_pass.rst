Four lanes: first full pass
===========================

The four-lane derivative ``paulownia_fbc_l4`` is the RTL of release 1.2
with ``LANES`` = 4, set by the define ``FBC_LANES=4`` in ``design_l4.json``
and ``flow/config_l4.mk`` (doc/specification.rst, Four-lane configuration).
This record is its first pass from synthesis to sign-off, with the
three-lane release beside it. Nothing was tuned for four lanes beyond the
outline, the spare grid and the fallback for a spare cluster whose point
falls inside a bank's keep-out.

The run is one ``make signoff CONFIG=l4 CPUS=0-7`` in the checkout of
``550679c``, with ``build/`` linked to an empty folder and the locked limits
beside it, on 8 cores. The three-lane figures are from release
1.2's run (``859a491``, runs/release_1_2.rst) unless a line says otherwise;
the renewal run of the three-lane block on the same commit is below.

Synthesis
---------

Cells by unit from each run's ``synth_stat.txt`` (Yosys, LVT and SLVT, no
full-adder cells, the units kept as modules), printed by
``flow/synthesis_units.py``. The three-lane column is the renewal run's
synthesis of ``550679c``, whose netlist equals release 1.2's but for source
attributes. Counts are before the scan swap, the tree and repair.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Unit
     - Cells, 3 lanes
     - Cells, 4 lanes
     - Flops, 3 lanes
     - Flops, 4 lanes
     - Area, 3 lanes (um2)
     - Area, 4 lanes (um2)
   * - ``fbc_lane``, each
     - 9,643 to 9,755
     - 9,635 to 9,757
     - 2,126
     - 2,126
     - 1,733.5 to 1,737.4
     - 1,732.7 to 1,736.1
   * - ``fbc_wavelet``
     - 12,673
     - 12,426
     - 2,845
     - 2,846
     - 1,849.5
     - 1,827.6
   * - ``fbc_header_buffer``
     - 6,404
     - 6,851
     - 955
     - 955
     - 1,492.6
     - 1,551.9
   * - ``fbc_packer``
     - 2,526
     - 3,252
     - 382
     - 382
     - 320.8
     - 366.7
   * - ``fbc_tile_assembler``
     - 1,946
     - 1,934
     - 472
     - 472
     - 269.8
     - 267.1
   * - ``fbc_control``
     - 293
     - 305
     - 46
     - 46
     - 36.8
     - 36.4
   * - top level and divider
     - 29
     - 29
     - 4
     - 4
     - 3.1
     - 3.3
   * - all
     - 52,963
     - 63,470
     - 11,082
     - 13,209
     - 9,179.0
     - 10,990.5

Buffers are 3,916 and 4,897 of those cells. The four-lane netlist has nine
SRAMs, eight ``fakeregfile_64x64`` and one ``fakeram_256x64``, and no
``fakeram7_128x64`` (``make check-withdrawn``, run inside ``make
signoff``). runs/synthesis_lanes.rst counted 63,549 cells at four lanes on
the RTL of ``b184131``. The packer (round robin over four lanes' beats,
+726 cells) and the header buffer (four headers a cycle, +447) grow; the
lanes are the same. 63,470 cells stay under the ceiling of 100,000.

Floorplan
---------

The outline is sized from this synthesis (9,430.9 um2 of cells after the
scan swap, 2,574.9 um2 of macros) at 54% and 1.6:1: core 188.838 x
117.720 um (109 rows), die 193.158 x 122.040 um, a die area of
23,573.0 um2 against the three-lane 19,805 um2. ``make check-floorplan
CONFIG=l4`` on the placed database passed every item::

    PASS  starting utilization 53.99% with macros, window 53.5% to 54.5%
    PASS  die 0.000 0.000 193.158 122.040 um, fixed 0.000 0.000 193.158 122.040
    PASS  core 2.160 2.160 190.998 119.880 um, fixed 2.160 2.160 190.998 119.880
    INFO  placed utilization 54.2% with macros, taps and buffers (9477 um2 cells, 2575 um2 macros)
    PASS  9 macros: 4 lanes of banks and 1 header SRAM
    PASS  lane 2: both banks flush with the south edge
    PASS  lane 3: 20.00 um channel between the bank pin edges
    PASS  lanes stacked north over south in columns, west to east
    PASS  lane rows start 62.9 um east of the core's west edge, beyond its west third
    PASS  pins by side: northwest 2 south 134 east 258 west 107 supply 2
    PASS  chains balanced: 822 to 823 flops
    PASS  64 spare flops, 0 of them on a chain

(a selection; every lane and bank had its own lines, all passed). The pins
stand on the same sides as at three lanes.

Spare cells
-----------

The 8 by 4 grid gives 32 clusters of 20 cells, 640 spare cells, 1.0% of the
placed cells. Cluster ``spare_05``'s grid point (108.4, 16.9) falls where
lane 2's east bank and lane 3's west bank keep-outs meet on the south row;
the spare script moved it to the nearest free point straight out, (120.4,
16.9).

Placement
---------

Worst setup path of each pair of units among the 2,177 worst endpoints at
SS, ideal clocks, placement parasitics, on each configuration's
``3_place.odb``, from ``flow/placement_paths.tcl`` (excerpt)::

    four lanes                                 slack   endpoints
    port -> packer                          208.3 ps   191  m_pay_tready -> u_packer/m_pay_tdata[127]
    port -> tile_assembler                  240.9 ps   227
    packer -> port                          241.8 ps   190
    wavelet -> wavelet                      259.8 ps   270
    wavelet -> lane 3                       325.0 ps   275  u_wavelet/write_quad[1] -> g_lane[3].u_lane/u_slots/descriptor[1][34]
    lane 0 -> packer                        361.1 ps    59
    lane 0 -> header_buffer                 365.3 ps    23
    lane 2 -> packer                        383.5 ps    59
    lane 3 -> packer                        390.9 ps    61
    header_buffer -> header_buffer          431.4 ps    36
    wavelet -> lane 0                       439.0 ps    50

    three lanes
    port -> packer                          185.7 ps   191  m_pay_tready -> u_packer/m_pay_tuser[22]
    port -> tile_assembler                  212.3 ps   227
    wavelet -> wavelet                      298.6 ps   326
    packer -> port                          323.8 ps   191
    lane 2 -> packer                        368.5 ps   160
    lane 0 -> packer                        402.1 ps    14
    lane 0 -> header_buffer                 415.0 ps   111
    wavelet -> lane 0                       425.2 ps    81
    packer -> packer                        427.4 ps    13

The worst slack is +208.3 ps at four lanes against +185.7 ps at three, both
on the payload ready port into the packer, and TNS is 0. Of the paths that
four lanes change: the wavelet's write bus to lane 3, the far lane at the
east end of the south row, is the one new path among the worst, at
+325.0 ps against +425.2 ps for the worst lane at three lanes, a loss of
100 ps with 266 ps still to the 59 ps floor. The packer's four-way round
robin (lane to packer +361.1 to +390.9 ps, packer to packer not among the
worst) and the header window's wider in-flight count (lane to header
buffer +365.3 ps, header buffer to itself +431.4 ps) are no worse than at
three lanes. Setup before the tree therefore meets the 5% floor with
about 150 ps to spare.

Clock tree
----------

The root is at the northwest corner as at three lanes. From the tree
stage's log (placement estimate, SS)::

    clock tree with port registers balanced: clk at slow: 13186 sinks, insertion 314.1 ps (late 340.2), skew 49.0 ps, mean 279.6 ps, worst port register -14.4 ps
    clock tree with port registers balanced: ctl_clk at slow: 46 sinks, insertion 294.7 ps (late 317.8), skew 1.1 ps, mean 294.1 ps, worst port register +0.6 ps
    SRAM g_lane[0].u_lane/u_bank0/u_macro at 292.9 ps (+13.3 from the mean)
    SRAM g_lane[0].u_lane/u_bank1/u_macro at 292.1 ps (+12.5 from the mean)
    SRAM g_lane[1].u_lane/u_bank0/u_macro at 294.8 ps (+15.2 from the mean)
    SRAM g_lane[1].u_lane/u_bank1/u_macro at 296.3 ps (+16.8 from the mean)
    SRAM g_lane[2].u_lane/u_bank0/u_macro at 311.4 ps (+31.9 from the mean)
    SRAM g_lane[2].u_lane/u_bank1/u_macro at 311.2 ps (+31.7 from the mean)
    SRAM g_lane[3].u_lane/u_bank0/u_macro at 289.8 ps (+10.2 from the mean)
    SRAM g_lane[3].u_lane/u_bank1/u_macro at 291.8 ps (+12.2 from the mean)
    SRAM u_header_buffer/u_ram/u_macro at 292.6 ps (+13.0 from the mean)
    lane 0 registers 2116, 266.4 to 282.4 ps, mean 273.4 ps
    lane 1 registers 2116, 274.2 to 293.8 ps, mean 282.2 ps
    lane 2 registers 2116, 266.8 to 296.8 ps, mean 280.9 ps
    lane 3 registers 2116, 265.2 to 280.7 ps, mean 274.0 ps

The insertion delay at SS rose from 299.3 ps (release 1.2's trial, same
estimate) to 314.1 ps, about the 20 ps that the specification expected,
and stays 36 ps under the 350 ps cap. Lane 3, the farthest lane, is not
the latest: its registers average 274.0 ps and its banks 10 to 12 ps after
the mean. Lane 2's banks are the latest, 31.7 and 31.9 ps after the mean,
because each hangs on a buffer of its own beside the nearest leaf buffer
of lane 2's clock, and for lane 2's west bank (``macro_clock_6``) that leaf
buffer stood 17.1 um from the pins. As built, the worst port register was
+31.6 ps from the mean; the step moved three late port registers to earlier
leaf nets and found no leaf in reach for a fourth (``clock tree: 3 port
registers more than 15 ps late moved to earlier leaf nets, 1 with none in
reach``), and after the repair the worst port register read -14.4 ps.
The post-tree hold repair placed 899 buffers (three lanes: 717), and the
tree left setup at +135.3 ps at SS.

Global route
------------

No overflow, 24.6% of the adjusted capacity used, 525,893 um of wire. The
fix after global route found 113 endpoints under 6 ps at FF and placed 113
buffers, none held back by setup; the estimate then read +128.2 ps of setup
at SS (three lanes: +102.8 ps). The stage's fast-corner minimum slack of
-79.8 ps (three lanes: -76.1 ps) is the mixed-corner latency of
``ctl_clk`` that sign-off, one corner at a time, does not see.

Detailed route
--------------

The router converged to no violation in seven passes, 2 h 35 min in all,
against 63 minutes at three lanes (runs/frozen_layout.rst)::

    [INFO DRT-0199]   Number of violations = 20541.    (pass 0, 40 min)
    [INFO DRT-0199]   Number of violations = 2462.     (pass 1, 61 min)
    [INFO DRT-0199]   Number of violations = 1779.     (pass 2, 38 min)
    [INFO DRT-0199]   Number of violations = 25.       (pass 3, 14 min)
    [INFO DRT-0199]   Number of violations = 0.        (pass 6)
    [INFO DRT-0267] cpu time = 19:11:25, elapsed time = 02:34:43, memory = 20769.48 (MB), peak = 23365.82 (MB)

404,077 um of wire and 682,055 vias; antenna checks found no violation.
The first pass ran alone on the machine; from the second on, the
three-lane renewal run's own detailed route ran beside it on the other
seven cores, so passes 1 to 3 are slower than the design alone would
give (memory bandwidth is shared), and the times are not a fair measure of
the design. The peak of 23.4 GB against about 20.4 GB at three lanes
leaves no room for two such runs on this machine's 47 GB: both together
came within 3.8 GB of its memory.

ECO
---

Three rounds of hold repair on the routed layout, each with a detailed
route of the changed nets, and a fourth measurement::

    eco: round 1: 30 endpoints below 5 ps of hold at the fast corner, worst -3.5 ps
    eco: round 1: 0 hold cells on setup paths under 59 ps at the slow corner
    eco: round 1: 30 cells inserted, 0 endpoints held back by setup so far, 0 ports or names not found
    eco: round 1 routed, 0 nets routed again for pins without access, 0 router violations left
    eco: round 2: 1 endpoints below 5 ps of hold at the fast corner, worst 3.8 ps
    eco: round 2: 1 cells inserted, 0 endpoints held back by setup so far, 0 ports or names not found
    eco: round 3: 1 endpoints below 5 ps of hold at the fast corner, worst 4.9 ps
    eco: round 3: 1 cells inserted, 0 endpoints held back by setup so far, 0 ports or names not found
    eco: round 4: 0 endpoints below 5 ps of hold at the fast corner, worst 5.0 ps
    eco: 32 cells in 3 rounds of repair

At three lanes the ECO took one round of 8 cells, in the renewal run as in
release 1.2. Each round's detailed route works over the whole routed
layout, and took 30 to 50 minutes here with the three-lane run beside it:
the ECO stage took about 2 h 20 min for 32 cells. Rounds 2 and 3 each moved one
endpoint by about a picosecond across the ECO's 5 ps margin.

Sign-off
--------

The run ended::

    FAIL  clocks       14 of 16 items passed, 943 s
    figures: bench_lanes=4 bench_tile_cycles=24 bench_cycles=6470 synth_cells=63461 die_area_um2=23573 core_area_um2=22230 cell_area_um2=9753.4 wire_length_um=4.0403e+05 power_mw=36.601 period_ns=1.1765 setup_slack_ns=0.15677 hold_slack_ns=0.002312 ...
    SIGNOFF FAIL paulownia_fbc_l4 (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels

All eight own checks passed (router, scan shift on the final netlist with
35 checks, four-state simulation, withdrawn shape, clock report, SLVT share,
utilization, spare cells). The lock, goals (four of four: ``lanes`` 4,
``lane_tile_cycles`` 96, ``gsample_per_s`` 2.2667), bench, gate simulation,
equivalence, LVS, DRC, IR and power passed. Two checks failed, both now
rows of signoff/pending:

- ``clocks``, item ``slew`` at TT in ``func`` and ``shift``: 80.1 ps
  against 60 ps on 3 of 13,223 clock pins. The three pins are
  ``u_wavelet/drain_desc[39]``, ``[44]`` and ``[45]``. They hang on the leaf
  net ``clknet_2_3__leaf_u_wavelet/drain_desc_clk`` behind the wavelet's
  drain clock gate, whose ``BUFx16f`` stands at (149.2, 92.1) um with five
  of its sinks within 12 um, while these three registers sit at x = 60 to
  62 um, about 88 um of leaf wire away. A TT session of sign-off's own
  database and SPEF (a scratch script, not kept) gave the slews::

      driver clkbuf_2_3__f_u_wavelet/drain_desc_clk BUFx16f_ASAP7_75t_SL at 149.202 92.07
      sink u_wavelet/drain_desc[0]  slew 19.6 at 147.7 90.2
      sink u_wavelet/drain_desc[39] slew 80.1 at 62.4 98.8
      sink u_wavelet/drain_desc[44] slew 80.1 at 62.4 99.1
      sink u_wavelet/drain_desc[45] slew 80.1 at 60.2 97.2

  The drain registers feed the write bus to all four lanes and are spread
  from x = 60 to 151 um. The tree builder clustered three western ones into
  an eastern leaf, and nothing after it limits a clock leaf's length. The
  three-lane tree had no such leaf. Not fixed in this pass.
- ``record``: runs/signoff.csv has no row for ``paulownia_fbc_l4``. Its
  figures are to be recorded once the four-lane layout closes.

With the three rows in signoff/pending, ``signoff run
signoff/paulownia_fbc_l4.toml --only clocks,record`` on the same build
gave ``OPEN  clocks  14 of 16 items passed`` and ``OPEN  record``, so a
whole run of this layout now ends ``SIGNOFF OPEN`` and not ``PASS``.

Figures
-------

Four lanes from this run; three lanes from release 1.2's run (859a491),
which the renewal run below repeated.

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Figure
     - Three lanes (1.2)
     - Four lanes (first pass)
     - Source
   * - Cells, synthesized
     - 52,956
     - 63,461
     - sign-off size
   * - Placed cells
     - 53,852
     - 64,391
     - sign-off placement
   * - Cell area (um2)
     - 8,203.4
     - 9,753.4
     - sign-off placement
   * - Die, core (um)
     - 178.038 x 111.240, 173.718 x 106.920
     - 193.158 x 122.040, 188.838 x 117.720
     - sign-off placement
   * - Die area (um2)
     - 19,805
     - 23,573
     - sign-off placement
   * - Utilization with macros, final
     - 56.0% (renewal run)
     - 55.9%
     - sign-off placement
   * - Setup at SS, ``func`` (ps)
     - +115.1
     - +156.8
     - sign-off
   * - Setup at FF, ``func`` (ps)
     - +310 (renewal run)
     - +323.2
     - sign-off
   * - Hold at SS, ``func`` and ``shift`` (ps)
     - +6.1, +6.1
     - +12.8, +2.3
     - sign-off
   * - Hold at FF, ``func`` and ``shift`` (ps)
     - +5.1, +5.1
     - +5.1, +5.1
     - sign-off
   * - Hold cells (after the tree, after global route, ECO)
     - 760 (717, 35, 8)
     - 1,044 (899, 113, 32)
     - flow logs
   * - Insertion at SS, ``clk`` and ``ctl_clk`` (ps)
     - 271.2, 258.8
     - 298.7, 271.5
     - ``make clock-report``
   * - Insertion at FF, ``clk`` and ``ctl_clk`` (ps)
     - 190.2, 176.3
     - 207.8, 183.0
     - ``make clock-report``
   * - Skew of ``clk`` at SS, own script and sign-off (ps)
     - 48.1, 48.0
     - 61.1, 49.6
     - ``make clock-report``, sign-off
   * - Worst port register from the mean, SS and FF (ps)
     - -18.4, +16.3
     - -16.2, -14.5
     - ``make clock-report``
   * - Clock slew at TT (ps, limit 60)
     - within
     - 80.1 on 3 pins, failed
     - sign-off
   * - IR drop, VDD and VSS
     - 0.82% (5.7 mV), 0.91% (6.4 mV)
     - 0.90% (6.27 mV), 0.86% (6.01 mV), both at ``macro_clock_6``
     - sign-off ir
   * - Workload power at TT (mW)
     - 29.44
     - 36.60 (macros 8.62, clock 9.89, leakage 0.121)
     - sign-off power
   * - SLVT share
     - 1.5%
     - 1.4% (929 of 64,391 cells)
     - ``make vt-share``
   * - Router violations, deck
     - 0, clean
     - 0, clean (52 of 260 windows; 34,941 markers in 16 rules that stock blocks break, not judged)
     - sign-off routing and drc
   * - Spare cells
     - 560 in 28 clusters, 69.8 um2, every register within 27.4 um
     - 640 in 32 clusters, 79.8 um2, every register within 28.4 um
     - ``make spare-map``
   * - Wire (um), vias
     - 340,350
     - 404,032, 682,418
     - sign-off routing
   * - Bench, tile cycles
     - 32 (3 lanes)
     - 24, ``lane_tile_cycles`` 96, 2.2667 Gsample/s
     - sign-off bench and goals
   * - Wall time of ``make signoff``
     - 2 h 10 min
     - 6 h 41 min, beside the three-lane run
     - runs

Each bank's clock arrival and the lane registers' by lane, extracted, from
``make clock-report``::

    clocks: clk at slow: SRAM g_lane[0].u_lane/u_bank0/u_macro at 269.7 ps (+13.7 from the mean)
    clocks: clk at slow: SRAM g_lane[0].u_lane/u_bank1/u_macro at 263.0 ps (+7.0 from the mean)
    clocks: clk at slow: SRAM g_lane[1].u_lane/u_bank0/u_macro at 271.8 ps (+15.8 from the mean)
    clocks: clk at slow: SRAM g_lane[1].u_lane/u_bank1/u_macro at 271.5 ps (+15.5 from the mean)
    clocks: clk at slow: SRAM g_lane[2].u_lane/u_bank0/u_macro at 295.3 ps (+39.3 from the mean)
    clocks: clk at slow: SRAM g_lane[2].u_lane/u_bank1/u_macro at 298.7 ps (+42.7 from the mean)
    clocks: clk at slow: SRAM g_lane[3].u_lane/u_bank0/u_macro at 264.9 ps (+8.9 from the mean)
    clocks: clk at slow: SRAM g_lane[3].u_lane/u_bank1/u_macro at 265.6 ps (+9.6 from the mean)
    clocks: clk at slow: SRAM u_header_buffer/u_ram/u_macro at 269.4 ps (+13.4 from the mean)
    clocks: clk at slow: lane 0 registers 2116, 237.6 to 255.6 ps, mean 246.7 ps
    clocks: clk at slow: lane 1 registers 2116, 248.7 to 269.5 ps, mean 257.3 ps
    clocks: clk at slow: lane 2 registers 2116, 242.8 to 287.1 ps, mean 264.5 ps
    clocks: clk at slow: lane 3 registers 2116, 240.0 to 263.8 ps, mean 249.7 ps

In the three-lane renewal run the banks were +14.5 to +20.7 ps from the
mean at SS, lane 2's the latest there too. The latest sink of ``clk`` at
four lanes is lane 2's west bank, so the insertion delay of
298.7 ps is that bank's, 51 ps under the cap; lane 3, at the far end, is
among the earliest. Lane 2's banks hang on buffers beside leaf buffers 17
um from their pins, and lane 2's registers spread over 44 ps against 18 to
24 ps in the other lanes. The skew that sign-off counts (49.6 ps) leaves
out the macros' pins.

The bench's workload run gave 24 cycles a tile, equal to the model's, on
RTL, and the gate simulation passed every run, the workload run among them,
on the synthesized and the final netlist from three random starts and from
all ones.

Hold cells by class, from ``make hold-breakdown CONFIG=l4`` on this build
(each cell counted once, by its worst endpoint in ``func``), with release
1.2's counts beside them (runs/release_1_2.rst)::

    class              1.2 cells   4 lanes cells   area (um2)   power (uW)
    scan shift               253             262         25.7         10.1
    SRAM input               310             432         42.7         41.9
    input port                81             146         14.9          9.3
    register                 101             188         16.7         11.2
    scan_in port              11              16          1.4          0.0
    other                      4               0
    all                      760            1,044        101.4         72.4

The SRAM inputs take most of the rise (+122 cells for two more banks, about
54 a bank against 52 at three lanes). Input ports took 146 against 81 and
registers 188 against 101; the tree's estimate repaired 899 of the 1,044.

Three-lane renewal
------------------

The RTL change that selects the lane count (the define ``FBC_LANES``,
default 3) leaves the three-lane netlist equal to release 1.2's but for
source attributes. A fresh clone of ``550679c`` beside the locked limits,
with ``build/`` linked to an empty folder, ran ``make grt`` and then ``make
signoff`` on ``CPUS=8-14`` (about 27 minutes, then 4 h 10 min, beside the
four-lane run, which slowed its detailed route and ECO). The tree, the fix
after global route and the ECO gave release 1.2's counts and slacks
(717, 35 and 8 hold cells, +102.8 ps at global route). All eight own checks
passed, and it ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS paulownia_fbc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with ``setup_slack_ns=0.1151``, ``hold_slack_ns=0.005054`` and
``power_mw=29.437``, release 1.2's figures.

CI
--

``make ci`` through ``.ci/run`` in a fresh clone of ``1b405b3``, with an
empty ``HOME`` and ``CPUS=0-7``, passed: 9 passed, 0 failed, in 1,421 s.
The four-lane step (``bench_l4``: lock, design, bench and goals of
``paulownia_fbc_l4``) took 42 s and the design-description step under a
second. The run shared its cores with the four-lane flow's last stages, and
its flow step took 1,053 s; release 1.2's CI took 961 s in all on idle
cores. A CI run on idle cores with the four-lane step was not made.

Not done
--------

- The clock slew failure above, and the record row.
- A quiet-machine wall time for the four-lane flow: every stage from
  detailed route on ran beside the three-lane run, and the two detailed
  routes together came within 3.8 GB of the machine's 47 GB, and within
  0.1 GB during the ECOs.
- Lane 2's bank arrivals (+39 and +43 ps from the mean at SS) pass every
  check, but they are the tree's latest sinks, and a hold or setup path
  into those banks was not read separately.
