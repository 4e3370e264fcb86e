Path ECO: buffer trees built again by band
==========================================

What run R12b's database shows
------------------------------

A probe of R12b's final database with sign-off's slow parasitics in func_a listed the 210 endpoints
that missed setup by their start points:

.. list-table::
   :header-rows: 1
   :widths: 45 15 15 25

   * - Start points
     - Endpoints
     - Worst (ns)
     - Cause
   * - ``error_first``, ``error_second`` (the error broadcast)
     - 111
     - -0.877
     - 2.8 ns from the clock edge to the tap, on buffer trees that cross Row B up to three times
   * - ``tap[k].phase`` (inside a tap, k = 1 to 7 and 11)
     - 95
     - -0.52 (``tap[4]``)
     - launch 0.15 to 0.87 ns later than capture: ``tap[4]``'s phase registers hang on a branch that
       crosses Row B twice (2.90 ns against 2.03 ns at the product adder)
   * - others (``tap_lane``, ``u_agc.finishing``, ``host_read_data``)
     - 4
     - -0.19
     -

The worst tree: ``error_first[6]`` stands above Row B at (1,369, 567) um, and its inverter
``_089554_`` below it at (1,273, 333) um. The inverter's buffers ran 820 um west under the row to
(443, 367) um, down to (548, 253) um and up again through the spine to (399, 533) um, where the loads of
``tap[0]`` lie: 1.94 ns from the inverter to its latest load. Repair had buffered these nets from
estimates that draw a wire straight over the macros.

The stage
---------

``make eco_paths`` (``flow/eco_paths.tcl``) runs on the clock ECO's database. It takes every driver
tree (a driver that is not a buffer, and every net behind its buffers) on a path within 0.05 ns of
failing at slow that has pins on both sides of a macro row. It removes the tree's buffers and drives
the loads again: a buf_16 beside a register or weak driver, a buf_16 halfway up the row in the nearest
gap for each band across a row, a trunk of buf_16 repeaters every 600 um along each band, and a buf_8
for each group of up to six loads in a 60 um square. A single-input gate at the root that stands across
a row from its driver moves beside the driver. The new cells are legalized with the old ones locked,
their nets and the nets on the double rule are routed again, and antenna violations get a diode beside
each gate on the flagged nets.

Trials on R12b's database
-------------------------

Four threads, from R12b's ``9_eco_clock.odb`` with its extracted parasitics; the figures are the flow's
final report after ``flow/finish.tcl`` (extraction with the kit's rules), which read -0.877 ns on R12b
like sign-off.

.. list-table::
   :header-rows: 1
   :widths: 10 45 15 15 15

   * - Trial
     - Stage as run
     - Trees rebuilt
     - Setup (ns)
     - TNS (ns)
   * - E0
     - every crossing tree; trunk of buf_8 every 250 um, exit and entry buf_8 at each row
     - 42
     - stopped
     -
   * - E1
     - every crossing tree; trunk of buf_16 every 600 um, one buf_16 in the gap, groups of up to 12
       loads in 80 um squares
     - 42
     - -1.514
     - -84.2
   * - E2
     - E1 with groups of up to 6 loads in 60 um squares, and only trees expected to gain 0.4 ns
     - 7
     - -0.513
     - -10.0

- E0: after detailed routing, OpenROAD's ``repair_antennas`` stopped with signal 11 in
  ``RepairAntennas::setDiodeLoc`` (the stage had removed the old trees' diodes); the stage now keeps
  diodes as loads and places its own diodes beside the gates of flagged nets, as the last-violation
  ECO does. Its placement-parasitic estimate showed chains of up to eight buf_8 on one path: at slow a
  buffer stage costs 0.15 to 0.2 ns whatever its wire, so the trunk step went to 600 um.
- E1: the error broadcast went from 98 failing endpoints at -0.877 ns to one at -0.16 ns, but trees of a
  few nearby loads came out slower: ``tap[4]``'s phase paths -1.51 ns (three crossings of Row B, each
  now through two or three buffers), and trees that had only a cell inside the spine at Row B's height
  (``u_timing_recovery.finishing`` -0.93 ns, ``u_burst_queue.head`` -0.53 ns), which the midpoint rule
  counted as crossing. The crossing test now counts only pins outside a row's height, and a tree is
  rebuilt only if its present delay from root to latest load exceeds the expected one by 0.4 ns.
- E2: seven trees rebuilt (five of the error broadcast, ``error_second[2]`` and ``[8]``, and
  ``_065216_``). Failing endpoints 95: ``tap[4]``'s phase paths -0.51 ns (the clock skew above, not
  touched by the stage), the other taps' phase paths -0.20 ns and better, the error broadcast one
  endpoint at -0.12 ns. Hold at fast +0.052 ns.

Expected and measured tree delays (E2, root output to latest load, slow, flow extraction):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Root
     - Loads
     - Before (ns)
     - Expected (ns)
     - After (ns)
   * - ``_089554_`` (inverter of ``error_first[6]``)
     - 14
     - 1.940
     - 0.870
     - 0.819
   * - ``_089836_``
     - 19
     - 2.134
     - 1.120
     - 0.908
   * - ``_089590_``
     - 15
     - 1.846
     - 1.120
     - 0.835
   * - ``_065216_``
     - 56
     - 1.887
     - 1.440
     - 1.066
   * - ``error_second[8]``
     - 18
     - 1.564
     - 1.120
     - 1.023
   * - ``_089695_``
     - 20
     - 1.596
     - 1.120
     - 0.903
   * - ``error_second[2]``
     - 14
     - 1.979
     - 1.120
     - 0.984

The expected delays (stage delays 0.25 ns beside the driver, 0.32 ns a crossing, 0.25 ns a trunk
repeater, 0.30 ns a group buffer) lie 0.05 to 0.37 ns above the measured ones, so the selection errs
towards leaving a tree alone. The load counts after include the diodes that the stage added.

Run R16: the stage in the whole flow
------------------------------------

Run R16 (commit 6b3a688, eight threads) built the release placement with one clock branch per band and
ran every ECO stage of main, this one last. Its stage table, at slow in func_a:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Point
     - Setup (ns)
     - TNS (ns)
   * - after the tree
     - -0.097
     - -0.37
   * - global route, after repair
     - -1.974
     - -1,035.5
   * - extracted, before the ECO
     - -2.068
     - -492.4
   * - after the ECO (``make eco``)
     - -0.599
     - -27.2
   * - after the long-net ECO (``make eco_nets``)
     - -1.507
     - -164.2
   * - final, after this stage
     - -0.601
     - -39.55

- The long-net ECO made the error broadcast worse on this placement (``error_first`` -1.51 ns, 182
  endpoints); this stage then found 401 endpoints within 0.05 ns and rebuilt six trees
  (``error_first[9]``'s at 3.427 ns, ``_089375_``, ``_089590_``, ``_089695_``, ``_065216_`` with 101
  loads, ``error_second[2]``), removing 41 buffers and making 44.
- Final, 205 failing endpoints: ``tap[8].phase`` -0.60 ns (33 endpoints; ``phase[0]``'s Q drives
  0.33 pF at a slew of 1.04 ns), ``error_first`` -0.56 ns (57), ``error_second`` -0.55 ns (43),
  ``tap[6].phase`` -0.23 ns, ``tap[2].phase`` -0.18 ns, the rest -0.10 ns and better. Hold at fast
  +0.051 ns.
- With one path per endpoint the stage saw only each endpoint's worst tree: the ``error_first[1]``
  tree (root ``_089832_``, about 1.8 ns, with ``place26690`` driving 0.48 pF and a split buffer of
  0.80 ns) stayed behind ``error_first[9]``'s and was not rebuilt. The ``tap[8].phase`` tree lies in one
  band, so the crossing test left it out, and its scan flop has no stronger size.
- The stage's global-route estimate (a report written before detailed routing) read +0.577 ns on trial
  E2, against -0.513 ns extracted: it was no figure of merit and the stage no longer writes it.

The stage now takes the ten worst paths to each endpoint and no longer asks that a tree cross a row;
a tree is still rebuilt only where it is expected to gain 0.4 ns. ``FLOW_ECO_DRY=1`` prints the trees
that a run would rebuild and stops. The machine that held R16's database was replaced before its
sign-off run, so the next run builds the same sources again with this stage changed.

Run R17: ten paths per endpoint
-------------------------------

Run R17 built commit ``5a6c305`` from a clean checkout at eight threads. Every stage up to the clock
ECO matched R16 to the last digit (after the tree -0.097 ns, extracted before the ECO -2.068 ns). The
path ECO found 3,032 driver trees on the paths of 401 endpoints and rebuilt 25 of them (six across a
row as in R16, and 19 inside one band, most of them the taps' phase registers), removing 174 buffers
and making 198, with 16 antenna diodes and no router or antenna violation.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Setup (ns)
     - TNS (ns)
     - Hold at fast (ns)
   * - R16, one path per endpoint, crossing trees only
     - -0.601
     - -39.55
     - +0.051
   * - R17
     - -0.581
     - -52.73
     - +0.051

The 311 failing endpoints of R17 all lie in the equalizer's taps and the AGC: the product registers
(sum and carry, 141 endpoints, worst ``tap[8].u_products.sum[19]`` at -0.581 ns), the tap registers
``tap_i`` and ``tap_q`` (141, -0.295 ns) and the AGC accumulators (28, -0.193 ns), counted by endpoint.
Their start points were not sorted into families on R17, and the delays of the rebuilt trees were not
compared with the expected ones as on trial E2, so we cannot yet say why more endpoints fail by a
little while the worst improved by 0.02 ns.

R17's database is not sound. ``make check-views`` found 34 nets without parasitics in each corner's
SPEF, and the database gives every one of them no wire: they are outputs of buffers that this stage
made (``paths_buf_59``, ``paths_buf_151`` to ``paths_buf_161`` and others, 4 to 7 loads each), so 34 of
the 198 new nets were never routed although the router reported no violation. The setup figures of R17
above therefore leave those nets' wires out and are optimistic, and the database would fail routing and
LVS at sign-off. Why the incremental route left them out is not yet known. Until that is found and the
stage checks that every net it touched has a wire, the stage cannot be trusted, and R16's figures may
carry the same fault (its views were never written).

R17's skew table passes in both rate modes (core tree 2.445 ns and 0.352 ns in func_a, 2.482 ns and
0.352 ns in func_b, AHB tree 1.260 ns and 0.114 ns). ``make signoff`` on R17 stopped at the timed
clock-switch simulation, which did not find the chain of root buffers that it traces, because the
tree of one branch per band drives the first tree buffer differently. The sign-off command did not run
on R17, so its figures above are the flow's own.

Run R18: the incremental route started first
--------------------------------------------

The path ECO now starts the incremental global route ahead of every edit, because the route handles
only the nets that change after it has started. Run R18 copied R17's build and reran the path ECO and
final stages from commit ``7d134dd`` with this change, at eight threads. It rebuilt the same 25 trees,
and the database gives a wire to all 198 new nets (R17 left 34 without one). The flow's final report
reads setup -0.562 ns at slow, TNS -51.79 ns. ``make views``, ``make check-views`` and the sign-off
command were not run on R18.
