Row crossings by construction, run R13
======================================

What run R12a's database shows
------------------------------

Row B (y 385.6 to 521.7 um) can only be crossed in its spine (x 814.7 to 1,123.7 um) or in the 20 um
edge channels, since Metal2 and Metal4, the only vertical routing layers, are blocked over the tap
macros. A probe of R12a's final database (``9_eco_fix.odb``) read the global-route guides of the nets on
the worst setup path, ``error_first[6]`` into ``tap[0]``'s product adder (-0.877 ns at sign-off):

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Net (driver)
     - Pins
     - Half-perimeter (um)
     - Guides (um)
   * - ``net37074`` (``eco_split_buf37076``)
     - driver below Row B at (442, 366); loads below at (548, 253) and above at (354, 536)
     - 477
     - 1,451
   * - ``net26710`` (``place26710``)
     - driver below at (548, 253); loads below and one above at (399, 532)
     - 649
     - 1,415
   * - ``net37181`` (``eco_split_buf37183``)
     - driver above at (399, 532); loads above and one below at (362, 185)
     - 629
     - 1,429

The error broadcast thus crossed Row B three times on its way from the equalizer's error register to
``tap[0]``, each time through the spine some 500 um east of both ends: repair_design, repair_timing and
the long-net ECO had buffered each net with loads on both sides of the row, since their estimate draws
the net straight over the macro. The clock tree did the same: ``clkbuf_5_3_0`` above Row B at
(428, 646) drove ``clkbuf_7_12__f`` below it at (438, 332), which drove ``clkbuf_leaf_41`` above it
again at (440, 555). The registers of ``tap[4]`` behind that branch were clocked at 2.79 ns and those
of its product adder at 1.93 ns: the 0.86 ns between them is more than the 0.52 ns that the ``phase``
paths of ``tap[4]`` missed by. The skew table counted 69 clock nets with pins on both sides of a row
on R12's tree database.

What changed (branch ``bands``, ``flow/crossings.tcl`` and ``flow/cts.tcl``)
----------------------------------------------------------------------------

- After global placement, each group of a net's loads that lies across a macro row from its driver
  gets two repeaters in the nearest gap of at least 100 um: an exit buffer 10 um before the row on the
  driver's side and an entry buffer 10 um past it, which drives the group. Crossings of two rows are
  taken one row at a time. Rows less than 20 um apart count as one row (Row B's two macro pairs),
  and rows along the core's edge (Rows A and D) separate nothing. The placement estimate and
  repair_timing then see the detour that the router takes.
- The clock tree is built per band: each core-tree net whose sinks lie in more than one band gets one
  ``buf_8`` per band in the spine, at the band's height nearest the root, and the tree builder builds
  each band's tree from it. The band roots of one net are balanced to the latest by buffers ahead of
  them, before the gated branches are balanced against the free one as before. Leaf clusters hold 7
  sinks, so that the SRAM clock pins find a leaf with room under the fanout limit of 8.
- The clk_a and clk_b port wires get a second ``buf_16`` halfway between the pin and the switch.

Stages up to global routing
---------------------------

Run R13 runs the changed stages from the synthesized netlist of R12 (unchanged RTL) in a clean
checkout, 8 threads. Setup at slow, flow parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - R12
     - R13
   * - placement (estimate)
     - -0.387 / -12.2
     - -2.964 / -146.0
   * - clock tree (estimate)
     - -0.110 / -0.27
     - -1.206 / -79.0
   * - global route, before its repair
     - -3.106 / -1,025.3
     - -1.964 / -1,097.4
   * - global route
     - -2.540 / -979.8
     - -1.964 / -1,093.2

The placement estimate now reads what global routing reads; R12's estimate had hidden 2.4 ns. Global
routing starts 1.1 ns better on the worst path and about equal in TNS.

- Repeater pairs after global placement: 611 nets, 393 pairs at Row B and 218 at Row C.
- Nets with pins on both sides of a row on the tree database: 8 clock nets (R12: 69), the trunk nets
  from the root and the two port wires; 458 exit-to-entry nets; 815 other signal nets, of which 511
  lie within the spine's width and 304 do not (repair_timing at the tree stage took out 81 buffers,
  some of them entry buffers, and its new buffers are placed without regard to the rows).
- The worst path at the tree stage is inside ``tap[4]``, whose cells lie on both sides of Row B (y 259
  to 612 um, 5th to 95th percentile): ``phase[1]`` to the product adder crosses the row three times.
  Taps 6, 8 and 10 straddle the row too (``reports/tap_spread.txt``). The placer puts them there;
  holding them to their side failed before (``runs/tap_regions.rst``).
- Skew table on the tree database (placement estimate, slow): func_b insertion 2.666 ns, skew 0.318
  ns (R12's tree database in func_a: 2.405 ns and 0.386 ns, routed 2.792 ns and 0.904 ns). The latest
  sink's branch level takes 0.946 ns.

Run R13 routed
--------------

R13 was routed at 8 threads and taken through the ECO stage, then stopped in the long-net ECO once
R14 had shown the cause of its worst paths (below). Setup at slow:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - R12
     - R13
   * - detailed route (global-route parasitics)
     - -1.935 / -519.9
     - -1.553 / -630.9
   * - extracted, before the ECO
     - -1.775 / -345.9
     - -1.961 / -287.2
   * - ECO, repair_timing's own view
     - +0.020
     - -1.348 / -33.8 (588 cells resized, no buffer)
   * - extracted after the ECO
     - -1.664 / -191.3
     - -1.755 / -124.1

The worst paths stayed inside ``tap[4]``, whose three row crossings repair could only resize. The
reroute of the ECO's 1,240 changed nets lost 0.41 ns against its own view, against 1.68 ns in R12.

The tree passed. The skew table on R13's routed database with the extraction before the ECO (no ECO stage
of R13 was finished, so no final database exists), slow corner:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode
     - Insertion (ns)
     - Skew (ns)
     - R12a insertion
     - R12a skew
   * - func_a
     - 2.532
     - 0.364
     - 2.792
     - 0.904
   * - func_b
     - 2.571
     - 0.364
     - 2.866
     - 0.904

The latest sink in both modes is ``tap[5]``'s ``tap_q[16]``; its levels in func_a read pin 0.183,
switch 0.333, test mux 0.299, root 0.592 (the free branch's ``buf_8`` over the spine and the band root),
gate 0.247, trunk 0.257, branch 0.378 and leaf 0.244 ns.

Trial R14: taps on their own side
---------------------------------

After global placement, every cell of a tap (``flow/regions.tcl``) that lies in another band than its
tap's region box is mirrored across Row B into the box's band at its own x (``move_taps_home``):
1,239 cells of tap 4, 769 of tap 6, 235 of tap 10, 223 of tap 8 and 91 of the others, 2,557 in all.
A second pass of repeaters before global routing took the nets that the tree stage's repair had made
across a row (235 to 371 pairs). R14 ran twice at 6 threads: first with the repeaters clamped to the
gap's nearer side, then spread over its width in the order of their loads across the core.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage (setup at slow, WNS / TNS in ns)
     - R13
     - R14, clamped
     - R14, spread
   * - placement (estimate)
     - -2.964 / -146.0
     - -0.923 / -58.7
     - -0.864 / -57.8
   * - clock tree (estimate)
     - -1.206 / -79.0
     - -1.121 / -40.2
     - -1.025 / -24.2

The worst path at the tree stage moved from ``tap[4]``'s three crossings to ``tap[5]``'s own product
adder, with no crossing on it. But global routing did not converge in either: after 50 extra
iterations it gave up the double rule on a clock net and started again, and both, and a copy of the
second without the second repeater pass, were stopped there. Cell area on R14's tree database, in
bins of 200 by 40 um, reads 85 to 100 % in the strip under Row B west of the spine (y 240 to 360 um),
against 55 to 81 % in R13: the mirrored cells packed it. With the clamped repeaters, legalization
moved cells up to 102 um.

An incremental global placement after the move did nothing (GPL-0156: every instance placed). Run R15
mirrors the cells to twice their distance from the row instead, keeps the spread repeaters and leaves
out the second repeater pass.

Run R15
-------

R15 mirrors the cells of each tap that lie across Row B from their region box to twice their distance
from the row (2,557 cells), spreads the repeaters over the gap's width and places 683 pairs (463 at
Row B, 220 at Row C). Cell area under Row B then peaks at 86 to 87 % in the same bins. With Metal2 and
Metal3 reserves of 0.55 and 0.5 global routing again went past 50 extra iterations; a copy of the
stage with 0.45 and 0.4 converged in 23, and R15 went on with those (commit ``8f23c29``), at 8 threads
through the tree and 12 from global routing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage (setup at slow, WNS / TNS in ns)
     - R12
     - R13
     - R15
   * - placement (estimate)
     - -0.387 / -12.2
     - -2.964 / -146.0
     - -0.601 / -54.6
   * - clock tree (estimate)
     - -0.110 / -0.27
     - -1.206 / -79.0
     - -0.278 / -1.9
   * - global route, before its repair
     - -3.106 / -1,025.3
     - -1.964 / -1,097.4
     - -5.225 / -1,388.6
   * - global route
     - -2.540 / -979.8
     - -1.964 / -1,093.2
     - -2.779 / -999.5
   * - detailed route (global-route parasitics)
     - -1.935 / -519.9
     - -1.553 / -630.9
     - -2.480 / -517.0
   * - extracted, before the ECO
     - -1.775 / -345.9
     - -1.961 / -287.2
     - -2.623 / -352.2

The tree stage's estimate came within 0.28 ns of closing, but global routing lost 2.5 ns: it found
room for the spine's nets only by routing many of them far round. On its worst path an exit repeater
drove 410 fF where the wire through the gap is about 150 um, and a ``buf_2`` inside ``tap[6]`` drove
490 fF. Holding the taps to their side added crossings (463 pairs at Row B against 393 in R13) to a
spine that was already full, and packed the bands beside it. The ECO stage then stopped in its
incremental global route with GRT-0183 (heap underflow in the 3D maze routing) on ``net36034``, an
exit-to-entry net through the spine. R15 was not taken further.

The tree on R15's routed database (extraction before the ECO, slow) passed again: func_a insertion
2.696 ns and skew 0.487 ns, func_b 2.655 ns and 0.487 ns.

Conclusions
-----------

- One clock branch per band removes the tree's row crossings (8 clock nets across a row against 69)
  and passes the skew table on both routed databases (R13 and R15), against 2.792 ns and 0.904 ns on
  R12a. It is not yet in a run that went through every ECO stage to sign-off.
- Repeaters at the crossings make the placement estimate read what global routing reads (R13), and
  with the taps on their own side the tree stage came within 0.28 ns (R15). They do not reduce the
  number of nets through the spine, which is what global routing cannot carry: about 750 at Row B
  against the plan's 150. Setup needs fewer crossings, not only visible ones: the nets that cross
  Row B should be the planned ones (delay line, error, group sums, host lane), which asks for the
  equalizer's shared logic and the tap store's read path to be placed by band.
- The flow changes of R13 to R15 stay on branch ``bands`` (``12f1461`` to ``8f23c29``); the main flow
  keeps the stages that built the release database.

Trial R13b
----------

The new tree on R12's placement (no repeaters), 4 threads, was stopped at global routing: a script
error left the gated branches unbalanced against the band trees (skew 0.746 ns on the tree database),
and global routing read -6.142 ns before its repair. It is no figure of merit for the tree; it showed
that the tree builder takes a ``buf_16`` band root as part of the tree above and builds nothing below it,
and that every leaf of 8 sinks was full for the SRAM clock pins.
