Run R35: band heights from the netlist
======================================

R35 takes R34b's netlist (commit ``56d850d``, 88,109 cells, the 32-record burst queue) and the outline of
RTL freeze, and changes only the heights of the logic bands. Global routing now converges with no
overflow on the clock-tree database at the flow's settings, where R34b ended with 330.

Cause
-----

The band heights came from fixed shares of the unit estimates: 30 % of the logic area for E1, 57 % for
E2 and 13 % for E3, which held E3 at its 90 um floor. The placer does not follow the bands. It fills every
row at one density, 0.75 to 0.78 in R34b:

.. code-block:: text

   band   cells_k  rows_k  density        (R34b, 6_place.odb, um2 in thousands)
   E1      426.2   570.0    0.75
   B        23.0    40.6    0.57          (row B's spine)
   E2      817.9  1066.1    0.77
   E3      143.2   185.8    0.77

Measured on the netlist, E1's own cells (taps 4 to 11 and the logic that serves T2 to T5 alone) are
26.5 % of the cell area, E2's 40.6 % and E3's 32.9 %, since the burst queue alone is about 237,000 um2.
E1 at 287.28 um therefore had about 26,000 um2 to spare at the common density, and the placer filled
it with most of tap 3. Its nets to T1, and the nets inside it, then crossed Row B at the east end:

.. code-block:: text

   FAIL  taps/sides             12 taps, worst 54.3 % of a tap's registers across row B (at most 5 %);
                                tap 2 5.1 %, tap 3 54.3 %

The trials below show that spare room in E1, and not the queue's own place, pulls the taps down. With
E1 too small the fault turns round, and E1's taps rise into the spine and E2.

Fix
---

``flow/macros.py`` measures each band's share of the cell area on the synthesized netlist. A register
takes its band from its name: taps, tap memory registers and stored words, regressor positions, pair
and group sums and lane clock gates of T2 to T5 count for E1. A gate takes the bands of the registers and
macro inputs that its output reaches, its area split evenly between them. E1 is sized to hold its own
cells at the density of the whole core, with row A's spine and half of row B's, and rounded up to the row
grid. E3 keeps its 90 um floor and E2 takes the rest. On this netlist E1 becomes 257.04 um (254.98 um
before rounding, was 287.28) and E2 574.56 um (was 544.32). Row B moves 30 um down, and the pins follow
the bands.

``scripts/check_floorplan.py`` gains the item ``taps/sides``: at most 5 % of any tap's registers may
lie across Row B from the band that its macro faces. It fails on R34b (above) and passes on R35.

Trials
------

Every trial started from R34b's synthesis in a build folder of its own, at 4 threads, and was judged at
placement and by a three-round global route of the placed database with the flow's layer adjustments.
The promising ones also got the flow's global route, with its stock congestion iterations, on the
placed or the clock-tree database. Global placement gave the same database at 4 and at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 9 17 15 17 10 16 16

   * - Trial
     - E1 / E2 / E3 (um)
     - setup at placement (ns, TNS)
     - taps 0 to 3 in their boxes (%)
     - taps across row B
     - three rounds: overflow (Metal4), wire
     - flow's global route
   * - R34b
     - 287.28 / 544.32 / 90.72
     - -0.594 (-62.4)
     - 82.8, 92.7, 21.8, 5.8
     - tap 3 54.3 %
     - 2,038 (1,841), 6.81 m
     - clock-tree database: 330 after 100 iterations, 7.73 m
   * - T2
     - 226.80 / 404.46 / 291.06
     - -1.379 (-337.0)
     - 50.1, 57.8, 50.2, 3.8
     - tap 4 33.1 %
     - 2,301 (1,538), 6.83 m
     -
   * - T5
     - 245.70 / 585.90 / 90.72
     - -0.574 (-49.7)
     - 86.2, 95.4, 70.6, 65.7
     - tap 4 18.9 %
     - 1,390 (1,244), 6.68 m
     - placed: 0 after 15, 6.79 m; clock-tree database: 4 after 100, 7.57 m
   * - T7
     - 245.70 / 381.78 / 294.84
     - -1.207 (-313.7)
     - 53.2, 56.2, 42.1, 0.1
     - tap 6 15.7 %
     -
     -
   * - T4 (R35's bands)
     - 257.04 / 574.56 / 90.72
     - -1.288 (-163.5)
     - 84.2, 97.0, 58.3, 71.1
     - none
     - 905 (775), 6.62 m
     - placed: 0 after 10, 6.69 m; clock-tree database: 0 after 15, 7.46 m; setup after the tree
       -0.301 ns (TNS -3.9)
   * - T3
     - 257.04 / 495.18 / 170.10
     - -1.327 (-281.0)
     - 80.6, 79.6, 83.7, 49.0
     - none
     - 1,059 (967), 6.67 m
     -
   * - T1
     - 257.04 / 412.02 / 253.26
     - -1.266 (-135.2)
     - 60.2, 89.0, 34.4, 3.8
     - none
     - 930 (838), 6.65 m
     - placed: 0 after 11, 6.73 m
   * - T9
     - 253.26 / 393.12 / 275.94
     - -0.854 (-146.4)
     - 18.8, 72.7, 40.2, 8.0
     - tap 5 7.5 %
     -
     - clock-tree database: 0 after 16, 7.72 m; setup after the tree -0.831 ns (TNS -18.8)
   * - T8
     - 253.26 / 578.34 / 90.72
     - -0.928 (-80.4)
     - 86.3, 97.5, 63.6, 69.5
     - none
     -
     - clock-tree database: 0 after 13, 7.48 m; setup after the tree -0.324 ns (TNS -8.4)
   * - T10
     - 253.26 / 578.34 / 90.72, global placement with ``-init_density_penalty 0.0001``
     - -0.780 (-94.0)
     - 83.5, 96.5, 64.1, 58.8
     - tap 5 4.3 %
     -
     - clock-tree database: 0 after 12, 7.47 m; setup after the tree -0.367 ns (TNS -66.9)

- T2 took the shares with the equalizer's shared logic counted for E2 and every band at its own share.
  T5 and T7 counted the regressor positions, pair and group sums and lane clock gates for E1, but not
  the stored words of T2 to T5 (16,000 um2 of registers in front of their wrappers). That left E1 about
  8 um short. T8 and T9 count them.
- In T5 the overflow left on the clock-tree database lay in E3's east end (x 1,663 to 1,670 um, y 1,202 to
  1,303 um), the 90 um channel between B1 and S. T8 converged there with E1 two rows taller.
- T8 and T10 (E1 rounded to the nearest row) routed, but tap 5 came within 0.7 points of the side limit
  in T10 and crossed it in T9. At 257.04 um (T1, T3, T4) no tap register lay across Row B, so E1 is
  rounded up. T8's bands also ran at 8 threads through the global route stage (run R35a): no overflow
  after 14 extra iterations, 7.48 m, and -3.283 ns (TNS -1,211.6 ns) at the end of the stage.
- A taller E3 (T1, T3, T7, T9) spread burst control. At E3's own share, T9 read -0.831 ns after the
  clock tree against T8's -0.324 ns with the same E1, so E3 keeps its floor.
- T6 repeated T7 with ``-timing_driven_net_weight_max 5`` and gave the same database to the bit. In T8's
  global placement at the default, the placer's debug output gave its worst nets (-1.12 ns) a weight of
  1.68, since one net at -10 ns anchors the weight ramp.

R35
---

R35 ran the committed flow from the macro stage through the global route stage at 8 threads, in a build
folder of its own. Its placement and clock tree are T4's, since global placement and the tree gave the
same figures at 4 and at 8 threads. The stage's global route, with the flow's layer adjustments and
stock iterations, converged:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 13/50
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          236446        151506           64.08%             0 /  0 /  0
   Metal3          342022        243484           71.19%             0 /  0 /  0
   Metal4          557724        130554           23.41%             0 /  0 /  0
   Metal5          560319        234039           41.77%             0 /  0 /  0
   Total          1696511        759583           44.77%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7460949 um

The stage then repaired 77 antenna violations down to none, added 101 repair and 17 hold buffers, and
wrote its database.

.. list-table::
   :header-rows: 1

   * - Figure
     - R34b
     - R35
   * - E1 / E2 / E3 (um)
     - 287.28 / 544.32 / 90.72
     - 257.04 / 574.56 / 90.72
   * - cell density in E1 / E2 / E3 at placement
     - 0.75 / 0.77 / 0.77
     - 0.75 / 0.77 / 0.77
   * - setup at placement
     - -0.594 ns (TNS -62.4 ns)
     - -1.288 ns (TNS -163.5 ns)
   * - setup after the clock tree
     - -0.229 ns (TNS -8.5 ns)
     - -0.301 ns (TNS -3.9 ns)
   * - taps 0 to 3 in their boxes
     - 82.8, 92.7, 21.8, 5.8 %
     - 84.2, 97.0, 58.3, 71.1 %
   * - worst tap across row B
     - tap 3, 54.3 % of its registers
     - none
   * - global route of the clock-tree database
     - 330 overflows after 100 extra iterations
     - none after 13 extra iterations (2 min 7 s)
   * - total wire at global route
     - 7.73 m
     - 7.46 m
   * - nets across row B, lower and upper (spine; west and east channels)
     - 678 and 662; 43, 43 and 44, 48
     - 624 and 605; 38, 38 and 35, 34
   * - setup and hold at the end of the global route stage
     - not reached
     - -1.879 ns (TNS -1,197.7 ns), hold +0.207 ns slow and +0.054 ns fast

Open
----

- Setup at placement, -1.288 ns, misses the aim of about -0.6 ns. The worst endpoints are burst
  control's lookups from the queue head (``touched``, ``restore_done`` and ``restore_word`` of the write
  side, the state store's ``data_q``), about 25 gate levels deep. The same band heights read -0.57 to
  -1.38 ns across the trials, and the equalizer's worst improved from -0.59 to about -0.4 ns. After the
  clock tree R35 is within 0.08 ns of R34b with less than half its TNS.
- Setup at the end of the global route stage, -1.879 ns, is on global-route parasitics, which the flow
  leaves to the ECO stage on the extracted database. N1 read -1.958 ns there and R35a -3.283 ns.
- E1 has a window of a few rows. At 245.70 um E1's taps rose into the spine and four overflows stayed in
  E3's east end, at 253.26 um tap 5 came near the side limit, 257.04 um was clean in three placements,
  and 287.28 um drew tap 3 down. A change of 0.7 points in E1's share, about 8,500 um2 of cells, moves E1
  by one row. The netlist with the mend of the write side is not yet placed, and ``taps/sides`` will show
  a drift.
- The side pins follow the bands, so the committed pin order no longer matches the database and the
  floorplan check fails on ``pins/order_file``. A pin order written by ``scripts/pin_order.py`` from
  R35's placed database passes it.
- The specification's macro rows section still gave the plan's shares and the old band heights.
- Detailed routing was not run. Floorplan utilization stays open at 65.2 %.

Commit ``16ec9fc`` writes the pin order again from run R36b's pins database and brings the
specification's band table to this RTL's figures (``runs/layout_r36.rst``).
