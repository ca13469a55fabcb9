Function checks: bench, coverage, mutants and the DR-2 fault
============================================================

``signoff run signoff/paulownia_fbc.toml --only lock,design,bench,coverage,mutants``
and ``--only faults`` on the RTL of commit 1dc2a02, three lanes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Bar
     - Result
   * - bench, 12 runs
     - every run BENCH PASS
     - 12 of 12, 0.73 s of simulation in all
   * - lines covered
     - 90%
     - 100.0%
   * - branches covered
     - 90%
     - 99.6%
   * - mutants caught, all modules
     - 26 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 20 of 20
   * - fault ``next_slot_late.patch``
     - must fail the bench
     - fails it

The workload run printed ``FIGURE lanes 3`` and ``FIGURE tile_cycles
32.000``. ``signoff run --only bench,size,goals`` on the synthesized netlist
of the same commit then gave ``lane_tile_cycles=96`` and
``gsample_per_s=1.7``, both goals met, and 49,103 logic cells (53,024 with
buffers and ties). The size check allows 1.5 times the 100,000 cells of the
limits file.

Two mutants survive, and neither can be caught by any test of the RTL:

- ``fbc_ram_1r1w_64x64.v``: the clock inverted at a bank's write clock pin.
  The bank then writes at the falling edge, half a cycle early, with the
  same address and data from the lane's write register. A slot is read only
  several cycles after its last word is written, so no read sees the
  difference in a simulation without delays. Static timing would catch it
  as a half-cycle path.
- ``fbc_lane_slots.v``: one bit of the slot compare in the per-slot age
  logic stuck at 0, so that slot 1 completing also clears slot 0's age. The
  age only matters when an idle context takes a slot within two cycles of
  its completion, and two slots of one lane complete at least 16 cycles
  apart, since the wavelet writes a tile's 16 words in a row. The change is
  therefore invisible whatever the inputs. The bench's ``sparse`` run, added
  for this mutant, holds every tile that starts on an idle lane to exactly
  3 x steps, and still does not reach it.

The fault delays the next slot for a context that ends a tile by one turn,
which is the lost switch cycle of design review finding DR-2. The workload
run's exact cycle counts fail on it.

Not run here: gate-level simulation, which needs the final netlist.

After the reset and malformed-tile changes (commit ee29eb8)
------------------------------------------------------------

``signoff run signoff/paulownia_fbc.toml --only design,bench,coverage,mutants``
on the RTL of commit ee29eb8, which numbers malformed tiles, holds the
AXI4-Lite ready and valid outputs low from ``s_axil_aresetn`` and lets the
divider run through every reset:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Bar
     - Result
   * - bench, 12 runs
     - every run BENCH PASS
     - 12 of 12, 0.59 s of simulation in all
   * - lines covered
     - 90%
     - 100.0%
   * - branches covered
     - 90%
     - 99.6%
   * - mutants caught, all modules
     - 26 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 20 of 20

The survivors are the same two as above. ``make fourstate`` passed its 29
checks. The new bench checks were each run once against RTL copies with one
fault (the AXI4-Lite outputs not held by the reset, the divider's gate held
open, no phase restart, ``ctl_phase`` inverted, drops not numbered, a window
check weakened from 8 to 1 numbers of room) and failed on every one. Those
copies were made outside the repository and are not kept. The divider's
gate held open is caught in the main bench only by the AXI4-Lite protocol
checks, since the bench sees no internal clock; the four-state simulation
checks the ``ctl_clk`` edge spacing inside the block.
