Runs
====

Each row is one run that decided something. Figures are at the slow corner
(SS) for setup and the fast corner (FF) for hold, in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 10 9 10 9 8 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Synthesis, four lanes (synthesis_lanes.rst)
     - b184131
     - synthesis
     -
     -
     -
     -
     -
     - 11,000 cells
   * - Synthesis, three lanes (synthesis_lanes.rst)
     - 1dc2a02
     - synthesis
     -
     -
     -
     -
     -
     - 9,170 cells
   * - Placement at 850 MHz, four lanes
     - b184131
     - detailed placement
     - +126.0
     - 0
     - -13.1
     -
     -
     - core 188.9 x 117.7
   * - Placement at 850 MHz, three lanes (placement_850.rst)
     - 1dc2a02
     - detailed placement
     - +127.7
     - 0
     - -8.9
     -
     -
     - core 173.5 x 106.9
   * - Clock tree and repair (clock_tree.rst)
     - 3338519
     - clock tree
     - +100.2
     - 0
     - -78.4
     -
     -
     - core 173.5 x 106.9
   * - Global route and repair (clock_tree.rst)
     - 3338519
     - global route
     - +51.9
     - 0
     - -69.7
     - 0
     -
     - core 173.5 x 106.9
   * - Detailed route, first pass only (detail_route_first.rst)
     - 3338519
     - detailed route, not finished
     -
     -
     -
     - 0
     - 28,467 after the first pass
     - core 173.5 x 106.9

   * - First full pass, frozen RTL (frozen_layout.rst)
     - ee29eb8
     - GDS and the whole sign-off run
     - +84.0
     - 0
     - +1.0
     - 0
     - 0 router, 163 deck (M6.W.2, V7.M7.EN.1)
     - 57.4% of the core
   * - Second full pass, grid through M7 straps (frozen_layout.rst)
     - 5dcfa2b
     - GDS, ECO and the whole sign-off run
     - +84.1
     - 0
     - +2.7
     - 0
     - 0 router, 0 deck
     - 57.3% of the core
   * - ``scan_en`` timed in ``shift``, on the 5dcfa2b layout (closure.rst)
     - a9d07a9
     - sign-off's timing groups
     - +84.1
     - 0
     - +2.7 (``shift`` +2.7)
     -
     -
     - 57.3% of the core
   * - First clean pass, ECO repaired in place (closure.rst)
     - a9d07a9
     - detailed route, ECO not converged
     -
     -
     -
     - 0
     - 0 router; ECO 426 after two passes
     -
   * - Closing run, release 1.0 (closure.rst)
     - 0309dfb
     - GDS, ECO routed again from guides, views and the whole sign-off run
     - +84.1
     - 0
     - +3.8 (``shift`` +3.8)
     - 0
     - 0 router, 0 ECO router, 0 deck
     - 57.3% of the core
   * - Release 1.1 trial, chains latest leaf first (release_1_1.rst)
     - 293910f and 63e7a6d's ECO, chain order uncommitted
     - GDS, ECO in two rounds and the whole sign-off run
     - +43.9
     - 0
     - +5.3
     - 0
     - 0 router, 0 ECO router; sign-off failed equivalence
     - 8,126.6 um2 of cells
   * - Release 1.1 (release_1_1.rst)
     - 2d39996
     - GDS, ECO in two rounds, views and the whole sign-off run
     - +47.1
     - 0
     - +5.0 (``shift`` +5.0)
     - 0
     - 0 router, 0 ECO router, 0 deck
     - 8,138.2 um2 of cells
   * - ECO setup step on release 1.1's routed layout (release_1_1.rst)
     - 92c5d1e
     - ECO, GDS and the whole sign-off run, on a copy of the release build
     - +123.4
     - 0
     - +5.0 (``shift`` +5.0)
     - 0
     - 0 router, 0 ECO router, 0 deck
     - 8,138.1 um2 of cells
   * - Setup and port register movement on release 1.1's layouts (release_1_2.rst)
     - 2d39996's build, 8205f71's scripts
     - timing and clock reports of ``4_cts``, ``5_1_grt`` and ``6_final``
     - +63.6, +33.0, +47.1
     -
     -
     -
     -
     -
   * - Release 1.2 trial, spare cells (release_1_2.rst)
     - c50eb0d
     - GDS, ECO in one round and the whole sign-off run with ``--record``
     - +115.1
     - 0
     - +5.1 (``shift`` +5.1)
     - 0
     - 0 router, 0 ECO router, 0 deck
     - 8,203.4 um2 of cells
   * - Spare flops without a clock (release_1_2.rst)
     - 859a491 with the spare flops' clock pins tied, uncommitted
     - clock tree as built, stopped by the clock measurement
     -
     -
     -
     -
     -
     -
   * - Release 1.2 (release_1_2.rst)
     - 859a491
     - GDS, ECO, views and the whole sign-off run
     - +115.1
     - 0
     - +5.1 (``shift`` +5.1)
     - 0
     - 0 router, 0 ECO router, 0 deck
     - 8,203.4 um2 of cells
   * - Four lanes, first full pass (four_lanes_first_pass.rst)
     - 550679c
     - sign-off, FAIL on clocks (TT slew) and record
     - +156.8
     - 0
     - +5.1
     - 0
     - 0
     - 9,753.4 cells, die 23,573
   * - Three lanes, renewal of release 1.2 (four_lanes_first_pass.rst)
     - 550679c
     - sign-off, PASS, record compared
     - +115.1
     - 0
     - +5.1
     - 0
     - 0
     - 8,203.4 cells, die 19,805
   * - Release 1.3, three lanes (release_1_3.rst)
     - e2bcaec
     - sign-off, PASS, record compared
     - +118.1
     - 0
     - +5.0 (``shift`` +5.0)
     - 0
     - 0 router, 0 ECO router, 0 deck
     - 8,184.8 cells, die 19,805
   * - Release 1.3, three lanes, fresh clone (release_1_3.rst)
     - f47c35e
     - clean make signoff, PASS, record compared
     - +118.1
     - 0
     - +5.0 (``shift`` +5.0)
     - 0
     - 0 router, 0 ECO router, 0 deck
     - 8,184.8 cells, die 19,805
   * - Release 1.3, four lanes (release_1_3.rst)
     - f47c35e
     - sign-off, PASS, record compared
     - +158.5
     - 0
     - +5.1 (``shift`` +5.1)
     - 0
     - 0 router, 0 ECO router, 0 deck
     - 9,758.8 cells, die 23,573

The function checks are recorded in function_checks.rst.
