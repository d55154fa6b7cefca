Run 12: placement regions for the top's logic, and the top's grid over the banks
================================================================================

Run 12 tried the two fixes that run 09 and run 11 called for: holding the
top's own logic where the plan puts it, and a grid that carries the banks'
current to their M6 pins within the top's 2% share. It was judged at the power
grid and at global routing, and not routed further.

Grid
----

The IR-drop figure of run 09 came from the banks: the worst node of each rail
was a bank's supply terminal, 25.1 mV down on VDD, while the worst standard
cell was 11.4 mV down::

   u_bank2,VDD,M1,185.1120,198.3990,0.674915
   FILLER_926_3408,VDD,M1,186.2460,252.4500,0.688645

The solver gives a hardened block one terminal at the middle of each of its
supply pin shapes, so each bank's 41 mA enters its 19 M6 pins at their middle
(x = 185.1 um for the west banks), and the top's M7 straps near that line
carry most of it.
Grid variants were compared on the power-grid database, with the sign-off IR
script of run 09 pointed at each variant and the macros' power only (the
standard cells are not placed there and drew nothing).

.. list-table::
   :header-rows: 1

   * - M7 straps (0.544 um)
     - M8 straps
     - M9 straps
     - VDD drop
   * - every 10.8 um (run 09)
     - 1.6 um every 25 um
     - 1.6 um every 25 um
     - 3.58%
   * - every 5.4 um
     - 1.6 um every 25 um
     - 1.6 um every 25 um
     - 2.98%
   * - every 5.4 um
     - 1.6 um every 12.5 um
     - 1.6 um every 25 um
     - 2.50%
   * - every 5.4 um
     - 2.0 um every 12.5 um
     - 2.0 um every 25 um
     - 2.26%
   * - every 2.7 um
     - 2.0 um every 12.5 um
     - 2.0 um every 25 um
     - 1.92%
   * - every 10.8 um
     - 2.0 um every 8 um
     - 2.0 um every 25 um
     - 2.14%
   * - every 2.7 um over the banks, 10.8 um elsewhere
     - 2.0 um every 8 um
     - 2.0 um every 25 um
     - 1.22%

M8 carries no signal at the top, so its density costs nothing, and the last
row keeps M7 at 10.8 um where it routes the columns' signals. M9 keeps its
25 um pitch, because its straps carry the bump model's source points. The
last row is in ``flow/btb_top/pdn.tcl``. M7 every 2.7 um over the whole die
was tried first, and replaced by the last row, which gives a lower drop and leaves
the columns' M7 tracks free.

Regions
-------

``flow/btb_top/regions.tcl`` creates a region for each group of registers
after scan replacement (which makes new flops), and removes them after
global placement. The first attempt removed them only at the end, and the
legaliser then spent over ten minutes moving every other cell out of them
before it was stopped.

With the west column holding the lookup captures, context table and walker
control (1,529 registers), the south band the update input (119) and the
north band the register port and configuration registers (381), placement
met timing with ideal clocks (+0.2 ps at SS), but global routing did not
converge. A run limited to two extra iterations gave::

   Total         11730352       1229444           10.48%            28 / 20 / 228712
   [INFO GRT-0018] Total wirelength: 769363 um

against 381,554 um and no overflow without the regions. The overflow sat
over the west banks next to the mouth of the middle channel (x 100 to 200 um,
y 100 to 180 um), where the placer had packed the west column's logic and
where every eastward net left it. A placement density of 0.55 in place of
0.70 did not change this (still in extra iterations after 15).

Without any region, on the new grid, global routing converged with no
overflow and setup missed by 90.2 ps after repair, now on the update input's
valid bit, whose 98 loads lay in the east column 300 um from the pin::

   Startpoint: upd_valid (input port clocked by clk)
   Endpoint: u_update_in.indirect_target[10]$_SDFFE_PP0P_
   -90.2   slack (VIOLATED)

The next run therefore keeps the north and south regions and leaves the west
column free.

.. list-table::
   :header-rows: 1

   * - top, global route, slow corner
     - setup after repair (ps)
     - overflow
   * - run 11 (no region, first grid)
     - -68.7
     - 0
   * - west, north and south regions, new grid
     - not reached
     - 228,712 after two extra iterations
   * - no region, new grid
     - -90.2 (TNS -3,476.6)
     - 0
